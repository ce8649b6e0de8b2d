// Skid in functional mode

module oq_skid_functional #(
  parameter int SKID_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         lane_valid,
  input  logic [255:0] lane_data,
  input  logic [15:0]  lane_hdr,
  output logic         lane_credit,
  output logic         head_valid,
  output logic         head_beat,
  output logic [15:0]  head_hdr,
  output logic [255:0] head_data,
  input  logic         pop,
  output logic         beat_accepted
);

  // Hold scan shift off, as the whole block's check holds scan_en
  oq_skid #(
    .SKID_DEPTH (SKID_DEPTH)
  ) u_skid (
    .clk           (clk),
    .rst           (rst),
    .lane_valid    (lane_valid),
    .lane_data     (lane_data),
    .lane_hdr      (lane_hdr),
    .lane_credit   (lane_credit),
    .head_valid    (head_valid),
    .head_beat     (head_beat),
    .head_hdr      (head_hdr),
    .head_data     (head_data),
    .pop           (pop),
    .beat_accepted (beat_accepted),
    .test_enable   (1'b0)
  );

endmodule
