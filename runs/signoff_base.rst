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
