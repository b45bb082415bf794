// Lane sequencer

module isar_lane_ctrl (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        sample_valid,
  input  logic        start_flag,
  input  logic        mode_flag,
  input  logic        end_flag,
  input  logic        accept,
  input  logic [9:0]  accept_index,
  input  logic        fifo_busy,
  input  logic        samples_ready,
  input  logic        selected,
  input  logic [3:0]  backlog,
  input  logic        release_valid,
  input  logic [2:0]  release_code,
  input  logic [9:0]  release_ref,
  input  logic        release_done,
  input  logic        dec_pop,
  output logic        gate_enable,
  output logic        payload_active,
  output logic        payload_begin,
  output logic        restart,
  output logic [9:0]  start_index,
  output logic        mode,
  output logic [3:0]  short_symbols,
  output logic        ring_read,
  output logic        slot_start,
  output logic [2:0]  slot_hyp,
  output logic        flush_release,
  output logic        dec_valid,
  output logic [2:0]  dec_code,
  output logic        dec_mode,
  output logic        dec_last,
  output logic        dec_abort,
  output logic        packet_done,
  output logic        packet_abort,
  output logic [9:0]  ref_phase
);

  localparam logic [3:0] FIFO_DEPTH = 4'd8;
  localparam logic [3:0] FRAME_ROOM = 4'd3;
  localparam logic [3:0] STEP_ROOM = 4'd2;
  localparam logic [3:0] LAST_SLOT = 4'd8;
  localparam logic [3:0] LAST_TICK = 4'd12;
  localparam logic [5:0] STEP_TAIL = 6'd43;
  localparam logic [2:0] NO_FRAME = 3'd7;
  localparam logic [2:0] REFERENCE_FRAME = 3'd3;
  localparam logic [2:0] DECIDING_FRAME = 3'd4;
  localparam logic [9:0] GUARD_LAST = 10'd9;

  // Payload state, on the free-running clock
  logic        end_seen;
  logic [11:0] last_index;
  logic [12:0] release_count;
  logic [13:0] sample_count;
  logic [13:0] sample_offset;
  logic        warm;
  logic        wait_valid;
  logic [9:0]  wait_index;
  logic        wait_mode;
  logic        wait_end_seen;
  logic [11:0] wait_last;
  logic        wait_lost;
  logic        clear;
  logic        end_pending;
  logic        end_mode;
  logic [3:0]  credits;

  logic        start_seen;
  logic        start_now;
  logic        end_now;
  logic        drop_now;
  logic        push_release;
  logic        is_last;
  logic        complete_now;
  logic        frames_over;
  logic        abort_now;
  logic        end_push;
  logic        end_held;
  logic        can_begin;
  logic        wait_broken;
  logic        promote;
  logic        promote_begin;
  logic        promote_end;
  logic        begin_start;
  logic        to_wait;
  logic        begin_now;
  logic        push_now;

  // Frame sequencer, on the gated clock
  logic        running;
  logic        stepping;
  logic [3:0]  slot;
  logic [3:0]  tick;
  logic [2:0]  frame_number;
  logic        frames_done;
  logic [1:0]  selects_due;
  logic [1:0]  releases_due;
  logic        searching;
  logic        step_end;
  logic        between;
  logic        settled;
  logic        frame_due;
  logic        frame_go;
  logic        stop_now;
  logic        step_go;
  logic [3:0]  frame_room;
  logic [3:0]  step_room;
  logic [5:0]  step_tail;

  // Frame decisions from the state of the previous cycle
  logic [13:0] horizon;
  logic [13:0] horizon_most;
  logic [13:0] count_bound;
  logic [13:0] end_bound;
  logic        more_sure;
  logic        over_sure;
  logic        steps_left;

  // Events of this cycle
  assign start_seen = accept & start_flag & warm;
  assign end_now = accept & end_flag;
  assign drop_now = sample_valid & ~accept;
  assign sample_offset = start_now ? 14'd0 : sample_count;

  assign push_release = release_valid & payload_active & ~clear;
  assign is_last = end_seen && (release_count == {1'b0, last_index});
  assign complete_now = push_release & is_last;

  // Disable, a start before the end flag, or a drop before the frames are over. While a start
  // waits, the payload in progress has seen its end flag, so no start aborts it then. In the
  // cycle after a begin the frame state is still that of the payload before, whose frames
  // may be over, so the drop counts there whatever frames_done says.
  assign frames_over = frames_done & ~payload_begin;
  assign abort_now = payload_active & ~complete_now &
                     (~enable | (start_seen & ~end_seen) | (drop_now & ~frames_over));

  // Each aborted payload leaves one end entry, pushed when the packer has room
  assign end_push = end_pending & (credits != 4'd0);
  assign end_held = end_pending & ~end_push;

  // A start begins only in a free lane, otherwise it waits
  assign can_begin = (~payload_active | complete_now) & ~abort_now & ~end_held;
  assign wait_broken = wait_lost | drop_now | ~enable;
  assign promote = can_begin & wait_valid;
  assign promote_begin = promote & ~wait_broken;
  assign promote_end = promote & wait_broken;

  // Only one start can wait, so a start that arrives while another one waits is passed over
  assign start_now = start_seen & (~wait_valid | promote);
  assign begin_start = start_now & can_begin & ~wait_valid;
  assign to_wait = start_now & ~begin_start;
  assign begin_now = promote_begin | begin_start;

  assign push_now = push_release | end_push;

  // Payload in progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_active <= 1'b0;
      end_seen <= 1'b0;
      last_index <= '0;
      start_index <= '0;
      mode <= 1'b0;
    end else if (begin_now) begin
      payload_active <= 1'b1;
      if (promote_begin) begin
        start_index <= wait_index;
        mode <= wait_mode;
        end_seen <= wait_end_seen | (end_now & ~start_now);
        if (wait_end_seen) begin
          last_index <= wait_last;
        end else begin
          last_index <= sample_offset[13:2];
        end
      end else begin
        start_index <= accept_index;
        mode <= mode_flag;
        end_seen <= end_flag;
        last_index <= '0;
      end
    end else if (complete_now || abort_now) begin
      payload_active <= 1'b0;
    end else begin
      if (end_now && payload_active && !end_seen) begin
        end_seen <= 1'b1;
        last_index <= sample_offset[13:2];
      end
    end
  end

  // Symbol count of a payload of fewer than nine symbols once its end flag is seen, else 0
  assign short_symbols = (end_seen && last_index < 10'd8) ? 4'(last_index + 10'd1) : 4'd0;

  // Releases of the payload, cleared in the cycle after its begin, when nothing is pushed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_count <= '0;
    end else if (payload_begin) begin
      release_count <= '0;
    end else if (push_release) begin
      release_count <= release_count + 13'd1;
    end
  end

  // Samples since the latest start, for the symbol count. Its 14 bits hold the 16,381
  // samples up to the end flag of the longest payload, 4,096 symbols.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
    end else if (accept) begin
      sample_count <= sample_offset + 14'd1;
    end
  end

  // Pass over starts on the first ten samples after reset or enable, since the load
  // frames read the ten samples before the start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      warm <= 1'b0;
    end else if (!enable) begin
      warm <= 1'b0;
    end else if (accept && accept_index == GUARD_LAST) begin
      warm <= 1'b1;
    end
  end

  // Waiting start; a drop or a disable while it waits breaks it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
      wait_index <= '0;
      wait_mode <= 1'b0;
      wait_end_seen <= 1'b0;
      wait_last <= '0;
      wait_lost <= 1'b0;
    end else if (to_wait) begin
      wait_valid <= 1'b1;
      wait_index <= accept_index;
      wait_mode <= mode_flag;
      wait_end_seen <= end_flag;
      wait_last <= '0;
      wait_lost <= 1'b0;
    end else if (promote) begin
      wait_valid <= 1'b0;
    end else if (wait_valid) begin
      if (drop_now || !enable) begin
        wait_lost <= 1'b1;
      end
      if (end_now && !wait_end_seen) begin
        wait_end_seen <= 1'b1;
        wait_last <= sample_offset[13:2];
      end
    end
  end

  // Begin, clear and end entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_begin <= 1'b0;
      clear <= 1'b0;
      end_pending <= 1'b0;
      end_mode <= 1'b0;
    end else begin
      payload_begin <= begin_now;
      clear <= complete_now | abort_now;
      if (abort_now) begin
        end_pending <= 1'b1;
        end_mode <= mode;
      end else if (promote_end) begin
        end_pending <= 1'b1;
        end_mode <= wait_mode;
      end else if (end_push) begin
        end_pending <= 1'b0;
      end
    end
  end

  assign restart = clear | payload_begin;

  // The clock runs for a payload, a waiting start, an end entry and every sample on its way
  // to the ring. It also runs in reset, so that the gated registers see clock edges while
  // the reset is held.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= (sample_valid & enable) | fifo_busy | payload_active | wait_valid | end_pending;
    end
  end

  // Decision FIFO credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= FIFO_DEPTH;
    end else begin
      credits <= credits - {3'd0, push_now} + {3'd0, dec_pop};
    end
  end

  // Output register towards the packer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_code <= '0;
      dec_mode <= 1'b0;
      dec_last <= 1'b0;
      dec_abort <= 1'b0;
      packet_done <= 1'b0;
      packet_abort <= 1'b0;
      ref_phase <= '0;
    end else begin
      dec_valid <= push_now;
      packet_done <= complete_now | end_push;
      packet_abort <= end_push;
      if (end_push) begin
        dec_code <= '0;
        dec_mode <= end_mode;
        dec_last <= 1'b1;
        dec_abort <= 1'b1;
      end else if (push_release) begin
        dec_code <= release_code;
        dec_mode <= mode;
        dec_last <= is_last;
        dec_abort <= 1'b0;
        ref_phase <= release_ref;
      end
    end
  end

  // Frame and step decisions. The horizon is the release count plus the decided indices not
  // yet released; a selection still due can raise it by two. These registers are a cycle
  // old, which only delays a decision, because the counts that they miss keep the lane
  // unsettled for that cycle. They stay clear through a restart, since the backlog of the
  // payload before is cleared a cycle after its release count.
  assign horizon = {1'b0, release_count} + {10'd0, backlog};
  assign horizon_most = horizon + {12'd0, selects_due != 2'd0, 1'b0};
  assign count_bound = (sample_count + 14'd3) >> 2;
  assign end_bound = {2'd0, last_index};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      more_sure <= 1'b0;
      over_sure <= 1'b0;
      steps_left <= 1'b0;
    end else begin
      more_sure <= ~restart & (horizon_most <= (end_seen ? end_bound : count_bound));
      over_sure <= ~restart & end_seen & (horizon > end_bound);
      steps_left <= ~restart & ({1'b0, release_count} + {12'd0, releases_due} <= end_bound);
    end
  end

  // Start a frame when its samples are written, the packer has room for its releases, the end
  // entry and each release still due, and the payload is sure to need it. Stop the frames
  // when it is sure not to; then flush steps of 105 cycles release one index each.
  assign searching = frame_number == REFERENCE_FRAME || frame_number == DECIDING_FRAME;
  assign step_end = running && slot == LAST_SLOT && tick == 4'd0;
  assign between = ~running | step_end;
  assign settled = releases_due == selects_due;
  assign frame_room = FRAME_ROOM + {1'b0, releases_due, 1'b0};
  assign step_room = STEP_ROOM + {2'd0, releases_due};

  assign frame_due = payload_active & ~restart & ~frames_done & between & settled & more_sure;
  assign frame_go = frame_due & samples_ready & (credits >= frame_room);
  assign stop_now = payload_active & ~restart & ~frames_done & between & settled &
                    (selects_due == 2'd0) & over_sure;
  assign step_go = payload_active & ~restart & frames_done & between & steps_left & (credits >= step_room);

  // Frame number: 7 before the first frame, then 0 to 2 for the load frames, 3 for the
  // reference frame, and 4 from then on
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      stepping <= 1'b0;
      slot <= '0;
      tick <= '0;
      frame_number <= NO_FRAME;
      frames_done <= 1'b0;
      selects_due <= '0;
      releases_due <= '0;
    end else if (restart) begin
      running <= 1'b0;
      stepping <= 1'b0;
      slot <= '0;
      tick <= '0;
      frame_number <= NO_FRAME;
      frames_done <= 1'b0;
      selects_due <= '0;
      releases_due <= '0;
    end else begin
      if (frame_go || step_go) begin
        running <= 1'b1;
        stepping <= step_go;
        slot <= '0;
        tick <= '0;
      end else if (step_end) begin
        running <= 1'b0;
      end else if (running && tick == LAST_TICK) begin
        slot <= slot + 4'd1;
        tick <= '0;
      end else if (running) begin
        tick <= tick + 4'd1;
      end
      if (frame_go && frame_number != DECIDING_FRAME) begin
        frame_number <= frame_number + 3'd1;
      end
      if (stop_now) begin
        frames_done <= 1'b1;
      end
      // A frame started after a searching frame decides, so it owes a selection and releases
      selects_due <= selects_due + {1'b0, frame_go & searching} - {1'b0, selected};
      releases_due <= releases_due + {1'b0, (frame_go & searching) | step_go} - {1'b0, release_done};
    end
  end

  // A flush step releases in its cycle 147, the cycle of a frame's selection, which falls
  // in the next step
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_tail <= '0;
    end else if (restart) begin
      step_tail <= '0;
    end else if (step_end && stepping) begin
      step_tail <= STEP_TAIL;
    end else if (step_tail != 6'd0) begin
      step_tail <= step_tail - 6'd1;
    end
  end

  // Four ring reads 26 cycles apart and slot starts every 13 cycles
  assign ring_read = running & ~stepping & ~restart & (tick == 4'd0) & slot[0] & ~slot[3];
  assign slot_start = running & ~stepping & ~restart & (tick == 4'd0) & ~slot[3] & searching;
  assign slot_hyp = slot[2:0];
  assign flush_release = (step_tail == 6'd1) & ~restart;

endmodule
