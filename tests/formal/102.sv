// Mutant 102, clear without its reset
// may differ: u_ctrl.clear
// free at start: u_ctrl.clear
// engine: smtbmc z3
// depth: 1
// control depth: 40
// control engine: abc bmc3
// control start: zero

  // Check that clear differs only while the reset is asserted
  always @* begin
    if (rst_n) assert (gold.u_ctrl.clear == gate.u_ctrl.clear);
  end
