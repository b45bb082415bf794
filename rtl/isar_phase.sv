// CORDIC phase unit

module isar_phase (
  input  logic               clk,
  input  logic               core_clk,
  input  logic               clock_on,
  input  logic               scan_en,
  input  logic               rst_n,
  input  logic               restart,
  input  logic               in_valid,
  input  logic signed [13:0] i_in,
  input  logic signed [13:0] q_in,
  output logic               phase_early,
  output logic               phase_valid,
  output logic [9:0]         phase,
  output logic [7:0]         magnitude
);

  localparam int STEPS = 12;
  localparam int SPLIT = 5;

  // Half of 8 - (sum of all angles), modulo 8192
  localparam logic [12:0] ANGLE_BASE = 13'd5924;

  logic [STEPS+1:0]   stage_valid;
  logic [STEPS+1:0]   stage_load;
  logic [STEPS+1:0]   stage_clk;
  logic signed [13:0] x [STEPS-1];
  logic signed [13:0] y [STEPS-1];
  logic [STEPS-1:0]   turn [STEPS];
  logic               left [STEPS];
  logic signed [13:0] y_last;
  logic [12:0]        angle_sum;
  logic [7:0]         fine_sum;
  logic [12:0]        angle_high;
  logic [7:0]         angle_low;

  // Angle of step i, 16384 to a turn
  function automatic logic [12:0] angle(input int step);
    case (step)
      0:       angle = 13'd2048;
      1:       angle = 13'd1209;
      2:       angle = 13'd639;
      3:       angle = 13'd324;
      4:       angle = 13'd163;
      5:       angle = 13'd81;
      6:       angle = 13'd41;
      7:       angle = 13'd20;
      8:       angle = 13'd10;
      9:       angle = 13'd5;
      10:      angle = 13'd3;
      default: angle = 13'd1;
    endcase
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (restart) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STEPS:0], in_valid};
    end
  end

  // Clock each stage only when the stage ahead of it holds a valid value
  assign stage_load = {stage_valid[STEPS:0], in_valid};

  for (genvar stage = 0; stage <= STEPS + 1; stage++) begin : g_gate
    isar_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (clock_on & stage_load[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // Fold the left half-plane onto the right one
  // Each stage keeps registers of its own, since stages on clocks of their
  // own would otherwise read as memories with a write port for each stage.
  logic signed [13:0] x_first;
  logic signed [13:0] y_first;
  logic               left_first;

  always_ff @(posedge stage_clk[0]) begin
    left_first <= i_in < 0;
    if (i_in < 0) begin
      x_first <= -i_in;
      y_first <= -q_in;
    end else begin
      x_first <= i_in;
      y_first <= q_in;
    end
  end

  assign x[0] = x_first;
  assign y[0] = y_first;
  assign left[0] = left_first;

  // Rotate towards the x axis and keep each direction, 1 for a positive angle.
  // Inputs within [-2560, 2558] take x to at most 5,962 from step 6 on, so
  // 14 bits hold every stage.
  for (genvar step = 0; step < STEPS - 2; step++) begin : g_step
    logic signed [13:0] x_next;
    logic signed [13:0] y_next;
    logic [step:0]      turn_next;
    logic               left_next;

    always_ff @(posedge stage_clk[step+1]) begin
      if (y[step] >= 0) begin
        x_next <= x[step] + (y[step] >>> step);
        y_next <= y[step] - (x[step] >>> step);
      end else begin
        x_next <= x[step] - (y[step] >>> step);
        y_next <= y[step] + (x[step] >>> step);
      end
      for (int past = 0; past < step; past++) begin
        turn_next[past] <= turn[step][past];
      end
      turn_next[step] <= y[step] >= 0;
      left_next <= left[step];
    end

    assign x[step+1] = x_next;
    assign y[step+1] = y_next;
    assign turn[step+1] = STEPS'(turn_next);
    assign left[step+1] = left_next;
  end

  // The last two steps need only the signs of y
  assign y_last = (y[STEPS-2] >= 0) ? y[STEPS-2] - (x[STEPS-2] >>> (STEPS - 2)) : y[STEPS-2] + (x[STEPS-2] >>> (STEPS - 2));

  logic [STEPS-1:0] turn_last;
  logic             left_last;

  always_ff @(posedge stage_clk[STEPS-1]) begin
    for (int past = 0; past < STEPS - 2; past++) begin
      turn_last[past] <= turn[STEPS-2][past];
    end
    turn_last[STEPS-2] <= y[STEPS-2] >= 0;
    turn_last[STEPS-1] <= y_last >= 0;
    left_last <= left[STEPS-2];
  end

  assign turn[STEPS-1] = turn_last;
  assign left[STEPS-1] = left_last;

  // Angle from the directions: half of z + 8, in two sums
  always_comb begin
    angle_sum = ANGLE_BASE + (left[STEPS-1] ? 13'd4096 : 13'd0);
    for (int step = 0; step < SPLIT; step++) begin
      if (turn[STEPS-1][step]) begin
        angle_sum = angle_sum + angle(step);
      end
    end
    fine_sum = '0;
    for (int step = SPLIT; step < STEPS; step++) begin
      if (turn[STEPS-1][step]) begin
        fine_sum = fine_sum + 8'(angle(step));
      end
    end
  end

  always_ff @(posedge stage_clk[STEPS]) begin
    angle_high <= angle_sum;
    angle_low <= fine_sum;
  end

  // The phase holds for the whole slot
  always_ff @(posedge stage_clk[STEPS+1]) begin
    phase <= 10'((angle_high + {5'd0, angle_low}) >> 3);
  end

  // Magnitude: x after the tenth step, about 1.647 |(i, q)|, over 16 and at most 255. It is
  // read from the step register, which holds until the next slot's value reaches it, at
  // least a slot later: the phase history takes it with the phase, four cycles after that
  // register loads.
  assign magnitude = (x[STEPS-2][13:12] != 2'd0) ? 8'hFF : 8'(x[STEPS-2][11:4]);

  assign phase_early = stage_valid[STEPS];
  assign phase_valid = stage_valid[STEPS+1];

endmodule
