// Small tops for the reset-crossing check, one per expected verdict

// Three structures that the check must pass: a single bit into a
// synchronizer, a far reset asserted on the receiving clock, and a receiver
// reset by the source's own reset.
module rdc_safe (
  input  logic clk_bx,
  input  logic clk_ro,
  input  logic rst_bx_n,
  input  logic rst_ro_n,
  input  logic test_mode,
  input  logic data_in,
  output logic [2:0] data_out
);

  logic rst_bx_sync_n;
  logic rst_ro_sync_n;
  logic rst_bx_in_ro_n;
  logic rst_bx_on_ro_n;
  logic rst_joined_n;

  eoc_reset_sync u_reset_bx (.clk(clk_bx), .rst_in_n(rst_bx_n), .test_mode(test_mode), .rst_out_n(rst_bx_sync_n));
  eoc_reset_sync u_reset_ro (.clk(clk_ro), .rst_in_n(rst_ro_n), .test_mode(test_mode), .rst_out_n(rst_ro_sync_n));
  eoc_reset_sync u_reset_bx_in_ro (.clk(clk_ro), .rst_in_n(rst_bx_n), .test_mode(test_mode), .rst_out_n(rst_bx_in_ro_n));

  assign rst_joined_n = rst_ro_sync_n && rst_bx_in_ro_n;

  // far reset asserted on clk_ro
  eoc_sync u_bx_on_ro (.clk(clk_ro), .rst_n(rst_ro_sync_n), .data_in(rst_bx_in_ro_n), .data_out(rst_bx_on_ro_n));

  // single bit into a synchronizer
  logic toggle;
  logic toggle_synced;
  logic toggle_seen;

  always_ff @(posedge clk_bx or negedge rst_bx_sync_n) begin
    if (!rst_bx_sync_n) begin
      toggle <= 1'b0;
    end else if (data_in) begin
      toggle <= !toggle;
    end
  end

  eoc_sync u_toggle_sync (.clk(clk_ro), .rst_n(rst_ro_sync_n), .data_in(toggle), .data_out(toggle_synced));

  always_ff @(posedge clk_ro or negedge rst_ro_sync_n) begin
    if (!rst_ro_sync_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= toggle_synced;
    end
  end

  // source cleared on clk_ro edges only
  logic flag;
  logic flag_seen;

  always_ff @(posedge clk_ro or negedge rst_bx_on_ro_n) begin
    if (!rst_bx_on_ro_n) begin
      flag <= 1'b0;
    end else begin
      flag <= data_in;
    end
  end

  always_ff @(posedge clk_ro or negedge rst_ro_sync_n) begin
    if (!rst_ro_sync_n) begin
      flag_seen <= 1'b0;
    end else begin
      flag_seen <= flag;
    end
  end

  // receiver reset with the source
  logic held;
  logic held_seen;

  always_ff @(posedge clk_ro or negedge rst_joined_n) begin
    if (!rst_joined_n) begin
      held <= 1'b0;
      held_seen <= 1'b0;
    end else begin
      held <= data_in;
      held_seen <= held;
    end
  end

  assign data_out = {toggle_seen, flag_seen, held_seen};

endmodule

// The same three structures, each broken: two bits meet in front of the
// synchronizer, the flag is cleared at any moment, and the last receiver
// is reset by rst_ro_n alone.
module rdc_unsafe (
  input  logic clk_bx,
  input  logic clk_ro,
  input  logic rst_bx_n,
  input  logic rst_ro_n,
  input  logic test_mode,
  input  logic data_in,
  output logic [2:0] data_out
);

  logic rst_bx_sync_n;
  logic rst_ro_sync_n;
  logic rst_bx_in_ro_n;
  logic rst_joined_n;

  eoc_reset_sync u_reset_bx (.clk(clk_bx), .rst_in_n(rst_bx_n), .test_mode(test_mode), .rst_out_n(rst_bx_sync_n));
  eoc_reset_sync u_reset_ro (.clk(clk_ro), .rst_in_n(rst_ro_n), .test_mode(test_mode), .rst_out_n(rst_ro_sync_n));
  eoc_reset_sync u_reset_bx_in_ro (.clk(clk_ro), .rst_in_n(rst_bx_n), .test_mode(test_mode), .rst_out_n(rst_bx_in_ro_n));

  assign rst_joined_n = rst_ro_sync_n && rst_bx_in_ro_n;

  // two bits into a synchronizer
  logic [1:0] toggle;
  logic toggle_synced;
  logic toggle_seen;

  always_ff @(posedge clk_bx or negedge rst_bx_sync_n) begin
    if (!rst_bx_sync_n) begin
      toggle <= 2'b00;
    end else if (data_in) begin
      toggle <= toggle + 2'd1;
    end
  end

  eoc_sync u_toggle_sync (.clk(clk_ro), .rst_n(rst_ro_sync_n), .data_in(^toggle), .data_out(toggle_synced));

  always_ff @(posedge clk_ro or negedge rst_ro_sync_n) begin
    if (!rst_ro_sync_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= toggle_synced;
    end
  end

  // source cleared at any moment
  logic flag;
  logic flag_seen;

  always_ff @(posedge clk_ro or negedge rst_joined_n) begin
    if (!rst_joined_n) begin
      flag <= 1'b0;
    end else begin
      flag <= data_in;
    end
  end

  always_ff @(posedge clk_ro or negedge rst_ro_sync_n) begin
    if (!rst_ro_sync_n) begin
      flag_seen <= 1'b0;
    end else begin
      flag_seen <= flag;
    end
  end

  // receiver on the source's clock but not its reset
  logic held;
  logic held_seen;

  always_ff @(posedge clk_ro or negedge rst_joined_n) begin
    if (!rst_joined_n) begin
      held <= 1'b0;
    end else begin
      held <= data_in;
    end
  end

  always_ff @(posedge clk_ro or negedge rst_ro_sync_n) begin
    if (!rst_ro_sync_n) begin
      held_seen <= 1'b0;
    end else begin
      held_seen <= held;
    end
  end

  assign data_out = {toggle_seen, flag_seen, held_seen};

endmodule

// A reset that a data input can assert, which the check cannot place
module rdc_unknown_reset (
  input  logic clk_ro,
  input  logic rst_ro_n,
  input  logic test_mode,
  input  logic data_in,
  output logic data_out
);

  logic rst_ro_sync_n;
  logic rst_mixed_n;

  eoc_reset_sync u_reset_ro (.clk(clk_ro), .rst_in_n(rst_ro_n), .test_mode(test_mode), .rst_out_n(rst_ro_sync_n));

  assign rst_mixed_n = rst_ro_sync_n && !data_in;

  always_ff @(posedge clk_ro or negedge rst_mixed_n) begin
    if (!rst_mixed_n) begin
      data_out <= 1'b0;
    end else begin
      data_out <= 1'b1;
    end
  end

endmodule
