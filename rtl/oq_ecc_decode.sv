// SECDED decoder

module oq_ecc_decode
  import oq_ecc_pkg::*;
(
  input  logic [38:0] code,
  output logic [31:0] data,
  output logic        single_error,
  output logic        double_error
);

  logic [6:0][31:0] row_select;
  logic [6:0]       syndrome;
  logic [31:0]      data_flip;
  logic [6:0]       check_flip;

  // recompute the check bits against the stored ones
  for (genvar row = 0; row < 7; row++) begin : g_row
    for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_bit
      assign row_select[row][bit_index] = DATA_COLUMN[bit_index][row];
    end
    assign syndrome[row] = ^(code[31:0] & row_select[row]) ^ code[32 + row];
    assign check_flip[row] = (syndrome == 7'(1 << row));
  end

  // locate a single flipped data bit
  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_data
    assign data_flip[bit_index] = (syndrome == DATA_COLUMN[bit_index]);
  end

  // classify and correct
  assign single_error = |{data_flip, check_flip};
  assign double_error = (syndrome != 7'd0) && !single_error;
  assign data = code[31:0] ^ data_flip;

endmodule
