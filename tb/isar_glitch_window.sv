// Isar-Demod activity window

module isar_glitch_window;

  localparam int LANES = 6;

  real from_ns;
  real to_ns;
  longint cycles = 0;
  longint beats [LANES];
  longint bytes [LANES];
  bit open = 1'b0;

  // count the core cycles and each lane's traffic inside the window
  always @(posedge isar_demod_tb.clk)
    if (open) begin
      cycles++;
      if (isar_demod_tb.s_axis_smp_tvalid && isar_demod_tb.s_axis_smp_tready
          && isar_demod_tb.s_axis_smp_tdest < LANES)
        beats[isar_demod_tb.s_axis_smp_tdest]++;
      if (isar_demod_tb.m_axis_dec_tvalid && isar_demod_tb.m_axis_dec_tready
          && isar_demod_tb.m_axis_dec_tdest < LANES)
        bytes[isar_demod_tb.m_axis_dec_tdest]++;
    end

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      beats[lane] = 0;
      bytes[lane] = 0;
    end
    if (!$value$plusargs("window_from_ns=%f", from_ns) || !$value$plusargs("window_to_ns=%f", to_ns)) begin
      $display("WINDOW ERROR give +window_from_ns and +window_to_ns");
      $finish;
    end
    if (to_ns <= from_ns) begin
      $display("WINDOW ERROR the window ends at %.1f ns, not after its start at %.1f ns", to_ns, from_ns);
      $finish;
    end

    #(from_ns);
    open = 1'b1;
    $display("WINDOW open at %.1f ns", $realtime);

    #(to_ns - from_ns);
    open = 1'b0;
    $display("WINDOW closed at %.1f ns after %0d core cycles", $realtime, cycles);
    for (int lane = 0; lane < LANES; lane++)
      $display("WINDOW lane %0d: %0d sample beats, %0d decision bytes", lane, beats[lane], bytes[lane]);
    $finish;
  end

endmodule
