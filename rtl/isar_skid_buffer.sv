// Two-entry skid buffer

module isar_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             allow,
  input  logic             mark,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic             out_mark,
  input  logic             out_pop
);

  logic             main_valid_q;
  logic [WIDTH-1:0] main_data_q;
  logic             main_mark_q;
  logic             spare_valid_q;
  logic [WIDTH-1:0] spare_data_q;
  logic             spare_mark_q;
  logic             ready_q;
  logic             accept;
  logic             spare_valid_next;

  // Ready comes from a flop. It is high only while the spare entry is
  // empty, so an accepted beat always finds room.
  assign accept = in_valid & ready_q;
  assign in_ready = ready_q;

  assign spare_valid_next = spare_valid_q ? !out_pop : (accept & main_valid_q & !out_pop);

  // Drop ready as soon as a reset falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= allow & !spare_valid_next;
    end
  end

  // Clear only synchronously, since these entries reach the core domain
  always_ff @(posedge clk) begin
    if (clear) begin
      main_valid_q <= 1'b0;
      main_mark_q <= 1'b0;
      spare_valid_q <= 1'b0;
      spare_mark_q <= 1'b0;
    end else begin
      spare_valid_q <= spare_valid_next;

      // Set the mark on every entry present or arriving
      if (out_pop && spare_valid_q) begin
        main_mark_q <= spare_mark_q | mark;
      end else if (out_pop || !main_valid_q) begin
        main_valid_q <= accept;
        main_mark_q <= mark;
      end else begin
        main_mark_q <= main_mark_q | mark;
      end
      if (accept && main_valid_q && !out_pop) begin
        spare_mark_q <= mark;
      end else begin
        spare_mark_q <= spare_mark_q | mark;
      end
    end
  end

  // Move entry data
  always_ff @(posedge clk) begin
    if (out_pop && spare_valid_q) begin
      main_data_q <= spare_data_q;
    end else if ((out_pop || !main_valid_q) && accept) begin
      main_data_q <= in_data;
    end
    if (accept && main_valid_q && !out_pop) begin
      spare_data_q <= in_data;
    end
  end

  assign out_valid = main_valid_q;
  assign out_data = main_data_q;
  assign out_mark = main_mark_q;

endmodule
