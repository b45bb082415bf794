Isar-Demod chip integration
===========================

``isar_demod`` is a hard block for sky130hd that runs at 105 MHz. Its twelve
SRAMs stand in two rows along the long edges, and the logic fills the band
between the rows and the channels between the macros. Signals use met1 to
met4, and met5 carries only the power straps. The block ships in two
revisions: the base, and the ECO revision, which adds hysteresis to the
hypothesis selection on the base layout. Both have the same outline, pins
and power grid, and the abstract of each release is binding.

The figures below come from the base layout of release 1.4 and the ECO
layout on it, both built by the clean sign-off run of commit ``0b5b28e``.
Release 1.4 keeps the outline, macros, pin edges, power grid and interface
of release 1.3. Its RTL mends the defect of the hypothesis selection listed
under *Known defects*, so the cell, clock and timing figures below changed
with it. The pin placer put the signal pins again on the new netlist, on
the same edges and layers and within the same spans. 121 of the 202 signal
pins lie elsewhere than in the abstract of release 1.3 (40 on the other
layer of their edge, moved by 9.20 um at the median and 77.52 um at most).
The abstract of release 1.4 therefore replaces the earlier ones, and your
top must be routed to it again.

Hand-off views
--------------

``make handoff`` writes the views of the base to ``build/flow/handoff``, and
``make eco-handoff`` those of the ECO revision to ``build/eco/handoff``. The
two sets have the same file names.

======================================  ==================================================
file                                    contents
======================================  ==================================================
``isar_demod.gds``                      layout, merged with the cell and SRAM layouts
``isar_demod.lef``                      abstract with pins, obstructions and the met5
                                        straps as power pins
``isar_demod.v``                        netlist without supply pins, taps or fill, for
                                        timing and simulation
``isar_demod_pg.v``                     netlist with ``VPWR``, ``VGND`` and every cell,
                                        taps and fill included, for LVS
``isar_demod_ss_100C_1v60.spef``        parasitics at ss_100C_1v60
``isar_demod_ff_n40C_1v95.spef``        parasitics at ff_n40C_1v95
``isar_demod_ss_100C_1v60.lib``         timing model at ss_100C_1v60, functional mode
``isar_demod_ff_n40C_1v95.lib``         timing model at ff_n40C_1v95, functional mode
``isar_demod_func_ss_100C_1v60.sdc``    functional constraints at ss_100C_1v60
``isar_demod_func_ff_n40C_1v95.sdc``    functional constraints at ff_n40C_1v95
``isar_demod_shift_ss_100C_1v60.sdc``   scan shift constraints at ss_100C_1v60
``isar_demod_shift_ff_n40C_1v95.sdc``   scan shift constraints at ff_n40C_1v95
======================================  ==================================================

The SPEF files are extracted by OpenROAD from the final DEF, read with the
kit's technology LEF and the cell and SRAM LEF files of the layout, with the
same rules and cut resistances as sign-off's own extraction. Each corner
takes the kit's OpenRCX rules at its own extreme. The vias get the cut
resistances of the technology LEF (9.3 ohm for ``mcon``, 4.5 ohm for
``via``, 3.41 ohm for ``via2`` and ``via3``, 0.38 ohm for ``via4``), which
the rules do not hold.

=============  ==============================================  =====================
corner         extraction rules                                resistance and
                                                               capacitance
=============  ==============================================  =====================
ss_100C_1v60   ``rules.openrcx.sky130A.max.calibre``           maximum
ff_n40C_1v95   ``rules.openrcx.sky130A.min.calibre``           minimum
=============  ==============================================  =====================

The SPEF files of the base hold the same nets as sign-off's own extraction
of the layout at each corner (85,421), with the same elements and values
(compared net by net with ``scripts/compare_views.py``), and so do those of
the ECO revision (85,678 nets).

The layout tool's extraction is not used for the views, because it reads
about 8% more capacitance in all than sign-off's at the maximum rules and
about 5% more at the minimum rules.

=========  ============  ====================  ====================
revision   corner        total capacitance     layout tool's own
                         in the SPEF file      extraction
=========  ============  ====================  ====================
base       ss_100C_1v60  739.3 pF              800.8 pF
base       ff_n40C_1v95  606.3 pF              636.5 pF
ECO        ss_100C_1v60  746.6 pF              808.3 pF
ECO        ff_n40C_1v95  612.0 pF              642.4 pF
=========  ============  ====================  ====================

The timing models and the constraints are written by the layout tool on the
SPEF files, in a session that reads one corner alone. Each model is timed
with the functional constraints without their driving cells, so the drivers
of your netlist count at the top.

The constraint files name the registers that their port delays refer to.
Sign-off picks, at each corner on its own, the register nearest the mean
clock arrival, so every corner has a constraint file of its own. Read the
file of the corner that you time. The constraint files set propagated
clocks and keep the block's driving cells and loads, so you can also time
the block on its own.

Outline and pins
----------------

The block is 4392.00 x 1098.00 um, and its core spans (10.12, 10.88) to
(4381.96, 1088.00) um. Every signal pin lies on the outline, two tracks from
the next one on its layer (0.92 um on met2, 1.84 um on met4, 1.36 um on
met3), and is reached from outside the block. The pins are the same in both
revisions. The table gives the pins of release 1.4.

=====  ===========================================  =====  ==========  =====================
edge   pins                                         count  layers      pin centres (um)
=====  ===========================================  =====  ==========  =====================
north  ``m_axis_dec_*``, ``s_axil_*``               127    met2, met4  x 1974.55 to 2213.98
south  ``s_axis_smp_*``                             37     met2, met4  x 2245.03 to 2350.14
east   ``scan_in[15:0]``                            16     met3        y 428.74 to 449.14
east   ``clk``, then ``scan_en``                    2      met3        y 548.42 and 562.02
east   ``rst_n``, ``axil_rst_n``, ``axil_clk``,     20     met3        y 642.26 to 668.10
       ``scan_mode`` and ``scan_out[15:0]``,
       interleaved
west   ``VPWR`` and ``VGND`` only                   24     met5        see *Power*
east   ``VPWR`` and ``VGND`` only                   24     met5        see *Power*
=====  ===========================================  =====  ==========  =====================

Channel use and pin access
--------------------------

The north row of SRAMs is placed in R0 and the south row mirrored (MX), so
port 0 of every SRAM faces the band with its data, mask and two address pins
(met4), and the channel on its west side with its other address, select,
write enable and clock pins (met3). Port 1 faces the nearer long edge of the
block and the channel on its east side. It is not used. Its address inputs
and ``clk1`` are tied low and its select high, with wires in the 10.9 to
13.0 um between the SRAMs' outer edges and the outline.

Each row leaves a channel west of every SRAM and one at the east end. The
hypothesis SRAM of an even lane is in the north row and that of an odd lane
in the south row, with the sample buffer opposite. The south channels are
about 126 um wide and the north ones about 104 um, the north centre channel
is 259 um wide, and the band is 230 um tall.

====================  ===============================  ===========================
channel west of       south row                        north row
====================  ===============================  ===========================
lane 0 SRAM           band cells, sparse               lane 0 selection
lane 1 SRAM           lane 1 selection                 band cells, sparse
lane 2 SRAM           band cells, sparse               lane 2 selection
lane 3 SRAM (centre)  lane 3 selection, with the       packer and registers
                      demultiplexer's centre stage in
                      the band above it
lane 4 SRAM           band cells, sparse               lane 4 selection
lane 5 SRAM           lane 5 selection                 band cells, sparse
east end              band cells, sparse               band cells, sparse
====================  ===============================  ===========================

In the band, each selection takes a strip from its channel along its SRAM's
data edge to 340 um east of the SRAM's west edge, and each write FIFO, with
the sample buffer's read-capture registers, a strip 440 um wide along the
buffer's data pins. The demultiplexer's centre stage takes a strip above the
south centre channel, and the reset synchronizers the east 30 um. The rest
holds the interpolators, phase units, window search, sequencers, sample
rings and the demultiplexer's lane stage. A soft placement blockage 30 um
deep keeps the placer out of every channel mouth, and partial blockages hold
the sparse channels to 35% density, to leave tracks for the buses and SRAM
address pins.

The flow reserves a share of met1 to met4 for pin access in global routing
(35% of met1, 30% of met2, 10% of met3 and met4). The base layout of
release 1.4 overflows by 110 tracks with that reservation, at most 2 in a
gcell, along lane 0's write FIFO strip at the band's south edge and beside
lane 3's selection, and it routes only with none of it. Detailed routing
then finishes with no violation, and sign-off's routing, DRC and LVS pass.
The block therefore has no routing room to spare inside, which does not
concern your top, since the abstract obstructs it.

In the abstract, met1 to met4 are obstructed over the whole block apart from
a strip 10 um deep along the outline, where the block's own shapes are shown.
No layer crosses the block from north to south, so route such signals around
it.

No signal of the block is routed on met5, and the SRAMs have no met5 shapes,
so met5 holds the straps alone. You may route over the block on met5 from
east to west in the 41.8 um between two straps. Each gap holds 10 or 11 met5
tracks (3.4 um pitch, 1.6 um width and spacing), 251 in all.

Power
-----

The supply pins are 24 met5 straps, 3.2 um wide, centred every 45 um from
22.5 um above the south edge, ``VPWR`` first and then alternating. Each runs
from the west to the east edge, and the abstract gives its whole length and
1.6 um at each end as the pin. Feed every strap at both ends from the chip
grid. The block has no ring.

At the sustained 8DPSK workload the block draws 160.1 mW at tt_025C_1v80,
of which 60 mW is the specification's allowance of 5 mW for each SRAM. Fed
at both ends of every strap, the static drop within the block is 1.86% on
``VPWR`` and 1.66% on ``VGND``. Figures that rest on the SRAMs' views are
estimates.

Clocks
------

``clk`` and ``axil_clk`` enter on met3 at the east edge, ``clk`` at the middle
of the band. ``axil_clk`` is ``clk`` divided by 2, and you must deliver the
two with their rising edges aligned at the pins. The ``axil_clk`` tree of the
block is balanced to ``clk``. Balance your tree as if each clock pin were a
sink with the mean arrival below as its insertion delay. The port delays of
the block constraints count from that arrival too.

Each arrival is taken midway between the early and late derates (0.95 and
1.05), as the port delays of the block constraints take it, and only
flip-flops count, without the SRAM clock pins and the lane clock gates. The
wires of each corner are those of its SPEF file. The figures of the ECO
revision are within 0.012 ns of them (the mean of ``axil_clk`` at
ss_100C_1v60), and within 0.003 ns for ``clk``.

============  ============  ============  =======================
clock         corner        mean arrival  range at the registers
============  ============  ============  =======================
``clk``       ss_100C_1v60  3.861 ns      3.673 to 4.125 ns
``axil_clk``  ss_100C_1v60  3.936 ns      3.733 to 3.953 ns
``clk``       ff_n40C_1v95  1.420 ns      1.347 to 1.511 ns
``axil_clk``  ff_n40C_1v95  1.444 ns      1.374 to 1.451 ns
============  ============  ============  =======================

With the late derate, ``clk`` reaches its 17,174 registers at ss_100C_1v60
between 3.857 and 4.331 ns, with a mean of 4.055 ns and a skew of 0.474 ns.
The 216 clock gates inside the block are balanced into these figures, so
the top sees one clock pin for each clock, as in release 1.0.

Port budgets
------------

The block was closed with these external delays, counted from the mean
clock arrival above. Minimum delays are 0 on every port. Your logic and
wires outside the block must fit in the given share of the period, and
must add at least the hold margin of the block's models at the fast
corner.

==================================  ============  ==========  ==========
ports                               clock         functional  scan shift
                                                  (max, ns)   (max, ns)
==================================  ============  ==========  ==========
sample stream, in and out           ``clk``       3.8         16.0
decision stream, in and out         ``clk``       4.3         16.0
AXI4-Lite, in and out               ``axil_clk``  9.5         16.0
``scan_in[14:0]``,                  ``clk``       4.762       16.0
``scan_out[14:0]``, ``scan_en``,
``scan_mode``
``scan_in[15]``, ``scan_out[15]``   ``axil_clk``  9.523       16.0
==================================  ============  ==========  ==========

The resets have no port delay. Both assert asynchronously and are released
through two-flop synchronizers, so the block constraints bound the delay
from ``rst_n`` to all its loads to 9.523 ns and from ``axil_rst_n`` to
19.046 ns in functional mode, and both to 40 ns in scan shift, without the
clock tree, and do not check hold from them. Functional mode holds ``scan_en`` and
``scan_mode`` at 0 by case analysis, and scan shift at 1.

Timing models
-------------

Each model has setup and hold arcs for the inputs and clock-to-output arcs
for the outputs against ``clk`` or ``axil_clk``, the clock tree delays, the
pulse widths and the least period of each clock. Functional mode holds
``scan_en`` and ``scan_mode`` at 0, so they have no arcs and you must hold
them at 0 at the top too. The following ports have no arcs either,
because no path passes them.

- Inputs without a load: ``s_axil_awaddr[1:0]``, ``s_axil_araddr[1:0]``,
  ``s_axil_awprot``, ``s_axil_arprot``, ``s_axil_wdata[31:6]``
  (``s_axil_wdata[31:7]`` in the ECO revision), ``s_axil_wstrb[3:1]`` and
  ``s_axis_smp_tdata[31:27]``.
- Outputs tied low, which no register drives: ``s_axil_rdata[31:29]``,
  ``s_axil_rdata[27]``, ``s_axil_bresp[0]`` and ``s_axil_rresp[0]``.

Time the models with propagated clocks. On an ideal clock the timer takes
the clock tree delay out of the clock-to-output arcs, which then read about
4.1 ns short for both ``clk`` and ``axil_clk`` at ss_100C_1v60.

The setup and hold arcs carry the block's derates, but the clock-to-output
arcs do not. Put a cell delay derate of 1.05 late and 0.95 early on the
block's instance (``set_timing_derate -cell_delay``), which leaves the setup
and hold arcs as they are. The table compares the models of the base
without that derate against the block on its own wires, with the same
constraints and loads, for 16 ports of all four interfaces. A positive
difference means that the model asks for more than the block or gives a
later figure.

====================  ============  ==================================
figure                corner        model less block
====================  ============  ==================================
setup                 ss_100C_1v60  0.000 to +0.004 ns
setup                 ff_n40C_1v95  0.000 to +0.001 ns
hold                  ss_100C_1v60  -0.001 to +0.030 ns
hold                  ff_n40C_1v95  0.000 to +0.008 ns
clock-to-output, max  ss_100C_1v60  -0.284 to -0.245 ns
clock-to-output, min  ss_100C_1v60  +0.245 to +0.283 ns
clock-to-output, max  ff_n40C_1v95  -0.101 to -0.087 ns
clock-to-output, min  ff_n40C_1v95  +0.090 to +0.101 ns
====================  ============  ==================================

On release 1.0's models, with the derate on the instance, the
clock-to-output arcs of the four outputs checked (``m_axis_dec_tvalid``,
``m_axis_dec_tdata[7]``, ``s_axis_smp_tready`` and ``s_axil_rdata[0]``)
came within 0.010 ns of the block's at ss_100C_1v60 and within 0.003 ns at
ff_n40C_1v95. That comparison was not repeated for releases 1.1 to 1.4,
whose arcs without the derate differ from the block's by about the same
amounts. The hold arc that reads most above the block is that of
``m_axis_dec_tready`` (+0.030 ns at ss_100C_1v60, rising edge), which is
pessimistic.

The resets have setup arcs only. They time the release at the
synchronizers against the clock pin, with the clock tree delay in them
(-3.99 ns from ``rst_n`` to ``clk`` at ss_100C_1v60). The block constraints
bound the delay from each reset pin to all its loads to one period of the
reset's clock instead, without the tree, and the models do not carry that
bound. At ss_100C_1v60 the block meets it with paths of at most 6.01 ns from
``rst_n`` and 14.33 ns from ``axil_rst_n``. The core reset reaches the lanes
through a trunk with a buffer for each lane (*Floorplan and clocking*,
section *Clock tree*).

The SRAMs have timing views at tt_025C_1v80 only. Both models use them, with
derates of 0.90 (early) and 1.10 (late) on the SRAM cells, so paths through
the SRAMs are not true corner figures.

The layout was built and signed off with run-time copies of the SRAM views,
which ``make`` writes from the kit's files. The Liberty copies leave out the
0.04 ns transition limit of the address and write mask pins, which no cell
of the kit meets through a wire and beyond which the views' tables do not
reach. Those 252 pins (``addr0``, ``addr1`` and ``wmask0`` of the twelve
SRAMs) are held to the constraints' 1.5 ns instead, and the worst of them
is ``addr0[7]`` of lane 1's hypothesis SRAM at 1.283 ns at ss_100C_1v60.
If you time the block with the kit's own views, these pins show as
transition violations that sign-off lists as exceptions. The LEF copies
give every SRAM input pin an antenna gate area of 0.06 um2, which the kit's
LEF lacks, so that antenna repair saw the SRAM pins. The abstract and GDS
are not affected by either copy.

Checks of the views
-------------------

``make handoff-check`` (``make eco-handoff-check`` for the ECO revision)
holds the abstract to the final DEF. Every DEF port must be in the
abstract with the same direction, layer, edge and shapes, the abstract must
have no other signal pin, every met5 strap of the DEF must be a shape of
its supply pin, met1 to met4 must be obstructed inside the 10 um edge strip,
and met5 only by the straps. The netlist for LVS must hold every component
of the DEF. ``make handoff-check-selftest`` gives the check copies of the
abstract with a pin moved, a pin dropped, a strap dropped and a hole in the
met3 obstructions, and each must fail with the FAIL lines of its own fault
alone, while the abstract as it is must pass. ``make signoff`` runs it on
the base revision. Both revisions pass, with 202 signal
pins and 24 straps, and 245,921 instances in the base netlist for LVS and
245,913 in the ECO one.

``make handoff-timing`` (``make eco-handoff-timing``) writes the model
comparison above and compares the slack of the views with sign-off, in
``handoff/checks``. The constraint files are read by OpenSTA on the plain
netlist and each SPEF file, with the kit's SRAM views, as a chip team reads
them. The check passes when the worst setup and hold slack come within
0.002 ns of sign-off. Otherwise it times the views again on sign-off's own
parasitics, and passes only if the netlist and constraints then give the
sign-off figures.

The views of both revisions give the sign-off slack on their own SPEF
files, in both modes and at both corners, within 0.0001 ns, against the
sign-off's slack check of the same layout. The constraint files name a
register whose clock arrival differs from that of sign-off's own choice by
0.0003 ns at most, which moves only the slack of paths from or to a port.

=========  =====  ============  ==========  ==========  ==========  ==========
revision   mode   corner        setup,      setup,      hold,       hold,
                                views       sign-off    views       sign-off
=========  =====  ============  ==========  ==========  ==========  ==========
base       func   ss_100C_1v60  +0.3033 ns  +0.3033 ns  +0.3182 ns  +0.3182 ns
base       func   ff_n40C_1v95  +2.7739 ns  +2.7739 ns  +0.0646 ns  +0.0646 ns
base       shift  ss_100C_1v60  +15.645 ns  +15.645 ns  +0.3182 ns  +0.3182 ns
base       shift  ff_n40C_1v95  +18.012 ns  +18.012 ns  +0.0646 ns  +0.0646 ns
ECO        func   ss_100C_1v60  +0.2999 ns  +0.2999 ns  +0.3120 ns  +0.3120 ns
ECO        func   ff_n40C_1v95  +2.7733 ns  +2.7733 ns  +0.0647 ns  +0.0647 ns
ECO        shift  ss_100C_1v60  +15.643 ns  +15.643 ns  +0.3120 ns  +0.3120 ns
ECO        shift  ff_n40C_1v95  +18.012 ns  +18.012 ns  +0.0647 ns  +0.0647 ns
=========  =====  ============  ==========  ==========  ==========  ==========

Density and fill
----------------

The block carries no fill, and sign-off does not check density, so your
chip fill must bring the block to the kit's density limits. ``make
density`` (``make eco-density`` for the ECO revision) reports the density
of each layer of the GDS in ``build/flow/density`` (``build/eco/density``).
It takes the kit's windows of 700 um stepped by 70 um (m1.pd.2a and
m1.pd.2b, and the same for met2 to met4) from the block's lower left
corner, and the outline cuts the windows at the north and east edges. A
window of your chip that reaches past the block reads differently, so
check density again on the filled chip. The target fails only on a window
over a maximum, because fill can't remove metal.

The table gives the base layout of release 1.1 as drawn, since the report
was not run again on the layouts of release 1.2, whose macros, grid and
outline are the same. The ECO revision of release 1.1 differed by 0.2
point at most. The limits apply to each of the 378 windows of a layer,
and the whole block stayed within the whole-chip maxima (li1.pd.1d and
m1.pd.1d to m5.pd.1d: at most 60%, and 76% on met5).

=====  =============  ===========  ==========  ============  ===============
layer  window limits  whole block  inside the  outside the   windows
                                   SRAMs       SRAMs
=====  =============  ===========  ==========  ============  ===============
diff   33 to 57%      13.6%        10.6%       18.1%         13.5 to 17.8%
poly   none           12.6%        13.1%       12.0%         10.7 to 15.6%
li1    35 to 60%      20.3%        17.2%       24.9%         18.5 to 26.0%
met1   35 to 60%      22.9%        20.3%       26.8%         20.6 to 28.5%
met2   35 to 60%      15.5%        20.1%       8.7%          10.9 to 18.0%
met3   35 to 60%      8.6%         5.3%        13.3%         8.9 to 12.3%
met4   35 to 60%      5.1%         2.7%        8.6%          3.7 to 7.7%
met5   45 to 76%      7.0%         7.2%        6.6%          6.9 to 7.3%
=====  =============  ===========  ==========  ============  ===============

On met5 the figure inside the SRAMs is that of the straps that cross them.
Every window of every layer with a minimum was under it, and no window was
over its maximum. Add fill as follows:

- Fill diff, poly, li1 and met1 to met4 outside the twelve SRAM outlines
  (*Floorplan and clocking*, section *Macro rows*), with the kit's spacing
  to the block's shapes. Keep every fill shape of these layers out of the
  SRAM outlines, since the SRAMs are the kit's own macro layout and draw
  all of them.
- Fill met5 over the whole block, SRAMs included, since they have no met5.
  Keep the kit's spacing to the 24 straps and to your own routes between
  them. The kit's coarse met5 pattern alone brings every window to about
  53%.

The cells and wires of the band leave little room 3 um from their own
shapes, where the kit's coarse pattern goes, so most of the fill in the
band must come from the finer patterns.

The SRAMs cover 38 to 60% of every window, at low density on the upper
layers. Some windows therefore stay under the minimum even if the rest of
the window outside the SRAMs were brought to the layer's maximum. The
table gives them for release 1.1:

=====  ==============  =======================================================
layer  windows out of  where
       reach
=====  ==============  =======================================================
met4   357 of 378      every window in which the SRAMs take 44% or more. Most
                       of the others hold the north centre channel (x 1400 to
                       1960 um, y 350 and 420 um).
met3   338 of 378      every window in which the SRAMs take 47% or more, and
                       a few from 46%
diff   225 of 378      every window in which the SRAMs take 54% or more, and
                       some from 50%
li1    17 of 378       windows at x 140, 700, 1260, 2800, 3010 and 3570 um,
                       in which the SRAMs take 53% or more
met1   4 of 378        (140, 280), (140, 350), (700, 70) and (3010, 350), in
                       which the SRAMs take 54 to 57%
met2   4 of 378        as met1
=====  ==============  =======================================================

Windows are named by their lower left corners. These windows follow from
the kit's SRAMs and the two rows of the floorplan, not from the block's
routing, so fill cannot mend them and they need a waiver at chip sign-off.

The block's timing was closed without fill. Fill on met1 to met4 inside
the block adds capacitance to its wires, and its setup margin is
0.303 ns (0.300 ns in the ECO revision), so extract the block with your
fill before you time the chip.

Differences between the revisions
---------------------------------

The ECO revision adds a hysteresis margin to the hypothesis selection. The
margin is ``HYP_CTRL[6:4]``, which is reserved in the base and reads as zero
there (see *Isar-Demod interface*, *Registers*).

=================================  ====================  ====================
item                               base                  ECO
=================================  ====================  ====================
instances added by the ECO                               257, none resized or
                                                         moved
registers in ``clk``               17,174                17,178
registers in ``axil_clk``          112                   114
instances in the netlist for LVS   245,921               245,913
``HYP_CTRL[6:4]``                  reserved, reads zero  margin M, 0 to 7,
                                                         reset 0
arcs of ``s_axil_wdata[6]``        none                  setup and hold
=================================  ====================  ====================

The six new registers are the three margin bits and write data bit 6, which
goes through both entries of the write skid buffer into the core domain.
Outline, pins, power grid and clock trees are those of the base. The
abstracts differ only in the antenna figures of ``s_axil_wdata[6]`` and in
obstruction shapes near the north edge, where the new wires run.

Known defects
-------------

Both revisions carry one open defect of the function, DR41 (see
*Isar-Demod design review*), and limits that software should know.

Late last flush step (DR41). When the decision stream has held a lane
short of packer credits, the last flush step of a payload can start one or
two cycles later than the design specification's credit rule gives. Only
the cycle of the packet's last byte moves. No byte changes.

Very short payloads. The selection places the lane from the window metrics
and sample magnitudes of a payload's first nine frames, and a payload of
fewer than 6 symbols has too few of them to tell the hypotheses apart.
Without noise, within the start and carrier bounds of the design
specification, 5 and 3 of 100 8DPSK payloads of one and two symbols and 6,
5 and 1 of 100 π/4-DQPSK payloads of one to three symbols are released
wrongly (DR46). An EDR payload is longer than that, so the limit does not
arise with Bluetooth traffic.

Release 1.2 carried two more defects, which release 1.3 mends: clean 8DPSK
payloads within the input bounds were released wrongly, some a symbol off
(DR49), and the hysteresis revision's jump took no margin (DR50). The first
layout of release 1.3 still released 3 of the reference model's payloads
of whole raised-cosine pulses wrongly (DR51), which its second layout
mends. Release 1.3 released 2 of 200,000 clean 8DPSK payloads at an
amplitude of 100 and leak 0 with a wrong symbol, because its steps counted
single-frame leads of a few points (DR52), which release 1.4 mends.

Low input level. In the reference model, without noise and within the
input bounds, no payload of 6 symbols or more at amplitudes of 40 to 1,800
is released wrongly. At amplitudes of 30 and 25 (about 37 and 38 dB below
full scale) the window search itself fails some payloads, and the selection
a few more. The selection releases about 1.5 and 3 in 10,000 8DPSK
payloads wrongly there.

