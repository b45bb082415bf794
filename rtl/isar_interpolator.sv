// Polyphase interpolator

module isar_interpolator (
  input  logic               clk,
  input  logic               core_clk,
  input  logic               clock_on,
  input  logic               scan_en,
  input  logic               rst_n,
  input  logic               restart,
  input  logic               window_valid,
  input  logic [23:0]        window_iq,
  input  logic               slot_start,
  input  logic [2:0]         slot_hyp,
  output logic               iq_valid,
  output logic signed [13:0] i_out,
  output logic signed [13:0] q_out
);

  localparam int WINDOW = 11;
  localparam logic [3:0] LAST_ENTRY = 4'(WINDOW - 1);

  logic [WINDOW-1:0][23:0] window;
  logic [WINDOW-1:0]  entry_clk;
  logic [3:0]         write_entry;
  logic [3:0]         frame_entry;
  logic [3:0]         slot_base;
  logic [4:0]         slot_entry;

  logic               tap_run;
  logic [2:0]         tap_count;
  logic [3:0]         tap_entry;
  logic [23:0]        tap_sample;
  logic               branch;

  logic               select_valid;
  logic               select_first;
  logic               select_last;
  logic signed [11:0] select_i;
  logic signed [11:0] select_q;
  logic signed [7:0]  select_coef;

  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic signed [13:0] high_i;
  logic signed [13:0] high_q;
  logic signed [13:0] low_i;
  logic signed [13:0] low_q;
  logic signed [20:0] term_i;
  logic signed [20:0] term_q;

  logic signed [20:0] sum_i;
  logic signed [20:0] sum_q;

  // Branch 0 falls on a sample, branch 1 half-way between samples
  function automatic logic signed [7:0] coefficient(input logic phase, input logic [2:0] tap);
    case ({phase, tap})
      4'd0:    coefficient = -8'sd1;
      4'd1:    coefficient = -8'sd7;
      4'd2:    coefficient = 8'sd32;
      4'd3:    coefficient = 8'sd80;
      4'd4:    coefficient = 8'sd32;
      4'd5:    coefficient = -8'sd7;
      4'd6:    coefficient = -8'sd1;
      4'd7:    coefficient = 8'sd0;
      4'd8:    coefficient = 8'sd0;
      4'd9:    coefficient = -8'sd5;
      4'd10:   coefficient = 8'sd3;
      4'd11:   coefficient = 8'sd66;
      4'd12:   coefficient = 8'sd66;
      4'd13:   coefficient = 8'sd3;
      4'd14:   coefficient = -8'sd5;
      default: coefficient = 8'sd0;
    endcase
  endfunction

  // Sample window of the eleven latest samples. Each new sample replaces the one eleven
  // older, after the last tap read of it in the frame, so at a frame start the entry to be
  // written next holds x[f(k) - 3].
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_entry <= '0;
    end else if (restart) begin
      write_entry <= '0;
    end else if (window_valid) begin
      write_entry <= (write_entry == LAST_ENTRY) ? 4'd0 : write_entry + 4'd1;
    end
  end

  // Clock each entry only when a sample is written to it
  for (genvar entry = 0; entry < WINDOW; entry++) begin : g_entry
    isar_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (clock_on & window_valid & (write_entry == 4'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    // Keep each entry a register of its own, since entries on clocks of
    // their own would otherwise read as one memory with eleven write ports.
    logic [23:0] sample;

    always_ff @(posedge entry_clk[entry]) begin
      sample <= window_iq;
    end

    assign window[entry] = sample;
  end

  // Step through the eight taps of a slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_run <= 1'b0;
      tap_count <= '0;
    end else if (restart) begin
      tap_run <= 1'b0;
      tap_count <= '0;
    end else if (slot_start) begin
      tap_run <= 1'b1;
      tap_count <= '0;
    end else if (tap_run) begin
      tap_run <= tap_count != 3'd7;
      tap_count <= tap_count + 3'd1;
    end
  end

  // First tap of slot h = 2j + p at x[f(k) - 3 + j]
  assign slot_base = (slot_hyp == 3'd0) ? write_entry : frame_entry;
  assign slot_entry = {1'b0, slot_base} + {3'd0, slot_hyp[2:1]};

  always_ff @(posedge clk) begin
    if (slot_start) begin
      if (slot_hyp == 3'd0) begin
        frame_entry <= write_entry;
      end
      tap_entry <= (slot_entry > 5'(LAST_ENTRY)) ? 4'(slot_entry - 5'(WINDOW)) : slot_entry[3:0];
      branch <= slot_hyp[0];
    end else if (tap_run) begin
      tap_entry <= (tap_entry == LAST_ENTRY) ? 4'd0 : tap_entry + 4'd1;
    end
  end

  // Select the tap sample and its coefficient
  always_comb begin
    tap_sample = '0;
    for (int entry = 0; entry < WINDOW; entry++) begin
      if (tap_entry == 4'(entry)) begin
        tap_sample = window[entry];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= tap_run & ~restart;
    end
  end

  always_ff @(posedge clk) begin
    select_first <= tap_count == 3'd0;
    select_last <= tap_count == 3'd7;
    select_i <= tap_sample[11:0];
    select_q <= tap_sample[23:12];
    select_coef <= coefficient(branch, tap_count);
  end

  // Multiply in two halves of the sample, x = 64 high + low
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= select_valid & ~restart;
    end
  end

  always_ff @(posedge clk) begin
    product_first <= select_first;
    product_last <= select_last;
    high_i <= $signed(select_i[11:6]) * select_coef;
    high_q <= $signed(select_q[11:6]) * select_coef;
    low_i <= $signed({1'b0, select_i[5:0]}) * select_coef;
    low_q <= $signed({1'b0, select_q[5:0]}) * select_coef;
  end

  // Accumulate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iq_valid <= 1'b0;
    end else begin
      iq_valid <= product_valid & product_last & ~restart;
    end
  end

  assign term_i = (21'(high_i) <<< 6) + 21'(low_i);
  assign term_q = (21'(high_q) <<< 6) + 21'(low_q);

  always_ff @(posedge clk) begin
    if (product_valid) begin
      if (product_first) begin
        sum_i <= term_i;
        sum_q <= term_q;
      end else begin
        sum_i <= sum_i + term_i;
        sum_q <= sum_q + term_q;
      end
    end
  end

  // Drop seven fraction bits. The sum stays within 160 x 2048, so the result
  // lies in [-2560, 2558] and fits 13 bits.
  assign i_out = 14'(sum_i >>> 7);
  assign q_out = 14'(sum_q >>> 7);

endmodule
