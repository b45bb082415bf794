// Saturating event counter

module isar_event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        event_in,
  input  logic        clear,
  output logic [15:0] count
);

  logic event_q;
  logic low_full;
  logic saturated;
  logic step;

  // Retime the event, which comes from a lane up to 2 mm away
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= 1'b0;
    end else begin
      event_q <= event_in;
    end
  end

  // Count, saturating; a clear in the same cycle wins. The flags for a full low byte and a
  // full count are set a step ahead, which keeps both compares out of the counting path.
  assign step = event_q & ~saturated;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      low_full <= 1'b0;
      saturated <= 1'b0;
    end else if (clear) begin
      count <= '0;
      low_full <= 1'b0;
      saturated <= 1'b0;
    end else if (step) begin
      count[7:0] <= count[7:0] + 8'd1;
      if (low_full) begin
        count[15:8] <= count[15:8] + 8'd1;
      end
      low_full <= count[7:0] == 8'hFE;
      saturated <= count == 16'hFFFE;
    end
  end

endmodule
