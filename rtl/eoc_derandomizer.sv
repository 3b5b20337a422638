// Derandomizer: a 1024-word FIFO on two SRAMs, written on clk_ro and read on
// clk_link through Gray pointers. Pointer bit 9 selects the SRAM. Each SRAM's
// read data goes straight into a register, and reads are issued ahead into
// a small output queue, so the link can take a word every other cycle.
module eoc_derandomizer (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_valid,
  input  logic [31:0] write_word,
  output logic        write_ready,
  input  logic        read_clk,
  input  logic        read_rst_n,
  output logic        read_valid,
  output logic [31:0] read_word,
  input  logic        read_pop
);

  localparam int POINTER_BITS = 11;
  localparam int QUEUE_DEPTH = 4;

  // write side
  logic                    write_accept;
  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_binary_next;
  logic [POINTER_BITS-1:0] write_gray_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_gray_published;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic [1:0]              sram_write_enable;
  logic [8:0]              sram_write_address;
  logic [31:0]             sram_write_data;

  // read side
  logic                    empty;
  logic                    issue;
  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_binary_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic [1:0]              sram_read_enable;
  logic [1:0][31:0]        sram_read_data;
  logic [1:0][31:0]        read_data;
  logic                    read_issued;
  logic                    read_issued_select;
  logic                    read_arrived;
  logic                    read_arrived_select;
  logic [2:0]              reserved;
  logic [QUEUE_DEPTH-1:0][31:0] queue;
  logic [1:0]              queue_write_index;
  logic [1:0]              queue_read_index;
  logic [2:0]              queue_count;

  // write pointer and full flag
  assign write_accept = write_valid && write_ready;
  assign write_binary_next = write_binary + POINTER_BITS'(write_accept);
  assign write_gray_next = write_binary_next ^ (write_binary_next >> 1);

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
      write_ready <= 1'b0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_gray_next;
      write_ready <= write_gray_next != {~read_gray_synced[10:9], read_gray_synced[8:0]};
    end
  end

  // The word is written one cycle after it is accepted, and the pointer is
  // published at that same edge, so the read side never sees an unwritten
  // word.
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      sram_write_enable <= 2'b00;
      sram_write_address <= 9'd0;
      sram_write_data <= 32'd0;
      write_gray_published <= '0;
    end else begin
      sram_write_enable[0] <= write_accept && !write_binary[9];
      sram_write_enable[1] <= write_accept && write_binary[9];
      sram_write_address <= write_binary[8:0];
      sram_write_data <= write_word;
      write_gray_published <= write_gray;
    end
  end

  // pointer synchronizers
  for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_pointer_sync
    eoc_sync u_write_pointer_sync (
      .clk      (read_clk),
      .rst_n    (read_rst_n),
      .data_in  (write_gray_published[bit_index]),
      .data_out (write_gray_synced[bit_index])
    );

    eoc_sync u_read_pointer_sync (
      .clk      (write_clk),
      .rst_n    (write_rst_n),
      .data_in  (read_gray[bit_index]),
      .data_out (read_gray_synced[bit_index])
    );
  end

  // memories
  for (genvar macro = 0; macro < 2; macro++) begin : g_memory
    eoc_sram_2p_512x32 u_sram (
      .write_clk     (write_clk),
      .write_enable  (sram_write_enable[macro]),
      .write_address (sram_write_address),
      .write_data    (sram_write_data),
      .read_clk      (read_clk),
      .read_enable   (sram_read_enable[macro]),
      .read_address  (read_binary[8:0]),
      .read_data     (sram_read_data[macro])
    );
  end

  // read issue
  // A read is issued while the queue, counting the reads still in flight,
  // has room. The pointer then moves on, which frees the word for writing.
  assign empty = read_gray == write_gray_synced;
  assign issue = !empty && reserved != 3'(QUEUE_DEPTH);
  assign read_binary_next = read_binary + POINTER_BITS'(issue);
  assign sram_read_enable[0] = issue && !read_binary[9];
  assign sram_read_enable[1] = issue && read_binary[9];

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
      reserved <= 3'd0;
      read_issued <= 1'b0;
      read_issued_select <= 1'b0;
      read_arrived <= 1'b0;
      read_arrived_select <= 1'b0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
      reserved <= reserved + 3'(issue) - 3'(read_pop);
      read_issued <= issue;
      read_issued_select <= read_binary[9];
      read_arrived <= read_issued;
      read_arrived_select <= read_issued_select;
    end
  end

  // read data registers, loaded every cycle with nothing in front
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= sram_read_data;
    end
  end

  // output queue
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      queue <= '0;
      queue_write_index <= 2'd0;
      queue_read_index <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (read_arrived) begin
        queue[queue_write_index] <= read_data[read_arrived_select];
        queue_write_index <= queue_write_index + 2'd1;
      end
      if (read_pop) begin
        queue_read_index <= queue_read_index + 2'd1;
      end
      queue_count <= queue_count + 3'(read_arrived) - 3'(read_pop);
    end
  end

  assign read_valid = queue_count != 3'd0;
  assign read_word = queue[queue_read_index];

endmodule
