// On-chip clock controller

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
  // These flops run on the PLL clock, not on the domain clock, so they must stay out
  // of the scan chains. They need no reset because they flush within four cycles.
  always_ff @(posedge pll_clock) begin
    scan_en_delayed <= scan_en_synced;
    scan_en_delayed_twice <= scan_en_delayed;
    capture_open <= !scan_en_synced && scan_en_delayed_twice;
  end

  // Select the gates by mode
  assign pll_enable = !test_mode || capture_open;
  assign scan_enable = test_mode && scan_en;

  // The scan gate takes scan_en without a synchronizer, so that the ring domain's
  // capture pulse on scan_clk never reaches this domain.
  oq_clock_mux u_clock_mux (
    .clock0    (pll_clock),
    .enable0   (pll_enable),
    .clock1    (scan_clock),
    .enable1   (scan_enable),
    .clock_out (domain_clock)
  );

endmodule
