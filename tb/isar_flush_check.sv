// Flush step check

`timescale 1ns/1ps

package isar_flush_check_pkg;

  // TDEST is three bits wide, so a lane index never reaches eight
  localparam int SLOTS = 8;

  localparam int DELAY = 8;
  localparam int FRAME_CYCLES = 105;
  localparam int LONG_TAIL = 1043;
  localparam int SHORT_TAIL = 203;
  localparam int REPORTED = 10;

  int     lanes = 0;
  bit     lane_seen [SLOTS] = '{default: 1'b0};
  longint checked = 0;
  longint checked_short = 0;
  longint crossed = 0;
  longint held = 0;
  longint aborted = 0;
  longint reset_cut = 0;
  longint failures = 0;
  string  messages [$];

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
  input wire       slot_start,
  input wire [2:0] slot_hyp,
  input wire       step_go,
  input wire       step_ready,
  input wire [3:0] credits,
  input wire [3:0] step_room,
  input wire       boundary_step,
  input wire       push,
  input wire       push_last,
  input wire       push_abort
);

  import isar_flush_check_pkg::*;

  int     lane = -1;
  longint cycle = 0;
  bit     open = 1'b0;
  int     number = 0;
  int     frames = 0;
  longint frame_start = 0;
  int     steps = 0;
  int     releases = 0;
  bit     boundary = 1'b0;
  bit     starved = 1'b0;

  // register the lane
  initial begin
    lane = lane_of($sformatf("%m"));
    if (lane >= 0 && !lane_seen[lane]) begin
      lane_seen[lane] = 1'b1;
      lanes++;
    end
  end

  task automatic judge();
    int symbols;
    int last_frame;
    int expected_steps;
    longint tail;
    longint expected_tail;
    string problem;
    symbols = releases;
    last_frame = frames - 1;
    if (boundary) begin
      crossed++;
      return;
    end
    if (starved) begin
      held++;
      return;
    end
    expected_steps = symbols < DELAY ? symbols : DELAY;
    expected_tail = symbols >= DELAY ? LONG_TAIL : FRAME_CYCLES * symbols + SHORT_TAIL;
    tail = cycle - frame_start;
    problem = "";
    if (last_frame != symbols)
      problem = {problem, $sformatf(", frames end at k = %0d", last_frame)};
    if (steps != expected_steps)
      problem = {problem, $sformatf(", %0d flush steps where %0d are due", steps, expected_steps)};
    if (tail != expected_tail)
      problem = {problem, $sformatf(", last push %0d cycles after the start of frame %0d where %0d are due",
                                    tail, last_frame, expected_tail)};
    checked++;
    if (symbols < DELAY)
      checked_short++;
    if (problem != "") begin
      failures++;
      messages.push_back($sformatf("flush check: lane %0d payload %0d of %0d symbols%s", lane, number, symbols,
                                   problem));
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
    end else begin
      if (open && push === 1'b1) begin
        if (push_abort === 1'b1) begin
          aborted++;
          open = 1'b0;
        end else begin
          releases++;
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
        frames = 0;
        steps = 0;
        releases = 0;
        boundary = 1'b0;
        starved = 1'b0;
      end

      // count the frames, flush steps and boundary steps of the payload
      if (open) begin
        if (slot_start === 1'b1 && slot_hyp === 3'd0) begin
          frames++;
          frame_start = cycle;
        end
        if (step_go === 1'b1)
          steps++;
        if (boundary_step === 1'b1)
          boundary = 1'b1;

        // Skip a payload whose flush step waited for packer credits. Such a
        // step meets the sequencer's step condition in every term but the
        // credits (fewer than step_room), and the specification's figures
        // assume that the packer has room.
        if (step_ready === 1'b1 && credits < step_room)
          starved = 1'b1;
      end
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
    $display("FLUSH %0d payloads checked (%0d of fewer than %0d symbols), %0d skipped (%0d with a step across 7/0, %0d with flush steps held by credits), %0d failed; %0d aborted and %0d cut by a reset, not counted; %0d packets ended whole",
             checked, checked_short, DELAY, crossed + held, crossed, held, failures, aborted, reset_cut, ended);
    if (checked == 0 && ended + crossed + held > 0) begin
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
  .slot_start    (u_ctrl.slot_start),
  .slot_hyp      (u_ctrl.slot_hyp),
  .step_go       (u_ctrl.step_go),
  .step_ready    (u_ctrl.payload_active & ~u_ctrl.restart & u_ctrl.frames_done & u_ctrl.between & u_ctrl.steps_left),
  .credits       (u_ctrl.credits),
  .step_room     (u_ctrl.step_room),
  .boundary_step ((u_select.cross_up | u_select.cross_down) & ~u_select.restart),
  .push          (u_ctrl.dec_valid),
  .push_last     (u_ctrl.dec_last),
  .push_abort    (u_ctrl.dec_abort)
);
bind isar_demod_tb isar_flush_watch u_flush_watch ();
