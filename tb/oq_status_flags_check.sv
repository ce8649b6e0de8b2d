// STATUS error flag checks

module oq_status_flags_check #(
  parameter string FLAG = "flag"
) (
  input logic clock,
  input logic rst,
  input logic set,
  input logic clear,
  input logic flag
);
  timeunit 1ns;
  timeprecision 1ps;

  logic reset_seen = 1'b0;
  logic judged = 1'b0;
  logic set_last;
  logic clear_last;
  logic flag_last;

  // Note the first reset
  // The checks wait for it, because the flags start from a random state before it.
  always @(posedge clock) begin
    if (rst === 1'b1)
      reset_seen <= 1'b1;
  end

  // Hold the error, the clear and the flag of the last cycle
  always @(posedge clock) begin
    judged <= rst === 1'b0 && reset_seen;
    set_last <= set;
    clear_last <= clear;
    flag_last <= flag;
  end

  // Check the flag that the last cycle left
  always @(posedge clock) begin
    if (judged) begin
      if (set_last && clear_last)
        error_wins: assert (flag)
          else $error("%s cleared in the cycle of an error", FLAG);
      if (set_last && !clear_last)
        error_sets: assert (flag)
          else $error("%s not set by an error", FLAG);
      if (!set_last && clear_last)
        clear_clears: assert (!flag)
          else $error("%s not cleared by a STATUS write", FLAG);
      if (!set_last && !clear_last)
        flag_holds: assert (flag == flag_last)
          else $error("%s changed with no error and no clear", FLAG);
    end
  end

`ifndef FORMAL
  int unsigned meetings = 0;

  // Count the judged cycles in which an error met a clear
  always @(posedge clock) begin
    if (judged && set_last && clear_last)
      meetings <= meetings + 1;
  end

  // Report the count once the run ends
  final
    $display("status flags: %s met a clear in %0d cycles", FLAG, meetings);
`endif

endmodule

// STATUS clears of the buffer registers
module oq_status_clear_check (
  input logic       clock,
  input logic       rst,
  input logic       request_synced,
  input logic       acknowledge_toggle,
  input logic       request_write,
  input logic [7:0] request_offset,
  input logic [1:0] request_bits,
  input logic       ecc_single_pulse,
  input logic       single_seen,
  input logic       double_seen_clear
);
  timeunit 1ns;
  timeprecision 1ps;

  logic reset_seen = 1'b0;
  logic status_write;

  // Decode the STATUS write that the domain serves in this cycle
  assign status_write = request_synced != acknowledge_toggle && request_write && request_offset == 8'h28;

  // Check single seen, which this domain holds
  oq_status_flags_check #(
    .FLAG ("single seen")
  ) u_single_seen_check (
    .clock (clock),
    .rst   (rst),
    .set   (ecc_single_pulse),
    .clear (status_write && request_bits[1]),
    .flag  (single_seen)
  );

  // Note the first reset
  always @(posedge clock) begin
    if (rst === 1'b1)
      reset_seen <= 1'b1;
  end

  // Check the clear that goes to the queue manager, which holds double seen
  always @(posedge clock) begin
    if (rst === 1'b0 && reset_seen)
      double_clear_formed: assert (double_seen_clear == (status_write && request_bits[0]))
        else $error("double seen clear is not a STATUS write of bit 0");
  end

endmodule

bind oq_buffer_registers oq_status_clear_check u_status_clear_check (
  .clock              (clock),
  .rst                (rst),
  .request_synced     (request_synced),
  .acknowledge_toggle (acknowledge_toggle),
  .request_write      (request_write),
  .request_offset     (request_offset),
  .request_bits       (request_data[1:0]),
  .ecc_single_pulse   (ecc_single_pulse),
  .single_seen        (single_seen),
  .double_seen_clear  (double_seen_clear)
);

// The proof of the queue manager instantiates the check in a wrapper, because the formal
// reader takes that module only without its own assertions.
`ifndef FORMAL
bind oq_queue_manager oq_status_flags_check #(
  .FLAG ("double seen")
) u_double_seen_check (
  .clock (clk),
  .rst   (rst),
  .set   (ecc_double_pulse),
  .clear (double_seen_clear),
  .flag  (double_seen_q)
);
`endif
