// Payload stimulus with a one-symbol start as a waiting start begins

module lane_start_stimulus (
  input wire clk
);

  // The first payload completes in cycle 4849 on this stimulus, and its waiting start begins
  // there. An extra beat in that cycle carries a start and an end flag.
  localparam int EXTRA = 4849;

  reg [15:0] cycle = 16'd0;
  reg [11:0] samples = 12'd0;
  reg [31:0] held = 32'd0;
  wire       extra = cycle == EXTRA;
  wire       beat = (cycle[4:0] == 5'd0 && cycle != 16'd0) || extra;
  wire [2:0] leak = cycle[10:8] ^ cycle[6:4];

  // Start a payload of 24 symbols on beat 16 and the next on beat 110, which waits for the
  // first to complete
  wire        start = beat && (samples == 12'd16 || samples == 12'd110 || extra);
  wire        stop = beat && (samples == 12'd16 + 12'd92 || extra);
  wire [11:0] angle = samples * 12'd37 + samples[5:0] * samples[5:0];
  wire [11:0] i_part = angle[11] ? 12'd600 - {angle[10:0], 1'b0} / 12'd3 : {angle[10:0], 1'b0} / 12'd3 - 12'd600;
  wire [11:0] q_part = angle[10] ? 12'd500 - angle[9:0] : angle[9:0] - 12'd500;

  // Hold the data between beats, as the input demultiplexer does
  wire [31:0] data = beat ? {5'd0, stop, 1'b1, start, q_part, i_part} : held;

  // Count cycles and beats
  always @(posedge clk) begin
    cycle <= cycle + 16'd1;
    if (beat) begin
      samples <= samples + 12'd1;
      held <= data;
    end
  end

  miter u_miter (
    .\clk (clk),
    .\rst_n (cycle != 16'd0),
    .\scan_en (1'b0),
    .\enable (1'b1),
    .\leak (leak),
    .\sample_valid (beat),
    .\sample_data (data),
    .\dec_pop (1'b1),
    .\u_buffer.u_sram.u_macro.dout0 ({data[31:24] ^ cycle[7:0], data[23:0] ^ {cycle, 8'd0}}),
    .\u_buffer.u_sram.u_macro.dout1 (32'd0),
    .\u_select.u_sram.u_macro.dout0 ({cycle, cycle ^ 16'h5a3c}),
    .\u_select.u_sram.u_macro.dout1 (32'd0)
  );

endmodule
