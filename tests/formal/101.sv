// Mutant 101, rmw_leak loaded in every cycle
// may differ: u_select.rmw_leak
// engine: smtbmc z3
// depth: 1
// invariant engine: abc pdr
// control depth: 8000
// control engine: sim
// invariant cuts: u_ctrl.more_sure u_ctrl.over_sure u_ctrl.steps_left u_ctrl.complete_now u_ctrl.credits samples_ready

  // Select the leak tag of the decided hypothesis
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

  // Check that the tag read for the leak still holds a cycle later
  always @* begin
    if (gold.u_select.rmw_wait) invariant_tag: assert (gold.u_select.rmw_leak == result_tag);
  end

  // Check the hypothesis counts that keep the slot in the read cycle off the decided one
  wire [2:0] slot_ahead = gold.u_ctrl.slot_hyp - gold.u_search.next_hyp;
  wire [2:0] phase_ahead = gold.u_search.next_hyp - gold.u_search.result_hyp;

  // Check that the slots started in this frame and not yet through the phase unit make up
  // the lead of the sequencer's slot over next_hyp
  wire       in_taps = gold.u_interp.tap_run || gold.u_interp.select_valid ||
                       gold.u_interp.product_valid || gold.u_interp.iq_valid;
  wire [3:0] in_phase = gold.u_phase.stage_valid[0] + gold.u_phase.stage_valid[1] +
                        gold.u_phase.stage_valid[2] + gold.u_phase.stage_valid[3] +
                        gold.u_phase.stage_valid[4] + gold.u_phase.stage_valid[5] +
                        gold.u_phase.stage_valid[6] + gold.u_phase.stage_valid[7] +
                        gold.u_phase.stage_valid[8] + gold.u_phase.stage_valid[9] +
                        gold.u_phase.stage_valid[10] + gold.u_phase.stage_valid[11] +
                        gold.u_phase.stage_valid[12] + gold.u_phase.stage_valid[13];
  wire       slotting = gold.u_ctrl.running && !gold.u_ctrl.stepping && !gold.u_ctrl.slot[3] &&
                        gold.u_ctrl.searching;
  wire [2:0] started = slotting ? gold.u_ctrl.slot[2:0] + (gold.u_ctrl.tick != 4'd0) : 3'd0;
  wire [2:0] flying = in_taps + in_phase[2:0];

  always @* begin
    invariant_count: assert (started - gold.u_search.next_hyp == flying);
    invariant_single: assert (in_phase - gold.u_phase.stage_valid[13] <= 4'd1);
    if (gold.u_interp.tap_run)
      invariant_taps: assert (slotting && gold.u_ctrl.tick == {1'b0, gold.u_interp.tap_count} + 4'd1);
    if (gold.u_interp.select_valid)
      invariant_select: assert (slotting && gold.u_ctrl.tick >= 4'd2 && gold.u_ctrl.tick <= 4'd9);
    if (gold.u_interp.product_valid)
      invariant_product: assert (slotting && gold.u_ctrl.tick >= 4'd3 && gold.u_ctrl.tick <= 4'd10);
    if (gold.u_interp.iq_valid)
      invariant_iq: assert (slotting && gold.u_ctrl.tick == 4'd11);
    if (gold.u_phase.stage_valid[0])
      invariant_stage: assert (slotting && gold.u_ctrl.tick == 4'd12);
  end

  // Check that the deciding slots past the phase and not yet decided make up the lead of
  // next_hyp over decided_hyp. A slot is counted by a or b in its first two cycles, by sort
  // to stream in the next 13, and by scan step 6 to g3 in the last 9.
  wire deciding_front = (gold.u_search.a_valid && gold.u_search.a_fill != 3'd0) ||
                        (gold.u_search.b_valid && gold.u_search.b_fill != 3'd0);
  wire deciding_middle = ((gold.u_search.sort_valid || gold.u_search.late_valid) &&
                          gold.u_search.b_fill != 3'd0) ||
                         (gold.u_search.stream_run && gold.u_search.held_fill != 3'd0);
  wire deciding_back = (gold.u_search.scan_step >= 4'd6 || gold.u_search.g1_valid ||
                        gold.u_search.g2_valid || gold.u_search.g3_valid) &&
                       gold.u_search.m_fill != 3'd0;
  wire [2:0] deciding = deciding_front + deciding_middle + deciding_back;
  wire [2:0] search_ahead = gold.u_search.next_hyp - gold.u_search.decided_hyp;

  always @* begin
    if (gold.u_search.frame == 5'd0)
      invariant_reference: assert (gold.u_search.decided_hyp == 3'd0 && deciding == 3'd0);
    else
      invariant_search: assert (search_ahead == deciding);
    if (gold.u_search.result_valid || gold.u_select.rmw_read)
      invariant_decided: assert (gold.u_search.frame != 5'd0 &&
                                 gold.u_search.result_hyp + 3'd1 == gold.u_search.decided_hyp);
  end

  always @* begin
    if (gold.u_ctrl.slot_start) invariant_slot: assert (slot_ahead <= 3'd1);
    if (gold.u_select.rmw_read) begin
      invariant_phase: assert (phase_ahead == 3'd1 || phase_ahead == 3'd2);
      invariant_result: assert (!gold.u_search.g3_valid);
    end
  end

  // Check that rmw_leak differs only where it is not read
  always @* begin
    if (gold.u_select.rmw_wait || gold.u_select.rmw_data)
      assert (gold.u_select.rmw_leak == gate.u_select.rmw_leak);
  end
