// Fabric lane skid buffer

module oq_skid #(
  parameter int SKID_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst,

  // fabric lane
  input  logic         lane_valid,
  input  logic [255:0] lane_data,
  input  logic [15:0]  lane_hdr,
  output logic         lane_credit,

  // head entry to the write arbiter
  output logic         head_valid,
  output logic         head_beat,
  output logic [15:0]  head_hdr,
  output logic [255:0] head_data,
  input  logic         pop,

  // one pulse per accepted beat
  output logic         beat_accepted,

  // scan shift
  input  logic         test_enable
);

  localparam int ENTRY_WIDTH = 1 + 16 + 256;

  logic                   input_valid;
  logic                   input_beat;
  logic [15:0]            input_hdr;
  logic [255:0]           input_data;
  logic                   next_beat;
  logic [ENTRY_WIDTH-1:0] input_entry;
  logic [SKID_DEPTH-1:0][ENTRY_WIDTH-1:0] entry;
  logic [SKID_DEPTH-1:0]  entry_valid;
  logic [SKID_DEPTH-1:0]  shifted_valid;
  logic [SKID_DEPTH-1:0]  write_here;
  logic [SKID_DEPTH-1:0]  entry_load;
  logic [SKID_DEPTH-1:0]  entry_clock;
  logic                   input_clock;
  logic [2:0]             credits_owed;
  logic                   credit_due;

  // Register the lane at the port
  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= lane_valid;
    end
  end

  // Load the input registers only with a beat on the lane
  oq_clock_gate u_input_gate (
    .clock       (clk),
    .enable      (lane_valid),
    .test_enable (test_enable),
    .gated_clock (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_data <= lane_data;
    input_hdr <= lane_hdr;
    input_beat <= next_beat;
  end

  // Number the beats of each cell from the end of reset
  always_ff @(posedge clk) begin
    if (rst) begin
      next_beat <= 1'b0;
    end else if (lane_valid) begin
      next_beat <= !next_beat;
    end
  end

  assign input_entry = {input_beat, input_hdr, input_data};
  assign beat_accepted = input_valid;

  // Shift the entries towards the head on a pop
  assign shifted_valid = pop ? (entry_valid >> 1) : entry_valid;

  always_comb begin
    for (int i = 0; i < SKID_DEPTH; i++) begin
      if (i == 0) begin
        write_here[i] = input_valid && !shifted_valid[i];
      end else begin
        write_here[i] = input_valid && !shifted_valid[i] && shifted_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= shifted_valid | write_here;
    end
  end

  // Clock each entry only when it loads
  always_comb begin
    for (int i = 0; i < SKID_DEPTH; i++) begin
      entry_load[i] = write_here[i] || (pop && i < SKID_DEPTH - 1);
    end
  end

  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_entry
    oq_clock_gate u_entry_gate (
      .clock       (clk),
      .enable      (entry_load[i]),
      .test_enable (test_enable),
      .gated_clock (entry_clock[i])
    );

    if (i < SKID_DEPTH - 1) begin : g_shift
      always_ff @(posedge entry_clock[i]) begin
        if (write_here[i]) begin
          entry[i] <= input_entry;
        end else if (pop) begin
          entry[i] <= entry[i + 1];
        end
      end
    end else begin : g_tail
      always_ff @(posedge entry_clock[i]) begin
        if (write_here[i]) begin
          entry[i] <= input_entry;
        end
      end
    end
  end

  assign head_valid = entry_valid[0];
  assign {head_beat, head_hdr, head_data} = entry[0];

  // Return the initial credits, then one in the cycle after every pop
  assign credit_due = pop || credits_owed != 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits_owed <= 3'(SKID_DEPTH);
      lane_credit <= 1'b0;
    end else begin
      credits_owed <= credits_owed + 3'(pop) - 3'(credit_due);
      lane_credit <= credit_due;
    end
  end

  // Note the first reset
  // The checks below wait for it, because a random power-up state can break them before
  // it. Only the checks read the flag, so synthesis leaves it out.
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_applied <= 1'b1;
    end
  end

  // Catch a sender that ignores its credits
  always_ff @(posedge clk) begin
    if (reset_applied && !rst) begin
      assert (!(input_valid && shifted_valid[SKID_DEPTH-1]))
        else $error("skid overflow");
      assert (!(pop && !entry_valid[0]))
        else $error("pop of an empty skid");
    end
  end

endmodule
