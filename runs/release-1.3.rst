Release 1.3
===========

Release 1.3 mends two defects of the hypothesis selection of release 1.2
(*Isar-Demod design review*, DR49 and DR50) and lays the base revision out
again, with the hysteresis revision rebuilt on it as an ECO. The outline,
macros, pin edges and power grid are those of release 1.2
(``runs/release-1.2.rst``). The detection figures of the reference model
are in ``runs/selection.rst``.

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
undecided registers are interpolator registers of lane 0, which the ECO
does not change, and the base's ``equiv`` passed in 360 s. A rerun of that
check alone on the idle machine (``signoff run signoff/isar_demod.toml -D
rev=eco -D flow=build/eco -D base=build/flow -j 8 --only equiv --out
build/eco/so_equiv``) left the same 142 registers undecided in 685 s, so
the load was not the cause. Why the check cannot decide them in the ECO's
synthesized netlist was not found out. The project's own proof of the ECO
layout's netlist against its RTL (``make eco-equivalence``) is complete.
The hysteresis revision is therefore not signed off.

The ECO layout adds 284 instances and resizes and moves none. The views
of both revisions give the sign-off slack within 0.0001 ns
(``make handoff-timing``, ``make eco-handoff-timing``).

CI (``bash .ci/run`` in a clean checkout of ``51b03c7``) failed in
``check-selftest``: three bad copies of the floorplan check's self-test
named objects of the release 1.2 layout. Commit ``d884211`` mends them,
and CI of a clean checkout of ``d884211`` passed in 57 minutes. Its mutant
run caught 26 of 30 mutants of the main draw, as sign-off's did.
