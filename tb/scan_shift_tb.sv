// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 256;
  localparam int MAX_LENGTH = 4096;

  logic fabric_clk = 1'b0;
  logic buffer_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic fabric_rst_n = 1'b1;
  logic buffer_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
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

  // The PLL clocks run throughout, so the test also shows that they stay off the
  // chains while scan_en is high.
  always #0.4 fabric_clk = ~fabric_clk;
  always #0.5 buffer_clk = ~buffer_clk;
  always #2.0 ring_clk = ~ring_clk;

  int length [CHAINS];
  int inverted [CHAINS];
  string domain [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + PATTERN_BITS];
  int compared [CHAINS];
  int mismatches [CHAINS];

  // Read the chain description that the stitch wrote
  task automatic read_chains(input string path);
    int file;
    string line;
    int index;
    int chain_length;
    int chain_inverted;
    string chain_domain;
    int found;
    found = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: cannot open the chain description %s", path);
    end
    while ($fgets(line, file)) begin
      if ($sscanf(line, "chain %d %s %d %d", index, chain_domain, chain_length, chain_inverted) == 4) begin
        if (index < 0 || index >= CHAINS || chain_length < 1 || chain_length > MAX_LENGTH) begin
          $fatal(1, "scan shift: bad chain line: %s", line);
        end
        length[index] = chain_length;
        inverted[index] = chain_inverted;
        domain[index] = chain_domain;
        found++;
      end
    end
    $fclose(file);
    if (found != CHAINS) begin
      $fatal(1, "scan shift: the description names %0d chains, not %0d", found, CHAINS);
    end
  endtask

  initial begin
    string path;
    int longest;
    int cycles;
    int failed;
    int seed;

    longest = 0;
    failed = 0;
    seed = 1;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan shift: give the chain description as +chains=FILE");
    end
    void'($value$plusargs("seed=%d", seed));
    read_chains(path);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d, %s domain, %0d flops%s", chain, domain[chain], length[chain],
               inverted[chain] ? ", output inverted" : "");
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles = longest + PATTERN_BITS;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[chain][cycle] = 1'($urandom());
      end
    end

    // let the controllers see scan_en high in their own clocks
    #200;

    // Shift the pattern in and out. scan_in and scan_en change only while scan_clk is low.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #4.0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ inverted[chain][0])) begin
            if (mismatches[chain] < 3) begin
              $display("scan shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], pattern[chain][cycle - length[chain]] ^ inverted[chain][0]);
            end
            mismatches[chain]++;
          end
        end
      end
      #1.0 scan_clk = 1'b1;
      #5.0 scan_clk = 1'b0;

      // hold the chains halfway through, with only the PLL clocks running
      if (cycle == cycles / 2) begin
        $display("scan shift: pause of 500 ns after %0d shifts", cycle + 1);
        #500;
      end
      if (cycle % 200 == 199) begin
        $display("scan shift: %0d of %0d shifts", cycle + 1, cycles);
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && compared[chain] > 0) begin
        $display("scan shift: chain %0d passed, %0d bits compared", chain, compared[chain]);
      end else begin
        $display("scan shift: chain %0d FAILED, %0d of %0d bits wrong", chain, mismatches[chain], compared[chain]);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed > 0) begin
      $fatal(1, "scan shift: %0d chains broken", failed);
    end
    $finish;
  end

endmodule
