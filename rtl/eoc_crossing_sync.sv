// Crossing FIFO from clk_bx to clk_ro. The counter writes one entry per
// crossing (count, trigger bit, clear flag) and the clk_ro side takes them
// one at a time through Gray pointers, presenting each for one cycle on the
// strobe. The count is loaded from the entry, so clk_ro time always agrees
// with the stamps, also after a reset of either side.
module eoc_crossing_sync (
  input  logic       write_clk,
  input  logic       write_rst_n,
  input  logic [7:0] write_count,
  input  logic       write_trigger,
  input  logic       write_clear,
  input  logic       read_clk,
  input  logic       read_rst_n,
  output logic       strobe,
  output logic [7:0] now,
  output logic       trigger,
  output logic       clear
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0][9:0] entry;
  logic [3:0]            write_binary;
  logic [3:0]            write_binary_next;
  logic [3:0]            write_gray;
  logic [3:0]            write_gray_synced;
  logic                  full;
  logic [3:0]            read_binary;
  logic [3:0]            read_binary_next;
  logic [3:0]            read_gray;
  logic [3:0]            read_gray_synced;
  logic                  empty;
  logic [9:0]            head;

  // write side
  assign full = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      entry <= '0;
      write_binary <= 4'd0;
      write_gray <= 4'd0;
    end else if (!full) begin
      entry[write_binary[2:0]] <= {write_count, write_trigger, write_clear};
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // pointer synchronizers
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_pointer_sync
    eoc_sync u_write_pointer_sync (
      .clk      (read_clk),
      .rst_n    (read_rst_n),
      .data_in  (write_gray[bit_index]),
      .data_out (write_gray_synced[bit_index])
    );

    eoc_sync u_read_pointer_sync (
      .clk      (write_clk),
      .rst_n    (write_rst_n),
      .data_in  (read_gray[bit_index]),
      .data_out (read_gray_synced[bit_index])
    );
  end

  // read side
  assign empty = read_gray == write_gray_synced;
  assign read_binary_next = read_binary + 4'd1;
  assign head = entry[read_binary[2:0]];

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= 4'd0;
      read_gray <= 4'd0;
      strobe <= 1'b0;
      now <= 8'd0;
      trigger <= 1'b0;
      clear <= 1'b0;
    end else if (!empty) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
      strobe <= 1'b1;
      now <= head[9:2];
      trigger <= head[1];
      clear <= head[0];
    end else begin
      strobe <= 1'b0;
      trigger <= 1'b0;
      clear <= 1'b0;
    end
  end

endmodule
