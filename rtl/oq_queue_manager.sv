// Class queue manager

module oq_queue_manager (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  // phase, high in write cycles
  output logic         write_cycle,

  // enqueue request from the drain
  input  logic         enqueue_valid,
  input  logic [10:0]  enqueue_pointer,
  input  logic [15:0]  enqueue_header,

  // dequeue grant from the scheduler, one-hot, write cycles only
  input  logic [7:0]   grant,

  // class heads to the scheduler
  output logic [87:0]  head_pointer,
  output logic [127:0] head_header,
  output logic [7:0]   class_nonempty,
  output logic [7:0]   stopped_classes,

  // error injection setting
  input  logic         inject_arm,
  input  logic         inject_target,
  input  logic [38:0]  inject_mask,
  output logic         inject_taken,

  // free memory events from the free list
  input  logic         free_ecc_single,
  input  logic         free_ecc_double,
  input  logic         free_inject_taken,

  // events and status
  output logic         enqueue_pulse,
  output logic [2:0]   enqueue_class,
  output logic         ecc_single_pulse,
  output logic         ecc_double_pulse,
  output logic         double_error_seen,
  input  logic         double_seen_clear,
  output logic [95:0]  queue_length
);

  // alternate write and read cycles
  logic phase_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_write <= 1'b1;
    end else begin
      phase_write <= !phase_write;
    end
  end

  assign write_cycle = phase_write;

  // hold an enqueue that arrives in a read cycle
  logic        pending_valid;
  logic [10:0] pending_pointer;
  logic [15:0] pending_header;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= enqueue_valid && !phase_write;
    end
  end

  always_ff @(posedge clk) begin
    if (enqueue_valid && !phase_write) begin
      pending_pointer <= enqueue_pointer;
      pending_header <= enqueue_header;
    end
  end

  // pick this write cycle's enqueue
  logic        enqueue_now;
  logic [10:0] new_pointer;
  logic [15:0] new_header;
  logic [2:0]  new_class;

  assign enqueue_now = phase_write && (enqueue_valid || pending_valid);
  assign new_pointer = pending_valid ? pending_pointer : enqueue_pointer;
  assign new_header = pending_valid ? pending_header : enqueue_header;
  assign new_class = new_header[2:0];

  // declare the class registers
  logic [10:0] head_pointer_q   [8];
  logic [15:0] head_header_q    [8];
  logic [10:0] second_pointer_q [8];
  logic [15:0] second_header_q  [8];
  logic [10:0] tail_pointer_q   [8];
  logic [11:0] count_q          [8];
  logic [7:0]  nonempty_q;
  logic [7:0]  stopped_q;

  // track the refill read
  logic        refill_read_q;
  logic        refill_arrive_q;
  logic [2:0]  refill_class_q;
  logic [10:0] refill_address_q;

  // write link words in write cycles, read refills in read cycles
  logic        link_enable;
  logic        link_write_now;
  logic [10:0] link_address;
  logic [38:0] link_code;
  logic [38:0] link_write_data;
  logic [38:0] link_read_data;
  logic        inject_link;

  assign link_write_now = enqueue_now && nonempty_q[new_class];
  assign link_enable = phase_write ? link_write_now : refill_read_q;
  assign link_address = phase_write ? tail_pointer_q[new_class] : refill_address_q;

  oq_ecc_encode u_link_encode (
    .data ({5'd0, new_header, new_pointer}),
    .code (link_code)
  );

  assign link_write_data = inject_link ? link_code ^ inject_mask : link_code;

  oq_sram_2048x39 u_link_ram (
    .clk        (clk),
    .enable     (link_enable),
    .write      (phase_write),
    .address    (link_address),
    .write_data (link_write_data),
    .read_data  (link_read_data),
    .test_enable (test_enable)
  );

  // decode the refill word
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] refill_payload;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        link_single;
  logic        link_double;
  logic [10:0] refill_pointer;
  logic [15:0] refill_header;

  oq_ecc_decode u_link_decode (
    .code         (link_read_data),
    .data         (refill_payload),
    .single_error (link_single),
    .double_error (link_double)
  );

  assign refill_pointer = refill_payload[10:0];
  assign refill_header = refill_payload[26:11];

  // decode this cycle's events per class
  logic [7:0] class_dequeue;
  logic [7:0] class_enqueue;
  logic [7:0] class_refill;
  logic [7:0] class_one;
  logic [7:0] class_two;
  logic [7:0] class_many;
  logic [7:0] refill_start;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      class_dequeue[c] = grant[c];
      class_enqueue[c] = enqueue_now && (new_class == 3'(c));
      // ignore refills of a stopped class, whose read address came from a broken word
      class_refill[c] = refill_arrive_q && (refill_class_q == 3'(c)) && !stopped_q[c];
      class_one[c] = (count_q[c] == 12'd1);
      class_two[c] = (count_q[c] == 12'd2);
      class_many[c] = nonempty_q[c] && !class_one[c] && !class_two[c];
      refill_start[c] = class_dequeue[c] && class_many[c];
    end
  end

  // An enqueue into a class that holds fewer than two cells after this cycle's dequeue goes
  // straight into the head or second register. A refill that arrives in the cycle of the
  // class's next move goes straight into the head.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (class_dequeue[c]) begin
        if (class_one[c]) begin
          if (class_enqueue[c]) begin
            head_pointer_q[c] <= new_pointer;
            head_header_q[c] <= new_header;
          end
        end else if (class_refill[c]) begin
          head_pointer_q[c] <= refill_pointer;
          head_header_q[c] <= refill_header;
        end else begin
          head_pointer_q[c] <= second_pointer_q[c];
          head_header_q[c] <= second_header_q[c];
        end
      end else if (class_enqueue[c] && !nonempty_q[c]) begin
        head_pointer_q[c] <= new_pointer;
        head_header_q[c] <= new_header;
      end

      if (class_refill[c] && !class_dequeue[c]) begin
        second_pointer_q[c] <= refill_pointer;
        second_header_q[c] <= refill_header;
      end else if (class_enqueue[c] && (class_dequeue[c] ? class_two[c] : class_one[c])) begin
        second_pointer_q[c] <= new_pointer;
        second_header_q[c] <= new_header;
      end

      if (class_enqueue[c]) begin
        tail_pointer_q[c] <= new_pointer;
      end
    end
  end

  // count cells and stop classes with a broken list
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < 8; c++) begin
        count_q[c] <= 12'd0;
      end
      nonempty_q <= 8'd0;
      stopped_q <= 8'd0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (class_enqueue[c] && !class_dequeue[c]) begin
          count_q[c] <= count_q[c] + 12'd1;
        end else if (class_dequeue[c] && !class_enqueue[c]) begin
          count_q[c] <= count_q[c] - 12'd1;
        end
        nonempty_q[c] <= class_enqueue[c] || (class_dequeue[c] ? !class_one[c] : nonempty_q[c]);
        stopped_q[c] <= stopped_q[c] || (class_refill[c] && link_double);
      end
    end
  end

  // Read the link word of the cell that moved up only when two or more cells remain without
  // this cycle's enqueue, so that the stale link word of a tail is never read.
  logic [10:0] granted_second;
  logic        refill_bypass;
  logic        refill_used;

  always_comb begin
    granted_second = 11'd0;
    for (int c = 0; c < 8; c++) begin
      granted_second = granted_second | (second_pointer_q[c] & {11{grant[c]}});
    end
  end

  assign refill_bypass = |(grant & class_refill);
  assign refill_used = |class_refill;

  always_ff @(posedge clk) begin
    if (rst) begin
      refill_read_q <= 1'b0;
      refill_arrive_q <= 1'b0;
    end else begin
      refill_read_q <= |refill_start;
      refill_arrive_q <= refill_read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (|refill_start) begin
      refill_address_q <= refill_bypass ? refill_pointer : granted_second;
      for (int c = 0; c < 8; c++) begin
        if (grant[c]) begin
          refill_class_q <= 3'(c);
        end
      end
    end
  end

  // Inject errors into the next link write. The register bank sees the pulse in the cycle of
  // the injection, so a write to ERROR_INJECT in that same cycle wins and keeps its arm.
  assign inject_link = inject_arm && !inject_target && link_write_now;
  assign inject_taken = inject_link || free_inject_taken;

  // merge the error events of both memories
  logic link_single_q;
  logic link_double_q;
  logic double_seen_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_single_q <= 1'b0;
      link_double_q <= 1'b0;
      double_seen_q <= 1'b0;
    end else begin
      link_single_q <= refill_used && link_single;
      link_double_q <= refill_used && link_double;
      double_seen_q <= (double_seen_q && !double_seen_clear) || ecc_double_pulse;
    end
  end

  assign ecc_single_pulse = link_single_q || free_ecc_single;
  assign ecc_double_pulse = link_double_q || free_ecc_double;
  assign double_error_seen = double_seen_q;

  // report enqueues
  logic       enqueue_pulse_q;
  logic [2:0] enqueue_class_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      enqueue_pulse_q <= 1'b0;
    end else begin
      enqueue_pulse_q <= enqueue_now;
    end
  end

  always_ff @(posedge clk) begin
    enqueue_class_q <= new_class;
  end

  assign enqueue_pulse = enqueue_pulse_q;
  assign enqueue_class = enqueue_class_q;

  // flatten the class state
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      head_pointer[11*c +: 11] = head_pointer_q[c];
      head_header[16*c +: 16] = head_header_q[c];
      queue_length[12*c +: 12] = count_q[c];
    end
  end

  assign class_nonempty = nonempty_q;
  assign stopped_classes = stopped_q;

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
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !$sampled(reset_applied)) $onehot0(grant));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !$sampled(reset_applied)) (grant != 8'd0) |-> phase_write);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !$sampled(reset_applied)) (grant & ~nonempty_q) == 8'd0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !$sampled(reset_applied)) !(enqueue_valid && pending_valid));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !$sampled(reset_applied)) !(link_single_q && free_ecc_single));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !$sampled(reset_applied)) !(link_double_q && free_ecc_double));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !$sampled(reset_applied)) !(inject_link && free_inject_taken));

endmodule
