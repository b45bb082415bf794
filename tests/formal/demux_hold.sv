// Held lane data of the input demultiplexer

module demux_hold #(
  parameter int LANES = 6
) (
  input wire        clk,
  input wire        rst_n,
  input wire [31:0] s_axis_smp_tdata,
  input wire        s_axis_smp_tvalid,
  input wire [2:0]  s_axis_smp_tdest
);

  wire                 s_axis_smp_tready;
  wire [LANES-1:0]     lane_valid;
  wire [LANES*27-1:0]  lane_data;
  wire                 bad_dest;
  reg  [LANES*27-1:0]  previous_data;

  isar_input_demux u_demux (
    .clk               (clk),
    .rst_n             (rst_n),
    .s_axis_smp_tdata  (s_axis_smp_tdata),
    .s_axis_smp_tvalid (s_axis_smp_tvalid),
    .s_axis_smp_tready (s_axis_smp_tready),
    .s_axis_smp_tdest  (s_axis_smp_tdest),
    .lane_valid        (lane_valid),
    .lane_data         (lane_data),
    .bad_dest          (bad_dest)
  );

  always @(posedge clk) previous_data <= lane_data;

  // Check that each lane's data holds out of reset in every cycle without its valid
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always @* begin
      if (!$initstate && rst_n && !lane_valid[lane])
        assert (lane_data[lane*27 +: 27] == previous_data[lane*27 +: 27]);
    end
  end

  // Check that a lane sees beats at all
  for (genvar lane = 0; lane < LANES; lane++) begin : g_cover
    always @* cover (lane_valid[lane] && lane_data[lane*27 + 26]);
  end

endmodule
