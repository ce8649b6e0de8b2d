// Finished-cell queue between the fabric and buffer clocks

module oq_cell_queue (
  // fabric side
  input  logic        fabric_clock,
  input  logic        fabric_front_reset,
  input  logic        push_valid,
  input  logic [5:0]  push_slot,
  input  logic [15:0] push_header,
  output logic        fabric_block,
  output logic        fabric_clear,
  output logic        free_valid,
  output logic [5:0]  free_slot,

  // buffer side
  input  logic        buffer_clock,
  input  logic        buffer_rst,
  input  logic        buffer_front_reset,
  output logic        cell_valid,
  output logic [5:0]  cell_slot,
  output logic [15:0] cell_header,
  input  logic        cell_pop,
  output logic        front_block,
  output logic        dropped_front_valid,
  output logic [6:0]  dropped_front_count
);

  // Each side holds CLEAR for eight of its own cycles after its front reset ends. A
  // fabric side that passed BLOCK in one cycle and cleared for only four would leave
  // RUN for 4 ns, which is as long as the buffer side can take to see it through its
  // synchronizer.
  localparam int CLEAR_CYCLES = 8;

  logic        fabric_blocked;
  logic        fabric_clearing;
  logic        fabric_leave;
  logic [2:0]  fabric_clear_count;
  logic        buffer_blocked_seen;
  logic [6:0]  write_pointer;
  logic [6:0]  write_gray;
  logic [6:0]  read_gray_seen;
  logic [6:0]  read_seen;
  logic [6:0]  free_pointer;
  logic [5:0]  entry_slot [64];
  logic [15:0] entry_header [64];

  logic        buffer_blocked;
  logic        buffer_clearing;
  logic        buffer_leave;
  logic [2:0]  buffer_clear_count;
  logic        fabric_blocked_seen;
  logic [6:0]  read_pointer;
  logic [6:0]  read_gray;
  logic [6:0]  read_next;
  logic [6:0]  write_gray_seen;
  logic [6:0]  write_seen;
  logic        pop;

  function automatic logic [6:0] to_gray(input logic [6:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [6:0] from_gray(input logic [6:0] gray);
    logic [6:0] value;
    value[6] = gray[6];
    for (int i = 5; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // Fabric side: step the front-path state
  oq_sync #(
    .WIDTH (1)
  ) u_buffer_block_sync (
    .clock (fabric_clock),
    .reset (1'b0),
    .d     (buffer_blocked),
    .q     (buffer_blocked_seen)
  );

  // RUN has both state bits low, BLOCK only the blocked bit, and CLEAR both. The
  // front reset sets the blocked bit directly, which also brings the state out of
  // power-up.
  assign fabric_leave = fabric_clearing && !fabric_front_reset && fabric_clear_count == 3'(CLEAR_CYCLES - 1);

  always_ff @(posedge fabric_clock) begin
    fabric_blocked <= fabric_front_reset || (fabric_blocked && !fabric_leave);
    fabric_clearing <= fabric_blocked && (fabric_clearing || buffer_blocked_seen) && !fabric_leave;
  end

  always_ff @(posedge fabric_clock) begin
    if (!fabric_clearing || fabric_front_reset) begin
      fabric_clear_count <= 3'd0;
    end else if (fabric_clear_count != 3'(CLEAR_CYCLES - 1)) begin
      fabric_clear_count <= fabric_clear_count + 3'd1;
    end
  end

  assign fabric_block = fabric_blocked;
  assign fabric_clear = fabric_clearing;

  // Fabric side: store finished cells
  always_ff @(posedge fabric_clock) begin
    if (fabric_clear) begin
      write_pointer <= 7'd0;
      write_gray <= 7'd0;
    end else if (push_valid) begin
      write_pointer <= write_pointer + 7'd1;
      write_gray <= to_gray(write_pointer + 7'd1);
    end
  end

  always_ff @(posedge fabric_clock) begin
    if (push_valid && !fabric_clear) begin
      entry_slot[write_pointer[5:0]] <= push_slot;
      entry_header[write_pointer[5:0]] <= push_header;
    end
  end

  // Fabric side: free the slot of every popped cell
  oq_sync #(
    .WIDTH (7)
  ) u_read_pointer_sync (
    .clock (fabric_clock),
    .reset (fabric_clear),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  assign read_seen = from_gray(read_gray_seen);

  always_ff @(posedge fabric_clock) begin
    if (fabric_clear) begin
      free_pointer <= 7'd0;
      free_valid <= 1'b0;
    end else if (!fabric_blocked && free_pointer != read_seen) begin
      free_pointer <= free_pointer + 7'd1;
      free_valid <= 1'b1;
    end else begin
      free_valid <= 1'b0;
    end
  end

  always_ff @(posedge fabric_clock) begin
    free_slot <= entry_slot[free_pointer[5:0]];
  end

  // Buffer side: step the front-path state
  oq_sync #(
    .WIDTH (1)
  ) u_fabric_block_sync (
    .clock (buffer_clock),
    .reset (1'b0),
    .d     (fabric_blocked),
    .q     (fabric_blocked_seen)
  );

  assign buffer_leave = buffer_clearing && !buffer_front_reset && buffer_clear_count == 3'(CLEAR_CYCLES - 1);

  always_ff @(posedge buffer_clock) begin
    buffer_blocked <= buffer_front_reset || (buffer_blocked && !buffer_leave);
    buffer_clearing <= buffer_blocked && (buffer_clearing || fabric_blocked_seen) && !buffer_leave;
  end

  always_ff @(posedge buffer_clock) begin
    if (!buffer_clearing || buffer_front_reset) begin
      buffer_clear_count <= 3'd0;
    end else if (buffer_clear_count != 3'(CLEAR_CYCLES - 1)) begin
      buffer_clear_count <= buffer_clear_count + 3'd1;
    end
  end

  assign front_block = buffer_blocked;

  // Buffer side: pop cells in order
  oq_sync #(
    .WIDTH (7)
  ) u_write_pointer_sync (
    .clock (buffer_clock),
    .reset (buffer_clearing),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  assign write_seen = from_gray(write_gray_seen);
  assign pop = cell_pop && cell_valid;
  assign read_next = read_pointer + 7'(pop);

  always_ff @(posedge buffer_clock) begin
    if (buffer_clearing) begin
      read_pointer <= 7'd0;
      read_gray <= 7'd0;
    end else begin
      read_pointer <= read_next;
      read_gray <= to_gray(read_next);
    end
  end

  // Present the oldest cell from registers. The entries are written in the fabric
  // clock, but the write pointer that makes one visible here has passed its
  // synchronizer after the write, so the entry is stable when it is used.
  always_ff @(posedge buffer_clock) begin
    cell_valid <= !buffer_blocked && !buffer_front_reset && write_seen != read_next;
    cell_slot <= entry_slot[read_next[5:0]];
    cell_header <= entry_header[read_next[5:0]];
  end

  // Report the finished cells that the block leaves behind
  always_ff @(posedge buffer_clock) begin
    dropped_front_valid <= !buffer_blocked && buffer_front_reset && !buffer_rst && write_seen != read_next;
    dropped_front_count <= write_seen - read_next;
  end

  // Note the first front reset
  // The checks below wait for it, because a random power-up state can break them before
  // it. Only the checks read the flag, so synthesis leaves it out.
  logic front_reset_applied = 1'b0;

  always_ff @(posedge fabric_clock) begin
    if (fabric_front_reset) begin
      front_reset_applied <= 1'b1;
    end
  end

  // Check that the queue never overfills
  always_ff @(posedge fabric_clock) begin
    if (front_reset_applied && !fabric_blocked && !fabric_front_reset) begin
      assert (!(push_valid && write_pointer - free_pointer == 7'd64))
        else $error("cell queue overflow");
    end
  end

endmodule
