Floorplan and clocking
======================

Isar-Demod is laid out as one flat block in a 4:1 strip. The twelve SRAMs
stand in two rows along the long edges, one lane to a column with lane 0 at
the west, and the logic of the lanes fills the middle band between the rows
and the channels between the macros. The flow derives the floorplan from the
synthesized netlist and the settings in ``flow/config.tcl``. The outline is
the one exception, since it was frozen with the RTL by fixing the cell area
(``FLOW_CELL_AREA``). The figures below are those of the final layout at RTL
freeze, made from a netlist of 72,175 instances (the twelve SRAMs included).
Run ``make placed`` to get the floorplan figures of a new netlist, and
``make clock-report CLOCK_STAGE=final`` to get those of the routed clock
tree.

Outline
-------

The outline follows from the cell area, counted with every flip-flop at the
size of its scan twin because the scan swap comes after the floorplan. The
cells must fill 55% of the rows that are left for them. These rows are the
core less the macros, a 5 um halo round each macro, the channel mouths and
the unused share of the sparse channel bodies. Halos and mouths hold no
cells. The sparse bodies take cells at 35% at most (see *Regions*), so only
35% of their area counts as rows.

At RTL freeze the cell area was fixed at 819242 um2 by ``FLOW_CELL_AREA``
in the Makefile, and the outline no longer moves when the netlist changes.
The floorplan log then prints the measured area beside the fixed one.

============================================  ========================================
quantity                                      value
============================================  ========================================
sample buffers (6 x 683.10 x 416.54 um)       1.7072 mm2
hypothesis SRAMs (6 x 479.78 x 397.50 um)     1.1443 mm2
cell area with scan flops (fixed)             0.8192 mm2
rows needed at 55%                            1.4895 mm2
halos and channel mouths                      0.1728 mm2
unused 65% of the sparse channel bodies       0.1877 mm2
die                                           4392.00 x 1098.00 um
core                                          (10.12, 10.88) to (4381.96, 1088.00) um
rows left for cells                           1.4970 mm2
cells of the closed base layout, taps         0.9081 mm2
============================================  ========================================

The die is exactly four times as wide as it is tall. The core starts on the
first site and row boundaries past 10 um, so it stands 10.12 um inside the
die on the west and 10.88 um on the south. The router needs that margin to
reach the port 1 inputs on the outer edges of the macros. The die height is
raised one row at a time until the rows hold the cells at 55% and every
channel is at least 60 um wide.

Macro rows
----------

The SRAM LEF views put port 0 on the lower edge and the lower half of the
west edge in R0: ``din0``, ``dout0``, ``wmask0`` and two ``addr0`` bits on
met4 along the lower edge, and the other ``addr0`` bits, ``csb0``, ``web0``
and ``clk0`` on met3 on the west edge. Port 1 (``dout1``, ``addr1``,
``csb1``, ``clk1``) is on the upper and east edges. The north row is
therefore placed in R0 and the south row mirrored (MX), so that every port 0
faces the middle band and its west-edge pins face the channel on the west
side of the macro.

=====  ===============  ===============  ==================  ==================
lane   south row (MX)   north row (R0)   south lower left    north lower left
=====  ===============  ===============  ==================  ==================
0      sample buffer    hypothesis       (136.16, 12.06)     (114.08, 689.20)
1      hypothesis       sample buffer    (945.30, 10.88)     (697.82, 668.50)
2      sample buffer    hypothesis       (1551.12, 12.06)    (1484.88, 689.20)
3      hypothesis       sample buffer    (2360.72, 10.88)    (2223.64, 668.50)
4      sample buffer    hypothesis       (2966.54, 12.06)    (3010.70, 689.20)
5      hypothesis       sample buffer    (3775.68, 10.88)    (3594.44, 668.50)
=====  ===============  ===============  ==================  ==================

The rows sit on the core edges, and the band edge of every SRAM is aligned
to the 6.9 um gcell grid, which starts at the die origin. The top edges of
the south row must lie 0.8 to 1.6 um above a gcell line, and the bottom
edges of the north row 0.8 um below one. The gcell row along the band edge
is then free except for a sliver. An edge that cuts 2.5 um or more into
a gcell leaves that gcell row too few tracks for the SRAM pins and the wires
that pass them. A macro that would miss the rule on the core edge is moved
inward by less than one gcell. At the present outline the south sample
buffers are lifted 1.18 um and the south hypothesis SRAMs stay on the edge,
with top edges 0.80 and 1.28 um above a gcell line. The north sample buffers
are lowered 2.96 um and the north hypothesis SRAMs 1.30 um.

Channels and band
-----------------

Each row leaves seven gaps: one west of every macro, where its port 0
address and control pins are, and one at the east end. The gaps share the
free width of their row equally, except the north centre gap, which is
widened to hold the packer and the register block.

=====================  ==========================================
space                  width
=====================  ==========================================
south channels         126.0 um (126.5 um at the centre and the
                       east end)
north channels         104.0 um (104.4 um at the east end)
north centre channel   259.0 um
middle band            229.9 um, from y 433.60 to 663.50 um
=====================  ==========================================

The middle band runs from 5 um above the south macros to 5 um below the
north ones. A soft placement blockage 30 um deep covers the mouth of every
channel where it opens onto the band, so that global routing keeps tracks
for the buses that leave the channels. The 5 um halos are cut out of the
rows, and no row piece remains under a macro that has been moved off the
core edge.

Regions
-------

Every cell of the netlist belongs to one placement region. The regions are
inclusive, so buffers that repair adds may enter them, and each is sized
for its cells at a target density. Hypothesis selection and the register
block get a lower target, which leaves room for spare cells and a late
change beside them. The demultiplexer's target leaves room for the buffers
of the sample pins.

===========  ====================================================  ======  ==========  ========
region       contents and place                                    cells   target      at start
===========  ====================================================  ======  ==========  ========
select_N     ``u_select`` and the window search's phase array      2,941   0.53        0.530
             (``u_search.u_history``) in the channel west of the
             lane's hypothesis SRAM, with a strip of the band
             along its data pins to 340 um east of the SRAM's
             west edge
fifo_N       the sample buffer's write FIFO (``u_buffer.u_fifo``)  276     0.55        0.550
             in a band strip 210 um wide along the sample
             buffer's data pins, from 100 um east of the buffer's
             west edge
demux        the centre stage of ``u_demux`` (``centre_*``,        33      0.45        0.450
             ``ready_q``, ``bad_dest``) in a band strip above the
             south centre channel
control      ``u_packer`` and ``u_regs`` in the north centre       4,527   0.53        0.555
             channel
reset        the reset synchronizers at the east end of the band,  14      30 um wide  0.061
             by the reset pins
band         every other cell: interpolator, phase unit, window    48,287  rest        0.496
             search core, sequencer, sample ring, the
             demultiplexer's lane stage, and the sparse channel
             bodies
===========  ====================================================  ======  ==========  ========

The selection, FIFO and demultiplexer strips keep each unit next to the SRAM
pins or lanes that it feeds. Each write FIFO sends its data straight into its
sample buffer's data pins and leaves the channel to the address pins. Only
the demultiplexer's centre stage stays at the centre. Its lane stage
registers sit in the band beside their lanes, so that one bus leaves the
centre instead of six 27-bit buses.

The channel bodies that carry only SRAM pins are those west of each sample
buffer (apart from the north centre channel) and at the east end of both
rows, seven in all. They belong to the band region, under partial placement
blockages that let the band's cells fill them to 35% at most. Their tracks
stay free for the SRAM address and control pins, which the band's logic
would otherwise crowd. Global placement honours the partial blockages, and
they are then removed, because the taps under them would fail the legality
check.

The floorplan writes the densities to ``build/flow/floorplan_regions.txt``,
and ``scripts/check_floorplan.py`` holds every region to 60% at the start
and 70% once placed.

Pins
----

====================================================  ===========  ====================
pins                                                  edge         place
====================================================  ===========  ====================
``s_axis_smp_*``                                      south        south centre channel
``m_axis_dec_*``, ``s_axil_*``                        north        north centre channel
``clk``, ``axil_clk``, ``rst_n``, ``axil_rst_n``,     east         240 um round the
``scan_en``, ``scan_mode``, ``scan_in``,                           middle of the band
``scan_out``
``VPWR``, ``VGND``                                    east, west   met5 straps
====================================================  ===========  ====================

``clk`` is fixed on met3 at the middle of the band, where the clock trunk
starts. The signal pins are on met2 and met4 on the long edges and on met3
on the east edge. Signals route on met1 to met4, and met5 carries only the
supply straps.

Power grid
----------

=======  ====================================================================
layer    shapes
=======  ====================================================================
met1     rails along the cell rows, 0.48 um
met4     straps over the logic, 1.6 um wide every 112 um, cut round the
         macros
met5     straps east-west across the die, 3.2 um wide, one every 45 um from
         22.5 um above the south die edge, VPWR first, then alternating
=======  ====================================================================

The met5 straps follow the chip grid and run from the west to the east die
edge. They are the block's power pins, and the chip feeds them at both
ends, which is where the IR analysis puts its sources. Where a met5 strap
crosses an SRAM, vias join it to the macro's met4 ring (``vccd1`` to VPWR,
``vssd1`` to VGND). The met4 straps join the rails and the met5 straps.
The present die holds 24 met5 straps.

Each met4 strap joins the rails through a via stack at every row, and the
stack blocks the met2 and met3 tracks beside it. At 112 um the straps leave
the dense band enough horizontal tracks for global routing, while the rail
drop between two straps stays in the microvolts. The static drop check of
sign-off judges the grid.

Scan
----

The flip-flops are swapped for their scan twins after the floorplan, and
16 chains are stitched after the first global placement: chains 0 to 14 in
``clk`` and chain 15 in ``axil_clk``. The flops of each domain are ordered
along north-south columns 60 um wide that alternate in direction, and the
core domain's order is cut into 15 chains of equal length. No chain ends on
the first stage of a synchronizer. ``scan_en`` gets its buffer tree from
repair, under a fan-out limit of 20.

==========  ============  ===============
chains      clock         flops per chain
==========  ============  ===============
0 to 13     ``clk``       1,053
14          ``clk``       1,052
15          ``axil_clk``  108
==========  ============  ===============

The netlist has 15,902 flip-flops, 15,794 of them in ``clk``, so every core
chain stays within the planned 1,100 flops.

Clock tree
----------

``clk`` enters at the east pin in the middle of the band (y 548.4 um). A
trunk of two large clock buffers on met3 and met4, at double width and
spacing, runs west along the band to the centre of the die, 2.18 mm from the
pin. From the centre, every group of registers gets a branch of two buffer
stages and a root buffer of its own. All branches have the same number of
stages, so that a short branch differs from a long one only in wire. The
lanes stand in pairs about the centre, at 0.39 mm (lanes 2 and 3), 1.08 mm
(1 and 4) and 1.78 mm (0 and 5).

Every lane has 36 clock gates (the design specification, section *Clock
gating*): the lane gate, 33 bank gates and one gate for each SRAM. All are
driven by the ungated clock.

========================================  =====================  =====================================
group                                     registers              entry
========================================  =====================  =====================================
lane N, below its lane gate               1,135 each             the lane gate's clock pin
lane N, below a bank gate                 10 to 50               after the gate
lane N, SRAM                              one ``clk0`` pin       after the gate, at the pin
lane N, free-running                      228 to 281             the lane's root buffer
demultiplexer, centre stage               45                     its root buffer
packer and registers                      987                    its root buffer
``axil_clk``                              108                    its root buffer
========================================  =====================  =====================================

The lane gate stands in the band at its lane column, on the end of the
lane's branch, beside the lane's root buffer, as in release 1.0. A bank gate
whose registers lie within 200 um of the lane column stands in a block of
rows beside the lane gate, on a feed buffer (``clkbuf_16``) of its own on
the branch end, so that the 30 or so gate pins do not load the wire that
clocks the lane gate. The other bank gates, and the SRAM gates, stand beside
what they clock, in groups of gates within 200 um of each other, each group
on a ``clkbuf_8`` feed. In the four inner lanes these feeds hang on a hub
buffer on the branch end. Lanes 0 and 5 are the latest, and there the hub
made the gates of the phase-history rows, which lie in the channel beside
the hypothesis SRAM, half a nanosecond later than the lane gate's own
registers. Their feeds therefore take a branch of their own from the centre,
which ends among them. Every gate has its own leaf tree, and each SRAM's
``clk0`` is the only load of its gate. The ``clk1`` pins of the unused port
are tied low and are not on the tree.

The demultiplexer's lane stages stand beside their lanes, across the die,
and join their lanes' roots. The registers that belong to no group join the
nearest root, and the register block's reset synchronizers stand with the
register block. ``axil_clk`` has a trunk of its own 20 um above the core
trunk, and its branch follows the branch of the register block, so that
both clocks reach the register block through the same stages.

The groups are balanced by delay buffers. In the clock tree stage, on
estimated wires, the latest mean arrival of any group at ss_100C_1v60 is
the target. The feed of the gates beside each lane gate gets delay buffers
first, until the latest of its groups meets the target, since most of a
lane's bank groups are early by about the same time. Then each group gets
buffers one at a time, in rounds for all groups together, until its mean
arrival lies within about half a buffer delay of the target. A root group and
a lane gate's group take them at their entry, a bank gate's group after the
gate, ahead of its leaf tree, and an SRAM after its gate, at the pin, so that
they toggle only in the cycles in which the bank loads. The SRAM pins do not
set the target. The estimates and the extracted wires do not agree
exactly, so the detailed route stage trims the balance once the design is
routed. Its target is the latest mean arrival that any lane gate's group
reaches without its delay buffers, and a group that is later loses one
buffer for every 0.158 ns. The changed clock nets are then routed again.

The core reset is built in the same way before placement repair. Its
release left the synchronizer at the east end through one chain of about
34 buffers to lane 0 in release 1.0 (8.6 ns at the slow corner, the worst
recovery path of the block), and the gated netlist made that chain miss
its recovery check. The flow now takes the buffers that placement put on
the net, groups the asynchronous clears by the lane column nearest to them,
gives each group a ``buf_16`` at its centre, and joins those buffers by a
trunk of ``buf_16`` every 700 um along the band from the synchronizer.
Repair then fans out each group's net. The recovery paths have several
nanoseconds of slack.

The figures below are those of the layout of release 1.1, measured by
``make clock-report CLOCK_STAGE=final``.

=====================================  ==============  =================
part of the tree at ss_100C_1v60       budget          measured
=====================================  ==============  =================
east pin to a lane gate                2.60 ns         1.953 to 2.374 ns
east pin to a bank gate                3.50 ns         2.612 to 3.252 ns
through a gate and its leaf tree       2.50 ns         up to 2.207 ns
SRAM clock pins                                        4.118 to 4.255 ns
insertion delay                        at most 4.5 ns  4.303 ns
skew                                   at most 0.7 ns  0.336 ns
=====================================  ==============  =================

The part budgets add up to more than the insertion limit. The 4.0 mm from
the east pin to an outer lane take about 2.1 ns at the slow corner, and a
leaf tree of 1,135 registers across a lane column takes about 1.4 to 1.8 ns
behind a gate of 0.4 to 0.6 ns. The delay buffers of a lane gate's group
sit ahead of its gate, and those of the bank gates' feeds ahead of theirs,
so they move time from one part to the other. Each budget leaves room for
that, and the insertion limit binds the sum.

=====  ==============  ===================
lane   to the gate     gate and leaf tree
=====  ==============  ===================
0      2.138 ns        2.148 ns
1      1.953 ns        2.177 ns
2      2.370 ns        1.914 ns
3      2.374 ns        1.827 ns
4      1.958 ns        2.207 ns
5      2.110 ns        2.106 ns
=====  ==============  ===================

The lane gates are reached about 0.05 ns later than in release 1.0, since
the centre now also drives the far branches of lanes 0 and 5 and the feeds
load each branch end. The lane gates' own leaf trees are smaller, and the
insertion delay came out 0.056 ns below release 1.0's 4.359 ns.

The clock check (``make clock-report``) measures the routed tree on the
layout tool's own extraction with the late derate of 1.05, each corner in a
session of
its own with that corner's cells and extraction rules (ss with the maximum,
tt with the nominal, ff with the minimum). Like sign-off, it leaves the SRAM
clock pins and the clock gates out of the insertion delay and skew, and it
fails on any budget or limit that is missed. It names the latest and
earliest registers. In the layout of release 1.1 the 15,794 registers of
``clk`` see their clock between 3.966 and 4.303 ns at ss_100C_1v60,
4.167 ns on average. On the hand-off parasitics, which are sign-off's, the
range is 3.900 to 4.248 ns (*Isar-Demod chip integration*, *Clocks*). At
tt_025C_1v80 the insertion delay is 2.357 ns and at
ff_n40C_1v95 1.539 ns, with skews of 0.187 and 0.119 ns.
