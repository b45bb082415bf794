Release 1.3
===========

Release 1.3 mends two defects of the hypothesis selection of release 1.2
(*Isar-Demod design review*, DR49 and DR50) and lays the base revision out
again, with the hysteresis revision rebuilt on it as an ECO. The outline,
macros, pin edges and power grid are those of release 1.2
(``runs/release-1.2.rst``). The first layout, of the selection by jump
score, is recorded below up to the sign-off of ``c033e9d``; its detection
figures are in ``runs/selection.rst``. Three payloads of the model that it
still released wrongly (DR51) led to the selection by metric and magnitude
and a second layout (*Second layout*), whose detection figures are in
``runs/magnitude.rst``.

Layout runs
-----------

The new selection adds eight 4-bit agreement counters, a second metric
register and the held score of candidate 7 to each lane: 17,298 registers
against 17,076 and 77,720 cells after synthesis. Four runs led to the
layout that sign-off passes. Each figure is from the flow's own report
after detailed routing and from the clock check (``make clock-report``).

===============================  ==========  =========  =========  ===============================
run                              setup, ss   hold, ff   insertion  verdict
                                                        at ss
===============================  ==========  =========  =========  ===============================
flow of release 1.2, new RTL     -0.744 ns   +0.050 ns  not read   recovery of the core reset to
(clean run of ``3fcb92c``)                                         lane 5, 20 rebuffers behind
                                                                   lane 2's reset buffer
reset trunk takes clock buffers  +0.171 ns   +0.045 ns  4.732 ns   lane 5's leaves 2.56 ns below
off the net (``c76f7a8``)                                          its gate (clean run, stopped)
leaf clusters of 14              +0.150 ns   +0.062 ns  4.479 ns   lane 2's gate reached at
(``c8d06ca``)                                                      2.600 ns, over its 2.60 ns
                                                                   budget (clean run, stopped)
trim keeps lane gates within     +0.150 ns   +0.062 ns  4.479 ns   every budget met; see sign-off
their budget (``51b03c7``)                                         below
===============================  ==========  =========  =========  ===============================

**Core reset.** The flow takes the buffers that placement hung on the core
reset, groups the asynchronous clears by lane column and joins one buffer a
group by a trunk (*Isar-Demod floorplan and clocking*, *Clocks*). It took
only the buffers off. With the new netlist, placement had also used clock
buffers on that net, and each went as a single load to the lane column
nearest to it, so only lanes 0 to 2 formed groups (662 loads) and lane 5's
window search hung behind lane 2's buffer::

    -0.744 u_rst_core.second_n$_DFF_PN0_/CLK -> ... reset_buffer_lane_2/X
           -> 20 rebuffers -> g_lane[5].u_lane.u_search.u_history.history_strobe[6]/RESET_B

With clock buffers taken off as well, six groups formed (2,588 loads), and
setup after the tree went from -0.220 to -0.040 ns before repair.

**Clock insertion.** Each lane gate now clocks 1,359 registers. With leaf
clusters of 12, lane 5's leaf tree lay 2.56 ns below its gate and the
detailed route stage trimmed every group to 4.687 ns; the clock check read
4.732 ns against the limit of 4.5 ns. From the same placement, clusters of
14 gave a trim target of 4.393 ns and 4.479 ns of insertion (skew
0.311 ns), while clusters of 10 and 16 overflowed global routing by 85
and 71 tracks.

**Lane gate budget.** The clock check also holds each lane gate to 2.60 ns
from the east pin, since an inner lane keeps the balance's delay buffers
ahead of its gate. At clusters of 14, lane 2's gate kept four and was
reached at 2.600 ns, just over::

    g_lane[2].u_lane.u_gate.u_cell     2.600      1.808     1359 over the gate budget
    Error: clock_report.tcl, 154 1 clock budgets or limits missed

The trim after routing now also takes buffers off a lane's gated group
until its gate lies 0.03 ns within the budget. On the same routed
placement that took one buffer off lane 2's group, its gate came to
2.418 ns, and the check passed at every corner (4.479 ns of insertion and
0.340 ns of skew at ss, 2.447 and 1.599 ns at tt and ff).

Sign-off
--------

``make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` ran in a clean checkout
of commit ``51b03c7``, beside a CI run.
Every project check of the base passed::

    == check            368 passed, 0 failed (utilization open, as listed)
    == check-flow       30 passed, 0 failed
    == clock-report     insertion delay 4.479 ns (limit 4.5), skew 0.340 ns (limit 0.7)
    == scan-shift       all 16 chains shift intact

and so did the equivalence of the final netlist, the self-tests of the
clock, scan and hand-off checks and the four-state reset run. The base
sign-off's items, in the order they ended::

    PASS  bench        15 of 15 items passed, 133 s
    PASS  equiv        6 of 6 items passed, 360 s
    PASS  electrical   19 of 19 items passed, 399 s
    PASS  slack        45 of 45 items passed, 429 s
    PASS  coverage     3 of 3 items passed, 539 s
    PASS  routing      6 of 6 items passed, 1278 s
    PASS  gatesim      22 of 22 items passed, 1539 s
    PASS  rtl          7 of 7 items passed, 1588 s
    PASS  power        4 of 4 items passed, 1618 s
    PASS  ir           2 of 2 items passed, 1696 s
    PASS  lvs          11 of 11 items passed, 2006 s
    PASS  mutants      2 of 2 items passed, 2644 s
    PASS  drc          3 of 3 items passed, 3202 s

with lock, design, size, structure, crossings, grid, parasitics, corners,
antenna, placement, macros, exceptions, constrained, clocks, sdc and goals
passing too, and then::

    figures: bench_throughput_mbps=18.002 synth_cells=77708 ... power_mw=162.96
      period_ns=9.523 setup_slack_ns=0.23789 hold_slack_ns=0.052206 ...
    SIGNOFF PASS isar_demod-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The base sign-off took 54 minutes. The supply drop is 1.84% (33.2 mV) on
VPWR and 1.64% (29.5 mV) on VGND. The mutant run caught 26 of 30 mutants of
its main draw (86.7%) and left the eight survivors listed in the README.

The hysteresis revision's steps followed in the same run, and every one
that ran passed: ``eco-bench`` (twelve runs), ``eco-reset-x``,
``eco-equivalence`` (equivalent after 1,661 s of its 1,800 s budget),
``eco-scan-shift``, ``eco-check-flow`` and ``eco-clock-report``
(insertion 4.482 ns, skew 0.341 ns at ss). Its last step, ``eco-signoff``,
was stopped at its start, because the same step was already running in a
second clean checkout of ``51b03c7``, on a copy of the first run's base
build, to finish sooner (``make eco-signoff SIGNOFF_JOBS=8
SIGNOFF_ARGS=--record``). There the ECO layout came out the same as in
the first run (the same final DEF). That ECO sign-off ran beside CI's
flow and the hand-off timing of the ECO views, and failed on one item::

    ERROR equiv        5 of 6 items passed, 1209 s
            error registers: 142 of 17316 registers' next states are undecided:
              g_lane[0].u_lane.u_interp.low_i[10], g_lane[0].u_lane.u_interp.low_i[11], ...
    figures: bench_throughput_mbps=18.002 synth_cells=79876 ... power_mw=163.02
      period_ns=9.523 setup_slack_ns=0.23816 hold_slack_ns=0.053024 ...
    SIGNOFF FAIL isar_demod-eco (not signed off): 29 passed; failed: equiv

Every other item passed, lvs, drc, mutants and gatesim among them. The
report named lane 0's registers first; its list of points holds the same
registers in all six lanes: 6 or 7 bits of each interpolator's ``low_i``
and ``low_q`` and 11 bits of each window search's ``part_middle``, none of
which the ECO changes. The base's ``equiv`` passed in 360 s. A rerun of
that check alone on the idle machine (``signoff run signoff/isar_demod.toml
-D rev=eco -D flow=build/eco -D base=build/flow -j 8 --only equiv --out
build/eco/so_equiv``) left the same 142 registers undecided in 685 s, so
the load was not the cause.

The ECO layout adds 284 instances and resizes and moves none. The views
of both revisions give the sign-off slack within 0.0001 ns
(``make handoff-timing``, ``make eco-handoff-timing``).

CI (``bash .ci/run`` in a clean checkout of ``51b03c7``) failed in
``check-selftest``: three bad copies of the floorplan check's self-test
named objects of the release 1.2 layout. Commit ``d884211`` mends them,
and CI of a clean checkout of ``d884211`` passed in 57 minutes. Its mutant
run caught 26 of 30 mutants of the main draw, as sign-off's did.

ECO synthesis built like the base
---------------------------------

The check compares the final netlist with the synthesized one. The ECO's
synthesized netlist was a free build of the patched RTL, and synthesis had
built the unchanged products and partial sums otherwise than in the base
run (interpolators 9,294 cells against the base's 9,558, window searches
31,350 against 31,098), since a change anywhere in the text draws the
cells anew. The ECO layout keeps the base's cells for that logic, so the
check had to prove two builds of the same products equal, and gave up on
these.

Synthesis now writes a record of how it built each operator, and the ECO
synthesis builds its operators as the base run did (commits ``2d1027c``
and ``66a41e9``; ``tools/README.rst``, *Synthesis*). The base netlist is
the same, byte for byte, with the record written. On the unchanged ECO
layout of ``51b03c7``, with the new ECO netlist (78,681 cells), sign-off's
``equiv`` alone passed, 6 of 6 items in 58 s, and the equivalence
checker's proof of the layout's netlist against the revision's RTL took
31 s, where it had taken 1,661 s.

A whole ``make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` in a clean
checkout of ``66a41e9`` then rebuilt both layouts, the same DEFs as those
of ``51b03c7``, passed every project step of both revisions, and gave::

    PASS  equiv        6 of 6 items passed, 328 s
    SIGNOFF PASS isar_demod-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  equiv        6 of 6 items passed, 362 s
    SIGNOFF PASS isar_demod-eco: 30 passed; not applicable: rebuilt, levels, faults, record

with ``eco-equivalence`` done in 118 s. Each sign-off took 46 minutes.
The base's mutant runs still left mutant 28, for
which the next commits add a case (``runs/mutant28.rst``), so the record
of release 1.3 is the sign-off of ``c033e9d`` below.

Sign-off of ``c033e9d``
-----------------------

``make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` ran in a clean
checkout of commit ``c033e9d``, beside proofs of the surviving mutants
(``make survivor-proofs``, one process at a time). It rebuilt both
layouts, the same DEFs as those of ``51b03c7``, and ended with ``sign-off
steps failed: none``. Every project check of the base passed::

    == check            368 passed, 0 failed (utilization open, as listed)
    == check-flow       30 passed, 0 failed
    == clock-report     insertion delay 4.479 ns (limit 4.5), skew 0.340 ns (limit 0.7)
    == scan-shift       all 16 chains shift intact

and so did the equivalence of the final netlist (29 s), the self-tests of
the clock, scan and hand-off checks and the four-state reset run. The
base sign-off, in 2,447 s::

    PASS  bench        15 of 15 items passed, 168 s
    PASS  equiv        6 of 6 items passed, 244 s
    PASS  slack        45 of 45 items passed, 454 s
    PASS  routing      6 of 6 items passed, 1011 s
    PASS  gatesim      22 of 22 items passed, 1180 s
    PASS  lvs          11 of 11 items passed, 1321 s
    PASS  rtl          7 of 7 items passed, 1414 s
    PASS  mutants      2 of 2 items passed, 1947 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed, 2430 s
    figures: bench_throughput_mbps=18.002 synth_cells=77708 ... power_mw=162.96
      period_ns=9.523 setup_slack_ns=0.23789 hold_slack_ns=0.052206 ...
    SIGNOFF PASS isar_demod-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with the other 20 checks passing too. The mutant run caught 27 of 30
mutants of its main draw, mutant 28 among them, and left seven survivors.
The hysteresis revision's steps all passed: ``eco-bench`` (twelve runs,
102 s), ``eco-reset-x``, ``eco-equivalence`` (104 s), ``eco-scan-shift``,
``eco-check-flow`` and ``eco-clock-report`` (insertion 4.482 ns, skew
0.341 ns at ss), and its sign-off, in 2,502 s::

    PASS  equiv        6 of 6 items passed, 365 s
    PASS  mutants      2 of 2 items passed, 1959 s
    figures: bench_throughput_mbps=18.002 synth_cells=78681 ... power_mw=163.02
      period_ns=9.523 setup_slack_ns=0.23816 hold_slack_ns=0.053024 ...
    SIGNOFF PASS isar_demod-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The hand-off views, written again in the same checkout after the run,
passed their checks and are the same as those of ``51b03c7``
(``runs/handoff.rst``). ``runs/signoff.csv`` holds the figures that
``--record`` wrote. The ECO's
cell count is that of its synthesized netlist, now built like the base.

CI (``bash .ci/run`` in a clean checkout of ``c033e9d``, with an empty
HOME) passed in 44 minutes. Its mutant run caught 27 of 30 mutants of the
main draw and left the same seven survivors.

Second layout
-------------

The selection by metric and magnitude (commit ``9256e99``, DR51,
``runs/magnitude.rst``) gives each lane eight 8-bit magnitudes and two
registers that carry the change with the slot, keeps 6 more bits of the
CORDIC's tenth step, and takes the agreement counters and the delayed
scores out of the selection: synthesis gives 17,286 registers against
17,298 and 72,144 cells against 77,708. The flow ran unchanged on the new
netlist.

================================  ==========  ==========  =========  ==============================
run                               setup, ss   hold, ff    insertion  verdict
                                                          at ss
================================  ==========  ==========  =========  ==============================
flow of ``fea8d5b``, layout of    +0.272 ns   +0.034 ns   4.361 ns   routed clean; base sign-off
the first layout's settings       (flow)      (flow)                 passed with 0.019 ns of hold
                                  +0.383 ns   +0.019 ns              at ff, under the flow's 20 ps
                                  (sign-off)  (sign-off)
routed hold repair to 0.045 ns    +0.272 ns   +0.060 ns   4.361 ns   sign-off below
(``801f856``)                     (flow)      (flow)
                                  +0.383 ns   +0.048 ns
                                  (sign-off)  (sign-off)
================================  ==========  ==========  =========  ==============================

The flow stages of a layout take about 5 minutes on this machine. The chains
hold 1,135 to 1,146 flops, and the placed cells fill 58.4% of the rows.

**Hold margin.** ``make signoff`` in a clean checkout of ``fea8d5b`` passed
every project check and the base sign-off (``SIGNOFF PASS
isar_demod-base``, 29 checks, in 2,512 s), but its worst hold slack was::

    Startpoint: g_lane[1].u_lane.u_phase.phase[9]$_DFF_P_
    Endpoint: u_demux.lane_data[5]$_DFFE_PP_ (SCD, the scan input)
      0.0500 clock uncertainty, -0.0683 clock reconvergence pessimism
      0.0192 slack (MET)   func and shift, ff_n40C_1v95

The flow's own extraction had read the same path at 0.034 ns after its
repair on the routed wires to 0.03 ns, so sign-off's parasitics read it
15 ps lower, and the flow's intent of 20 ps at ff was missed by 0.8 ps.
That run was stopped at the start of the hysteresis revision's sign-off.
The repair margin on the routed wires went to 0.045 ns (commit
``801f856``); on the rebuilt layout sign-off's parasitics and slack alone
(``signoff run --only parasitics,slack``) gave 0.048 ns of hold and the same
setup, and the layout ECO still added 238 instances.

Sign-off of ``801f856``
~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` ran in a clean
checkout of commit ``801f856``, beside a CI run and the mutant proofs. Its
layout is the same DEF as the one above. Every project check of the base
passed::

    == check            368 passed, 0 failed (utilization open, as listed)
    == check-flow       30 passed, 0 failed
    == clock-report     insertion delay 4.361 ns (limit 4.5), skew 0.442 ns (limit 0.7)
    == scan-shift       all 16 chains shift intact

and so did the equivalence of the final netlist (24 s), the self-tests of
the clock, scan and hand-off checks and the four-state reset run. The base
sign-off, in 2,458 s::

    PASS  bench        15 of 15 items passed, 314 s
    PASS  equiv        6 of 6 items passed, 236 s
    PASS  slack        45 of 45 items passed, 554 s
    PASS  gatesim      22 of 22 items passed, 1243 s
    PASS  ir           2 of 2 items passed, 1272 s
    PASS  lvs          11 of 11 items passed, 1644 s
    PASS  mutants      2 of 2 items passed, 2116 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed, 2443 s
    figures: bench_throughput_mbps=18.002 synth_cells=72144 ... power_mw=159.57
      period_ns=9.523 setup_slack_ns=0.38333 hold_slack_ns=0.048386 ...
    SIGNOFF PASS isar_demod-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with the other 21 checks passing too. The supply drop is 1.84% (33.0 mV)
on VPWR and 1.68% (30.2 mV) on VGND. The mutant run caught 27 of 30 mutants
of its main draw and left seven survivors, the same mutations as on the
first layout (README, ``runs/survivors.rst``). The hysteresis revision's
steps all passed: ``eco-bench`` (twelve runs, 109 s), ``eco-reset-x``,
``eco-equivalence`` (82 s), ``eco-scan-shift``, ``eco-check-flow`` and
``eco-clock-report`` (insertion 4.368 ns, skew 0.447 ns at ss), and its
sign-off, in 2,719 s::

    PASS  equiv        6 of 6 items passed, 384 s
    PASS  mutants      2 of 2 items passed, 2188 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
    figures: bench_throughput_mbps=18.002 synth_cells=72159 ... power_mw=159.63
      period_ns=9.523 setup_slack_ns=0.16407 hold_slack_ns=0.047575 ...
    SIGNOFF PASS isar_demod-eco: 30 passed; not applicable: rebuilt, levels, faults, record

and the run ended with ``sign-off steps failed: none``. The revision's setup
margin, 0.164 ns at ss, is the smallest of the release. Its worst path runs
from ``u_regs.margin[1]`` in the north centre channel through the sum that
the layout ECO added to lane 0's compare, at the west end, into
``g_lane[0].u_lane.u_select.move``, with the base's cells held.

The ECO layout adds 238 instances and resizes and moves none.
``runs/signoff.csv`` holds the figures that ``--record`` wrote.

CI (``bash .ci/run`` in a clean checkout of ``801f856``, with an empty
HOME) passed in 43 minutes. Its mutant run caught 27 of 30 mutants of the
main draw and left the same seven survivors.
