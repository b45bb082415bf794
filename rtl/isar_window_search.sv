// Window search

module isar_window_search (
  input  logic        clk,
  input  logic        core_clk,
  input  logic        clock_on,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        payload_begin,
  input  logic        mode,
  input  logic        phase_early,
  input  logic        phase_valid,
  input  logic [9:0]  phase,
  input  logic [7:0]  magnitude,
  output logic        result_valid,
  output logic [2:0]  result_hyp,
  output logic [11:0] result_metric,
  output logic [2:0]  result_code,
  output logic [8:0]  result_ref,
  output logic [7:0]  result_change
);

  localparam int TERMS = 6;
  localparam int LAYERS = 5;
  localparam int MIDDLE_LAYER = 2;
  localparam int LAST_LAYER = 4;
  localparam int KEY = 9;
  localparam logic [2:0] LAST_TERM = 3'd5;
  localparam logic [2:0] LAST_DIFFERENCE = 3'd4;
  localparam logic [3:0] FIRST_CANDIDATE = 4'd5;
  localparam logic [3:0] LAST_STEP = 4'd10;
  localparam logic [2:0] FULL = 3'd6;
  localparam logic [4:0] LAST_FRAME = 5'd17;
  localparam logic [4:0] FIRST_UPDATE = 5'd2;
  localparam logic [4:0] FIRST_USE = 5'd4;

  // Hypothesis counter and frame count
  logic [2:0]         next_hyp;
  logic [4:0]         frame;

  // Rotation estimate of each hypothesis, 16 to a phase unit
  logic [7:0][11:0]   estimate;
  logic [11:0]        slot_estimate;
  logic [11:0]        scaled [TERMS];
  logic signed [12:0] estimate_error;
  logic [11:0]        estimate_next;

  // History of the arriving hypothesis
  logic               a_valid;
  logic [2:0]         a_fill;
  logic [2:0]         a_hyp;
  logic               a_track;
  logic [2:0]         a_gain;
  logic [7:0]         a_rotation [TERMS];
  logic [9:0]         a_newest;
  logic [TERMS-2:0][7:0] a_older;
  logic [7:0]         a_change;

  // Residuals
  logic [9:0]         first_step;
  logic [9:0]         first_term;
  logic [7:0]         step_phase [TERMS];
  logic [2:0]         b_hyp;
  logic               b_track;
  logic [2:0]         b_gain;
  logic [7:0]         b_raw;
  logic [11:0]        b_estimate;
  logic [9:0]         grid_offset;
  logic               b_valid;
  logic [2:0]         b_fill;
  logic [2:0]         b_grid;
  logic [7:0]         b_residual [TERMS];
  logic [10:0]        residual_sum;
  logic [2:0]         term1_position;

  // Sorting network on keys {missing, residual}: two layers a stage, then the last
  logic               sort_valid;
  logic [KEY-1:0]     sort_key [TERMS];
  logic               late_valid;
  logic [KEY-1:0]     sort_late [TERMS];
  logic [7:0]         sorted [TERMS];
  logic [2:0]         held_fill;
  logic [2:0]         held_grid;
  logic [10:0]        held_sum;
  logic [2:0]         held_position;
  logic [7:0]         held_change;

  // Candidate scan stream
  logic               stream_run;
  logic               stream_second;
  logic [2:0]         stream_term;
  logic               stream_last;
  logic [7:0]         stream_residual;
  logic               f2_valid;
  logic               f2_second;
  logic               f2_include;
  logic [8:0]         f2_cos;
  logic [8:0]         f2_sin;
  logic [8:0]         f2_cos_far;
  logic [8:0]         f2_sin_far;
  logic               f3_valid;
  logic signed [10:0] f3_x;
  logic signed [9:0]  f3_y;
  logic               sum_valid;
  logic signed [12:0] sum_x;
  logic signed [12:0] sum_y;
  logic signed [5:0]  high_x;
  logic signed [5:0]  high_y;
  logic               part_valid;
  logic [9:0]         part_high;
  logic signed [13:0] part_middle;
  logic [14:0]        part_low;
  logic               power_valid;
  logic [23:0]        power;
  logic [3:0]         scan_step;
  logic [2:0]         candidate;
  logic               counted;
  logic [23:0]        best_power;
  logic [2:0]         best_index;
  logic               scan_done;

  // Slot data kept for the decision
  logic [2:0]         m_fill;
  logic [2:0]         m_grid;
  logic [10:0]        m_sum;
  logic [2:0]         m_position;
  logic [7:0]         m_change;

  // Mean residual and decision
  logic               g1_valid;
  logic [11:0]        g1_total;
  logic [11:0]        g1_metric;
  logic               g1_moved;
  logic               g2_valid;
  logic [15:0]        g2_high;
  logic [17:6]        g2_low;
  logic               g3_valid;
  logic [21:0]        mean_scaled;
  logic [9:0]         g3_offset;
  logic [1:0]         nearest;
  logic [2:0]         decided_step;
  logic [2:0]         code;
  logic [8:0]         reference;
  logic [2:0]         decided_hyp;

  function automatic logic [KEY-1:0] lower(input logic [KEY-1:0] first, input logic [KEY-1:0] second);
    lower = (first < second) ? first : second;
  endfunction

  function automatic logic [KEY-1:0] upper(input logic [KEY-1:0] first, input logic [KEY-1:0] second);
    upper = (first < second) ? second : first;
  endfunction

  // Partner of each position in the optimal six-input network; a position without one passes
  function automatic int partner(input int layer, input int position);
    case (layer)
      0: begin
        case (position)
          0: partner = 5;
          1: partner = 3;
          2: partner = 4;
          3: partner = 1;
          4: partner = 2;
          default: partner = 0;
        endcase
      end
      1: begin
        case (position)
          1: partner = 2;
          2: partner = 1;
          3: partner = 4;
          4: partner = 3;
          default: partner = position;
        endcase
      end
      2: begin
        case (position)
          0: partner = 3;
          2: partner = 5;
          3: partner = 0;
          5: partner = 2;
          default: partner = position;
        endcase
      end
      3: begin
        case (position)
          0: partner = 1;
          1: partner = 0;
          2: partner = 3;
          3: partner = 2;
          4: partner = 5;
          default: partner = 4;
        endcase
      end
      default: begin
        case (position)
          1: partner = 2;
          2: partner = 1;
          3: partner = 4;
          4: partner = 3;
          default: partner = position;
        endcase
      end
    endcase
  endfunction

  // Reciprocal of the term count, 4096 for one
  function automatic logic [12:0] reciprocal(input logic [2:0] count);
    case (count)
      3'd1:    reciprocal = 13'd4096;
      3'd2:    reciprocal = 13'd2048;
      3'd3:    reciprocal = 13'd1365;
      3'd4:    reciprocal = 13'd1024;
      3'd5:    reciprocal = 13'd819;
      default: reciprocal = 13'd683;
    endcase
  endfunction

  // round(511 cos(2 pi a / 1024)) for the first quadrant
  function automatic logic [8:0] cosine(input logic [7:0] angle);
    case (angle)
      8'd0:   cosine = 9'd511;
      8'd1:   cosine = 9'd511;
      8'd2:   cosine = 9'd511;
      8'd3:   cosine = 9'd511;
      8'd4:   cosine = 9'd511;
      8'd5:   cosine = 9'd511;
      8'd6:   cosine = 9'd511;
      8'd7:   cosine = 9'd511;
      8'd8:   cosine = 9'd510;
      8'd9:   cosine = 9'd510;
      8'd10:  cosine = 9'd510;
      8'd11:  cosine = 9'd510;
      8'd12:  cosine = 9'd510;
      8'd13:  cosine = 9'd509;
      8'd14:  cosine = 9'd509;
      8'd15:  cosine = 9'd509;
      8'd16:  cosine = 9'd509;
      8'd17:  cosine = 9'd508;
      8'd18:  cosine = 9'd508;
      8'd19:  cosine = 9'd508;
      8'd20:  cosine = 9'd507;
      8'd21:  cosine = 9'd507;
      8'd22:  cosine = 9'd506;
      8'd23:  cosine = 9'd506;
      8'd24:  cosine = 9'd505;
      8'd25:  cosine = 9'd505;
      8'd26:  cosine = 9'd505;
      8'd27:  cosine = 9'd504;
      8'd28:  cosine = 9'd503;
      8'd29:  cosine = 9'd503;
      8'd30:  cosine = 9'd502;
      8'd31:  cosine = 9'd502;
      8'd32:  cosine = 9'd501;
      8'd33:  cosine = 9'd501;
      8'd34:  cosine = 9'd500;
      8'd35:  cosine = 9'd499;
      8'd36:  cosine = 9'd499;
      8'd37:  cosine = 9'd498;
      8'd38:  cosine = 9'd497;
      8'd39:  cosine = 9'd496;
      8'd40:  cosine = 9'd496;
      8'd41:  cosine = 9'd495;
      8'd42:  cosine = 9'd494;
      8'd43:  cosine = 9'd493;
      8'd44:  cosine = 9'd492;
      8'd45:  cosine = 9'd492;
      8'd46:  cosine = 9'd491;
      8'd47:  cosine = 9'd490;
      8'd48:  cosine = 9'd489;
      8'd49:  cosine = 9'd488;
      8'd50:  cosine = 9'd487;
      8'd51:  cosine = 9'd486;
      8'd52:  cosine = 9'd485;
      8'd53:  cosine = 9'd484;
      8'd54:  cosine = 9'd483;
      8'd55:  cosine = 9'd482;
      8'd56:  cosine = 9'd481;
      8'd57:  cosine = 9'd480;
      8'd58:  cosine = 9'd479;
      8'd59:  cosine = 9'd478;
      8'd60:  cosine = 9'd477;
      8'd61:  cosine = 9'd476;
      8'd62:  cosine = 9'd474;
      8'd63:  cosine = 9'd473;
      8'd64:  cosine = 9'd472;
      8'd65:  cosine = 9'd471;
      8'd66:  cosine = 9'd470;
      8'd67:  cosine = 9'd468;
      8'd68:  cosine = 9'd467;
      8'd69:  cosine = 9'd466;
      8'd70:  cosine = 9'd465;
      8'd71:  cosine = 9'd463;
      8'd72:  cosine = 9'd462;
      8'd73:  cosine = 9'd461;
      8'd74:  cosine = 9'd459;
      8'd75:  cosine = 9'd458;
      8'd76:  cosine = 9'd456;
      8'd77:  cosine = 9'd455;
      8'd78:  cosine = 9'd454;
      8'd79:  cosine = 9'd452;
      8'd80:  cosine = 9'd451;
      8'd81:  cosine = 9'd449;
      8'd82:  cosine = 9'd448;
      8'd83:  cosine = 9'd446;
      8'd84:  cosine = 9'd445;
      8'd85:  cosine = 9'd443;
      8'd86:  cosine = 9'd441;
      8'd87:  cosine = 9'd440;
      8'd88:  cosine = 9'd438;
      8'd89:  cosine = 9'd437;
      8'd90:  cosine = 9'd435;
      8'd91:  cosine = 9'd433;
      8'd92:  cosine = 9'd432;
      8'd93:  cosine = 9'd430;
      8'd94:  cosine = 9'd428;
      8'd95:  cosine = 9'd427;
      8'd96:  cosine = 9'd425;
      8'd97:  cosine = 9'd423;
      8'd98:  cosine = 9'd421;
      8'd99:  cosine = 9'd420;
      8'd100: cosine = 9'd418;
      8'd101: cosine = 9'd416;
      8'd102: cosine = 9'd414;
      8'd103: cosine = 9'd412;
      8'd104: cosine = 9'd410;
      8'd105: cosine = 9'd409;
      8'd106: cosine = 9'd407;
      8'd107: cosine = 9'd405;
      8'd108: cosine = 9'd403;
      8'd109: cosine = 9'd401;
      8'd110: cosine = 9'd399;
      8'd111: cosine = 9'd397;
      8'd112: cosine = 9'd395;
      8'd113: cosine = 9'd393;
      8'd114: cosine = 9'd391;
      8'd115: cosine = 9'd389;
      8'd116: cosine = 9'd387;
      8'd117: cosine = 9'd385;
      8'd118: cosine = 9'd383;
      8'd119: cosine = 9'd381;
      8'd120: cosine = 9'd379;
      8'd121: cosine = 9'd377;
      8'd122: cosine = 9'd374;
      8'd123: cosine = 9'd372;
      8'd124: cosine = 9'd370;
      8'd125: cosine = 9'd368;
      8'd126: cosine = 9'd366;
      8'd127: cosine = 9'd364;
      8'd128: cosine = 9'd361;
      8'd129: cosine = 9'd359;
      8'd130: cosine = 9'd357;
      8'd131: cosine = 9'd355;
      8'd132: cosine = 9'd352;
      8'd133: cosine = 9'd350;
      8'd134: cosine = 9'd348;
      8'd135: cosine = 9'd345;
      8'd136: cosine = 9'd343;
      8'd137: cosine = 9'd341;
      8'd138: cosine = 9'd338;
      8'd139: cosine = 9'd336;
      8'd140: cosine = 9'd334;
      8'd141: cosine = 9'd331;
      8'd142: cosine = 9'd329;
      8'd143: cosine = 9'd327;
      8'd144: cosine = 9'd324;
      8'd145: cosine = 9'd322;
      8'd146: cosine = 9'd319;
      8'd147: cosine = 9'd317;
      8'd148: cosine = 9'd314;
      8'd149: cosine = 9'd312;
      8'd150: cosine = 9'd309;
      8'd151: cosine = 9'd307;
      8'd152: cosine = 9'd304;
      8'd153: cosine = 9'd302;
      8'd154: cosine = 9'd299;
      8'd155: cosine = 9'd297;
      8'd156: cosine = 9'd294;
      8'd157: cosine = 9'd292;
      8'd158: cosine = 9'd289;
      8'd159: cosine = 9'd286;
      8'd160: cosine = 9'd284;
      8'd161: cosine = 9'd281;
      8'd162: cosine = 9'd279;
      8'd163: cosine = 9'd276;
      8'd164: cosine = 9'd273;
      8'd165: cosine = 9'd271;
      8'd166: cosine = 9'd268;
      8'd167: cosine = 9'd265;
      8'd168: cosine = 9'd263;
      8'd169: cosine = 9'd260;
      8'd170: cosine = 9'd257;
      8'd171: cosine = 9'd255;
      8'd172: cosine = 9'd252;
      8'd173: cosine = 9'd249;
      8'd174: cosine = 9'd246;
      8'd175: cosine = 9'd244;
      8'd176: cosine = 9'd241;
      8'd177: cosine = 9'd238;
      8'd178: cosine = 9'd235;
      8'd179: cosine = 9'd233;
      8'd180: cosine = 9'd230;
      8'd181: cosine = 9'd227;
      8'd182: cosine = 9'd224;
      8'd183: cosine = 9'd221;
      8'd184: cosine = 9'd218;
      8'd185: cosine = 9'd216;
      8'd186: cosine = 9'd213;
      8'd187: cosine = 9'd210;
      8'd188: cosine = 9'd207;
      8'd189: cosine = 9'd204;
      8'd190: cosine = 9'd201;
      8'd191: cosine = 9'd198;
      8'd192: cosine = 9'd196;
      8'd193: cosine = 9'd193;
      8'd194: cosine = 9'd190;
      8'd195: cosine = 9'd187;
      8'd196: cosine = 9'd184;
      8'd197: cosine = 9'd181;
      8'd198: cosine = 9'd178;
      8'd199: cosine = 9'd175;
      8'd200: cosine = 9'd172;
      8'd201: cosine = 9'd169;
      8'd202: cosine = 9'd166;
      8'd203: cosine = 9'd163;
      8'd204: cosine = 9'd160;
      8'd205: cosine = 9'd157;
      8'd206: cosine = 9'd154;
      8'd207: cosine = 9'd151;
      8'd208: cosine = 9'd148;
      8'd209: cosine = 9'd145;
      8'd210: cosine = 9'd142;
      8'd211: cosine = 9'd139;
      8'd212: cosine = 9'd136;
      8'd213: cosine = 9'd133;
      8'd214: cosine = 9'd130;
      8'd215: cosine = 9'd127;
      8'd216: cosine = 9'd124;
      8'd217: cosine = 9'd121;
      8'd218: cosine = 9'd118;
      8'd219: cosine = 9'd115;
      8'd220: cosine = 9'd112;
      8'd221: cosine = 9'd109;
      8'd222: cosine = 9'd106;
      8'd223: cosine = 9'd103;
      8'd224: cosine = 9'd100;
      8'd225: cosine = 9'd97;
      8'd226: cosine = 9'd94;
      8'd227: cosine = 9'd90;
      8'd228: cosine = 9'd87;
      8'd229: cosine = 9'd84;
      8'd230: cosine = 9'd81;
      8'd231: cosine = 9'd78;
      8'd232: cosine = 9'd75;
      8'd233: cosine = 9'd72;
      8'd234: cosine = 9'd69;
      8'd235: cosine = 9'd66;
      8'd236: cosine = 9'd63;
      8'd237: cosine = 9'd59;
      8'd238: cosine = 9'd56;
      8'd239: cosine = 9'd53;
      8'd240: cosine = 9'd50;
      8'd241: cosine = 9'd47;
      8'd242: cosine = 9'd44;
      8'd243: cosine = 9'd41;
      8'd244: cosine = 9'd38;
      8'd245: cosine = 9'd34;
      8'd246: cosine = 9'd31;
      8'd247: cosine = 9'd28;
      8'd248: cosine = 9'd25;
      8'd249: cosine = 9'd22;
      8'd250: cosine = 9'd19;
      8'd251: cosine = 9'd16;
      8'd252: cosine = 9'd13;
      8'd253: cosine = 9'd9;
      8'd254: cosine = 9'd6;
      8'd255: cosine = 9'd3;
    endcase
  endfunction

  // The sine is the cosine mirrored about a = 128
  function automatic logic [8:0] sine(input logic [7:0] angle);
    if (angle == 8'd0) begin
      sine = 9'd0;
    end else begin
      sine = cosine(8'd0 - angle);
    end
  endfunction

  // Gain of the estimate update as a right shift, from 1 in frame 2 to 1/16 from frame 17
  function automatic logic [2:0] gain_shift(input logic [4:0] count);
    if (count >= 5'd17) begin
      gain_shift = 3'd4;
    end else if (count >= 5'd9) begin
      gain_shift = 3'd3;
    end else if (count >= 5'd5) begin
      gain_shift = 3'd2;
    end else if (count >= 5'd3) begin
      gain_shift = 3'd1;
    end else begin
      gain_shift = 3'd0;
    end
  endfunction

  // Hypothesis counter and the shared frame count. Every frame runs all eight slots, so the
  // frame and fill counts of the hypotheses are always equal and one counter stands for
  // them; it moves on after hypothesis 7 and stops at 17, the last frame whose gain differs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_hyp <= '0;
    end else if (restart) begin
      next_hyp <= '0;
    end else if (phase_valid) begin
      next_hyp <= next_hyp + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= '0;
    end else if (payload_begin) begin
      frame <= '0;
    end else if (phase_valid && !restart && next_hyp == 3'd7 && frame != LAST_FRAME) begin
      frame <= frame + 5'd1;
    end
  end

  // Phase history, with the read register at its output
  isar_phase_history #(
    .TERMS (TERMS)
  ) u_history (
    .clk             (clk),
    .core_clk        (core_clk),
    .clock_on        (clock_on),
    .scan_en         (scan_en),
    .rst_n           (rst_n),
    .write_early     (phase_early & ~restart),
    .write_hyp       (next_hyp),
    .write_phase     (phase),
    .write_magnitude (magnitude),
    .selected_newest (a_newest),
    .selected_older  (a_older),
    .selected_change (a_change)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= phase_valid & ~restart;
    end
  end

  always_ff @(posedge clk) begin
    a_fill <= (frame > 5'(FULL)) ? FULL : frame[2:0];
  end

  // Scale the slot's estimate by the age of each term, rounded to phase units. Only the low
  // eight bits reach a residual, and term 1's eight bits hold its whole range of +-128.
  assign slot_estimate = estimate[next_hyp];

  always_comb begin
    for (int term = 0; term < TERMS; term++) begin
      scaled[term] = 12'(slot_estimate * 12'(term + 1)) + 12'd8;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_valid) begin
      a_hyp <= next_hyp;
      a_track <= frame >= FIRST_UPDATE;
      a_gain <= gain_shift(frame);
      for (int term = 0; term < TERMS; term++) begin
        a_rotation[term] <= (frame >= FIRST_USE) ? scaled[term][11:4] : 8'd0;
      end
    end
  end

  // Remove the decided steps and the rotation of each age, then take the residual modulo Q.
  // The phase holds for the slot. For pi/4-DQPSK every code is odd, so the decisions since
  // term k' add 128 (k' - 1) modulo 256; for 8DPSK they vanish modulo 128.
  always_comb begin
    first_step = phase - a_newest;
    first_term = first_step - {{2{a_rotation[0][7]}}, a_rotation[0]};
    step_phase[0] = first_term[7:0];
    for (int term = 1; term < TERMS; term++) begin
      step_phase[term] = phase[7:0] - a_older[term-1] - {term[0], 7'd0} - a_rotation[term];
    end
  end

  assign grid_offset = first_term - 10'd128;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid & ~restart;
    end
  end

  // The residuals hold for the slot, until the sort is done with them
  always_ff @(posedge clk) begin
    if (a_valid) begin
      b_fill <= a_fill;
      if (mode) begin
        b_grid <= first_term[9:7];
      end else begin
        b_grid <= {1'b0, grid_offset[9:8]};
      end
      // Zero the residual of a missing term: its history is not written yet
      for (int term = 0; term < TERMS; term++) begin
        if (3'(term) < a_fill) begin
          b_residual[term] <= {~mode & ~step_phase[term][7], step_phase[term][6:0]};
        end else begin
          b_residual[term] <= '0;
        end
      end
    end
  end

  // Term 1's residual without the rotation, centred on the grid point
  always_ff @(posedge clk) begin
    if (a_valid) begin
      b_hyp <= a_hyp;
      b_track <= a_track;
      b_gain <= a_gain;
      b_raw <= {mode ? first_step[6] : ~first_step[7], first_step[6:0]};
      b_estimate <= estimate[a_hyp];
    end
  end

  // Move the estimate toward 16 times that residual. It stays within the range of its
  // targets, [-2048, 2032], so twelve bits hold it.
  assign estimate_error = {b_raw[7], b_raw, 4'd0} - {b_estimate[11], b_estimate};
  assign estimate_next = b_estimate + 12'(estimate_error >>> b_gain);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate <= '0;
    end else if (payload_begin) begin
      estimate <= '0;
    end else if (b_valid && b_track && !restart) begin
      estimate[b_hyp] <= estimate_next;
    end
  end

  // Sum of the residuals; term 1 sorts ahead of equal ones, so its position counts the smaller ones
  always_comb begin
    residual_sum = '0;
    term1_position = '0;
    for (int term = 0; term < TERMS; term++) begin
      residual_sum = residual_sum + 11'(b_residual[term]);
    end
    for (int term = 1; term < TERMS; term++) begin
      if (3'(term) < b_fill && b_residual[term] < b_residual[0]) begin
        term1_position = term1_position + 3'd1;
      end
    end
  end

  // Sort; equal keys carry equal residuals, so their order does not matter
  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layer
    logic [KEY-1:0] keys_in [TERMS];
    logic [KEY-1:0] keys_out [TERMS];

    for (genvar term = 0; term < TERMS; term++) begin : g_term
      if (layer == 0) begin : g_first
        assign keys_in[term] = {3'(term) >= b_fill, b_residual[term]};
      end else if (layer == MIDDLE_LAYER) begin : g_middle
        assign keys_in[term] = sort_key[term];
      end else if (layer == LAST_LAYER) begin : g_last
        assign keys_in[term] = sort_late[term];
      end else begin : g_chain
        assign keys_in[term] = g_layer[layer-1].keys_out[term];
      end
      if (partner(layer, term) == term) begin : g_pass
        assign keys_out[term] = keys_in[term];
      end else if (partner(layer, term) > term) begin : g_low
        assign keys_out[term] = lower(keys_in[term], keys_in[partner(layer, term)]);
      end else begin : g_high
        assign keys_out[term] = upper(keys_in[term], keys_in[partner(layer, term)]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sort_valid <= 1'b0;
      late_valid <= 1'b0;
    end else if (restart) begin
      sort_valid <= 1'b0;
      late_valid <= 1'b0;
    end else begin
      sort_valid <= b_valid;
      late_valid <= sort_valid;
    end
  end

  always_ff @(posedge clk) begin
    sort_key <= g_layer[MIDDLE_LAYER-1].keys_out;
    sort_late <= g_layer[LAST_LAYER-1].keys_out;
  end

  // The sorted residuals and the slot data hold while the scan streams from them
  always_ff @(posedge clk) begin
    if (late_valid) begin
      held_fill <= b_fill;
      held_grid <= b_grid;
      held_sum <= residual_sum;
      held_position <= term1_position;
      held_change <= a_change;
      for (int term = 0; term < TERMS; term++) begin
        sorted[term] <= g_layer[LAST_LAYER].keys_out[term][7:0];
      end
    end
  end

  // Stream eleven steps: six phasors P(u) for S(0), then five differences
  assign stream_last = stream_second && stream_term == LAST_DIFFERENCE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_run <= 1'b0;
      stream_second <= 1'b0;
      stream_term <= '0;
    end else if (restart) begin
      stream_run <= 1'b0;
      stream_second <= 1'b0;
      stream_term <= '0;
    end else if (late_valid) begin
      stream_run <= 1'b1;
      stream_second <= 1'b0;
      stream_term <= '0;
    end else if (stream_run) begin
      if (stream_last) begin
        stream_run <= 1'b0;
      end
      if (!stream_second && stream_term == LAST_TERM) begin
        stream_second <= 1'b1;
        stream_term <= '0;
      end else begin
        stream_term <= stream_term + 3'd1;
      end
    end
  end

  always_comb begin
    stream_residual = sorted[0];
    for (int term = 1; term < TERMS; term++) begin
      if (stream_term == 3'(term)) begin
        stream_residual = sorted[term];
      end
    end
  end

  // F2: phasor tables at u, and for 8DPSK, where u is below 128, also at u + 128
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f2_valid <= 1'b0;
    end else begin
      f2_valid <= stream_run & ~restart;
    end
  end

  always_ff @(posedge clk) begin
    f2_second <= stream_second;
    f2_include <= !stream_second && stream_term < held_fill;
    f2_cos <= cosine(stream_residual);
    f2_sin <= sine(stream_residual);
    f2_cos_far <= cosine({1'b1, stream_residual[6:0]});
    f2_sin_far <= sine({1'b1, stream_residual[6:0]});
  end

  // F3: addend, P(u) or P(u + Q) - P(u); for Q = 256, P(u + Q) is P(u) turned by 90 degrees
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f3_valid <= 1'b0;
    end else begin
      f3_valid <= f2_valid & ~restart;
    end
  end

  always_ff @(posedge clk) begin
    if (!f2_second) begin
      if (f2_include) begin
        f3_x <= $signed({2'b00, f2_cos});
        f3_y <= $signed({1'b0, f2_sin});
      end else begin
        f3_x <= '0;
        f3_y <= '0;
      end
    end else if (mode) begin
      f3_x <= $signed({2'b00, f2_cos_far}) - $signed({2'b00, f2_cos});
      f3_y <= $signed({1'b0, f2_sin_far}) - $signed({1'b0, f2_sin});
    end else begin
      f3_x <= -$signed({2'b00, f2_sin}) - $signed({2'b00, f2_cos});
      f3_y <= $signed({1'b0, f2_cos}) - $signed({1'b0, f2_sin});
    end
  end

  // Running sum S, one of the two loops; a step after an idle cycle starts it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= f3_valid & ~restart;
    end
  end

  always_ff @(posedge clk) begin
    if (f3_valid) begin
      if (!sum_valid) begin
        sum_x <= 13'(f3_x);
        sum_y <= 13'(f3_y);
      end else begin
        sum_x <= sum_x + 13'(f3_x);
        sum_y <= sum_y + 13'(f3_y);
      end
    end
  end

  // |S|^2 in two stages: with S = 128 h + l, S^2 = 16384 h^2 + 256 h l + l^2, summed modulo 2^24
  assign high_x = 6'(sum_x >>> 7);
  assign high_y = 6'(sum_y >>> 7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
      power_valid <= 1'b0;
    end else begin
      part_valid <= sum_valid & ~restart;
      power_valid <= part_valid & ~restart;
    end
  end

  always_ff @(posedge clk) begin
    part_high <= 10'(12'(high_x) * 12'(high_x) + 12'(high_y) * 12'(high_y));
    part_middle <= 14'(high_x) * $signed({7'd0, sum_x[6:0]}) + 14'(high_y) * $signed({7'd0, sum_y[6:0]});
    part_low <= {8'd0, sum_x[6:0]} * {8'd0, sum_x[6:0]} + {8'd0, sum_y[6:0]} * {8'd0, sum_y[6:0]};
    power <= {part_high, 14'd0} + 24'({{2{part_middle[13]}}, part_middle, 8'd0}) + {9'd0, part_low};
  end

  // Best candidate, the other loop. Steps 5 to 10 of the stream are candidates 0 to 5, and a
  // later one wins only when strictly greater.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_step <= '0;
      scan_done <= 1'b0;
    end else begin
      scan_step <= (power_valid && !restart) ? scan_step + 4'd1 : 4'd0;
      scan_done <= power_valid & (scan_step == LAST_STEP) & ~restart;
    end
  end

  assign candidate = 3'(scan_step - FIRST_CANDIDATE);
  assign counted = power_valid && scan_step >= FIRST_CANDIDATE && (candidate == 3'd0 || candidate < m_fill);

  always_ff @(posedge clk) begin
    if (counted && (candidate == 3'd0 || power > best_power)) begin
      best_power <= power;
      best_index <= candidate;
    end
  end

  // Keep the slot data before the next slot reaches the end of the sort
  always_ff @(posedge clk) begin
    if (stream_run && stream_last) begin
      m_fill <= held_fill;
      m_grid <= held_grid;
      m_sum <= held_sum;
      m_position <= held_position;
      m_change <= held_change;
    end
  end

  // G1: residual total with the lowest c* residuals moved up by Q
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g1_valid <= 1'b0;
      g2_valid <= 1'b0;
      g3_valid <= 1'b0;
    end else begin
      g1_valid <= scan_done & ~restart;
      g2_valid <= g1_valid & ~restart;
      g3_valid <= g2_valid & ~restart;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_done) begin
      if (mode) begin
        g1_total <= 12'(m_sum) + {2'd0, best_index, 7'd0};
      end else begin
        g1_total <= 12'(m_sum) + {1'b0, best_index, 8'd0};
      end
      g1_metric <= best_power[23:12];
      g1_moved <= m_position < best_index;
    end
  end

  // G2: divide by the term count, in two halves of the total
  always_ff @(posedge clk) begin
    if (g1_valid) begin
      g2_high <= 16'({13'd0, g1_total[11:6]} * {6'd0, reciprocal(m_fill)});
      g2_low <= 12'(({12'd0, g1_total[5:0]} * {5'd0, reciprocal(m_fill)}) >> 6);
    end
  end

  // G3: b + Q/2, with b the mean rounded to the nearest unit
  always_comb begin
    if (mode) begin
      mean_scaled = {g2_high, 6'd0} + {4'd0, g2_low, 6'd0} + 22'd2048 + 22'(64 * 4096);
    end else begin
      mean_scaled = {g2_high, 6'd0} + {4'd0, g2_low, 6'd0} + 22'd2048 + 22'(128 * 4096);
    end
  end

  always_ff @(posedge clk) begin
    if (g2_valid) begin
      g3_offset <= mean_scaled[21:12];
    end
  end

  // G4: grid step of the mean, decision and reference phase
  always_comb begin
    if (mode) begin
      nearest = g3_offset[8:7];
      reference = {2'd0, g3_offset[6:0]} - 9'd64;
    end else begin
      nearest = g3_offset[9:8];
      reference = {1'd0, g3_offset[7:0]} - 9'd128;
    end
    decided_step = m_grid + {1'b0, nearest} - {2'd0, g1_moved};
    if (mode) begin
      code = decided_step;
    end else begin
      code = {decided_step[1:0], 1'b1};
    end
  end

  // Results come in hypothesis order, eight a deciding frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      decided_hyp <= '0;
    end else if (restart) begin
      result_valid <= 1'b0;
      decided_hyp <= '0;
    end else begin
      result_valid <= g3_valid & (m_fill != 3'd0);
      if (g3_valid && m_fill != 3'd0) begin
        decided_hyp <= decided_hyp + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (g3_valid) begin
      result_hyp <= decided_hyp;
      result_code <= code;
      result_ref <= reference;
    end
  end

  // The window metric holds until the next slot's scan ends, and the magnitude change of
  // the slot with the rest of its slot data
  assign result_metric = g1_metric;
  assign result_change = m_change;

endmodule
