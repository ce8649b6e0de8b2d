// Front buffer

module oq_front_buffer (
  // write port, fabric clock
  input  logic         write_clk,
  input  logic         write_enable,
  input  logic [6:0]   write_addr,
  input  logic [255:0] write_data,

  // read port, buffer clock
  input  logic         read_clk,
  input  logic         read_enable,
  input  logic [6:0]   read_addr,
  output logic [255:0] read_data,

  // scan shift
  input  logic         test_enable
);

  // Place one 64-bit slice of the beat in each bank
  oq_regfile_128x64 u_bank0 (
    .write_clk    (write_clk),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data[63:0]),
    .write_mask   ({64{1'b1}}),
    .read_clk     (read_clk),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data[63:0]),
    .test_enable  (test_enable)
  );

  oq_regfile_128x64 u_bank1 (
    .write_clk    (write_clk),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data[127:64]),
    .write_mask   ({64{1'b1}}),
    .read_clk     (read_clk),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data[127:64]),
    .test_enable  (test_enable)
  );

  oq_regfile_128x64 u_bank2 (
    .write_clk    (write_clk),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data[191:128]),
    .write_mask   ({64{1'b1}}),
    .read_clk     (read_clk),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data[191:128]),
    .test_enable  (test_enable)
  );

  oq_regfile_128x64 u_bank3 (
    .write_clk    (write_clk),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data[255:192]),
    .write_mask   ({64{1'b1}}),
    .read_clk     (read_clk),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data[255:192]),
    .test_enable  (test_enable)
  );

endmodule
