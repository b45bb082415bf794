Release 1.2
===========

Release 1.2 mends five defects of release 1.1 in the RTL (*Isar-Demod
design review*, DR21, DR39 and DR42 to DR44) and lays the base revision
out again, with the hysteresis revision rebuilt on it as an ECO. The
outline, macros, pin edges and power grid are those of release 1.1
(``runs/release-1.1.rst``, commit ``c5a6723``). The detection figures of
the reference model are in ``runs/detection.rst``.

Layout runs
-----------

The mended RTL has 17,076 flip-flops against 15,902 and about 9% more
cells. Four runs of the base flow led to the layout that sign-off passes.
Each figure below is from the project's flow check (``make check-flow``,
worst slack at ss and ff on extracted wires) and clock check (``make
clock-report``), in the build of the session's checkout.

==================================  ==========  =========  =========  ============================
run                                 setup, ss   hold, ff   insertion  verdict
                                                           at ss
==================================  ==========  =========  =========  ============================
flow of release 1.1, mended RTL     -0.118 ns   +0.061 ns  not read   scan_out[0] 4.2 mm from its
                                                                      chain's end in lane 0
setup repaired on routed wires      -0.063 ns   +0.061 ns  not read   the same path, 0.1 ns short
  (margin 0.15 ns)
far chains end near their outputs   +0.152 ns   +0.058 ns  4.607 ns   lane 5's leaves 2.42 ns below
                                                                      its gate (clean sign-off
                                                                      run of the base, stopped)
leaf clusters of 12                 +0.147 ns   +0.041 ns  4.361 ns   sign-off: one scan input
                                                                      1.547 ns of slew at ss
slew repaired on routed wires       +0.147 ns   +0.041 ns  4.361 ns   see sign-off below
  within 10%
==================================  ==========  =========  =========  ============================

**Scan output in func mode.** The func constraints time ``scan_out`` at
half a clock period. Chains are cut from the placement in columns, so
chain 0 lies in lane 0 and its last flop, ``many_frames`` of lane 0's
selection, drove a 4.2 mm wire to its port from a clock that arrives
0.5 ns after the mean of the registers, which the port budgets count
from::

    -0.118 g_lane[0].u_lane.u_select.many_frames$_DFFE_PN0P_/Q -> scan_out[0]

Setup repair on the routed wires mended 0.05 ns of it. Each chain whose
last flop lies more than 2 mm from its scan output (chains 0 to 8) now
ends on the flop of chain 14 nearest that output, so the long wire runs
between two flops of the chain, where only shift mode times it, and the
scan outputs of chains 0 to 8 lie within 70 um of their chains' ends.

**Clock insertion.** With leaf clusters of 8 registers, the 1,322
registers behind lane 5's gate took four buffer levels, 2.42 ns below the
gate, and the tree balanced every other group up to it: 4.607 ns against
the limit of 4.5 ns. Clusters of 12 gave 4.361 ns and clusters of 16
4.499 ns. A later trial that added repeaters to the long scan links before
placement moved the placement under the tree, and lane 5's leaves came to
2.49 ns again (4.694 ns), so that fix was taken back.

**Slew of a scan link.** Sign-off's electrical check of the layout with
clusters of 12 found one pin over its slew limit::

    fail slew/func/ss_100C_1v60: 1 pins over; worst
      g_lane[5].u_lane.u_phase.g_step[8].turn_next[5]$_DFF_P_/SCD 1.547 ns (at most 1.5)

That is chain 1's link from its own share to its last flop near the scan
outputs. The repair on the routed wires, which runs after the tree, now
takes slew within 10% of the limit, which gave that net one buffer and left
the tree and every other figure as they were.

**Utilization.** The placed cells fill 59.4% of the rows that the frozen
outline leaves, against the floorplan check's 55% within 2.5 points, which
the RTL of release 1.1 met. The outline is sign-off's die area goal, so the
item is listed in ``signoff/pending``.

The hysteresis ECO on the final base adds 281 instances, resizes and moves
none, and routes clean (``eco/README.rst``).

Sign-off
--------

``make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` ran in a clean checkout
of commit ``839da99``, beside a CI run of the same commit. Every project
check of the base passed::

    == check            368 passed, 0 failed (utilization open, as listed)
    == check-flow       30 passed, 0 failed
    == clock-report     insertion delay 4.361 ns (limit 4.5), skew 0.394 ns (limit 0.7)
    == scan-shift       all 16 chains shift intact

and the base sign-off's items, in the order they ended::

    PASS  bench        15 of 15 items passed, 250 s
    PASS  equiv        6 of 6 items passed, 473 s
    PASS  coverage     3 of 3 items passed, 613 s
    PASS  electrical   19 of 19 items passed, 1168 s
    PASS  slack        45 of 45 items passed, 1176 s
    PASS  power        4 of 4 items passed, 1460 s
    PASS  routing      6 of 6 items passed, 1646 s
    PASS  ir           2 of 2 items passed, 1824 s
    PASS  gatesim      22 of 22 items passed, 2052 s
    PASS  rtl          7 of 7 items passed, 2566 s
    PASS  lvs          11 of 11 items passed, 2599 s
    PASS  mutants      2 of 2 items passed, 3175 s

with lock, design, size, structure, grid, crossings, antenna, placement,
macros, parasitics, corners, exceptions, constrained, clocks and sdc
passing too, and then::

    PASS  drc          3 of 3 items passed, 4149 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_throughput_mbps=18.002 synth_cells=76386 ... power_mw=161.25
      period_ns=9.523 setup_slack_ns=0.20753 hold_slack_ns=0.02435 ...
    SIGNOFF PASS isar_demod-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The base sign-off took 70 minutes, beside CI. The supply drop is 1.80%
(32.5 mV) on VPWR and 1.62% (29.2 mV) on VGND. The hysteresis revision's
steps followed, and every one passed: ``eco-bench`` (twelve runs),
``eco-reset-x``, ``eco-equivalence``, ``eco-scan-shift``, ``eco-check-flow``,
``eco-clock-report`` (insertion 4.365 ns, skew 0.397 ns at ss) and the ECO
sign-off::

    figures: ... power_mw=161.3 ... setup_slack_ns=0.19237 hold_slack_ns=0.024359 ...
    SIGNOFF PASS isar_demod-eco: 30 passed

The ECO layout adds 281 instances and resizes and moves none. The whole run
took 162 minutes.

CI (``bash .ci/run`` in a clean checkout of ``839da99``, beside the
sign-off) passed in 64 minutes. Its mutant run found eight survivors,
listed in the README.

