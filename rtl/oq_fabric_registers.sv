// Fabric-domain registers of the ring node

module oq_fabric_registers (
  input  logic        clock,
  input  logic        rst,

  // Held request from the ring domain
  input  logic        request_toggle,
  input  logic [1:0]  request_lane,
  output logic        acknowledge_toggle,
  output logic [31:0] read_data,

  // Beats accepted per lane
  input  logic [3:0]  lane_beat
);

  logic        request_synced;
  logic        access;
  logic [31:0] lane_beats [4];

  // Synchronize the request toggle
  // The synchronizer is never reset, so that a request is not replayed after a
  // fabric reset.
  oq_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clock (clock),
    .reset (1'b0),
    .d     (request_toggle),
    .q     (request_synced)
  );

  assign access = request_synced != acknowledge_toggle;

  // Answer each request once
  always_ff @(posedge clock) begin
    if (rst) begin
      if (access) begin
        acknowledge_toggle <= request_synced;
        read_data <= '0;
      end
    end else if (access) begin
      acknowledge_toggle <= request_synced;
      read_data <= lane_beats[request_lane];
    end
  end

  // Count beats per lane
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_counters
    always_ff @(posedge clock) begin
      if (rst) begin
        lane_beats[lane] <= '0;
      end else if (lane_beat[lane]) begin
        lane_beats[lane] <= lane_beats[lane] + 32'd1;
      end
    end
  end

endmodule
