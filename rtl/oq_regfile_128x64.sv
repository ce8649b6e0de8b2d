// Two-clock 128x64 register file

module oq_regfile_128x64 (
  // write port
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,

  // read port
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,

  // scan shift
  input  logic        test_enable
);

  logic write_clk_gated;
  logic read_clk_gated;

  // Clock each port only in the cycles that use it
  // The macro's clock pins take most of its power, whether or not it is accessed.
  oq_clock_gate u_write_gate (
    .clock       (write_clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clock (write_clk_gated)
  );

  oq_clock_gate u_read_gate (
    .clock       (read_clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clock (read_clk_gated)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (write_clk_gated),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rclk      (read_clk_gated),
    .ren_in    (read_enable),
    .raddr_in  (read_addr),
    .rdata_out (read_data)
  );

endmodule
