// Saturating event counter

module isar_event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        event_in,
  input  logic        clear,
  output logic [15:0] count
);

  logic event_q;

  // Retime the event, which comes from a lane up to 2 mm away
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= 1'b0;
    end else begin
      event_q <= event_in;
    end
  end

  // Count, saturating; a clear in the same cycle wins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= '0;
    end else if (event_q && (count != 16'hFFFF)) begin
      count <= count + 16'd1;
    end
  end

endmodule
