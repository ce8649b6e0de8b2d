// Reset synchronizer

module oq_reset_sync (
  input  logic clock,
  input  logic reset_n,
  input  logic test_mode,
  output logic rst
);

  logic first_stage;
  logic second_stage;
  logic released;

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

  // Register the release so that the reset also asserts on a clock edge
  always_ff @(posedge clock) begin
    released <= second_stage;
  end

  // Select the reset port in test modes, so that scan can control the domain.
  // The select is built from kit cells: synthesis folded a behavioural mux into
  // the reset logic of the registers, and timing analysis then saw the raw port
  // reach them in functional mode, where test_mode is held at 0.
  logic test_mode_n;
  logic port_reset;
  logic synchronized_reset;

  INVx1_ASAP7_75t_R u_test_mode_inverter (
    .A (test_mode),
    .Y (test_mode_n)
  );

  NOR2xp33_ASAP7_75t_R u_port_select (
    .A (reset_n),
    .B (test_mode_n),
    .Y (port_reset)
  );

  NOR2xp33_ASAP7_75t_R u_synchronized_select (
    .A (test_mode),
    .B (released),
    .Y (synchronized_reset)
  );

  OR2x2_ASAP7_75t_R u_reset_or (
    .A (port_reset),
    .B (synchronized_reset),
    .Y (rst)
  );

endmodule
