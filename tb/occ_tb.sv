// Clock controller testbench

module occ_tb #(
  // Source period of the buffer domain: 1000 for grade 1000, 909 for grade 1100
  parameter int BUFFER_PERIOD_PS = 1000
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int DOMAINS = 3;
  localparam bit [1:0] FABRIC = 0;
  localparam bit [1:0] BUFFER = 1;
  localparam bit [1:0] RING = 2;
  localparam int SCAN_PERIOD_PS = 10000;
  localparam int SCAN_FIRST_RISE_PS = 5000;
  localparam int TOLERANCE_PS = 1;
  localparam int CAPTURE_SLOTS = 8;

  // Source clocks of each domain: fabric_clk, buffer_clk and ring_clk
  // An odd buffer period in ps is high for the shorter half, so that every edge stays
  // on the 1 ps grid.
  localparam int BUFFER_HIGH_PS = BUFFER_PERIOD_PS / 2;
  localparam int SOURCE_PERIOD_PS [DOMAINS] = '{800, BUFFER_PERIOD_PS, 4000};
  localparam int SOURCE_FIRST_RISE_PS [DOMAINS] = '{530, 790, 2070};

  // Narrower of the two source phases that feed each domain
  localparam int MINIMUM_PHASE_PS [DOMAINS] = '{400, BUFFER_HIGH_PS, 2000};

  localparam string DOMAIN_NAME [DOMAINS] = '{"fabric", "buffer", "ring"};

  // Shift lengths, and the delays of the fall and the rise of scan_en after the fall
  // of scan_clk in steps of 0.1 ns. The last case keeps scan_en low for the shortest
  // time that the tester allows, one high phase of scan_clk.
  localparam int CAPTURES = 5;
  localparam int SHIFT_PULSES [CAPTURES] = '{6, 9, 4, 7, 3};
  localparam int FALL_STEPS [CAPTURES] = '{10, 23, 31, 6, 49};
  localparam int RISE_STEPS [CAPTURES] = '{10, 23, 31, 6, 1};

  logic fabric_clk;
  logic buffer_clk;
  logic ring_clk;
  logic scan_clk;
  logic test_mode;
  logic scan_en;
  logic fabric_clock;
  logic buffer_clock;
  logic ring_clock;
  logic [DOMAINS-1:0] domain_clock;
  logic [DOMAINS-1:0] source_clock;

  bit monitoring;
  bit in_capture;
  int passed;
  int failed;
  int last_rise_ps [DOMAINS];
  int last_fall_ps [DOMAINS];
  int rise_count [DOMAINS];
  int phase_count [DOMAINS];
  int runt_count [DOMAINS];
  int capture_pulses [DOMAINS];
  int capture_rise_ps [DOMAINS][CAPTURE_SLOTS];
  int capture_width_ps [DOMAINS][CAPTURE_SLOTS];
  int captures_done;
  string window_label;
  int window_phases [DOMAINS];
  int window_runts [DOMAINS];
  int window_high_ps [DOMAINS];
  int window_low_ps [DOMAINS];

  // Generate the clocks
  initial begin
    fabric_clk = 1'b0;
    #0.13;
    forever #0.4 fabric_clk = !fabric_clk;
  end

  initial begin
    buffer_clk = 1'b0;
    #(SOURCE_FIRST_RISE_PS[BUFFER] / 1000.0);
    forever begin
      buffer_clk = 1'b1;
      #(BUFFER_HIGH_PS / 1000.0);
      buffer_clk = 1'b0;
      #((BUFFER_PERIOD_PS - BUFFER_HIGH_PS) / 1000.0);
    end
  end

  initial begin
    ring_clk = 1'b0;
    #0.07;
    forever #2.0 ring_clk = !ring_clk;
  end

  initial begin
    scan_clk = 1'b0;
    forever #5.0 scan_clk = !scan_clk;
  end

  // Controllers and the ring domain's mux
  oq_clock_controller u_fabric_occ (
    .pll_clock    (fabric_clk),
    .scan_clock   (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .domain_clock (fabric_clock)
  );

  oq_clock_controller u_buffer_occ (
    .pll_clock    (buffer_clk),
    .scan_clock   (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .domain_clock (buffer_clock)
  );

  oq_clock_mux u_ring_clock_mux (
    .clock0    (ring_clk),
    .enable0   (!test_mode),
    .clock1    (scan_clk),
    .enable1   (test_mode),
    .clock_out (ring_clock)
  );

  assign domain_clock = {ring_clock, buffer_clock, fabric_clock};
  assign source_clock = {ring_clk, buffer_clk, fabric_clk};

  // Copy $realtime into a variable first. Verilator rounds it to whole nanoseconds
  // when it stands inside a longer expression.
  function automatic int now_ps();
    realtime now;
    now = $realtime;
    return $rtoi(now * 1000.0 + 0.5);
  endfunction

  function automatic bit on_grid(int time_ps, int first_ps, int period_ps);
    int remainder;
    remainder = (time_ps - first_ps) % period_ps;
    if (remainder < 0) begin
      remainder = remainder + period_ps;
    end
    return remainder <= TOLERANCE_PS || remainder >= period_ps - TOLERANCE_PS;
  endfunction

  function automatic bit close(int measured_ps, int expected_ps);
    return measured_ps >= expected_ps - TOLERANCE_PS && measured_ps <= expected_ps + TOLERANCE_PS;
  endfunction

  function automatic void check(bit condition, string message);
    if (condition) begin
      passed++;
      $display("[%0t] pass: %s", $realtime, message);
    end else begin
      failed++;
      $display("[%0t] FAIL: %s", $realtime, message);
    end
  endfunction

  // Measure every phase of each domain clock
  function automatic void record_rise(bit [1:0] d);
    int now;
    now = now_ps();
    if (monitoring && last_fall_ps[d] >= 0) begin
      phase_count[d]++;
      window_phases[d]++;
      if (window_low_ps[d] < 0 || now - last_fall_ps[d] < window_low_ps[d]) begin
        window_low_ps[d] = now - last_fall_ps[d];
      end
      if (now - last_fall_ps[d] < MINIMUM_PHASE_PS[d] - TOLERANCE_PS) begin
        runt_count[d]++;
        window_runts[d]++;
        $display("[%0t] %s clock low for only %0d ps", $realtime, DOMAIN_NAME[d], now - last_fall_ps[d]);
      end
    end
    last_rise_ps[d] = now;
    rise_count[d]++;
    if (in_capture) begin
      if (capture_pulses[d] < CAPTURE_SLOTS) begin
        capture_rise_ps[d][capture_pulses[d]] = now;
        capture_width_ps[d][capture_pulses[d]] = -1;
      end
      capture_pulses[d]++;
    end
  endfunction

  function automatic void record_fall(bit [1:0] d);
    int now;
    now = now_ps();
    if (monitoring && last_rise_ps[d] >= 0) begin
      phase_count[d]++;
      window_phases[d]++;
      if (window_high_ps[d] < 0 || now - last_rise_ps[d] < window_high_ps[d]) begin
        window_high_ps[d] = now - last_rise_ps[d];
      end
      if (now - last_rise_ps[d] < MINIMUM_PHASE_PS[d] - TOLERANCE_PS) begin
        runt_count[d]++;
        window_runts[d]++;
        $display("[%0t] %s clock high for only %0d ps", $realtime, DOMAIN_NAME[d], now - last_rise_ps[d]);
      end
    end
    if (in_capture && capture_pulses[d] > 0 && capture_pulses[d] <= CAPTURE_SLOTS) begin
      if (capture_rise_ps[d][capture_pulses[d] - 1] == last_rise_ps[d]) begin
        capture_width_ps[d][capture_pulses[d] - 1] = now - last_rise_ps[d];
      end
    end
    last_fall_ps[d] = now;
  endfunction

  // Watch each clock by name, because an edge taken from a bit of a combined vector
  // can show a false zero-width pulse in Verilator.
  always @(posedge fabric_clock) record_rise(FABRIC);
  always @(negedge fabric_clock) record_fall(FABRIC);
  always @(posedge buffer_clock) record_rise(BUFFER);
  always @(negedge buffer_clock) record_fall(BUFFER);
  always @(posedge ring_clock) record_rise(RING);
  always @(negedge ring_clock) record_fall(RING);

  // Print the shortest phases since the last change of mode, then start anew
  // A phase that a mode change cuts short ends after the change, so it counts in the
  // window that the change opens.
  function automatic void change_mode(string next_label);
    if (window_label != "") begin
      for (int d = 0; d < DOMAINS; d++) begin
        $display("[%0t] measure: %s: %s clock %0d phases, shortest high %0d ps, shortest low %0d ps, minimum %0d ps, %s", $realtime,
                 window_label, DOMAIN_NAME[d], window_phases[d], window_high_ps[d], window_low_ps[d], MINIMUM_PHASE_PS[d],
                 window_runts[d] == 0 ? "no runt" : $sformatf("%0d runts", window_runts[d]));
      end
    end
    window_label = next_label;
    for (int d = 0; d < DOMAINS; d++) begin
      window_phases[d] = 0;
      window_runts[d] = 0;
      window_high_ps[d] = -1;
      window_low_ps[d] = -1;
    end
  endfunction

  // Compare each domain clock with its source for a while
  task automatic check_functional(string label);
    int mismatches [DOMAINS];
    for (int d = 0; d < DOMAINS; d++) begin
      mismatches[d] = 0;
    end
    repeat (2000) begin
      #0.05;
      for (int d = 0; d < DOMAINS; d++) begin
        if (domain_clock[d] !== source_clock[d]) begin
          mismatches[d]++;
        end
      end
    end
    for (int d = 0; d < DOMAINS; d++) begin
      check(mismatches[d] == 0, $sformatf("%s: %s clock equals its source (%0d of 2000 samples differ)", label, DOMAIN_NAME[d], mismatches[d]));
    end
  endtask

  // Count shift pulses until scan_en falls
  task automatic shift(int pulses, int fall_steps);
    int start_count [DOMAINS];
    for (int d = 0; d < DOMAINS; d++) begin
      start_count[d] = rise_count[d];
    end
    repeat (pulses) @(posedge scan_clk);
    @(negedge scan_clk);
    repeat (fall_steps) #0.1;
    for (int d = 0; d < DOMAINS; d++) begin
      check(rise_count[d] - start_count[d] == pulses, $sformatf("shift: %s clock gave %0d pulses for %0d scan_clk pulses", DOMAIN_NAME[d], rise_count[d] - start_count[d], pulses));
    end
  endtask

  // Lower scan_en for one scan_clk period, then check the pulses of each domain
  task automatic capture(int rise_steps);
    for (int d = 0; d < DOMAINS; d++) begin
      capture_pulses[d] = 0;
    end
    in_capture = 1'b1;
    captures_done++;
    scan_en = 1'b0;
    change_mode($sformatf("leaving shift for capture %0d", captures_done));
    @(negedge scan_clk);

    // Raise scan_en, and close the window just before the first shift pulse
    fork
      begin
        repeat (rise_steps) #0.1;
        scan_en = 1'b1;
        change_mode($sformatf("entering shift after capture %0d", captures_done));
      end
      begin
        #4.9;
        in_capture = 1'b0;
      end
    join

    for (int d = int'(FABRIC); d <= int'(BUFFER); d++) begin
      if (capture_pulses[d] >= 2) begin
        $display("[%0t] measure: capture %0d: %s pulse 0 high %0d ps, low %0d ps, pulse 1 high %0d ps, rises %0d ps apart, functional period %0d ps", $realtime,
                 captures_done, DOMAIN_NAME[d], capture_width_ps[d][0], capture_rise_ps[d][1] - capture_rise_ps[d][0] - capture_width_ps[d][0],
                 capture_width_ps[d][1], capture_rise_ps[d][1] - capture_rise_ps[d][0], SOURCE_PERIOD_PS[d]);
      end
      check(capture_pulses[d] == 2, $sformatf("capture: %s clock gave %0d pulses", DOMAIN_NAME[d], capture_pulses[d]));
      if (capture_pulses[d] == 2) begin
        check(close(capture_rise_ps[d][1] - capture_rise_ps[d][0], SOURCE_PERIOD_PS[d]), $sformatf("capture: %s pulses %0d ps apart", DOMAIN_NAME[d], capture_rise_ps[d][1] - capture_rise_ps[d][0]));
        for (int p = 0; p < 2; p++) begin
          check(close(capture_width_ps[d][p], SOURCE_PERIOD_PS[d] / 2), $sformatf("capture: %s pulse %0d is %0d ps wide", DOMAIN_NAME[d], p, capture_width_ps[d][p]));
          check(on_grid(capture_rise_ps[d][p], SOURCE_FIRST_RISE_PS[d], SOURCE_PERIOD_PS[d]) && !on_grid(capture_rise_ps[d][p], SCAN_FIRST_RISE_PS, SCAN_PERIOD_PS), $sformatf("capture: %s pulse %0d at %0d ps comes from the PLL clock, not scan_clk", DOMAIN_NAME[d], p, capture_rise_ps[d][p]));
        end
      end
    end

    if (capture_pulses[RING] >= 1) begin
      $display("[%0t] measure: capture %0d: ring pulse at %0d ps, high %0d ps, %s, scan_clk period %0d ps", $realtime,
               captures_done, capture_rise_ps[RING][0], capture_width_ps[RING][0],
               on_grid(capture_rise_ps[RING][0], SCAN_FIRST_RISE_PS, SCAN_PERIOD_PS) ? "on a scan_clk rise" : "off the scan_clk rises", SCAN_PERIOD_PS);
    end
    check(capture_pulses[RING] == 1, $sformatf("capture: ring clock gave %0d pulses", capture_pulses[RING]));
    if (capture_pulses[RING] == 1) begin
      check(on_grid(capture_rise_ps[RING][0], SCAN_FIRST_RISE_PS, SCAN_PERIOD_PS) && close(capture_width_ps[RING][0], SCAN_PERIOD_PS / 2), $sformatf("capture: ring pulse at %0d ps, %0d ps wide, is the scan_clk pulse", capture_rise_ps[RING][0], capture_width_ps[RING][0]));
    end
  endtask

  // Stop a hung run
  initial begin
    #20us;
    $fatal(1, "watchdog: the run did not finish");
  end

  // Run the modes
  initial begin
    $timeformat(-9, 3, " ns", 0);
    passed = 0;
    failed = 0;
    monitoring = 1'b0;
    in_capture = 1'b0;
    captures_done = 0;
    window_label = "";
    for (int d = 0; d < DOMAINS; d++) begin
      last_rise_ps[d] = -1;
      last_fall_ps[d] = -1;
      rise_count[d] = 0;
      phase_count[d] = 0;
      runt_count[d] = 0;
      capture_pulses[d] = 0;
    end
    test_mode = 1'b0;
    scan_en = 1'b0;

    $display("[%0t] buffer_clk period %0d ps, high %0d ps", $realtime, BUFFER_PERIOD_PS, BUFFER_HIGH_PS);
    #20;
    monitoring = 1'b1;
    change_mode("functional mode");
    $display("[%0t] functional mode", $realtime);
    check_functional("func");

    $display("[%0t] entering shift", $realtime);
    @(negedge scan_clk);
    #1.0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    change_mode("entering shift from functional mode");

    for (int i = 0; i < CAPTURES; i++) begin
      $display("[%0t] shift of %0d pulses, then capture, scan_en falls %0d00 ps and rises %0d00 ps after scan_clk falls", $realtime, SHIFT_PULSES[i], FALL_STEPS[i], RISE_STEPS[i]);
      shift(SHIFT_PULSES[i], FALL_STEPS[i]);
      capture(RISE_STEPS[i]);
    end

    $display("[%0t] last shift, then back to functional mode", $realtime);
    shift(5, 15);
    test_mode = 1'b0;
    scan_en = 1'b0;
    change_mode("leaving shift for functional mode");
    #20.45;
    check_functional("func after test");
    change_mode("end of run");

    for (int d = 0; d < DOMAINS; d++) begin
      check(runt_count[d] == 0 && phase_count[d] > 100, $sformatf("%s clock: %0d phases measured, %0d shorter than %0d ps", DOMAIN_NAME[d], phase_count[d], runt_count[d], MINIMUM_PHASE_PS[d]));
    end

    if (failed == 0) begin
      $display("%0d passed, 0 failed", passed);
      $finish;
    end else begin
      $fatal(1, "%0d passed, %0d failed", passed, failed);
    end
  end

endmodule
