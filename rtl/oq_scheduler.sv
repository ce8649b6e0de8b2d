// Deficit round-robin scheduler

module oq_scheduler (
  input  logic         clk,
  input  logic         rst,
  input  logic         write_cycle,

  // settings
  input  logic [127:0] quantum,
  input  logic [7:0]   class_enable,

  // class state from the queue manager
  input  logic [7:0]   class_nonempty,
  input  logic [7:0]   stopped_classes,
  input  logic [87:0]  head_pointer,
  input  logic [127:0] head_header,

  // dequeue grant to the queue manager, one-hot
  output logic [7:0]   grant,

  // descriptor port
  output logic         dq_valid,
  output logic [10:0]  dq_ptr,
  output logic [15:0]  dq_hdr,
  input  logic         dq_ready,

  // events
  output logic         dequeue_pulse,
  output logic [2:0]   dequeue_class
);

  // unpack the class state
  logic [7:0]  active;
  logic [5:0]  head_length [8];
  logic [15:0] class_quantum [8];

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      active[c] = class_enable[c] && !stopped_classes[c];
      head_length[c] = head_header[16*c + 3 +: 6];
      class_quantum[c] = quantum[16*c +: 16];
    end
  end

  // find eligible classes in read cycles
  logic [16:0] deficit_q [8];
  logic [7:0]  covered;
  logic [7:0]  eligible_now;
  logic        add_quanta;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      covered[c] = (deficit_q[c][16:6] != 11'd0) || (deficit_q[c][5:0] > head_length[c]);
      eligible_now[c] = active[c] && class_nonempty[c] && covered[c];
    end
  end

  assign add_quanta = !write_cycle && (eligible_now == 8'd0);

  // grant in write cycles
  logic [7:0] eligible_q;
  logic [7:0] add_mask_q;
  logic [7:0] at_or_after_q;
  logic [7:0] candidates;
  logic [7:0] upper;
  logic [7:0] pick_from;
  logic       room;

  // Grant from the set registered in the read cycle alone. Masking it again with the write
  // cycle's CLASS_ENABLE would mix two masks when a write lands in between, so a grant and
  // the quanta it rests on follow the mask of the read cycle.
  assign candidates = write_cycle && room ? eligible_q : 8'd0;
  assign upper = candidates & at_or_after_q;
  assign pick_from = (upper != 8'd0) ? upper : candidates;

  // take the lowest candidate bit
  assign grant = pick_from & (~pick_from + 8'd1);

  // Quanta decided in a read cycle are added at the end of the next write cycle, together with
  // the grant's charge, to keep the adders off the eligibility path. No decision reads a deficit
  // in between.
  always_ff @(posedge clk) begin
    if (rst) begin
      eligible_q <= 8'd0;
      add_mask_q <= 8'd0;
      at_or_after_q <= 8'hff;
    end else begin
      if (!write_cycle) begin
        eligible_q <= add_quanta ? active & class_nonempty : eligible_now;
        add_mask_q <= add_quanta ? active & class_nonempty : 8'd0;
      end else begin
        add_mask_q <= 8'd0;
      end
      if (grant != 8'd0) begin
        at_or_after_q <= ~(grant - 8'd1);
      end
    end
  end

  // charge the granted head and add quanta
  logic [16:0] quantum_added [8];
  logic [16:0] deficit_added [8];
  logic [16:0] deficit_charged [8];

  // A deficit stays below 64 + 65,535 because quanta are only added when no class is eligible,
  // so 17 bits cannot overflow. The charge of length + 1 bytes enters as its complement.
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      quantum_added[c] = add_mask_q[c] ? {1'b0, class_quantum[c]} : 17'd0;
      deficit_added[c] = deficit_q[c] + quantum_added[c];
      deficit_charged[c] = deficit_q[c] + quantum_added[c] + {11'h7ff, ~head_length[c]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < 8; c++) begin
        deficit_q[c] <= 17'd0;
      end
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (!class_nonempty[c]) begin
          deficit_q[c] <= 17'd0;
        end else if (grant[c]) begin
          deficit_q[c] <= deficit_charged[c];
        end else begin
          deficit_q[c] <= deficit_added[c];
        end
      end
    end
  end

  // select the granted head
  logic [10:0] new_pointer;
  logic [15:0] new_header;

  always_comb begin
    new_pointer = 11'd0;
    new_header = 16'd0;
    for (int c = 0; c < 8; c++) begin
      new_pointer = new_pointer | (head_pointer[11*c +: 11] & {11{grant[c]}});
      new_header = new_header | (head_header[16*c +: 16] & {16{grant[c]}});
    end
  end

  // hold descriptors in a two-entry skid
  logic        spare_valid_q;
  logic [10:0] spare_pointer_q;
  logic [15:0] spare_header_q;
  logic        dq_valid_q;
  logic [10:0] dq_pointer_q;
  logic [15:0] dq_header_q;
  logic        granted;
  logic        accepted;
  logic        main_free;

  assign room = !spare_valid_q;
  assign granted = (grant != 8'd0);
  assign accepted = dq_valid_q && dq_ready;
  assign main_free = !dq_valid_q || dq_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      dq_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      if (main_free) begin
        dq_valid_q <= spare_valid_q || granted;
        spare_valid_q <= 1'b0;
      end else begin
        spare_valid_q <= spare_valid_q || granted;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (main_free) begin
      if (spare_valid_q) begin
        dq_pointer_q <= spare_pointer_q;
        dq_header_q <= spare_header_q;
      end else begin
        dq_pointer_q <= new_pointer;
        dq_header_q <= new_header;
      end
    end
    if (granted) begin
      spare_pointer_q <= new_pointer;
      spare_header_q <= new_header;
    end
  end

  assign dq_valid = dq_valid_q;
  assign dq_ptr = dq_pointer_q;
  assign dq_hdr = dq_header_q;

  // report accepted descriptors
  logic       dequeue_pulse_q;
  logic [2:0] dequeue_class_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      dequeue_pulse_q <= 1'b0;
    end else begin
      dequeue_pulse_q <= accepted;
    end
  end

  always_ff @(posedge clk) begin
    dequeue_class_q <= dq_header_q[2:0];
  end

  assign dequeue_pulse = dequeue_pulse_q;
  assign dequeue_class = dequeue_class_q;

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
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !$sampled(reset_applied)) (grant & ~class_nonempty) == 8'd0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !$sampled(reset_applied)) (grant & ~$past(active)) == 8'd0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !$sampled(reset_applied)) dq_valid && !dq_ready |=> $stable({dq_ptr, dq_hdr}));

  // The register bank stores a quantum below 64 as 64, so one addition always covers a head.
  for (genvar c = 0; c < 8; c++) begin : g_quantum_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !$sampled(reset_applied)) grant[c] |-> class_quantum[c] >= 16'd64);
  end

endmodule
