Release 1.2 testbench: a model of FREE_MIN and checks of it in the twelve runs
--- a/tb/oq_model_pkg.sv
+++ b/tb/oq_model_pkg.sv
@@ -19,6 +19,7 @@
   localparam int MAX_CELLS = 16384;
   localparam int MAX_EPOCHS = 16;
   localparam int VISIBLE_AFTER = 10;
+  localparam int HISTORY = 1 << 17;
 
   // register offsets
   localparam logic [7:0] REG_QUANTUM = 8'h00;
@@ -34,6 +35,7 @@
   localparam logic [7:0] REG_STATUS = 8'h28;
   localparam logic [7:0] REG_QUEUE_LENGTH = 8'h30;
   localparam logic [7:0] REG_FREE_COUNT = 8'h38;
+  localparam logic [7:0] REG_FREE_MIN = 8'h39;
 
   // ERROR_INJECT fields
   localparam int INJECT_DOUBLE = 12;
@@ -92,6 +94,14 @@
   int           next_new_pointer;
   int           free_lost_min;
   int           free_lost_max;
+  int           cells_unwritten;
+
+  // bounds of FREE_COUNT in each buffer cycle, and the cycles between which the watermark restarted
+  int           free_high [HISTORY];
+  int           free_low [HISTORY];
+  bit           free_in_reset [HISTORY];
+  longint       watermark_from_early;
+  longint       watermark_from_late;
 
   // settings in force in the buffer domain
   int           quantum [CLASSES];
@@ -236,6 +246,14 @@
     drr_end_reason = "";
     drr_first = 0;
     drr_classes = '0;
+    cells_unwritten = 0;
+    for (int index = 0; index < HISTORY; index++) begin
+      free_high[index] = POINTERS;
+      free_low[index] = POINTERS;
+      free_in_reset[index] = 1;
+    end
+    watermark_from_early = 0;
+    watermark_from_late = 0;
     buffer_domain_clear();
   endfunction
 
@@ -316,6 +334,7 @@
 
   function automatic void cell_complete(int lane, int serial, longint cycle);
     cell_state[lane][serial] = CELL_SENT;
+    cells_unwritten++;
     cell_sent_cycle[lane][serial] = cycle;
   endfunction
 
@@ -335,6 +354,8 @@
       return $sformatf("lane %0d cell %0d skipped in state %s", lane, serial, cell_state[lane][serial].name());
     if (reason == DROP_NONE && stopped_classes[class_id])
       reason = DROP_STOPPED_CLASS;
+    if (cell_state[lane][serial] == CELL_SENT)
+      cells_unwritten--;
     set_state(lane, serial, CELL_LOST);
     cell_drop[lane][serial] = reason;
     lost_total++;
@@ -379,6 +400,7 @@
         return $sformatf("lane %0d cell %0d written in state %s", lane, serial,
                          cell_state[lane][serial].name());
     endcase
+    cells_unwritten--;
     message = "";
     for (int skipped = next_expected[lane]; skipped < serial; skipped++) begin
       string lost;
@@ -608,6 +630,70 @@
     return 0;
   endfunction
 
+  // FREE_COUNT of a buffer cycle, bounded from what the bench has seen by the end of it. A release
+  // driven in the cycle is counted from the next one, and a cell that has left the lanes may
+  // already hold a pointer in the drain's output register.
+  function automatic void free_record(longint cycle, bit in_reset, bit released);
+    int index;
+    index = int'(cycle % HISTORY);
+    free_high[index] = POINTERS - held_count - free_lost_min - int'(released);
+    free_low[index] = POINTERS - held_count - free_lost_max - int'(released) - int'(cells_unwritten > 0);
+    free_in_reset[index] = in_reset;
+  endfunction
+
+  // the watermark restarts in the cycle a buffer reset ends
+  function automatic void watermark_reset(longint cycle);
+    watermark_from_early = cycle;
+    watermark_from_late = cycle;
+  endfunction
+
+  // a restart write is taken between its send and its acknowledge, and not before the last reset ended
+  function automatic void watermark_restart(longint sent, longint acknowledged, longint reset_end);
+    watermark_from_early = sent > reset_end ? sent : reset_end;
+    watermark_from_late = acknowledged > reset_end ? acknowledged : reset_end;
+  endfunction
+
+  // A FREE_MIN read taken in cycle t returns the lowest FREE_COUNT from the restart to cycle t - 1,
+  // and t lies between the read's send and its response. Returns 0 when the read met a buffer
+  // reset, where its value is free.
+  function automatic bit watermark_bounds(longint sent, longint answered, output int low, output int high,
+                                          output string problem);
+    low = POINTERS;
+    high = POINTERS;
+    problem = "";
+    if (answered - watermark_from_early >= longint'(HISTORY)) begin
+      problem = $sformatf("FREE_MIN window of %0d cycles is longer than the bench's history",
+                          answered - watermark_from_early);
+      return 0;
+    end
+    for (longint cycle = sent; cycle <= answered; cycle++)
+      if (free_in_reset[int'(cycle % HISTORY)])
+        return 0;
+    for (longint cycle = watermark_from_early; cycle <= answered; cycle++)
+      if (free_low[int'(cycle % HISTORY)] < low)
+        low = free_low[int'(cycle % HISTORY)];
+    for (longint cycle = watermark_from_late; cycle < sent; cycle++)
+      if (free_high[int'(cycle % HISTORY)] < high)
+        high = free_high[int'(cycle % HISTORY)];
+    if (low < 0)
+      low = 0;
+    return 1;
+  endfunction
+
+  // FREE_COUNT moved in every cycle from first to last
+  function automatic bit free_moving(longint first, longint last);
+    for (longint cycle = first; cycle <= last; cycle++) begin
+      int index;
+      int next;
+      index = int'(cycle % HISTORY);
+      next = int'((cycle + 1) % HISTORY);
+      if (free_low[index] != free_high[index] || free_low[next] != free_high[next] ||
+          free_high[next] == free_high[index] || free_in_reset[index])
+        return 0;
+    end
+    return 1;
+  endfunction
+
   // deficit round robin: start from zero deficits with every class backlogged
   function automatic void drr_begin(logic [7:0] classes);
     for (int class_id = 0; class_id < CLASSES; class_id++)
--- a/tb/oq_tb.sv
+++ b/tb/oq_tb.sv
@@ -553,6 +553,7 @@
   bit     release_in_last_reset_cycle;
   bit     buffer_reset_junk;
   int     cycles_after_buffer_reset;
+  longint buffer_reset_end_cycle;
   longint recent_release [$];
   int     lost_pointer [$];
   int     longest_release_burst;
@@ -606,14 +607,18 @@
     bit ready;
     bit mac_in_reset;
     bit flush;
+    bit released;
     int number;
     buffer_cycle++;
+    released = 0;
     mac_in_reset = !buffer_rst_n || buffer_in_reset;
     flush = !buffer_rst_n || buffer_in_reset;
 
     // reset of the buffer domain ends: queues, pointers, settings and counters start again
     if (!buffer_in_reset && buffer_reset_seen) begin
       buffer_domain_clear();
+      watermark_reset(buffer_cycle);
+      buffer_reset_end_cycle = buffer_cycle;
       dq_pending = 0;
       for (int class_id = 0; class_id < CLASSES; class_id++)
         disable_grace[class_id] = 0;
@@ -769,6 +774,7 @@
         void'(mac_due.pop_front());
         rel_valid = 1'b1;
         rel_ptr = 11'(pointer);
+        released = 1;
         check(release_pointer(pointer));
         recent_release.push_back(buffer_cycle);
         if (bursting) begin
@@ -803,6 +809,9 @@
     if (buffer_reset_junk && mac_in_reset)
       pm_slot_grant = !grant_last && chance(STREAM_MEMORY, 50);
     grant_last = pm_slot_grant;
+
+    // bounds of this cycle's FREE_COUNT for the watermark
+    free_record(buffer_cycle, !buffer_started || !buffer_rst_n || buffer_in_reset || buffer_reset_seen, released);
   end
 
   // register ring master
@@ -833,6 +842,8 @@
   int          response_waits_for_slot;
   longint      takeoff_cycle;
   bit          response_late;
+  longint      ring_sent_cycle;
+  longint      ring_answered_cycle;
 
   function automatic bit request_for_node(logic valid, logic [1:0] kind, logic [15:0] addr);
     return valid && !kind[1] && addr[15:8] == NODE_ID;
@@ -886,6 +897,7 @@
         fail($sformatf("ring response data to %h is unknown", ring_out_addr));
       ring_response_data = ring_out_data;
       ring_response_ready = 1;
+      ring_answered_cycle = buffer_cycle;
       ring_request_sent = 0;
       node_busy = 0;
     end else if (ring_out_valid !== 1'b0 && ring_cycle > 8) begin
@@ -932,6 +944,7 @@
       ring_in_addr = ring_request_addr;
       ring_in_data = ring_request_data;
       ring_request_sent = 1;
+      ring_sent_cycle = buffer_cycle;
       ring_request_pending = 0;
       ring_request_now = 0;
       ring_request_cycle = cycles_after_ring_reset;
@@ -990,6 +1003,7 @@
   localparam int SERVICE_SETTINGS = 4;
   localparam int SERVICE_COUNTERS = 5;
   localparam int SERVICE_QUIESCE = 6;
+  localparam int SERVICE_WATERMARK = 7;
 
   int          service_request;
   logic [7:0]  service_offset;
@@ -1034,6 +1048,31 @@
     service(SERVICE_QUIESCE, 0, 0, label, timeout);
   endtask
 
+  // FREE_MIN read back against the model's lowest FREE_COUNT
+  task automatic check_watermark(string label);
+    service(SERVICE_WATERMARK, 0, 0, label, 0);
+  endtask
+
+  // judge a FREE_MIN value from the last ring access
+  function automatic string watermark_verdict(string label, logic [31:0] data, output bit bad);
+    int low;
+    int high;
+    string problem;
+    bad = 1;
+    if (!watermark_bounds(ring_sent_cycle, ring_answered_cycle, low, high, problem)) begin
+      if (problem != "")
+        return {label, ": ", problem};
+      if (data > POINTERS)
+        return $sformatf("%s: FREE_MIN reads %0d across a buffer reset", label, data);
+      bad = 0;
+      return $sformatf("%s: FREE_MIN reads %0d, read across a buffer reset (free)", label, data);
+    end
+    if (data > POINTERS || int'(data) < low || int'(data) > high)
+      return $sformatf("%s: FREE_MIN reads %0d, expected %0d to %0d", label, data, low, high);
+    bad = 0;
+    return $sformatf("%s: FREE_MIN reads %0d (allowed %0d to %0d)", label, data, low, high);
+  endfunction
+
   task automatic do_read(logic [7:0] offset, output logic [31:0] data);
     bit ok;
     ring_access(0, offset, 0, data, ok);
@@ -1054,12 +1093,26 @@
     if (!ok)
       fail($sformatf("ring write of offset %h did not complete", offset));
     setting_taken(offset, value);
+    if (offset == REG_FREE_MIN)
+      watermark_restart(ring_sent_cycle, ok ? ring_answered_cycle : buffer_cycle, buffer_reset_end_cycle);
     for (int class_id = 0; class_id < CLASSES; class_id++)
       if (enable_before[class_id] && !class_enable[class_id])
         disable_grace[class_id] = 3;
     settings_pending = 0;
   endtask
 
+  task automatic do_check_watermark(string label);
+    logic [31:0] data;
+    string report;
+    bit bad;
+    do_read(REG_FREE_MIN, data);
+    report = watermark_verdict(label, data, bad);
+    if (bad)
+      fail(report);
+    else
+      phase(report);
+  endtask
+
   task automatic do_expect(logic [7:0] offset, logic [31:0] expected, string label);
     logic [31:0] data;
     do_read(offset, data);
@@ -1108,6 +1161,7 @@
       else
         phase($sformatf("%s: register %h reads %0d (allowed %0d to %0d)", label, offset, data, low, high));
     end
+    do_check_watermark(label);
     phase($sformatf("%s: %0d cells written, %0d delivered, %0d lost as allowed, %0d pointers reused",
                     label, cells_written, cells_delivered, lost_total, reused_count));
   endtask
@@ -1158,6 +1212,7 @@
             do_expect(8'(offset), expected_register(8'(offset)), service_label);
         SERVICE_COUNTERS: do_check_counters(service_label, service_number);
         SERVICE_QUIESCE: do_quiesce(service_label, service_number);
+        SERVICE_WATERMARK: do_check_watermark(service_label);
         default: fail($sformatf("unknown service request %0d", service_request));
       endcase
       service_request = 0;
@@ -1264,15 +1319,15 @@
     phase("buffer reset ended");
   endtask
 
-  // a read may be queued to go out in the first cycle after the reset
-  task automatic ring_reset_pulse(int hold_cycles, int first_read);
+  // a read or write may be queued to go out in the first cycle after the reset
+  task automatic ring_reset_pulse(int hold_cycles, int first_offset, bit first_write);
     #(real'(random_range(STREAM_TEST, 0, 3999)) / 1000.0);
     ring_rst_n = 1'b0;
     phase("ring reset asserted");
     wait_ring(hold_cycles + 2);
-    if (first_read >= 0) begin
-      ring_request_kind = KIND_READ;
-      ring_request_addr = {NODE_ID, 8'(first_read)};
+    if (first_offset >= 0) begin
+      ring_request_kind = first_write ? KIND_WRITE : KIND_READ;
+      ring_request_addr = {NODE_ID, 8'(first_offset)};
       ring_request_data = random_word(STREAM_TEST);
       ring_response_ready = 0;
       ring_response_lost = 0;
@@ -1340,8 +1395,17 @@
     phase("egress MAC ready");
     ready_mode = READY_HIGH;
     check_dq_service = 1;
-    while (pm_write_time.size() <= warm + window || dq_accept_time.size() <= warm + window)
-      wait_buffer(50);
+    fork
+      while (pm_write_time.size() <= warm + window || dq_accept_time.size() <= warm + window)
+        wait_buffer(50);
+      // read FREE_MIN across the steady window, restart it halfway
+      for (int index = 0; index < 8; index++) begin
+        wait_buffer(index == 0 ? 100 : 350);
+        if (index == 4)
+          ring_write(REG_FREE_MIN, random_word(STREAM_TEST));
+        check_watermark(index < 4 ? "sustained traffic" : "sustained traffic, after a restart");
+      end
+    join
     enqueue_rate = gbps(pm_write_time, warm, window);
     dequeue_rate = gbps(dq_accept_time, warm, window);
     start_ns = pm_write_time[warm];
@@ -1400,7 +1464,10 @@
         ring_write(REG_CLASS_ENABLE, 32'hFF);
         ring_write(REG_QUANTUM + 8'd2, 64);
       end
+      if (segment == 2 || segment == 6)
+        ring_write(REG_FREE_MIN, random_word(STREAM_TEST));
       wait_buffer(900);
+      check_watermark($sformatf("segment %0d", segment));
     end
     release_burst = 0;
     release_percent = 100;
@@ -1631,6 +1698,7 @@
           fail($sformatf("lane %0d sent its first beat in cycle %0d after the reset port rose, expected cycle 6",
                          lane, first_beat_after_reset[lane] + 3));
       phase("first beat on every lane in cycle 6, the cycle after the first credit");
+      check_watermark("after a fabric reset");
       lanes_start(-1, 100, 0);
       ready_mode = READY_HIGH;
       wait_buffer(400);
@@ -1666,8 +1734,10 @@
       endcase
       lanes_start(-1, 100, 10);
       wait_buffer(600 + random_range(STREAM_TEST, 0, 300));
+      check_watermark("before the buffer reset");
       late_release_count = 3;
       buffer_reset_pulse(round == 1 ? 0 : random_range(STREAM_TEST, 3, 30));
+      check_watermark("first read after the buffer reset");
       ready_mode = READY_HIGH;
       grant_mode = GRANT_ALTERNATE;
       wait_buffer(4);
@@ -1681,6 +1751,7 @@
       wait_buffer(300);
       if (class_accepts[7] == 0)
         fail("class 7 was not served after the buffer reset enabled it again");
+      check_watermark("traffic after the buffer reset");
     end
 
     // hold a read response behind passing packets, then reset the buffer domain
@@ -1707,6 +1778,32 @@
     check_settings("after a buffer reset behind a read");
     quiesce("buffer reset", 20000);
     check_counters("buffer reset", 0);
+
+    // The block is quiet, so FREE_COUNT stays 2048, and FREE_MIN must read exactly 2048 whether the
+    // restart is taken before, during or after the end of the reset. The port rises 9 to 12 buffer
+    // cycles after the pulse's wait of six fabric cycles, so the sends sweep across its rise, and
+    // the hold moves the rise against the ring clock, whose edges alone can carry a request.
+    phase("FREE_MIN restarts sent around the end of a quiet buffer reset");
+    for (int offset = 0; offset < 12; offset++) begin
+      longint sent;
+      longint answered;
+      fork
+        buffer_reset_pulse(8 + offset % 4);
+        begin
+          @(negedge buffer_rst_n);
+          wait_fabric(6);
+          wait_buffer(2 + offset);
+          ring_request_now = 1;
+          ring_write(REG_FREE_MIN, random_word(STREAM_TEST));
+          sent = ring_sent_cycle;
+          answered = ring_answered_cycle;
+        end
+      join
+      phase($sformatf("restart sent in cycle %0d and acknowledged in cycle %0d, counted from the end of the reset",
+                      sent - buffer_reset_end_cycle, answered - buffer_reset_end_cycle));
+      check_watermark("restart at the end of a buffer reset");
+    end
+    check_counters("after the last buffer reset", 0);
   endtask
 
   // ring reset alone: traffic goes on with the settings in force
@@ -1737,12 +1834,12 @@
       begin
         wait (ring_request_sent);
         wait_ring(1);
-        ring_reset_pulse(random_range(STREAM_TEST, 1, 12), -1);
+        ring_reset_pulse(random_range(STREAM_TEST, 1, 12), -1, 0);
       end
     join
     if (ok)
       phase("the read completed before the reset");
-    ring_reset_pulse(random_range(STREAM_TEST, 1, 12), int'(REG_CLASS_ENABLE));
+    ring_reset_pulse(random_range(STREAM_TEST, 1, 12), int'(REG_CLASS_ENABLE), 0);
     while (ring_request_pending)
       @(negedge ring_clk);
     if (ring_request_cycle != 1)
@@ -1757,12 +1854,37 @@
       phase("read taken in cycle 4 after the ring reset port rose, CLASS_ENABLE df as in force");
     check_settings("after ring reset");
 
+    phase("FREE_MIN restarted, then read, each in the first cycle after a ring reset");
+    for (int access = 0; access < 2; access++) begin
+      string report;
+      bit bad;
+      ring_reset_pulse(random_range(STREAM_TEST, 1, 12), int'(REG_FREE_MIN), access == 0);
+      while (ring_request_pending)
+        @(negedge ring_clk);
+      if (ring_request_cycle != 1)
+        fail($sformatf("FREE_MIN access after the ring reset went out in cycle %0d", ring_request_cycle));
+      while (!ring_response_ready && !ring_response_lost)
+        @(negedge ring_clk);
+      if (!ring_response_ready) begin
+        fail("FREE_MIN access in the first cycle after the ring reset was not answered");
+      end else if (access == 0) begin
+        watermark_restart(ring_sent_cycle, ring_answered_cycle, buffer_reset_end_cycle);
+        phase("FREE_MIN restart taken in cycle 4 after the ring reset port rose");
+      end else begin
+        report = watermark_verdict("read in cycle 4 after the ring reset", ring_response_data, bad);
+        if (bad)
+          fail(report);
+        else
+          phase(report);
+      end
+    end
+
     phase("ring reset with a write in flight");
     fork
       ring_access(1, REG_QUANTUM + 8'd1, 512, data, ok);
       begin
         wait (ring_request_sent);
-        ring_reset_pulse(random_range(STREAM_TEST, 1, 6), -1);
+        ring_reset_pulse(random_range(STREAM_TEST, 1, 6), -1, 0);
       end
     join
     ring_read(REG_QUANTUM + 8'd1, data);
@@ -1861,6 +1983,7 @@
       if (data[11:0] != 0)
         fail($sformatf("FREE_COUNT reads %0d with every pointer held", data[11:0]));
       phase($sformatf("all %0d pointers held, block stalled", POINTERS));
+      check_watermark("every pointer held");
       longest_release_burst = 0;
       if (round == 0) begin
         phase("releases in bursts of 144");
@@ -1878,6 +2001,48 @@
         fail($sformatf("longest release burst %0d is shorter than planned", longest_release_burst));
       release_burst = 0;
     end
+
+    // With no cell on its way and a release in every cycle, FREE_COUNT rises in each cycle in
+    // which the restart can be taken.
+    phase("FREE_MIN restarted while FREE_COUNT rises in every cycle");
+    lanes_stop();
+    wait_lanes_idle(4000);
+    wait_written(8000);
+    while (held_count > 0)
+      wait_buffer(20);
+    release_hold = 1;
+    for (int lane = 0; lane < LANES; lane++) begin
+      lane_cells_left[lane] = POINTERS / LANES;
+      lane_send_percent[lane] = 100;
+    end
+    wait_lanes_idle(20000);
+    wait_written(20000);
+    while (mac_pointer.size() < POINTERS)
+      wait_buffer(20);
+    check_watermark("every pointer held again");
+    release_now_count = POINTERS;
+    wait_buffer(100);
+    begin
+      longint sent;
+      longint answered;
+      ring_write(REG_FREE_MIN, random_word(STREAM_TEST));
+      sent = ring_sent_cycle;
+      answered = ring_answered_cycle;
+      check_watermark("restart while FREE_COUNT rises");
+      if (!free_moving(sent, answered))
+        fail($sformatf("FREE_MIN restart: FREE_COUNT did not move in every cycle from the send (cycle %0d) to the acknowledge (cycle %0d)",
+                       sent, answered));
+      else
+        phase($sformatf("FREE_COUNT rose in each of the %0d cycles from the restart's send to its acknowledge",
+                        answered - sent + 1));
+    end
+    while (mac_pointer.size() > 0)
+      wait_buffer(20);
+    wait_buffer(20);
+    check_watermark("every pointer free again");
+    ring_write(REG_FREE_MIN, 32'h0000_0000);
+    check_watermark("restart with every pointer free");
+    release_hold = 0;
     release_percent = 100;
     quiesce("pointers", 30000);
     if (reused_count < POINTERS)
@@ -2000,6 +2165,7 @@
     phase("double-bit free-memory error");
     ring_write(REG_ERROR_INJECT, (1 << INJECT_ARM) | (1 << INJECT_TARGET_FREE) | (1 << INJECT_DOUBLE) | (9 << 6) | 2);
     error_inject[INJECT_ARM] = 0;
+    free_lost_max = 2;
     written = pm_writes;
     free_pointer.delete();
     for (int index = 0; index < 24; index++)
@@ -2045,7 +2211,7 @@
     logic [31:0] value;
     bit ok;
     logic [7:0] undefined [12];
-    undefined = '{8'h0A, 8'h0B, 8'h0F, 8'h29, 8'h2F, 8'h39, 8'h3F, 8'h40, 8'h7F, 8'h80, 8'hC3, 8'hFF};
+    undefined = '{8'h0A, 8'h0B, 8'h0F, 8'h29, 8'h2F, 8'h3A, 8'h3F, 8'h40, 8'h7F, 8'h80, 8'hC3, 8'hFF};
     ring_pass_percent = 40;
     phase("settings at reset values");
     check_settings("reset values");
@@ -2090,6 +2256,13 @@
     quiesce("known traffic", 20000);
     check_counters("known traffic", 0);
 
+    // the write data of a restart are ignored
+    phase("FREE_MIN restarted with the block quiet");
+    ring_write(REG_FREE_MIN, 32'h0000_0000);
+    check_watermark("restart with data 0");
+    ring_write(REG_FREE_MIN, 32'hFFFF_FFFF);
+    check_watermark("restart with data ffffffff");
+
     phase("read-only registers written, undefined offsets written");
     for (int offset = int'(REG_ENQUEUED); offset <= int'(REG_FREE_COUNT); offset++)
       if (offset <= int'(REG_STATUS) || offset >= int'(REG_QUEUE_LENGTH))
@@ -2127,6 +2300,7 @@
         fail($sformatf("%0d descriptors wait at the output, expected the two entries of the output full", in_skid));
     end
     expect_register(REG_FREE_COUNT, POINTERS - held_count, "cells queued");
+    check_watermark("cells queued");
 
     phase("dense passing traffic and a second request while one is in flight");
     ring_pass_percent = 90;
@@ -2380,6 +2554,7 @@
     scan_step(0);
     ring_rst_n = 1'b1;
     scan_read(REG_FREE_COUNT, POINTERS, 4, "first read after a ring reset in capture");
+    scan_read(REG_FREE_MIN, POINTERS, 0, "FREE_MIN after the reset in capture");
 
     // end the fabric reset: SKID_DEPTH credits, one in each of the first capture pulses
     fabric_rst_n = 1'b1;
@@ -2403,6 +2578,7 @@
     for (int lane = 0; lane < LANES; lane++)
       scan_read(REG_LANE_BEATS + 8'(lane), 2 * (SKID_DEPTH / 2), 0, "beats sent in capture");
     scan_read(REG_FREE_COUNT, POINTERS - 1, 0, "one cell waits in the drain for a slot grant");
+    scan_read(REG_FREE_MIN, POINTERS - 1, 0, "FREE_MIN with one pointer taken in capture");
 
     // Shift with a fabric reset ending in it. The RTL runs its logic on scan_clk here, and a
     // stitched netlist shifts its chains, so only the edges of the outputs are checked.
