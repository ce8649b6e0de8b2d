// Double seen check of the queue manager

module status_flags_queue_manager (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  output logic         write_cycle,
  input  logic         enqueue_valid,
  input  logic [10:0]  enqueue_pointer,
  input  logic [15:0]  enqueue_header,
  input  logic [7:0]   grant,
  output logic [87:0]  head_pointer,
  output logic [127:0] head_header,
  output logic [7:0]   class_nonempty,
  output logic [7:0]   stopped_classes,
  input  logic         inject_arm,
  input  logic         inject_target,
  input  logic [38:0]  inject_mask,
  output logic         inject_taken,
  input  logic         free_ecc_single,
  input  logic         free_ecc_double,
  input  logic         free_inject_taken,
  output logic         enqueue_pulse,
  output logic [2:0]   enqueue_class,
  output logic         ecc_single_pulse,
  output logic         ecc_double_pulse,
  output logic         double_error_seen,
  input  logic         double_seen_clear,
  output logic [95:0]  queue_length
);

  oq_queue_manager u_queue_manager (.*);

  // Check the flag at the output, which is double_seen_q itself
  oq_status_flags_check #(
    .FLAG ("double seen")
  ) u_double_seen_check (
    .clock (clk),
    .rst   (rst),
    .set   (ecc_double_pulse),
    .clear (double_seen_clear),
    .flag  (double_error_seen)
  );

endmodule
