// Mutant 95 on the RTL, end flag taken without accept
// hold: sample_data sample_valid
// may differ: u_ctrl.wait_end_seen u_ctrl.wait_last
// engine: smtbmc z3
// depth: 1
// invariant engine: abc pdr
// invariant cuts: u_ctrl.more_sure u_ctrl.steps_left u_ctrl.complete_now u_ctrl.credits u_ctrl.horizon
// invariant cuts: u_ctrl.selected u_ctrl.release_done samples_ready u_buffer.ring_full u_buffer.fifo_full
// control engine: sim
// control depth: 9000
// stimulus: lane_drop_stimulus.sv

  // Assume the start rule of the interface: no start flag while another start waits
  always @* begin
    if (gold.u_ctrl.wait_valid && sample_valid)
      rule_start: assume (!sample_data[24]);
  end

  // Check that the latest beat's end flag is recorded by a waiting start and a payload
  always @* begin
    if (gold.u_ctrl.wait_valid && !gold.u_ctrl.wait_lost && held_sample_data[26])
      invariant_wait: assert (gold.u_ctrl.wait_end_seen);
    if (gold.u_ctrl.payload_active && held_sample_data[26])
      invariant_payload: assert (gold.u_ctrl.end_seen);
  end

  // Check that the frames are done only after the end flag, but for the cycle after a begin
  always @* begin
    if (gold.u_ctrl.payload_active && gold.u_ctrl.frames_done && !gold.u_ctrl.payload_begin)
      invariant_done: assert (gold.u_ctrl.end_seen);
    if (gold.u_ctrl.payload_begin)
      invariant_clock: assert (gold.u_ctrl.gate_enable);
  end

  // Check that the waiting end differs only in a start that is lost
  always @* begin
    if (gold.u_ctrl.wait_valid && !gold.u_ctrl.wait_lost)
      assert (gold.u_ctrl.wait_end_seen == gate.u_ctrl.wait_end_seen &&
              gold.u_ctrl.wait_last == gate.u_ctrl.wait_last);
  end
