// Flush step check

`timescale 1ns/1ps

package isar_flush_check_pkg;

  // TDEST is three bits wide, so a lane index never reaches eight
  localparam int SLOTS = 8;

  localparam int DELAY = 8;
  localparam int DEPTH = 8;
  localparam int FRAME_CYCLES = 105;
  localparam int SELECT_CYCLE = 148;
  localparam int PUSH_CYCLE = 152;
  localparam int DUE_CYCLE = 153;
  localparam int FIRST_STEP = 156;
  localparam int STEP_CREDITS = 2;
  localparam int REPORTED = 10;

  int     lanes = 0;
  bit     lane_seen [SLOTS] = '{default: 1'b0};
  longint checked = 0;
  longint checked_short = 0;
  longint crossed = 0;
  longint crossed_down = 0;
  longint held = 0;
  longint held_short = 0;
  longint held_by_lane [SLOTS] = '{default: 0};
  longint late_end = 0;
  longint steps_up = 0;
  longint steps_down = 0;
  longint aborted = 0;
  longint reset_cut = 0;
  longint failures = 0;
  string  messages [$];
  int     hold_cycles = 0;
  bit     hold_wanted = 1'b0;

  function automatic int lane_of(input string path);
    int lane;
    for (int n = 0; n + 7 < path.len(); n++)
      if (path.substr(n, n + 6) == "g_lane[") begin
        lane = 0;
        for (int digit = n + 7; digit < path.len() && path[digit] >= "0" && path[digit] <= "9"; digit++)
          lane = 10 * lane + int'(path[digit] - "0");
        return lane < SLOTS ? lane : -1;
      end
    return -1;
  endfunction

endpackage

// One probe in every lane
module isar_flush_probe (
  input wire       clk,
  input wire       rst_n,
  input wire       payload_begin,
  input wire       abort_now,
  input wire       end_seen,
  input wire       slot_start,
  input wire [2:0] slot_hyp,
  input wire       step_go,
  input wire       cross_up,
  input wire       cross_down,
  input wire       push,
  input wire       push_last,
  input wire       push_abort,
  input wire       pop
);

  import isar_flush_check_pkg::*;

  int     lane = -1;
  longint cycle = 0;
  int     credits = DEPTH;
  bit     open = 1'b0;
  int     number = 0;
  longint begin_cycle = 0;
  longint end_cycle = -1;
  int     releases = 0;
  int     frame_releases = 0;
  longint frame_starts [$];
  int     crossing [int];
  longint step_starts [$];
  int     credit_log [$];
  string  stray = "";

  // register the lane
  initial begin
    lane = lane_of($sformatf("%m"));
    if (lane >= 0 && !lane_seen[lane]) begin
      lane_seen[lane] = 1'b1;
      lanes++;
    end
  end

  // Credits held by the lane at a cycle of the payload
  function automatic int credits_at(longint at);
    longint offset;
    offset = at - begin_cycle;
    return offset >= 0 && offset < credit_log.size() ? credit_log[offset] : -1;
  endfunction

  // Judge a payload against the backlog and horizon that the specification
  // keeps: a frame adds one to both, a step from 7 to 0 takes one off, a step
  // from 0 to 7 adds one, and a frame releases the backlog above eight. Frames
  // end once the horizon reaches N, and flush steps release the rest.
  task automatic judge();
    int symbols;
    int last_frame;
    int backlog;
    int horizon;
    int released;
    int expected_last;
    int expected_released;
    int expected_steps;
    int ups;
    int downs;
    longint frame_start;
    longint earliest;
    longint due_until;
    longint expected_start;
    longint waited;
    longint tail;
    longint expected_tail;
    bit wait_seen;
    bit step_wrong;
    string problem;

    symbols = releases;
    last_frame = frame_starts.size() - 1;
    problem = stray;

    // replay the frames until the horizon reaches N
    backlog = 0;
    horizon = 0;
    released = 0;
    expected_last = -1;
    expected_released = 0;
    ups = 0;
    downs = 0;
    for (int k = 1; k <= last_frame || (expected_last < 0 && k <= symbols + crossing.num() + 1); k++) begin
      int shift;
      shift = crossing.exists(k) ? crossing[k] : 0;
      if (k <= last_frame) begin
        ups += shift > 0;
        downs += shift < 0;
      end
      backlog += 1 - shift;
      horizon += 1 - shift;
      if (backlog > DELAY) begin
        released += backlog - DELAY;
        backlog = DELAY;
      end
      if (expected_last < 0 && horizon >= symbols) begin
        expected_last = k;
        expected_released = released;
      end
    end
    foreach (crossing[k])
      if (k > last_frame)
        problem = {problem, $sformatf(", a step across 7/0 in frame %0d after the last frame", k)};
    expected_steps = symbols - expected_released;

    // Frame N - 1 and every later frame read samples after the end flag, so
    // the flag must come before them. After net steps from 0 to 7 the last
    // frame can begin before it, and the lane then waits for the flag for a
    // time that the specification leaves open, so such a payload is skipped.
    frame_start = last_frame >= 0 ? frame_starts[last_frame] : -1;
    if (expected_last >= 0 && expected_last <= last_frame
        && (end_cycle < 0 || end_cycle > frame_starts[expected_last])) begin
      if (expected_last <= symbols - 2) begin
        late_end++;
        return;
      end
      problem = {problem, $sformatf(", frame %0d began before the end flag", expected_last)};
    end

    if (last_frame != expected_last)
      problem = {problem, $sformatf(", frames end at k = %0d where the horizon reaches N at k = %0d",
                                    last_frame, expected_last)};
    if (frame_releases != expected_released)
      problem = {problem, $sformatf(", %0d releases in frames where %0d are due", frame_releases,
                                    expected_released)};
    if (step_starts.size() != expected_steps)
      problem = {problem, $sformatf(", %0d flush steps where %0d are due", step_starts.size(), expected_steps)};

    // Each step starts as soon as the step before it has run its 105 cycles
    // and the lane holds two credits, one more while that step's release is
    // still due. Only the first step that starts otherwise is reported.
    waited = 0;
    wait_seen = 1'b0;
    step_wrong = 1'b0;
    earliest = frame_start + FIRST_STEP;
    due_until = -1;
    foreach (step_starts[step]) begin
      expected_start = earliest;
      while (credits_at(expected_start - 1) >= 0
             && credits_at(expected_start - 1) < STEP_CREDITS + (expected_start - 1 < due_until))
        expected_start++;
      if (!step_wrong && credits_at(expected_start - 1) < 0) begin
        problem = {problem, $sformatf(", no credit count before flush step %0d", step + 1)};
        step_wrong = 1'b1;
      end
      if (!step_wrong && step_starts[step] != expected_start) begin
        problem = {problem, $sformatf(", flush step %0d starts %0d cycles after the start of frame %0d where %0d are due",
                                      step + 1, step_starts[step] - frame_start, last_frame,
                                      expected_start - frame_start)};
        step_wrong = 1'b1;
      end
      if (step_starts[step] > earliest) begin
        waited += step_starts[step] - earliest;
        wait_seen = 1'b1;
      end
      earliest = step_starts[step] + FRAME_CYCLES;
      due_until = step_starts[step] + DUE_CYCLE + 1;
    end

    // the last push, less the cycles that the steps waited for credits
    expected_tail = FRAME_CYCLES * (expected_steps - 1) + FIRST_STEP + PUSH_CYCLE;
    tail = cycle - frame_start - waited;
    if (expected_steps > 0 && tail != expected_tail)
      problem = {problem, $sformatf(", last push %0d cycles after the start of frame %0d and %0d cycles of waits, where %0d are due",
                                    cycle - frame_start, last_frame, waited, expected_tail)};

    checked++;
    if (symbols < DELAY)
      checked_short++;
    if (ups + downs > 0)
      crossed++;
    if (downs > 0)
      crossed_down++;
    if (wait_seen) begin
      held++;
      if (lane >= 0)
        held_by_lane[lane]++;
      if (symbols < DELAY)
        held_short++;
    end
    if (problem != "") begin
      failures++;
      messages.push_back($sformatf("flush check: lane %0d payload %0d of %0d symbols, %0d steps 7 to 0 and %0d 0 to 7%s",
                                   lane, number, symbols, ups, downs, problem));
    end
  endtask

  // Judge each cycle at the falling edge, when the lane's registers and the
  // terms formed from them have settled. The last push of a payload can
  // share its cycle with the begin of the next, so pushes come first.
  always @(negedge clk) begin
    cycle++;
    if (rst_n !== 1'b1) begin
      if (open)
        reset_cut++;
      open = 1'b0;
      credits = DEPTH;
    end else begin
      // A push takes its credit in the cycle that it shows at the output
      // register, and a pop gives it back a cycle later.
      if (push === 1'b1)
        credits--;
      if (open)
        credit_log.push_back(credits);

      if (open && push === 1'b1) begin
        if (push_abort === 1'b1) begin
          aborted++;
          open = 1'b0;
        end else begin
          releases++;
          if (step_starts.size() == 0)
            frame_releases++;
          if (push_last === 1'b1) begin
            judge();
            open = 1'b0;
          end
        end
      end
      if (open && abort_now === 1'b1) begin
        aborted++;
        open = 1'b0;
      end

      if (payload_begin === 1'b1) begin
        open = 1'b1;
        number++;
        begin_cycle = cycle;
        end_cycle = -1;
        releases = 0;
        frame_releases = 0;
        frame_starts.delete();
        crossing.delete();
        step_starts.delete();
        credit_log.delete();
        credit_log.push_back(credits);
        stray = "";
      end

      // record the frames, steps across 7/0, flush steps and end flag
      if (open) begin
        if (end_seen === 1'b1 && end_cycle < 0) begin
          end_cycle = cycle;
          if (hold_cycles > 0)
            hold_wanted = 1'b1;
        end
        if (slot_start === 1'b1 && slot_hyp === 3'd0)
          frame_starts.push_back(cycle);
        if (step_go === 1'b1)
          step_starts.push_back(cycle + 1);
        if (cross_up === 1'b1 || cross_down === 1'b1) begin
          int frame;
          frame = -1;
          for (int k = frame_starts.size() - 1; k >= 0 && k >= frame_starts.size() - 2; k--)
            if (cycle - frame_starts[k] == SELECT_CYCLE)
              frame = k;
          if (frame < 1)
            stray = {stray, $sformatf(", a step across 7/0 at cycle %0d of the payload, in no frame's selection",
                                      cycle - begin_cycle)};
          else if (crossing.exists(frame))
            stray = {stray, $sformatf(", two steps across 7/0 in frame %0d", frame)};
          else
            crossing[frame] = cross_up === 1'b1 ? 1 : -1;
          if (cross_up === 1'b1)
            steps_up++;
          else
            steps_down++;
        end
      end

      if (pop === 1'b1)
        credits++;
    end
  end

endmodule

// Report the failures and the counts of the run
module isar_flush_watch;

  import isar_flush_check_pkg::*;

  longint reported = 0;
  longint ended = 0;

  // count the packets that end whole at the decision stream
  always @(posedge isar_demod_tb.clk)
    if (isar_demod_tb.m_axis_dec_tvalid === 1'b1 && isar_demod_tb.m_axis_dec_tready === 1'b1
        && isar_demod_tb.m_axis_dec_tlast === 1'b1 && isar_demod_tb.m_axis_dec_tuser === 1'b0)
      ended++;

  always @(negedge isar_demod_tb.clk)
    while (messages.size() > 0) begin
      string message;
      message = messages.pop_front();
      reported++;
      if (reported <= REPORTED) begin
        isar_demod_tb.fail(message);
        $error("%s", message);
      end
    end

  // With +flush_hold=CYCLES, hold TREADY low for that many cycles from the
  // end flag of a payload, so that its last frames and flush steps wait for
  // credits. A request made during a hold is dropped, which keeps the stream
  // from stopping for good, and the bench sees the forced TREADY as its own.
  longint holds = 0;

  initial
    if (!$value$plusargs("flush_hold=%d", hold_cycles))
      hold_cycles = 0;

  always @(negedge isar_demod_tb.clk)
    if (hold_wanted) begin
      holds++;
      force isar_demod_tb.m_axis_dec_tready = 1'b0;
      repeat (hold_cycles)
        @(negedge isar_demod_tb.clk);
      release isar_demod_tb.m_axis_dec_tready;
      hold_wanted = 1'b0;
    end

  // check that every lane is watched
  initial begin
    @(negedge isar_demod_tb.clk);
    $display("%0t flush check: %0d lane sequencers found", $time, lanes);
    if (lanes != isar_demod_tb.LANES) begin
      isar_demod_tb.fail($sformatf("flush check: %0d lane sequencers found, %0d expected", lanes,
                                   isar_demod_tb.LANES));
      $error("flush check: %0d lane sequencers found, %0d expected", lanes, isar_demod_tb.LANES);
    end
  end

  // report the run
  final begin
    string by_lane;
    if (hold_cycles > 0)
      $display("flush check: decision stream held %0d times for %0d cycles", holds, hold_cycles);
    by_lane = "";
    for (int lane = 0; lane < isar_demod_tb.LANES && lane < SLOTS; lane++)
      by_lane = {by_lane, $sformatf(" %0d", held_by_lane[lane])};
    $display("flush check: payloads with flush steps held by credits by lane:%s, %0d of them of fewer than %0d symbols",
             by_lane, held_short, DELAY);
    $display("FLUSH %0d payloads checked (%0d of fewer than %0d symbols, %0d with a step across 7/0, %0d of them 0 to 7, %0d with flush steps held by credits), %0d skipped (end flag after the last frame began), %0d failed; %0d steps 7 to 0 and %0d 0 to 7; %0d aborted and %0d cut by a reset, not counted; %0d packets ended whole",
             checked, checked_short, DELAY, crossed, crossed_down, held, late_end, failures, steps_up, steps_down,
             aborted, reset_cut, ended);
    if (checked == 0 && ended + late_end > 0) begin
      isar_demod_tb.fail("flush check: payloads completed, but none was checked");
      $error("flush check: payloads completed, but none was checked");
    end

    // repeat the bench's verdict, so that it stays the last line
    if (isar_demod_tb.finished) begin
      if (isar_demod_tb.errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
    end
  end

endmodule

bind isar_lane isar_flush_probe u_flush_probe (
  .clk           (clk),
  .rst_n         (rst_n),
  .payload_begin (u_ctrl.payload_begin),
  .abort_now     (u_ctrl.abort_now),
  .end_seen      (u_ctrl.end_seen),
  .slot_start    (u_ctrl.slot_start),
  .slot_hyp      (u_ctrl.slot_hyp),
  .step_go       (u_ctrl.step_go),
  .cross_up      (u_select.cross_up & ~u_select.restart),
  .cross_down    (u_select.cross_down & ~u_select.restart),
  .push          (u_ctrl.dec_valid),
  .push_last     (u_ctrl.dec_last),
  .push_abort    (u_ctrl.dec_abort),
  .pop           (u_ctrl.dec_pop)
);
bind isar_demod_tb isar_flush_watch u_flush_watch ();
