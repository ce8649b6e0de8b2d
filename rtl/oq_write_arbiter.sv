// Front-buffer write arbiter

module oq_write_arbiter (
  input  logic          clk,
  input  logic          rst,

  // skid heads, lane N at [N]
  input  logic [3:0]    head_valid,
  input  logic [3:0]    head_beat,
  input  logic [63:0]   head_hdr,
  input  logic [1023:0] head_data,
  output logic [3:0]    pop,

  // front-path state from the cell queue
  input  logic          front_block,
  input  logic          front_clear,

  // slots freed as the buffer side pops cells
  input  logic          free_valid,
  input  logic [5:0]    free_slot,

  // front buffer write port
  output logic          fb_write_enable,
  output logic [6:0]    fb_write_addr,
  output logic [255:0]  fb_write_data,

  // finished cells to the cell queue
  output logic          push_valid,
  output logic [5:0]    push_slot,
  output logic [15:0]   push_header
);

  logic [63:0]  slot_busy;
  logic         candidate_valid;
  logic [5:0]   candidate_slot;
  logic [63:0]  candidate_mask;
  logic         first_valid;
  logic [5:0]   first_slot;
  logic         second_valid;
  logic [5:0]   second_slot;
  logic [3:0]   cell_open;
  logic [5:0]   open_slot [4];
  logic [15:0]  open_hdr [4];
  logic [1:0]   last_lane;
  logic [3:0]   can_go;
  logic [3:0]   grant;
  logic         granted;
  logic [1:0]   lane;
  logic         beat;
  logic         allocate;
  logic         write;
  logic         finish;
  logic [255:0] selected_data;

  // Find the lowest free slot, one group of eight at a time
  function automatic logic [6:0] lowest_free(input logic [63:0] busy);
    logic [7:0] group_free;
    logic [2:0] group_first [8];
    logic [2:0] group;
    logic       found;
    for (int g = 0; g < 8; g++) begin
      group_free[g] = !(&busy[8*g +: 8]);
      group_first[g] = 3'd0;
      for (int b = 7; b >= 0; b--) begin
        if (!busy[8*g + b]) begin
          group_first[g] = 3'(b);
        end
      end
    end
    found = |group_free;
    group = 3'd0;
    for (int g = 7; g >= 0; g--) begin
      if (group_free[g]) begin
        group = 3'(g);
      end
    end
    return {found, group, group_first[group]};
  endfunction

  // Offer the next slot for a first beat
  assign candidate_mask = 64'd1 << candidate_slot;
  assign {first_valid, first_slot} = lowest_free(slot_busy);
  assign {second_valid, second_slot} = lowest_free(slot_busy | candidate_mask);

  always_ff @(posedge clk) begin
    if (front_clear) begin
      candidate_valid <= 1'b0;
    end else if (allocate) begin
      candidate_valid <= second_valid;
      candidate_slot <= second_slot;
    end else begin
      candidate_valid <= first_valid;
      candidate_slot <= first_slot;
    end
  end

  // Decide which lanes can go
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      can_go[l] = head_valid[l] && !front_block && (head_beat[l] || candidate_valid);
    end
  end

  // Grant round robin, starting after the last lane served
  always_comb begin
    grant = 4'd0;
    for (int k = 4; k >= 1; k--) begin
      if (can_go[2'(last_lane + 2'(k))]) begin
        grant = 4'd0;
        grant[2'(last_lane + 2'(k))] = 1'b1;
      end
    end
  end

  always_comb begin
    lane = 2'd0;
    for (int l = 0; l < 4; l++) begin
      if (grant[l]) begin
        lane = 2'(l);
      end
    end
  end

  // A first beat takes the offered slot and a second beat goes to its lane's open
  // cell. A second beat whose cell was cleared by a front-path reset is popped and
  // dropped, so that its credit still returns.
  assign granted = |grant;
  assign pop = grant;
  assign beat = head_beat[lane];
  assign allocate = granted && !beat;
  assign finish = granted && beat && cell_open[lane];
  assign write = allocate || finish;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_lane <= 2'd3;
    end else if (granted) begin
      last_lane <= lane;
    end
  end

  // Track each lane's open cell
  always_ff @(posedge clk) begin
    if (front_clear) begin
      cell_open <= 4'd0;
    end else if (allocate) begin
      cell_open[lane] <= 1'b1;
    end else if (finish) begin
      cell_open[lane] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      open_slot[lane] <= candidate_slot;
      open_hdr[lane] <= head_hdr[16*lane +: 16];
    end
  end

  // Mark slots taken and freed
  always_ff @(posedge clk) begin
    if (front_clear) begin
      slot_busy <= 64'd0;
    end else begin
      if (allocate) begin
        slot_busy[candidate_slot] <= 1'b1;
      end
      if (free_valid) begin
        slot_busy[free_slot] <= 1'b0;
      end
    end
  end

  // Select the granted lane's data
  always_comb begin
    selected_data = 256'd0;
    for (int l = 0; l < 4; l++) begin
      selected_data = selected_data | ({256{grant[l]}} & head_data[256*l +: 256]);
    end
  end

  // Register the write at the front-buffer pins
  always_ff @(posedge clk) begin
    if (rst || front_clear) begin
      fb_write_enable <= 1'b0;
      push_valid <= 1'b0;
    end else begin
      fb_write_enable <= write;
      push_valid <= finish;
    end
  end

  always_ff @(posedge clk) begin
    fb_write_addr <= {(beat ? open_slot[lane] : candidate_slot), beat};
    fb_write_data <= selected_data;
    push_slot <= open_slot[lane];
    push_header <= open_hdr[lane];
  end

  // Note the first front-path clear
  // The checks below wait for it, because a random power-up state can break them before
  // it. Only the checks read the flag, so synthesis leaves it out.
  logic clear_applied = 1'b0;

  always_ff @(posedge clk) begin
    if (front_clear) begin
      clear_applied <= 1'b1;
    end
  end

  // Check the slot accounting
  always_ff @(posedge clk) begin
    if (clear_applied && !rst && !front_block) begin
      assert (!(free_valid && !slot_busy[free_slot]))
        else $error("free of a slot that is not taken");
      assert (!(allocate && slot_busy[candidate_slot]))
        else $error("slot taken twice");
      assert (!(allocate && cell_open[lane]))
        else $error("first beat on a lane with an open cell");
    end
  end

endmodule
