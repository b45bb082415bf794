// Mutant 26, bit 1 of releases_due left out of settled
// engine: smtbmc z3
// depth: 1
// invariant engine: abc pdr
// control depth: 8000
// control engine: sim
// invariant cuts: u_ctrl.more_sure u_ctrl.over_sure u_ctrl.steps_left u_ctrl.complete_now u_ctrl.credits samples_ready

  // check that at most one release is due where a frame or a stop is decided
  always @* begin
    if (gold.u_ctrl.payload_active && !gold.u_ctrl.restart && !gold.u_ctrl.frames_done &&
        gold.u_ctrl.between)
      invariant_due: assert (!gold.u_ctrl.releases_due[1]);
  end
