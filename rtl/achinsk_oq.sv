// Achinsk-OQ egress output-queue buffer manager

module achinsk_oq #(
  parameter int         SKID_DEPTH = 4,
  parameter logic [7:0] RING_NODE_ID = 8'h10
) (
  // clocks and resets
  input  logic         fabric_clk,
  input  logic         buffer_clk,
  input  logic         ring_clk,
  input  logic         scan_clk,
  input  logic         fabric_rst_n,
  input  logic         buffer_rst_n,
  input  logic         ring_rst_n,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  // fabric lanes
  input  logic         lane0_valid,
  input  logic [255:0] lane0_data,
  input  logic [15:0]  lane0_hdr,
  output logic         lane0_credit,
  input  logic         lane1_valid,
  input  logic [255:0] lane1_data,
  input  logic [15:0]  lane1_hdr,
  output logic         lane1_credit,
  input  logic         lane2_valid,
  input  logic [255:0] lane2_data,
  input  logic [15:0]  lane2_hdr,
  output logic         lane2_credit,
  input  logic         lane3_valid,
  input  logic [255:0] lane3_data,
  input  logic [15:0]  lane3_hdr,
  output logic         lane3_credit,

  // packet memory
  input  logic         pm_slot_grant,
  output logic         pm_wr_valid,
  output logic [10:0]  pm_wr_addr,
  output logic [511:0] pm_wr_data,

  // descriptors and releases
  output logic         dq_valid,
  output logic [10:0]  dq_ptr,
  output logic [15:0]  dq_hdr,
  input  logic         dq_ready,
  input  logic         rel_valid,
  input  logic [10:0]  rel_ptr,

  // register ring
  input  logic         ring_in_valid,
  input  logic [1:0]   ring_in_kind,
  input  logic [15:0]  ring_in_addr,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [1:0]   ring_out_kind,
  output logic [15:0]  ring_out_addr,
  output logic [31:0]  ring_out_data
);

  logic          fabric_clock;
  logic          buffer_clock;
  logic          ring_clock;
  logic          fabric_reset;
  logic          buffer_reset;
  logic          ring_reset;
  logic          front_reset_n;
  logic          front_reset_fabric;
  logic          front_reset_buffer;

  logic [3:0]    head_valid;
  logic [3:0]    head_beat;
  logic [63:0]   head_hdr;
  logic [1023:0] head_data;
  logic [3:0]    pop;
  logic [3:0]    lane_beat;

  logic          fabric_block;
  logic          fabric_clear;
  logic          free_valid;
  logic [5:0]    free_slot;
  logic          fb_write_enable;
  logic [6:0]    fb_write_addr;
  logic [255:0]  fb_write_data;
  logic          push_valid;
  logic [5:0]    push_slot;
  logic [15:0]   push_header;

  logic          cell_valid;
  logic [5:0]    cell_slot;
  logic [15:0]   cell_header;
  logic          cell_pop;
  logic          front_block;
  logic          dropped_front_valid;
  logic [6:0]    dropped_front_count;
  logic          fb_read_enable;
  logic [6:0]    fb_read_addr;
  logic [255:0]  fb_read_data;

  logic          write_cycle;
  logic          alloc_valid;
  logic [10:0]   alloc_pointer;
  logic          alloc_take;
  logic          enqueue_valid;
  logic [10:0]   enqueue_pointer;
  logic [15:0]   enqueue_header;
  logic [7:0]    grant;
  logic [87:0]   head_pointer;
  logic [127:0]  head_header;
  logic [7:0]    class_nonempty;
  logic [7:0]    stopped_classes;

  logic [127:0]  quantum;
  logic [7:0]    class_enable;
  logic          inject_arm;
  logic          inject_target;
  logic [38:0]   inject_mask;
  logic          inject_taken;
  logic          free_inject_taken;
  logic          free_ecc_single;
  logic          free_ecc_double;
  logic          enqueue_pulse;
  logic [2:0]    enqueue_class;
  logic          dequeue_pulse;
  logic [2:0]    dequeue_class;
  logic          ecc_single_pulse;
  logic          ecc_double_pulse;
  logic          dropped_cell_pulse;
  logic          dropped_release_pulse;
  logic [95:0]   queue_length;
  logic [11:0]   free_count;
  logic          double_error_seen;
  logic          double_seen_clear;

  // Clock each domain through its controller
  oq_clock_controller u_fabric_occ (
    .pll_clock    (fabric_clk),
    .scan_clock   (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .domain_clock (fabric_clock)
  );

  oq_clock_controller u_buffer_occ (
    .pll_clock    (buffer_clk),
    .scan_clock   (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .domain_clock (buffer_clock)
  );

  oq_clock_mux u_ring_clock_mux (
    .clock0    (ring_clk),
    .enable0   (!test_mode),
    .clock1    (scan_clk),
    .enable1   (test_mode),
    .clock_out (ring_clock)
  );

  // Synchronize each domain's reset
  oq_reset_sync u_fabric_reset_sync (
    .clock     (fabric_clock),
    .reset_n   (fabric_rst_n),
    .test_mode (test_mode),
    .rst       (fabric_reset)
  );

  oq_reset_sync u_buffer_reset_sync (
    .clock     (buffer_clock),
    .reset_n   (buffer_rst_n),
    .test_mode (test_mode),
    .rst       (buffer_reset)
  );

  oq_reset_sync u_ring_reset_sync (
    .clock     (ring_clock),
    .reset_n   (ring_rst_n),
    .test_mode (test_mode),
    .rst       (ring_reset)
  );

  // The front-buffer path resets with either fast domain. The joined reset is
  // synchronized in both clocks, and the cell queue's handshake orders the two
  // halves.
  assign front_reset_n = fabric_rst_n && buffer_rst_n;

  oq_reset_sync u_front_fabric_reset_sync (
    .clock     (fabric_clock),
    .reset_n   (front_reset_n),
    .test_mode (test_mode),
    .rst       (front_reset_fabric)
  );

  oq_reset_sync u_front_buffer_reset_sync (
    .clock     (buffer_clock),
    .reset_n   (front_reset_n),
    .test_mode (test_mode),
    .rst       (front_reset_buffer)
  );

  // Fabric lanes
  oq_skid #(
    .SKID_DEPTH (SKID_DEPTH)
  ) u_skid0 (
    .clk           (fabric_clock),
    .rst           (fabric_reset),
    .lane_valid    (lane0_valid),
    .lane_data     (lane0_data),
    .lane_hdr      (lane0_hdr),
    .lane_credit   (lane0_credit),
    .head_valid    (head_valid[0]),
    .head_beat     (head_beat[0]),
    .head_hdr      (head_hdr[15:0]),
    .head_data     (head_data[255:0]),
    .pop           (pop[0]),
    .beat_accepted (lane_beat[0]),
    .test_enable   (scan_en)
  );

  oq_skid #(
    .SKID_DEPTH (SKID_DEPTH)
  ) u_skid1 (
    .clk           (fabric_clock),
    .rst           (fabric_reset),
    .lane_valid    (lane1_valid),
    .lane_data     (lane1_data),
    .lane_hdr      (lane1_hdr),
    .lane_credit   (lane1_credit),
    .head_valid    (head_valid[1]),
    .head_beat     (head_beat[1]),
    .head_hdr      (head_hdr[31:16]),
    .head_data     (head_data[511:256]),
    .pop           (pop[1]),
    .beat_accepted (lane_beat[1]),
    .test_enable   (scan_en)
  );

  oq_skid #(
    .SKID_DEPTH (SKID_DEPTH)
  ) u_skid2 (
    .clk           (fabric_clock),
    .rst           (fabric_reset),
    .lane_valid    (lane2_valid),
    .lane_data     (lane2_data),
    .lane_hdr      (lane2_hdr),
    .lane_credit   (lane2_credit),
    .head_valid    (head_valid[2]),
    .head_beat     (head_beat[2]),
    .head_hdr      (head_hdr[47:32]),
    .head_data     (head_data[767:512]),
    .pop           (pop[2]),
    .beat_accepted (lane_beat[2]),
    .test_enable   (scan_en)
  );

  oq_skid #(
    .SKID_DEPTH (SKID_DEPTH)
  ) u_skid3 (
    .clk           (fabric_clock),
    .rst           (fabric_reset),
    .lane_valid    (lane3_valid),
    .lane_data     (lane3_data),
    .lane_hdr      (lane3_hdr),
    .lane_credit   (lane3_credit),
    .head_valid    (head_valid[3]),
    .head_beat     (head_beat[3]),
    .head_hdr      (head_hdr[63:48]),
    .head_data     (head_data[1023:768]),
    .pop           (pop[3]),
    .beat_accepted (lane_beat[3]),
    .test_enable   (scan_en)
  );

  // Write beats into the front buffer
  oq_write_arbiter u_write_arb (
    .clk             (fabric_clock),
    .rst             (fabric_reset),
    .head_valid      (head_valid),
    .head_beat       (head_beat),
    .head_hdr        (head_hdr),
    .head_data       (head_data),
    .pop             (pop),
    .front_block     (fabric_block),
    .front_clear     (fabric_clear),
    .free_valid      (free_valid),
    .free_slot       (free_slot),
    .fb_write_enable (fb_write_enable),
    .fb_write_addr   (fb_write_addr),
    .fb_write_data   (fb_write_data),
    .push_valid      (push_valid),
    .push_slot       (push_slot),
    .push_header     (push_header)
  );

  oq_front_buffer u_front_buffer (
    .write_clk    (fabric_clock),
    .write_enable (fb_write_enable),
    .write_addr   (fb_write_addr),
    .write_data   (fb_write_data),
    .read_clk     (buffer_clock),
    .read_enable  (fb_read_enable),
    .read_addr    (fb_read_addr),
    .read_data    (fb_read_data),
    .test_enable  (scan_en)
  );

  // Pass finished cells to the buffer clock
  oq_cell_queue u_cell_queue (
    .fabric_clock        (fabric_clock),
    .fabric_front_reset  (front_reset_fabric),
    .push_valid          (push_valid),
    .push_slot           (push_slot),
    .push_header         (push_header),
    .fabric_block        (fabric_block),
    .fabric_clear        (fabric_clear),
    .free_valid          (free_valid),
    .free_slot           (free_slot),
    .buffer_clock        (buffer_clock),
    .buffer_rst          (buffer_reset),
    .buffer_front_reset  (front_reset_buffer),
    .cell_valid          (cell_valid),
    .cell_slot           (cell_slot),
    .cell_header         (cell_header),
    .cell_pop            (cell_pop),
    .front_block         (front_block),
    .dropped_front_valid (dropped_front_valid),
    .dropped_front_count (dropped_front_count)
  );

  // Drain cells into packet memory
  oq_drain u_drain (
    .clk                (buffer_clock),
    .rst                (buffer_reset),
    .cell_valid         (cell_valid),
    .cell_slot          (cell_slot),
    .cell_header        (cell_header),
    .cell_pop           (cell_pop),
    .front_block        (front_block),
    .fb_read_enable     (fb_read_enable),
    .fb_read_addr       (fb_read_addr),
    .fb_read_data       (fb_read_data),
    .alloc_valid        (alloc_valid),
    .alloc_pointer      (alloc_pointer),
    .alloc_take         (alloc_take),
    .stopped_classes    (stopped_classes),
    .pm_slot_grant      (pm_slot_grant),
    .pm_wr_valid        (pm_wr_valid),
    .pm_wr_addr         (pm_wr_addr),
    .pm_wr_data         (pm_wr_data),
    .enqueue_valid      (enqueue_valid),
    .enqueue_pointer    (enqueue_pointer),
    .enqueue_header     (enqueue_header),
    .dropped_cell_pulse (dropped_cell_pulse)
  );

  // Queue, schedule and recycle pointers
  oq_queue_manager u_queue_mgr (
    .clk               (buffer_clock),
    .rst               (buffer_reset),
    .test_enable       (scan_en),
    .write_cycle       (write_cycle),
    .enqueue_valid     (enqueue_valid),
    .enqueue_pointer   (enqueue_pointer),
    .enqueue_header    (enqueue_header),
    .grant             (grant),
    .head_pointer      (head_pointer),
    .head_header       (head_header),
    .class_nonempty    (class_nonempty),
    .stopped_classes   (stopped_classes),
    .inject_arm        (inject_arm),
    .inject_target     (inject_target),
    .inject_mask       (inject_mask),
    .inject_taken      (inject_taken),
    .free_ecc_single   (free_ecc_single),
    .free_ecc_double   (free_ecc_double),
    .free_inject_taken (free_inject_taken),
    .enqueue_pulse     (enqueue_pulse),
    .enqueue_class     (enqueue_class),
    .ecc_single_pulse  (ecc_single_pulse),
    .ecc_double_pulse  (ecc_double_pulse),
    .double_error_seen (double_error_seen),
    .double_seen_clear (double_seen_clear),
    .queue_length      (queue_length)
  );

  oq_scheduler u_scheduler (
    .clk             (buffer_clock),
    .rst             (buffer_reset),
    .write_cycle     (write_cycle),
    .quantum         (quantum),
    .class_enable    (class_enable),
    .class_nonempty  (class_nonempty),
    .stopped_classes (stopped_classes),
    .head_pointer    (head_pointer),
    .head_header     (head_header),
    .grant           (grant),
    .dq_valid        (dq_valid),
    .dq_ptr          (dq_ptr),
    .dq_hdr          (dq_hdr),
    .dq_ready        (dq_ready),
    .dequeue_pulse   (dequeue_pulse),
    .dequeue_class   (dequeue_class)
  );

  oq_free_list u_free_list (
    .clk                   (buffer_clock),
    .rst                   (buffer_reset),
    .test_enable           (scan_en),
    .write_cycle           (write_cycle),
    .rel_valid             (rel_valid),
    .rel_ptr               (rel_ptr),
    .alloc_valid           (alloc_valid),
    .alloc_pointer         (alloc_pointer),
    .alloc_take            (alloc_take),
    .inject_arm            (inject_arm),
    .inject_target         (inject_target),
    .inject_mask           (inject_mask),
    .free_inject_taken     (free_inject_taken),
    .free_ecc_single       (free_ecc_single),
    .free_ecc_double       (free_ecc_double),
    .dropped_release_pulse (dropped_release_pulse),
    .free_count            (free_count)
  );

  // Settings and counters on the register ring
  oq_ring_node #(
    .RING_NODE_ID (RING_NODE_ID)
  ) u_ring_node (
    .ring_clock            (ring_clock),
    .ring_rst              (ring_reset),
    .ring_in_valid         (ring_in_valid),
    .ring_in_kind          (ring_in_kind),
    .ring_in_addr          (ring_in_addr),
    .ring_in_data          (ring_in_data),
    .ring_out_valid        (ring_out_valid),
    .ring_out_kind         (ring_out_kind),
    .ring_out_addr         (ring_out_addr),
    .ring_out_data         (ring_out_data),
    .buffer_clock          (buffer_clock),
    .buffer_rst            (buffer_reset),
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
    .double_seen_clear     (double_seen_clear),
    .fabric_clock          (fabric_clock),
    .fabric_rst            (fabric_reset),
    .lane_beat             (lane_beat)
  );

  // Scan chains are stitched in layout
  assign scan_out = 16'd0;

endmodule
