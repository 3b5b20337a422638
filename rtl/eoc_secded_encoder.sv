// SEC-DED check bits of a 16-bit half word: five Hamming bits and overall parity
module eoc_secded_encoder (
  input  logic [15:0] data,
  output logic [5:0]  check
);

  // Data bits 0 to 15 sit at code positions 3, 5, 6, 7, 9 to 15 and 17 to
  // 21. Check bit i covers the data bits whose position has bit i set.
  assign check[0] = data[0] ^ data[1] ^ data[3] ^ data[4] ^ data[6] ^ data[8] ^ data[10] ^ data[11] ^ data[13] ^ data[15];
  assign check[1] = data[0] ^ data[2] ^ data[3] ^ data[5] ^ data[6] ^ data[9] ^ data[10] ^ data[12] ^ data[13];
  assign check[2] = data[1] ^ data[2] ^ data[3] ^ data[7] ^ data[8] ^ data[9] ^ data[10] ^ data[14] ^ data[15];
  assign check[3] = data[4] ^ data[5] ^ data[6] ^ data[7] ^ data[8] ^ data[9] ^ data[10];
  assign check[4] = data[11] ^ data[12] ^ data[13] ^ data[14] ^ data[15];

  // overall even parity
  assign check[5] = ^{data, check[4:0]};

endmodule
