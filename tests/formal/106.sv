// Mutant 106, restart left out of iq_valid
// memory: u_select.u_sram
// may differ: u_interp.iq_valid u_phase.* u_search.* u_select.*
// engine: smtbmc z3
// depth: 1
// count depth: 2
// invariant engine: abc pdr
// control engine: sim
// control depth: 9500
// stimulus: lane_idle_stimulus.sv
// invariant cuts: u_ctrl.more_sure u_ctrl.over_sure u_ctrl.steps_left u_ctrl.complete_now u_ctrl.credits samples_ready

  // Modes of the lane
  wire active = gold.u_ctrl.payload_active && !gold.u_ctrl.payload_begin;
  wire quiet = !gold.u_ctrl.payload_active && !gold.u_ctrl.restart;
  reg  begun = 1'b0;

  always @(posedge clk) begun <= gold.u_ctrl.payload_begin;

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
    if (gold.u_search.fill == 3'd0)
      invariant_reference: assert (gold.u_search.decided_hyp == 3'd0 && deciding == 3'd0);
    else
      invariant_search: assert (search_ahead == deciding);
    if (gold.u_search.result_valid || gold.u_select.rmw_read)
      invariant_decided: assert (gold.u_search.fill != 3'd0 &&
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
  wire hyp7_phase = gold.u_search.fill != 3'd0 &&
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
      if (gold.u_ctrl.running && !gold.u_ctrl.stepping && gold.u_ctrl.frame_number == 3'd4 &&
          gold.u_ctrl.slot != 4'd0)
        invariant_filled: assert (gold.u_search.fill != 3'd0);
      if (hyp7_search || hyp7_write || hyp7_select || tail_count != 3'd0)
        invariant_late: assert (!gold.u_ctrl.running || gold.u_ctrl.slot <= 4'd3);
      if (hyp7_phase)
        invariant_early: assert (!gold.u_ctrl.running || gold.u_ctrl.slot == 4'd0 ||
                                 gold.u_ctrl.slot >= 4'd7);
    end
  end

  // Check that a slot of a deciding frame in flight, or its selection, keeps a selection
  // due, so that the frames can stop only with the slots empty, and that the reference
  // frame's slots and the first frame index last until fill 2
  always @* begin
    if (((in_taps || in_phase != 4'd0) && gold.u_search.fill != 3'd0) || deciding != 3'd0 ||
        gold.u_search.result_valid || gold.u_select.rmw_read || gold.u_select.rmw_wait ||
        gold.u_select.rmw_data || gold.u_select.rmw_add || gold.u_select.rmw_written ||
        gold.u_select.select_now || gold.u_select.selected)
      count_owed: assert (gold.u_ctrl.selects_due != 2'd0);
    if ((gold.u_search.a_valid && gold.u_search.a_fill == 3'd0) ||
        ((gold.u_search.b_valid || gold.u_search.sort_valid || gold.u_search.late_valid) &&
         gold.u_search.b_fill == 3'd0) ||
        (gold.u_search.stream_run && gold.u_search.held_fill == 3'd0) ||
        (((gold.u_search.power_valid && gold.u_search.scan_step >= 4'd6) || gold.u_search.scan_done ||
          gold.u_search.g1_valid || gold.u_search.g2_valid || gold.u_search.g3_valid) &&
         gold.u_search.m_fill == 3'd0))
      invariant_reference_late: assert (gold.u_search.fill <= 3'd1);
    if (gold.u_search.a_valid)
      invariant_stage_fill_a: assert (gold.u_search.a_fill <= gold.u_search.fill &&
                                      gold.u_search.a_fill + 3'd1 >= gold.u_search.fill);
    if (gold.u_search.b_valid || gold.u_search.sort_valid || gold.u_search.late_valid)
      invariant_stage_fill_b: assert (gold.u_search.b_fill <= gold.u_search.fill &&
                                      gold.u_search.b_fill + 3'd1 >= gold.u_search.fill);
    if (gold.u_search.stream_run)
      invariant_stage_fill_held: assert (gold.u_search.held_fill <= gold.u_search.fill &&
                                         gold.u_search.held_fill + 3'd1 >= gold.u_search.fill);
    if ((gold.u_search.power_valid && gold.u_search.scan_step >= 4'd6) || gold.u_search.scan_done ||
        gold.u_search.g1_valid || gold.u_search.g2_valid || gold.u_search.g3_valid)
      invariant_stage_fill_m: assert (gold.u_search.m_fill <= gold.u_search.fill &&
                                      gold.u_search.m_fill + 3'd1 >= gold.u_search.fill);
    if (hyp7_search || hyp7_write || hyp7_select)
      count_selecting: assert (gold.u_search.fill >= 3'd2);
    if (gold.u_search.fill <= 3'd1)
      count_first: assert (gold.u_select.frame_index == 5'd1 && !gold.u_select.many_frames);
  end

  // Check that one slot at a time is in the read-modify-write and the selection
  always @* begin
    invariant_pipeline: assert ($onehot0({gold.u_search.result_valid, gold.u_select.rmw_read,
                                          gold.u_select.rmw_wait, gold.u_select.rmw_data,
                                          gold.u_select.rmw_add, gold.u_select.rmw_written,
                                          gold.u_select.select_now, gold.u_select.selected}));
  end


  // Check that flush steps come only after the frames, and that the port serves one
  // access at a time
  always @* begin
    if (!gold.u_ctrl.frames_done)
      invariant_frames: assert (!gold.u_ctrl.stepping && gold.u_ctrl.step_tail == 6'd0);
    invariant_port: assert ($onehot0({gold.u_select.rmw_read, gold.u_select.rmw_written,
                                      gold.u_select.release_read}));
  end

  // Check that slots stay 13 cycles apart from the phase unit to the sort
  always @* begin
    if (gold.u_phase.stage_valid[13])
      invariant_phase_gap: assert (gold.u_phase.stage_valid[12:1] == 12'd0);
    if (gold.u_search.a_valid)
      invariant_a_gap: assert (gold.u_phase.stage_valid[13:2] == 12'd0);
    if (gold.u_search.b_valid)
      invariant_b_gap_phase: assert (gold.u_phase.stage_valid[13:3] == 11'd0 && !gold.u_search.a_valid);
    if (gold.u_search.sort_valid)
      invariant_sort_gap_phase: assert (gold.u_phase.stage_valid[13:4] == 10'd0 && !gold.u_search.a_valid &&
                                        !gold.u_search.b_valid);
    if (gold.u_search.late_valid)
      invariant_late_gap_phase: assert (gold.u_phase.stage_valid[13:5] == 9'd0 && !gold.u_search.a_valid &&
                                        !gold.u_search.b_valid && !gold.u_search.sort_valid);
  end

  // Check the sequencer facts that the modes rest on
  always @* begin
    if (gold.u_ctrl.payload_begin) count_begun: assert (gold.u_ctrl.payload_active);
    count_fill: assert (gold.u_search.fill <= 3'd6);
    if (gold.u_ctrl.restart || active) count_clock: assert (gold.u_ctrl.gate_enable);
    if (gold.u_ctrl.clear && gold.u_ctrl.payload_active) count_clear: assert (gold.u_ctrl.payload_begin);
  end

  // Check the registers that the extra slot never reaches
  always @* begin
    assert (gold.u_select.select_now == gate.u_select.select_now);
    assert (gold.u_select.selected == gate.u_select.selected);
    assert (gold.u_select.move == gate.u_select.move);
    assert (gold.u_select.apply_flush == gate.u_select.apply_flush);
    assert (gold.u_select.release_second == gate.u_select.release_second);
    assert (gold.u_select.release_read == gate.u_select.release_read);
    assert (gold.u_select.release_wait == gate.u_select.release_wait);
    assert (gold.u_select.release_valid == gate.u_select.release_valid);
    assert (gold.u_select.tail == gate.u_select.tail);
    assert (gold.u_select.frame_index == gate.u_select.frame_index);
    assert (gold.u_select.many_frames == gate.u_select.many_frames);
    assert (gold.u_select.hypothesis == gate.u_select.hypothesis);
    assert (gold.u_select.backlog == gate.u_select.backlog);
    assert (gold.u_select.second_index == gate.u_select.second_index);
    assert (gold.u_select.best_pair == gate.u_select.best_pair);
    assert (gold.u_select.best_hyp == gate.u_select.best_hyp);
    assert (gold.u_select.leak_tag[0] == gate.u_select.leak_tag[0]);
    assert (gold.u_select.leak_tag[1] == gate.u_select.leak_tag[1]);
    assert (gold.u_select.leak_tag[2] == gate.u_select.leak_tag[2]);
    assert (gold.u_select.leak_tag[3] == gate.u_select.leak_tag[3]);
    assert (gold.u_select.leak_tag[4] == gate.u_select.leak_tag[4]);
    assert (gold.u_select.leak_tag[5] == gate.u_select.leak_tag[5]);
    assert (gold.u_select.leak_tag[6] == gate.u_select.leak_tag[6]);
    assert (gold.u_select.leak_tag[7] == gate.u_select.leak_tag[7]);
    assert (gold.u_search.fill == gate.u_search.fill);
    assert (gold.u_search.a_fill == gate.u_search.a_fill);
  end

  // Valid bits and counters of the slots
  wire same_flow = gold.u_interp.iq_valid == gate.u_interp.iq_valid &&
                   gold.u_phase.stage_valid == gate.u_phase.stage_valid &&
                   gold.u_search.u_history.history_strobe == gate.u_search.u_history.history_strobe &&
                   gold.u_search.a_valid == gate.u_search.a_valid &&
                   gold.u_search.b_valid == gate.u_search.b_valid &&
                   gold.u_search.sort_valid == gate.u_search.sort_valid &&
                   gold.u_search.late_valid == gate.u_search.late_valid &&
                   gold.u_search.stream_run == gate.u_search.stream_run &&
                   gold.u_search.stream_second == gate.u_search.stream_second &&
                   gold.u_search.stream_term == gate.u_search.stream_term &&
                   gold.u_search.f2_valid == gate.u_search.f2_valid &&
                   gold.u_search.f3_valid == gate.u_search.f3_valid &&
                   gold.u_search.sum_valid == gate.u_search.sum_valid &&
                   gold.u_search.part_valid == gate.u_search.part_valid &&
                   gold.u_search.power_valid == gate.u_search.power_valid &&
                   gold.u_search.scan_step == gate.u_search.scan_step &&
                   gold.u_search.scan_done == gate.u_search.scan_done &&
                   gold.u_search.g1_valid == gate.u_search.g1_valid &&
                   gold.u_search.g2_valid == gate.u_search.g2_valid &&
                   gold.u_search.g3_valid == gate.u_search.g3_valid &&
                   gold.u_search.result_valid == gate.u_search.result_valid &&
                   gold.u_search.next_hyp == gate.u_search.next_hyp &&
                   gold.u_search.decided_hyp == gate.u_search.decided_hyp &&
                   gold.u_select.rmw_read == gate.u_select.rmw_read &&
                   gold.u_select.rmw_wait == gate.u_select.rmw_wait &&
                   gold.u_select.rmw_data == gate.u_select.rmw_data &&
                   gold.u_select.rmw_add == gate.u_select.rmw_add &&
                   gold.u_select.rmw_written == gate.u_select.rmw_written &&
                   gold.u_select.hyp_valid == gate.u_select.hyp_valid;

  // Stream of the candidate scan: a slot streams eleven steps, and F2 to the power follow
  // it by one to five cycles. A slot may stream while the one before it ends its scan.
  wire [3:0] gold_stream_step = gold.u_search.stream_second ? 4'd6 + gold.u_search.stream_term : {1'b0, gold.u_search.stream_term};
  wire       gold_stream_own = gold.u_search.stream_run && gold_stream_step >= 4'd5;
  wire       gold_stream_tail = gold.u_search.power_valid && !gold_stream_own;
  wire [4:0] gold_tail_age = gold.u_search.scan_step + 5'd5;
  wire       gold_stream_shape =
    gold.u_search.f2_valid == ((gold.u_search.stream_run && gold_stream_step >= 4'd1) || (gold_stream_tail && gold_tail_age <= 5'd11)) &&
    gold.u_search.f3_valid == ((gold.u_search.stream_run && gold_stream_step >= 4'd2) || (gold_stream_tail && gold_tail_age <= 5'd12)) &&
    gold.u_search.sum_valid == ((gold.u_search.stream_run && gold_stream_step >= 4'd3) || (gold_stream_tail && gold_tail_age <= 5'd13)) &&
    gold.u_search.part_valid == ((gold.u_search.stream_run && gold_stream_step >= 4'd4) || (gold_stream_tail && gold_tail_age <= 5'd14)) &&
    (!gold.u_search.stream_run || (gold.u_search.stream_second ? gold.u_search.stream_term <= 3'd4 : gold.u_search.stream_term <= 3'd5)) &&
    (!gold_stream_own || gold.u_search.power_valid) &&
    (!(gold.u_search.power_valid && gold_stream_own) || gold.u_search.scan_step == gold_stream_step - 4'd5) &&
    (!gold_stream_tail || (gold.u_search.scan_step >= 4'd6 && gold.u_search.scan_step <= 4'd10)) &&
    (gold.u_search.power_valid || gold.u_search.scan_step == (gold.u_search.scan_done ? 4'd11 : 4'd0)) &&
    (!gold.u_search.scan_done || !gold.u_search.power_valid) &&
    (!(gold_stream_tail && gold.u_search.stream_run) || gold_tail_age >= 5'd13 + gold_stream_step) &&
    (!(gold.u_search.scan_done && gold.u_search.stream_run) || gold_stream_step <= 4'd3);
  wire [3:0] gate_stream_step = gate.u_search.stream_second ? 4'd6 + gate.u_search.stream_term : {1'b0, gate.u_search.stream_term};
  wire       gate_stream_own = gate.u_search.stream_run && gate_stream_step >= 4'd5;
  wire       gate_stream_tail = gate.u_search.power_valid && !gate_stream_own;
  wire [4:0] gate_tail_age = gate.u_search.scan_step + 5'd5;
  wire       gate_stream_shape =
    gate.u_search.f2_valid == ((gate.u_search.stream_run && gate_stream_step >= 4'd1) || (gate_stream_tail && gate_tail_age <= 5'd11)) &&
    gate.u_search.f3_valid == ((gate.u_search.stream_run && gate_stream_step >= 4'd2) || (gate_stream_tail && gate_tail_age <= 5'd12)) &&
    gate.u_search.sum_valid == ((gate.u_search.stream_run && gate_stream_step >= 4'd3) || (gate_stream_tail && gate_tail_age <= 5'd13)) &&
    gate.u_search.part_valid == ((gate.u_search.stream_run && gate_stream_step >= 4'd4) || (gate_stream_tail && gate_tail_age <= 5'd14)) &&
    (!gate.u_search.stream_run || (gate.u_search.stream_second ? gate.u_search.stream_term <= 3'd4 : gate.u_search.stream_term <= 3'd5)) &&
    (!gate_stream_own || gate.u_search.power_valid) &&
    (!(gate.u_search.power_valid && gate_stream_own) || gate.u_search.scan_step == gate_stream_step - 4'd5) &&
    (!gate_stream_tail || (gate.u_search.scan_step >= 4'd6 && gate.u_search.scan_step <= 4'd10)) &&
    (gate.u_search.power_valid || gate.u_search.scan_step == (gate.u_search.scan_done ? 4'd11 : 4'd0)) &&
    (!gate.u_search.scan_done || !gate.u_search.power_valid) &&
    (!(gate_stream_tail && gate.u_search.stream_run) || gate_tail_age >= 5'd13 + gate_stream_step) &&
    (!(gate.u_search.scan_done && gate.u_search.stream_run) || gate_stream_step <= 4'd3);

  // Slot positions of the extra slot in the gate copy
  wire gate_stream = gate.u_search.stream_run || gate.u_search.f2_valid || gate.u_search.f3_valid ||
                     gate.u_search.sum_valid || gate.u_search.part_valid || gate.u_search.power_valid ||
                     gate.u_search.scan_done;
  wire gate_front = gate.u_interp.iq_valid || gate.u_phase.stage_valid != 14'd0;
  wire gate_middle = gate.u_search.a_valid || gate.u_search.b_valid || gate.u_search.sort_valid ||
                     gate.u_search.late_valid || gate_stream || gate.u_search.g1_valid ||
                     gate.u_search.g2_valid || gate.u_search.g3_valid;
  wire gate_back = gate.u_search.result_valid || gate.u_select.rmw_read || gate.u_select.rmw_wait ||
                   gate.u_select.rmw_data || gate.u_select.rmw_add || gate.u_select.rmw_written;
  wire gate_single = $onehot0({gate.u_interp.iq_valid, gate.u_phase.stage_valid != 14'd0,
                               gate.u_search.a_valid, gate.u_search.b_valid, gate.u_search.sort_valid,
                               gate.u_search.late_valid, gate_stream, gate.u_search.g1_valid,
                               gate.u_search.g2_valid, gate.u_search.g3_valid,
                               gate.u_search.result_valid, gate.u_select.rmw_read,
                               gate.u_select.rmw_wait, gate.u_select.rmw_data,
                               gate.u_select.rmw_add, gate.u_select.rmw_written}) &&
                     $onehot0(gate.u_phase.stage_valid) &&
                     gate.u_search.u_history.history_strobe == {7'd0, gate.u_phase.stage_valid[13]} &&
                     !(gate.u_search.stream_run && (gate_stream_tail || gate.u_search.scan_done));
  wire gate_hyps = gate_front ? gate.u_search.next_hyp == 3'd0 && gate.u_search.decided_hyp == 3'd0 :
                   gate_middle ? gate.u_search.next_hyp == 3'd1 && gate.u_search.decided_hyp == 3'd0 :
                   gate_back ? gate.u_search.next_hyp == 3'd1 && gate.u_search.decided_hyp == 3'd1 &&
                               gate.u_search.result_hyp == 3'd0 :
                   gate.u_search.next_hyp[2:1] == 2'd0 && gate.u_search.decided_hyp[2:1] == 2'd0;

  // Gold copy empty, as a clear leaves it
  wire gold_slots_empty = !gold.u_interp.iq_valid && gold.u_phase.stage_valid == 14'd0 &&
                    gold.u_search.u_history.history_strobe == 8'd0 &&
                    !gold.u_search.a_valid && !gold.u_search.b_valid && !gold.u_search.sort_valid &&
                    !gold.u_search.late_valid && !gold.u_search.stream_run && !gold.u_search.f2_valid &&
                    !gold.u_search.f3_valid && !gold.u_search.sum_valid && !gold.u_search.part_valid &&
                    !gold.u_search.power_valid && gold.u_search.scan_step == 4'd0 &&
                    !gold.u_search.scan_done && !gold.u_search.g1_valid && !gold.u_search.g2_valid &&
                    !gold.u_search.g3_valid && !gold.u_search.result_valid &&
                    gold.u_search.next_hyp == 3'd0 && gold.u_search.decided_hyp == 3'd0 &&
                    !gold.u_select.rmw_read && !gold.u_select.rmw_wait && !gold.u_select.rmw_data &&
                    !gold.u_select.rmw_add && !gold.u_select.rmw_written;
  wire gold_empty = gold_slots_empty && !gold.u_select.select_now && !gold.u_select.selected && !gold.u_select.move && !gold.u_select.apply_flush &&
                    !gold.u_select.release_second && !gold.u_select.release_read &&
                    !gold.u_select.release_wait && !gold.u_select.release_valid && gold.u_select.tail == 6'd0 &&
                    !gold.u_ctrl.running && gold.u_ctrl.step_tail == 6'd0;

  wire extra = (quiet || gold.u_ctrl.payload_begin) && gold_empty && gate_single && gate_hyps &&
               gold.u_select.hyp_valid[7:1] == gate.u_select.hyp_valid[7:1];

  // Check the stream's shape, and that a slot reaches it at least 13 cycles after the one
  // before
  always @* begin
    invariant_shape: assert (gold_stream_shape);
    if (gold.u_search.late_valid)
      invariant_late_gap: assert (!gold.u_search.stream_run &&
                                  (!gold.u_search.power_valid || gold.u_search.scan_step >= 4'd7));
    if (gold.u_search.sort_valid)
      invariant_sort_gap: assert (!gold.u_search.stream_run &&
                                  (!gold.u_search.power_valid || gold.u_search.scan_step >= 4'd6));
    if (gold.u_search.b_valid)
      invariant_b_gap: assert (!gold.u_search.stream_run || gold_stream_step == 4'd10);
    if (extra) assert (gate_stream_shape);
  end

  // Check that the copies differ only by the extra slot of an idle lane
  always @* begin
    assert (same_flow || extra);
    if (active) assert (same_flow);
    if (quiet) count_quiet: assert (gold_empty);
    if (gold.u_ctrl.payload_begin)
      count_begin: assert (!gold.u_interp.tap_run && !gold.u_interp.select_valid &&
                               !gold.u_interp.product_valid && gold_slots_empty);
  end

  // Check the slot data wherever a stage reads it
  always @* begin
    if (gold.u_phase.stage_valid[0])
      assert (gold.u_phase.x_first == gate.u_phase.x_first && gold.u_phase.y_first == gate.u_phase.y_first &&
              gold.u_phase.left_first == gate.u_phase.left_first);
    if (gold.u_phase.stage_valid[11])
      assert (gold.u_phase.turn_last == gate.u_phase.turn_last &&
              gold.u_phase.left_last == gate.u_phase.left_last);
    if (gold.u_phase.stage_valid[12])
      assert (gold.u_phase.angle_high == gate.u_phase.angle_high &&
              gold.u_phase.angle_low == gate.u_phase.angle_low);
    if (gold.u_phase.stage_valid[13] || gold.u_search.a_valid)
      assert (gold.u_phase.phase == gate.u_phase.phase);
  end

  always @* begin
    if (gold.u_phase.stage_valid[1])
      assert (gold.u_phase.g_step[0].x_next == gate.u_phase.g_step[0].x_next &&
              gold.u_phase.g_step[0].y_next == gate.u_phase.g_step[0].y_next &&
              gold.u_phase.g_step[0].turn_next == gate.u_phase.g_step[0].turn_next &&
              gold.u_phase.g_step[0].left_next == gate.u_phase.g_step[0].left_next);
    if (gold.u_phase.stage_valid[2])
      assert (gold.u_phase.g_step[1].x_next == gate.u_phase.g_step[1].x_next &&
              gold.u_phase.g_step[1].y_next == gate.u_phase.g_step[1].y_next &&
              gold.u_phase.g_step[1].turn_next == gate.u_phase.g_step[1].turn_next &&
              gold.u_phase.g_step[1].left_next == gate.u_phase.g_step[1].left_next);
    if (gold.u_phase.stage_valid[3])
      assert (gold.u_phase.g_step[2].x_next == gate.u_phase.g_step[2].x_next &&
              gold.u_phase.g_step[2].y_next == gate.u_phase.g_step[2].y_next &&
              gold.u_phase.g_step[2].turn_next == gate.u_phase.g_step[2].turn_next &&
              gold.u_phase.g_step[2].left_next == gate.u_phase.g_step[2].left_next);
    if (gold.u_phase.stage_valid[4])
      assert (gold.u_phase.g_step[3].x_next == gate.u_phase.g_step[3].x_next &&
              gold.u_phase.g_step[3].y_next == gate.u_phase.g_step[3].y_next &&
              gold.u_phase.g_step[3].turn_next == gate.u_phase.g_step[3].turn_next &&
              gold.u_phase.g_step[3].left_next == gate.u_phase.g_step[3].left_next);
    if (gold.u_phase.stage_valid[5])
      assert (gold.u_phase.g_step[4].x_next == gate.u_phase.g_step[4].x_next &&
              gold.u_phase.g_step[4].y_next == gate.u_phase.g_step[4].y_next &&
              gold.u_phase.g_step[4].turn_next == gate.u_phase.g_step[4].turn_next &&
              gold.u_phase.g_step[4].left_next == gate.u_phase.g_step[4].left_next);
    if (gold.u_phase.stage_valid[6])
      assert (gold.u_phase.g_step[5].x_next == gate.u_phase.g_step[5].x_next &&
              gold.u_phase.g_step[5].y_next == gate.u_phase.g_step[5].y_next &&
              gold.u_phase.g_step[5].turn_next == gate.u_phase.g_step[5].turn_next &&
              gold.u_phase.g_step[5].left_next == gate.u_phase.g_step[5].left_next);
    if (gold.u_phase.stage_valid[7])
      assert (gold.u_phase.g_step[6].x_next == gate.u_phase.g_step[6].x_next &&
              gold.u_phase.g_step[6].y_next == gate.u_phase.g_step[6].y_next &&
              gold.u_phase.g_step[6].turn_next == gate.u_phase.g_step[6].turn_next &&
              gold.u_phase.g_step[6].left_next == gate.u_phase.g_step[6].left_next);
    if (gold.u_phase.stage_valid[8])
      assert (gold.u_phase.g_step[7].x_next == gate.u_phase.g_step[7].x_next &&
              gold.u_phase.g_step[7].y_next == gate.u_phase.g_step[7].y_next &&
              gold.u_phase.g_step[7].turn_next == gate.u_phase.g_step[7].turn_next &&
              gold.u_phase.g_step[7].left_next == gate.u_phase.g_step[7].left_next);
    if (gold.u_phase.stage_valid[9])
      assert (gold.u_phase.g_step[8].x_next == gate.u_phase.g_step[8].x_next &&
              gold.u_phase.g_step[8].y_next == gate.u_phase.g_step[8].y_next &&
              gold.u_phase.g_step[8].turn_next == gate.u_phase.g_step[8].turn_next &&
              gold.u_phase.g_step[8].left_next == gate.u_phase.g_step[8].left_next);
    if (gold.u_phase.stage_valid[10])
      assert (gold.u_phase.g_step[9].x_next == gate.u_phase.g_step[9].x_next &&
              gold.u_phase.g_step[9].y_next == gate.u_phase.g_step[9].y_next &&
              gold.u_phase.g_step[9].turn_next == gate.u_phase.g_step[9].turn_next &&
              gold.u_phase.g_step[9].left_next == gate.u_phase.g_step[9].left_next);
  end

  // History terms written in this payload: a row holds one more once its slot of the frame
  // is through the phase unit
  wire [47:0] gold_rows [8];
  wire [47:0] gate_rows [8];
  wire [9:0]  gold_newest [8];
  wire [9:0]  gate_newest [8];

  assign gold_rows[0] = {gold.u_search.u_history.g_row[0].older, gold.u_search.u_history.g_row[0].newest[7:0]};
  assign gate_rows[0] = {gate.u_search.u_history.g_row[0].older, gate.u_search.u_history.g_row[0].newest[7:0]};
  assign gold_newest[0] = gold.u_search.u_history.g_row[0].newest;
  assign gate_newest[0] = gate.u_search.u_history.g_row[0].newest;
  assign gold_rows[1] = {gold.u_search.u_history.g_row[1].older, gold.u_search.u_history.g_row[1].newest[7:0]};
  assign gate_rows[1] = {gate.u_search.u_history.g_row[1].older, gate.u_search.u_history.g_row[1].newest[7:0]};
  assign gold_newest[1] = gold.u_search.u_history.g_row[1].newest;
  assign gate_newest[1] = gate.u_search.u_history.g_row[1].newest;
  assign gold_rows[2] = {gold.u_search.u_history.g_row[2].older, gold.u_search.u_history.g_row[2].newest[7:0]};
  assign gate_rows[2] = {gate.u_search.u_history.g_row[2].older, gate.u_search.u_history.g_row[2].newest[7:0]};
  assign gold_newest[2] = gold.u_search.u_history.g_row[2].newest;
  assign gate_newest[2] = gate.u_search.u_history.g_row[2].newest;
  assign gold_rows[3] = {gold.u_search.u_history.g_row[3].older, gold.u_search.u_history.g_row[3].newest[7:0]};
  assign gate_rows[3] = {gate.u_search.u_history.g_row[3].older, gate.u_search.u_history.g_row[3].newest[7:0]};
  assign gold_newest[3] = gold.u_search.u_history.g_row[3].newest;
  assign gate_newest[3] = gate.u_search.u_history.g_row[3].newest;
  assign gold_rows[4] = {gold.u_search.u_history.g_row[4].older, gold.u_search.u_history.g_row[4].newest[7:0]};
  assign gate_rows[4] = {gate.u_search.u_history.g_row[4].older, gate.u_search.u_history.g_row[4].newest[7:0]};
  assign gold_newest[4] = gold.u_search.u_history.g_row[4].newest;
  assign gate_newest[4] = gate.u_search.u_history.g_row[4].newest;
  assign gold_rows[5] = {gold.u_search.u_history.g_row[5].older, gold.u_search.u_history.g_row[5].newest[7:0]};
  assign gate_rows[5] = {gate.u_search.u_history.g_row[5].older, gate.u_search.u_history.g_row[5].newest[7:0]};
  assign gold_newest[5] = gold.u_search.u_history.g_row[5].newest;
  assign gate_newest[5] = gate.u_search.u_history.g_row[5].newest;
  assign gold_rows[6] = {gold.u_search.u_history.g_row[6].older, gold.u_search.u_history.g_row[6].newest[7:0]};
  assign gate_rows[6] = {gate.u_search.u_history.g_row[6].older, gate.u_search.u_history.g_row[6].newest[7:0]};
  assign gold_newest[6] = gold.u_search.u_history.g_row[6].newest;
  assign gate_newest[6] = gate.u_search.u_history.g_row[6].newest;
  assign gold_rows[7] = {gold.u_search.u_history.g_row[7].older, gold.u_search.u_history.g_row[7].newest[7:0]};
  assign gate_rows[7] = {gate.u_search.u_history.g_row[7].older, gate.u_search.u_history.g_row[7].newest[7:0]};
  assign gold_newest[7] = gold.u_search.u_history.g_row[7].newest;
  assign gate_newest[7] = gate.u_search.u_history.g_row[7].newest;

  for (genvar hyp = 0; hyp < 8; hyp++) begin : g_row
    wire [3:0] count = {1'b0, gold.u_search.fill} + {3'd0, 3'(hyp) < gold.u_search.next_hyp};
    wire [5:0] terms = count >= 4'd6 ? 6'h3f : 6'((7'd1 << count) - 7'd1);

    always @* begin
      if (active) begin
        if (terms[0]) assert (gold_newest[hyp] == gate_newest[hyp]);
        for (int term = 1; term < 6; term++)
          if (terms[term]) assert (gold_rows[hyp][8 * term +: 8] == gate_rows[hyp][8 * term +: 8]);
      end
    end
  end

  // Check that a strobe comes with the phase of next_hyp
  always @* begin
    count_strobe: assert (gold.u_search.u_history.history_strobe ==
            (gold.u_phase.stage_valid[13] ? 8'd1 << gold.u_search.next_hyp : 8'd0));
  end

  // Window search
  wire [5:0] a_terms = gold.u_search.a_fill >= 3'd6 ? 6'h3f : 6'((7'd1 << gold.u_search.a_fill) - 7'd1);

  always @* begin
    if (gold.u_search.a_valid) begin
      if (a_terms[0])
        assert (gold.u_search.u_history.selected_newest == gate.u_search.u_history.selected_newest);
      for (int term = 1; term < 6; term++)
        if (a_terms[term])
          assert (gold.u_search.u_history.selected_older[8 * term - 8 +: 8] ==
                  gate.u_search.u_history.selected_older[8 * term - 8 +: 8]);
    end
    if (gold.u_search.b_valid || gold.u_search.sort_valid || gold.u_search.late_valid) begin
      assert (gold.u_search.b_fill == gate.u_search.b_fill);
      assert (gold.u_search.b_residual[0][47:0] == gate.u_search.b_residual[0][47:0]);
      if (gold.u_search.b_fill != 3'd0) assert (gold.u_search.b_grid == gate.u_search.b_grid);
    end
    if (gold.u_search.sort_valid) assert (gold.u_search.sort_key == gate.u_search.sort_key);
    if (gold.u_search.late_valid) assert (gold.u_search.sort_late == gate.u_search.sort_late);
    if (gold.u_search.stream_run) begin
      assert (gold.u_search.held_fill == gate.u_search.held_fill);
      assert (gold.u_search.held_sum == gate.u_search.held_sum);
      assert (gold.u_search.held_position == gate.u_search.held_position);
      assert (gold.u_search.sorted[0][47:0] == gate.u_search.sorted[0][47:0]);
      if (gold.u_search.held_fill != 3'd0) assert (gold.u_search.held_grid == gate.u_search.held_grid);
    end
    if (gold.u_search.f2_valid)
      assert (gold.u_search.f2_second == gate.u_search.f2_second &&
              gold.u_search.f2_include == gate.u_search.f2_include &&
              gold.u_search.f2_cos == gate.u_search.f2_cos && gold.u_search.f2_sin == gate.u_search.f2_sin &&
              gold.u_search.f2_cos_far == gate.u_search.f2_cos_far &&
              gold.u_search.f2_sin_far == gate.u_search.f2_sin_far);
    if (gold.u_search.f3_valid)
      assert (gold.u_search.f3_x == gate.u_search.f3_x && gold.u_search.f3_y == gate.u_search.f3_y);
    if (gold.u_search.sum_valid)
      assert (gold.u_search.sum_x == gate.u_search.sum_x && gold.u_search.sum_y == gate.u_search.sum_y);
    if (gold.u_search.part_valid)
      assert (gold.u_search.part_high == gate.u_search.part_high &&
              gold.u_search.part_middle == gate.u_search.part_middle &&
              gold.u_search.part_low == gate.u_search.part_low);
    if (gold.u_search.power_valid) assert (gold.u_search.power == gate.u_search.power);
    if ((gold.u_search.power_valid && gold.u_search.scan_step >= 4'd6) || gold.u_search.scan_done)
      assert (gold.u_search.best_power == gate.u_search.best_power &&
              gold.u_search.best_index == gate.u_search.best_index);
    if ((gold.u_search.power_valid && gold.u_search.scan_step >= 4'd6) || gold.u_search.scan_done ||
        gold.u_search.g1_valid || gold.u_search.g2_valid || gold.u_search.g3_valid) begin
      assert (gold.u_search.m_fill == gate.u_search.m_fill);
      assert (gold.u_search.m_sum == gate.u_search.m_sum);
      assert (gold.u_search.m_position == gate.u_search.m_position);
      if (gold.u_search.m_fill != 3'd0) assert (gold.u_search.m_grid == gate.u_search.m_grid);
    end
    if (gold.u_search.g1_valid) assert (gold.u_search.g1_total == gate.u_search.g1_total);
    if (gold.u_search.g1_valid || gold.u_search.g2_valid || gold.u_search.g3_valid)
      assert (gold.u_search.g1_moved == gate.u_search.g1_moved);
    if (gold.u_search.g1_valid || gold.u_search.g2_valid || gold.u_search.g3_valid ||
        gold.u_search.result_valid || gold.u_select.rmw_read)
      assert (gold.u_search.g1_metric == gate.u_search.g1_metric);
    if (gold.u_search.g2_valid)
      assert (gold.u_search.g2_high == gate.u_search.g2_high && gold.u_search.g2_low == gate.u_search.g2_low);
    if (gold.u_search.g3_valid) assert (gold.u_search.g3_offset == gate.u_search.g3_offset);
  end

  // Read-modify-write and selection
  wire gold_chain = gold.u_search.result_valid || gold.u_select.rmw_read || gold.u_select.rmw_wait ||
                    gold.u_select.rmw_data || gold.u_select.rmw_add || gold.u_select.rmw_written;

  // Hypothesis 0 of this frame is written: the pair registers hold this frame's values
  wire after0 = (gold.u_search.decided_hyp != 3'd0 && !(gold.u_search.result_hyp == 3'd0 && gold_chain)) ||
                (gold.u_search.result_hyp == 3'd7 && gold.u_search.decided_hyp == 3'd0 &&
                 (gold_chain || gold.u_select.select_now || gold.u_select.selected));

  always @* begin
    if (gold_chain) assert (gold.u_search.result_hyp == gate.u_search.result_hyp);
    if (gold.u_search.result_valid || gold.u_select.rmw_read || gold.u_select.rmw_wait ||
        gold.u_select.rmw_data || gold.u_select.rmw_add)
      assert (gold.u_search.result_code == gate.u_search.result_code &&
              gold.u_search.result_ref == gate.u_search.result_ref);
    if (gold.u_select.rmw_wait || gold.u_select.rmw_data || gold.u_select.rmw_add)
      assert (gold.u_select.rmw_leak == gate.u_select.rmw_leak &&
              gold.u_select.rmw_valid == gate.u_select.rmw_valid &&
              gold.u_select.rmw_metric == gate.u_select.rmw_metric);
    if (gold.u_select.rmw_add) assert (gold.u_select.leaked == gate.u_select.leaked);
    if (after0)
      assert (gold.u_select.previous_metric == gate.u_select.previous_metric &&
              gold.u_select.first_metric == gate.u_select.first_metric &&
              gold.u_select.current_pair == gate.u_select.current_pair &&
              gold.u_select.compare_pair == gate.u_select.compare_pair);
    if (gold.u_search.decided_hyp != 3'd0 || gold_chain)
      count_decided: assert (gold.u_search.result_hyp + 3'd1 == gold.u_search.decided_hyp);
    if ((gold.u_search.g1_valid || gold.u_search.g2_valid || gold.u_search.g3_valid) &&
        gold.u_search.m_fill == 3'd0)
      invariant_undecided: assert (gold.u_search.decided_hyp == 3'd0);
    if (gold_chain || gold.u_select.select_now || gold.u_select.selected)
      invariant_written: assert (!gold.u_search.g1_valid && !gold.u_search.g2_valid && !gold.u_search.g3_valid);
    if (gold.u_select.select_now || gold.u_select.selected)
      count_selected: assert (gold.u_search.result_hyp == 3'd7 && gold.u_search.decided_hyp == 3'd0);
    if (begun)
      count_after_begin: assert (gold_empty && gold.u_select.frame_index == 5'd1 && !gold.u_select.many_frames &&
              gold.u_select.hyp_valid == 8'd0);
  end

  // Port registers of the SRAM: the copies access alike, but for an access of the extra
  // slot to a word of hypothesis 0 while the gold copy does none
  wire same_port = gold.u_select.port_csb == gate.u_select.port_csb &&
                   gold.u_select.port_web == gate.u_select.port_web &&
                   (gold.u_select.port_csb || gold.u_select.port_addr == gate.u_select.port_addr) &&
                   (gold.u_select.port_csb || gold.u_select.port_web ||
                    gold.u_select.port_din == gate.u_select.port_din);

  always @* begin
    if (gold.u_select.rmw_read || gold.u_select.release_read)
      count_port_read: assert (!gold.u_select.port_csb && gold.u_select.port_web);
    if (gold.u_select.rmw_written)
      count_port_write: assert (!gold.u_select.port_csb && !gold.u_select.port_web &&
              gold.u_select.port_addr == {gold.u_search.result_hyp, gold.u_select.frame_index});
  end

  always @* begin
    assert (same_port || (gold.u_select.port_csb && gate.u_select.port_addr[7:5] == 3'd0));
    if (active && !begun) assert (same_port);
  end

  // Words that may differ: of hypothesis 0 only, and in a payload only those that it has
  // not yet written
  wire        first_lap = !gold.u_select.many_frames || gold.u_select.frame_index[4];
  reg  [31:0] open_words;

  always @* begin
    for (int index = 0; index < 32; index++)
      open_words[index] = (5'(index) == gold.u_select.frame_index && !after0) ||
                          (first_lap && (5'(index) > gold.u_select.frame_index || index == 0));
  end

  always @* begin
    assert (taint_u_select_u_sram[255:32] == 224'd0);
    if (active) assert ((taint_u_select_u_sram[31:0] & ~open_words) == 32'd0);
    if (!gold.u_select.many_frames)
      count_lap: assert (gold.u_select.frame_index != 5'd0 && !gold.u_select.frame_index[4]);
    if (active && gold.u_select.hyp_valid[0] && gold.u_select.frame_index == 5'd1 && !gold.u_select.many_frames)
      count_valid_first: assert (after0 || (gold.u_search.result_hyp == 3'd0 && gold.u_select.rmw_written));
  end

  // Check that a release reads one of the ten indices before the frame index, and in the
  // first lap none before index 1
  wire [4:0] release_index = gold.u_select.port_addr[4:0];
  wire [4:0] release_lag = gold.u_select.frame_index - release_index;

  always @* begin
    if (gold.u_select.release_read)
      count_release: assert (release_lag != 5'd0 && release_lag <= 5'd10 &&
                                 (gold.u_select.many_frames ||
                                  (release_index != 5'd0 && release_index < gold.u_select.frame_index)));
  end

  // Check the counts that keep releases behind the frame index: at most eight decided
  // indices wait, in the first lap fewer than the frame index, and the hypothesis moves
  // at most once a frame from frame 6 on
  wire [2:0] hyp_above = gold.u_select.hypothesis - 3'd4;
  wire [2:0] hyp_below = 3'd4 - gold.u_select.hypothesis;
  wire [2:0] hyp_away = hyp_above < hyp_below ? hyp_above : hyp_below;
  wire [4:0] moves_allowed = gold.u_select.frame_index > 5'd6 ? gold.u_select.frame_index - 5'd6 : 5'd0;

  always @* begin
    count_backlog: assert (gold.u_select.backlog <= 4'd8);
    if (!gold.u_select.many_frames) begin
      count_backlog_lap: assert ({1'b0, gold.u_select.backlog} < gold.u_select.frame_index);
      count_reach: assert ({2'd0, hyp_away} <= moves_allowed);
    end
    if (active && !gold.u_ctrl.restart && gold.u_select.apply_flush)
      count_flush: assert (gold.u_select.backlog != 4'd0);
  end

  // Check the release counts: the indices decided in the payload, pushed or not, with two
  // for each selection due, stay within a few of the payload's end, or of the samples while
  // its end is unknown
  wire [13:0] pending = gold.u_select.release_second + gold.u_select.release_read +
                        gold.u_select.release_wait + gold.u_select.release_valid;
  wire [13:0] promised = {1'b0, gold.u_ctrl.release_count} + {10'd0, gold.u_select.backlog} + pending +
                         {11'd0, gold.u_ctrl.selects_due, 1'b0};
  wire [13:0] known_end = {2'd0, gold.u_ctrl.last_index};
  wire [13:0] sample_bound = (gold.u_ctrl.sample_count + 14'd3) >> 2;

  // Check that no selection or flush comes while releases are on their way, and that
  // flushes come only after the frames
  always @* begin
    if (pending != 14'd0)
      invariant_release_gap: assert (!gold.u_select.select_now && !gold.u_select.selected &&
                                     !gold.u_select.apply_flush);
    count_pending: assert (pending <= 14'd2);
    if (gold.u_select.tail != 6'd0) invariant_tail_quiet: assert (gold.u_ctrl.step_tail == 6'd0);
    if (pending != 14'd0) invariant_tail_pending: assert (gold.u_select.tail[4:1] != 4'd0);
    if (gold.u_select.apply_flush) count_flush_done: assert (gold.u_ctrl.frames_done);
    if (gold.u_select.move) count_move: assert (gold.u_select.selected);
    if (gold.u_ctrl.frames_done && gold.u_ctrl.running) count_running: assert (gold.u_ctrl.stepping);
  end

  // Assume the specification's limit of 4,096 symbols a payload: no beat of a payload or a
  // waiting start without its end flag comes more than 16,380 samples after its start
  wire open_payload = (gold.u_ctrl.payload_active && !gold.u_ctrl.end_seen) ||
                      (gold.u_ctrl.wait_valid && !gold.u_ctrl.wait_end_seen);

  always @* begin
    if (gold.u_ctrl.accept && open_payload && !gold.u_ctrl.start_now)
      rule_length: assume (gold.u_ctrl.sample_count < 14'd16380 ||
                           (gold.u_ctrl.sample_count == 14'd16380 && sample_data[26]));
    if (open_payload) count_length: assert (gold.u_ctrl.sample_count <= 14'd16381);
  end

  always @* begin
    if (active) begin
      if (gold.u_ctrl.end_seen) count_end: assert (promised <= known_end + 14'd7);
      else count_samples: assert (promised <= sample_bound + 14'd6);
      if ((pending != 14'd0 || gold.u_ctrl.release_count != 13'd0) && !gold.u_ctrl.frames_done)
        count_held: assert (gold.u_select.backlog == 4'd8);
      if (gold.u_search.fill <= 3'd1)
        count_early: assert (gold.u_ctrl.release_count == 13'd0 && gold.u_select.backlog == 4'd0 &&
                             pending == 14'd0);
      if (gold.u_ctrl.end_seen) count_released: assert (gold.u_ctrl.release_count <= {1'b0, gold.u_ctrl.last_index});
      if (gold.u_ctrl.complete_now) count_complete: assert (gold.u_ctrl.frames_done);
      if (gold.u_ctrl.frames_done) begin
        count_ended: assert (gold.u_ctrl.end_seen && gold.u_ctrl.selects_due == 2'd0);
        count_idle: assert (!gold.u_interp.tap_run && !gold.u_interp.select_valid &&
                            !gold.u_interp.product_valid && gold_slots_empty);
        count_stop: assert ({1'b0, gold.u_ctrl.release_count} + {10'd0, gold.u_select.backlog} + pending >
                            known_end);
      end
    end
  end

  // Check that every read whose data is used reads a clean word in both copies
  always @* begin
    if (active && gold.u_select.rmw_read && gold.u_select.hyp_valid[gold.u_search.result_hyp])
      assert (!gold.u_select.port_csb && gold.u_select.port_web &&
              gold.u_select.port_addr == {gold.u_search.result_hyp, gold.u_select.frame_index - 5'd1} &&
              !taint_u_select_u_sram[gold.u_select.port_addr]);
    if (active && gold.u_select.release_read)
      assert (!gold.u_select.port_csb && gold.u_select.port_web &&
              !taint_u_select_u_sram[gold.u_select.port_addr]);
    if (active && gold.u_select.rmw_wait && gold.u_select.rmw_valid) assert (read_equal_u_select_u_sram);
    if (active && gold.u_select.release_wait) assert (read_equal_u_select_u_sram);
    if (gold.u_select.rmw_data && gold.u_select.rmw_valid)
      assert (gold.u_select.read_data == gate.u_select.read_data);
    if (gold.u_select.release_valid) assert (gold.u_select.read_data == gate.u_select.read_data);
  end

  // Check by induction on the invariants where the sequencer's slots and frames are
  always @* begin
    count_link_number: assert (gold.u_ctrl.frame_number <= 3'd4 || gold.u_ctrl.frame_number == 3'd7);
    count_link_tick: assert (gold.u_ctrl.tick <= 4'd12 &&
                       (gold.u_ctrl.slot < 4'd8 || (gold.u_ctrl.slot == 4'd8 && gold.u_ctrl.tick == 4'd0)));
    if (slotting && gold.u_ctrl.tick != 4'd0)
      count_link_started: assert (gold.u_ctrl.tick == 4'd12 ? gold.u_phase.stage_valid[0] : in_taps);
    if (gold.u_ctrl.payload_begin)
      count_link_begin: assert (gold.u_ctrl.gate_enable);
    if (gold.u_ctrl.clear && gold.u_ctrl.payload_active)
      count_link_clear: assert (gold.u_ctrl.payload_begin);
    if (gold.u_ctrl.frame_number < 3'd3 || gold.u_ctrl.frame_number == 3'd7)
      count_link_load: assert (!in_taps && in_phase == 4'd0 && gold.u_search.next_hyp == 3'd0);
    if (gold.u_ctrl.running && !gold.u_ctrl.stepping && gold.u_ctrl.slot == 4'd0 &&
        gold.u_phase.stage_valid[13:1] != 13'd0)
      count_link_previous: assert (gold.u_ctrl.frame_number == 3'd4);
  end

  // Check that a slot in stage i of the phase unit is in tick i - 1 of the next slot, or
  // within the first i - 1 ticks of a frame started after its own
  always @* begin
    if (gold.u_phase.stage_valid[1])
      count_lag_1: assert (!gold.u_ctrl.running ||
                             (gold.u_ctrl.slot != 4'd0 && gold.u_ctrl.tick == 4'd0) ||
                             (1'b0));
    if (gold.u_phase.stage_valid[2])
      count_lag_2: assert (!gold.u_ctrl.running ||
                             (gold.u_ctrl.slot != 4'd0 && gold.u_ctrl.tick == 4'd1) ||
                             (gold.u_ctrl.slot == 4'd0 && gold.u_ctrl.tick <= 4'd0));
    if (gold.u_phase.stage_valid[3])
      count_lag_3: assert (!gold.u_ctrl.running ||
                             (gold.u_ctrl.slot != 4'd0 && gold.u_ctrl.tick == 4'd2) ||
                             (gold.u_ctrl.slot == 4'd0 && gold.u_ctrl.tick <= 4'd1));
    if (gold.u_phase.stage_valid[4])
      count_lag_4: assert (!gold.u_ctrl.running ||
                             (gold.u_ctrl.slot != 4'd0 && gold.u_ctrl.tick == 4'd3) ||
                             (gold.u_ctrl.slot == 4'd0 && gold.u_ctrl.tick <= 4'd2));
    if (gold.u_phase.stage_valid[5])
      count_lag_5: assert (!gold.u_ctrl.running ||
                             (gold.u_ctrl.slot != 4'd0 && gold.u_ctrl.tick == 4'd4) ||
                             (gold.u_ctrl.slot == 4'd0 && gold.u_ctrl.tick <= 4'd3));
    if (gold.u_phase.stage_valid[6])
      count_lag_6: assert (!gold.u_ctrl.running ||
                             (gold.u_ctrl.slot != 4'd0 && gold.u_ctrl.tick == 4'd5) ||
                             (gold.u_ctrl.slot == 4'd0 && gold.u_ctrl.tick <= 4'd4));
    if (gold.u_phase.stage_valid[7])
      count_lag_7: assert (!gold.u_ctrl.running ||
                             (gold.u_ctrl.slot != 4'd0 && gold.u_ctrl.tick == 4'd6) ||
                             (gold.u_ctrl.slot == 4'd0 && gold.u_ctrl.tick <= 4'd5));
    if (gold.u_phase.stage_valid[8])
      count_lag_8: assert (!gold.u_ctrl.running ||
                             (gold.u_ctrl.slot != 4'd0 && gold.u_ctrl.tick == 4'd7) ||
                             (gold.u_ctrl.slot == 4'd0 && gold.u_ctrl.tick <= 4'd6));
    if (gold.u_phase.stage_valid[9])
      count_lag_9: assert (!gold.u_ctrl.running ||
                             (gold.u_ctrl.slot != 4'd0 && gold.u_ctrl.tick == 4'd8) ||
                             (gold.u_ctrl.slot == 4'd0 && gold.u_ctrl.tick <= 4'd7));
    if (gold.u_phase.stage_valid[10])
      count_lag_10: assert (!gold.u_ctrl.running ||
                             (gold.u_ctrl.slot != 4'd0 && gold.u_ctrl.tick == 4'd9) ||
                             (gold.u_ctrl.slot == 4'd0 && gold.u_ctrl.tick <= 4'd8));
    if (gold.u_phase.stage_valid[11])
      count_lag_11: assert (!gold.u_ctrl.running ||
                             (gold.u_ctrl.slot != 4'd0 && gold.u_ctrl.tick == 4'd10) ||
                             (gold.u_ctrl.slot == 4'd0 && gold.u_ctrl.tick <= 4'd9));
    if (gold.u_phase.stage_valid[12])
      count_lag_12: assert (!gold.u_ctrl.running ||
                             (gold.u_ctrl.slot != 4'd0 && gold.u_ctrl.tick == 4'd11) ||
                             (gold.u_ctrl.slot == 4'd0 && gold.u_ctrl.tick <= 4'd10));
    if (gold.u_phase.stage_valid[13])
      count_lag_13: assert (!gold.u_ctrl.running ||
                             (gold.u_ctrl.slot != 4'd0 && gold.u_ctrl.tick == 4'd12) ||
                             (gold.u_ctrl.slot == 4'd0 && gold.u_ctrl.tick <= 4'd11));
  end

  // Check that the fill count stays 0 from a begin to the end of the reference frame
  always @* begin
    if ((gold.u_ctrl.frame_number == 3'd7 && gold.u_ctrl.payload_active && !gold.u_ctrl.restart) ||
        gold.u_ctrl.frame_number < 3'd3 ||
        (gold.u_ctrl.frame_number == 3'd3 && gold.u_ctrl.running && !gold.u_ctrl.stepping))
      count_link_fill: assert (gold.u_search.fill == 3'd0);
  end

  // Check that at most one hypothesis 7 is on its way from the phase unit to its release,
  // so that one more can only wait for its slot
  always @* begin
    if (!gold.u_ctrl.frames_done) begin
      count_link_tail: assert (gold.u_select.tail[0] == gold.u_select.selected);
      count_link_single_tail: assert ($onehot0(gold.u_select.tail));
      count_link_flight: assert ($onehot0({hyp7_phase, hyp7_search, hyp7_write, hyp7_select,
                                     gold.u_select.tail[5:1] != 5'd0}));
      count_link_selects: assert ({1'b0, gold.u_ctrl.selects_due} == selects_owed);
      count_link_releases: assert ({1'b0, gold.u_ctrl.releases_due} + gold.u_select.selected ==
                             {1'b0, gold.u_ctrl.selects_due} + tail_count);
    end
  end

  // Check that at most one release is due where a frame or a stop is decided
  always @* begin
    if (gold.u_ctrl.payload_active && !gold.u_ctrl.restart && !gold.u_ctrl.frames_done &&
        gold.u_ctrl.between)
      count_link_due: assert (!gold.u_ctrl.releases_due[1]);
  end
