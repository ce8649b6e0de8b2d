diff -ru a/tb/oq_model_pkg.sv b/tb/oq_model_pkg.sv
--- a/tb/oq_model_pkg.sv
+++ b/tb/oq_model_pkg.sv
@@ -43,6 +43,10 @@
   localparam int INJECT_ARM = 16;
   localparam logic [31:0] INJECT_READ_MASK = 32'h0001_3FFF;
 
+  // STATUS flags
+  localparam int FLAG_DOUBLE = 0;
+  localparam int FLAG_SINGLE = 1;
+
   // ring packet kinds
   localparam logic [1:0] KIND_READ = 2'd0;
   localparam logic [1:0] KIND_WRITE = 2'd1;
@@ -108,7 +112,12 @@
   logic [7:0]   class_enable;
   logic [31:0]  error_inject;
   logic [7:0]   stopped_classes;
-  bit           double_error_seen;
+
+  // STATUS flags: the buffer cycles in which each event that sets a flag and its last clear can lie
+  longint       flag_event_early [2][$];
+  longint       flag_event_late [2][$];
+  longint       flag_clear_early [2];
+  longint       flag_clear_late [2];
 
   // expected counters
   longint       enqueued [CLASSES];
@@ -254,6 +263,7 @@
     end
     watermark_from_early = 0;
     watermark_from_late = 0;
+    flags_reset(0);
     buffer_domain_clear();
   endfunction
 
@@ -282,7 +292,6 @@
     class_enable = 8'hFF;
     error_inject = '0;
     stopped_classes = '0;
-    double_error_seen = 0;
     ecc_single = 0;
     ecc_double = 0;
     dropped_releases = 0;
@@ -601,7 +610,7 @@
       error_inject = stored;
   endfunction
 
-  // expected value of a register once the block is quiet
+  // expected value of a register once the block is quiet, STATUS aside
   function automatic logic [31:0] expected_register(logic [7:0] offset);
     if (offset < REG_CLASS_ENABLE)
       return quantum[offset[2:0]];
@@ -621,8 +630,6 @@
       return ecc_double;
     if (offset == REG_DROPPED_RELEASES)
       return dropped_releases;
-    if (offset == REG_STATUS)
-      return {16'b0, stopped_classes, 7'b0, double_error_seen};
     if (offset >= REG_QUEUE_LENGTH && offset < REG_QUEUE_LENGTH + 8)
       return class_queue[offset[2:0]].size();
     if (offset == REG_FREE_COUNT)
@@ -641,6 +648,58 @@
     free_in_reset[index] = in_reset;
   endfunction
 
+  // a buffer reset clears both flags in the cycle it ends
+  function automatic void flags_reset(longint cycle);
+    for (int flag = 0; flag < 2; flag++) begin
+      flag_event_early[flag].delete();
+      flag_event_late[flag].delete();
+      flag_clear_early[flag] = cycle;
+      flag_clear_late[flag] = cycle;
+    end
+  endfunction
+
+  // an event that sets the flag came in one of the cycles from early to late
+  function automatic void flag_event(int flag, longint early, longint late);
+    flag_event_early[flag].push_back(early);
+    flag_event_late[flag].push_back(late);
+  endfunction
+
+  // A clear is taken between its send and its acknowledge, and not before the last reset ended.
+  // Events that surely came before the earliest take are gone.
+  function automatic void flag_clear(int flag, longint sent, longint acknowledged, longint reset_end);
+    flag_clear_early[flag] = sent > reset_end ? sent : reset_end;
+    flag_clear_late[flag] = acknowledged > reset_end ? acknowledged : reset_end;
+    for (int index = flag_event_late[flag].size() - 1; index >= 0; index--)
+      if (flag_event_late[flag][index] < flag_clear_early[flag]) begin
+        flag_event_early[flag].delete(index);
+        flag_event_late[flag].delete(index);
+      end
+  endfunction
+
+  // a STATUS write clears each flag whose data bit is 1
+  function automatic void status_written(logic [31:0] value, longint sent, longint acknowledged,
+                                         longint reset_end);
+    for (int flag = 0; flag < 2; flag++)
+      if (value[flag])
+        flag_clear(flag, sent, acknowledged, reset_end);
+  endfunction
+
+  // A flag set in cycle t reads 1 from cycle t + 1, and an event in the cycle of the clear's take
+  // keeps it set. For a read taken between sent and answered, returns 1 if an event surely came
+  // at or after the latest take and before the read, 0 if none can lie between the earliest take
+  // and the read, and -1 if either value is allowed.
+  function automatic int flag_expected(int flag, longint sent, longint answered);
+    bit either;
+    either = 0;
+    for (int index = 0; index < flag_event_early[flag].size(); index++) begin
+      if (flag_event_early[flag][index] >= flag_clear_late[flag] && flag_event_late[flag][index] < sent)
+        return 1;
+      if (flag_event_late[flag][index] >= flag_clear_early[flag] && flag_event_early[flag][index] < answered)
+        either = 1;
+    end
+    return either ? -1 : 0;
+  endfunction
+
   // the watermark restarts in the cycle a buffer reset ends
   function automatic void watermark_reset(longint cycle);
     watermark_from_early = cycle;
diff -ru a/tb/oq_tb.sv b/tb/oq_tb.sv
--- a/tb/oq_tb.sv
+++ b/tb/oq_tb.sv
@@ -618,6 +618,7 @@
     if (!buffer_in_reset && buffer_reset_seen) begin
       buffer_domain_clear();
       watermark_reset(buffer_cycle);
+      flags_reset(buffer_cycle);
       buffer_reset_end_cycle = buffer_cycle;
       dq_pending = 0;
       for (int class_id = 0; class_id < CLASSES; class_id++)
@@ -1004,6 +1005,7 @@
   localparam int SERVICE_COUNTERS = 5;
   localparam int SERVICE_QUIESCE = 6;
   localparam int SERVICE_WATERMARK = 7;
+  localparam int SERVICE_STATUS = 8;
 
   int          service_request;
   logic [7:0]  service_offset;
@@ -1053,6 +1055,37 @@
     service(SERVICE_WATERMARK, 0, 0, label, 0);
   endtask
 
+  // STATUS read back against the bounds of its error flags
+  task automatic check_status(string label);
+    service(SERVICE_STATUS, 0, 0, label, 0);
+  endtask
+
+  function automatic string flag_allowed(int expected);
+    return expected < 0 ? "0 or 1" : $sformatf("%0d", expected);
+  endfunction
+
+  // judge a STATUS value from the last ring access
+  function automatic string status_verdict(string label, logic [31:0] data, output bit bad);
+    int expected [2];
+    string allowed;
+    bad = 0;
+    for (longint cycle = ring_sent_cycle; cycle <= ring_answered_cycle; cycle++)
+      if (free_in_reset[int'(cycle % HISTORY)])
+        return $sformatf("%s: STATUS reads %h, read across a buffer reset (free)", label, data);
+    for (int flag = 0; flag < 2; flag++) begin
+      expected[flag] = flag_expected(flag, ring_sent_cycle, ring_answered_cycle);
+      if (expected[flag] >= 0 && data[flag] !== expected[flag][0])
+        bad = 1;
+    end
+    if (data[31:16] !== 16'b0 || data[15:8] !== stopped_classes || data[7:2] !== 6'b0)
+      bad = 1;
+    allowed = $sformatf("stopped %h, single seen %s, double seen %s", stopped_classes, flag_allowed(expected[1]),
+                        flag_allowed(expected[0]));
+    if (bad)
+      return $sformatf("%s: STATUS reads %h, expected %s", label, data, allowed);
+    return $sformatf("%s: STATUS reads %h (%s)", label, data, allowed);
+  endfunction
+
   // judge a FREE_MIN value from the last ring access
   function automatic string watermark_verdict(string label, logic [31:0] data, output bit bad);
     int low;
@@ -1095,12 +1128,26 @@
     setting_taken(offset, value);
     if (offset == REG_FREE_MIN)
       watermark_restart(ring_sent_cycle, ok ? ring_answered_cycle : buffer_cycle, buffer_reset_end_cycle);
+    if (offset == REG_STATUS)
+      status_written(value, ring_sent_cycle, ok ? ring_answered_cycle : buffer_cycle, buffer_reset_end_cycle);
     for (int class_id = 0; class_id < CLASSES; class_id++)
       if (enable_before[class_id] && !class_enable[class_id])
         disable_grace[class_id] = 3;
     settings_pending = 0;
   endtask
 
+  task automatic do_check_status(string label);
+    logic [31:0] data;
+    string report;
+    bit bad;
+    do_read(REG_STATUS, data);
+    report = status_verdict(label, data, bad);
+    if (bad)
+      fail(report);
+    else
+      phase(report);
+  endtask
+
   task automatic do_check_watermark(string label);
     logic [31:0] data;
     string report;
@@ -1144,7 +1191,10 @@
         offset = REG_DROPPED_RELEASES;
       else
         offset = REG_STATUS;
-      do_expect(offset, expected_register(offset), label);
+      if (offset == REG_STATUS)
+        do_check_status(label);
+      else
+        do_expect(offset, expected_register(offset), label);
     end
     for (int index = 0; index < 2; index++) begin
       offset = index == 0 ? REG_DROPPED_CELLS : REG_FREE_COUNT;
@@ -1213,6 +1263,7 @@
         SERVICE_COUNTERS: do_check_counters(service_label, service_number);
         SERVICE_QUIESCE: do_quiesce(service_label, service_number);
         SERVICE_WATERMARK: do_check_watermark(service_label);
+        SERVICE_STATUS: do_check_status(service_label);
         default: fail($sformatf("unknown service request %0d", service_request));
       endcase
       service_request = 0;
@@ -1804,6 +1855,39 @@
       check_watermark("restart at the end of a buffer reset");
     end
     check_counters("after the last buffer reset", 0);
+
+    // Both flags are 0 when a buffer reset ends, also with a clear of single seen alone in flight.
+    // The clear's take may fall before, in or after the reset.
+    for (int round = 0; round < 2; round++) begin
+      longint early;
+      longint late;
+      phase($sformatf("STATUS flags set by a corrected and an uncorrectable link error, then a buffer reset%s",
+                      round == 0 ? "" : " with a clear in flight"));
+      link_error_prepare(3, (1 << INJECT_ARM) | (round == 0 ? 21 : 38));
+      link_error_release(3, 0, early, late);
+      check_status("corrected link error");
+      link_error_prepare(4, (1 << INJECT_ARM) | (1 << INJECT_DOUBLE) | (5 << 6) | (round == 0 ? 33 : 12));
+      link_error_release(4, 1, early, late);
+      check_status("uncorrectable link error");
+      quiesce("before the buffer reset", 20000);
+      if (round == 0) begin
+        buffer_reset_pulse(random_range(STREAM_TEST, 3, 12));
+        check_status("after the buffer reset");
+      end else begin
+        fork
+          ring_write(REG_STATUS, 32'h0000_0002);
+          begin
+            wait (ring_request_sent);
+            wait_buffer(random_range(STREAM_TEST, 0, 6));
+            buffer_reset_pulse(2);
+          end
+        join
+        phase($sformatf("clear sent in cycle %0d and acknowledged in cycle %0d, counted from the end of the reset",
+                        ring_sent_cycle - buffer_reset_end_cycle, ring_answered_cycle - buffer_reset_end_cycle));
+        check_status("after a clear in flight at the buffer reset");
+      end
+    end
+    check_counters("after the STATUS flags at a buffer reset", 0);
   endtask
 
   // ring reset alone: traffic goes on with the settings in force
@@ -1822,6 +1906,24 @@
     ready_percent = 85;
     check_pm_service = 1;
     check_dq_service = 1;
+
+    // A ring reset repeats no write, so the STATUS clear sent last before it must not clear an
+    // error that came after the clear.
+    phase("single seen set after a STATUS clear, then a ring reset");
+    begin
+      longint early;
+      longint late;
+      link_error_prepare(6, (1 << INJECT_ARM) | 11);
+      ring_write(REG_STATUS, 32'h0000_0003);
+      link_error_release(6, 0, early, late);
+      ring_reset_pulse(random_range(STREAM_TEST, 1, 12), -1, 0);
+      check_status("after a ring reset");
+      class_mode = CLASS_RANDOM;
+      class_mask = 8'hFF;
+      size_mode = SIZE_PACKET;
+      ready_mode = READY_RANDOM;
+    end
+
     phase("class 5 disabled, quantum 3 at 128");
     ring_write(REG_QUANTUM + 8'd3, 128);
     ring_write(REG_CLASS_ENABLE, 32'hDF);
@@ -2050,6 +2152,141 @@
     check_counters("pointers", 0);
   endtask
 
+  // Five cells of one class with dq_ready low, the fifth enqueued with an injected link error.
+  // The first two descriptors fill the output, so the word of the fourth cell, which the fifth
+  // enqueue writes, is read only after dq_ready rises.
+  task automatic link_error_prepare(int class_id, logic [31:0] inject);
+    ready_mode = READY_LOW;
+    grant_mode = GRANT_ALTERNATE;
+    size_mode = SIZE_FULL;
+    class_mode = CLASS_BALANCE;
+    class_mask = 8'(1 << class_id);
+    bias_percent = 0;
+    packet_left[0] = 0;
+    lane_cells_left[0] = 4;
+    lane_send_percent[0] = 100;
+    lane_gap_percent[0] = 0;
+    wait_lanes_idle(2000);
+    wait_written(2000);
+    wait_buffer(30);
+    ring_write(REG_ERROR_INJECT, inject);
+    error_inject[INJECT_ARM] = 0;
+    lane_cells_left[0] = 1;
+    wait_lanes_idle(2000);
+    wait_written(2000);
+    wait_buffer(20);
+    if (class_queue[class_id].size() != 5)
+      fail($sformatf("class %0d holds %0d cells before the link error, expected 5", class_id,
+                     class_queue[class_id].size()));
+  endtask
+
+  // Raise dq_ready and note the cycles in which the error can be counted, from the rise on. A
+  // corrected word names the fifth cell, so the class drains; the delay of the count after the
+  // read is not specified, so the window ends eight cycles after the last descriptor. An
+  // uncorrectable word stops the class, which keeps at least the fifth cell.
+  task automatic link_error_release(int class_id, bit double_bit, output longint early, output longint late);
+    int waited;
+    bit service_check;
+    early = buffer_cycle;
+    service_check = check_dq_service;
+    check_dq_service = !double_bit && service_check;
+    ready_mode = READY_HIGH;
+    waited = 0;
+    while (class_queue[class_id].size() > 0 && waited < 100) begin
+      wait_buffer(1);
+      waited++;
+    end
+    wait_buffer(double_bit ? 100 - waited : 8);
+    late = buffer_cycle;
+    if (double_bit) begin
+      if (class_queue[class_id].size() == 0)
+        fail($sformatf("class %0d kept no cell after an uncorrectable link error", class_id));
+      ecc_double++;
+      stopped_classes[class_id] = 1;
+      flag_event(FLAG_DOUBLE, early, late);
+    end else begin
+      if (class_queue[class_id].size() > 0)
+        fail($sformatf("class %0d kept %0d cells after a corrected link error", class_id,
+                       class_queue[class_id].size()));
+      ecc_single++;
+      flag_event(FLAG_SINGLE, early, late);
+    end
+    check_dq_service = service_check;
+  endtask
+
+  // Clears of single seen sent while a corrected link error moves from well before the clear's
+  // send to after its acknowledge. The cycle in which the clear is taken cannot be seen, so each
+  // read is judged by the model's bounds, and the sweep must give reads that must be 0, that must
+  // be 1 and that may be either.
+  task automatic status_clear_sweep();
+    logic [31:0] clears [4];
+    int kinds [3];
+    int either_set;
+    int reads;
+    int bad_count;
+    string first_bad;
+    clears = '{32'h0000_0002, 32'h0000_0003, 32'hFFFF_FFFE, 32'hFFFF_FFFF};
+    kinds = '{0, 0, 0};
+    either_set = 0;
+    reads = 0;
+    bad_count = 0;
+    first_bad = "";
+    for (int offset = -36; offset <= 45; offset += 3) begin
+      logic [31:0] data;
+      logic [31:0] clear;
+      longint early;
+      longint late;
+      longint sent;
+      longint answered;
+      int expected;
+      bit bad;
+      string report;
+      clear = clears[reads % 4];
+      link_error_prepare(2, (1 << INJECT_ARM) | ((7 * reads) % 39));
+
+      // error released offset cycles after the clear is posted
+      fork
+        begin
+          if (offset < 0)
+            wait_buffer(-offset);
+          ring_request_now = 1;
+          ring_write(REG_STATUS, clear);
+          sent = ring_sent_cycle;
+          answered = ring_answered_cycle;
+        end
+        begin
+          if (offset > 0)
+            wait_buffer(offset);
+          link_error_release(2, 0, early, late);
+        end
+      join
+
+      ring_request_now = 1;
+      ring_read(REG_STATUS, data);
+      expected = flag_expected(FLAG_SINGLE, ring_sent_cycle, ring_answered_cycle);
+      report = status_verdict($sformatf("clear %h sent in cycle %0d, acknowledged in %0d, error in %0d to %0d",
+                                        clear, sent, answered, early, late), data, bad);
+      phase(report);
+      kinds[expected < 0 ? 2 : expected]++;
+      if (expected < 0 && data[FLAG_SINGLE])
+        either_set++;
+      if (bad) begin
+        bad_count++;
+        if (first_bad == "")
+          first_bad = report;
+      end
+      reads++;
+    end
+    phase($sformatf("%0d clears: single seen had to read 0 in %0d, 1 in %0d, and could read either in %0d, of which %0d read 1",
+                    reads, kinds[0], kinds[1], kinds[2], either_set));
+    if (bad_count > 0)
+      fail($sformatf("STATUS clear sweep: %0d of %0d reads out of bounds, first: %s", bad_count, reads, first_bad));
+    for (int kind = 0; kind < 3; kind++)
+      if (kinds[kind] == 0)
+        fail($sformatf("STATUS clear sweep gave no read where single seen %s",
+                       kind == 2 ? "could read either" : $sformatf("had to read %0d", kind)));
+  endtask
+
   // ECC errors by injection: both memories, single and double bits
   task automatic test_ecc();
     logic [31:0] data;
@@ -2057,6 +2294,7 @@
     int written;
     int stuck;
     int free_pointer [$];
+    longint error_from;
     size_mode = SIZE_FULL;
     grant_mode = GRANT_ALTERNATE;
     check_pm_service = 1;
@@ -2086,17 +2324,18 @@
       if (double_bit != 0) begin
         check_dq_service = 0;
         ecc_double++;
-        double_error_seen = 1;
       end else begin
         ecc_single++;
       end
+      error_from = buffer_cycle;
       ready_mode = READY_HIGH;
       wait_buffer(400);
+      flag_event(double_bit != 0 ? FLAG_DOUBLE : FLAG_SINGLE, error_from, buffer_cycle);
       if (double_bit == 0) begin
         if (queued_count() != 0)
           fail($sformatf("%0d cells left after a single-bit link error", queued_count()));
         expect_register(REG_ECC_SINGLE, ecc_single, "single-bit link error");
-        expect_register(REG_STATUS, 0, "single-bit link error");
+        check_status("single-bit link error");
       end
     end
 
@@ -2126,6 +2365,25 @@
     phase($sformatf("class %0d stopped with %0d cells", stopped, stuck));
     expect_register(REG_ECC_DOUBLE, ecc_double, "double-bit link error");
     expect_register(REG_QUEUE_LENGTH + 8'(stopped), stuck, "stopped class");
+    check_status("double-bit link error");
+
+    // Both flags are set here. A 0 in a flag's bit leaves it as it is, set or clear, and ones in
+    // the stopped bits and above change nothing. Each read goes out in the first ring cycle after
+    // the acknowledge.
+    phase("STATUS written with bits [1:0] clear");
+    ring_write(REG_STATUS, 32'h0000_0000);
+    ring_write(REG_STATUS, 32'hFFFF_FFFC);
+    ring_request_now = 1;
+    check_status("both flags kept");
+    phase("STATUS written with bit 1 and bits [31:2] set, bit 0 clear");
+    ring_write(REG_STATUS, 32'hFFFF_FFFE);
+    ring_request_now = 1;
+    check_status("single seen cleared, double seen kept");
+    expect_register(REG_ECC_SINGLE, ecc_single, "after the clear of single seen");
+    expect_register(REG_ECC_DOUBLE, ecc_double, "after the clear of single seen");
+    ring_write(REG_STATUS, 32'hFFFF_FFFC);
+    ring_request_now = 1;
+    check_status("single seen left clear");
     check_dq_service = 1;
 
     phase("traffic of every class until all pointers are held");
@@ -2153,14 +2411,29 @@
       fail("ERROR_INJECT arm reads 0 before any free-memory write");
     lanes_start(-1, 100, 0);
     written = pm_writes;
+    error_from = buffer_cycle;
     release_now_count = 24;
     ecc_single++;
     wait_buffer(300);
+    flag_event(FLAG_SINGLE, error_from, buffer_cycle);
     if (pm_writes != written + 24)
       fail($sformatf("%0d cells written after 24 pointers came back, one pair through a corrected free word",
                      pm_writes - written));
     expect_register(REG_ECC_SINGLE, ecc_single, "single-bit free-memory error");
     expect_register(REG_ERROR_INJECT, (1 << INJECT_TARGET_FREE) | 30, "single-bit free-memory error");
+    check_status("single-bit free-memory error");
+
+    // Clearing double seen must leave the class stopped, and the traffic below still discards its cells.
+    phase("STATUS written with bit 0 alone");
+    ring_write(REG_STATUS, 32'h0000_0001);
+    ring_request_now = 1;
+    check_status("double seen cleared, single seen kept");
+    expect_register(REG_ECC_SINGLE, ecc_single, "after the clear of double seen");
+    expect_register(REG_ECC_DOUBLE, ecc_double, "after the clear of double seen");
+    expect_register(REG_QUEUE_LENGTH + 8'(stopped), stuck, "stopped class after the clear of double seen");
+    ring_write(REG_STATUS, 32'h0000_0000);
+    ring_request_now = 1;
+    check_status("double seen left clear");
 
     phase("double-bit free-memory error");
     ring_write(REG_ERROR_INJECT, (1 << INJECT_ARM) | (1 << INJECT_TARGET_FREE) | (1 << INJECT_DOUBLE) | (9 << 6) | 2);
@@ -2170,9 +2443,11 @@
     free_pointer.delete();
     for (int index = 0; index < 24; index++)
       free_pointer.push_back(mac_pointer[index]);
+    error_from = buffer_cycle;
     release_now_count = 24;
     ecc_double++;
     wait_buffer(300);
+    flag_event(FLAG_DOUBLE, error_from, buffer_cycle);
     free_lost_min = 2;
     free_lost_max = 2;
     if (pm_writes != written + 22)
@@ -2182,8 +2457,14 @@
         lost_pointer.push_back(free_pointer[index]);
     phase($sformatf("%0d pointers dropped with the free word", lost_pointer.size()));
     expect_register(REG_ECC_DOUBLE, ecc_double, "double-bit free-memory error");
-    expect_register(REG_STATUS, {16'b0, stopped_classes, 8'h01}, "double-bit free-memory error");
+    check_status("double-bit free-memory error");
     expect_register(REG_FREE_COUNT, 0, "double-bit free-memory error");
+    phase("STATUS written with both flags");
+    ring_write(REG_STATUS, 32'h0000_0003);
+    ring_request_now = 1;
+    check_status("both flags cleared");
+    expect_register(REG_ECC_SINGLE, ecc_single, "after the clear of both flags");
+    expect_register(REG_ECC_DOUBLE, ecc_double, "after the clear of both flags");
 
     phase("every pointer released back to back, traffic of every class goes on");
     longest_release_burst = 0;
@@ -2323,6 +2604,14 @@
     extra_release_pointer = 77;
     wait_buffer(20);
     check_counters("extra release", 0);
+
+    phase("STATUS clears against corrected link errors");
+    status_clear_sweep();
+    ring_write(REG_STATUS, 32'h0000_0003);
+    ring_request_now = 1;
+    check_status("after the clears");
+    quiesce("STATUS clears", 20000);
+    check_counters("STATUS clears", 0);
     phase($sformatf("%0d ring packets passed on unchanged", ring_passed));
   endtask
 
