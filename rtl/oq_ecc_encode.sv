// SECDED encoder

module oq_ecc_encode
  import oq_ecc_pkg::*;
(
  input  logic [31:0] data,
  output logic [38:0] code
);

  logic [6:0][31:0] row_select;
  logic [6:0]       check;

  // gather each check bit's data bits
  for (genvar row = 0; row < 7; row++) begin : g_row
    for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_bit
      assign row_select[row][bit_index] = DATA_COLUMN[bit_index][row];
    end
    assign check[row] = ^(data & row_select[row]);
  end

  assign code = {check, data};

endmodule
