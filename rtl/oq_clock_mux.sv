// Glitch-free clock mux

module oq_clock_mux (
  input  logic clock0,
  input  logic enable0,
  input  logic clock1,
  input  logic enable1,
  output logic clock_out
);

  logic gated_clock0;
  logic gated_clock1;

  // Gate each source
  oq_clock_gate u_gate0 (
    .clock       (clock0),
    .enable      (enable0),
    .test_enable (1'b0),
    .gated_clock (gated_clock0)
  );

  oq_clock_gate u_gate1 (
    .clock       (clock1),
    .enable      (enable1),
    .test_enable (1'b0),
    .gated_clock (gated_clock1)
  );

  // Combine in a kit cell, so that synthesis keeps the clock root as drawn and the
  // constraints can name its pins.
  OR2x2_ASAP7_75t_R u_or (
    .A (gated_clock0),
    .B (gated_clock1),
    .Y (clock_out)
  );

endmodule
