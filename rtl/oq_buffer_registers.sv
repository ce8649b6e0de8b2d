// Buffer-domain registers of the ring node

module oq_buffer_registers (
  input  logic         clock,
  input  logic         rst,

  // Held request from the ring domain
  input  logic         request_toggle,
  input  logic         request_write,
  input  logic [7:0]   request_offset,
  input  logic [16:0]  request_data,
  output logic         acknowledge_toggle,
  output logic [31:0]  read_data,

  // Settings
  output logic [127:0] quantum,
  output logic [7:0]   class_enable,
  output logic         inject_arm,
  output logic         inject_target,
  output logic [38:0]  inject_mask,
  input  logic         inject_taken,

  // Events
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

  // Status
  input  logic [95:0]  queue_length,
  input  logic [11:0]  free_count,
  input  logic         double_error_seen,
  input  logic [7:0]   stopped_classes,
  output logic         double_seen_clear
);

  localparam logic [15:0] QUANTUM_RESET = 16'd256;
  localparam logic [15:0] QUANTUM_MINIMUM = 16'd64;

  logic        request_synced;
  logic        access;
  logic        write_access;
  logic [15:0] quantum_written;
  logic [5:0]  inject_bit_a;
  logic [5:0]  inject_bit_b;
  logic        inject_double;
  logic [31:0] enqueued [8];
  logic [31:0] dequeued [8];
  logic [31:0] ecc_single;
  logic [31:0] ecc_double;
  logic [31:0] dropped_cells;
  logic [31:0] dropped_releases;
  logic [31:0] dropped_cells_step;
  logic [11:0] free_min;
  logic        free_min_restart;
  logic        status_write;
  logic        single_seen;
  logic [31:0] register_value;

  // Synchronize the request toggle
  // The synchronizer is never reset, so that a request toggled before or during a
  // buffer reset is seen at once and is not replayed when the reset ends.
  oq_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clock (clock),
    .reset (1'b0),
    .d     (request_toggle),
    .q     (request_synced)
  );

  assign access = request_synced != acknowledge_toggle;
  assign write_access = access && request_write;

  // Answer each request once
  // A request that meets a buffer reset completes without a write and reads 0. The read
  // data changes only together with the acknowledge, because the ring node samples it
  // through a crossing that has no hold check.
  always_ff @(posedge clock) begin
    if (rst) begin
      if (access) begin
        acknowledge_toggle <= request_synced;
        read_data <= '0;
      end
    end else if (access) begin
      acknowledge_toggle <= request_synced;
      read_data <= register_value;
    end
  end

  // Store quanta, raising small values to the minimum
  assign quantum_written = request_data[15:0] < QUANTUM_MINIMUM ? QUANTUM_MINIMUM : request_data[15:0];

  for (genvar c = 0; c < 8; c++) begin : g_quantum
    always_ff @(posedge clock) begin
      if (rst) begin
        quantum[16*c +: 16] <= QUANTUM_RESET;
      end else if (write_access && request_offset == 8'(c)) begin
        quantum[16*c +: 16] <= quantum_written;
      end
    end
  end

  // Store the class enable mask
  always_ff @(posedge clock) begin
    if (rst) begin
      class_enable <= 8'hFF;
    end else if (write_access && request_offset == 8'h08) begin
      class_enable <= request_data[7:0];
    end
  end

  // Store the error injection, and disarm once it is applied
  // A write in the cycle of inject_taken wins, so a new arm is never lost.
  always_ff @(posedge clock) begin
    if (rst) begin
      inject_bit_a <= '0;
      inject_bit_b <= '0;
      inject_double <= 1'b0;
      inject_target <= 1'b0;
      inject_arm <= 1'b0;
    end else if (write_access && request_offset == 8'h09) begin
      inject_bit_a <= request_data[5:0];
      inject_bit_b <= request_data[11:6];
      inject_double <= request_data[12];
      inject_target <= request_data[13];
      inject_arm <= request_data[16];
    end else if (inject_taken) begin
      inject_arm <= 1'b0;
    end
  end

  // Decode the bits to invert
  for (genvar b = 0; b < 39; b++) begin : g_inject_mask
    assign inject_mask[b] = inject_bit_a == 6'(b) || (inject_double && inject_bit_b == 6'(b));
  end

  // Count cells per class
  for (genvar c = 0; c < 8; c++) begin : g_class_counters
    always_ff @(posedge clock) begin
      if (rst) begin
        enqueued[c] <= '0;
      end else if (enqueue_pulse && enqueue_class == 3'(c)) begin
        enqueued[c] <= enqueued[c] + 32'd1;
      end
    end

    always_ff @(posedge clock) begin
      if (rst) begin
        dequeued[c] <= '0;
      end else if (dequeue_pulse && dequeue_class == 3'(c)) begin
        dequeued[c] <= dequeued[c] + 32'd1;
      end
    end
  end

  // Count errors and drops
  always_ff @(posedge clock) begin
    if (rst) begin
      ecc_single <= '0;
    end else if (ecc_single_pulse) begin
      ecc_single <= ecc_single + 32'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (rst) begin
      ecc_double <= '0;
    end else if (ecc_double_pulse) begin
      ecc_double <= ecc_double + 32'd1;
    end
  end

  assign dropped_cells_step = 32'(dropped_cell_pulse) + (dropped_front_valid ? 32'(dropped_front_count) : 32'd0);

  always_ff @(posedge clock) begin
    if (rst) begin
      dropped_cells <= '0;
    end else begin
      dropped_cells <= dropped_cells + dropped_cells_step;
    end
  end

  always_ff @(posedge clock) begin
    if (rst) begin
      dropped_releases <= '0;
    end else if (dropped_release_pulse) begin
      dropped_releases <= dropped_releases + 32'd1;
    end
  end

  // Track the lowest free count since the reset or the last restart
  assign free_min_restart = write_access && request_offset == 8'h39;

  always_ff @(posedge clock) begin
    if (rst) begin
      free_min <= 12'd2048;
    end else if (free_min_restart || free_count < free_min) begin
      free_min <= free_count;
    end
  end

  // Clear the error flags of STATUS on a write of ones
  // A corrected error in the cycle of the write sets the flag again, so none goes
  // unreported.
  assign status_write = write_access && request_offset == 8'h28;
  assign double_seen_clear = status_write && request_data[0];

  always_ff @(posedge clock) begin
    if (rst) begin
      single_seen <= 1'b0;
    end else begin
      single_seen <= (single_seen && !(status_write && request_data[1])) || ecc_single_pulse;
    end
  end

  // Select the register to read
  always_comb begin
    register_value = '0;
    case (request_offset) inside
      [8'h00:8'h07]: register_value = 32'(quantum[16*request_offset[2:0] +: 16]);
      8'h08:         register_value = 32'(class_enable);
      8'h09:         register_value = {15'b0, inject_arm, 2'b0, inject_target, inject_double, inject_bit_b, inject_bit_a};
      [8'h10:8'h17]: register_value = enqueued[request_offset[2:0]];
      [8'h18:8'h1F]: register_value = dequeued[request_offset[2:0]];
      8'h24:         register_value = ecc_single;
      8'h25:         register_value = ecc_double;
      8'h26:         register_value = dropped_cells;
      8'h27:         register_value = dropped_releases;
      8'h28:         register_value = {16'b0, stopped_classes, 6'b0, single_seen, double_error_seen};
      [8'h30:8'h37]: register_value = 32'(queue_length[12*request_offset[2:0] +: 12]);
      8'h38:         register_value = 32'(free_count);
      8'h39:         register_value = 32'(free_min);
      default:       register_value = '0;
    endcase
  end

endmodule
