// Mutant 26, bit 1 of releases_due left out of settled
// engine: smtbmc z3
// depth: 1
// invariant engine: abc pdr
// control depth: 8000
// control engine: sim
// invariant cuts: u_ctrl.more_sure u_ctrl.over_sure u_ctrl.steps_left u_ctrl.complete_now u_ctrl.credits samples_ready

  // Check that a slot starts at most one hypothesis ahead of next_hyp
  wire [2:0] slot_ahead = gold.u_ctrl.slot_hyp - gold.u_search.next_hyp;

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
      invariant_result: assert (!gold.u_search.g3_valid);
    end
  end

  // Check that a frame's selection is due until its hypothesis 7 is selected, wherever that
  // slot is: not yet started, in the interpolator or the phase unit, in the window search,
  // in the read-modify-write or in the selection
  wire hyp7_waits = gold.u_ctrl.running && !gold.u_ctrl.stepping && gold.u_ctrl.frame_number == 3'd4 &&
                    (gold.u_ctrl.slot < 4'd7 || (gold.u_ctrl.slot == 4'd7 && gold.u_ctrl.tick == 4'd0));
  wire hyp7_phase = gold.u_search.frame != 5'd0 &&
                    ((in_phase != 4'd0 && gold.u_search.next_hyp == 3'd7) ||
                     (in_phase == 4'd2 && gold.u_search.next_hyp == 3'd6) ||
                     (in_taps && gold.u_search.next_hyp + in_phase[2:0] == 3'd7));
  wire hyp7_search = (deciding_back && gold.u_search.decided_hyp == 3'd7) ||
                     (deciding_middle && gold.u_search.decided_hyp + deciding_back == 3'd7) ||
                     (deciding_front &&
                      gold.u_search.decided_hyp + deciding_back + deciding_middle == 3'd7);
  wire hyp7_write = (gold.u_search.result_valid || gold.u_select.rmw_read || gold.u_select.rmw_wait ||
                     gold.u_select.rmw_data || gold.u_select.rmw_add || gold.u_select.rmw_written) &&
                    gold.u_search.result_hyp == 3'd7;
  wire hyp7_select = gold.u_select.select_now || gold.u_select.selected;
  wire [2:0] selects_owed = hyp7_waits + hyp7_phase + hyp7_search + hyp7_write + hyp7_select;
  wire [2:0] tail_count = gold.u_select.tail[0] + gold.u_select.tail[1] + gold.u_select.tail[2] +
                          gold.u_select.tail[3] + gold.u_select.tail[4] + gold.u_select.tail[5];

  always @* begin
    if (!gold.u_ctrl.frames_done) begin
      invariant_frames: assert (!gold.u_ctrl.stepping && gold.u_ctrl.step_tail == 6'd0);
      if (gold.u_ctrl.running && !gold.u_ctrl.stepping && gold.u_ctrl.frame_number == 3'd4 &&
          gold.u_ctrl.slot != 4'd0)
        invariant_filled: assert (gold.u_search.frame != 5'd0);
      if (hyp7_search || hyp7_write || hyp7_select || tail_count != 3'd0)
        invariant_late: assert (!gold.u_ctrl.running || gold.u_ctrl.slot <= 4'd3);
      if (hyp7_phase)
        invariant_early: assert (!gold.u_ctrl.running || gold.u_ctrl.slot == 4'd0 ||
                                 gold.u_ctrl.slot >= 4'd7);
    end
    if (gold.u_search.result_valid || gold.u_select.rmw_read || gold.u_select.rmw_wait ||
        gold.u_select.rmw_data || gold.u_select.rmw_add || gold.u_select.rmw_written)
      invariant_written: assert (!gold.u_search.g3_valid);
  end

  // Check that one slot at a time is in the read-modify-write and the selection
  always @* begin
    invariant_pipeline: assert ($onehot0({gold.u_search.result_valid, gold.u_select.rmw_read,
                                          gold.u_select.rmw_wait, gold.u_select.rmw_data,
                                          gold.u_select.rmw_add, gold.u_select.rmw_written,
                                          gold.u_select.select_now, gold.u_select.selected}));
  end

  // Check by induction on the invariants where the sequencer's slots and frames are
  always @* begin
    link_number: assert (gold.u_ctrl.frame_number <= 3'd4 || gold.u_ctrl.frame_number == 3'd7);
    link_tick: assert (gold.u_ctrl.tick <= 4'd12 &&
                       (gold.u_ctrl.slot < 4'd8 || (gold.u_ctrl.slot == 4'd8 && gold.u_ctrl.tick == 4'd0)));
    if (slotting && gold.u_ctrl.tick != 4'd0)
      link_started: assert (gold.u_ctrl.tick == 4'd12 ? gold.u_phase.stage_valid[0] : in_taps);
    if (gold.u_ctrl.payload_begin)
      link_begin: assert (gold.u_ctrl.gate_enable);
    if (gold.u_ctrl.clear && gold.u_ctrl.payload_active)
      link_clear: assert (gold.u_ctrl.payload_begin);
    if (gold.u_ctrl.frame_number < 3'd3 || gold.u_ctrl.frame_number == 3'd7)
      link_load: assert (!in_taps && in_phase == 4'd0 && gold.u_search.next_hyp == 3'd0);
    if (gold.u_ctrl.running && !gold.u_ctrl.stepping && gold.u_ctrl.slot == 4'd0 &&
        gold.u_phase.stage_valid[13:1] != 13'd0)
      link_previous: assert (gold.u_ctrl.frame_number == 3'd4);
  end

  // Check that a slot in stage i of the phase unit is in tick i - 1 of the next slot, or
  // within the first i - 1 ticks of a frame started after its own
  for (genvar stage = 1; stage < 14; stage++) begin : g_stage
    always @* begin
      if (gold.u_phase.stage_valid[stage])
        assert (!gold.u_ctrl.running ||
                (gold.u_ctrl.slot != 4'd0 && gold.u_ctrl.tick == 4'(stage - 1)) ||
                (gold.u_ctrl.slot == 4'd0 && stage >= 2 && gold.u_ctrl.tick <= 4'(stage - 2)));
    end
  end

  // Check that the fill count stays 0 from a begin to the end of the reference frame
  always @* begin
    if ((gold.u_ctrl.frame_number == 3'd7 && gold.u_ctrl.payload_active && !gold.u_ctrl.restart) ||
        gold.u_ctrl.frame_number < 3'd3 ||
        (gold.u_ctrl.frame_number == 3'd3 && gold.u_ctrl.running && !gold.u_ctrl.stepping))
      link_fill: assert (gold.u_search.frame == 5'd0);
  end

  // Check that at most one hypothesis 7 is on its way from the phase unit to its release,
  // so that one more can only wait for its slot
  always @* begin
    if (!gold.u_ctrl.frames_done) begin
      link_tail: assert (gold.u_select.tail[0] == gold.u_select.selected);
      link_single_tail: assert ($onehot0(gold.u_select.tail));
      link_flight: assert ($onehot0({hyp7_phase, hyp7_search, hyp7_write, hyp7_select,
                                     gold.u_select.tail[5:1] != 5'd0}));
      link_selects: assert ({1'b0, gold.u_ctrl.selects_due} == selects_owed);
      link_releases: assert ({1'b0, gold.u_ctrl.releases_due} + gold.u_select.selected ==
                             {1'b0, gold.u_ctrl.selects_due} + tail_count);
    end
  end

  // Check that at most one release is due where a frame or a stop is decided
  always @* begin
    if (gold.u_ctrl.payload_active && !gold.u_ctrl.restart && !gold.u_ctrl.frames_done &&
        gold.u_ctrl.between)
      link_due: assert (!gold.u_ctrl.releases_due[1]);
  end
