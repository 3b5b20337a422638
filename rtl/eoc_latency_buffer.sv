// Latency buffer of one merge.
// Hits are written into one 512 x 32 SRAM in arrival order and read back by the trigger matcher. At the first
// crossing of every group of 16 the write pointer is noted in a table indexed by crossing, and the release pointer
// jumps to the note of the crossing that the matcher names, so expired words leave without being read.
// For 128 crossings after a clear, a word stamped above bx_now + 2 is written but not kept, and counted.
module eoc_latency_buffer
  import eoc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // crossings
  input  logic        bx_strobe,
  input  logic [7:0]  bx_now,
  input  logic        bx_clear,

  // from the merge
  input  logic        write_valid,
  input  logic [31:0] write_word,
  output logic        write_ready,
  output logic        stale_drop,

  // to and from the trigger matcher
  input  logic [7:0]  release_crossing,
  input  logic        release_enable,
  output logic [9:0]  write_pointer,
  output logic [9:0]  release_pointer,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_word
);

  localparam int MARKS = 16;

  logic [9:0]  write_pointer_q;
  logic [9:0]  release_pointer_q;
  logic        ready_q;
  logic        after_clear_q;
  logic        emptying_q;
  logic        stale_drop_q;
  logic [9:0]  mark_q [MARKS];
  logic [9:0]  lookup_q;
  logic        lookup_enable_q;
  logic [31:0] read_word_q;

  logic        write;
  logic        stale;
  logic        keep;
  logic [9:0]  occupancy;
  logic [9:0]  lookup_lead;
  logic        clear;
  logic        mark;
  logic [31:0] sram_read_data;

  // write side
  assign write = write_valid & ready_q;
  assign stale = after_clear_q & ({1'b0, write_word[13:6]} > {1'b0, bx_now} + 9'd2);
  assign keep = write & !stale;

  // Ready is registered and stays one word short of full, so the SRAM write address never meets a live word.
  assign occupancy = write_pointer_q - release_pointer_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      ready_q <= 1'b0;
      stale_drop_q <= 1'b0;
    end else begin
      if (keep) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      ready_q <= occupancy < 10'd511;
      stale_drop_q <= write & stale;
    end
  end

  // pre-clear window
  // The buffer is emptied one cycle after the clear, so the word written in the clear cycle is flushed too and
  // every later word already passes the stamp check.
  assign clear = bx_strobe & bx_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_clear_q <= 1'b0;
      emptying_q <= 1'b0;
    end else begin
      emptying_q <= clear;
      if (clear) begin
        after_clear_q <= 1'b1;
      end else if (bx_strobe & bx_now[7]) begin
        after_clear_q <= 1'b0;
      end
    end
  end

  // crossing marks
  assign mark = bx_strobe & (bx_now[3:0] == 4'd0);

  for (genvar m = 0; m < MARKS; m++) begin : g_mark
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mark_q[m] <= '0;
      end else if (emptying_q) begin
        mark_q[m] <= write_pointer_q;
      end else if (mark && (bx_now[7:4] == 4'(m))) begin
        mark_q[m] <= write_pointer_q;
      end
    end
  end

  // release
  assign lookup_lead = lookup_q - release_pointer_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_q <= '0;
      lookup_enable_q <= 1'b0;
      release_pointer_q <= '0;
    end else begin
      lookup_q <= mark_q[release_crossing[7:4]];
      lookup_enable_q <= release_enable;
      if (emptying_q) begin
        release_pointer_q <= write_pointer_q;
      end else if (lookup_enable_q && !lookup_lead[9]) begin
        release_pointer_q <= lookup_q;
      end
    end
  end

  // memory
  eoc_sram_2p_512x32 u_sram (
    .write_clk     (clk),
    .write_enable  (write),
    .write_address (write_pointer_q[8:0]),
    .write_data    (write_word),
    .read_clk      (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (sram_read_data)
  );

  // Read data goes straight into this register, because clock to data out takes most of the period.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word_q <= '0;
    end else begin
      read_word_q <= sram_read_data;
    end
  end

  assign write_ready = ready_q;
  assign stale_drop = stale_drop_q;
  assign write_pointer = write_pointer_q;
  assign release_pointer = release_pointer_q;
  assign read_word = read_word_q;

endmodule
