// Hypothesis SRAM

module isar_sram_256x32 (
  input  logic        clk,
  input  logic        clock_on,
  input  logic        test_enable,
  input  logic        csb,
  input  logic        web,
  input  logic [3:0]  wmask,
  input  logic [7:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout
);

  logic macro_clk;

  // Clock the macro only in the cycles that it is selected
  isar_clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_on & ~csb),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  // Port 1 is not used: no clock, deselected, address held at zero
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (macro_clk),
    .csb0   (csb),
    .web0   (web),
    .wmask0 (wmask),
    .addr0  (addr),
    .din0   (din),
    .dout0  (dout),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  ()
  );

endmodule
