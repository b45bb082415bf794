// Phase history of the hypotheses

module isar_phase_history #(
  parameter int TERMS = 6
) (
  input  logic                  clk,
  input  logic                  core_clk,
  input  logic                  clock_on,
  input  logic                  scan_en,
  input  logic                  rst_n,
  input  logic                  write_early,
  input  logic [2:0]            write_hyp,
  input  logic [9:0]            write_phase,
  input  logic [7:0]            write_magnitude,
  output logic [9:0]            selected_newest,
  output logic [TERMS-2:0][7:0] selected_older,
  output logic [7:0]            selected_change
);

  // The older terms reach the decision only through a residual modulo Q, at most 256, so
  // of their phases 8 bits are kept.
  logic [7:0][9:0]       history_newest;
  logic [7:0][TERMS-2:0][7:0] history_older;
  logic [7:0]            history_strobe;
  logic [7:0]            row_clk;
  logic [9:0]            read_newest;
  logic [TERMS-2:0][7:0] read_older;
  logic [7:0][7:0]       history_magnitude;
  logic [7:0]            read_magnitude;

  // Decode the hypothesis of the next phase a cycle ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_strobe <= '0;
    end else begin
      history_strobe <= write_early ? 8'(1 << write_hyp) : 8'd0;
    end
  end

  // Shift the new phase in, each row on a clock of its own
  for (genvar hyp = 0; hyp < 8; hyp++) begin : g_row
    isar_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (clock_on & history_strobe[hyp]),
      .test_enable (scan_en),
      .gated_clk   (row_clk[hyp])
    );

    // Keep each row registers of its own, since rows on clocks of their
    // own would otherwise read as one memory with eight write ports.
    logic [9:0]            newest;
    logic [TERMS-2:0][7:0] older;
    logic [7:0]            magnitude;

    always_ff @(posedge row_clk[hyp]) begin
      newest <= write_phase;
      magnitude <= write_magnitude;
      older[0] <= newest[7:0];
      for (int term = 1; term < TERMS - 1; term++) begin
        older[term] <= older[term-1];
      end
    end

    assign history_newest[hyp] = newest;
    assign history_older[hyp] = older;
    assign history_magnitude[hyp] = magnitude;
  end

  // Select the written hypothesis, before the update
  always_comb begin
    read_newest = '0;
    read_older = '0;
    read_magnitude = '0;
    for (int hyp = 0; hyp < 8; hyp++) begin
      if (history_strobe[hyp]) begin
        read_newest = read_newest | history_newest[hyp];
        read_magnitude = read_magnitude | history_magnitude[hyp];
        for (int term = 0; term < TERMS - 1; term++) begin
          read_older[term] = read_older[term] | history_older[hyp][term];
        end
      end
    end
  end

  // Register the selection, so that it leaves the array from flops
  always_ff @(posedge clk) begin
    selected_newest <= read_newest;
    selected_older <= read_older;
  end

  // The change of the magnitude since the hypothesis's previous slot holds until the next
  // write, so that the window search takes it when its sort is done with the slot
  always_ff @(posedge clk) begin
    if (history_strobe != 8'd0) begin
      selected_change <= (write_magnitude > read_magnitude) ? write_magnitude - read_magnitude
                                                            : read_magnitude - write_magnitude;
    end
  end

endmodule
