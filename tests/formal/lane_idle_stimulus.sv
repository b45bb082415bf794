// Payload stimulus with a disable, for a lane miter that keeps the hypothesis SRAM

module lane_idle_stimulus (
  input wire clk
);

  // The disable aborts the first payload so that its clear falls in cycle 10 of a slot of a
  // deciding frame. The second payload starts on beat 140, once the extra slot of the mutant has
  // reached the SRAM, since the gated clock of the idle lane runs only for beats.
  localparam int DISABLE_FIRST = 1602;
  localparam int DISABLE_LAST = 1700;

  reg [15:0] cycle = 16'd0;
  reg [11:0] samples = 12'd0;
  wire       beat = cycle[4:0] == 5'd0 && cycle != 16'd0;
  wire       enable = cycle < DISABLE_FIRST || cycle > DISABLE_LAST;
  wire [2:0] leak = cycle[10:8] ^ cycle[6:4];

  // Count cycles and beats
  always @(posedge clk) begin
    cycle <= cycle + 16'd1;
    if (beat) samples <= samples + 12'd1;
  end

  // Two payloads of 24 symbols, with a phase that turns by a varied step each beat
  wire        start = beat && (samples == 12'd16 || samples == 12'd140);
  wire        stop = beat && (samples == 12'd16 + 12'd92 || samples == 12'd140 + 12'd92);
  wire [11:0] angle = samples * 12'd37 + samples[5:0] * samples[5:0];
  wire [11:0] i_part = angle[11] ? 12'd600 - {angle[10:0], 1'b0} / 12'd3 : {angle[10:0], 1'b0} / 12'd3 - 12'd600;
  wire [11:0] q_part = angle[10] ? 12'd500 - angle[9:0] : angle[9:0] - 12'd500;
  wire [31:0] data = {5'd0, stop, 1'b1, start, q_part, i_part};

  // Hypothesis SRAM of each copy, with the same contents at the start
  wire        gold_csb, gold_web, gold_clock_on, gate_csb, gate_web, gate_clock_on;
  wire [3:0]  gold_wmask, gate_wmask;
  wire [7:0]  gold_addr, gate_addr;
  wire [31:0] gold_din, gate_din;
  reg  [31:0] gold_dout = 32'd0;
  reg  [31:0] gate_dout = 32'd0;
  reg  [31:0] gold_words [256];
  reg  [31:0] gate_words [256];

  initial begin
    for (int word = 0; word < 256; word++) begin
      gold_words[word] = 32'h9e3779b9 * word;
      gate_words[word] = 32'h9e3779b9 * word;
    end
  end

  always @(posedge clk) begin
    if (gold_clock_on && !gold_csb) begin
      if (gold_web) gold_dout <= gold_words[gold_addr];
      else gold_words[gold_addr] <= gold_din;
    end
    if (gate_clock_on && !gate_csb) begin
      if (gate_web) gate_dout <= gate_words[gate_addr];
      else gate_words[gate_addr] <= gate_din;
    end
  end

  miter u_miter (
    .\clk (clk),
    .\rst_n (cycle != 16'd0),
    .\scan_en (1'b0),
    .\enable (enable),
    .\leak (leak),
    .\sample_valid (beat),
    .\sample_data (data),
    .\dec_pop (1'b1),
    .\u_buffer.u_sram.u_macro.dout0 ({data[31:24] ^ cycle[7:0], data[23:0] ^ {cycle, 8'd0}}),
    .\u_buffer.u_sram.u_macro.dout1 (32'd0),
    .\u_select.u_sram.u_macro.dout1 (32'd0),
    .gold__u_select_u_sram_u_macro_dout0 (gold_dout),
    .gate__u_select_u_sram_u_macro_dout0 (gate_dout),
    .gold__u_select_u_sram_u_macro_csb0 (gold_csb),
    .gate__u_select_u_sram_u_macro_csb0 (gate_csb),
    .gold__u_select_u_sram_u_macro_web0 (gold_web),
    .gate__u_select_u_sram_u_macro_web0 (gate_web),
    .gold__u_select_u_sram_u_macro_wmask0 (gold_wmask),
    .gate__u_select_u_sram_u_macro_wmask0 (gate_wmask),
    .gold__u_select_u_sram_u_macro_addr0 (gold_addr),
    .gate__u_select_u_sram_u_macro_addr0 (gate_addr),
    .gold__u_select_u_sram_u_macro_din0 (gold_din),
    .gate__u_select_u_sram_u_macro_din0 (gate_din),
    .gold__u_select_u_sram_clock_on (gold_clock_on),
    .gate__u_select_u_sram_clock_on (gate_clock_on)
  );

endmodule
