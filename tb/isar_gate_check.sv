// Clock gate check

`timescale 1ns/1ps

package isar_gate_check_pkg;

  // TDEST is three bits wide, so a lane index never reaches eight
  localparam int SLOTS = 8;

  // Each gate is one bit of the sets below, so their number is bounded
  localparam int CAPACITY = 512;

  // The lane's reset synchronizer releases on the second clk edge after
  // rst_n rises, and the lane gate enable is formed one cycle ahead, so the
  // gates of a lane with no sample are closed from the fourth edge on.
  localparam int SETTLE_EDGES = 4;

  localparam int REPORTED = 10;

  typedef bit [CAPACITY-1:0] gate_set_t;

  int        gates = 0;
  string     gate_path [CAPACITY];
  int        gate_lane [CAPACITY];
  gate_set_t lane_members [SLOTS] = '{default: '0};
  gate_set_t lane_gate_members [SLOTS] = '{default: '0};

  // Each probe marks its own bit at its edges, and the watch judges and
  // clears every bit half a clk cycle later.
  gate_set_t edges = '0;
  gate_set_t known = '0;
  gate_set_t due = '0;
  gate_set_t rises = '0;
  gate_set_t extra_rises = '0;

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

  function automatic bit contains(input string path, input string part);
    for (int n = 0; n + part.len() <= path.len(); n++)
      if (path.substr(n, n + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

endpackage

// One probe inside every clock gate cell
module isar_gate_probe (
  input wire CLK,
  input wire GATE,
  input wire SCE,
  input wire GCLK
);

  import isar_gate_check_pkg::*;

  int    id = -1;
  string path;

  // register the gate and find its lane
  initial begin
    path = $sformatf("%m");
    if (path.len() > 13 && path.substr(path.len() - 13, path.len() - 1) == ".u_gate_probe")
      path = path.substr(0, path.len() - 14);
    if (gates < CAPACITY) begin
      id = gates;
      gate_path[id] = path;
      gate_lane[id] = lane_of(path);
      if (gate_lane[id] >= 0) begin
        lane_members[gate_lane[id]][id] = 1'b1;
        if (contains(path, "u_lane.u_gate.u_cell"))
          lane_gate_members[gate_lane[id]][id] = 1'b1;
      end
    end
    gates++;
  end

  // Take the enable as the latch holds it at the rising edge. The enable
  // pins change only after the edge, while GCLK rises in the edge's own
  // time step, so GCLK is judged half a cycle later.
  always @(posedge CLK)
    if (id >= 0) begin
      edges[id] = 1'b1;
      known[id] = !$isunknown(GATE | SCE);
      due[id] = (GATE | SCE) === 1'b1;
    end

  // count the rises of the gated clock
  always @(posedge GCLK)
    if (id >= 0) begin
      extra_rises[id] = rises[id];
      rises[id] = 1'b1;
    end

endmodule

// Judge every gate and watch the sample stream for idle lanes
module isar_gate_watch;

  import isar_gate_check_pkg::*;

  bit        fed [SLOTS];
  int        settle [SLOTS];
  bit        quiet [SLOTS];
  gate_set_t quiet_members;
  bit        armed = 1'b0;
  longint    passed = 0;
  longint    blocked = 0;
  longint    failures = 0;
  longint    idle_edges [SLOTS] = '{default: 0};

  function automatic string enable_state(input int id);
    if (!edges[id])
      return "not sampled";
    if (!known[id])
      return "unknown";
    return due[id] ? "high" : "low";
  endfunction

  task automatic complain(input int id, input string message);
    failures++;
    if (failures <= REPORTED) begin
      isar_demod_tb.fail({gate_path[id], ": ", message});
      $error("%s: %s", gate_path[id], message);
    end
  endtask

  // mark the lanes that took a sample since the core reset
  always @(posedge isar_demod_tb.clk) begin
    bit beat;
    beat = isar_demod_tb.s_axis_smp_tvalid === 1'b1 && isar_demod_tb.s_axis_smp_tready === 1'b1;
    quiet_members = '0;
    for (int lane = 0; lane < SLOTS; lane++) begin
      if (isar_demod_tb.rst_n !== 1'b1) begin
        fed[lane] = 1'b0;
        settle[lane] = 0;
      end else if (beat && int'(isar_demod_tb.s_axis_smp_tdest) == lane) begin
        fed[lane] = 1'b1;
      end else if (settle[lane] < SETTLE_EDGES) begin
        settle[lane]++;
      end
      quiet[lane] = !fed[lane] && settle[lane] >= SETTLE_EDGES && isar_demod_tb.scan_en === 1'b0;
      if (quiet[lane])
        quiet_members |= lane_members[lane];
    end
  end

  // judge the edges of the cycle, from the second edge on
  always @(negedge isar_demod_tb.clk) begin
    gate_set_t judged;
    gate_set_t wrong;
    gate_set_t running;
    judged = edges & known;
    wrong = (judged & (due ^ rises)) | extra_rises | (rises & ~edges);
    running = edges & rises & quiet_members;
    if (armed) begin
      if (wrong != '0 || running != '0)
        for (int id = 0; id < gates && id < CAPACITY; id++) begin
          if (wrong[id])
            complain(id, $sformatf("GCLK rose %0d times on a CLK edge with the enable %s",
                                   int'(rises[id]) + int'(extra_rises[id]), enable_state(id)));
          if (running[id])
            complain(id, $sformatf("clock runs in lane %0d, which has had no sample since the core reset",
                                   gate_lane[id]));
        end
      passed += $countones(judged & due);
      blocked += $countones(judged & ~due);
      for (int lane = 0; lane < SLOTS; lane++)
        if (quiet[lane] && (lane_gate_members[lane] & edges & ~rises) != '0)
          idle_edges[lane]++;
    end
    armed = 1'b1;
    edges = '0;
    rises = '0;
    extra_rises = '0;
  end

  // fail a run that finds no gate to check
  initial begin
    @(negedge isar_demod_tb.clk);
    $display("%0t gate check: %0d clock gates found", $time, gates);
    if (gates == 0) begin
      isar_demod_tb.fail("gate check: no clock gate cell found");
      $error("gate check: no clock gate cell found");
    end
    if (gates > CAPACITY) begin
      isar_demod_tb.fail($sformatf("gate check: %0d clock gates, more than %0d", gates, CAPACITY));
      $error("gate check: %0d clock gates, more than %0d", gates, CAPACITY);
    end
    for (int lane = 0; lane < isar_demod_tb.LANES; lane++)
      if ($countones(lane_gate_members[lane]) != 1) begin
        isar_demod_tb.fail($sformatf("gate check: %0d lane gates found for lane %0d",
                                     $countones(lane_gate_members[lane]), lane));
        $error("gate check: %0d lane gates found for lane %0d", $countones(lane_gate_members[lane]), lane);
      end
  end

  // report the run
  final begin
    string idle;
    idle = "";
    for (int lane = 0; lane < isar_demod_tb.LANES; lane++)
      idle = {idle, $sformatf(" %0d", idle_edges[lane])};
    $display("GATES %0d checked, %0d edges passed, %0d blocked, %0d failed; idle lane edges by lane:%s",
             gates, passed, blocked, failures, idle);

    // Repeat the bench's verdict, because a simulator that prints nothing
    // at $finish would otherwise end the log on the line above.
    if (isar_demod_tb.finished) begin
      if (isar_demod_tb.errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
    end
  end

endmodule

bind sky130_fd_sc_hd__sdlclkp_4 isar_gate_probe u_gate_probe (.CLK(CLK), .GATE(GATE), .SCE(SCE), .GCLK(GCLK));
bind isar_demod_tb isar_gate_watch u_gate_watch ();
