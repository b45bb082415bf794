// Mutant 99, result_code loaded in every cycle
// may differ: u_search.result_code
// engine: smtbmc z3
// depth: 1
// invariant engine: abc pdr
// control depth: 40
// invariant cuts: u_ctrl.more_sure u_ctrl.over_sure u_ctrl.steps_left u_ctrl.complete_now u_ctrl.credits samples_ready

  // Check that no source of code loads from g3_valid to the metric read
  always @* begin
    if (gold.u_search.g3_valid || gold.u_search.result_valid || gold.u_select.rmw_read ||
        gold.u_select.rmw_wait)
      invariant_sources: assert (!gold.u_search.g2_valid && !gold.u_search.scan_done &&
                                 !(gold.u_search.stream_run && gold.u_search.stream_last));
  end

  // Check that the code read for the metric word is the one of g3_valid
  always @* begin
    if ((gold.u_search.result_valid || gold.u_select.rmw_read || gold.u_select.rmw_wait ||
         gold.u_select.rmw_data) && !gold.u_ctrl.restart)
      assert (gold.u_search.code == gold.u_search.result_code);
    if (gold.u_ctrl.restart)
      assert (gold.u_ctrl.gate_enable);
  end

  // Check that result_code differs only where it is not read
  always @* begin
    if (gold.u_select.rmw_data || gold.u_select.rmw_add)
      assert (gold.u_search.result_code == gate.u_search.result_code);
  end
