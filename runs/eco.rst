Hysteresis ECO
==============

The ECO revision adds the margin of ``HYP_CTRL[6:4]`` to the selection
compare (``eco/README.rst``). It was built on the final base layout of
commit ``b9ffb06`` with ``make eco eco-gds eco-equivalence eco-bench``.

Sources
-------

The six patches apply to a copy of the frozen sources. The copy's bench
passes all eleven runs in Verilator (16.5 s), the new ``margin`` run
included: on the same noisy 8DPSK payloads at leak 7, margin 0 gives 31
hypothesis steps and margin 4 none, and a copy of the RTL that ignores the
margin fails it. Write data bit 6 reached no register in the base, so the
ECO needs six flops where the plan counted three: the three margin bits,
and bit 6 through the two entries of the write skid buffer and into the
core domain.

Layout
------

``flow/eco.tcl`` reads the base's final layout, finds every point by
register name, and adds the logic by hand: per lane a fast adder of the
margin onto ``compare_pair[19:9]`` (a ripple adder missed timing by
0.9 ns), the compare cells moved onto the sum, and in the register block
the six flops, their write and hold logic and the read path. Each new flop
sits on the leaf net of its neighbour and joins that neighbour's scan
chain::

    u_regs.margin[0]$_DFFE_PP_: sky130_fd_sc_hd__sdfxtp_1 on leaf clknet_leaf_82_clock_root_control
    u_regs.data_q[6]$_DFFE_PP_: sky130_fd_sc_hd__sdfxtp_1 on leaf clknet_leaf_123_clock_root_control
    instances added 273, resized 0 (together 273 of 400 allowed), moved 0 of 1044 allowed, removed 0
    final router violations 0, antenna violations 0
    eco final                setup slow   0.171 ns  tns     0.000 ns  hold slow   0.143 ns  hold fast   0.012 ns

The ECO is larger than the plan's "about 100 gates": the fast adders take
most of the 267 gates.

The ECO netlist flushes clean through all 16 chains (``make
eco-scan-shift``); chain 15 now holds 110 flops and one core chain two
more::

    chain 15: length 110, measured 110, 0 wrong bits of 1204: ok
    PASS all 16 chains shift intact

Equivalence
-----------

The ECO layout's netlist is proved equal to the patched RTL
(``make eco-equivalence``)::

    Verdict: EQUIVALENT (exit 0)

Sign-off
--------

The whole sign-off of ``rev=eco`` ran on the ECO layout of the final base
(37 minutes, ``--record``, figures in ``runs/signoff.csv``). 27 checks
pass, frozen among them (pins, outline, ports, placement and clock tree
kept; only the six new flops join existing leaves), and the same three
misses as the base stand, since the ECO leaves those nets and cells as
they were::

    PASS  frozen       6 of 6 items passed, 400 s
    PASS  equiv        6 of 6 items passed, 281 s
    PASS  bench        15 of 15 items passed, 1274 s
    PASS  slack        45 of 45 items passed, 726 s
    FAIL  antenna      0 of 1 items passed: net4075 ratio 2966.92, at most 2952.08
    FAIL  electrical   17 of 19 items passed: antload81/A 1.86 ns (at most 1.5)
    FAIL  drc          3 of 4 items passed: npc.2, 8
    figures: synth_cells=71507 ... setup_slack_ns=0.14291 hold_slack_ns=0.004832
    SIGNOFF FAIL isar_demod-eco (not signed off): 27 passed; failed: antenna, drc, electrical

Timing rests on the SRAMs' typical-only views and is an estimate.

On the closed base: eco-03
--------------------------

The ECO was run again on the closed base of commit ``0d927c8``. The
script now repairs the new paths once more on extracted wires, where the
margin's nets to the far lanes had missed setup by up to 40 ps, and
repairs antennas on its own reroutes. In the clean checkout of the whole
sign-off::

    instances added 261, resized 0 (together 261 of 400 allowed), moved 0 of 1035 allowed, removed 0
    0 cells added by antenna repair

An earlier ECO run on the closed base (eco-02 in the run table) added 263
instances and finished with 0.102 ns of setup slack and 0.068 ns of hold
slack on the layout tool's own extraction.

``make signoff`` then ran the ECO's own steps, all passing: the bench of
the patched copy (11 runs, the ``margin`` run included), equivalence of
the ECO netlist with the patched RTL, the scan flush of all 16 chains,
the flow check and the clock check at ss, tt and ff (insertion 4.367,
2.395 and 1.572 ns). Its whole sign-off (eco-03, ``--record``)::

    PASS  frozen       6 of 6 items passed, 377 s
            note: clock_tree: frozen.except allows 6 changes
    PASS  equiv        6 of 6 items passed, 207 s
    PASS  bench        15 of 15 items passed, 507 s
    PASS  slack        45 of 45 items passed, 415 s
    figures: synth_cells=71481 cell_area_um2=8.8103e+05 power_mw=217.54
    setup_slack_ns=0.21979 hold_slack_ns=0.059657
    SIGNOFF PASS isar_demod-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The ECO leaves the base's antenna, slew and DRC results as they were:
antenna, electrical and drc pass here too.
