// Drain engine

module oq_drain (
  input  logic         clk,
  input  logic         rst,

  // cell queue read side
  input  logic         cell_valid,
  input  logic [5:0]   cell_slot,
  input  logic [15:0]  cell_header,
  output logic         cell_pop,
  input  logic         front_block,

  // front buffer read port
  output logic         fb_read_enable,
  output logic [6:0]   fb_read_addr,
  input  logic [255:0] fb_read_data,

  // free pointer from the free list
  input  logic         alloc_valid,
  input  logic [10:0]  alloc_pointer,
  output logic         alloc_take,

  // stopped classes from the queue manager
  input  logic [7:0]   stopped_classes,

  // packet memory port
  input  logic         pm_slot_grant,
  output logic         pm_wr_valid,
  output logic [10:0]  pm_wr_addr,
  output logic [511:0] pm_wr_data,

  // enqueue request to the queue manager
  output logic         enqueue_valid,
  output logic [10:0]  enqueue_pointer,
  output logic [15:0]  enqueue_header,

  // events
  output logic         dropped_cell_pulse
);

  // declare the pipeline flags
  logic beat0_arrive_q;
  logic beat1_arrive_q;
  logic assembly_valid_q;
  logic output_valid_q;
  logic pm_write_q;

  // declare the assembly register
  logic [511:0] assembly_data_q;
  logic [15:0]  assembly_header_q;

  // declare the output register
  logic [511:0] output_data_q;
  logic [10:0]  output_pointer_q;
  logic [15:0]  output_header_q;

  // move the assembled cell on, or drop it for a stopped class
  logic output_free;
  logic assembly_stopped;
  logic assembly_drop;
  logic assembly_move;
  logic assembly_free;

  assign output_free = !output_valid_q || pm_write_q;
  assign assembly_stopped = stopped_classes[assembly_header_q[2:0]];
  assign assembly_drop = assembly_valid_q && assembly_stopped;
  assign assembly_move = assembly_valid_q && !assembly_stopped && output_free && alloc_valid;
  assign assembly_free = !assembly_valid_q || assembly_drop || assembly_move;

  assign alloc_take = assembly_move;

  // Beat 0 is read before the cell is known to fit, because the output register only frees
  // one cycle after a grant. The beat is kept, beat 1 is read and the cell popped only when the
  // assembly register frees in the same cycle. Otherwise beat 0 is read again.
  logic land;

  assign land = beat0_arrive_q && cell_valid && !front_block && !rst && assembly_free;

  assign fb_read_enable = cell_valid && !front_block && !rst;
  assign fb_read_addr = {cell_slot, land};
  assign cell_pop = land;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat0_arrive_q <= 1'b0;
      beat1_arrive_q <= 1'b0;
    end else begin
      beat0_arrive_q <= fb_read_enable && !land;
      beat1_arrive_q <= land;
    end
  end

  // assemble the two beats
  always_ff @(posedge clk) begin
    if (land) begin
      assembly_data_q[255:0] <= fb_read_data;
      assembly_header_q <= cell_header;
    end
    if (beat1_arrive_q) begin
      assembly_data_q[511:256] <= fb_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      assembly_valid_q <= 1'b0;
    end else if (beat1_arrive_q) begin
      assembly_valid_q <= 1'b1;
    end else if (assembly_drop || assembly_move) begin
      assembly_valid_q <= 1'b0;
    end
  end

  // load the output register and its pointer
  always_ff @(posedge clk) begin
    if (assembly_move) begin
      output_data_q <= assembly_data_q;
      output_pointer_q <= alloc_pointer;
      output_header_q <= assembly_header_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid_q <= 1'b0;
    end else if (assembly_move) begin
      output_valid_q <= 1'b1;
    end else if (pm_write_q) begin
      output_valid_q <= 1'b0;
    end
  end

  // write on a slot grant, which also requests the enqueue
  logic write_next;
  logic dropped_q;

  assign write_next = pm_slot_grant && output_valid_q && !pm_write_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      pm_write_q <= 1'b0;
      dropped_q <= 1'b0;
    end else begin
      pm_write_q <= write_next;
      dropped_q <= assembly_drop;
    end
  end

  assign pm_wr_valid = pm_write_q;
  assign pm_wr_addr = output_pointer_q;
  assign pm_wr_data = output_data_q;
  assign enqueue_valid = pm_write_q;
  assign enqueue_pointer = output_pointer_q;
  assign enqueue_header = output_header_q;
  assign dropped_cell_pulse = dropped_q;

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

  // check the pipeline
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !$sampled(reset_applied)) !(beat0_arrive_q && beat1_arrive_q));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !$sampled(reset_applied)) beat1_arrive_q |-> !assembly_valid_q);

endmodule
