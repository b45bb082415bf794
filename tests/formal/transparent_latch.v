// Clock gate latches, made transparent after their gates become enables

(* techmap_celltype = "$dlatch" *)
module transparent_latch #(
  parameter WIDTH = 1,
  parameter EN_POLARITY = 1'b1
) (
  input  wire             EN,
  input  wire [WIDTH-1:0] D,
  output wire [WIDTH-1:0] Q
);

  assign Q = D;

endmodule
