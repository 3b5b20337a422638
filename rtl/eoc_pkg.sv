// Grayling-EOC sizes and word codes
package eoc_pkg;

  // partition sizing
  localparam int STAGING_DEPTH = 2;

  // matrix
  localparam int COLUMNS = 16;
  localparam int REGIONS = 16;
  localparam int BUS_BITS = 19;
  localparam int PARTITIONS = 4;

  // buffers and queues
  localparam int BUFFER_WORDS = 512;
  localparam int TRIGGER_QUEUE_DEPTH = 8;
  localparam int HIT_FIFO_DEPTH = 8;
  localparam int DERANDOMIZER_WORDS = 1024;

  // word types, bits [31:28]
  localparam logic [3:0] TYPE_IDLE = 4'h0;
  localparam logic [3:0] TYPE_HIT = 4'h1;
  localparam logic [3:0] TYPE_END = 4'h2;
  localparam logic [3:0] TYPE_HEADER = 4'hA;
  localparam logic [3:0] TYPE_TRAILER = 4'hB;

  // command symbols on cmd[2:0]
  localparam logic [2:0] CMD_IDLE = 3'b000;
  localparam logic [2:0] CMD_CLEAR = 3'b001;
  localparam logic [2:0] CMD_START = 3'b010;

  // configuration addresses
  localparam logic [7:0] ADDR_MASK_0 = 8'h00;
  localparam logic [7:0] ADDR_LATENCY = 8'h04;
  localparam logic [7:0] ADDR_WINDOW = 8'h05;
  localparam logic [7:0] ADDR_SETTLE = 8'h06;
  localparam logic [7:0] ADDR_AGE_LIMIT = 8'h07;

  // configuration values after reset
  localparam logic [7:0] RESET_LATENCY = 8'd100;
  localparam logic [7:0] RESET_WINDOW = 8'd8;
  localparam logic [7:0] RESET_SETTLE = 8'd56;
  localparam logic [7:0] RESET_AGE_LIMIT = 8'd80;

endpackage
