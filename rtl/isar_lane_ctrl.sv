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
  input  logic [3:0]  read_slot,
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
  output logic        ring_read,
  output logic        slot_start,
  output logic [2:0]  slot_hyp,
  output logic [3:0]  frame_base,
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
  localparam logic [3:0] LAST_SLOT = 4'd8;
  localparam logic [3:0] LAST_TICK = 4'd12;
  localparam logic [3:0] WINDOW_LEAD = 4'd11;
  localparam logic [2:0] NO_FRAME = 3'd7;
  localparam logic [2:0] REFERENCE_FRAME = 3'd3;
  localparam logic [2:0] DECIDING_FRAME = 3'd4;

  // Payload state, on the free-running clock
  logic        end_seen;
  logic [9:0]  last_index;
  logic [10:0] release_count;
  logic [11:0] sample_count;
  logic [11:0] sample_offset;
  logic        wait_valid;
  logic [9:0]  wait_index;
  logic        wait_mode;
  logic        wait_end_seen;
  logic [9:0]  wait_last;
  logic        flush;
  logic        abort_pending;
  logic        abort_mode;
  logic [3:0]  credits;

  logic        start_now;
  logic        end_now;
  logic        push_decision;
  logic        is_last;
  logic        complete_now;
  logic        abort_now;
  logic        free_next;
  logic        promote;
  logic        begin_start;
  logic        to_wait;
  logic        begin_now;
  logic        push_now;

  // Frame sequencer, on the gated clock
  logic        running;
  logic [3:0]  slot;
  logic [3:0]  tick;
  logic [2:0]  frame_number;
  logic [1:0]  release_pending;
  logic [3:0]  credit_need;
  logic        frame_end;
  logic        frame_go;
  logic        searching;

  // Events of this cycle
  assign start_now = accept & start_flag;
  assign end_now = accept & end_flag;
  assign sample_offset = start_now ? 12'd0 : sample_count;

  assign push_decision = release_valid & payload_active & ~flush;
  assign is_last = end_seen && (release_count == {1'b0, last_index});
  assign complete_now = push_decision & is_last;

  // Drop, disable or an early start ends the payload in progress
  assign abort_now = payload_active & ~complete_now & ((sample_valid & ~accept) | ~enable | (start_now & ~end_seen));

  // A start waits while the payload in progress has seen its end
  assign free_next = ~payload_active | complete_now | abort_now;
  assign promote = free_next & wait_valid & enable;
  assign begin_start = start_now & free_next & ~wait_valid;
  assign to_wait = start_now & ~begin_start;
  assign begin_now = promote | begin_start;

  assign push_now = push_decision | abort_pending;

  // Payload in progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_active <= 1'b0;
      end_seen <= 1'b0;
      last_index <= '0;
      start_index <= '0;
      mode <= 1'b0;
      release_count <= '0;
    end else if (begin_now) begin
      payload_active <= 1'b1;
      release_count <= '0;
      if (promote) begin
        start_index <= wait_index;
        mode <= wait_mode;
        end_seen <= wait_end_seen | (end_now & ~start_now);
        if (wait_end_seen) begin
          last_index <= wait_last;
        end else begin
          last_index <= sample_offset[11:2];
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
        last_index <= sample_offset[11:2];
      end
      if (push_decision) begin
        release_count <= release_count + 11'd1;
      end
    end
  end

  // Samples since the latest start, for the symbol count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
    end else if (accept) begin
      sample_count <= sample_offset + 12'd1;
    end
  end

  // Waiting start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
      wait_index <= '0;
      wait_mode <= 1'b0;
      wait_end_seen <= 1'b0;
      wait_last <= '0;
    end else if (!enable) begin
      wait_valid <= 1'b0;
    end else if (to_wait) begin
      wait_valid <= 1'b1;
      wait_index <= accept_index;
      wait_mode <= mode_flag;
      wait_end_seen <= end_flag;
      wait_last <= '0;
    end else if (promote) begin
      wait_valid <= 1'b0;
    end else if (end_now && wait_valid && !wait_end_seen) begin
      wait_end_seen <= 1'b1;
      wait_last <= sample_offset[11:2];
    end
  end

  // Begin, flush and the end entry of an abort
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_begin <= 1'b0;
      flush <= 1'b0;
      abort_pending <= 1'b0;
      abort_mode <= 1'b0;
    end else begin
      payload_begin <= begin_now;
      flush <= complete_now | abort_now;
      abort_pending <= abort_now;
      if (abort_now) begin
        abort_mode <= mode;
      end
    end
  end

  assign restart = flush | payload_begin;

  // The clock runs for a payload and for every sample on its way to the ring. It also runs
  // in reset, so that the gated registers see clock edges while the reset is held.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= (sample_valid & enable) | fifo_busy | payload_active;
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
      packet_done <= complete_now | abort_pending;
      packet_abort <= abort_pending;
      if (abort_pending) begin
        dec_code <= '0;
        dec_mode <= abort_mode;
        dec_last <= 1'b1;
        dec_abort <= 1'b1;
      end else if (push_decision) begin
        dec_code <= release_code;
        dec_mode <= mode;
        dec_last <= is_last;
        dec_abort <= 1'b0;
        ref_phase <= release_ref;
      end
    end
  end

  // Start a frame when its samples are written and the packer has room for this frame and
  // for each release still due. The window base f(k) - 3 lies 11 samples behind the first read.
  assign credit_need = FRAME_ROOM + {1'b0, release_pending, 1'b0};
  assign frame_end = running && slot == LAST_SLOT;
  assign frame_go = payload_active & ~restart & samples_ready & (credits >= credit_need) & (~running | frame_end);

  // Frame number: 7 before the first frame, then 0 to 2 for the load frames, 3 for the
  // reference frame, and 4 from then on
  assign searching = frame_number == REFERENCE_FRAME || frame_number == DECIDING_FRAME;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      slot <= '0;
      tick <= '0;
      frame_number <= NO_FRAME;
      release_pending <= '0;
      frame_base <= '0;
    end else if (restart) begin
      running <= 1'b0;
      slot <= '0;
      tick <= '0;
      frame_number <= NO_FRAME;
      release_pending <= '0;
    end else begin
      if (frame_go) begin
        running <= 1'b1;
        slot <= '0;
        tick <= '0;
        frame_base <= read_slot - WINDOW_LEAD;
      end else if (frame_end) begin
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
      // A frame started after a searching frame decides, so it reserves its release
      release_pending <= release_pending + {1'b0, frame_go & searching} - {1'b0, release_done};
    end
  end

  // Four ring reads 26 cycles apart, slot starts every 13 cycles
  assign ring_read = running & ~restart & (tick == 4'd0) & ~slot[0] & ~slot[3];
  assign slot_start = running & ~restart & (tick == 4'd0) & ~slot[3] & searching;
  assign slot_hyp = slot[2:0];

endmodule
