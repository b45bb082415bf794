Floorplan and clocking
======================

Isar-Demod is laid out as one flat block in a 4:1 strip. The twelve SRAMs
stand in two rows along the long edges, one lane to a column with lane 0 at
the west, and the logic of the lanes fills the middle band between the rows
and the channels between the macros. The flow derives the floorplan from the
synthesized netlist and the settings in ``flow/config.tcl``. The outline is
the one exception, since it was frozen with the RTL by fixing the cell area
(``FLOW_CELL_AREA``). The figures below are taken from the layout of
release 1.4 as built by the clean sign-off run of commit ``0b5b28e``,
unless another release is named. The layout is made from a netlist of
72,650 instances (72,638 cells and the twelve SRAMs). The floorplan figures
come from its floorplan log and region report, the clock figures from its
clock check, and the supply drop from its sign-off. The lengths of the
clock branches and the recovery slack of the core reset were read on the
layouts of release 1.3 and not again. Run ``make placed`` to get the
floorplan figures of a new netlist, and ``make clock-report
CLOCK_STAGE=final`` to get those of the routed clock tree.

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
The floorplan log then prints the measured area beside the fixed one
(849,355 um2 for the netlist of release 1.4). The floorplan check holds
the placed design to the same 55%, counted on its cells without taps and
with the rows worked out as above, within 2.5 points either side, since
repair and the spare cells add about two points and the netlist may shrink
below the area that froze the outline. The placed design of release 1.4
fills 58.6% (880,730 um2 in 1,503,489 um2 of rows), above that range,
because the mended detector has more cells and the outline stays at
sign-off's die area goal. The floorplan check reports it as an open item
(``signoff/pending``) instead of a failure.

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
cells and taps of the routed layout           0.9362 mm2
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
2      sample buffer    hypothesis       (1551.12, 12.06)    (1485.34, 689.20)
3      hypothesis       sample buffer    (2360.72, 10.88)    (2223.18, 668.50)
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
widened to hold the packer and the register block. The widths below run
from macro edge to macro edge (or to the core edge) and include the halos.

=====================  ==========================================
space                  width
=====================  ==========================================
south channels         126.0 um (126.5 um at the centre and the
                       east end)
north channels         104.0 um (104.4 um west of lanes 2 and 4
                       and at the east end)
north centre channel   258.1 um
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

The table gives the region report of release 1.4
(``build/flow/floorplan_regions.txt``). Its cell counts add up to the
72,638 cells of the netlist.

===========  ====================================================  ======  ==========  ========
region       contents and place                                    cells   target      at start
===========  ====================================================  ======  ==========  ========
select_N     ``u_select`` and the window search's phase array      2,053   0.53        0.530
             (``u_search.u_history``) in the channel west of the
             lane's hypothesis SRAM, with a strip of the band
             along its data pins to 340 um east of the SRAM's
             west edge
fifo_N       the sample buffer's write FIFO (``u_buffer.u_fifo``)  358     0.55        0.550
             and read-capture registers (``u_buffer.window_iq*``)
             in a band strip 440 um wide along the sample
             buffer's data pins, from 100 um east of the buffer's
             west edge
demux        the centre stage of ``u_demux`` (``centre_*``,        33      0.45        0.252
             ``ready_q``, ``bad_dest``) in a band strip 30 um
             deep above the south centre channel
control      ``u_packer``, ``u_regs`` and the register block's     4,503   0.53        0.556
             reset synchronizers in the north centre channel
reset        the core reset synchronizers at the east end of the   12      30 um wide  0.053
             band, by the reset pins
band         every other cell: interpolator, phase unit, window    53,624  rest        0.525
             search core, sequencer, sample ring, the
             demultiplexer's lane stage, and the sparse channel
             bodies
===========  ====================================================  ======  ==========  ========

The selection, FIFO and demultiplexer strips keep each unit next to the SRAM
pins or lanes that it feeds. Each write FIFO sends its data straight into its
sample buffer's data pins and leaves the channel to the address pins. The
read-capture registers take the read data beside the same pins, because
sign-off found the SRAM read data pins over their load limit when the
registers stood further away. The strip was widened from 210 um to 440 um
to hold them, so that in lane 0 it runs from x 236.16 to 676.16 um. The
demultiplexer's strip is deeper than its cells need, because it must also
hold the leaf buffers of its clock root, which leaves it at a density of
0.252. Only the demultiplexer's centre stage stays at the centre. Its lane stage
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
met4     straps over the logic, 1.6 um wide, VPWR and VGND alternating
         one every 56 um (a pair every 112 um), the first VPWR strap
         at x 23.72 um, 13.6 um inside the core, cut round the macros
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
stack blocks the met2 and met3 tracks beside it. A pair every 112 um leaves
the dense band enough horizontal tracks for global routing. With a pair
every 56 um, the last tracks of global overflow lay in the band right under
the straps (*Global route free of overflow*, *Fixes*). The static drop
check of sign-off judges the grid. In the layout of release 1.4 the worst
drop is 33.5 mV (1.86%) on VPWR and 29.9 mV (1.66%) on VGND, against a
limit of 3%.

Scan
----

The flip-flops are swapped for their scan twins after the floorplan, and
16 chains are stitched after the first global placement: chains 0 to 14 in
``clk`` and chain 15 in ``axil_clk``. The flops of each domain are ordered
along north-south columns 60 um wide that alternate in direction, and the
core domain's order is cut into 15 chains of equal length. Each chain runs
west through the upper half of its flops and back east through the lower
half, so it starts and ends at the east end of its share. A chain whose
last flop still lies more than 2 mm from its scan output (chains 0 to 8,
whose shares lie in the western half) ends instead on the flop of chain 14
nearest that output, so the long wire runs between two flops of the chain,
where only shift mode times it, and no scan output lies more than 2 mm
from its last flop. No chain ends on the first stage of a
synchronizer. ``scan_en`` gets its buffer tree from repair, under a fan-out
limit of 20.

==========  ============  ===============
chains      clock         flops per chain
==========  ============  ===============
0 to 8      ``clk``       1,146
9 to 13     ``clk``       1,145
14          ``clk``       1,135
15          ``axil_clk``  112
==========  ============  ===============

The netlist has 17,286 flip-flops, 17,174 of them in ``clk``, so a core
chain holds 1,145 flops on average, over the plan's about 1,100. The
flow holds every chain to 1,150.

Clock tree
----------

``clk`` enters at the east pin in the middle of the band (y 548.4 um). A
trunk of two ``clkbuf_16`` on met3 and met4, at double width and spacing,
runs west along the band to the centre of the die. Its first buffer stands
20 um inside the pin, 2.18 mm from the centre, and the second halfway. At
the centre every group of registers gets a ``clkbuf_16`` branch buffer of
its own, which drives the unbuffered wire to the group's root buffer. The
flow counts that wire as the second stage of the branch. It sets the stage
count from the longest branch (1,794 um) and a step of 1,800 um, so every
branch has the same single buffer, and a short branch differs from a long
one only in wire. The lanes stand in pairs about the centre, at 0.39 mm
(lanes 2 and 3), 1.08 mm (1 and 4) and 1.78 mm (0 and 5).

Every lane has 36 clock gates (the design specification, section *Clock
gating*): the lane gate, 33 bank gates and one gate for each SRAM. All are
driven by the ungated clock.

========================================  =====================  =====================================
group                                     registers              entry
========================================  =====================  =====================================
lane N, below its lane gate               1,287 each             the lane gate's clock pin
lane N, below a bank gate                 10 to 58               after the gate
lane N, SRAM                              one ``clk0`` pin       after the gate, at the pin
lane N, free-running                      235 to 290             the lane's root buffer
demultiplexer, centre stage               44                     its root buffer
packer and registers                      987                    its root buffer
``axil_clk``                              112                    its root buffer
========================================  =====================  =====================================

The lane gate stands in the band at its lane column, on the end of the
lane's branch, beside the lane's root buffer, as in release 1.0. A bank gate
whose registers lie within 200 um (Manhattan) of the lane's feed buffer
stands in a block of rows beside the lane gate, on that feed buffer
(``clkbuf_16``) on the branch end, so that the gate pins do not load the
wire that clocks the lane gate. The other bank gates, and the SRAM gates,
stand beside what they clock, in groups of gates within 200 um of each
other, each group on a ``clkbuf_8`` feed. In the four inner lanes these
feeds hang on a hub buffer on the branch end. Lanes 0 and 5 are the latest,
and there the hub made the gates of the phase-history rows, which lie in the
channel beside the hypothesis SRAM, half a nanosecond later than the lane
gate's own registers. Their feeds therefore take a branch of their own from
the centre, which ends among them. Every gate has its own leaf tree, and
each SRAM's ``clk0`` is the only load of its gate. The ``clk1`` pins of the
unused port are tied low and are not on the tree.

=====  ===================  ==================  =====================
lane   gates beside the     groups of gates     far feeds hang on
       lane gate            further away
=====  ===================  ==================  =====================
0      9                    5                   far branch
1      8                    5                   hub
2      12                   5                   hub
3      0                    4                   hub
4      0                    8                   hub
5      0                    7                   far branch
=====  ===================  ==================  =====================

In lanes 3 to 5 no gate has its registers that close to the feed buffer,
so those feed buffers are built but drive nothing.

The demultiplexer's lane stages stand beside their lanes, across the die,
and join their lanes' roots. The registers that belong to no group join the
nearest root, and the register block's reset synchronizers stand with the
register block. ``axil_clk`` has a trunk of its own 20 um above the core
trunk, and its branch follows the branch of the register block, so that
both clocks reach the register block through the same stages.

Only the trunk nets (``clock_trunk_*`` and ``axil_trunk_*``) carry the
double-width rule, and the last of them includes the short fan-out to the
branch buffers at the centre. Every branch and hub net is routed at normal
width. A branch buffer reaches its farthest load 0.16 mm away (the
demultiplexer) to 1.83 mm away (lane 0). Each far branch of lanes 0 and 5
is one buffer at the centre that drives 6 and 5 ``clkbuf_8`` feeds, 1.56 to
2.57 mm away, over 3.2 and 2.8 mm of routed wire. The hub nets of lanes 1
to 4 carry 1.0 to 1.7 mm of wire. The tree meets its limits on these wires.
The insertion delay and skew are in the tables below. Sign-off's clock
check holds the clock slew at a register to 150 ps at tt_025C_1v80 and
passes; the worst slew, 124.0 ps on the first layout of release 1.3, was
not read out for later layouts.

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
reaches without its delay buffers (4.207 ns in release 1.4). A group that
is later loses one buffer for every 0.158 ns of its lateness, counted with
80 ps added. A lane's gated group also loses buffers until its gate is
reached at least 0.03 ns within the gate budget of 2.60 ns. The changed
clock nets are then routed again.

The core reset is built in the same way before placement repair. Its
release left the synchronizer at the east end through one chain of about
34 buffers to lane 0 in release 1.0 (8.6 ns at the slow corner, the worst
recovery path of the block), and the gated netlist made that chain miss
its recovery check. The flow now takes the buffers and clock buffers that
placement put on the net, groups the asynchronous clears by the lane column
nearest to them,
gives each group a ``buf_16`` at its centre, and joins those buffers by a
trunk of ``buf_16`` every 700 um along the band from the synchronizer.
Repair then fans out each group's net. In sign-off the worst recovery
path, from the synchronizer to a register of lane 2's phase unit, has
1.46 ns of slack at ss_100C_1v60.

The figures below are those of the layout of release 1.4, measured
by ``make clock-report CLOCK_STAGE=final``.

=====================================  ==============  =================
part of the tree at ss_100C_1v60       budget          measured
=====================================  ==============  =================
east pin to a lane gate                2.60 ns         2.107 to 2.392 ns
east pin to a bank gate                3.50 ns         2.713 to 3.193 ns
through a gate and its leaf tree       2.50 ns         up to 2.097 ns
SRAM clock pins                                        4.059 to 4.215 ns
insertion delay                        at most 4.5 ns  4.413 ns
skew                                   at most 0.7 ns  0.458 ns
=====================================  ==============  =================

The part budgets add up to more than the insertion limit. The 4.0 mm from
the east pin to an outer lane take about 2.1 ns at the slow corner, and a
leaf tree of 1,287 registers across a lane column takes about 1.7 to 2.0 ns
behind a gate of 0.4 to 0.6 ns. The delay buffers of a lane gate's group
sit ahead of its gate, and those of the bank gates' feeds ahead of theirs,
so they move time from one part to the other. Each budget leaves room for
that, and the insertion limit binds the sum.

=====  ==============  ===================
lane   to the gate     gate and leaf tree
=====  ==============  ===================
0      2.122 ns        2.097 ns
1      2.285 ns        1.862 ns
2      2.370 ns        1.840 ns
3      2.392 ns        1.865 ns
4      2.277 ns        1.891 ns
5      2.107 ns        2.039 ns
=====  ==============  ===================

In release 1.4 each lane gate clocks 1,287 registers, as in the second
layout of release 1.3, 72 fewer than in the first, since the selection lost
its agreement counters and scores, and its leaf clusters hold 14
registers. The insertion delay came out 0.052 ns above that of the second
layout of release 1.3 (4.361 ns).

The clock check (``make clock-report``) measures the routed tree on the
layout tool's own extraction with the late derate of 1.05, each corner in a
session of its own with that corner's cells and extraction rules (ss with
the maximum, tt with the nominal, ff with the minimum). Like sign-off, it leaves the SRAM
clock pins and the clock gates out of the insertion delay and skew, and it
fails on any budget or limit that is missed. It names the latest and
earliest registers. In release 1.4 the 17,174
registers of ``clk`` see their clock between 3.955 and 4.413 ns at
ss_100C_1v60, 4.147 ns on average. On the hand-off parasitics, which are sign-off's, the
range is 3.857 to 4.331 ns (*Isar-Demod chip integration*, *Clocks*). At
tt_025C_1v80 the insertion delay is 2.425 ns and at
ff_n40C_1v95 1.574 ns, with skews of 0.260 and 0.159 ns.
