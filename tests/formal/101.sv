// Mutant 101, rmw_leak loaded in every cycle
// may differ: u_select.rmw_leak
// engine: smtbmc z3
// depth: 1
// invariant engine: abc pdr
// control depth: 8000
// control engine: sim
// invariant cuts: u_ctrl.more_sure u_ctrl.over_sure u_ctrl.steps_left u_ctrl.complete_now u_ctrl.credits samples_ready

  // select the leak tag of the decided hypothesis
  reg [2:0] result_tag;

  always @* begin
    case (gold.u_search.result_hyp)
      3'd0: result_tag = gold.u_select.leak_tag[0];
      3'd1: result_tag = gold.u_select.leak_tag[1];
      3'd2: result_tag = gold.u_select.leak_tag[2];
      3'd3: result_tag = gold.u_select.leak_tag[3];
      3'd4: result_tag = gold.u_select.leak_tag[4];
      3'd5: result_tag = gold.u_select.leak_tag[5];
      3'd6: result_tag = gold.u_select.leak_tag[6];
      default: result_tag = gold.u_select.leak_tag[7];
    endcase
  end

  // check that the tag read for the leak still holds a cycle later
  always @* begin
    if (gold.u_select.rmw_wait) invariant_tag: assert (gold.u_select.rmw_leak == result_tag);
  end

  // check that rmw_leak differs only where it is not read
  always @* begin
    if (gold.u_select.rmw_wait || gold.u_select.rmw_data)
      assert (gold.u_select.rmw_leak == gate.u_select.rmw_leak);
  end
