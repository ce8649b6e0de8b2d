// Unknown outputs after reset
`timescale 1ns / 1ps

module reset_x_tb;

  logic fabric_clk = 1'b0;
  logic buffer_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic buffer_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic lane0_valid = 1'b0;
  logic lane1_valid = 1'b0;
  logic lane2_valid = 1'b0;
  logic lane3_valid = 1'b0;
  logic [255:0] lane0_data = '0;
  logic [255:0] lane1_data = '0;
  logic [255:0] lane2_data = '0;
  logic [255:0] lane3_data = '0;
  logic [15:0] lane0_hdr = '0;
  logic [15:0] lane1_hdr = '0;
  logic [15:0] lane2_hdr = '0;
  logic [15:0] lane3_hdr = '0;
  logic lane0_credit;
  logic lane1_credit;
  logic lane2_credit;
  logic lane3_credit;
  logic pm_slot_grant = 1'b0;
  logic pm_wr_valid;
  logic [10:0] pm_wr_addr;
  logic [511:0] pm_wr_data;
  logic dq_valid;
  logic [10:0] dq_ptr;
  logic [15:0] dq_hdr;
  logic dq_ready = 1'b0;
  logic rel_valid = 1'b0;
  logic [10:0] rel_ptr = '0;
  logic ring_in_valid = 1'b0;
  logic [1:0] ring_in_kind = '0;
  logic [15:0] ring_in_addr = '0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [1:0] ring_out_kind;
  logic [15:0] ring_out_addr;
  logic [31:0] ring_out_data;

  achinsk_oq dut (.*);

  always #0.4 fabric_clk = ~fabric_clk;
  always #0.5 buffer_clk = ~buffer_clk;
  always #2.0 ring_clk = ~ring_clk;

  // Checks start once each domain has been reset for the first time
  bit check_fabric = 1'b0;
  bit check_buffer = 1'b0;
  bit check_ring = 1'b0;

  localparam int OUTPUTS = 9;
  string output_name [OUTPUTS] = '{"lane0_credit", "lane1_credit", "lane2_credit", "lane3_credit",
                                   "pm_wr_valid", "dq_valid", "ring_out_valid",
                                   "pm_wr_addr and pm_wr_data while valid",
                                   "dq_ptr and dq_hdr while valid"};
  int samples [OUTPUTS];
  int unknown [OUTPUTS];

  task automatic sample(input int index, input bit known);
    samples[index]++;
    if (!known) begin
      if (unknown[index] < 3) begin
        $display("reset x: %0.3f ns: %s is unknown", $realtime, output_name[index]);
      end
      unknown[index]++;
    end
  endtask

  // Sample the fabric outputs
  always @(posedge fabric_clk) begin
    if (check_fabric) begin
      sample(0, !$isunknown(lane0_credit));
      sample(1, !$isunknown(lane1_credit));
      sample(2, !$isunknown(lane2_credit));
      sample(3, !$isunknown(lane3_credit));
    end
  end

  // Sample the buffer outputs
  always @(posedge buffer_clk) begin
    if (check_buffer) begin
      sample(4, !$isunknown(pm_wr_valid));
      sample(5, !$isunknown(dq_valid));
      if (pm_wr_valid === 1'b1) begin
        sample(7, !$isunknown({pm_wr_addr, pm_wr_data}));
      end
      if (dq_valid === 1'b1) begin
        sample(8, !$isunknown({dq_ptr, dq_hdr}));
      end
    end
  end

  // Sample the ring output
  always @(posedge ring_clk) begin
    if (check_ring) begin
      sample(6, !$isunknown(ring_out_valid));
    end
  end

  // Fabric senders: each lane sends two-beat cells on the credits it has received
  int credits [4];
  int beat [4];
  int beats_sent;
  logic [3:0] credit_pulse;
  logic [3:0] send;
  logic [15:0] header [4];
  logic [255:0] data [4];

  assign credit_pulse = {lane3_credit, lane2_credit, lane1_credit, lane0_credit};

  always @(posedge fabric_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!fabric_rst_n) begin
        credits[lane] = 0;
        beat[lane] = 0;
      end else if (credit_pulse[lane] === 1'b1) begin
        credits[lane]++;
      end
      send[lane] = fabric_rst_n && credits[lane] > 0 && ($urandom_range(3) != 0);
      if (send[lane]) begin
        credits[lane]--;
        header[lane] = {5'd0, 1'b1, 1'b1, 6'd63, 3'($urandom_range(7))};
        data[lane] = {8{$urandom()}};
        beat[lane] ^= 1;
        beats_sent++;
      end
    end
    lane0_valid <= send[0];
    lane1_valid <= send[1];
    lane2_valid <= send[2];
    lane3_valid <= send[3];
    lane0_hdr <= header[0];
    lane1_hdr <= header[1];
    lane2_hdr <= header[2];
    lane3_hdr <= header[3];
    lane0_data <= data[0];
    lane1_data <= data[1];
    lane2_data <= data[2];
    lane3_data <= data[3];
  end

  // Packet memory and egress MAC: a grant every other cycle, descriptors taken at
  // random, and each pointer released some cycles later
  int cells_written;
  int descriptors_taken;
  logic [10:0] held [$];

  always @(posedge buffer_clk) begin
    pm_slot_grant <= buffer_rst_n && !pm_slot_grant;
    dq_ready <= buffer_rst_n && ($urandom_range(3) != 0);
    rel_valid <= 1'b0;
    if (!buffer_rst_n) begin
      held.delete();
    end else begin
      if (pm_wr_valid === 1'b1) begin
        cells_written++;
      end
      if (dq_valid === 1'b1 && dq_ready === 1'b1) begin
        descriptors_taken++;
        held.push_back(dq_ptr);
      end
      if (held.size() > 8 && $urandom_range(1) == 1) begin
        rel_valid <= 1'b1;
        rel_ptr <= held.pop_front();
      end
    end
  end

  // Ring: packets for another node pass through
  always @(posedge ring_clk) begin
    ring_in_valid <= ring_rst_n && ($urandom_range(3) == 0);
    ring_in_kind <= 2'd0;
    ring_in_addr <= 16'h2000 | 16'($urandom_range(255));
    ring_in_data <= $urandom();
  end

  // Assert one domain's reset at an arbitrary phase, hold it, release it
  task automatic pulse_reset(input string domain, input real hold);
    $display("reset x: %0.3f ns: %s reset alone", $realtime, domain);
    #($urandom_range(999) / 1000.0);
    case (domain)
      "fabric": fabric_rst_n = 1'b0;
      "buffer": buffer_rst_n = 1'b0;
      default: ring_rst_n = 1'b0;
    endcase
    #(hold);
    case (domain)
      "fabric": fabric_rst_n = 1'b1;
      "buffer": buffer_rst_n = 1'b1;
      default: ring_rst_n = 1'b1;
    endcase
  endtask

  initial begin
    int failed;
    int seed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Power up with every register unknown, then hold all resets
    $display("reset x: all resets from power-up");
    #60;
    check_fabric = 1'b1;
    check_buffer = 1'b1;
    check_ring = 1'b1;
    #0.3 fabric_rst_n = 1'b1;
    #0.4 buffer_rst_n = 1'b1;
    #1.1 ring_rst_n = 1'b1;
    #2000;

    // Reset each domain alone in mid-traffic
    pulse_reset("fabric", 20.0);
    #1500;
    pulse_reset("buffer", 20.0);
    #1500;
    pulse_reset("ring", 40.0);
    #1500;

    // Report each output
    $display("reset x: %0d beats sent, %0d cells written, %0d descriptors taken", beats_sent, cells_written,
             descriptors_taken);
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (samples[index] == 0) begin
        $display("reset x: %s FAILED, never sampled", output_name[index]);
        failed++;
      end else if (unknown[index] > 0) begin
        $display("reset x: %s FAILED, unknown in %0d of %0d samples", output_name[index], unknown[index], samples[index]);
        failed++;
      end else begin
        $display("reset x: %s known in all %0d samples", output_name[index], samples[index]);
      end
    end
    if (cells_written == 0 || descriptors_taken == 0) begin
      $display("reset x: FAILED, no traffic reached the outputs");
      failed++;
    end
    $display("%0d passed, %0d failed", OUTPUTS + 1 - failed, failed);
    if (failed > 0) begin
      $fatal(1, "reset x: %0d checks failed", failed);
    end
    $finish;
  end

endmodule
