// Configuration registers, written from clk_bx through a held word and a
// toggle. The toggle synchronizer is reset with either domain, the registers
// by the clk_ro reset alone, so a reset of clk_bx keeps the settings.
module eoc_config
  import eoc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        rst_crossing_n,
  input  logic [7:0]                  write_address,
  input  logic [15:0]                 write_data,
  input  logic                        write_toggle,
  output logic [PARTITIONS-1:0][15:0] mask,
  output logic [7:0]                  latency,
  output logic [7:0]                  window,
  output logic [7:0]                  settle,
  output logic [7:0]                  age_limit
);

  logic toggle_synced;
  logic toggle_seen;
  logic write;

  eoc_sync u_toggle_sync (
    .clk      (clk),
    .rst_n    (rst_crossing_n),
    .data_in  (write_toggle),
    .data_out (toggle_synced)
  );

  always_ff @(posedge clk or negedge rst_crossing_n) begin
    if (!rst_crossing_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= toggle_synced;
    end
  end

  // The held word has been stable for at least two cycles when the toggle
  // arrives, so it is taken straight from the clk_bx registers.
  assign write = toggle_synced != toggle_seen;

  // registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask <= '0;
      latency <= RESET_LATENCY;
      window <= RESET_WINDOW;
      settle <= RESET_SETTLE;
      age_limit <= RESET_AGE_LIMIT;
    end else if (write) begin
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        if (write_address == ADDR_MASK_0 + 8'(partition)) begin
          mask[partition] <= write_data;
        end
      end
      if (write_address == ADDR_LATENCY) begin
        latency <= write_data[7:0];
      end
      if (write_address == ADDR_WINDOW) begin
        window <= write_data[7:0];
      end
      if (write_address == ADDR_SETTLE) begin
        settle <= write_data[7:0];
      end
      if (write_address == ADDR_AGE_LIMIT) begin
        age_limit <= write_data[7:0];
      end
    end
  end

endmodule
