// Pointer memory wrapper

module oq_sram_2048x39 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [10:0] address,
  input  logic [38:0] write_data,
  output logic [38:0] read_data,
  input  logic        test_enable
);

  logic clk_gated;

  // Clock the macro only in the cycles that access it
  oq_clock_gate u_gate (
    .clock       (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clock (clk_gated)
  );

  fakeram7_2048x39 u_macro (
    .clk     (clk_gated),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
