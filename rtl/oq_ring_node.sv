// Register ring node

module oq_ring_node #(
  parameter logic [7:0] RING_NODE_ID = 8'h10
) (
  // Ring domain
  input  logic         ring_clock,
  input  logic         ring_rst,
  input  logic         ring_in_valid,
  input  logic [1:0]   ring_in_kind,
  input  logic [15:0]  ring_in_addr,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [1:0]   ring_out_kind,
  output logic [15:0]  ring_out_addr,
  output logic [31:0]  ring_out_data,

  // Buffer domain
  input  logic         buffer_clock,
  input  logic         buffer_rst,
  output logic [127:0] quantum,
  output logic [7:0]   class_enable,
  output logic         inject_arm,
  output logic         inject_target,
  output logic [38:0]  inject_mask,
  input  logic         inject_taken,
  input  logic         enqueue_pulse,
  input  logic [2:0]   enqueue_class,
  input  logic         dequeue_pulse,
  input  logic [2:0]   dequeue_class,
  input  logic         ecc_single_pulse,
  input  logic         ecc_double_pulse,
  input  logic         dropped_cell_pulse,
  input  logic         dropped_front_valid,
  input  logic [6:0]   dropped_front_count,
  input  logic         dropped_release_pulse,
  input  logic [95:0]  queue_length,
  input  logic [11:0]  free_count,
  input  logic         double_error_seen,
  input  logic [7:0]   stopped_classes,
  output logic         double_seen_clear,

  // Fabric domain
  input  logic         fabric_clock,
  input  logic         fabric_rst,
  input  logic [3:0]   lane_beat
);

  localparam logic [1:0] KIND_READ_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_WRITE_ACKNOWLEDGE = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    PENDING,
    WAITING,
    READY
  } node_state_t;

  node_state_t state;
  logic        take_off;
  logic        launch;
  logic        done;
  logic        send;
  logic        handshake_idle;
  logic        pending_fabric;
  logic        buffer_reset_synced;
  logic        fabric_reset_synced;
  logic        target_in_reset;
  logic [15:0] pending_addr;
  logic        pending_write;
  logic [31:0] pending_data;
  logic        held_write;
  logic [7:0]  held_offset;
  logic [16:0] held_data;
  logic        buffer_request_toggle;
  logic        fabric_request_toggle;
  logic        buffer_acknowledge_toggle;
  logic        fabric_acknowledge_toggle;
  logic        buffer_acknowledge_synced;
  logic        fabric_acknowledge_synced;
  logic [31:0] buffer_read_data;
  logic [31:0] fabric_read_data;
  logic [31:0] response_data;

  // Decode the ring slot
  assign take_off = state == IDLE && ring_in_valid && !ring_in_kind[1] && ring_in_addr[15:8] == RING_NODE_ID;
  assign send = state == READY && !ring_in_valid;

  // Pick the target domain
  assign pending_fabric = pending_addr[7:2] == 6'b001000;

  // Bring the acknowledges into the ring domain
  // These synchronizers are never reset, so that after a ring reset the node waits
  // for a handshake still in flight instead of taking it as finished.
  oq_sync #(
    .WIDTH (1)
  ) u_buffer_acknowledge_sync (
    .clock (ring_clock),
    .reset (1'b0),
    .d     (buffer_acknowledge_toggle),
    .q     (buffer_acknowledge_synced)
  );

  oq_sync #(
    .WIDTH (1)
  ) u_fabric_acknowledge_sync (
    .clock (ring_clock),
    .reset (1'b0),
    .d     (fabric_acknowledge_toggle),
    .q     (fabric_acknowledge_synced)
  );

  // Bring the target domains' resets into the ring domain
  oq_sync #(
    .WIDTH (1)
  ) u_buffer_reset_sync (
    .clock (ring_clock),
    .reset (1'b0),
    .d     (buffer_rst),
    .q     (buffer_reset_synced)
  );

  oq_sync #(
    .WIDTH (1)
  ) u_fabric_reset_sync (
    .clock (ring_clock),
    .reset (1'b0),
    .d     (fabric_rst),
    .q     (fabric_reset_synced)
  );

  // Launch a request only while its target domain is out of reset
  // A domain in reset accepts no transfer, so a request taken off the ring then waits
  // in PENDING until the domain leaves reset, and the access is made once after that.
  assign target_in_reset = pending_fabric ? fabric_reset_synced : buffer_reset_synced;
  assign handshake_idle = buffer_acknowledge_synced == buffer_request_toggle && fabric_acknowledge_synced == fabric_request_toggle;
  assign launch = state == PENDING && handshake_idle && !target_in_reset;
  assign done = state == WAITING && handshake_idle;

  // Step the request through the node
  always_ff @(posedge ring_clock) begin
    if (ring_rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:    if (take_off) state <= PENDING;
        PENDING: if (launch) state <= WAITING;
        WAITING: if (done) state <= READY;
        READY:   if (send) state <= IDLE;
        default: state <= IDLE;
      endcase
    end
  end

  // Keep the request for the response
  always_ff @(posedge ring_clock) begin
    if (take_off) begin
      pending_addr <= ring_in_addr;
      pending_write <= ring_in_kind[0];
      pending_data <= ring_in_data;
    end
  end

  // Hold the request for the target domain
  // A ring reset clears only the write bit, and leaves offset and data alone. A
  // handshake cut by the reset then finishes as the request or as a read, never as
  // a write of a half-changed offset.
  always_ff @(posedge ring_clock) begin
    if (ring_rst) begin
      held_write <= 1'b0;
    end else if (launch) begin
      held_write <= pending_write;
    end
  end

  always_ff @(posedge ring_clock) begin
    if (launch) begin
      held_offset <= pending_addr[7:0];
      held_data <= pending_data[16:0];
    end
  end

  // Toggle the request of the target domain
  always_ff @(posedge ring_clock) begin
    if (ring_rst) begin
      buffer_request_toggle <= 1'b0;
      fabric_request_toggle <= 1'b0;
    end else if (launch) begin
      buffer_request_toggle <= buffer_request_toggle ^ !pending_fabric;
      fabric_request_toggle <= fabric_request_toggle ^ pending_fabric;
    end
  end

  // Take the answer once the target domain has acknowledged
  always_ff @(posedge ring_clock) begin
    if (done) begin
      if (pending_write) begin
        response_data <= pending_data;
      end else if (pending_fabric) begin
        response_data <= fabric_read_data;
      end else begin
        response_data <= buffer_read_data;
      end
    end
  end

  // Drive the ring output register
  always_ff @(posedge ring_clock) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_kind <= '0;
      ring_out_addr <= '0;
      ring_out_data <= '0;
    end else if (send) begin
      ring_out_valid <= 1'b1;
      ring_out_kind <= pending_write ? KIND_WRITE_ACKNOWLEDGE : KIND_READ_RESPONSE;
      ring_out_addr <= pending_addr;
      ring_out_data <= response_data;
    end else begin
      ring_out_valid <= ring_in_valid && !take_off;
      ring_out_kind <= ring_in_kind;
      ring_out_addr <= ring_in_addr;
      ring_out_data <= ring_in_data;
    end
  end

  // Serve the buffer-domain registers
  oq_buffer_registers u_buffer_registers (
    .clock                 (buffer_clock),
    .rst                   (buffer_rst),
    .request_toggle        (buffer_request_toggle),
    .request_write         (held_write),
    .request_offset        (held_offset),
    .request_data          (held_data),
    .acknowledge_toggle    (buffer_acknowledge_toggle),
    .read_data             (buffer_read_data),
    .quantum               (quantum),
    .class_enable          (class_enable),
    .inject_arm            (inject_arm),
    .inject_target         (inject_target),
    .inject_mask           (inject_mask),
    .inject_taken          (inject_taken),
    .enqueue_pulse         (enqueue_pulse),
    .enqueue_class         (enqueue_class),
    .dequeue_pulse         (dequeue_pulse),
    .dequeue_class         (dequeue_class),
    .ecc_single_pulse      (ecc_single_pulse),
    .ecc_double_pulse      (ecc_double_pulse),
    .dropped_cell_pulse    (dropped_cell_pulse),
    .dropped_front_valid   (dropped_front_valid),
    .dropped_front_count   (dropped_front_count),
    .dropped_release_pulse (dropped_release_pulse),
    .queue_length          (queue_length),
    .free_count            (free_count),
    .double_error_seen     (double_error_seen),
    .stopped_classes       (stopped_classes),
    .double_seen_clear     (double_seen_clear)
  );

  // Serve the fabric-domain registers
  oq_fabric_registers u_fabric_registers (
    .clock              (fabric_clock),
    .rst                (fabric_rst),
    .request_toggle     (fabric_request_toggle),
    .request_lane       (held_offset[1:0]),
    .acknowledge_toggle (fabric_acknowledge_toggle),
    .read_data          (fabric_read_data),
    .lane_beat          (lane_beat)
  );

endmodule
