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
        if (ring_out_addr != {NODE_ID, offset}) begin
          fail($sformatf("response addr %h for a request to %h", ring_out_addr, {NODE_ID, offset}));
        end else if (ring_out_kind != (write ? KIND_WRITE_ACKNOWLEDGE : KIND_READ_RESPONSE)) begin
          fail($sformatf("response kind %0d to a request of kind %0d", ring_out_kind, kind));
        end else if (write && ring_out_data != value) begin
          fail($sformatf("write acknowledge data %h for data %h", ring_out_data, value));
        end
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
