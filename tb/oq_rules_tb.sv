// Achinsk-OQ rule tests

module oq_rules_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 4;
  localparam logic [7:0] NODE_ID = 8'h10;
  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_READ_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_WRITE_ACKNOWLEDGE = 2'd3;

  localparam logic [7:0] QUANTUM4 = 8'h04;
  localparam logic [7:0] CLASS_ENABLE = 8'h08;
  localparam logic [7:0] ERROR_INJECT = 8'h09;
  localparam logic [7:0] LANE_BEATS0 = 8'h20;
  localparam logic [7:0] ECC_SINGLE = 8'h24;
  localparam logic [7:0] ECC_DOUBLE = 8'h25;
  localparam logic [7:0] STATUS = 8'h28;

  // Cells are 64 bytes long, with start and end of packet set
  localparam logic [15:0] FULL_CELL = 16'h07F8;

  string test_name;
  real   buffer_period;
  int    failures;
  string first_failure;

  logic fabric_clk = 1'b0;
  logic buffer_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic buffer_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic [3:0]   lane_valid = '0;
  logic [255:0] lane_data [LANES];
  logic [15:0]  lane_hdr [LANES];
  logic [3:0]   lane_credit;

  logic         pm_slot_grant = 1'b0;
  logic         pm_wr_valid;
  logic [10:0]  pm_wr_addr;
  logic [511:0] pm_wr_data;
  logic         dq_valid;
  logic [10:0]  dq_ptr;
  logic [15:0]  dq_hdr;
  logic         dq_ready = 1'b0;
  logic         rel_valid = 1'b0;
  logic [10:0]  rel_ptr = '0;

  logic         ring_in_valid = 1'b0;
  logic [1:0]   ring_in_kind = '0;
  logic [15:0]  ring_in_addr = '0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [1:0]   ring_out_kind;
  logic [15:0]  ring_out_addr;
  logic [31:0]  ring_out_data;
  logic [15:0]  scan_out;

  achinsk_oq dut (
    .fabric_clk     (fabric_clk),
    .buffer_clk     (buffer_clk),
    .ring_clk       (ring_clk),
    .scan_clk       (1'b0),
    .fabric_rst_n   (fabric_rst_n),
    .buffer_rst_n   (buffer_rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out),
    .lane0_valid    (lane_valid[0]),
    .lane0_data     (lane_data[0]),
    .lane0_hdr      (lane_hdr[0]),
    .lane0_credit   (lane_credit[0]),
    .lane1_valid    (lane_valid[1]),
    .lane1_data     (lane_data[1]),
    .lane1_hdr      (lane_hdr[1]),
    .lane1_credit   (lane_credit[1]),
    .lane2_valid    (lane_valid[2]),
    .lane2_data     (lane_data[2]),
    .lane2_hdr      (lane_hdr[2]),
    .lane2_credit   (lane_credit[2]),
    .lane3_valid    (lane_valid[3]),
    .lane3_data     (lane_data[3]),
    .lane3_hdr      (lane_hdr[3]),
    .lane3_credit   (lane_credit[3]),
    .pm_slot_grant  (pm_slot_grant),
    .pm_wr_valid    (pm_wr_valid),
    .pm_wr_addr     (pm_wr_addr),
    .pm_wr_data     (pm_wr_data),
    .dq_valid       (dq_valid),
    .dq_ptr         (dq_ptr),
    .dq_hdr         (dq_hdr),
    .dq_ready       (dq_ready),
    .rel_valid      (rel_valid),
    .rel_ptr        (rel_ptr),
    .ring_in_valid  (ring_in_valid),
    .ring_in_kind   (ring_in_kind),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_kind  (ring_out_kind),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data)
  );

  // Report

  function automatic string stamp();
    return $sformatf("[%0.3f ns]", $realtime);
  endfunction

  function automatic void fail(string reason);
    failures++;
    if (first_failure == "")
      first_failure = reason;
    if (failures <= 200)
      $display("%s %s: FAIL: %s", stamp(), test_name, reason);
  endfunction

  function automatic void progress(string text);
    $display("%s %s: %s", stamp(), test_name, text);
  endfunction

  // Clocks
  // The ring clock can be stretched once by ring_stretch, which moves its phase
  // against buffer_clk for the next trial of a sweep.
  real ring_stretch = 0.0;

  initial begin
    #(0.137);
    forever begin
      #(0.4) fabric_clk = 1'b1;
      #(0.4) fabric_clk = 1'b0;
    end
  end

  initial begin
    buffer_period = 1.0;
    void'($value$plusargs("period_ns=%f", buffer_period));
    #(0.050);
    forever begin
      #(buffer_period / 2.0) buffer_clk = 1'b1;
      #(buffer_period / 2.0) buffer_clk = 1'b0;
    end
  end

  initial begin
    #(0.311);
    forever begin
      #(2.0) ring_clk = 1'b1;
      #(2.0 + ring_stretch) ring_clk = 1'b0;
      ring_stretch = 0.0;
    end
  end

  // Fabric lanes
  // Cells wait in one queue and go out on any lane below lanes_used that holds a credit. Beat 0
  // carries a tag with the class in its low word, which pm_wr_data shows again.
  logic [15:0] cell_header_queue [$];
  logic [31:0] cell_tag_queue [$];
  int          cell_sequence;
  int          lane_credits [LANES];
  bit          lane_open [LANES];
  logic [31:0] lane_tag [LANES];
  int          cells_sent [8];
  int          lanes_used = LANES;

  function automatic void send_cell(logic [2:0] class_id);
    cell_sequence++;
    cell_header_queue.push_back(FULL_CELL | 16'(class_id));
    cell_tag_queue.push_back({16'(cell_sequence), 13'd0, class_id});
    cells_sent[class_id]++;
  endfunction

  always @(negedge fabric_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!fabric_rst_n) begin
        lane_credits[lane] = 0;
        lane_open[lane] = 0;
        lane_valid[lane] = 1'b0;
        continue;
      end
      lane_valid[lane] = 1'b0;
      if (lane_credits[lane] > 0 && lane < lanes_used) begin
        if (lane_open[lane]) begin
          lane_valid[lane] = 1'b1;
          lane_data[lane] = {224'd0, ~lane_tag[lane]};
          lane_open[lane] = 0;
        end else if (cell_header_queue.size() > 0) begin
          lane_valid[lane] = 1'b1;
          lane_tag[lane] = cell_tag_queue.pop_front();
          lane_hdr[lane] = cell_header_queue.pop_front();
          lane_data[lane] = {224'd0, lane_tag[lane]};
          lane_open[lane] = 1;
        end
      end
      if (lane_valid[lane])
        lane_credits[lane]--;
      if (lane_credit[lane] === 1'b1)
        lane_credits[lane]++;
    end
  end

  // Packet memory, descriptors and releases
  localparam int GRANT_OFF = 0;
  localparam int GRANT_ALTERNATE = 1;

  longint buffer_cycle;
  int     grant_mode = GRANT_OFF;
  longint grant_at_cycle = -1;
  bit     grant_last;
  bit     dq_ready_mode;
  bit     release_auto;
  longint release_at_cycle = -1;
  int     release_pointer [$];
  longint release_due [$];
  int     held_pointer [$];
  int     pm_writes [8];
  int     pm_write_pointer [$];
  int     descriptors [8];
  int     descriptor_pointer [$];
  bit     pm_write_now;
  logic [2:0] pm_write_class;

  // Cycle checks of the tests, called once per buffer cycle once dq_ready is set
  bit mask_watch;
  bit inject_watch;
  bit hold_watch;

  always @(negedge buffer_clk) begin
    buffer_cycle++;

    // Drive this cycle's ready first, since a transfer needs both
    dq_ready = dq_ready_mode;

    // Note packet memory writes and descriptors
    pm_write_now = 0;
    if (buffer_rst_n && pm_wr_valid === 1'b1) begin
      pm_write_now = 1;
      pm_write_class = pm_wr_data[2:0];
      pm_writes[pm_wr_data[2:0]]++;
      pm_write_pointer.push_back(int'(pm_wr_addr));
    end
    if (buffer_rst_n && dq_valid === 1'b1 && dq_ready) begin
      descriptors[dq_hdr[2:0]]++;
      descriptor_pointer.push_back(int'(dq_ptr));
      if (release_auto) begin
        release_pointer.push_back(int'(dq_ptr));
        release_due.push_back(buffer_cycle + 6);
      end else begin
        held_pointer.push_back(int'(dq_ptr));
      end
    end

    if (mask_watch)
      mask_cycle();
    if (inject_watch)
      inject_cycle();
    if (hold_watch)
      hold_cycle();

    // Release pointers, which the egress MAC forgets in a buffer reset
    rel_valid = 1'b0;
    if (!buffer_rst_n) begin
      release_pointer.delete();
      release_due.delete();
      held_pointer.delete();
    end else if (release_at_cycle >= 0 && buffer_cycle >= release_at_cycle && held_pointer.size() > 0) begin
      rel_valid = 1'b1;
      rel_ptr = 11'(held_pointer.pop_front());
      if (held_pointer.size() == 0)
        release_at_cycle = -1;
    end else if (release_pointer.size() > 0 && release_due[0] <= buffer_cycle) begin
      rel_valid = 1'b1;
      rel_ptr = 11'(release_pointer.pop_front());
      void'(release_due.pop_front());
    end

    // Grant the packet memory, never in two cycles running
    pm_slot_grant = 1'b0;
    if (grant_mode == GRANT_ALTERNATE)
      pm_slot_grant = !grant_last;
    else if (grant_at_cycle == buffer_cycle)
      pm_slot_grant = 1'b1;
    grant_last = pm_slot_grant;
  end

  task automatic wait_buffer(int cycles);
    repeat (cycles) @(negedge buffer_clk);
  endtask

  task automatic wait_fabric(int cycles);
    repeat (cycles) @(negedge fabric_clk);
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // Wait until count packet memory writes have followed the start count, or fail
  task automatic wait_pm_writes(int start, int count, string label);
    int waited;
    waited = 0;
    while (pm_write_pointer.size() < start + count && waited < 2000) begin
      wait_buffer(1);
      waited++;
    end
    if (pm_write_pointer.size() < start + count)
      fail($sformatf("%s: only %0d of %0d cells reached packet memory", label, pm_write_pointer.size() - start, count));
  endtask

  // Register ring master
  // A request that the node passes on unchanged was not taken off, so it is sent again.
  realtime ring_send_time;
  longint  ring_send_buffer_cycle;
  int      ring_sends;
  realtime ring_answer_time;
  bit      ring_answer_buffer_reset;
  bit      ring_answer_fabric_reset;
  logic [15:0] ring_answer_quantum4;
  logic [7:0]  ring_answer_class_enable;
  int      ring_passes;

  // Check a response's address, kind and, for a write, its acknowledge data
  function automatic void check_response(string label, bit write, logic [7:0] offset, logic [31:0] value,
                                         logic [1:0] kind, logic [15:0] addr, logic [31:0] data);
    if (addr != {NODE_ID, offset})
      fail($sformatf("%s: response addr %h for a request to %h", label, addr, {NODE_ID, offset}));
    if (kind != (write ? KIND_WRITE_ACKNOWLEDGE : KIND_READ_RESPONSE))
      fail($sformatf("%s: response kind %0d to a %s", label, kind, write ? "write" : "read"));
    if (write && data != value)
      fail($sformatf("%s: write acknowledge data %h for data %h", label, data, value));
  endfunction

  task automatic ring_access(bit write, logic [7:0] offset, logic [31:0] value, output logic [31:0] data,
                             output bit ok);
    logic [1:0] kind;
    bit taken;
    int waited;
    kind = write ? KIND_WRITE : KIND_READ;
    ok = 0;
    data = '0;
    taken = 0;
    ring_passes = 0;
    while (!taken) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_kind = kind;
      ring_in_addr = {NODE_ID, offset};
      ring_in_data = write ? value : 32'h5A5A_0000 | 32'(offset);
      ring_send_time = $realtime;
      ring_send_buffer_cycle = buffer_cycle;
      ring_sends++;
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      if (ring_out_valid === 1'b1 && ring_out_kind == kind && ring_out_addr == {NODE_ID, offset}) begin
        ring_passes++;
        if (ring_passes > 400) begin
          fail($sformatf("request for offset %h passed on %0d times and never taken", offset, ring_passes));
          return;
        end
        wait_ring(3);
      end else begin
        taken = 1;
      end
    end
    waited = 0;
    while (waited < 1000) begin
      if (ring_out_valid === 1'b1) begin
        check_response("ring access", write, offset, value, ring_out_kind, ring_out_addr, ring_out_data);
        data = ring_out_data;
        ring_answer_time = $realtime;
        ring_answer_buffer_reset = !buffer_rst_n;
        ring_answer_fabric_reset = !fabric_rst_n;
        ring_answer_quantum4 = dut.quantum[64 +: 16];
        ring_answer_class_enable = dut.class_enable;
        ok = 1;
        return;
      end
      @(negedge ring_clk);
      waited++;
    end
    fail($sformatf("no response to the %s of offset %h in %0d ring cycles", write ? "write" : "read", offset, waited));
  endtask

  task automatic ring_write(logic [7:0] offset, logic [31:0] value);
    logic [31:0] data;
    bit ok;
    ring_access(1, offset, value, data, ok);
  endtask

  task automatic ring_read(logic [7:0] offset, output logic [31:0] data);
    bit ok;
    ring_access(0, offset, 32'd0, data, ok);
  endtask

  // Resets
  task automatic reset_all();
    fabric_rst_n = 1'b0;
    buffer_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(30.0);
    fabric_rst_n = 1'b1;
    buffer_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_ring(6);
  endtask

  // Hold the buffer domain in reset for a number of its cycles, then let it settle
  task automatic buffer_reset_pulse(int hold_cycles);
    buffer_rst_n = 1'b0;
    wait_buffer(hold_cycles);
    buffer_rst_n = 1'b1;
    wait_buffer(20);
  endtask

  // Every grant follows either the CLASS_ENABLE value in force before a write or the one after
  // it, chosen by the DRR rules of the specification, and never a mix of the two.
  //
  // Classes 3, 5 and 6 get QUANTUM 65,535, so one quantum addition covers every grant of the
  // run, and their cells are 64 bytes. A class is then eligible while it is enabled and holds a
  // cell, and the deficit is tracked as a bound from the grants. dq_ready stays high, so a grant
  // in write cycle w shows as a descriptor in cycle w + 1.

  localparam int MASK_HISTORY = 4;

  logic [7:0] mask_seen [MASK_HISTORY];
  bit         phase_seen [MASK_HISTORY];
  int         mask_pointer;
  int         mask_grants [8];
  int         mask_enqueued [8];
  bit         mask_judging;
  int         mask_judged;
  int         mask_meetings;
  int         mask_cycles;
  bit         mask_pending_write;
  logic [2:0] mask_pending_class;

  // First class at or after the pointer that the mask makes eligible, or -1
  function automatic int mask_pick(logic [7:0] mask, output string why);
    why = "";
    for (int step = 0; step < 8; step++) begin
      int class_id;
      int held;
      class_id = (mask_pointer + step) % 8;
      if (!mask[class_id])
        continue;
      held = mask_enqueued[class_id] - mask_grants[class_id];
      if (held <= 1)
        why = $sformatf("class %0d holds %0d cells, too few to judge", class_id, held);
      else if (65535 - 64 * mask_grants[class_id] < 64 * 2)
        why = $sformatf("class %0d has spent its quantum", class_id);
      if (why != "")
        return -1;
      if (held > 0)
        return class_id;
    end
    return -1;
  endfunction

  task automatic mask_cycle();
    logic [7:0] mask_now;
    bit write_now;
    mask_now = dut.class_enable;
    write_now = dut.write_cycle;
    mask_cycles++;

    // Judge the grant of the write cycle before this one
    if (mask_cycles > MASK_HISTORY && phase_seen[0]) begin
      int candidates [3];
      string why [3];
      bit granted;
      int granted_class;
      bit known;
      granted = dq_valid === 1'b1;
      granted_class = int'(dq_hdr[2:0]);
      for (int age = 0; age < 3; age++)
        candidates[age] = mask_pick(mask_seen[age], why[age]);
      if (mask_judging) begin
        known = 1;
        for (int age = 0; age < 3; age++)
          if (why[age] != "") begin
            fail($sformatf("write cycle %0d cannot be judged: %s", buffer_cycle - 1, why[age]));
            known = 0;
          end
        if (known) begin
          mask_judged++;
          if (granted && granted_class != candidates[0] && granted_class != candidates[1] &&
              granted_class != candidates[2])
            fail($sformatf("grant of class %0d follows neither mask: pointer %0d, CLASS_ENABLE %h gives %0d, %h gives %0d, %h gives %0d",
                           granted_class, mask_pointer, mask_seen[2], candidates[2], mask_seen[1], candidates[1],
                           mask_seen[0], candidates[0]));
          if (!granted && candidates[0] >= 0 && candidates[1] >= 0 && candidates[2] >= 0)
            fail($sformatf("no grant follows either mask: pointer %0d, CLASS_ENABLE %h gives %0d, %h gives %0d, %h gives %0d",
                           mask_pointer, mask_seen[2], candidates[2], mask_seen[1], candidates[1], mask_seen[0],
                           candidates[0]));
        end
      end
      if (granted) begin
        mask_pointer = granted_class;
        mask_grants[granted_class]++;
      end
    end else if (mask_cycles > MASK_HISTORY && dq_valid === 1'b1) begin
      fail($sformatf("descriptor of class %0d from a grant in a read cycle", dq_hdr[2:0]));
    end

    // Count a take in a read cycle that turns class 3 off and class 5 on while class 3 is served
    if (mask_cycles > MASK_HISTORY && !phase_seen[0] && mask_seen[0] == 8'h48 && mask_now == 8'h60 && mask_pointer == 3)
      mask_meetings++;

    // Count the enqueue of a write two cycles back, which this write cycle's state holds
    if (mask_pending_write)
      mask_enqueued[mask_pending_class]++;
    mask_pending_write = pm_write_now;
    mask_pending_class = pm_write_class;

    for (int age = MASK_HISTORY - 1; age > 0; age--) begin
      mask_seen[age] = mask_seen[age - 1];
      phase_seen[age] = phase_seen[age - 1];
    end
    mask_seen[0] = mask_now;
    phase_seen[0] = write_now;
  endtask

  // Keep each fed class backlogged, counting cells sent and not yet granted
  bit         feed_on;
  logic [7:0] feed_classes;

  always @(negedge buffer_clk) begin
    if (feed_on && cell_header_queue.size() < 4) begin
      int best;
      best = -1;
      for (int class_id = 0; class_id < 8; class_id++)
        if (feed_classes[class_id] && cells_sent[class_id] - descriptors[class_id] < 40 &&
            (best < 0 || cells_sent[class_id] - descriptors[class_id] < cells_sent[best] - descriptors[best]))
          best = class_id;
      if (best >= 0)
        send_cell(3'(best));
    end
  end

  task automatic mask_write(logic [7:0] value);
    ring_write(CLASS_ENABLE, 32'(value));
    wait_buffer(6);
  endtask

  task automatic test_mask_change();
    int trials;
    int waited;

    progress("fill classes 3, 5 and 6 with all classes disabled");
    dq_ready_mode = 1;
    release_auto = 1;
    grant_mode = GRANT_ALTERNATE;
    ring_write(CLASS_ENABLE, 32'h00);
    ring_write(8'h03, 32'hFFFF);
    ring_write(8'h05, 32'hFFFF);
    ring_write(8'h06, 32'hFFFF);
    feed_classes = 8'h68;
    feed_on = 1;
    mask_watch = 1;
    waited = 0;
    while ((pm_writes[3] < 30 || pm_writes[5] < 30 || pm_writes[6] < 30) && waited < 4000) begin
      wait_buffer(1);
      waited++;
    end
    if (waited >= 4000) begin
      fail("classes 3, 5 and 6 were not filled");
      return;
    end

    // One addition gives each class its quantum, and class 3 is served first from pointer 0
    progress("enable classes 3, 5 and 6, then turn class 5 off");
    mask_write(8'h68);
    waited = 0;
    while (descriptors[3] == 0 && waited < 200) begin
      wait_buffer(1);
      waited++;
    end
    if (descriptors[3] == 0 || descriptors[5] != 0 || descriptors[6] != 0) begin
      fail($sformatf("the first grants after enabling went to classes other than 3 (%0d, %0d, %0d)",
                     descriptors[3], descriptors[5], descriptors[6]));
      return;
    end
    mask_judging = 1;
    mask_write(8'h48);

    // Move the ring phase a third of a buffer period per trial, so the take lands in every
    // cycle of the read and write pair over the sweep
    trials = 12;
    for (int trial = 0; trial < trials; trial++) begin
      if (mask_pointer != 3) begin
        fail($sformatf("trial %0d starts with the pointer at %0d, not 3", trial, mask_pointer));
        break;
      end
      ring_stretch = buffer_period / 3.0;
      wait_ring(2);
      mask_write(8'h60);
      mask_write(8'h08);
      mask_write(8'h48);
      progress($sformatf("trial %0d: CLASS_ENABLE 48 to 60 and back, %0d write cycles judged, %0d takes in a read cycle",
                         trial, mask_judged, mask_meetings));
    end
    mask_judging = 0;
    feed_on = 0;

    if (mask_meetings == 0)
      fail("no trial had the buffer domain take the write 48 to 60 in a read cycle, so the rule was not met");
    if (mask_judged < 100)
      fail($sformatf("only %0d write cycles were judged", mask_judged));
    $display("mask_change: %0d write cycles judged, %0d takes of 48 to 60 in a read cycle, grants 3: %0d, 5: %0d, 6: %0d, %0d failures",
             mask_judged, mask_meetings, mask_grants[3], mask_grants[5], mask_grants[6], failures);
  endtask

  // An ERROR_INJECT write that the buffer domain takes in the cycle in which the armed injection
  // is made wins, and the new setting stays armed if its arm bit is 1.
  //
  // The first setting injects a single-bit error at bit 4, the second a double error at bits 25
  // and 32 of the same memory. The take is the cycle whose inject_mask change shows in the next
  // cycle, and the injection is the target memory's write with the arm set.

  longint inject_take;
  longint inject_send;
  longint inject_write;
  int     inject_writes;
  bit     inject_write_armed;
  logic [38:0] inject_mask_last;
  bit     inject_free_target;

  task automatic inject_cycle();
    logic [38:0] mask_now;
    bit written;
    mask_now = dut.inject_mask;
    if (inject_take < 0 && mask_now != inject_mask_last)
      inject_take = buffer_cycle - 1;
    inject_mask_last = mask_now;
    if (inject_free_target)
      written = dut.u_free_list.u_free_ram.enable === 1'b1 && dut.u_free_list.u_free_ram.write === 1'b1;
    else
      written = dut.u_queue_mgr.u_link_ram.enable === 1'b1 && dut.u_queue_mgr.u_link_ram.write === 1'b1;
    if (written) begin
      inject_writes++;
      if (inject_write < 0) begin
        inject_write = buffer_cycle;
        inject_write_armed = dut.inject_arm === 1'b1 && dut.inject_target === inject_free_target;
      end
    end
  endtask

  // Run one trial and return the take less the injection cycle, or a large value if unknown
  task automatic inject_trial(bit free_target, int lead, int reset_cycles, real stretch, int trial, output longint offset);
    logic [31:0] first_setting;
    logic [31:0] second_setting;
    logic [31:0] data;
    int cells_before;
    int descriptors_before;
    int pointer_d;
    bit armed_expected;
    string label;
    string relation;

    label = $sformatf("%s trial %0d", free_target ? "free memory" : "link memory", trial);
    offset = 1000;
    first_setting = free_target ? 32'h12004 : 32'h10004;
    second_setting = free_target ? 32'h13819 : 32'h11819;

    buffer_reset_pulse(reset_cycles);
    dq_ready_mode = 1;
    grant_mode = GRANT_ALTERNATE;
    grant_at_cycle = -1;
    release_at_cycle = -1;
    release_auto = !free_target;

    // Queue cells A and B, or hold the pointers of two cells in the MAC
    cells_before = pm_write_pointer.size();
    if (!free_target)
      ring_write(CLASS_ENABLE, 32'hFB);
    send_cell(free_target ? 3'd0 : 3'd2);
    send_cell(free_target ? 3'd0 : 3'd2);
    wait_pm_writes(cells_before, 2, label);
    wait_buffer(20);
    if (free_target && held_pointer.size() != 2) begin
      fail($sformatf("%s: the MAC holds %0d pointers, not 2", label, held_pointer.size()));
      return;
    end
    ring_write(ERROR_INJECT, first_setting);

    // Park cell C in the drain's output register
    if (!free_target) begin
      grant_mode = GRANT_OFF;
      send_cell(3'd2);
      wait_buffer(80);
      if (pm_write_pointer.size() != cells_before + 2) begin
        fail($sformatf("%s: cell C was written before its grant", label));
        return;
      end
    end

    // Send the second setting, and time the grant of C or the releases from its send
    inject_take = -1;
    inject_write = -1;
    inject_writes = 0;
    inject_mask_last = dut.inject_mask;
    inject_free_target = free_target;
    inject_watch = 1;
    ring_stretch = stretch;
    fork
      ring_write(ERROR_INJECT, second_setting);
      begin
        int sends;
        sends = ring_sends;
        wait (ring_sends != sends);
        inject_send = ring_send_buffer_cycle;
        if (free_target)
          release_at_cycle = ring_send_buffer_cycle + longint'(lead);
        else
          grant_at_cycle = ring_send_buffer_cycle + longint'(lead);
      end
    join
    wait_buffer(60);
    inject_watch = 0;
    grant_at_cycle = -1;

    if (inject_take < 0 || inject_write < 0) begin
      fail($sformatf("%s: take cycle %0d, injection cycle %0d not seen", label, inject_take, inject_write));
      return;
    end
    if (inject_writes != 1 || !inject_write_armed) begin
      fail($sformatf("%s: %0d writes of the target memory, the first armed %0d, where one armed write was set up",
                     label, inject_writes, inject_write_armed));
      return;
    end
    offset = inject_take - inject_write;
    progress($sformatf("%s: take in cycle %0d, injection in cycle %0d", label, inject_take - inject_send,
                       inject_write - inject_send));

    // Read the arm back, which reads 1 until the injection is made
    armed_expected = offset >= 0;
    if (offset == 0)
      relation = "in the cycle of the injection";
    else
      relation = $sformatf("%0d cycles %s the injection", offset < 0 ? -offset : offset, offset < 0 ? "before" : "after");
    ring_read(ERROR_INJECT, data);
    if (data[16] != armed_expected)
      fail($sformatf("%s: write with arm 1 taken %s %s its arm (ERROR_INJECT reads %h)", label, relation,
                     armed_expected ? "lost" : "kept", data));

    // Enqueue D, enable the class and check the outcome of the armed setting
    if (!free_target) begin
      grant_mode = GRANT_ALTERNATE;
      wait_pm_writes(cells_before, 3, label);
      send_cell(3'd2);
      wait_pm_writes(cells_before, 4, label);
      if (pm_write_pointer.size() < cells_before + 4)
        return;
      pointer_d = pm_write_pointer[cells_before + 3];
      descriptors_before = descriptor_pointer.size();
      ring_write(CLASS_ENABLE, 32'hFF);
      wait_buffer(200);
      ring_read(ECC_DOUBLE, data);
      if (data != 32'd1)
        fail($sformatf("%s: ECC_DOUBLE reads %0d, expected 1 from the double setting taken %s", label, data, relation));
      ring_read(ECC_SINGLE, data);
      if (data != 32'(armed_expected))
        fail($sformatf("%s: ECC_SINGLE reads %0d, expected %0d", label, data, armed_expected));
      ring_read(STATUS, data);
      if (!data[10])
        fail($sformatf("%s: class 2 is not stopped (STATUS %h)", label, data));
      foreach (descriptor_pointer[index])
        if (descriptor_pointer[index] == pointer_d && index >= descriptors_before)
          fail($sformatf("%s: cell D (pointer %0d) was granted behind a double-bit link word", label, pointer_d));
    end
  endtask

  task automatic test_inject_rearm();
    longint offset;
    int base;
    int meetings;
    int trial;

    for (int target = 0; target < 2; target++) begin
      string name;
      int failures_before;
      bit free_target;
      free_target = target == 1;
      name = free_target ? "free memory" : "link memory";
      failures_before = failures;

      // Measure the delay from the send of the second setting to its take
      progress($sformatf("%s: calibrate the take against the ring send", name));
      inject_trial(free_target, 40, 10, 0.0, 0, offset);
      if (offset == 1000)
        return;
      base = int'(inject_take - inject_send);
      progress($sformatf("%s: take %0d buffer cycles after the send", name, base));

      // Sweep the grant of C, or the releases, across the take. The test steps follow the ring
      // clock, so each round moves the buffer phase by a reset one cycle longer, and the ring
      // phase by half a buffer period per trial.
      meetings = 0;
      trial = 1;
      for (int round = 0; round < 4; round++)
        for (int step = -5; step <= 2; step++) begin
          inject_trial(free_target, base + step, 10 + round % 2, round >= 2 ? buffer_period / 2.0 : 0.0, trial, offset);
          if (offset == 0)
            meetings++;
          trial++;
        end
      if (meetings == 0)
        fail($sformatf("%s: no trial had the write taken in the cycle of the injection, so the rule was not met", name));
      $display("inject_rearm: %s, %0d trials, %0d with the write taken in the cycle of the injection, %0d failures", name,
               trial, meetings, failures - failures_before);
    end
  endtask

  // Held read data of a bank changes only together with its acknowledge toggle, so a read that
  // its target domain has acknowledged answers with the value it took, even when that domain is
  // reset alone before the ring node samples it.

  logic [31:0] hold_buffer_data;
  logic        hold_buffer_toggle;
  logic [31:0] hold_fabric_data;
  logic        hold_fabric_toggle;
  bit          hold_buffer_armed;
  bit          hold_fabric_armed;
  int          hold_changes;

  // Check the buffer bank once per buffer cycle
  task automatic hold_cycle();
    logic [31:0] data_now;
    logic        toggle_now;
    data_now = dut.u_ring_node.u_buffer_registers.read_data;
    toggle_now = dut.u_ring_node.u_buffer_registers.acknowledge_toggle;
    if (hold_buffer_armed) begin
      if (data_now != hold_buffer_data && toggle_now == hold_buffer_toggle)
        fail($sformatf("buffer bank read data changed without an acknowledge, from %h to %h (buffer_rst_n %b)",
                       hold_buffer_data, data_now, buffer_rst_n));
      if (toggle_now != hold_buffer_toggle)
        hold_changes++;
    end
    hold_buffer_data = data_now;
    hold_buffer_toggle = toggle_now;
    hold_buffer_armed = 1;
  endtask

  // Check the fabric bank once per fabric cycle
  always @(negedge fabric_clk) begin
    if (hold_watch) begin
      logic [31:0] data_now;
      logic        toggle_now;
      data_now = dut.u_ring_node.u_fabric_registers.read_data;
      toggle_now = dut.u_ring_node.u_fabric_registers.acknowledge_toggle;
      if (hold_fabric_armed && data_now != hold_fabric_data && toggle_now == hold_fabric_toggle)
        fail($sformatf("fabric bank read data changed without an acknowledge, from %h to %h (fabric_rst_n %b)",
                       hold_fabric_data, data_now, fabric_rst_n));
      hold_fabric_data = data_now;
      hold_fabric_toggle = toggle_now;
      hold_fabric_armed = 1;
    end else begin
      hold_fabric_armed = 0;
    end
  end

  // Note the acknowledges of the bank under test, and whether its domain made the access
  bit          access_fabric;
  bit          access_watch;
  int          access_acknowledges;
  bit          access_made;
  logic [31:0] access_value;
  realtime     access_time;
  logic        access_toggle_last;
  logic        access_reset_last;

  task automatic access_sample(logic toggle_now, logic reset_now, logic [31:0] data_now);
    if (toggle_now != access_toggle_last && access_acknowledges == 0) begin
      access_acknowledges++;
      access_made = access_reset_last == 1'b0;
      access_value = data_now;
      access_time = $realtime;
    end
    access_toggle_last = toggle_now;
    access_reset_last = reset_now;
  endtask

  always @(negedge buffer_clk)
    if (access_watch && !access_fabric)
      access_sample(dut.u_ring_node.u_buffer_registers.acknowledge_toggle, dut.u_ring_node.u_buffer_registers.rst,
                    dut.u_ring_node.u_buffer_registers.read_data);

  always @(negedge fabric_clk)
    if (access_watch && access_fabric)
      access_sample(dut.u_ring_node.u_fabric_registers.acknowledge_toggle, dut.u_ring_node.u_fabric_registers.rst,
                    dut.u_ring_node.u_fabric_registers.read_data);

  // One read of the register at offset, with the domain's reset falling fall_delay after its send
  task automatic hold_trial(bit fabric, logic [7:0] offset, real fall_delay, logic [31:0] reset_value,
                            logic [31:0] held_value, string label, output realtime acknowledge_delay);
    logic [31:0] data;
    bit ok;
    acknowledge_delay = -1.0;
    access_fabric = fabric;
    access_acknowledges = 0;
    access_made = 0;
    access_toggle_last = fabric ? dut.u_ring_node.u_fabric_registers.acknowledge_toggle
                                : dut.u_ring_node.u_buffer_registers.acknowledge_toggle;
    access_reset_last = 1'b0;
    access_watch = 1;
    fork
      ring_access(0, offset, 32'd0, data, ok);
      if (fall_delay >= 0.0) begin
        int sends;
        sends = ring_sends;
        wait (ring_sends != sends);
        #(fall_delay);
        if (fabric)
          fabric_rst_n = 1'b0;
        else
          buffer_rst_n = 1'b0;
        #(30.0);
        fabric_rst_n = 1'b1;
        buffer_rst_n = 1'b1;
      end
    join
    wait_ring(4);
    access_watch = 0;
    if (!ok)
      return;
    if (access_acknowledges == 0) begin
      fail($sformatf("%s: answered %h with no acknowledge from the bank", label, data));
      return;
    end
    acknowledge_delay = access_time - ring_send_time;
    if (access_made && data != access_value)
      fail($sformatf("%s: response carried %h, not the value %h that the bank took at the acknowledge %0.3f ns before the response",
                     label, data, access_value, ring_answer_time - access_time));
    if (!access_made && data != 32'd0 && data != held_value && data != reset_value)
      fail($sformatf("%s: a read that the reset met returned %h, neither 0, the value %h nor the reset value %h",
                     label, data, held_value, reset_value));
  endtask

  task automatic test_read_data_hold();
    realtime delay;
    realtime base;
    int trials;
    int judged;
    int failures_before;

    dq_ready_mode = 1;
    release_auto = 1;
    grant_mode = GRANT_ALTERNATE;
    lanes_used = 1;
    hold_watch = 1;

    // Buffer domain: QUANTUM4 holds 0x30EB, and resets to 256
    failures_before = failures;
    progress("buffer domain: calibrate the read of QUANTUM4");
    ring_write(QUANTUM4, 32'h30EB);
    hold_trial(0, QUANTUM4, -1.0, 32'd256, 32'h30EB, "buffer calibration", base);
    if (base < 0.0)
      return;
    progress($sformatf("buffer domain: acknowledge seen %0.3f ns after the send", base));
    trials = 0;
    judged = 0;
    for (real offset = -3.0; offset <= 14.0; offset += 0.5) begin
      hold_trial(0, QUANTUM4, base + offset, 32'd256, 32'h30EB,
                 $sformatf("QUANTUM4 read, buffer_rst_n falling %0.1f ns from the acknowledge", offset), delay);
      trials++;
      if (access_made)
        judged++;
      wait_buffer(20);
      ring_write(QUANTUM4, 32'h30EB);
    end
    if (judged == 0)
      fail("buffer domain: no trial made the access before the reset");
    $display("read_data_hold: buffer domain, %0d trials, %0d with the access made before the reset, %0d failures", trials,
             judged, failures - failures_before);

    // Fabric domain: LANE_BEATS0 counts the beats of the cells sent since its last reset
    failures_before = failures;
    progress("fabric domain: calibrate the read of LANE_BEATS0");
    for (int count = 0; count < 3; count++)
      send_cell(3'd0);
    wait_fabric(100);
    hold_trial(1, LANE_BEATS0, -1.0, 32'd0, 32'd6, "fabric calibration", base);
    if (base < 0.0)
      return;
    if (access_value != 32'd6)
      fail($sformatf("LANE_BEATS0 reads %0d after three cells, expected 6", access_value));
    progress($sformatf("fabric domain: acknowledge seen %0.3f ns after the send", base));
    trials = 0;
    judged = 0;
    for (real offset = -3.0; offset <= 14.0; offset += 0.5) begin
      wait_fabric(20);
      for (int count = 0; count < 3; count++)
        send_cell(3'd0);
      wait_fabric(100);
      hold_trial(1, LANE_BEATS0, base + offset, 32'd0, 32'd6,
                 $sformatf("LANE_BEATS0 read, fabric_rst_n falling %0.1f ns from the acknowledge", offset), delay);
      trials++;
      if (access_made)
        judged++;
    end
    if (judged == 0)
      fail("fabric domain: no trial made the access before the reset");
    $display("read_data_hold: fabric domain, %0d trials, %0d with the access made before the reset, %0d failures", trials,
             judged, failures - failures_before);
    hold_watch = 0;
  endtask

  // A ring request sent while its target domain is held in reset is not answered while that
  // domain is in reset, a write is acknowledged only once the buffer domain has taken the value
  // (so a read after the acknowledge returns it), and a read returns a value the register has held.

  task automatic reset_request(bit fabric, bit write, logic [7:0] offset, logic [31:0] value, real send_delay,
                               logic [31:0] values_held [$], string label);
    logic [31:0] data;
    logic [31:0] value_in_force;
    bit ok;
    realtime fall;

    if (fabric)
      fabric_rst_n = 1'b0;
    else
      buffer_rst_n = 1'b0;
    fall = $realtime;
    #(send_delay);
    fork
      ring_access(write, offset, value, data, ok);
      begin
        #(200.0);
        fabric_rst_n = 1'b1;
        buffer_rst_n = 1'b1;
      end
    join
    if (!ok)
      return;
    if (fabric ? ring_answer_fabric_reset : ring_answer_buffer_reset)
      fail($sformatf("%s: answered %0.1f ns after the reset fell, while %s is still held low", label,
                     ring_answer_time - fall, fabric ? "fabric_rst_n" : "buffer_rst_n"));
    if (write) begin
      value_in_force = offset == QUANTUM4 ? 32'(ring_answer_quantum4) : 32'(ring_answer_class_enable);
      if (value_in_force != value)
        fail($sformatf("%s: acknowledged while the buffer domain holds %h, before it took the value %h", label,
                       value_in_force, value));
      wait_buffer(10);
      ring_read(offset, data);
      if (data != value)
        fail($sformatf("%s: read after the acknowledge returns %h, not the value written %h", label, data, value));
    end else begin
      bit found;
      found = 0;
      foreach (values_held[index])
        if (data == values_held[index])
          found = 1;
      if (!found)
        fail($sformatf("%s: answered with %h, a value the register never held", label, data));
    end
    progress($sformatf("%s: answered %h %0.1f ns after the reset fell", label, data, ring_answer_time - fall));
    wait_buffer(20);
  endtask

  task automatic test_request_in_reset();
    real send_delays [3];
    logic [31:0] held [$];
    send_delays = '{20.0, 90.0, 180.0};
    lanes_used = 1;
    dq_ready_mode = 1;
    release_auto = 1;
    grant_mode = GRANT_ALTERNATE;

    foreach (send_delays[index]) begin
      real delay;
      delay = send_delays[index];

      // Writes of both settings, from values that differ from the reset and the written ones
      ring_write(QUANTUM4, 32'h1111);
      reset_request(0, 1, QUANTUM4, 32'h30EB, delay, held,
                    $sformatf("QUANTUM4 write sent %0.0f ns into a buffer reset", delay));
      ring_write(CLASS_ENABLE, 32'hA5);
      reset_request(0, 1, CLASS_ENABLE, 32'h5A, delay, held,
                    $sformatf("CLASS_ENABLE write sent %0.0f ns into a buffer reset", delay));

      // A read returns the value before the reset or the reset value
      ring_write(QUANTUM4, 32'h1111);
      held = '{32'h1111, 32'd256};
      reset_request(0, 0, QUANTUM4, 32'd0, delay, held,
                    $sformatf("QUANTUM4 read sent %0.0f ns into a buffer reset", delay));

      // LANE_BEATS0 holds the beats of two cells before the reset and 0 after it
      send_cell(3'd1);
      send_cell(3'd1);
      wait_fabric(120);
      held = '{32'd4, 32'd0};
      reset_request(1, 0, LANE_BEATS0, 32'd0, delay, held,
                    $sformatf("LANE_BEATS0 read sent %0.0f ns into a fabric reset", delay));
      wait_fabric(40);
    end
    $display("request_in_reset: %0d requests sent into a reset, %0d failures", 4 * $size(send_delays), failures);
  endtask

  // Every request of response_timing goes out through the cycle driver below and is judged at
  // the ports by packet timing rules 5 and 6 (Achinsk-OQ interface, section Packet timing). The
  // driver owns ring_in for the whole test. It samples ring_out and drives ring_in at each falling
  // edge of ring_clk, so both carry the number of the cycle that the next rising edge ends.

  localparam logic [7:0] ENQUEUED0 = 8'h10;
  localparam logic [7:0] FREE_MIN = 8'h39;

  // How a request met its domain's reset
  localparam int OUTCOME_LOST = 0;
  localparam int OUTCOME_NORMAL = 1;
  localparam int OUTCOME_MET = 2;
  localparam int OUTCOME_HELD = 3;
  localparam int OUTCOME_WINDOW_MADE = 4;
  localparam int OUTCOME_WINDOW_HELD = 5;

  localparam int RESPONSE_LIMIT = 600;
  localparam int RESET_HOLD_CYCLES = 24;
  localparam int FREE_ROUNDS = 40;
  localparam int INJECT_FREE_CELLS = 2080;

  // The interface gives no setup time, so a rise this close before a domain edge is taken to
  // end the reset one edge later
  localparam real RESET_SETUP = 0.1;

  bit          timing_on;
  bit          timing_quiet;
  event        ring_cycle_done;
  int          ring_cycle;
  realtime     ring_edge_time;
  realtime     cycle_begin [int];
  bit          cycle_free [int];

  int          traffic_percent;
  int          traffic_from = -1;
  int          traffic_to = -1;
  int          passing_count;
  bit          passing_last;
  logic [1:0]  passing_kind;
  logic [15:0] passing_addr;
  logic [31:0] passing_data;

  bit          send_armed;
  int          send_cycle;
  bit          send_write;
  logic [7:0]  send_offset;
  logic [31:0] send_data;
  bit          request_last;

  bit          flight_open;
  bit          flight_bounced;
  int          flight_cycle;
  bit          flight_write;
  logic [7:0]  flight_offset;
  int          flight_response_cycle;
  logic [1:0]  flight_response_kind;
  logic [15:0] flight_response_addr;
  logic [31:0] flight_response_data;

  always @(posedge ring_clk)
    ring_edge_time = $realtime;

  always @(negedge ring_clk) begin
    if (timing_on) begin
      ring_cycle++;
      cycle_begin[ring_cycle] = ring_edge_time;
      if (timing_quiet) begin
        ring_in_valid = 1'b0;
        passing_last = 0;
        request_last = 0;
        cycle_free[ring_cycle + 1] = 1;
      end else begin
        ring_watch();
        ring_drive();
      end
      -> ring_cycle_done;
    end
  end

  // Check ring_out against the ring_in packet of the cycle before
  function automatic void ring_watch();
    bit response;
    if ($isunknown(ring_out_valid)) begin
      fail($sformatf("ring_out_valid is %b in ring cycle %0d", ring_out_valid, ring_cycle));
      return;
    end
    response = ring_out_valid && ring_out_addr[15:8] == NODE_ID && ring_out_kind[1];
    if (request_last) begin
      if (ring_out_valid && ring_out_kind == (flight_write ? KIND_WRITE : KIND_READ) &&
          ring_out_addr == {NODE_ID, flight_offset}) begin
        fail($sformatf("request for offset %h of cycle %0d passed on, though the node had no request in flight",
                       flight_offset, ring_cycle - 1));
        flight_bounced = 1;
        flight_open = 0;
      end else if (ring_out_valid) begin
        fail($sformatf("ring_out carries kind %0d addr %h in cycle %0d, the cycle after a request was taken off",
                       ring_out_kind, ring_out_addr, ring_cycle));
      end
      return;
    end
    if (passing_last) begin
      if (!ring_out_valid || ring_out_kind != passing_kind || ring_out_addr != passing_addr || ring_out_data != passing_data)
        fail($sformatf("packet kind %0d addr %h of cycle %0d is not on ring_out unchanged in the next cycle (%s)",
                       passing_kind, passing_addr, ring_cycle - 1,
                       $sformatf("valid %b kind %0d addr %h", ring_out_valid, ring_out_kind, ring_out_addr)));
    end else if (ring_out_valid && !response) begin
      fail($sformatf("ring_out carries kind %0d addr %h in cycle %0d after an empty ring_in", ring_out_kind,
                     ring_out_addr, ring_cycle));
    end

    // Take the response, even one sent over a passing packet, so that its timing is judged too
    if (response) begin
      if (!flight_open) begin
        fail($sformatf("response kind %0d addr %h in cycle %0d with no request in flight, a request answered twice",
                       ring_out_kind, ring_out_addr, ring_cycle));
      end else begin
        flight_open = 0;
        flight_response_cycle = ring_cycle;
        flight_response_kind = ring_out_kind;
        flight_response_addr = ring_out_addr;
        flight_response_data = ring_out_data;
      end
    end
  endfunction

  // Drive this cycle's ring_in packet: the armed request, a packet for another node, or nothing
  function automatic void ring_drive();
    request_last = 0;
    passing_last = 0;
    ring_in_valid = 1'b0;
    if (send_armed && !flight_open && (send_cycle < 0 || send_cycle <= ring_cycle)) begin
      if (send_cycle >= 0 && send_cycle != ring_cycle)
        fail($sformatf("bench: request due in cycle %0d sent in cycle %0d", send_cycle, ring_cycle));
      ring_in_valid = 1'b1;
      ring_in_kind = send_write ? KIND_WRITE : KIND_READ;
      ring_in_addr = {NODE_ID, send_offset};
      ring_in_data = send_data;
      flight_open = 1;
      flight_bounced = 0;
      flight_cycle = ring_cycle;
      flight_write = send_write;
      flight_offset = send_offset;
      send_armed = 0;
      request_last = 1;
    end else if ((ring_cycle >= traffic_from && ring_cycle <= traffic_to) || $urandom_range(99) < traffic_percent) begin
      logic [7:0] node;
      node = 8'($urandom_range(254));
      if (node >= NODE_ID)
        node++;
      passing_kind = 2'($urandom_range(3));
      passing_addr = {node, 8'($urandom_range(255))};
      passing_data = $urandom;
      ring_in_valid = 1'b1;
      ring_in_kind = passing_kind;
      ring_in_addr = passing_addr;
      ring_in_data = passing_data;
      passing_last = 1;
      passing_count++;
    end
    cycle_free[ring_cycle + 1] = !passing_last;
  endfunction

  task automatic wait_cycle(int cycle);
    while (ring_cycle < cycle)
      @(ring_cycle_done);
  endtask

  // First cycle that begins after a moment, or -1 if it has not begun yet
  function automatic int cycle_after(realtime moment, int from);
    for (int cycle = from; cycle <= ring_cycle; cycle++)
      if (cycle_begin.exists(cycle) && cycle_begin[cycle] > moment)
        return cycle;
    return -1;
  endfunction

  // First cycle from a given one on in which ring_out is free
  task automatic wait_free(int from, output int cycle);
    cycle = -1;
    while (cycle < 0) begin
      for (int step = from; step <= ring_cycle + 1; step++)
        if (cycle_free.exists(step) && cycle_free[step]) begin
          cycle = step;
          break;
        end
      if (cycle < 0) begin
        if (ring_cycle > from + 2000) begin
          fail($sformatf("bench: no free ring cycle from cycle %0d on", from));
          cycle = ring_cycle;
          return;
        end
        @(ring_cycle_done);
      end
    end
  endtask

  // Reset context of the running trial
  bit      trial_on;
  bit      trial_fabric;
  realtime trial_fall;
  realtime trial_rise;
  realtime trial_out;
  bit      trial_rise_known;
  int      trial_first_cycle;

  // Measured figures, by domain (0 buffer, 1 fabric) and rule (0 rule 5, 1 rule 6)
  int margin_worst [2][2];
  int margin_free_worst [2][2];
  int judged [2][2];
  int judged_free [2][2];
  int latency_low [2][2];
  int latency_high [2][2];
  int window_made [2];
  int window_held [2];
  int near_rise_rule5 [2];
  int requests_judged;
  int inject_link_checks;
  int inject_free_checks;
  bit timing_detail;

  function automatic void timing_figures_clear();
    for (int domain = 0; domain < 2; domain++) begin
      for (int rule = 0; rule < 2; rule++) begin
        margin_worst[domain][rule] = 1000;
        margin_free_worst[domain][rule] = 1000;
        judged[domain][rule] = 0;
        judged_free[domain][rule] = 0;
        latency_low[domain][rule] = 1000;
        latency_high[domain][rule] = -1000;
      end
      window_made[domain] = 0;
      window_held[domain] = 0;
      near_rise_rule5[domain] = 0;
    end
  endfunction

  // Name a cycle counted from t or r
  function automatic string cycle_name(string base, int offset);
    return $sformatf("%s %s %0d", base, offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
  endfunction

  function automatic string outcome_name(int outcome);
    case (outcome)
      OUTCOME_NORMAL: return "rule 5";
      OUTCOME_MET: return "rule 5, taken before the fall";
      OUTCOME_HELD: return "rule 6, held";
      OUTCOME_WINDOW_MADE: return "taken after the fall, made before the reset";
      OUTCOME_WINDOW_HELD: return "taken after the fall, held";
      default: return "lost";
    endcase
  endfunction

  // Judge the response of the request of cycle t, sent in cycle response
  task automatic judge_response(int t, int response, bit fabric, string label, output int outcome);
    realtime take;
    bit in_trial;
    int fall_cycle;
    int rise_cycle;
    int bound5;
    int bound6;
    int bound;
    int rule;
    int margin;
    int latency;
    bit unhindered;

    take = cycle_begin[t + 1];
    in_trial = trial_on && trial_fabric == fabric;
    if (in_trial && take > trial_fall)
      wait (trial_rise_known);
    wait_free(t + 11, bound5);
    bound6 = -1;
    rise_cycle = -1;
    outcome = OUTCOME_NORMAL;

    // Classify by where the take edge lies against the reset port
    if (in_trial && take < trial_fall) begin
      outcome = OUTCOME_MET;
    end else if (in_trial) begin
      fall_cycle = cycle_after(trial_fall, trial_first_cycle);
      rise_cycle = cycle_after(trial_rise, fall_cycle);
      while (rise_cycle < 0) begin
        @(ring_cycle_done);
        rise_cycle = cycle_after(trial_rise, fall_cycle);
      end
      wait_free(rise_cycle + 14, bound6);
      if (t + 1 <= fall_cycle + 2)
        outcome = response <= bound5 ? OUTCOME_WINDOW_MADE : OUTCOME_WINDOW_HELD;
      else if (take <= trial_out)
        outcome = OUTCOME_HELD;
      else if (t <= rise_cycle + 3)
        near_rise_rule5[fabric]++;
    end

    // Hold the response against its bound
    rule = outcome == OUTCOME_HELD || outcome == OUTCOME_WINDOW_HELD;
    bound = rule ? bound6 : bound5;
    margin = bound - response;
    latency = rule ? response - rise_cycle : response - t;
    unhindered = cycle_free.exists(response - 1) && cycle_free[response - 1];
    if (margin < 0) begin
      if (outcome == OUTCOME_WINDOW_HELD)
        fail($sformatf("%s: response in cycle %s, after the rule 5 bound %s and after the rule 6 bound %s (cycle %s)",
                       label, cycle_name("t", response - t), cycle_name("t", bound5 - t),
                       cycle_name("r", bound6 - rise_cycle), cycle_name("t", bound6 - t)));
      else if (rule)
        fail($sformatf("%s: response in cycle %s, %0d cycles after the rule 6 bound %s", label,
                       cycle_name("r", response - rise_cycle), -margin, cycle_name("r", bound6 - rise_cycle)));
      else
        fail($sformatf("%s: response in cycle %s, %0d cycles after the rule 5 bound %s", label,
                       cycle_name("t", response - t), -margin, cycle_name("t", bound5 - t)));
    end
    if (rule && cycle_begin[response] <= trial_out)
      fail($sformatf("%s: held request answered in cycle %s, before %s had left reset", label,
                     cycle_name("r", response - rise_cycle), fabric ? "the fabric domain" : "the buffer domain"));

    if (timing_detail)
      progress($sformatf("%s: %s, t = %0d, response %s, rule 5 bound %s%s", label, outcome_name(outcome), t,
                         cycle_name("t", response - t), cycle_name("t", bound5 - t), rise_cycle < 0 ? "" :
                         $sformatf(", r = %s, response %s, rule 6 bound %s", cycle_name("t", rise_cycle - t),
                                   cycle_name("r", response - rise_cycle), cycle_name("r", bound6 - rise_cycle))));

    // Keep the figures
    requests_judged++;
    judged[fabric][rule]++;
    if (margin < margin_worst[fabric][rule])
      margin_worst[fabric][rule] = margin;
    if (unhindered) begin
      judged_free[fabric][rule]++;
      if (margin < margin_free_worst[fabric][rule])
        margin_free_worst[fabric][rule] = margin;
    end
    if (latency < latency_low[fabric][rule])
      latency_low[fabric][rule] = latency;
    if (latency > latency_high[fabric][rule])
      latency_high[fabric][rule] = latency;
    if (outcome == OUTCOME_WINDOW_MADE)
      window_made[fabric]++;
    if (outcome == OUTCOME_WINDOW_HELD)
      window_held[fabric]++;
  endtask

  // Requests are served by one process, so that the simulator's build holds a single copy of
  // the judging code however many places post a request
  bit          posted_busy;
  bit          posted_write;
  logic [7:0]  posted_offset;
  logic [31:0] posted_value;
  int          posted_cycle;
  string       posted_label;
  logic [31:0] posted_data;
  int          posted_outcome;

  initial forever begin
    wait (posted_busy);
    serve_access();
    posted_busy = 0;
  end

  // Send one request in cycle at_cycle, or in the next cycle for -1, and judge its response
  task automatic timed_access(bit write, logic [7:0] offset, logic [31:0] value, int at_cycle, string label,
                              output logic [31:0] data, output int outcome);
    posted_write = write;
    posted_offset = offset;
    posted_value = value;
    posted_cycle = at_cycle;
    posted_label = label;
    posted_busy = 1;
    wait (!posted_busy);
    data = posted_data;
    outcome = posted_outcome;
  endtask

  task automatic serve_access();
    int t;
    bit fabric;
    fabric = posted_offset[7:2] == 6'b001000;
    posted_data = '0;
    posted_outcome = OUTCOME_LOST;
    send_write = posted_write;
    send_offset = posted_offset;
    send_data = posted_write ? posted_value : 32'h5A5A_0000 | 32'(posted_offset);
    send_cycle = posted_cycle;
    send_armed = 1;
    while (send_armed)
      @(ring_cycle_done);
    t = flight_cycle;
    while (flight_open && ring_cycle < t + RESPONSE_LIMIT)
      @(ring_cycle_done);
    if (flight_bounced)
      return;

    // Clear the node with a ring reset so that the next request is judged apart
    if (flight_open) begin
      fail($sformatf("%s: no response in the %0d ring cycles after the request of cycle %0d", posted_label,
                     RESPONSE_LIMIT, t));
      timing_quiet = 1;
      ring_rst_n = 1'b0;
      wait_ring(3);
      ring_rst_n = 1'b1;
      wait_ring(8);
      flight_open = 0;
      timing_quiet = 0;
      return;
    end

    posted_data = flight_response_data;
    check_response(posted_label, posted_write, posted_offset, posted_value, flight_response_kind,
                   flight_response_addr, flight_response_data);
    judge_response(t, flight_response_cycle, fabric, posted_label, posted_outcome);
  endtask

  task automatic timed_write(logic [7:0] offset, logic [31:0] value, string label);
    logic [31:0] data;
    int outcome;
    timed_access(1, offset, value, -1, label, data, outcome);
  endtask

  task automatic timed_read(logic [7:0] offset, string label, output logic [31:0] data);
    int outcome;
    timed_access(0, offset, 32'd0, -1, label, data, outcome);
  endtask

  task automatic timed_read_check(logic [7:0] offset, logic [31:0] expected, string label);
    logic [31:0] data;
    timed_read(offset, label, data);
    if (data != expected)
      fail($sformatf("%s: offset %h reads %h, expected %h", label, offset, data, expected));
  endtask

  // Rule 5 with the target domain out of reset, on an idle ring, under random passing traffic,
  // and with bursts of passing packets that end around the response and its bound
  logic [15:0] written_quantum4;
  logic [7:0]  written_class_enable;

  task automatic timing_free_running();
    int pattern_percent [5];
    int cells_before;
    pattern_percent = '{0, 30, 60, 90, 0};

    progress("rule 5: three cells of class 0 give the counters known values");
    cells_before = pm_write_pointer.size();
    for (int count = 0; count < 3; count++)
      send_cell(3'd0);
    wait_pm_writes(cells_before, 3, "rule 5 set-up");
    wait_buffer(100);

    for (int round = 0; round < FREE_ROUNDS; round++) begin
      int pattern;
      pattern = round % 5;
      traffic_percent = pattern_percent[pattern];
      for (int item = 0; item < 10; item++) begin
        logic [31:0] value;
        logic [31:0] data;
        int outcome;
        int at;
        string label;
        bit write;
        logic [7:0] offset;

        // Move the ring phase against both fast clocks
        ring_stretch = real'($urandom_range(900)) / 1000.0;
        wait_cycle(ring_cycle + 2);
        at = ring_cycle + 2;
        if (pattern == 4) begin
          traffic_from = at + 1;
          traffic_to = at + 5 + (round / 5 + item) % 10;
        end

        case (item)
          0: begin write = 1; offset = QUANTUM4; value = 32'(16'($urandom_range(65535, 64))); end
          1: begin write = 0; offset = QUANTUM4; end
          2: begin write = 1; offset = CLASS_ENABLE; value = 32'(8'($urandom)); end
          3: begin write = 0; offset = CLASS_ENABLE; end
          4: begin write = 0; offset = ENQUEUED0; end
          5: begin write = 1; offset = ENQUEUED0; value = $urandom; end
          6: begin write = 1; offset = FREE_MIN; value = $urandom; end
          7: begin write = 0; offset = FREE_MIN; end
          8: begin write = 0; offset = LANE_BEATS0; end
          default: begin write = 1; offset = LANE_BEATS0; value = $urandom; end
        endcase
        label = $sformatf("round %0d, %s of offset %h with %s", round, write ? "write" : "read", offset,
                          pattern == 4 ? $sformatf("passing packets in cycles t + 1 to t + %0d", traffic_to - at) :
                                         $sformatf("%0d%% passing packets", traffic_percent));
        timed_access(write, offset, value, at, label, data, outcome);
        traffic_from = -1;
        traffic_to = -1;
        if (outcome == OUTCOME_LOST)
          continue;

        // Check the values that the access rules fix
        case (item)
          1: if (data != 32'(written_quantum4))
               fail($sformatf("%s: reads %h, not the value written %h", label, data, written_quantum4));
          3: if (data != 32'(written_class_enable))
               fail($sformatf("%s: reads %h, not the value written %h", label, data, written_class_enable));
          4: if (data != 32'd3) fail($sformatf("%s: ENQUEUED0 reads %0d, expected 3", label, data));
          7: if (data != 32'd2048) fail($sformatf("%s: FREE_MIN reads %0d after a restart with all pointers free", label, data));
          8: if (data != 32'd6) fail($sformatf("%s: LANE_BEATS0 reads %0d, expected 6", label, data));
          default: ;
        endcase
        if (item == 0)
          written_quantum4 = 16'(value);
        if (item == 2)
          written_class_enable = 8'(value);
      end
      if (round % 10 == 9)
        progress($sformatf("rule 5: %0d rounds done, %0d requests judged", round + 1, requests_judged));
    end
    traffic_percent = 0;
    ring_stretch = 0.0;
  endtask

  // Register of a reset trial: its offset, the value it holds before the reset, its reset value,
  // and for a write the value written and the value a later read returns
  typedef struct {
    string       name;
    bit          write;
    logic [7:0]  offset;
    logic [31:0] prior;
    logic [31:0] reset_value;
    logic [31:0] value;
    logic [31:0] read_back;
    logic [7:0]  read_offset;
  } trial_kind_t;

  function automatic trial_kind_t trial_kind(int kind);
    trial_kind_t entry;
    case (kind)
      0: entry = '{"QUANTUM4 write", 1, QUANTUM4, 32'h1111, 32'd256, 32'h30EB, 32'h30EB, QUANTUM4};
      1: entry = '{"QUANTUM4 read", 0, QUANTUM4, 32'h1111, 32'd256, 32'd0, 32'd0, QUANTUM4};
      2: entry = '{"CLASS_ENABLE write", 1, CLASS_ENABLE, 32'hA5, 32'hFF, 32'h5A, 32'h5A, CLASS_ENABLE};
      3: entry = '{"CLASS_ENABLE read", 0, CLASS_ENABLE, 32'hA5, 32'hFF, 32'd0, 32'd0, CLASS_ENABLE};
      4: entry = '{"ERROR_INJECT write (link memory)", 1, ERROR_INJECT, 32'h0, 32'h0, 32'h10004, 32'h10004, ERROR_INJECT};
      5: entry = '{"ERROR_INJECT write (free memory)", 1, ERROR_INJECT, 32'h0, 32'h0, 32'h12004, 32'h12004, ERROR_INJECT};
      6: entry = '{"LANE_BEATS0 read", 0, LANE_BEATS0, 32'd4, 32'd0, 32'd0, 32'd0, LANE_BEATS0};
      default: entry = '{"LANE_BEATS0 write", 1, LANE_BEATS0, 32'd4, 32'd0, 32'h0BAD_CAFE, 32'd0, LANE_BEATS0};
    endcase
    return entry;
  endfunction

  localparam int PLACE_INSIDE = 0;
  localparam int PLACE_RISE = 1;
  localparam int PLACE_FALL = 2;

  // One request sent across a reset of its domain. The fall and the rise of the reset port are
  // placed at a phase into a ring cycle, and the request in a cycle counted from one of them.
  task automatic reset_trial(bit fabric, int kind, int place, int shift, real phase, int trial);
    trial_kind_t entry;
    logic [31:0] data;
    logic [31:0] read_data;
    int outcome;
    int base;
    int fall_cycle;
    int rise_cycle;
    int request_cycle;
    real fall_phase;
    real rise_phase;
    string label;
    string where;
    bit lenient;

    entry = trial_kind(kind);
    traffic_percent = trial % 2 == 1 ? 40 : 0;
    ring_stretch = 0.173 * real'(trial % 6);

    // Give the register a value that differs from its reset value
    if (fabric) begin
      int cells_before;
      cells_before = pm_write_pointer.size();
      send_cell(3'd1);
      send_cell(3'd1);
      wait_pm_writes(cells_before, 2, "fabric trial set-up");
      timed_read_check(LANE_BEATS0, 32'd4, "fabric trial set-up");
    end else if (entry.offset != ERROR_INJECT) begin
      timed_write(entry.offset, entry.prior, "buffer trial set-up");
    end

    // Place the fall, the rise and the request
    base = ring_cycle + 4;
    fall_cycle = base;
    rise_cycle = base + RESET_HOLD_CYCLES;
    fall_phase = place == PLACE_FALL ? phase : 1.7;
    rise_phase = place == PLACE_FALL ? 2.3 : phase;
    case (place)
      PLACE_INSIDE: begin
        request_cycle = base + 10;
        where = "sent 10 ring cycles into the reset";
      end
      PLACE_RISE: begin
        request_cycle = rise_cycle + 1 + shift;
        where = $sformatf("sent in cycle r %s %0d, rise %0.2f ns into its ring cycle", shift < 0 ? "-" : "+",
                          shift < 0 ? -shift : shift, phase);
      end
      default: begin
        request_cycle = fall_cycle + shift;
        if (shift == 0)
          where = "sent in the ring cycle of the fall";
        else
          where = $sformatf("sent %0d ring cycles %s the one of the fall", shift < 0 ? -shift : shift,
                            shift < 0 ? "before" : "after");
        where = $sformatf("%s, fall %0.2f ns into its ring cycle", where, phase);
      end
    endcase
    label = $sformatf("trial %0d, %s %s, %s", trial, entry.name, where, fabric ? "fabric_rst_n" : "buffer_rst_n");

    trial_on = 1;
    trial_fabric = fabric;
    trial_fall = 1.0e12;
    trial_rise = 1.0e12;
    trial_out = 1.0e12;
    trial_rise_known = 0;
    trial_first_cycle = ring_cycle;
    fork
      begin
        wait_cycle(fall_cycle - 1);
        @(posedge ring_clk);
        #(fall_phase);
        if (fabric)
          fabric_rst_n = 1'b0;
        else
          buffer_rst_n = 1'b0;
        trial_fall = $realtime;
        wait_cycle(rise_cycle - 1);
        @(posedge ring_clk);
        #(rise_phase);
        if (fabric)
          fabric_rst_n = 1'b1;
        else
          buffer_rst_n = 1'b1;
        trial_rise = $realtime;
        domain_reset_end(fabric);
        trial_rise_known = 1;
      end
      timed_access(entry.write, entry.offset, entry.value, request_cycle, label, data, outcome);
    join
    traffic_percent = 0;
    wait_cycle(ring_cycle + 2);
    if (outcome == OUTCOME_LOST) begin
      trial_on = 0;
      return;
    end

    // Judge what the access did. A request that the reset may have met in flight has a free
    // outcome, and one held over the reset must take effect after it.
    lenient = outcome == OUTCOME_MET || outcome == OUTCOME_WINDOW_MADE;
    if (entry.write) begin
      timed_read(entry.read_offset, $sformatf("%s, read back", label), read_data);
      if (!lenient && read_data != entry.read_back)
        fail($sformatf("%s: reads back %h after the response, not %h", label, read_data, entry.read_back));
      if (lenient && read_data != entry.read_back && read_data != entry.reset_value)
        fail($sformatf("%s: reads back %h, neither the value written %h nor the reset value %h", label, read_data,
                       entry.read_back, entry.reset_value));
    end else begin
      if (!lenient && data != entry.reset_value)
        fail($sformatf("%s: returned %h, not the value %h after the reset", label, data, entry.reset_value));
      if (lenient && data != 32'd0 && data != entry.prior && data != entry.reset_value)
        fail($sformatf("%s: returned %h, neither 0, the value before the reset %h nor the reset value %h", label, data,
                       entry.prior, entry.reset_value));
    end
    if (kind == 4 && !lenient) begin
      inject_link_made(label);
      inject_link_checks++;
    end
    if (kind == 5 && !lenient) begin
      inject_free_seen(label);
      inject_free_checks++;
    end
    trial_on = 0;
  endtask

  // Note when the domain's reset ends, counted from the rise of its port
  task automatic domain_reset_end(bit fabric);
    realtime first_edge;
    realtime edges [4];
    for (int edge_count = 0; edge_count < 4; edge_count++) begin
      if (fabric)
        @(posedge fabric_clk);
      else
        @(posedge buffer_clk);
      edges[edge_count] = $realtime;
    end
    first_edge = edges[0];
    trial_out = first_edge - trial_rise < RESET_SETUP ? edges[3] : edges[2];
  endtask

  // The link setting written during the reset is made on the next link write, the enqueue of a
  // second cell into a class. That word is never read back, so the check is the arm clearing.
  task automatic inject_link_made(string label);
    logic [31:0] data;
    int cells_before;
    timed_write(CLASS_ENABLE, 32'hFB, $sformatf("%s, class 2 off", label));
    cells_before = pm_write_pointer.size();
    send_cell(3'd2);
    wait_pm_writes(cells_before, 1, label);
    wait_buffer(10);
    timed_read(ERROR_INJECT, $sformatf("%s, arm before the link write", label), data);
    if (data != 32'h10004)
      fail($sformatf("%s: ERROR_INJECT reads %h with one cell queued, expected 00010004", label, data));
    send_cell(3'd2);
    wait_pm_writes(cells_before, 2, label);
    wait_buffer(10);
    timed_read(ERROR_INJECT, $sformatf("%s, arm after the link write", label), data);
    if (data != 32'h00004)
      fail($sformatf("%s: ERROR_INJECT reads %h after the link write, expected the arm made (00000004)", label, data));
    timed_write(CLASS_ENABLE, 32'hFF, $sformatf("%s, classes on", label));
    wait_buffer(60);
  endtask

  // The free setting written during the reset is made on the first pair of releases, and that
  // word is read once the never-used pointers run out, which ECC_SINGLE counts.
  task automatic inject_free_seen(string label);
    logic [31:0] data;
    int cells_before;
    int waited;
    progress($sformatf("%s: %0d cells to reach the injected free word", label, INJECT_FREE_CELLS));
    lanes_used = LANES;
    cells_before = pm_write_pointer.size();
    for (int count = 0; count < INJECT_FREE_CELLS; count++)
      send_cell(3'(count % 4));
    waited = 0;
    while (pm_write_pointer.size() < cells_before + INJECT_FREE_CELLS && waited < 20 * INJECT_FREE_CELLS) begin
      wait_buffer(1);
      waited++;
    end
    if (pm_write_pointer.size() < cells_before + INJECT_FREE_CELLS)
      fail($sformatf("%s: only %0d of %0d cells reached packet memory", label, pm_write_pointer.size() - cells_before,
                     INJECT_FREE_CELLS));
    wait_buffer(100);
    lanes_used = 1;
    timed_read(ERROR_INJECT, $sformatf("%s, arm after the traffic", label), data);
    if (data != 32'h02004)
      fail($sformatf("%s: ERROR_INJECT reads %h after the traffic, expected the arm made (00002004)", label, data));
    timed_read(ECC_SINGLE, $sformatf("%s, ECC_SINGLE", label), data);
    if (data != 32'd1)
      fail($sformatf("%s: ECC_SINGLE reads %0d after the injected free word was read, expected 1", label, data));
    else
      progress($sformatf("%s: the injected free word counted once in ECC_SINGLE", label));
  endtask

  // Trials of the reset sweeps, planned first and run from one loop to keep the build small
  typedef struct {
    bit  fabric;
    int  kind;
    int  place;
    int  shift;
    real phase;
  } trial_plan_t;

  trial_plan_t trial_plans [$];

  function automatic void plan_trial(bit fabric, int kind, int place, int shift, real phase);
    trial_plan_t plan;
    plan.fabric = fabric;
    plan.kind = kind;
    plan.place = place;
    plan.shift = shift;
    plan.phase = phase;
    trial_plans.push_back(plan);
  endfunction

  // Plan the sends across resets of each domain: well inside the reset, around its rise and
  // around its fall, with the reset port stepped through eight phases of the ring cycle
  function automatic void plan_reset_sweeps();
    int kinds [$];
    int shifts [$];
    real phases [$];
    for (int step = 0; step < 8; step++)
      phases.push_back(0.13 + 0.47 * step);
    for (int domain = 0; domain < 2; domain++) begin
      bit fabric;
      fabric = domain == 1;
      for (int place = PLACE_INSIDE; place <= PLACE_FALL; place++) begin
        int shift_low;
        int shift_high;
        if (fabric)
          kinds = '{6, 7};
        else if (place == PLACE_INSIDE)
          kinds = '{0, 1, 2, 3, 4};
        else
          kinds = '{0, 1, 2, 3};
        shift_low = place == PLACE_INSIDE ? 0 : place == PLACE_RISE ? -3 : -2;
        shift_high = place == PLACE_INSIDE ? 0 : place == PLACE_RISE ? 3 : 4;
        shifts.delete();
        for (int shift = shift_low; shift <= shift_high; shift++)
          shifts.push_back(shift);
        foreach (phases[step])
          foreach (shifts[shift])
            foreach (kinds[index])
              plan_trial(fabric, kinds[index], place, shifts[shift], phases[step]);

        // One free memory injection, which takes a full turn of the pointers to read back
        if (!fabric && place == PLACE_INSIDE)
          plan_trial(fabric, 5, PLACE_INSIDE, 0, 1.31);
      end
    end
  endfunction

  task automatic timing_reset_sweeps();
    string place_names [3];
    place_names = '{"sent well inside a held reset", "sent in the ring cycles around the rise",
                    "sent in the ring cycles around the fall"};
    trial_plans.delete();
    plan_reset_sweeps();
    foreach (trial_plans[trial]) begin
      trial_plan_t plan;
      plan = trial_plans[trial];

      // Start each domain from its own reset, so that the lane 0 counter holds only what a
      // trial sends, and with every class on
      if (trial == 0 || plan.fabric != trial_plans[trial - 1].fabric) begin
        if (plan.fabric) begin
          fabric_rst_n = 1'b0;
          wait_ring(4);
          fabric_rst_n = 1'b1;
          wait_ring(8);
        end
        timed_write(CLASS_ENABLE, 32'hFF, "domain set-up");
      end
      if (trial == 0 || plan.fabric != trial_plans[trial - 1].fabric || plan.place != trial_plans[trial - 1].place)
        progress($sformatf("%s domain: requests %s", plan.fabric ? "fabric" : "buffer", place_names[plan.place]));
      reset_trial(plan.fabric, plan.kind, plan.place, plan.shift, plan.phase, trial);
    end
  endtask

  function automatic string margin_text(int domain, int rule);
    string bound;
    bound = rule == 0 ? "t" : "r";
    if (judged[domain][rule] == 0)
      return $sformatf("rule %0d, no requests", rule == 0 ? 5 : 6);
    return {$sformatf("rule %0d, %0d requests: responses in %s + %0d to %s + %0d, worst margin %0d cycles, ",
                      rule == 0 ? 5 : 6, judged[domain][rule], bound, latency_low[domain][rule], bound,
                      latency_high[domain][rule], margin_worst[domain][rule]),
            $sformatf("%0d where the slot before the response was free (%0d requests)", margin_free_worst[domain][rule],
                      judged_free[domain][rule])};
  endfunction

  task automatic test_response_timing();
    lanes_used = 1;
    dq_ready_mode = 1;
    release_auto = 1;
    grant_mode = GRANT_ALTERNATE;
    timing_figures_clear();
    timing_detail = $test$plusargs("timing_detail");
    timing_on = 1;
    wait_ring(4);

    timing_free_running();
    timing_reset_sweeps();
    traffic_percent = 0;
    wait_ring(40);
    timing_on = 0;

    // Fail a sweep that never produced the case it is there for
    if (inject_link_checks == 0 || inject_free_checks == 0)
      fail($sformatf("ERROR_INJECT writes held over a reset were followed up %0d times (link) and %0d times (free)",
                     inject_link_checks, inject_free_checks));
    for (int domain = 0; domain < 2; domain++) begin
      string name;
      name = domain == 1 ? "fabric" : "buffer";
      if (judged_free[domain][0] == 0 || judged_free[domain][1] == 0)
        fail($sformatf("%s domain: a rule was never measured on a free ring", name));
      if (window_made[domain] + window_held[domain] == 0)
        fail($sformatf("%s domain: no request was taken in the first three ring cycles after a fall", name));
      if (near_rise_rule5[domain] == 0)
        fail($sformatf("%s domain: no request was taken just after the domain left reset", name));
    end

    for (int domain = 0; domain < 2; domain++) begin
      string name;
      name = domain == 1 ? "fabric" : "buffer";
      $display("response_timing: %s domain, %s", name, margin_text(domain, 0));
      $display("response_timing: %s domain, %s", name, margin_text(domain, 1));
      $display("response_timing: %s domain, %0d requests taken in the three ring cycles after a fall, %s", name,
               window_made[domain] + window_held[domain],
               $sformatf("%0d made before the reset and %0d held over it; %0d judged by rule 5 in the three cycles after r",
                         window_made[domain], window_held[domain], near_rise_rule5[domain]));
    end
    $display("response_timing: %0d requests judged in %0d reset trials, %0d passing packets, %0d failures", requests_judged,
             trial_plans.size(), passing_count, failures);
  endtask

  // Run control
  initial begin
    lane_data = '{default: '0};
    lane_hdr = '{default: '0};
    if (!$value$plusargs("test=%s", test_name))
      test_name = "none";
    progress($sformatf("start at buffer_clk period %0.3f ns", buffer_period));
    reset_all();
    case (test_name)
      "mask_change": test_mask_change();
      "inject_rearm": test_inject_rearm();
      "read_data_hold": test_read_data_hold();
      "request_in_reset": test_request_in_reset();
      "response_timing": test_response_timing();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

  // Stop a run that hangs
  initial begin
    #(400_000.0);
    fail("run time-out at 400 us");
    finish_run();
  end

  function automatic void finish_run();
    if (failures == 0) begin
      $display("RULES PASS %s at %0.3f ns", test_name, buffer_period);
      $finish;
    end else begin
      $display("RULES FAIL %s at %0.3f ns: %0d failures, first: %s", test_name, buffer_period, failures,
               first_failure);
      $fatal(1, "%s failed", test_name);
    end
  endfunction

endmodule
