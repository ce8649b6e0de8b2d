// Reset synchronizer

module oq_reset_sync (
  input  logic clock,
  input  logic reset_n,
  input  logic test_mode,
  output logic rst
);

  logic first_stage;
  logic second_stage;
  logic rst_register;

  // Clear asynchronously, release through two flops
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Register the output so that it also asserts on a clock edge
  always_ff @(posedge clock) begin
    rst_register <= !second_stage;
  end

  // The reset port drives the domain directly in test modes, so scan can control it.
  assign rst = test_mode ? !reset_n : rst_register;

endmodule
