// Free pointer list

module oq_free_list (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         write_cycle,

  // releases from the egress MAC
  input  logic         rel_valid,
  input  logic [10:0]  rel_ptr,

  // free pointer to the drain
  output logic         alloc_valid,
  output logic [10:0]  alloc_pointer,
  input  logic         alloc_take,

  // error injection setting
  input  logic         inject_arm,
  input  logic         inject_target,
  input  logic [38:0]  inject_mask,
  output logic         free_inject_taken,

  // events and status
  output logic         free_ecc_single,
  output logic         free_ecc_double,
  output logic         dropped_release_pulse,
  output logic [11:0]  free_count
);

  // register the release port
  logic        release_valid_q;
  logic [10:0] release_pointer_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid_q <= 1'b0;
    end else begin
      release_valid_q <= rel_valid;
    end
  end

  always_ff @(posedge clk) begin
    release_pointer_q <= rel_ptr;
  end

  // drop a release that would free more than 2048 pointers
  logic [11:0] free_count_q;
  logic        accept;
  logic        dropped_q;

  assign accept = release_valid_q && !free_count_q[11];

  always_ff @(posedge clk) begin
    if (rst) begin
      dropped_q <= 1'b0;
    end else begin
      dropped_q <= release_valid_q && free_count_q[11];
    end
  end

  assign dropped_release_pulse = dropped_q;

  // declare the state shared by the stages
  logic [11:0] never_used_q;
  logic        exhausted;
  logic [11:0] word_count_q;
  logic        read_arrive_q;
  logic        raw_valid_q;
  logic        word_ready_q;
  logic        word_drop_q;
  logic [2:0]  prefetch_count_q;
  logic [3:0]  staging_count_q;
  logic [10:0] staging_q [8];

  assign exhausted = never_used_q[11];

  // choose this cycle's moves
  logic       write_pair;
  logic       move_single;
  logic       read_start;
  logic       push_never;
  logic [1:0] staging_pop;
  logic       prefetch_open;
  logic       prefetch_low;
  logic       memory_empty;
  logic       reads_idle;

  assign prefetch_open = (prefetch_count_q != 3'd4);
  assign prefetch_low = raw_valid_q ? (prefetch_count_q == 3'd0) : (prefetch_count_q <= 3'd2);
  assign memory_empty = (word_count_q == 12'd0);
  assign reads_idle = !read_arrive_q && !raw_valid_q && !word_ready_q;
  assign write_pair = !write_cycle && (staging_count_q >= 4'd2);
  assign read_start = write_cycle && exhausted && !memory_empty && prefetch_low;
  assign push_never = !exhausted && prefetch_open;

  // A lone staged pointer goes straight to the prefetch once the memory is empty, because
  // memory words always hold a pair and a double error then drops exactly two pointers.
  assign move_single = exhausted && prefetch_open && (staging_count_q == 4'd1) && memory_empty && reads_idle;

  assign staging_pop = write_pair ? 2'd2 : (move_single ? 2'd1 : 2'd0);

  // shift the staging queue
  logic [3:0] staging_base;

  assign staging_base = staging_count_q - {2'd0, staging_pop};

  for (genvar i = 0; i < 8; i++) begin : g_staging
    logic [10:0] after_one;
    logic [10:0] after_two;

    if (i < 7) begin : g_one
      assign after_one = staging_q[i + 1];
    end else begin : g_one_last
      assign after_one = staging_q[i];
    end

    if (i < 6) begin : g_two
      assign after_two = staging_q[i + 2];
    end else begin : g_two_last
      assign after_two = staging_q[i];
    end

    always_ff @(posedge clk) begin
      if (accept && (staging_base == 4'(i))) begin
        staging_q[i] <= release_pointer_q;
      end else if (staging_pop == 2'd2) begin
        staging_q[i] <= after_two;
      end else if (staging_pop == 2'd1) begin
        staging_q[i] <= after_one;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      staging_count_q <= 4'd0;
    end else begin
      staging_count_q <= staging_base + {3'd0, accept};
    end
  end

  // write pairs in read cycles, read words in write cycles
  logic [10:0] read_address_q;
  logic [10:0] write_address_q;
  logic [38:0] free_code;
  logic [38:0] free_write_data;
  logic [38:0] free_read_data;
  logic        inject_free;

  oq_ecc_encode u_free_encode (
    .data ({8'd0, 1'b1, staging_q[1], 1'b1, staging_q[0]}),
    .code (free_code)
  );

  assign free_write_data = inject_free ? free_code ^ inject_mask : free_code;

  oq_sram_2048x39 u_free_ram (
    .clk        (clk),
    .enable     (write_pair || read_start),
    .write      (!write_cycle),
    .address    (write_cycle ? read_address_q : write_address_q),
    .write_data (free_write_data),
    .read_data  (free_read_data),
    .test_enable (test_enable)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      read_address_q <= 11'd0;
      write_address_q <= 11'd0;
      word_count_q <= 12'd0;
    end else begin
      read_address_q <= read_address_q + {10'd0, read_start};
      write_address_q <= write_address_q + {10'd0, write_pair};
      if (write_pair) begin
        word_count_q <= word_count_q + 12'd1;
      end else if (read_start) begin
        word_count_q <= word_count_q - 12'd1;
      end
    end
  end

  // register the word read back, then decode it
  logic [38:0] raw_q;

  always_ff @(posedge clk) begin
    if (read_arrive_q) begin
      raw_q <= free_read_data;
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] word_payload;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        word_single;
  logic        word_double;
  logic [21:0] word_pointers_q;
  logic        single_q;
  logic        double_q;
  logic        single_pulse_q;
  logic        double_pulse_q;

  oq_ecc_decode u_free_decode (
    .code         (raw_q),
    .data         (word_payload),
    .single_error (word_single),
    .double_error (word_double)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      read_arrive_q <= 1'b0;
      raw_valid_q <= 1'b0;
      word_ready_q <= 1'b0;
      word_drop_q <= 1'b0;
      single_q <= 1'b0;
      double_q <= 1'b0;
      single_pulse_q <= 1'b0;
      double_pulse_q <= 1'b0;
    end else begin
      read_arrive_q <= read_start;
      raw_valid_q <= read_arrive_q;
      word_ready_q <= raw_valid_q && !word_double;
      word_drop_q <= raw_valid_q && word_double;
      single_q <= raw_valid_q && word_single;
      double_q <= raw_valid_q && word_double;
      single_pulse_q <= single_q;
      double_pulse_q <= double_q;
    end
  end

  always_ff @(posedge clk) begin
    if (raw_valid_q) begin
      word_pointers_q <= {word_payload[22:12], word_payload[10:0]};
    end
  end

  // Report errors in write cycles, because the link memory reports its own in read cycles
  // and both share the counters.
  assign free_ecc_single = single_pulse_q;
  assign free_ecc_double = double_pulse_q;

  // count never-used pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      never_used_q <= 12'd0;
    end else if (push_never) begin
      never_used_q <= never_used_q + 12'd1;
    end
  end

  // fill the prefetch register
  logic [10:0] prefetch_q [4];
  logic [2:0]  prefetch_base;
  logic [1:0]  push_count;
  logic [10:0] push_first;

  assign prefetch_base = prefetch_count_q - {2'd0, alloc_take};
  assign push_count = word_ready_q ? 2'd2 : ((push_never || move_single) ? 2'd1 : 2'd0);
  assign push_first = word_ready_q ? word_pointers_q[10:0] : (push_never ? never_used_q[10:0] : staging_q[0]);

  for (genvar i = 0; i < 4; i++) begin : g_prefetch
    logic [10:0] after_take;

    if (i < 3) begin : g_next
      assign after_take = prefetch_q[i + 1];
    end else begin : g_next_last
      assign after_take = prefetch_q[i];
    end

    always_ff @(posedge clk) begin
      if ((push_count != 2'd0) && (prefetch_base == 3'(i))) begin
        prefetch_q[i] <= push_first;
      end else if ((push_count == 2'd2) && (prefetch_base + 3'd1 == 3'(i))) begin
        prefetch_q[i] <= word_pointers_q[21:11];
      end else if (alloc_take) begin
        prefetch_q[i] <= after_take;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch_count_q <= 3'd0;
    end else begin
      prefetch_count_q <= prefetch_base + {1'b0, push_count};
    end
  end

  assign alloc_valid = (prefetch_count_q != 3'd0);
  assign alloc_pointer = prefetch_q[0];

  // count free pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      free_count_q <= 12'd2048;
    end else begin
      free_count_q <= free_count_q + {11'd0, accept} - {11'd0, alloc_take} - (word_drop_q ? 12'd2 : 12'd0);
    end
  end

  assign free_count = free_count_q;

  // Inject errors into the next free memory write. The register bank sees the pulse in the
  // cycle of the injection, so a write to ERROR_INJECT in that same cycle wins and keeps its arm.
  assign inject_free = inject_arm && inject_target && write_pair;
  assign free_inject_taken = inject_free;

  // Note the first reset
  // The checks below wait for it, because a random power-up state can break them before
  // it. They take the flag's sampled value, as they do for what they judge, since disable
  // iff would read its value after the edge. Only the checks read the flag, so synthesis
  // leaves it out.
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_applied <= 1'b1;
    end
  end

  // check the protocol
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !$sampled(reset_applied)) alloc_take |-> alloc_valid);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !$sampled(reset_applied)) !(accept && staging_base == 4'd8));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !$sampled(reset_applied)) {1'b0, prefetch_base} + {2'd0, push_count} <= 4'd4);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !$sampled(reset_applied)) free_count_q <= 12'd2048);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !$sampled(reset_applied)) raw_valid_q && !word_double |-> word_payload[23] && word_payload[11]);

endmodule
