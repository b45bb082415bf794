Whole sign-off of the base revision
===================================

The whole sign-off ran twice on the base layout at RTL freeze, in both
modes at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, with ``-j 4``.
signoff-01 took 36 minutes on the layout of commit ``889505d``;
signoff-02 ran with ``--record`` on the layout of commit ``b9ffb06``, whose
figures stand in ``runs/signoff.csv``. Timing rests on the SRAMs'
typical-only views with a 10% derate, so its figures are estimates.

========================  ===========  ===========
check                     signoff-01   signoff-02
========================  ===========  ===========
lock, design, bench       pass         pass
coverage, mutants         pass         pass
gatesim, equiv, rtl       pass         pass
structure, crossings      pass         pass
placement, macros, grid   pass         pass
routing, lvs, ir, power   pass         pass
slack (45 items)          pass         pass
clocks, sdc, constrained  pass         pass
antenna                   8 nets       1 net
electrical                8 items      2 items
drc                       npc.2, 8     npc.2, 8
========================  ===========  ===========

Between the two runs the flow gave each tied input its own tie cell on
its load, moved the ties again after the repairs on global routes,
buffered long SRAM read data nets at the pins and repaired the routed
wires a second time after antenna repair. The SRAM read data pins that
had stood at up to 57 fF against their 27.56 fF limit now pass. From the
report of signoff-02::

    FAIL  antenna      0 of 1 items passed, 217 s
            fail nets: 1 nets break an antenna rule: net4075 on met4 at u_demux._461_/B2 (ratio 2966.92, at most 2952.08)
    FAIL  electrical   17 of 19 items passed, 592 s
            fail slew/func/ss_100C_1v60: 2 pins over; worst antload81/A 1.86 ns (at most 1.5), _356_/A 1.859 ns (at most 1.5)
            fail slew/shift/ss_100C_1v60: 2 pins over; worst antload81/A 1.86 ns (at most 1.5), _356_/A 1.859 ns (at most 1.5)
    PASS  slack        45 of 45 items passed, 595 s
    FAIL  drc          3 of 4 items passed, 1983 s
            fail rule/npc.2: 8 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (4050.68, 537.07) in isar_demod, (1418.26, 632.66) in isar_demod, (3203.98, 589.14) in isar_demod and 5 more
    figures: bench_throughput_mbps=18.002 synth_cells=72163 die_area_um2=4.8224e+06 core_area_um2=4.709e+06 cell_area_um2=8.8792e+05 wire_length_um=3.3629e+06 power_mw=219.46 period_ns=9.523 setup_slack_ns=0.28542 hold_slack_ns=0.004829
    SIGNOFF FAIL isar_demod-base (not signed off): 26 passed; failed: antenna, drc, electrical

Causes
------

- antenna: the router's own antenna check counts a diode's diffusion as
  gate area, so on routed nets its ratios read several times lower than
  the rule's. A repair margin of 85% cured all but one net, 0.5% over.
- electrical: one net runs 2.3 mm from a buffer at the band centre to a
  scan output at the east edge. Repair on routed wires does not split it,
  and a trial that split every wire over 800 um lengthened the core reset
  tree until setup failed by 3.76 ns, so it was taken back.
- drc: every one of the eight npc.2 markers stands where an ``and2_0``
  meets a cell of the next row. The cure is to bar that cell in
  synthesis, which changes the netlist; it was not run.

The worst hold slack, 4.8 ps at the fast corner, meets the limit with
the specification's 50 ps of uncertainty already taken.

Own checks
----------

==============================  ===================================
check                           result on the final base layout
==============================  ===================================
clock check (``clock-report``)  insertion 4.406 ns, skew 0.314 ns,
                                every lane within its budgets
scan flush (``scan-shift``)     16 chains intact (``scan_flush.rst``)
reset run (``reset-x``)         no control output unknown, RTL
flow and floorplan checks       pass (CI)
==============================  ===================================

Closed base: signoff-03
-----------------------

``make signoff SIGNOFF_ARGS=--record`` ran in a clean checkout of commit
``0d927c8``. It rebuilt every result, ran the project's own checks, and
then the whole sign-off of the base (35 minutes, ``-j 4``)::

    PASS  antenna      1 of 1 items passed, 464 s
    PASS  electrical   19 of 19 items passed, 490 s
    PASS  slack        45 of 45 items passed, 491 s
    PASS  routing      6 of 6 items passed, 699 s
    PASS  clocks       16 of 16 items passed, 798 s
    PASS  lvs          11 of 11 items passed, 1150 s
    PASS  drc          3 of 3 items passed, 2087 s
    figures: bench_throughput_mbps=18.002 synth_cells=71758 die_area_um2=4.8224e+06
    cell_area_um2=8.7897e+05 power_mw=217.49 period_ns=9.523 setup_slack_ns=0.22212
    hold_slack_ns=0.059183
    SIGNOFF PASS isar_demod-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passed: lock, design, size, structure, equiv, crossings,
coverage, bench, antenna, placement, parasitics, electrical, corners,
slack, grid, routing, constrained, exceptions, clocks, sdc, power, macros,
lvs, ir, gatesim, rtl, mutants, drc and goals. The worst hold slack,
59 ps at the fast corner, keeps the 20 ps margin; the worst setup slack
is 222 ps.

The run before it, on commit ``4b4af29``, failed only its clock check
(156 ps of clock slew at tt on one leaf, ``runs/clock_tree.rst``), and an
earlier one was lost when the disk filled during its power run.

Trial C on the way missed setup by 2.4 ns after the SRAM read buffers
moved to the routed stage had been joined by repair's chains of small
buffers beside the macros (``route-21`` in ``runs/runs.csv``); the
buffers now go in before the global-route repair and are fixed in place.

Own checks of the same run:

==============================  ===================================
check                           result
==============================  ===================================
clock check (``clock-report``)  ss 4.359 ns, tt 2.391 ns, ff 1.562 ns
                                insertion; skew at most 0.345 ns
scan flush (``scan-shift``)     16 chains intact
reset run (``reset-x``)         no control output unknown, RTL
flow check (``check-flow``)     18 passed
floorplan check (``check``)     326 passed
equivalence                     EQUIVALENT, 24 s
==============================  ===================================
