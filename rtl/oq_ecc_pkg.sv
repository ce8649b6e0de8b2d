// Memory word code

package oq_ecc_pkg;

  // Hsiao (39,32) check-matrix columns of data bits 0 to 31. Check bit k covers data bit i
  // when bit k of entry i is set, and check bit k is stored in code bit 32 + k.
  localparam logic [6:0] DATA_COLUMN [32] = '{
    7'b0000111,
    7'b0001011,
    7'b0010011,
    7'b1000011,
    7'b0001101,
    7'b0010101,
    7'b0100101,
    7'b1000101,
    7'b0011001,
    7'b0101001,
    7'b1001001,
    7'b0110001,
    7'b1010001,
    7'b1100001,
    7'b0001110,
    7'b0010110,
    7'b0100110,
    7'b1000110,
    7'b0011010,
    7'b0101010,
    7'b1001010,
    7'b0110010,
    7'b1010010,
    7'b1100010,
    7'b0011100,
    7'b0101100,
    7'b0110100,
    7'b1010100,
    7'b1100100,
    7'b0111000,
    7'b1011000,
    7'b1101000
  };

endpackage
