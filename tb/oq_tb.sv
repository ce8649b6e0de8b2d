// Achinsk-OQ top-level testbench

module oq_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import oq_model_pkg::*;

  // traffic and port policies
  localparam int GRANT_NONE = 0;
  localparam int GRANT_ALTERNATE = 1;
  localparam int GRANT_RANDOM = 2;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURSTY = 3;

  localparam int CLASS_RANDOM = 0;
  localparam int CLASS_BALANCE = 1;

  localparam int SIZE_FULL = 0;
  localparam int SIZE_RANDOM = 1;
  localparam int SIZE_PACKET = 2;

  localparam int MAX_ERRORS = 10;

  // random streams
  localparam int STREAM_TEST = 0;
  localparam int STREAM_LANE = 1;
  localparam int STREAM_MEMORY = 5;
  localparam int STREAM_MAC = 6;
  localparam int STREAM_RING = 7;

  string  test_name;
  int     seed;
  real    buffer_period;
  int     error_count;
  string  first_error;
  bit     run_done;
  real    watchdog_ns;

  // Clocks and resets start from their declarations, so that a random start of the bench's
  // variables gives no edge at time 0.
  logic fabric_clk = 1'b0;
  logic buffer_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic buffer_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  // fabric lanes
  logic [3:0]   lane_valid;
  logic [255:0] lane_data [LANES];
  logic [15:0]  lane_hdr [LANES];
  logic [3:0]   lane_credit;

  // packet memory, descriptors, releases
  logic         pm_slot_grant;
  logic         pm_wr_valid;
  logic [10:0]  pm_wr_addr;
  logic [511:0] pm_wr_data;
  logic         dq_valid;
  logic [10:0]  dq_ptr;
  logic [15:0]  dq_hdr;
  logic         dq_ready;
  logic         rel_valid;
  logic [10:0]  rel_ptr;

  // register ring
  logic         ring_in_valid;
  logic [1:0]   ring_in_kind;
  logic [15:0]  ring_in_addr;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [1:0]   ring_out_kind;
  logic [15:0]  ring_out_addr;
  logic [31:0]  ring_out_data;

  logic [15:0]  scan_out;

  achinsk_oq dut (
    .fabric_clk     (fabric_clk),
    .buffer_clk     (buffer_clk),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk),
    .fabric_rst_n   (fabric_rst_n),
    .buffer_rst_n   (buffer_rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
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

  // reporting

  string error_log [$];

  function automatic string stamp();
    return $sformatf("[%0.3f ns]", $realtime);
  endfunction

  // Only queue the message here: the reporter below prints it, because every call of a task is
  // expanded in place and the bench would otherwise grow too large to compile.
  function automatic void fail(string message);
    if (first_error == "")
      first_error = message;
    error_log.push_back({stamp(), " ERROR ", message});
  endfunction

  function automatic void check(string message);
    if (message != "")
      fail(message);
  endfunction

  task automatic phase(string text);
    $display("%s %s: %s", stamp(), test_name, text);
  endtask

  task automatic report_errors();
    while (error_log.size() > 0) begin
      string message;
      message = error_log.pop_front();
      if (!run_done) begin
        error_count++;
        $display("%s", message);
      end
    end
  endtask

  task automatic finish_run();
    report_errors();
    if (!run_done) begin
      run_done = 1;
      $display("%s %s: finished with %0d errors", stamp(), test_name, error_count);
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %s: %0d errors, first: %s", test_name, error_count, first_error);
      $finish;
    end
  endtask

  bit finish_request;

  // reporter: prints queued errors, ends the run on too many or on request
  initial begin
    finish_request = 0;
    forever begin
      #(0.25);
      report_errors();
      if (error_count >= MAX_ERRORS || finish_request)
        finish_run();
    end
  end

  // random numbers

  logic [31:0] random_state [8];

  function automatic logic [31:0] random_word(int stream);
    logic [31:0] x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[stream] = x;
    return x;
  endfunction

  function automatic int random_range(int stream, int low, int high);
    return low + int'(random_word(stream) % (high - low + 1));
  endfunction

  function automatic bit chance(int stream, int percent);
    return random_range(stream, 0, 99) < percent;
  endfunction

  // clocks

  real fabric_half [2];
  real ring_half [2];

  // Each rising edge of fabric_clk, buffer_clk and scan_clk notes its time before the edge is
  // made, so that an output that changes on the edge finds the time already set.
  realtime fabric_rise_time = 0.0;
  realtime buffer_rise_time = 0.0;
  realtime scan_rise_time = 0.0;
  bit      scan_clock_manual = 1'b0;

  // The lanes, the egress MAC and the ring master below stand aside while the test modes run.
  bit      scan_test = 1'b0;

  // Give fabric_clk and ring_clk periods 1 ps long, so that their phases against buffer_clk drift.
  initial begin
    fabric_half[0] = 0.400;
    fabric_half[1] = 0.401;
    #(0.137);
    forever begin
      #(fabric_half[0]);
      fabric_rise_time = $realtime;
      fabric_clk = 1'b1;
      #(fabric_half[1]) fabric_clk = 1'b0;
    end
  end

  initial begin
    buffer_period = 1.0;
    if ($value$plusargs("period_ns=%f", buffer_period)) begin
    end
    #(0.050);
    forever begin
      #(buffer_period / 2.0);
      buffer_rise_time = $realtime;
      buffer_clk = 1'b1;
      #(buffer_period / 2.0) buffer_clk = 1'b0;
    end
  end

  initial begin
    ring_half[0] = 2.000;
    ring_half[1] = 2.001;
    #(0.311);
    forever begin
      #(ring_half[0]) ring_clk = 1'b1;
      #(ring_half[1]) ring_clk = 1'b0;
    end
  end

  // The test modes take scan_clk over and give it pulses of their own.
  initial begin
    #(0.023);
    forever begin
      #5.0;
      if (!scan_clock_manual) begin
        if (!scan_clk)
          scan_rise_time = $realtime;
        scan_clk = ~scan_clk;
      end
    end
  end

  // reset timing

  // Each domain's synchronizer releases at the third rising edge after the port; *_in_reset
  // is what the logic sees at the next edge, *_reset_seen what it saw at the last one.
  // The model starts out of reset, so that it sees the ports' first reset no earlier than the
  // block does, whatever state the block starts in.
  logic [1:0] fabric_sync = 2'b11;
  logic [1:0] buffer_sync = 2'b11;
  logic [1:0] ring_sync = 2'b11;
  logic fabric_in_reset = 1'b0;
  logic buffer_in_reset = 1'b0;
  logic ring_in_reset = 1'b0;
  logic fabric_reset_seen = 1'b0;
  logic buffer_reset_seen = 1'b0;
  logic ring_reset_seen = 1'b0;

  // The monitors judge a domain's outputs only from the first edge at which its logic sees its
  // reset (*_reset_seen), and *_started holds from the edge after. That is edge 2 after a fall of
  // the port, or edge 3 from power-up with the port already low, because the synchronizer then
  // clears at edge 1 and not at the fall. Before it the outputs carry the power-up state, which
  // can look like a transfer.
  logic fabric_started = 1'b0;
  logic buffer_started = 1'b0;
  logic ring_started = 1'b0;

  always @(posedge fabric_clk or negedge fabric_rst_n)
    if (!fabric_rst_n)
      fabric_sync <= 2'b00;
    else
      fabric_sync <= {fabric_sync[0], 1'b1};

  always @(posedge buffer_clk or negedge buffer_rst_n)
    if (!buffer_rst_n)
      buffer_sync <= 2'b00;
    else
      buffer_sync <= {buffer_sync[0], 1'b1};

  always @(posedge ring_clk or negedge ring_rst_n)
    if (!ring_rst_n)
      ring_sync <= 2'b00;
    else
      ring_sync <= {ring_sync[0], 1'b1};

  always @(posedge fabric_clk) begin
    fabric_in_reset <= !fabric_sync[1];
    fabric_reset_seen <= fabric_in_reset;
    if (fabric_reset_seen)
      fabric_started <= 1'b1;
  end

  always @(posedge buffer_clk) begin
    buffer_in_reset <= !buffer_sync[1];
    buffer_reset_seen <= buffer_in_reset;
    if (buffer_reset_seen)
      buffer_started <= 1'b1;
  end

  always @(posedge ring_clk) begin
    ring_in_reset <= !ring_sync[1];
    ring_reset_seen <= ring_in_reset;
    if (ring_reset_seen)
      ring_started <= 1'b1;
  end

  longint fabric_cycle;
  longint buffer_cycle;
  longint ring_cycle;

  // fabric lanes

  int     lane_cells_left [LANES];
  int     lane_send_percent [LANES];
  int     lane_gap_percent [LANES];
  bit     lane_idle_junk;
  bit     lane_reset_junk;
  int     class_mode;
  logic [7:0] class_mask;
  int     bias_class;
  int     bias_percent;
  int     size_mode;
  int     packet_max;

  bit     lane_open [LANES];
  int     lane_sequence [LANES];
  int     packet_left [LANES];
  int     packet_class [LANES];
  int     cycles_after_fabric_reset [LANES];
  int     first_beat_after_reset [LANES];
  bit     check_reset_credits;
  int     junk_sequence;
  longint last_credit_cycle [LANES];
  longint beats_sent_total;

  function automatic int pick_class(int lane);
    int choice;
    int best;
    if (bias_percent > 0 && chance(STREAM_LANE + lane, bias_percent))
      return bias_class;
    if (class_mode == CLASS_BALANCE) begin
      best = -1;
      for (int step = 0; step < CLASSES; step++) begin
        int class_id;
        class_id = (lane * 2 + step) % CLASSES;
        if (class_mask[class_id] && (best < 0 || class_backlog[class_id] < class_backlog[best]))
          best = class_id;
      end
      return best;
    end
    for (int attempt = 0; attempt < 64; attempt++) begin
      choice = random_range(STREAM_LANE + lane, 0, CLASSES - 1);
      if (class_mask[choice])
        return choice;
    end
    for (int class_id = 0; class_id < CLASSES; class_id++)
      if (class_mask[class_id])
        return class_id;
    return 0;
  endfunction

  function automatic logic [15:0] next_header(int lane);
    bit sop;
    bit eop;
    int bytes;
    int stream;
    stream = STREAM_LANE + lane;
    sop = 0;
    if (packet_left[lane] == 0) begin
      packet_left[lane] = (class_mode == CLASS_BALANCE) ? 1 : random_range(stream, 1, packet_max);
      packet_class[lane] = pick_class(lane);
      sop = 1;
    end
    packet_left[lane]--;
    eop = (packet_left[lane] == 0);
    case (size_mode)
      SIZE_FULL: bytes = 64;
      SIZE_RANDOM: bytes = random_range(stream, 1, 64);
      default: bytes = eop ? random_range(stream, 1, 64) : 64;
    endcase
    return make_header(packet_class[lane], bytes, sop, eop, 5'(random_word(stream)));
  endfunction

  function automatic logic [255:0] junk_data(int stream);
    logic [255:0] data;
    for (int word = 0; word < 8; word++)
      data[32 * word +: 32] = random_word(stream);
    return data;
  endfunction

  always @(negedge fabric_clk iff !scan_test) begin
    fabric_cycle++;
    for (int lane = 0; lane < LANES; lane++) begin
      logic credit;
      bit   send;
      int   stream;
      stream = STREAM_LANE + lane;
      credit = lane_credit[lane];

      // outputs while the fabric domain is in reset
      if (fabric_reset_seen && credit !== 1'b0)
        fail($sformatf("lane %0d credit is %b while the fabric domain is in reset", lane, credit));
      if (fabric_started && !fabric_reset_seen && !fabric_in_reset && fabric_rst_n && $isunknown(credit))
        fail($sformatf("lane %0d credit is unknown", lane));

      // sender in reset, or before the first reset
      if (!fabric_rst_n || fabric_in_reset || !fabric_started) begin
        if (lane_open[lane])
          cell_abandon(lane, lane_sequence[lane]);
        lane_open[lane] = 0;
        packet_left[lane] = 0;
        credits[lane] = 0;
        lane_beats[lane] = 0;
        cycles_after_fabric_reset[lane] = 0;
        first_beat_after_reset[lane] = 0;
        if (lane_reset_junk && fabric_reset_seen && fabric_in_reset && chance(stream, 70)) begin
          junk_sequence = (junk_sequence + 1) % 4096;
          lane_valid[lane] = 1'b1;
          lane_data[lane] = beat_data(lane, MAX_CELLS + junk_sequence, junk_sequence[0]);
          lane_hdr[lane] = 16'(random_word(stream));
        end else begin
          lane_valid[lane] = 1'b0;
        end
        continue;
      end
      if (cycles_after_fabric_reset[lane] < 1000)
        cycles_after_fabric_reset[lane]++;

      // The reset ends at edge 3 after the port rises, and SKID_DEPTH credits follow in cycles 5 to
      // 4 + SKID_DEPTH; cycles_after_fabric_reset counts cycle 4 as 1.
      if (check_reset_credits && cycles_after_fabric_reset[lane] >= 2 &&
          cycles_after_fabric_reset[lane] <= SKID_DEPTH + 1 && credit !== 1'b1)
        fail($sformatf("lane %0d has no credit in cycle %0d after the fabric reset port rose", lane,
                       cycles_after_fabric_reset[lane] + 3));

      // beat for this cycle, only with a credit held from an earlier cycle
      send = 0;
      if (credits[lane] > 0) begin
        if (lane_open[lane])
          send = !chance(stream, lane_gap_percent[lane]);
        else if (lane_cells_left[lane] != 0)
          send = chance(stream, lane_send_percent[lane]);
      end
      if (send && !lane_open[lane] && next_sequence[lane] >= MAX_CELLS) begin
        fail($sformatf("lane %0d ran out of cell numbers", lane));
        finish_request = 1;
        send = 0;
      end
      if (send) begin
        if (!lane_open[lane]) begin
          logic [15:0] header;
          header = next_header(lane);
          lane_sequence[lane] = cell_begin(lane, header);
          lane_data[lane] = beat_data(lane, lane_sequence[lane], 1'b0);
          lane_hdr[lane] = header;
          lane_open[lane] = 1;
          if (lane_cells_left[lane] > 0)
            lane_cells_left[lane]--;
        end else begin
          lane_data[lane] = beat_data(lane, lane_sequence[lane], 1'b1);
          lane_hdr[lane] = 16'(random_word(stream));
          cell_complete(lane, lane_sequence[lane], buffer_cycle);
          lane_open[lane] = 0;
        end
        lane_valid[lane] = 1'b1;
        credits[lane]--;
        lane_beats[lane]++;
        beats_sent_total++;
        if (first_beat_after_reset[lane] == 0)
          first_beat_after_reset[lane] = cycles_after_fabric_reset[lane];
      end else begin
        lane_valid[lane] = 1'b0;
        if (lane_idle_junk) begin
          lane_data[lane] = junk_data(stream);
          lane_hdr[lane] = 16'(random_word(stream));
        end
      end

      // credit of this cycle, usable from the next one
      if (credit === 1'b1) begin
        credits[lane]++;
        last_credit_cycle[lane] = fabric_cycle;
        if (credits[lane] > SKID_DEPTH)
          fail($sformatf("lane %0d holds %0d credits, more than the skid depth", lane, credits[lane]));
      end
    end
  end

  // packet memory, egress MAC

  int     grant_mode;
  int     grant_percent;
  bit     grant_last;
  int     ready_mode;
  int     ready_percent;
  int     ready_run;
  bit     ready_state;
  int     ready_high_cycles;

  int     release_delay_min;
  int     release_delay_max;
  int     release_percent;
  bit     release_hold;
  int     release_burst;
  bit     bursting;
  int     burst_left;
  longint next_burst_cycle;
  int     release_now_count;
  int     extra_release_pointer;
  bit     grant_once;
  int     mac_pointer [$];
  longint mac_due [$];
  int     late_pointer [$];
  int     late_release_count;
  bit     release_in_last_reset_cycle;
  bit     buffer_reset_junk;
  int     cycles_after_buffer_reset;
  longint buffer_reset_end_cycle;
  longint recent_release [$];
  int     lost_pointer [$];
  int     longest_release_burst;
  int     release_run;

  bit     check_pm_service;
  bit     check_dq_service;
  longint service_hold_until;
  int     dq_idle;
  bit     dq_pending;
  logic [10:0] dq_pending_ptr;
  logic [15:0] dq_pending_hdr;
  bit     settings_pending;
  int     disable_grace [CLASSES];

  int     pm_writes;
  int     dq_accepts;
  int     class_accepts [CLASSES];
  int     run_class;
  int     run_length;
  int     longest_run [CLASSES];
  longint last_pm_write_cycle;
  longint last_dq_cycle;
  real    pm_write_time [$];
  real    dq_accept_time [$];
  bit     record_times;

  function automatic bit decide_ready();
    case (ready_mode)
      READY_HIGH: return 1;
      READY_LOW: return 0;
      READY_RANDOM: return chance(STREAM_MAC, ready_percent);
      default: begin
        if (ready_run <= 0) begin
          ready_state = chance(STREAM_MAC, ready_percent);
          ready_run = ready_state ? random_range(STREAM_MAC, 1, 40) : random_range(STREAM_MAC, 1, 24);
        end
        ready_run--;
        return ready_state;
      end
    endcase
  endfunction

  function automatic int pointers_available();
    while (recent_release.size() > 0 && recent_release[0] + 64 < buffer_cycle)
      void'(recent_release.pop_front());
    return POINTERS - held_count - free_lost_max - recent_release.size();
  endfunction

  always @(negedge buffer_clk iff !scan_test) begin
    bit ready;
    bit mac_in_reset;
    bit flush;
    bit released;
    int number;
    buffer_cycle++;
    released = 0;
    mac_in_reset = !buffer_rst_n || buffer_in_reset;
    flush = !buffer_rst_n || buffer_in_reset;

    // reset of the buffer domain ends: queues, pointers, settings and counters start again
    if (!buffer_in_reset && buffer_reset_seen) begin
      buffer_domain_clear();
      watermark_reset(buffer_cycle);
      flags_reset(buffer_cycle);
      buffer_reset_end_cycle = buffer_cycle;
      dq_pending = 0;
      for (int class_id = 0; class_id < CLASSES; class_id++)
        disable_grace[class_id] = 0;
    end
    if (buffer_in_reset)
      cycles_after_buffer_reset = 0;
    else if (cycles_after_buffer_reset < 1000)
      cycles_after_buffer_reset++;

    // packet memory write in this cycle, answering the grant of the last one
    if (buffer_reset_seen) begin
      if (pm_wr_valid !== 1'b0)
        fail($sformatf("pm_wr_valid is %b while the buffer domain is in reset", pm_wr_valid));
    end else if (!buffer_started) begin
      // skip the power-up state
    end else if (pm_wr_valid === 1'b1) begin
      if (!grant_last)
        fail($sformatf("packet memory write at pointer %0d without a slot grant in the cycle before", pm_wr_addr));
      if ($isunknown(pm_wr_addr))
        fail("pm_wr_addr is unknown during a write");
      else begin
        foreach (lost_pointer[index])
          if (lost_pointer[index] == int'(pm_wr_addr))
            fail($sformatf("pointer %0d, dropped with a double-bit free word, was handed out", pm_wr_addr));
        check(pm_write(pm_wr_addr, pm_wr_data, buffer_cycle, flush, number));
      end
      pm_writes++;
      last_pm_write_cycle = buffer_cycle;
      if (record_times)
        pm_write_time.push_back($realtime);
    end else if (pm_wr_valid !== 1'b0 && buffer_cycle > 8) begin
      fail("pm_wr_valid is unknown");
    end else if (check_pm_service && grant_last && !flush && buffer_cycle > service_hold_until &&
                 drain_backlog(buffer_cycle, 64) && pointers_available() > 8) begin
      fail("slot grant unused while a cell has waited for the drain");
    end

    // descriptor port
    ready = decide_ready();
    if (ready)
      ready_high_cycles++;
    else
      ready_high_cycles = 0;
    dq_ready = ready;
    if (buffer_reset_seen) begin
      if (dq_valid !== 1'b0)
        fail($sformatf("dq_valid is %b while the buffer domain is in reset", dq_valid));
      dq_pending = 0;
    end else if (mac_in_reset || !buffer_started) begin
      dq_pending = 0;
    end else if (dq_valid === 1'b1) begin
      if (dq_pending && (dq_ptr !== dq_pending_ptr || dq_hdr !== dq_pending_hdr))
        fail($sformatf("descriptor changed from pointer %0d header %h to pointer %0d header %h without dq_ready",
                       dq_pending_ptr, dq_pending_hdr, dq_ptr, dq_hdr));
      if (ready) begin
        int class_id;
        class_id = header_class(dq_hdr);
        dq_pending = 0;
        if (!class_enable[class_id] && !settings_pending) begin
          if (disable_grace[class_id] > 0)
            disable_grace[class_id]--;
          else
            fail($sformatf("descriptor of disabled class %0d", class_id));
        end
        check(drr_check(class_id, buffer_cycle));
        check(dq_accept(dq_ptr, dq_hdr, buffer_cycle, number));
        dq_accepts++;
        class_accepts[class_id]++;
        last_dq_cycle = buffer_cycle;
        if (record_times)
          dq_accept_time.push_back($realtime);
        if (class_id == run_class)
          run_length++;
        else begin
          run_class = class_id;
          run_length = 1;
        end
        if (run_length > longest_run[class_id])
          longest_run[class_id] = run_length;
        if (!$isunknown(dq_ptr)) begin
          longint due;
          due = buffer_cycle + longint'(random_range(STREAM_MAC, release_delay_min, release_delay_max));
          if (mac_due.size() > 0 && mac_due[$] > due)
            due = mac_due[$];
          mac_pointer.push_back(int'(dq_ptr));
          mac_due.push_back(due);
        end
      end else begin
        dq_pending = 1;
        dq_pending_ptr = dq_ptr;
        dq_pending_hdr = dq_hdr;
      end
    end else if (dq_valid !== 1'b0 && buffer_cycle > 8) begin
      fail("dq_valid is unknown");
    end else if (dq_pending) begin
      fail("dq_valid fell before the descriptor was accepted");
      dq_pending = 0;
    end

    // no write cycle is lost while an active class holds a visible cell
    if (check_dq_service && buffer_started && !mac_in_reset && !buffer_reset_seen && !settings_pending &&
        buffer_cycle > service_hold_until && ready && ready_high_cycles > 4 && dq_valid !== 1'b1 &&
        any_active_visible(buffer_cycle)) begin
      dq_idle++;
      if (dq_idle >= 2)
        fail($sformatf("no descriptor for %0d cycles with dq_ready high and cells queued", dq_idle));
    end else begin
      dq_idle = 0;
    end

    // releases
    rel_valid = 1'b0;
    rel_ptr = 11'(random_word(STREAM_MAC));
    if (mac_in_reset) begin
      mac_pointer.delete();
      mac_due.delete();
      bursting = 0;
      if (buffer_reset_junk && buffer_reset_seen && buffer_in_reset && chance(STREAM_MAC, 50))
        rel_valid = 1'b1;
      if (release_in_last_reset_cycle && buffer_reset_seen && buffer_in_reset && buffer_sync[1] &&
          late_pointer.size() > 0) begin
        rel_valid = 1'b1;
        rel_ptr = 11'(late_pointer[0]);
      end
    end else if (cycles_after_buffer_reset <= late_release_count && late_pointer.size() > 0) begin
      rel_valid = 1'b1;
      rel_ptr = 11'(late_pointer.pop_front());
      dropped_releases++;
    end else if (extra_release_pointer >= 0) begin
      rel_valid = 1'b1;
      rel_ptr = 11'(extra_release_pointer);
      extra_release_pointer = -1;
      dropped_releases++;
    end else if (mac_pointer.size() > 0 && (release_now_count > 0 || !release_hold)) begin
      bit go;
      go = 0;
      if (release_now_count > 0) begin
        go = 1;
        release_now_count--;
      end else if (release_burst > 0) begin
        if (!bursting && buffer_cycle >= next_burst_cycle && mac_pointer.size() >= release_burst &&
            mac_due[release_burst - 1] <= buffer_cycle) begin
          bursting = 1;
          burst_left = release_burst;
        end
        go = bursting;
      end else begin
        go = mac_due[0] <= buffer_cycle && chance(STREAM_MAC, release_percent);
      end
      if (go) begin
        int pointer;
        pointer = mac_pointer.pop_front();
        void'(mac_due.pop_front());
        rel_valid = 1'b1;
        rel_ptr = 11'(pointer);
        released = 1;
        check(release_pointer(pointer));
        recent_release.push_back(buffer_cycle);
        if (bursting) begin
          burst_left--;
          if (burst_left == 0 || mac_pointer.size() == 0) begin
            bursting = 0;
            next_burst_cycle = buffer_cycle + longint'(random_range(STREAM_MAC, 20, 120));
          end
        end
      end
    end else begin
      bursting = 0;
    end
    if (rel_valid && !mac_in_reset) begin
      release_run++;
      if (release_run > longest_release_burst)
        longest_release_burst = release_run;
    end else begin
      release_run = 0;
    end

    // slot grant, never in two cycles running
    case (grant_mode)
      GRANT_ALTERNATE: pm_slot_grant = !grant_last;
      GRANT_RANDOM: pm_slot_grant = !grant_last && chance(STREAM_MEMORY, grant_percent);
      default: pm_slot_grant = 1'b0;
    endcase
    if (grant_once && !grant_last) begin
      pm_slot_grant = 1'b1;
      grant_once = 0;
    end
    if (buffer_reset_junk && mac_in_reset)
      pm_slot_grant = !grant_last && chance(STREAM_MEMORY, 50);
    grant_last = pm_slot_grant;

    // bounds of this cycle's FREE_COUNT for the watermark
    free_record(buffer_cycle, !buffer_started || !buffer_rst_n || buffer_in_reset || buffer_reset_seen, released);
  end

  // register ring master

  bit          ring_request_pending;
  bit          ring_request_sent;
  bit          ring_request_now;
  int          ring_request_cycle;
  logic [1:0]  ring_request_kind;
  logic [15:0] ring_request_addr;
  logic [31:0] ring_request_data;
  bit          ring_response_ready;
  bit          ring_response_lost;
  logic [31:0] ring_response_data;
  int          ring_pass_percent;
  bit          ring_second_request;
  int          ring_second_passed;
  bit          ring_reset_junk;
  bit          ring_pass_in_last_reset_cycle;
  bit          node_busy;
  bit          previous_valid;
  logic [1:0]  previous_kind;
  logic [15:0] previous_addr;
  logic [31:0] previous_data;
  int          ring_passed;
  int          ring_wait;
  int          cycles_after_ring_reset;
  int          response_waits_for_slot;
  longint      takeoff_cycle;
  bit          response_late;
  longint      ring_sent_cycle;
  longint      ring_answered_cycle;

  function automatic bit request_for_node(logic valid, logic [1:0] kind, logic [15:0] addr);
    return valid && !kind[1] && addr[15:8] == NODE_ID;
  endfunction

  always @(negedge ring_clk iff !scan_test) begin
    ring_cycle++;

    // this cycle's output, from the node's view of the last cycle's input
    if (!ring_started && !ring_reset_seen) begin
      ring_request_sent = 0;
      node_busy = 0;
    end else if (ring_reset_seen) begin
      if (ring_out_valid !== 1'b0)
        fail($sformatf("ring_out_valid is %b while the ring domain is in reset", ring_out_valid));
      if (ring_request_sent)
        ring_response_lost = 1;
      ring_request_sent = 0;
      node_busy = 0;
    end else if (request_for_node(previous_valid, previous_kind, previous_addr) && !node_busy) begin
      node_busy = 1;
      takeoff_cycle = ring_cycle;
      response_late = 0;
      if (ring_out_valid !== 1'b0)
        fail("ring slot after a request taken by the node is not empty");
    end else if (previous_valid) begin
      if (ring_out_valid !== 1'b1 || ring_out_kind !== previous_kind || ring_out_addr !== previous_addr ||
          ring_out_data !== previous_data)
        fail($sformatf("ring packet kind %0d addr %h data %h not passed on unchanged (out %b %0d %h %h)",
                       previous_kind, previous_addr, previous_data, ring_out_valid, ring_out_kind, ring_out_addr,
                       ring_out_data));
      else
        ring_passed++;
      if (request_for_node(previous_valid, previous_kind, previous_addr))
        ring_second_passed++;
      if (node_busy)
        response_waits_for_slot++;
    end else if (ring_out_valid === 1'b1) begin
      if (!node_busy || !ring_request_sent)
        fail($sformatf("ring packet kind %0d addr %h from the node with no request in flight",
                       ring_out_kind, ring_out_addr));
      else if (ring_out_addr !== ring_request_addr)
        fail($sformatf("ring response addr %h for a request to %h", ring_out_addr, ring_request_addr));
      else if (ring_request_kind == KIND_READ && ring_out_kind !== KIND_READ_RESPONSE)
        fail($sformatf("ring response kind %0d to a read", ring_out_kind));
      else if (ring_request_kind == KIND_WRITE &&
               (ring_out_kind !== KIND_WRITE_ACK || ring_out_data !== ring_request_data))
        fail($sformatf("ring write acknowledge kind %0d data %h for data %h", ring_out_kind, ring_out_data,
                       ring_request_data));
      else if ($isunknown(ring_out_data))
        fail($sformatf("ring response data to %h is unknown", ring_out_addr));
      ring_response_data = ring_out_data;
      ring_response_ready = 1;
      ring_answered_cycle = buffer_cycle;
      ring_request_sent = 0;
      node_busy = 0;
    end else if (ring_out_valid !== 1'b0 && ring_cycle > 8) begin
      fail("ring_out_valid is unknown");
    end else if (node_busy && ring_cycle >= takeoff_cycle + 11 && !response_late) begin
      response_late = 1;
      fail($sformatf("ring slot free %0d cycles after the request for %h was taken, and no response in it",
                     ring_cycle - takeoff_cycle + 1, ring_request_addr));
    end
    if (ring_request_sent) begin
      ring_wait++;
      if (ring_wait > 400) begin
        fail($sformatf("no ring response to the request for %h", ring_request_addr));
        ring_request_sent = 0;
        ring_response_lost = 1;
      end
    end

    if (ring_in_reset)
      cycles_after_ring_reset = 0;
    else if (cycles_after_ring_reset < 1000)
      cycles_after_ring_reset++;

    // this cycle's input
    ring_in_valid = 1'b0;
    ring_in_kind = 2'(random_word(STREAM_RING));
    ring_in_addr = 16'(random_word(STREAM_RING));
    ring_in_data = random_word(STREAM_RING);
    if (!ring_rst_n || ring_in_reset) begin
      if (ring_reset_junk && ring_reset_seen && ring_in_reset && chance(STREAM_RING, 60)) begin
        ring_in_valid = 1'b1;
        ring_in_kind = chance(STREAM_RING, 50) ? KIND_WRITE : KIND_READ;
        ring_in_addr = {NODE_ID, 8'(random_range(STREAM_RING, 0, 9))};
      end
      if (ring_pass_in_last_reset_cycle && ring_reset_seen && ring_in_reset && ring_sync[1]) begin
        ring_in_valid = 1'b1;
        ring_in_kind = KIND_READ_RESPONSE;
        ring_in_addr = 16'h2233;
      end
    end else if (ring_request_pending && !ring_request_sent && !node_busy &&
                 (ring_request_now || chance(STREAM_RING, 60))) begin
      ring_in_valid = 1'b1;
      ring_in_kind = ring_request_kind;
      ring_in_addr = ring_request_addr;
      ring_in_data = ring_request_data;
      ring_request_sent = 1;
      ring_sent_cycle = buffer_cycle;
      ring_request_pending = 0;
      ring_request_now = 0;
      ring_request_cycle = cycles_after_ring_reset;
      ring_wait = 0;
    end else if (ring_second_request && node_busy && chance(STREAM_RING, 50)) begin
      ring_in_valid = 1'b1;
      ring_in_kind = KIND_READ;
      ring_in_addr = {NODE_ID, 8'(random_range(STREAM_RING, 0, 63))};
    end else if (chance(STREAM_RING, ring_pass_percent)) begin
      ring_in_valid = 1'b1;
      if (!ring_in_kind[1] && ring_in_addr[15:8] == NODE_ID)
        ring_in_addr[15:8] = NODE_ID + 8'(random_range(STREAM_RING, 1, 200));
    end
    previous_valid = ring_in_valid && ring_rst_n && !ring_in_reset;
    previous_kind = ring_in_kind;
    previous_addr = ring_in_addr;
    previous_data = ring_in_data;
  end

  // test tasks

  task automatic wait_buffer(int cycles);
    repeat (cycles) @(negedge buffer_clk);
  endtask

  task automatic wait_fabric(int cycles);
    repeat (cycles) @(negedge fabric_clk);
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // one access to the node; ok is 0 when a ring reset took the request
  task automatic ring_access(bit write, logic [7:0] offset, logic [31:0] value, output logic [31:0] data,
                             output bit ok);
    @(negedge ring_clk);
    ring_request_kind = write ? KIND_WRITE : KIND_READ;
    ring_request_addr = {NODE_ID, offset};
    ring_request_data = write ? value : random_word(STREAM_TEST);
    ring_response_ready = 0;
    ring_response_lost = 0;
    ring_request_pending = 1;
    while (!ring_response_ready && !ring_response_lost)
      @(negedge ring_clk);
    ring_request_pending = 0;
    data = ring_response_data;
    ok = ring_response_ready;
  endtask

  // Register accesses, register checks and quiesce run in one service process, so that their
  // code stands once in the compiled bench; the tasks below only post a request and wait.
  localparam int SERVICE_READ = 1;
  localparam int SERVICE_WRITE = 2;
  localparam int SERVICE_EXPECT = 3;
  localparam int SERVICE_SETTINGS = 4;
  localparam int SERVICE_COUNTERS = 5;
  localparam int SERVICE_QUIESCE = 6;
  localparam int SERVICE_WATERMARK = 7;
  localparam int SERVICE_STATUS = 8;

  int          service_request;
  logic [7:0]  service_offset;
  logic [31:0] service_value;
  string       service_label;
  int          service_number;
  logic [31:0] service_data;

  task automatic service(int request, logic [7:0] offset, logic [31:0] value, string label, int number);
    service_offset = offset;
    service_value = value;
    service_label = label;
    service_number = number;
    service_request = request;
    wait (service_request == 0);
  endtask

  task automatic ring_read(logic [7:0] offset, output logic [31:0] data);
    service(SERVICE_READ, offset, 0, "", 0);
    data = service_data;
  endtask

  task automatic ring_write(logic [7:0] offset, logic [31:0] value);
    service(SERVICE_WRITE, offset, value, "", 0);
  endtask

  task automatic expect_register(logic [7:0] offset, logic [31:0] expected, string label);
    service(SERVICE_EXPECT, offset, expected, label, 0);
  endtask

  task automatic check_settings(string label);
    service(SERVICE_SETTINGS, 0, 0, label, 0);
  endtask

  // counters and status once the block is quiet
  task automatic check_counters(string label, int slack);
    service(SERVICE_COUNTERS, 0, 0, label, slack);
  endtask

  // stop sending, let everything drain and be released
  task automatic quiesce(string label, int timeout);
    service(SERVICE_QUIESCE, 0, 0, label, timeout);
  endtask

  // FREE_MIN read back against the model's lowest FREE_COUNT
  task automatic check_watermark(string label);
    service(SERVICE_WATERMARK, 0, 0, label, 0);
  endtask

  // STATUS read back against the bounds of its error flags
  task automatic check_status(string label);
    service(SERVICE_STATUS, 0, 0, label, 0);
  endtask

  function automatic string flag_allowed(int expected);
    return expected < 0 ? "0 or 1" : $sformatf("%0d", expected);
  endfunction

  // judge a STATUS value from the last ring access
  function automatic string status_verdict(string label, logic [31:0] data, output bit bad);
    int expected [2];
    string allowed;
    bad = 0;
    for (longint cycle = ring_sent_cycle; cycle <= ring_answered_cycle; cycle++)
      if (free_in_reset[int'(cycle % HISTORY)])
        return $sformatf("%s: STATUS reads %h, read across a buffer reset (free)", label, data);
    for (int flag = 0; flag < 2; flag++) begin
      expected[flag] = flag_expected(flag, ring_sent_cycle, ring_answered_cycle);
      if (expected[flag] >= 0 && data[flag] !== expected[flag][0])
        bad = 1;
    end
    if (data[31:16] !== 16'b0 || data[15:8] !== stopped_classes || data[7:2] !== 6'b0)
      bad = 1;
    allowed = $sformatf("stopped %h, single seen %s, double seen %s", stopped_classes, flag_allowed(expected[1]),
                        flag_allowed(expected[0]));
    if (bad)
      return $sformatf("%s: STATUS reads %h, expected %s", label, data, allowed);
    return $sformatf("%s: STATUS reads %h (%s)", label, data, allowed);
  endfunction

  // judge a FREE_MIN value from the last ring access
  function automatic string watermark_verdict(string label, logic [31:0] data, output bit bad);
    int low;
    int high;
    string problem;
    bad = 1;
    if (!watermark_bounds(ring_sent_cycle, ring_answered_cycle, low, high, problem)) begin
      if (problem != "")
        return {label, ": ", problem};
      if (data > POINTERS)
        return $sformatf("%s: FREE_MIN reads %0d across a buffer reset", label, data);
      bad = 0;
      return $sformatf("%s: FREE_MIN reads %0d, read across a buffer reset (free)", label, data);
    end
    if (data > POINTERS || int'(data) < low || int'(data) > high)
      return $sformatf("%s: FREE_MIN reads %0d, expected %0d to %0d", label, data, low, high);
    bad = 0;
    return $sformatf("%s: FREE_MIN reads %0d (allowed %0d to %0d)", label, data, low, high);
  endfunction

  task automatic do_read(logic [7:0] offset, output logic [31:0] data);
    bit ok;
    ring_access(0, offset, 0, data, ok);
    if (!ok)
      fail($sformatf("ring read of offset %h did not complete", offset));
  endtask

  task automatic do_write(logic [7:0] offset, logic [31:0] value);
    logic [31:0] data;
    bit ok;
    logic [7:0] enable_before;
    enable_before = class_enable;
    settings_pending = 1;
    // a class may be served as soon as the write is sent, and must not be once it is acknowledged
    if (offset == REG_CLASS_ENABLE)
      class_enable = class_enable | value[7:0];
    ring_access(1, offset, value, data, ok);
    if (!ok)
      fail($sformatf("ring write of offset %h did not complete", offset));
    setting_taken(offset, value);
    if (offset == REG_FREE_MIN)
      watermark_restart(ring_sent_cycle, ok ? ring_answered_cycle : buffer_cycle, buffer_reset_end_cycle);
    if (offset == REG_STATUS)
      status_written(value, ring_sent_cycle, ok ? ring_answered_cycle : buffer_cycle, buffer_reset_end_cycle);
    for (int class_id = 0; class_id < CLASSES; class_id++)
      if (enable_before[class_id] && !class_enable[class_id])
        disable_grace[class_id] = 3;
    settings_pending = 0;
  endtask

  task automatic do_check_status(string label);
    logic [31:0] data;
    string report;
    bit bad;
    do_read(REG_STATUS, data);
    report = status_verdict(label, data, bad);
    if (bad)
      fail(report);
    else
      phase(report);
  endtask

  task automatic do_check_watermark(string label);
    logic [31:0] data;
    string report;
    bit bad;
    do_read(REG_FREE_MIN, data);
    report = watermark_verdict(label, data, bad);
    if (bad)
      fail(report);
    else
      phase(report);
  endtask

  task automatic do_expect(logic [7:0] offset, logic [31:0] expected, string label);
    logic [31:0] data;
    do_read(offset, data);
    if (data !== expected)
      fail($sformatf("%s: register %h reads %0d (%h), expected %0d (%h)", label, offset, data, data,
                     expected, expected));
  endtask

  // the registers of one group in a loop, so that do_expect stands once
  task automatic do_check_counters(string label, int slack);
    logic [31:0] data;
    logic [7:0] offset;
    int low;
    int high;
    for (int index = 0; index < 32; index++) begin
      if (index < 8)
        offset = REG_ENQUEUED + 8'(index);
      else if (index < 16)
        offset = REG_DEQUEUED + 8'(index - 8);
      else if (index < 24)
        offset = REG_QUEUE_LENGTH + 8'(index - 16);
      else if (index < 28)
        offset = REG_LANE_BEATS + 8'(index - 24);
      else if (index == 28)
        offset = REG_ECC_SINGLE;
      else if (index == 29)
        offset = REG_ECC_DOUBLE;
      else if (index == 30)
        offset = REG_DROPPED_RELEASES;
      else
        offset = REG_STATUS;
      if (offset == REG_STATUS)
        do_check_status(label);
      else
        do_expect(offset, expected_register(offset), label);
    end
    for (int index = 0; index < 2; index++) begin
      offset = index == 0 ? REG_DROPPED_CELLS : REG_FREE_COUNT;
      do_read(offset, data);
      if (index == 0) begin
        low = dropped_cells_min(slack);
        high = dropped_cells_max();
      end else begin
        low = POINTERS - held_count - free_lost_max;
        high = POINTERS - held_count - free_lost_min;
      end
      if (int'(data) < low || int'(data) > high)
        fail($sformatf("%s: register %h reads %0d, expected %0d to %0d", label, offset, data, low, high));
      else
        phase($sformatf("%s: register %h reads %0d (allowed %0d to %0d)", label, offset, data, low, high));
    end
    do_check_watermark(label);
    phase($sformatf("%s: %0d cells written, %0d delivered, %0d lost as allowed, %0d pointers reused",
                    label, cells_written, cells_delivered, lost_total, reused_count));
  endtask

  // lanes with no limit stop, lanes with a number of cells left send them first
  task automatic do_quiesce(string label, int timeout);
    int waited;
    for (int lane = 0; lane < LANES; lane++)
      if (lane_cells_left[lane] < 0)
        lane_cells_left[lane] = 0;
    grant_mode = GRANT_ALTERNATE;
    ready_mode = READY_HIGH;
    release_hold = 0;
    release_burst = 0;
    release_percent = 100;
    wait_lanes_idle(timeout);
    waited = 0;
    while (waited < timeout && (undelivered_required() > 0 || queued_count() > stuck_count() ||
                                mac_pointer.size() > 0 || buffer_cycle < last_pm_write_cycle + 300)) begin
      wait_buffer(8);
      waited += 8;
    end
    if (undelivered_required() > 0)
      fail($sformatf("%s: %0d cells sent were never written to packet memory", label, undelivered_required()));
    if (queued_count() > stuck_count())
      fail($sformatf("%s: %0d queued cells were never dequeued", label, queued_count() - stuck_count()));
    if (mac_pointer.size() > 0)
      fail($sformatf("%s: %0d pointers were never released", label, mac_pointer.size()));
    check(resolve_remaining());
    wait_buffer(64);
    for (int lane = 0; lane < LANES; lane++)
      if (credits[lane] != SKID_DEPTH)
        fail($sformatf("%s: lane %0d holds %0d credits once quiet, expected %0d", label, lane, credits[lane],
                       SKID_DEPTH));
    phase($sformatf("%s: quiet after %0d cycles", label, waited));
  endtask

  initial begin
    service_request = 0;
    forever begin
      wait (service_request != 0);
      case (service_request)
        SERVICE_READ: do_read(service_offset, service_data);
        SERVICE_WRITE: do_write(service_offset, service_value);
        SERVICE_EXPECT: do_expect(service_offset, service_value, service_label);
        SERVICE_SETTINGS:
          for (int offset = 0; offset <= int'(REG_ERROR_INJECT); offset++)
            do_expect(8'(offset), expected_register(8'(offset)), service_label);
        SERVICE_COUNTERS: do_check_counters(service_label, service_number);
        SERVICE_QUIESCE: do_quiesce(service_label, service_number);
        SERVICE_WATERMARK: do_check_watermark(service_label);
        SERVICE_STATUS: do_check_status(service_label);
        default: fail($sformatf("unknown service request %0d", service_request));
      endcase
      service_request = 0;
    end
  end

  // lane traffic
  task automatic lanes_start(int cells, int send_percent, int gap_percent);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_cells_left[lane] = cells;
      lane_send_percent[lane] = send_percent;
      lane_gap_percent[lane] = gap_percent;
    end
  endtask

  task automatic lanes_stop();
    for (int lane = 0; lane < LANES; lane++)
      lane_cells_left[lane] = 0;
  endtask

  function automatic bit lanes_idle();
    for (int lane = 0; lane < LANES; lane++)
      if (lane_open[lane] || lane_cells_left[lane] != 0)
        return 0;
    return 1;
  endfunction

  task automatic wait_lanes_idle(int timeout);
    int waited;
    waited = 0;
    while (!lanes_idle() && waited < timeout) begin
      wait_fabric(1);
      waited++;
    end
    if (!lanes_idle())
      fail("lanes did not finish sending");
  endtask

  // wait until every cell that must arrive is written
  task automatic wait_written(int timeout);
    int waited;
    waited = 0;
    while (undelivered_required() > 0 && waited < timeout) begin
      wait_buffer(8);
      waited += 8;
    end
    if (undelivered_required() > 0)
      fail($sformatf("%0d cells sent but not written to packet memory", undelivered_required()));
  endtask

  task automatic reset_run_statistics();
    for (int class_id = 0; class_id < CLASSES; class_id++) begin
      class_accepts[class_id] = 0;
      longest_run[class_id] = 0;
    end
    run_class = -1;
    run_length = 0;
  endtask

  // reset pulses, asserted at any moment and released just after a rising edge
  task automatic fabric_reset_pulse(int hold_cycles);
    int marked;
    #(real'(random_range(STREAM_TEST, 0, 799)) / 1000.0);
    fabric_rst_n = 1'b0;
    marked = mark_droppable(DROP_FABRIC_RESET);
    service_hold_until = buffer_cycle + 400;
    phase($sformatf("fabric reset asserted, %0d cells in flight may drop", marked));
    wait_fabric(hold_cycles);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    while (fabric_in_reset)
      @(negedge fabric_clk);
    phase("fabric reset ended");
  endtask

  task automatic buffer_reset_pulse(int hold_cycles);
    int marked;
    #(real'(random_range(STREAM_TEST, 0, 999)) / 1000.0);
    buffer_rst_n = 1'b0;
    late_pointer.delete();
    foreach (mac_pointer[index])
      late_pointer.push_back(mac_pointer[index]);
    buffer_domain_clear();
    service_hold_until = buffer_cycle + 400;
    phase($sformatf("buffer reset asserted, the egress MAC held %0d pointers", late_pointer.size()));
    // release a zero-hold pulse after exactly one rising edge
    if (hold_cycles == 0) begin
      @(posedge buffer_clk);
      @(negedge buffer_clk);
      buffer_rst_n = 1'b1;
      phase("buffer reset port held across one rising edge");
    end
    wait_fabric(6);
    marked = mark_droppable(DROP_BUFFER_RESET);
    phase($sformatf("%0d cells in flight may drop", marked));
    if (hold_cycles > 0) begin
      wait_buffer(hold_cycles);
      @(negedge buffer_clk);
      buffer_rst_n = 1'b1;
    end
    while (buffer_in_reset)
      @(negedge buffer_clk);
    service_hold_until = buffer_cycle + 400;
    phase("buffer reset ended");
  endtask

  // a read or write may be queued to go out in the first cycle after the reset
  task automatic ring_reset_pulse(int hold_cycles, int first_offset, bit first_write);
    #(real'(random_range(STREAM_TEST, 0, 3999)) / 1000.0);
    ring_rst_n = 1'b0;
    phase("ring reset asserted");
    wait_ring(hold_cycles + 2);
    if (first_offset >= 0) begin
      ring_request_kind = first_write ? KIND_WRITE : KIND_READ;
      ring_request_addr = {NODE_ID, 8'(first_offset)};
      ring_request_data = random_word(STREAM_TEST);
      ring_response_ready = 0;
      ring_response_lost = 0;
      ring_request_now = 1;
      ring_request_pending = 1;
    end
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    while (ring_in_reset)
      @(negedge ring_clk);
    phase("ring reset ended");
  endtask

  // all three domains from power-up
  task automatic reset_all();
    fabric_rst_n = 1'b0;
    buffer_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_ring(6);
    @(negedge buffer_clk);
    buffer_rst_n = 1'b1;
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    while (fabric_in_reset || buffer_in_reset || ring_in_reset)
      @(negedge ring_clk);
    wait_buffer(40);
    for (int lane = 0; lane < LANES; lane++)
      if (credits[lane] != SKID_DEPTH)
        fail($sformatf("lane %0d holds %0d credits after reset, expected %0d", lane, credits[lane], SKID_DEPTH));
    phase("out of reset");
  endtask

  // throughput over the samples from first to first + count
  function automatic real gbps(real times [$], int first, int count);
    if (times.size() <= first + count)
      return 0.0;
    return 512.0 * count / (times[first + count] - times[first]);
  endfunction

  // tests

  // sustained traffic at the specified rate, for throughput and power
  task automatic test_workload();
    int warm;
    int window;
    real enqueue_rate;
    real dequeue_rate;
    real start_ns;
    real end_ns;
    warm = 300;
    window = 2000;
    phase("all four lanes at full rate, 8 classes, grants every other cycle");
    size_mode = SIZE_PACKET;
    packet_max = 8;
    release_delay_min = 80;
    release_delay_max = 160;
    ready_mode = READY_LOW;
    grant_mode = GRANT_ALTERNATE;
    record_times = 1;
    check_pm_service = 1;
    lanes_start(-1, 100, 0);
    wait_buffer(120);
    phase("egress MAC ready");
    ready_mode = READY_HIGH;
    check_dq_service = 1;
    fork
      while (pm_write_time.size() <= warm + window || dq_accept_time.size() <= warm + window)
        wait_buffer(50);
      // read FREE_MIN across the steady window, restart it halfway
      for (int index = 0; index < 8; index++) begin
        wait_buffer(index == 0 ? 100 : 350);
        if (index == 4)
          ring_write(REG_FREE_MIN, random_word(STREAM_TEST));
        check_watermark(index < 4 ? "sustained traffic" : "sustained traffic, after a restart");
      end
    join
    enqueue_rate = gbps(pm_write_time, warm, window);
    dequeue_rate = gbps(dq_accept_time, warm, window);
    start_ns = pm_write_time[warm];
    end_ns = dq_accept_time[warm + window];
    phase($sformatf("steady window %0.1f to %0.1f ns: enqueue %0.2f Gb/s, dequeue %0.2f Gb/s", start_ns, end_ns,
                    enqueue_rate, dequeue_rate));
    if (enqueue_rate < 256.0)
      fail($sformatf("enqueue throughput %0.2f Gb/s is below 256 Gb/s", enqueue_rate));
    if (dequeue_rate < 256.0)
      fail($sformatf("dequeue throughput %0.2f Gb/s is below 256 Gb/s", dequeue_rate));
    record_times = 0;
    quiesce("workload", 20000);
    check_counters("workload", 0);
    $display("FIGURE enqueue_gbps %0.1f", enqueue_rate);
    $display("FIGURE dequeue_gbps %0.1f", dequeue_rate);
    $display("FIGURE steady_start_ns %0.1f", start_ns);
    $display("FIGURE steady_end_ns %0.1f", end_ns);
    $display("FIGURE cycles %0d", buffer_cycle);
  endtask

  // everything at random: grant gaps, backpressure, release bursts, settings
  task automatic test_random();
    logic [7:0] mask;
    phase("random quanta");
    for (int class_id = 0; class_id < CLASSES; class_id++)
      ring_write(REG_QUANTUM + 8'(class_id), class_id == 6 ? 20 : random_range(STREAM_TEST, 64, 1200));
    size_mode = SIZE_RANDOM;
    packet_max = 6;
    lane_idle_junk = 1;
    check_pm_service = 1;
    check_dq_service = 1;
    for (int segment = 0; segment < 8; segment++) begin
      grant_mode = chance(STREAM_TEST, 25) ? GRANT_ALTERNATE : GRANT_RANDOM;
      grant_percent = random_range(STREAM_TEST, 30, 95);
      ready_mode = chance(STREAM_TEST, 50) ? READY_BURSTY : READY_RANDOM;
      ready_percent = random_range(STREAM_TEST, 30, 95);
      release_delay_min = random_range(STREAM_TEST, 4, 100);
      release_delay_max = release_delay_min + random_range(STREAM_TEST, 0, 400);
      release_percent = random_range(STREAM_TEST, 40, 100);
      release_burst = chance(STREAM_TEST, 40) ? random_range(STREAM_TEST, 8, 150) : 0;
      size_mode = chance(STREAM_TEST, 50) ? SIZE_RANDOM : SIZE_PACKET;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_cells_left[lane] = -1;
        lane_send_percent[lane] = random_range(STREAM_TEST, 10, 100);
        lane_gap_percent[lane] = random_range(STREAM_TEST, 0, 40);
      end
      phase($sformatf("segment %0d: grants %0d%%, ready %0d%%, release delay %0d to %0d, burst %0d", segment,
                      grant_mode == GRANT_ALTERNATE ? 100 : grant_percent, ready_percent, release_delay_min,
                      release_delay_max, release_burst));
      if (segment == 3) begin
        mask = 8'(random_word(STREAM_TEST)) | 8'h11;
        phase($sformatf("class enable %h", mask));
        ring_write(REG_CLASS_ENABLE, {24'b0, mask});
      end
      if (segment == 5) begin
        ring_write(REG_CLASS_ENABLE, 32'hFF);
        ring_write(REG_QUANTUM + 8'd2, 64);
      end
      if (segment == 2 || segment == 6)
        ring_write(REG_FREE_MIN, random_word(STREAM_TEST));
      wait_buffer(900);
      check_watermark($sformatf("segment %0d", segment));
    end
    release_burst = 0;
    release_percent = 100;
    quiesce("random", 30000);
    check_counters("random", 0);
    check_settings("random");
  endtask

  // enqueue meeting dequeue on short queues of one class
  task automatic test_queue_corners();
    int scenarios;
    size_mode = SIZE_FULL;
    class_mode = CLASS_RANDOM;
    class_mask = 8'h04;
    release_delay_min = 2;
    release_delay_max = 30;
    release_percent = 100;
    check_pm_service = 0;
    check_dq_service = 0;
    scenarios = 0;
    phase("class 2 holding 0 to 6 cells, one more cell written at offsets against the first dequeue");
    for (int depth = 0; depth <= 6; depth++) begin
      for (int offset = -2; offset <= 6; offset++) begin
        int written;
        ready_mode = READY_LOW;
        grant_mode = GRANT_ALTERNATE;
        written = pm_writes;
        lane_cells_left[depth % LANES] = depth;
        lane_send_percent[depth % LANES] = 100;
        while (pm_writes < written + depth)
          wait_buffer(2);
        wait_buffer(24);
        grant_mode = GRANT_NONE;
        wait_buffer(2);
        lane_cells_left[(depth + 1) % LANES] = 1;
        lane_send_percent[(depth + 1) % LANES] = 100;
        wait_buffer(40 + random_range(STREAM_TEST, 0, 1));
        if (offset < 0) begin
          grant_once = 1;
          wait_buffer(-offset);
          ready_mode = READY_HIGH;
        end else begin
          ready_mode = READY_HIGH;
          wait_buffer(offset);
          grant_once = 1;
        end
        wait_buffer(30);
        if (queued_count() != 0 || undelivered_required() != 0)
          fail($sformatf("depth %0d offset %0d: %0d cells still queued, %0d unwritten", depth, offset,
                         queued_count(), undelivered_required()));
        scenarios++;
      end
    end
    phase($sformatf("%0d meeting scenarios done", scenarios));

    phase("single-class streaming, queue depth cycling 0 to 2");
    grant_mode = GRANT_ALTERNATE;
    ready_mode = READY_BURSTY;
    ready_percent = 50;
    lanes_start(-1, 100, 0);
    check_pm_service = 1;
    for (int pattern = 0; pattern < 4; pattern++) begin
      for (int step = 0; step < 160; step++) begin
        case (pattern)
          0: ready_mode = (step % 4 < 2) ? READY_HIGH : READY_LOW;
          1: ready_mode = (step % 6 < 3) ? READY_HIGH : READY_LOW;
          2: ready_mode = (step % 3 == 0) ? READY_LOW : READY_HIGH;
          default: ready_mode = READY_RANDOM;
        endcase
        ready_percent = 55;
        wait_buffer(1);
      end
      grant_mode = (pattern % 2 == 0) ? GRANT_RANDOM : GRANT_ALTERNATE;
      grant_percent = 70;
    end
    quiesce("queue corners", 20000);
    check_counters("queue corners", 0);
  endtask

  // build a backlog with the classes disabled, then enable them so that every deficit starts at zero
  task automatic drr_backlog(logic [7:0] classes, int per_class);
    bit full;
    ring_write(REG_CLASS_ENABLE, 32'h00);
    class_mode = CLASS_BALANCE;
    class_mask = classes;
    lanes_start(-1, 100, 0);
    full = 0;
    while (!full) begin
      wait_buffer(20);
      full = 1;
      for (int class_id = 0; class_id < CLASSES; class_id++)
        if (classes[class_id] && class_queue[class_id].size() < per_class)
          full = 0;
    end
  endtask

  // throughput of one descriptor every two cycles while the class is backlogged
  task automatic drr_measure(string label, int count, int min_checked);
    int first;
    real rate;
    reset_run_statistics();
    dq_accept_time.delete();
    record_times = 1;
    drr_begin(class_mask);
    ring_write(REG_CLASS_ENABLE, 32'hFF);
    service_hold_until = buffer_cycle + 10;
    ready_mode = READY_HIGH;
    while (dq_accept_time.size() < count + 20)
      wait_buffer(10);
    record_times = 0;
    rate = gbps(dq_accept_time, 10, count);
    phase($sformatf("%s: dequeue %0.2f Gb/s over %0d descriptors, %0d grants matched the model%s", label, rate,
                    count, drr_checked, drr_end_reason == "" ? "" : {" (", drr_end_reason, ")"}));
    if (rate < 256.0)
      fail($sformatf("%s: dequeue throughput %0.2f Gb/s is below 256 Gb/s", label, rate));
    if (drr_checked < min_checked)
      fail($sformatf("%s: only %0d grants were checked against the model", label, drr_checked));
    drr_end("measurement over");
  endtask

  task automatic drain_all(string label);
    lanes_stop();
    ready_mode = READY_HIGH;
    wait_lanes_idle(4000);
    wait_written(8000);
    while (queued_count() > 0)
      wait_buffer(10);
    wait_buffer(20);
  endtask

  task automatic test_drr();
    int longest;
    grant_mode = GRANT_ALTERNATE;
    ready_mode = READY_LOW;
    release_delay_min = 20;
    release_delay_max = 60;
    check_pm_service = 1;
    check_dq_service = 1;

    phase("one class at quantum 64, 64-byte cells");
    size_mode = SIZE_FULL;
    ring_write(REG_QUANTUM + 8'd5, 64);
    drr_backlog(8'h20, 24);
    drr_measure("one class, quantum 64", 300, 300);
    drain_all("one class");

    phase("one class at quantum 256, cells of 1 to 64 bytes");
    size_mode = SIZE_RANDOM;
    ring_write(REG_QUANTUM + 8'd5, 256);
    drr_backlog(8'h20, 24);
    drr_measure("one class, quantum 256", 300, 300);
    drain_all("one class");

    phase("eight classes, quanta 64 to 256, cells of 1 to 64 bytes");
    for (int class_id = 0; class_id < CLASSES; class_id++)
      ring_write(REG_QUANTUM + 8'(class_id), 64 + 64 * (class_id % 4));
    drr_backlog(8'hFF, 40);
    drr_measure("eight classes", 500, 400);
    for (int class_id = 0; class_id < CLASSES; class_id++)
      phase($sformatf("class %0d quantum %0d: %0d descriptors", class_id, quantum[class_id],
                      class_accepts[class_id]));

    drain_all("eight classes");
    phase("class 3 disabled under traffic, 64-byte cells, every quantum 64");
    size_mode = SIZE_FULL;
    for (int class_id = 0; class_id < CLASSES; class_id++)
      ring_write(REG_QUANTUM + 8'(class_id), 64);
    class_mode = CLASS_BALANCE;
    class_mask = 8'hFF;
    bias_class = 3;
    bias_percent = 15;
    lanes_start(-1, 100, 0);
    wait_buffer(300);
    ring_write(REG_CLASS_ENABLE, 32'hF7);
    reset_run_statistics();
    while (class_accepts[0] + class_accepts[1] + class_accepts[2] + class_accepts[4] < 400)
      wait_buffer(20);
    if (class_queue[3].size() == 0)
      fail("class 3 held no cells while disabled");
    phase($sformatf("class 3 disabled: %0d cells waiting, %0d descriptors of it after the write", 
                    class_queue[3].size(), class_accepts[3]));
    ring_write(REG_CLASS_ENABLE, 32'hFF);
    reset_run_statistics();
    while (class_accepts[3] < 20)
      wait_buffer(20);
    wait_buffer(200);
    longest = longest_run[3];
    phase($sformatf("class 3 re-enabled: longest run of class 3 descriptors %0d", longest));
    if (longest > 3)
      fail($sformatf("class 3 took %0d descriptors in a row after re-enable, so it gained quanta while disabled",
                     longest));
    quiesce("drr", 20000);
    check_counters("drr", 0);
  endtask

  // fabric reset alone, at several fill levels of the front buffer
  task automatic test_fabric_reset();
    lane_reset_junk = 1;
    lane_idle_junk = 1;
    size_mode = SIZE_PACKET;
    packet_max = 4;
    release_delay_min = 10;
    release_delay_max = 80;
    check_pm_service = 1;
    check_dq_service = 1;
    // the front buffer full, nearly empty, filling and random at the four resets
    for (int round = 0; round < 4; round++) begin
      case (round)
        0: begin grant_mode = GRANT_RANDOM; grant_percent = 25; ready_mode = READY_HIGH; lanes_start(-1, 100, 0); end
        1: begin grant_mode = GRANT_ALTERNATE; ready_mode = READY_HIGH; lanes_start(-1, 5, 0); end
        2: begin grant_mode = GRANT_RANDOM; grant_percent = 60; ready_mode = READY_LOW; lanes_start(-1, 10, 20); end
        default: begin
          grant_mode = GRANT_RANDOM;
          grant_percent = 40;
          ready_mode = READY_RANDOM;
          ready_percent = 60;
          lanes_start(-1, 5, 10);
        end
      endcase
      phase($sformatf("round %0d: traffic before the reset", round));
      wait_buffer(500 + random_range(STREAM_TEST, 0, 200));
      for (int lane = 0; lane < LANES; lane++)
        lane_send_percent[lane] = 100;
      fabric_reset_pulse(round == 3 ? 0 : random_range(STREAM_TEST, 2, 30));
      wait_fabric(SKID_DEPTH + 4);
      for (int lane = 0; lane < LANES; lane++)
        if (first_beat_after_reset[lane] != 3)
          fail($sformatf("lane %0d sent its first beat in cycle %0d after the reset port rose, expected cycle 6",
                         lane, first_beat_after_reset[lane] + 3));
      phase("first beat on every lane in cycle 6, the cycle after the first credit");
      check_watermark("after a fabric reset");
      lanes_start(-1, 100, 0);
      ready_mode = READY_HIGH;
      wait_buffer(400);
    end
    quiesce("fabric reset", 20000);
    check_counters("fabric reset", 20);
  endtask

  // buffer reset alone: late releases, settings back to reset values, no stale cell
  task automatic test_buffer_reset();
    logic [31:0] data;
    lane_idle_junk = 1;
    buffer_reset_junk = 1;
    release_in_last_reset_cycle = 1;
    size_mode = SIZE_PACKET;
    packet_max = 4;
    check_pm_service = 1;
    check_dq_service = 1;
    for (int round = 0; round < 3; round++) begin
      phase($sformatf("round %0d: settings away from reset values", round));
      for (int class_id = 0; class_id < CLASSES; class_id++)
        ring_write(REG_QUANTUM + 8'(class_id), random_range(STREAM_TEST, 65, 900));
      ring_write(REG_CLASS_ENABLE, 32'h7F);
      ring_write(REG_ERROR_INJECT, 32'h0000_20C3);
      check_settings("before buffer reset");
      release_delay_min = 200;
      release_delay_max = 400;
      release_percent = 100;
      case (round)
        0: begin grant_mode = GRANT_ALTERNATE; ready_mode = READY_RANDOM; ready_percent = 80; end
        1: begin grant_mode = GRANT_RANDOM; grant_percent = 20; ready_mode = READY_HIGH; end
        default: begin grant_mode = GRANT_ALTERNATE; ready_mode = READY_RANDOM; ready_percent = 30; end
      endcase
      lanes_start(-1, 100, 10);
      wait_buffer(600 + random_range(STREAM_TEST, 0, 300));
      check_watermark("before the buffer reset");
      late_release_count = 3;
      buffer_reset_pulse(round == 1 ? 0 : random_range(STREAM_TEST, 3, 30));
      check_watermark("first read after the buffer reset");
      ready_mode = READY_HIGH;
      grant_mode = GRANT_ALTERNATE;
      wait_buffer(4);
      phase($sformatf("late releases in cycles 1 to %0d after the reset", late_release_count));
      if (dropped_releases != late_release_count)
        fail($sformatf("%0d late releases made, %0d planned", dropped_releases, late_release_count));
      late_release_count = 0;
      check_settings("after buffer reset");
      expect_register(REG_DROPPED_RELEASES, dropped_releases, "after buffer reset");
      reset_run_statistics();
      wait_buffer(300);
      if (class_accepts[7] == 0)
        fail("class 7 was not served after the buffer reset enabled it again");
      check_watermark("traffic after the buffer reset");
    end

    // hold a read response behind passing packets, then reset the buffer domain
    // The value is ready at most 10 ring cycles after the take-off, and a buffer reset
    // does not clear the ring node, so the response must carry the value read.
    phase("buffer reset while a read response waits for a free ring slot");
    ring_write(REG_QUANTUM + 8'd4, 777);
    fork
      expect_register(REG_QUANTUM + 8'd4, 777, "read ready before a buffer reset");
      begin
        wait (node_busy);
        ring_pass_percent = 100;
        while (ring_cycle < takeoff_cycle + 12)
          @(negedge ring_clk);
        if (!node_busy)
          fail("read response left the node before the buffer reset");
        late_release_count = 0;
        buffer_reset_pulse(2);
        wait_ring(2);
        ring_pass_percent = 25;
      end
    join
    phase($sformatf("response held for %0d ring cycles after the take-off", ring_cycle - takeoff_cycle));
    check_settings("after a buffer reset behind a read");
    quiesce("buffer reset", 20000);
    check_counters("buffer reset", 0);

    // The block is quiet, so FREE_COUNT stays 2048, and FREE_MIN must read exactly 2048 whether the
    // restart is taken before, during or after the end of the reset. The port rises 9 to 12 buffer
    // cycles after the pulse's wait of six fabric cycles, so the sends sweep across its rise, and
    // the hold moves the rise against the ring clock, whose edges alone can carry a request.
    phase("FREE_MIN restarts sent around the end of a quiet buffer reset");
    for (int offset = 0; offset < 12; offset++) begin
      longint sent;
      longint answered;
      fork
        buffer_reset_pulse(8 + offset % 4);
        begin
          @(negedge buffer_rst_n);
          wait_fabric(6);
          wait_buffer(2 + offset);
          ring_request_now = 1;
          ring_write(REG_FREE_MIN, random_word(STREAM_TEST));
          sent = ring_sent_cycle;
          answered = ring_answered_cycle;
        end
      join
      phase($sformatf("restart sent in cycle %0d and acknowledged in cycle %0d, counted from the end of the reset",
                      sent - buffer_reset_end_cycle, answered - buffer_reset_end_cycle));
      check_watermark("restart at the end of a buffer reset");
    end
    check_counters("after the last buffer reset", 0);

    // Both flags are 0 when a buffer reset ends, also with a clear of single seen alone in flight.
    // The clear's take may fall before, in or after the reset.
    for (int round = 0; round < 2; round++) begin
      longint early;
      longint late;
      phase($sformatf("STATUS flags set by a corrected and an uncorrectable link error, then a buffer reset%s",
                      round == 0 ? "" : " with a clear in flight"));
      link_error_prepare(3, (1 << INJECT_ARM) | (round == 0 ? 21 : 38));
      link_error_release(3, 0, early, late);
      check_status("corrected link error");
      link_error_prepare(4, (1 << INJECT_ARM) | (1 << INJECT_DOUBLE) | (5 << 6) | (round == 0 ? 33 : 12));
      link_error_release(4, 1, early, late);
      check_status("uncorrectable link error");
      quiesce("before the buffer reset", 20000);
      if (round == 0) begin
        buffer_reset_pulse(random_range(STREAM_TEST, 3, 12));
        check_status("after the buffer reset");
      end else begin
        fork
          ring_write(REG_STATUS, 32'h0000_0002);
          begin
            wait (ring_request_sent);
            wait_buffer(random_range(STREAM_TEST, 0, 6));
            buffer_reset_pulse(2);
          end
        join
        phase($sformatf("clear sent in cycle %0d and acknowledged in cycle %0d, counted from the end of the reset",
                        ring_sent_cycle - buffer_reset_end_cycle, ring_answered_cycle - buffer_reset_end_cycle));
        check_status("after a clear in flight at the buffer reset");
      end
    end
    check_counters("after the STATUS flags at a buffer reset", 0);
  endtask

  // ring reset alone: traffic goes on with the settings in force
  task automatic test_ring_reset();
    logic [31:0] data;
    bit ok;
    lane_idle_junk = 1;
    ring_reset_junk = 1;
    ring_pass_in_last_reset_cycle = 1;
    size_mode = SIZE_PACKET;
    packet_max = 4;
    release_delay_min = 10;
    release_delay_max = 100;
    grant_mode = GRANT_ALTERNATE;
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    check_pm_service = 1;
    check_dq_service = 1;

    // A ring reset repeats no write, so the STATUS clear sent last before it must not clear an
    // error that came after the clear.
    phase("single seen set after a STATUS clear, then a ring reset");
    begin
      longint early;
      longint late;
      link_error_prepare(6, (1 << INJECT_ARM) | 11);
      ring_write(REG_STATUS, 32'h0000_0003);
      link_error_release(6, 0, early, late);
      ring_reset_pulse(random_range(STREAM_TEST, 1, 12), -1, 0);
      check_status("after a ring reset");
      class_mode = CLASS_RANDOM;
      class_mask = 8'hFF;
      size_mode = SIZE_PACKET;
      ready_mode = READY_RANDOM;
    end

    phase("class 5 disabled, quantum 3 at 128");
    ring_write(REG_QUANTUM + 8'd3, 128);
    ring_write(REG_CLASS_ENABLE, 32'hDF);
    lanes_start(-1, 100, 0);
    wait_buffer(300);

    phase("ring reset with a read in flight, and a read queued for the first cycle after it");
    fork
      ring_access(0, REG_ENQUEUED, 0, data, ok);
      begin
        wait (ring_request_sent);
        wait_ring(1);
        ring_reset_pulse(random_range(STREAM_TEST, 1, 12), -1, 0);
      end
    join
    if (ok)
      phase("the read completed before the reset");
    ring_reset_pulse(random_range(STREAM_TEST, 1, 12), int'(REG_CLASS_ENABLE), 0);
    while (ring_request_pending)
      @(negedge ring_clk);
    if (ring_request_cycle != 1)
      fail($sformatf("first request after the ring reset went out in cycle %0d", ring_request_cycle));
    while (!ring_response_ready && !ring_response_lost)
      @(negedge ring_clk);
    if (!ring_response_ready)
      fail("read in the first cycle after the ring reset was not answered");
    else if (ring_response_data !== 32'hDF)
      fail($sformatf("CLASS_ENABLE read after the ring reset is %h, expected df", ring_response_data));
    else
      phase("read taken in cycle 4 after the ring reset port rose, CLASS_ENABLE df as in force");
    check_settings("after ring reset");

    phase("FREE_MIN restarted, then read, each in the first cycle after a ring reset");
    for (int access = 0; access < 2; access++) begin
      string report;
      bit bad;
      ring_reset_pulse(random_range(STREAM_TEST, 1, 12), int'(REG_FREE_MIN), access == 0);
      while (ring_request_pending)
        @(negedge ring_clk);
      if (ring_request_cycle != 1)
        fail($sformatf("FREE_MIN access after the ring reset went out in cycle %0d", ring_request_cycle));
      while (!ring_response_ready && !ring_response_lost)
        @(negedge ring_clk);
      if (!ring_response_ready) begin
        fail("FREE_MIN access in the first cycle after the ring reset was not answered");
      end else if (access == 0) begin
        watermark_restart(ring_sent_cycle, ring_answered_cycle, buffer_reset_end_cycle);
        phase("FREE_MIN restart taken in cycle 4 after the ring reset port rose");
      end else begin
        report = watermark_verdict("read in cycle 4 after the ring reset", ring_response_data, bad);
        if (bad)
          fail(report);
        else
          phase(report);
      end
    end

    phase("ring reset with a write in flight");
    fork
      ring_access(1, REG_QUANTUM + 8'd1, 512, data, ok);
      begin
        wait (ring_request_sent);
        ring_reset_pulse(random_range(STREAM_TEST, 1, 6), -1, 0);
      end
    join
    ring_read(REG_QUANTUM + 8'd1, data);
    if (data[15:0] != 256 && data[15:0] != 512)
      fail($sformatf("QUANTUM1 reads %0d after a write cut by a ring reset", data[15:0]));
    else
      setting_taken(REG_QUANTUM + 8'd1, data);
    phase($sformatf("QUANTUM1 holds %0d", data[15:0]));
    check_settings("after second ring reset");
    if (class_accepts[5] != 0)
      fail($sformatf("class 5 was served %0d times while disabled", class_accepts[5]));
    ring_write(REG_CLASS_ENABLE, 32'hFF);
    quiesce("ring reset", 20000);
    check_counters("ring reset", 0);
  endtask

  // front buffer full: credits stop and nothing is lost
  task automatic test_full_buffer();
    int cells_before;
    int cells_held;
    longint stalled_from;
    size_mode = SIZE_PACKET;
    packet_max = 8;
    release_delay_min = 10;
    release_delay_max = 60;
    check_pm_service = 1;
    check_dq_service = 1;
    for (int round = 0; round < 2; round++) begin
      phase(round == 0 ? "round 0: grants stop with every lane sending" : "round 1: grants stop with lane 2 alone sending");
      grant_mode = GRANT_ALTERNATE;
      ready_mode = READY_HIGH;
      if (round == 0)
        lanes_start(-1, 100, 0);
      else begin
        lanes_stop();
        lane_cells_left[2] = -1;
        lane_send_percent[2] = 100;
        lane_gap_percent[2] = 0;
      end
      wait_buffer(300);
      grant_mode = GRANT_NONE;
      wait_buffer(8);
      cells_before = cells_written;
      stalled_from = fabric_cycle;
      wait_buffer(400);
      cells_held = 0;
      for (int lane = 0; lane < LANES; lane++)
        for (int serial = next_expected[lane]; serial < next_sequence[lane]; serial++)
          if (cell_state[lane][serial] == CELL_SENT)
            cells_held++;
      phase($sformatf("%0d cells held in the block with no grant", cells_held));
      for (int lane = 0; lane < LANES; lane++)
        if ((round == 0 || lane == 2) && (credits[lane] != 0 || last_credit_cycle[lane] + 100 > fabric_cycle))
          fail($sformatf("lane %0d still gets credits with the front buffer full", lane));
      if (cells_held < SLOTS)
        fail($sformatf("only %0d cells held with the front buffer full", cells_held));
      if (cells_held > SLOTS + 2 * LANES + 4)
        fail($sformatf("%0d cells held, more than the front buffer, skids and drain can take", cells_held));
      phase("grants resume");
      grant_mode = GRANT_ALTERNATE;
      service_hold_until = buffer_cycle + 4;
      wait_buffer(400);
    end
    phase("descriptor backpressure with grants on");
    ready_mode = READY_LOW;
    lanes_start(-1, 100, 0);
    wait_buffer(1500);
    phase($sformatf("%0d cells queued", queued_count()));
    ready_mode = READY_HIGH;
    quiesce("full buffer", 20000);
    check_counters("full buffer", 0);
  endtask

  // every pointer in use, released in long back-to-back bursts, reused
  task automatic test_pointers();
    logic [31:0] data;
    int written;
    size_mode = SIZE_FULL;
    grant_mode = GRANT_ALTERNATE;
    ready_mode = READY_HIGH;
    check_pm_service = 1;
    check_dq_service = 1;
    release_delay_min = 4;
    release_delay_max = 4;
    for (int round = 0; round < 2; round++) begin
      phase($sformatf("round %0d: the egress MAC keeps every pointer", round));
      release_hold = 1;
      lanes_start(-1, 100, 0);
      while (held_count < POINTERS)
        wait_buffer(50);
      written = pm_writes;
      wait_buffer(300);
      if (pm_writes != written)
        fail($sformatf("%0d cells written with no free pointer", pm_writes - written));
      ring_read(REG_FREE_COUNT, data);
      if (data[11:0] != 0)
        fail($sformatf("FREE_COUNT reads %0d with every pointer held", data[11:0]));
      phase($sformatf("all %0d pointers held, block stalled", POINTERS));
      check_watermark("every pointer held");
      longest_release_burst = 0;
      if (round == 0) begin
        phase("releases in bursts of 144");
        release_burst = 144;
        release_hold = 0;
        wait_buffer(1500);
      end else begin
        phase($sformatf("%0d releases back to back", mac_pointer.size()));
        release_now_count = mac_pointer.size();
        wait_buffer(2600);
        release_hold = 0;
      end
      phase($sformatf("longest back-to-back release burst %0d", longest_release_burst));
      if (longest_release_burst < (round == 0 ? 144 : 2000))
        fail($sformatf("longest release burst %0d is shorter than planned", longest_release_burst));
      release_burst = 0;
    end

    // With no cell on its way and a release in every cycle, FREE_COUNT rises in each cycle in
    // which the restart can be taken.
    phase("FREE_MIN restarted while FREE_COUNT rises in every cycle");
    lanes_stop();
    wait_lanes_idle(4000);
    wait_written(8000);
    while (held_count > 0)
      wait_buffer(20);
    release_hold = 1;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_cells_left[lane] = POINTERS / LANES;
      lane_send_percent[lane] = 100;
    end
    wait_lanes_idle(20000);
    wait_written(20000);
    while (mac_pointer.size() < POINTERS)
      wait_buffer(20);
    check_watermark("every pointer held again");
    release_now_count = POINTERS;
    wait_buffer(100);
    begin
      longint sent;
      longint answered;
      ring_write(REG_FREE_MIN, random_word(STREAM_TEST));
      sent = ring_sent_cycle;
      answered = ring_answered_cycle;
      check_watermark("restart while FREE_COUNT rises");
      if (!free_moving(sent, answered))
        fail($sformatf("FREE_MIN restart: FREE_COUNT did not move in every cycle from the send (cycle %0d) to the acknowledge (cycle %0d)",
                       sent, answered));
      else
        phase($sformatf("FREE_COUNT rose in each of the %0d cycles from the restart's send to its acknowledge",
                        answered - sent + 1));
    end
    while (mac_pointer.size() > 0)
      wait_buffer(20);
    wait_buffer(20);
    check_watermark("every pointer free again");
    ring_write(REG_FREE_MIN, 32'h0000_0000);
    check_watermark("restart with every pointer free");
    release_hold = 0;
    release_percent = 100;
    quiesce("pointers", 30000);
    if (reused_count < POINTERS)
      fail($sformatf("only %0d pointers reused", reused_count));
    check_counters("pointers", 0);
  endtask

  // Five cells of one class with dq_ready low, the fifth enqueued with an injected link error.
  // The first two descriptors fill the output, so the word of the fourth cell, which the fifth
  // enqueue writes, is read only after dq_ready rises.
  task automatic link_error_prepare(int class_id, logic [31:0] inject);
    ready_mode = READY_LOW;
    grant_mode = GRANT_ALTERNATE;
    size_mode = SIZE_FULL;
    class_mode = CLASS_BALANCE;
    class_mask = 8'(1 << class_id);
    bias_percent = 0;
    packet_left[0] = 0;
    lane_cells_left[0] = 4;
    lane_send_percent[0] = 100;
    lane_gap_percent[0] = 0;
    wait_lanes_idle(2000);
    wait_written(2000);
    wait_buffer(30);
    ring_write(REG_ERROR_INJECT, inject);
    error_inject[INJECT_ARM] = 0;
    lane_cells_left[0] = 1;
    wait_lanes_idle(2000);
    wait_written(2000);
    wait_buffer(20);
    if (class_queue[class_id].size() != 5)
      fail($sformatf("class %0d holds %0d cells before the link error, expected 5", class_id,
                     class_queue[class_id].size()));
  endtask

  // Raise dq_ready and note the cycles in which the error can be counted, from the rise on. A
  // corrected word names the fifth cell, so the class drains; the delay of the count after the
  // read is not specified, so the window ends eight cycles after the last descriptor. An
  // uncorrectable word stops the class, which keeps at least the fifth cell.
  task automatic link_error_release(int class_id, bit double_bit, output longint early, output longint late);
    int waited;
    bit service_check;
    early = buffer_cycle;
    service_check = check_dq_service;
    check_dq_service = !double_bit && service_check;
    ready_mode = READY_HIGH;
    waited = 0;
    while (class_queue[class_id].size() > 0 && waited < 100) begin
      wait_buffer(1);
      waited++;
    end
    wait_buffer(double_bit ? 100 - waited : 8);
    late = buffer_cycle;
    if (double_bit) begin
      if (class_queue[class_id].size() == 0)
        fail($sformatf("class %0d kept no cell after an uncorrectable link error", class_id));
      ecc_double++;
      stopped_classes[class_id] = 1;
      flag_event(FLAG_DOUBLE, early, late);
    end else begin
      if (class_queue[class_id].size() > 0)
        fail($sformatf("class %0d kept %0d cells after a corrected link error", class_id,
                       class_queue[class_id].size()));
      ecc_single++;
      flag_event(FLAG_SINGLE, early, late);
    end
    check_dq_service = service_check;
  endtask

  // Clears of single seen sent while a corrected link error moves from well before the clear's
  // send to after its acknowledge. The cycle in which the clear is taken cannot be seen, so each
  // read is judged by the model's bounds, and the sweep must give reads that must be 0, that must
  // be 1 and that may be either.
  task automatic status_clear_sweep();
    logic [31:0] clears [4];
    int kinds [3];
    int either_set;
    int reads;
    int bad_count;
    string first_bad;
    clears = '{32'h0000_0002, 32'h0000_0003, 32'hFFFF_FFFE, 32'hFFFF_FFFF};
    kinds = '{0, 0, 0};
    either_set = 0;
    reads = 0;
    bad_count = 0;
    first_bad = "";
    for (int offset = -36; offset <= 45; offset += 3) begin
      logic [31:0] data;
      logic [31:0] clear;
      longint early;
      longint late;
      longint sent;
      longint answered;
      int expected;
      bit bad;
      string report;
      clear = clears[reads % 4];
      link_error_prepare(2, (1 << INJECT_ARM) | ((7 * reads) % 39));

      // error released offset cycles after the clear is posted
      fork
        begin
          if (offset < 0)
            wait_buffer(-offset);
          ring_request_now = 1;
          ring_write(REG_STATUS, clear);
          sent = ring_sent_cycle;
          answered = ring_answered_cycle;
        end
        begin
          if (offset > 0)
            wait_buffer(offset);
          link_error_release(2, 0, early, late);
        end
      join

      ring_request_now = 1;
      ring_read(REG_STATUS, data);
      expected = flag_expected(FLAG_SINGLE, ring_sent_cycle, ring_answered_cycle);
      report = status_verdict($sformatf("clear %h sent in cycle %0d, acknowledged in %0d, error in %0d to %0d",
                                        clear, sent, answered, early, late), data, bad);
      phase(report);
      kinds[expected < 0 ? 2 : expected]++;
      if (expected < 0 && data[FLAG_SINGLE])
        either_set++;
      if (bad) begin
        bad_count++;
        if (first_bad == "")
          first_bad = report;
      end
      reads++;
    end
    phase($sformatf("%0d clears: single seen had to read 0 in %0d, 1 in %0d, and could read either in %0d, of which %0d read 1",
                    reads, kinds[0], kinds[1], kinds[2], either_set));
    if (bad_count > 0)
      fail($sformatf("STATUS clear sweep: %0d of %0d reads out of bounds, first: %s", bad_count, reads, first_bad));
    for (int kind = 0; kind < 3; kind++)
      if (kinds[kind] == 0)
        fail($sformatf("STATUS clear sweep gave no read where single seen %s",
                       kind == 2 ? "could read either" : $sformatf("had to read %0d", kind)));
  endtask

  // ECC errors by injection: both memories, single and double bits
  task automatic test_ecc();
    logic [31:0] data;
    int stopped;
    int written;
    int stuck;
    int free_pointer [$];
    longint error_from;
    size_mode = SIZE_FULL;
    grant_mode = GRANT_ALTERNATE;
    check_pm_service = 1;
    check_dq_service = 1;
    release_hold = 1;

    for (int double_bit = 0; double_bit < 2; double_bit++) begin
      phase($sformatf("%s link-memory error on a deep queue", double_bit != 0 ? "double-bit" : "single-bit"));
      ready_mode = READY_LOW;
      drr_backlog(8'hFF, 6);
      ring_write(REG_CLASS_ENABLE, 32'hFF);
      lanes_stop();
      wait_lanes_idle(4000);
      wait_written(4000);
      ring_write(REG_ERROR_INJECT, (1 << INJECT_ARM) | (double_bit << INJECT_DOUBLE) | (17 << 6) | 4);
      error_inject[INJECT_ARM] = 0;
      ring_read(REG_ERROR_INJECT, data);
      if (!data[INJECT_ARM])
        fail("ERROR_INJECT arm reads 0 before any link write");
      class_mask = 8'hFF;
      lane_cells_left[0] = 1;
      lane_send_percent[0] = 100;
      wait_lanes_idle(400);
      wait_written(400);
      wait_buffer(20);
      expect_register(REG_ERROR_INJECT, (double_bit << INJECT_DOUBLE) | (17 << 6) | 4, "after the link write");
      if (double_bit != 0) begin
        check_dq_service = 0;
        ecc_double++;
      end else begin
        ecc_single++;
      end
      error_from = buffer_cycle;
      ready_mode = READY_HIGH;
      wait_buffer(400);
      flag_event(double_bit != 0 ? FLAG_DOUBLE : FLAG_SINGLE, error_from, buffer_cycle);
      if (double_bit == 0) begin
        if (queued_count() != 0)
          fail($sformatf("%0d cells left after a single-bit link error", queued_count()));
        expect_register(REG_ECC_SINGLE, ecc_single, "single-bit link error");
        check_status("single-bit link error");
      end
    end

    ring_read(REG_STATUS, data);
    stopped = -1;
    for (int class_id = 0; class_id < CLASSES; class_id++)
      if (data[8 + class_id]) begin
        if (stopped >= 0)
          fail($sformatf("STATUS %h shows more than one stopped class", data));
        stopped = class_id;
      end
    if (!data[0])
      fail("STATUS bit 0 clear after a double-bit link error");
    if (stopped < 0) begin
      fail("no class stopped after a double-bit link error");
      return;
    end
    for (int class_id = 0; class_id < CLASSES; class_id++)
      if (class_id != stopped && class_queue[class_id].size() != 0)
        fail($sformatf("class %0d keeps %0d cells while class %0d is the stopped one", class_id,
                       class_queue[class_id].size(), stopped));
    // the successor named by the failed link word at least stays behind
    if (class_queue[stopped].size() < 1)
      fail($sformatf("stopped class %0d keeps no cell, though its failed link word named a successor", stopped));
    stopped_classes[stopped] = 1;
    stuck = class_queue[stopped].size();
    phase($sformatf("class %0d stopped with %0d cells", stopped, stuck));
    expect_register(REG_ECC_DOUBLE, ecc_double, "double-bit link error");
    expect_register(REG_QUEUE_LENGTH + 8'(stopped), stuck, "stopped class");
    check_status("double-bit link error");

    // Both flags are set here. A 0 in a flag's bit leaves it as it is, set or clear, and ones in
    // the stopped bits and above change nothing. Each read goes out in the first ring cycle after
    // the acknowledge.
    phase("STATUS written with bits [1:0] clear");
    ring_write(REG_STATUS, 32'h0000_0000);
    ring_write(REG_STATUS, 32'hFFFF_FFFC);
    ring_request_now = 1;
    check_status("both flags kept");
    phase("STATUS written with bit 1 and bits [31:2] set, bit 0 clear");
    ring_write(REG_STATUS, 32'hFFFF_FFFE);
    ring_request_now = 1;
    check_status("single seen cleared, double seen kept");
    expect_register(REG_ECC_SINGLE, ecc_single, "after the clear of single seen");
    expect_register(REG_ECC_DOUBLE, ecc_double, "after the clear of single seen");
    ring_write(REG_STATUS, 32'hFFFF_FFFC);
    ring_request_now = 1;
    check_status("single seen left clear");
    check_dq_service = 1;

    phase("traffic of every class until all pointers are held");
    class_mode = CLASS_RANDOM;
    class_mask = 8'hFF;
    bias_class = stopped;
    bias_percent = 30;
    check_pm_service = 0;
    lanes_start(-1, 100, 0);
    while (held_count < POINTERS)
      wait_buffer(50);
    lanes_stop();
    wait_buffer(300);
    ring_read(REG_FREE_COUNT, data);
    if (data[11:0] != 0)
      fail($sformatf("FREE_COUNT reads %0d with every pointer held", data[11:0]));

    // Release 24 pointers back to back: the first few go straight to the empty prefetch, and the
    // rest are staged and written in pairs, the first of which takes the injection.
    phase("single-bit free-memory error");
    ring_write(REG_ERROR_INJECT, (1 << INJECT_ARM) | (1 << INJECT_TARGET_FREE) | 30);
    error_inject[INJECT_ARM] = 0;
    ring_read(REG_ERROR_INJECT, data);
    if (!data[INJECT_ARM])
      fail("ERROR_INJECT arm reads 0 before any free-memory write");
    lanes_start(-1, 100, 0);
    written = pm_writes;
    error_from = buffer_cycle;
    release_now_count = 24;
    ecc_single++;
    wait_buffer(300);
    flag_event(FLAG_SINGLE, error_from, buffer_cycle);
    if (pm_writes != written + 24)
      fail($sformatf("%0d cells written after 24 pointers came back, one pair through a corrected free word",
                     pm_writes - written));
    expect_register(REG_ECC_SINGLE, ecc_single, "single-bit free-memory error");
    expect_register(REG_ERROR_INJECT, (1 << INJECT_TARGET_FREE) | 30, "single-bit free-memory error");
    check_status("single-bit free-memory error");

    // Clearing double seen must leave the class stopped, and the traffic below still discards its cells.
    phase("STATUS written with bit 0 alone");
    ring_write(REG_STATUS, 32'h0000_0001);
    ring_request_now = 1;
    check_status("double seen cleared, single seen kept");
    expect_register(REG_ECC_SINGLE, ecc_single, "after the clear of double seen");
    expect_register(REG_ECC_DOUBLE, ecc_double, "after the clear of double seen");
    expect_register(REG_QUEUE_LENGTH + 8'(stopped), stuck, "stopped class after the clear of double seen");
    ring_write(REG_STATUS, 32'h0000_0000);
    ring_request_now = 1;
    check_status("double seen left clear");

    phase("double-bit free-memory error");
    ring_write(REG_ERROR_INJECT, (1 << INJECT_ARM) | (1 << INJECT_TARGET_FREE) | (1 << INJECT_DOUBLE) | (9 << 6) | 2);
    error_inject[INJECT_ARM] = 0;
    free_lost_max = 2;
    written = pm_writes;
    free_pointer.delete();
    for (int index = 0; index < 24; index++)
      free_pointer.push_back(mac_pointer[index]);
    error_from = buffer_cycle;
    release_now_count = 24;
    ecc_double++;
    wait_buffer(300);
    flag_event(FLAG_DOUBLE, error_from, buffer_cycle);
    free_lost_min = 2;
    free_lost_max = 2;
    if (pm_writes != written + 22)
      fail($sformatf("%0d cells written after 24 releases, expected 22 with one pair dropped", pm_writes - written));
    foreach (free_pointer[index])
      if (!pointer_held[free_pointer[index]])
        lost_pointer.push_back(free_pointer[index]);
    phase($sformatf("%0d pointers dropped with the free word", lost_pointer.size()));
    expect_register(REG_ECC_DOUBLE, ecc_double, "double-bit free-memory error");
    check_status("double-bit free-memory error");
    expect_register(REG_FREE_COUNT, 0, "double-bit free-memory error");
    phase("STATUS written with both flags");
    ring_write(REG_STATUS, 32'h0000_0003);
    ring_request_now = 1;
    check_status("both flags cleared");
    expect_register(REG_ECC_SINGLE, ecc_single, "after the clear of both flags");
    expect_register(REG_ECC_DOUBLE, ecc_double, "after the clear of both flags");

    phase("every pointer released back to back, traffic of every class goes on");
    longest_release_burst = 0;
    release_now_count = mac_pointer.size();
    wait_buffer(2400);
    release_hold = 0;
    phase($sformatf("longest back-to-back release burst %0d", longest_release_burst));
    release_percent = 100;
    release_delay_min = 20;
    release_delay_max = 80;
    written = pm_writes;
    wait_buffer(2000);
    // The stopped class is about 39% of the cells sent, and the rate of its discards is not
    // specified, so ask for 40% of the 1000 slots.
    phase($sformatf("%0d cells written in 2000 cycles with class %0d stopped", pm_writes - written, stopped));
    if (pm_writes - written < 400)
      fail($sformatf("the other classes did not keep flowing: %0d cells written in 2000 cycles", pm_writes - written));
    quiesce("ecc", 30000);
    check_counters("ecc", 0);
  endtask

  // every register read and written over the ring
  task automatic test_ring_regs();
    logic [31:0] data;
    logic [31:0] value;
    bit ok;
    logic [7:0] undefined [12];
    undefined = '{8'h0A, 8'h0B, 8'h0F, 8'h29, 8'h2F, 8'h3A, 8'h3F, 8'h40, 8'h7F, 8'h80, 8'hC3, 8'hFF};
    ring_pass_percent = 40;
    phase("settings at reset values");
    check_settings("reset values");
    check_counters("reset values", 0);
    foreach (undefined[index])
      expect_register(undefined[index], 0, "undefined offset");

    phase("every setting written and read back");
    for (int class_id = 0; class_id < CLASSES; class_id++) begin
      case (class_id)
        0: value = 10;
        1: value = 63;
        2: value = 64;
        3: value = 65535;
        4: value = 32'h0001_2345;
        5: value = 100;
        6: value = 1000;
        default: value = 32'hFFFF_0000;
      endcase
      ring_write(REG_QUANTUM + 8'(class_id), value);
    end
    ring_write(REG_CLASS_ENABLE, 32'hFFFF_FFA5);
    ring_write(REG_ERROR_INJECT, 32'h0000_2FFF);
    check_settings("written");
    ring_write(REG_ERROR_INJECT, 0);
    ring_write(REG_CLASS_ENABLE, 32'hFF);
    for (int class_id = 0; class_id < CLASSES; class_id++)
      ring_write(REG_QUANTUM + 8'(class_id), 64 + 64 * class_id);

    phase("known traffic: each lane sends 25 to 40 cells");
    size_mode = SIZE_RANDOM;
    grant_mode = GRANT_ALTERNATE;
    ready_mode = READY_HIGH;
    release_delay_min = 5;
    release_delay_max = 50;
    check_pm_service = 1;
    check_dq_service = 1;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_cells_left[lane] = 25 + 5 * lane;
      lane_send_percent[lane] = 60;
    end
    quiesce("known traffic", 20000);
    check_counters("known traffic", 0);

    // the write data of a restart are ignored
    phase("FREE_MIN restarted with the block quiet");
    ring_write(REG_FREE_MIN, 32'h0000_0000);
    check_watermark("restart with data 0");
    ring_write(REG_FREE_MIN, 32'hFFFF_FFFF);
    check_watermark("restart with data ffffffff");

    phase("read-only registers written, undefined offsets written");
    for (int offset = int'(REG_ENQUEUED); offset <= int'(REG_FREE_COUNT); offset++)
      if (offset <= int'(REG_STATUS) || offset >= int'(REG_QUEUE_LENGTH))
        ring_write(8'(offset), 32'h5A5A_5A5A);
    foreach (undefined[index])
      ring_write(undefined[index], 32'hFFFF_FFFF);
    check_counters("after writes to read-only registers", 0);
    foreach (undefined[index])
      expect_register(undefined[index], 0, "undefined offset after a write");
    check_settings("after writes to read-only registers");

    phase("queue lengths and free count with cells queued");
    ready_mode = READY_LOW;
    release_hold = 1;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_cells_left[lane] = 12;
      lane_send_percent[lane] = 100;
    end
    wait_lanes_idle(4000);
    wait_written(4000);
    wait_buffer(40);
    begin
      int in_skid;
      in_skid = 0;
      for (int class_id = 0; class_id < CLASSES; class_id++) begin
        ring_read(REG_QUEUE_LENGTH + 8'(class_id), data);
        if (int'(data[11:0]) > class_queue[class_id].size())
          fail($sformatf("QUEUE_LENGTH%0d reads %0d with %0d cells queued", class_id, data[11:0],
                         class_queue[class_id].size()));
        else
          in_skid += class_queue[class_id].size() - int'(data[11:0]);
      end
      phase($sformatf("%0d descriptors granted and waiting for dq_ready", in_skid));
      if (in_skid != 2)
        fail($sformatf("%0d descriptors wait at the output, expected the two entries of the output full", in_skid));
    end
    expect_register(REG_FREE_COUNT, POINTERS - held_count, "cells queued");
    check_watermark("cells queued");

    phase("dense passing traffic and a second request while one is in flight");
    ring_pass_percent = 90;
    ring_second_request = 1;
    ring_second_passed = 0;
    response_waits_for_slot = 0;
    for (int index = 0; index < 6; index++)
      expect_register(REG_LANE_BEATS + 8'(index % 4), expected_register(REG_LANE_BEATS + 8'(index % 4)), "dense ring");
    ring_second_request = 0;
    ring_pass_percent = 40;
    phase($sformatf("%0d second requests passed on, %0d cycles a response waited for an empty slot",
                    ring_second_passed, response_waits_for_slot));
    if (ring_second_passed == 0)
      fail("no second request to the node was seen passing on");

    phase("release of a pointer with every pointer free");
    ready_mode = READY_HIGH;
    release_hold = 0;
    quiesce("queued cells", 20000);
    extra_release_pointer = 77;
    wait_buffer(20);
    check_counters("extra release", 0);

    phase("STATUS clears against corrected link errors");
    status_clear_sweep();
    ring_write(REG_STATUS, 32'h0000_0003);
    ring_request_now = 1;
    check_status("after the clears");
    quiesce("STATUS clears", 20000);
    check_counters("STATUS clears", 0);
    phase($sformatf("%0d ring packets passed on unchanged", ring_passed));
  endtask

  // test modes

  localparam int DOMAIN_FABRIC = 0;
  localparam int DOMAIN_BUFFER = 1;
  localparam int DOMAIN_RING = 2;

  // The two capture pulses of a fast domain follow the synchronized fall of scan_en within a
  // few of its cycles, and the bench gives scan_clk its pulse well after this window.
  localparam real CAPTURE_WINDOW_NS = 10.0;
  localparam int  SCAN_READ_LIMIT = 40;

  realtime     scan_en_fall_time = 0.0;
  int          scan_output_changes [3];
  int          scan_pass_percent;
  bit          scan_node_busy;
  bit          scan_request_pending;
  bit          scan_request_sent;
  bit          scan_response_ready;
  bit          scan_response_lost;
  logic [15:0] scan_request_addr;
  logic [31:0] scan_response_data;

  // In shift every domain runs on scan_clk. In capture each fast domain takes only the two PLL
  // pulses after the fall of scan_en, and the ring domain takes scan_clk. Outputs come straight
  // from registers, so an output may change only on a rising edge of the clock its domain takes.
  function automatic void check_output_edge(int domain, string name);
    realtime now;
    realtime edge_time;
    string   clock_name;
    now = $realtime;
    if (!scan_test || test_mode !== 1'b1)
      return;
    if (domain == DOMAIN_RING || scan_en !== 1'b0) begin
      edge_time = scan_rise_time;
      clock_name = "scan_clk";
    end else if (domain == DOMAIN_FABRIC) begin
      edge_time = fabric_rise_time;
      clock_name = "fabric_clk";
    end else begin
      edge_time = buffer_rise_time;
      clock_name = "buffer_clk";
    end
    if (now != edge_time)
      fail($sformatf("%s changed %0.3f ns after the last rising edge of %s, with scan_en %b", name,
                     now - edge_time, clock_name, scan_en));
    else if (domain != DOMAIN_RING && scan_en === 1'b0 && now > scan_en_fall_time + CAPTURE_WINDOW_NS)
      fail($sformatf("%s changed on %s %0.3f ns after the fall of scan_en, later than its capture pulses", name,
                     clock_name, now - scan_en_fall_time));
    else
      scan_output_changes[domain]++;
  endfunction

  always @(lane_credit)
    check_output_edge(DOMAIN_FABRIC, "a lane credit");

  always @(pm_wr_valid or dq_valid)
    check_output_edge(DOMAIN_BUFFER, "pm_wr_valid or dq_valid");

  always @(ring_out_valid or ring_out_kind or ring_out_addr or ring_out_data)
    check_output_edge(DOMAIN_RING, "ring_out");

  // One scan_clk cycle of a test mode, with scan_clk low on entry and on return. In shift a
  // stitched netlist holds chain data in the ring registers, so only capture checks the ring slot.
  task automatic scan_step(bit fast_capture);
    logic        sent_valid;
    logic [1:0]  sent_kind;
    logic [15:0] sent_addr;
    logic [31:0] sent_data;
    bit          sent_request;

    // choose the ring packet
    ring_in_valid = 1'b0;
    ring_in_kind = 2'(random_word(STREAM_RING));
    ring_in_addr = 16'(random_word(STREAM_RING));
    ring_in_data = random_word(STREAM_RING);
    sent_request = 0;
    if (ring_rst_n && scan_request_pending && !scan_node_busy) begin
      ring_in_valid = 1'b1;
      ring_in_kind = KIND_READ;
      ring_in_addr = scan_request_addr;
      scan_request_pending = 0;
      scan_request_sent = 1;
      sent_request = 1;
    end else if (chance(STREAM_RING, scan_pass_percent)) begin
      ring_in_valid = 1'b1;
      if (!ring_in_kind[1] && ring_in_addr[15:8] == NODE_ID)
        ring_in_addr[15:8] = NODE_ID + 8'(random_range(STREAM_RING, 1, 200));
    end
    sent_valid = ring_in_valid;
    sent_kind = ring_in_kind;
    sent_addr = ring_in_addr;
    sent_data = ring_in_data;

    // raise scan_en with scan_clk held low, so that nothing shifts, and let it fall
    #2.0;
    if (fast_capture) begin
      scan_en = 1'b1;
      #12.0;
      scan_en = 1'b0;
      scan_en_fall_time = $realtime;
      #14.0;
    end

    // give scan_clk its pulse
    scan_rise_time = $realtime;
    scan_clk = 1'b1;
    #5.0;
    scan_clk = 1'b0;
    #3.0;

    // check the ring slot of the pulse
    if (scan_en !== 1'b0)
      return;
    if (!ring_rst_n) begin
      if (ring_out_valid !== 1'b0)
        fail($sformatf("ring_out_valid is %b while the ring domain is in reset in capture", ring_out_valid));
      if (scan_request_sent)
        scan_response_lost = 1;
      scan_request_sent = 0;
      scan_node_busy = 0;
    end else if (sent_request) begin
      scan_node_busy = 1;
      if (ring_out_valid !== 1'b0)
        fail("ring slot after a request taken by the node is not empty in capture");
    end else if (sent_valid) begin
      if (ring_out_valid !== 1'b1 || ring_out_kind !== sent_kind || ring_out_addr !== sent_addr ||
          ring_out_data !== sent_data)
        fail($sformatf("ring packet kind %0d addr %h data %h not passed on unchanged in capture (out %b %0d %h %h)",
                       sent_kind, sent_addr, sent_data, ring_out_valid, ring_out_kind, ring_out_addr,
                       ring_out_data));
    end else if (ring_out_valid === 1'b1) begin
      if (!scan_node_busy || !scan_request_sent)
        fail($sformatf("ring packet kind %0d addr %h from the node with no request in flight in capture",
                       ring_out_kind, ring_out_addr));
      else if (ring_out_kind !== KIND_READ_RESPONSE || ring_out_addr !== scan_request_addr)
        fail($sformatf("ring response kind %0d addr %h to a read of %h in capture", ring_out_kind, ring_out_addr,
                       scan_request_addr));
      scan_response_data = ring_out_data;
      scan_response_ready = 1;
      scan_request_sent = 0;
      scan_node_busy = 0;
    end else if (ring_out_valid !== 1'b0) begin
      fail("ring_out_valid is unknown in capture");
    end
  endtask

  task automatic scan_steps(int count, bit fast_capture);
    repeat (count)
      scan_step(fast_capture);
  endtask

  // A read over the ring in capture. The first held_steps cycles give the fast domains no pulse.
  task automatic scan_read(logic [7:0] offset, logic [31:0] expected, int held_steps, string label);
    int steps;
    scan_request_addr = {NODE_ID, offset};
    scan_request_pending = 1;
    scan_request_sent = 0;
    scan_response_ready = 0;
    scan_response_lost = 0;
    steps = 0;
    while (!scan_response_ready && !scan_response_lost && steps < SCAN_READ_LIMIT) begin
      scan_step(steps >= held_steps);
      steps++;
    end
    scan_request_pending = 0;
    if (!scan_response_ready)
      fail($sformatf("%s: no response to the read of register %h within %0d scan_clk cycles", label, offset,
                     steps));
    else if (scan_response_data !== expected)
      fail($sformatf("%s: register %h reads %0d (%h), expected %0d (%h)", label, offset, scan_response_data,
                     scan_response_data, expected, expected));
    else
      phase($sformatf("%s: register %h reads %0d after %0d scan_clk cycles", label, offset, scan_response_data,
                      steps));
  endtask

  function automatic void check_credits(logic [3:0] expected, string label);
    if (lane_credit !== expected)
      fail($sformatf("%s: lane credits (lane 3 to 0) are %b, expected %b", label, lane_credit, expected));
  endfunction

  // Shift and capture as seen at the ports: the reset ports bypass their synchronizers, each
  // capture gives each fast domain exactly two cycles, and the ring runs on scan_clk alone.
  task automatic test_scan_modes();
    phase("test modes: capture, the block reset through the ports");
    scan_test = 1;
    for (int lane = 0; lane < LANES; lane++)
      lane_valid[lane] = 1'b0;
    pm_slot_grant = 1'b0;
    dq_ready = 1'b0;
    rel_valid = 1'b0;
    ring_in_valid = 1'b0;
    scan_pass_percent = 50;
    scan_node_busy = 0;
    scan_request_pending = 0;
    scan_request_sent = 0;
    for (int domain = 0; domain < 3; domain++)
      scan_output_changes[domain] = 0;
    @(negedge scan_clk);
    scan_clock_manual = 1;
    #1.0;
    test_mode = 1'b1;
    #20.0;

    // reset every domain, then release the ring and buffer domains
    fabric_rst_n = 1'b0;
    buffer_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    for (int step = 0; step < 4; step++) begin
      scan_step(1);
      check_credits(4'h0, "fabric domain in reset");
      if (pm_wr_valid !== 1'b0 || dq_valid !== 1'b0)
        fail($sformatf("pm_wr_valid %b and dq_valid %b while the buffer domain is in reset in capture",
                       pm_wr_valid, dq_valid));
    end
    buffer_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_steps(4, 1);

    // read a buffer register: the ring on scan_clk, the buffer domain on its capture pulses
    scan_read(REG_CLASS_ENABLE, 32'h0000_00FF, 0, "capture");

    // Reset the ring alone with the buffer domain stopped. That domain still owes the
    // acknowledge of the reset's restart, and the next request must wait for it.
    ring_rst_n = 1'b0;
    scan_step(0);
    ring_rst_n = 1'b1;
    scan_read(REG_FREE_COUNT, POINTERS, 4, "first read after a ring reset in capture");
    scan_read(REG_FREE_MIN, POINTERS, 0, "FREE_MIN after the reset in capture");

    // end the fabric reset: SKID_DEPTH credits, one in each of the first capture pulses
    fabric_rst_n = 1'b1;
    for (int capture = 1; capture <= SKID_DEPTH / 2 + 1; capture++) begin
      scan_step(1);
      check_credits(2 * capture <= SKID_DEPTH ? 4'hF : 4'h0,
                    $sformatf("capture %0d after the fabric reset", capture));
    end
    phase("credits on every lane in exactly the first SKID_DEPTH capture pulses");

    // send two beats on every lane in each capture, one cell of class 1 each time
    for (int lane = 0; lane < LANES; lane++) begin
      lane_valid[lane] = 1'b1;
      lane_data[lane] = beat_data(lane, MAX_CELLS - 1, 1'b0);
      lane_hdr[lane] = make_header(1, 64, 1'b1, 1'b1, 5'd0);
    end
    scan_steps(SKID_DEPTH / 2, 1);
    for (int lane = 0; lane < LANES; lane++)
      lane_valid[lane] = 1'b0;
    scan_steps(8, 1);
    for (int lane = 0; lane < LANES; lane++)
      scan_read(REG_LANE_BEATS + 8'(lane), 2 * (SKID_DEPTH / 2), 0, "beats sent in capture");
    scan_read(REG_FREE_COUNT, POINTERS - 1, 0, "one cell waits in the drain for a slot grant");
    scan_read(REG_FREE_MIN, POINTERS - 1, 0, "FREE_MIN with one pointer taken in capture");

    // Shift with a fabric reset ending in it. The RTL runs its logic on scan_clk here, and a
    // stitched netlist shifts its chains, so only the edges of the outputs are checked.
    phase("test modes: shift");
    scan_en = 1'b1;
    fabric_rst_n = 1'b0;
    scan_steps(2, 0);
    fabric_rst_n = 1'b1;
    scan_steps(SKID_DEPTH + 2, 0);

    // leave shift, which gives the fast domains their two capture pulses
    scan_en = 1'b0;
    scan_en_fall_time = $realtime;
    #20.0;
    phase($sformatf("outputs changed %0d times in the fabric domain, %0d in the buffer domain and %0d in the ring domain, each on its clock",
                    scan_output_changes[DOMAIN_FABRIC], scan_output_changes[DOMAIN_BUFFER],
                    scan_output_changes[DOMAIN_RING]));
  endtask

  // run control

  initial begin
    error_count = 0;
    first_error = "";
    run_done = 0;
    fabric_cycle = 0;
    buffer_cycle = 0;
    ring_cycle = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (int stream = 0; stream < 8; stream++)
      random_state[stream] = 32'h1234_5678 ^ (32'(seed) * 32'h9E37_79B9) ^ (32'(stream + 1) * 32'h85EB_CA6B);
    for (int stream = 0; stream < 8; stream++)
      void'(random_word(stream));

    model_init();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_valid[lane] = 1'b0;
      lane_data[lane] = '0;
      lane_hdr[lane] = '0;
      lane_cells_left[lane] = 0;
      lane_send_percent[lane] = 100;
      lane_gap_percent[lane] = 0;
      lane_open[lane] = 0;
      lane_sequence[lane] = 0;
      packet_left[lane] = 0;
      packet_class[lane] = 0;
      cycles_after_fabric_reset[lane] = 0;
      first_beat_after_reset[lane] = 0;
      last_credit_cycle[lane] = 0;
    end
    lane_idle_junk = 0;
    lane_reset_junk = 0;
    class_mode = CLASS_RANDOM;
    class_mask = 8'hFF;
    bias_class = 0;
    bias_percent = 0;
    size_mode = SIZE_PACKET;
    packet_max = 8;
    check_reset_credits = 1;
    junk_sequence = 0;
    beats_sent_total = 0;

    pm_slot_grant = 1'b0;
    dq_ready = 1'b0;
    rel_valid = 1'b0;
    rel_ptr = '0;
    grant_mode = GRANT_ALTERNATE;
    grant_percent = 50;
    grant_last = 0;
    ready_mode = READY_HIGH;
    ready_percent = 50;
    ready_run = 0;
    ready_state = 0;
    ready_high_cycles = 0;
    release_delay_min = 20;
    release_delay_max = 100;
    release_percent = 100;
    release_hold = 0;
    release_burst = 0;
    bursting = 0;
    burst_left = 0;
    next_burst_cycle = 0;
    release_now_count = 0;
    extra_release_pointer = -1;
    grant_once = 0;
    mac_pointer.delete();
    mac_due.delete();
    late_pointer.delete();
    late_release_count = 0;
    release_in_last_reset_cycle = 0;
    buffer_reset_junk = 0;
    cycles_after_buffer_reset = 0;
    recent_release.delete();
    lost_pointer.delete();
    longest_release_burst = 0;
    release_run = 0;
    check_pm_service = 0;
    check_dq_service = 0;
    service_hold_until = 0;
    dq_idle = 0;
    dq_pending = 0;
    dq_pending_ptr = '0;
    dq_pending_hdr = '0;
    settings_pending = 0;
    for (int class_id = 0; class_id < CLASSES; class_id++)
      disable_grace[class_id] = 0;
    pm_writes = 0;
    dq_accepts = 0;
    reset_run_statistics();
    last_pm_write_cycle = 0;
    last_dq_cycle = 0;
    pm_write_time.delete();
    dq_accept_time.delete();
    record_times = 0;

    ring_in_valid = 1'b0;
    ring_in_kind = '0;
    ring_in_addr = '0;
    ring_in_data = '0;
    ring_request_pending = 0;
    ring_request_sent = 0;
    ring_request_now = 0;
    ring_request_cycle = 0;
    ring_request_kind = KIND_READ;
    ring_request_addr = '0;
    ring_request_data = '0;
    ring_response_ready = 0;
    ring_response_lost = 0;
    ring_response_data = '0;
    ring_pass_percent = 25;
    ring_second_request = 0;
    ring_second_passed = 0;
    ring_reset_junk = 0;
    ring_pass_in_last_reset_cycle = 0;
    node_busy = 0;
    previous_valid = 0;
    previous_kind = '0;
    previous_addr = '0;
    previous_data = '0;
    ring_passed = 0;
    ring_wait = 0;
    cycles_after_ring_reset = 0;
    response_waits_for_slot = 0;
    takeoff_cycle = 0;
    response_late = 0;

    case (test_name)
      "workload": watchdog_ns = 40000.0;
      "random": watchdog_ns = 60000.0;
      "ecc": watchdog_ns = 60000.0;
      default: watchdog_ns = 50000.0;
    endcase

    $display("%s %s: seed %0d, buffer_clk period %0.3f ns", stamp(), test_name, seed, buffer_period);
    reset_all();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "queue_corners": test_queue_corners();
      "drr": test_drr();
      "fabric_reset": test_fabric_reset();
      "buffer_reset": test_buffer_reset();
      "ring_reset": begin
        test_ring_reset();
        test_scan_modes();
      end
      "full_buffer": test_full_buffer();
      "pointers": test_pointers();
      "ecc": test_ecc();
      "ring_regs": test_ring_regs();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_request = 1;
  end

  // watchdog
  initial begin
    #(1.0);
    while ($realtime < watchdog_ns)
      #(100.0);
    fail($sformatf("watchdog: the run did not finish within %0.0f ns", watchdog_ns));
    finish_request = 1;
  end

endmodule
