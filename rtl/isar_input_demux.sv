// Sample stream demultiplexer

module isar_input_demux #(
  parameter int LANES = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [31:0]            s_axis_smp_tdata,
  input  logic                   s_axis_smp_tvalid,
  output logic                   s_axis_smp_tready,
  input  logic [2:0]             s_axis_smp_tdest,

  output logic [LANES-1:0]       lane_valid,
  output logic [LANES-1:0][26:0] lane_data,
  output logic                   bad_dest
);

  logic        ready_q;
  logic        beat;
  logic        centre_valid_q;
  logic [26:0] centre_data_q;
  logic [2:0]  centre_dest_q;

  // Ready rises one cycle after the reset is released and never drops
  // otherwise, because every lane takes or drops its samples itself. A
  // second skid entry could never fill, so the centre stage is the only
  // buffer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
    end
  end

  assign s_axis_smp_tready = ready_q;
  assign beat = s_axis_smp_tvalid & ready_q;

  // Centre stage beside the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centre_valid_q <= 1'b0;
    end else begin
      centre_valid_q <= beat;
    end
  end

  // Drop the reserved bits [31:27] here
  always_ff @(posedge clk) begin
    if (beat) begin
      centre_data_q <= s_axis_smp_tdata[26:0];
      centre_dest_q <= s_axis_smp_tdest;
    end
  end

  // Lane stage, placed beside each lane as its input register
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic hit;

    assign hit = centre_valid_q & (centre_dest_q == 3'(lane));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_valid[lane] <= 1'b0;
      end else begin
        lane_valid[lane] <= hit;
      end
    end

    always_ff @(posedge clk) begin
      if (hit) begin
        lane_data[lane] <= centre_data_q;
      end
    end
  end

  // Flag destinations beyond the last lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bad_dest <= 1'b0;
    end else begin
      bad_dest <= centre_valid_q & (centre_dest_q >= 3'(LANES));
    end
  end

endmodule
