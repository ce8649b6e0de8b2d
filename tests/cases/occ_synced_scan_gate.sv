// Clock controller with a synchronized scan gate

// The scan_clk gate takes test_mode and scan_en through a scan_clk synchronizer, as
// the controller did before the fix for finding R3 of the design review. The gate
// then stays open for two scan_clk pulses after scan_en falls, so the ring domain's
// capture pulse reaches the fast domains, and it opens two pulses late after scan_en
// rises again.
module oq_clock_controller (
  input  logic pll_clock,
  input  logic scan_clock,
  input  logic test_mode,
  input  logic scan_en,
  output logic domain_clock
);

  logic scan_en_synced;
  logic scan_en_delayed;
  logic scan_en_delayed_twice;
  logic capture_open;
  logic pll_enable;
  logic scan_gate_synced;
  logic scan_enable;

  // Bring scan_en into the PLL domain
  oq_sync #(
    .WIDTH (1)
  ) u_scan_en_sync (
    .clock (pll_clock),
    .reset (1'b0),
    .d     (scan_en),
    .q     (scan_en_synced)
  );

  // Open the PLL gate for two cycles after the fall of scan_en
  always_ff @(posedge pll_clock) begin
    scan_en_delayed <= scan_en_synced;
    scan_en_delayed_twice <= scan_en_delayed;
    capture_open <= !scan_en_synced && scan_en_delayed_twice;
  end

  // Bring the scan gate's enable into the scan_clk domain
  oq_sync #(
    .WIDTH (1)
  ) u_scan_gate_sync (
    .clock (scan_clock),
    .reset (1'b0),
    .d     (test_mode && scan_en),
    .q     (scan_gate_synced)
  );

  assign pll_enable = !test_mode || capture_open;
  assign scan_enable = scan_gate_synced;

  oq_clock_mux u_clock_mux (
    .clock0    (pll_clock),
    .enable0   (pll_enable),
    .clock1    (scan_clock),
    .enable1   (scan_enable),
    .clock_out (domain_clock)
  );

endmodule
