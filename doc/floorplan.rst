Floorplan and clocking
======================

Isar-Demod is laid out as one flat block in a 4:1 strip. The twelve SRAMs
stand in two rows along the long edges, one lane to a column with lane 0 at
the west, and the logic of the lanes fills the middle band between the rows
and the channels between the macros. The figures below are those of the
present netlist. The flow derives every one of them from the synthesized
netlist and the settings in ``flow/config.tcl``, so you get new figures by
running ``make placed``, and the outline is frozen with the RTL by fixing
its one parameter, the cell area (``FLOW_CELL_AREA``).

Outline
-------

The outline follows from the cell area of the synthesized netlist, counted
with every flip-flop at the size of its scan twin, since the scan swap comes
after the floorplan. The cells must fill 55% of the rows that are left for
them, which is the core less the macros, a 5 um halo round each macro and
the channel mouths. Halos and mouths hold no cells, so they are left out of
the share.

==========================================  ===============
quantity                                    value
==========================================  ===============
macro area (6 x 683.10 x 416.54 um and
6 x 479.78 x 397.50 um)                     2.8515 mm2
cell area with scan flops                   0.866 mm2
rows needed at 55%                          1.574 mm2
halos and channel mouths                    0.170 mm2
die                                         4348.48 x 1087.12 um
core                                        (10.12, 10.88) to (4338.26, 1077.12) um
rows left for cells                         1.593 mm2
==========================================  ===============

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

=====  ===========================  ==============  ===========  ===============
lane   south row                    north row       orientation  x (south/north)
=====  ===========================  ==============  ===========  ===============
0      sample buffer                hypothesis      MX / R0      129.72 / 105.80
1      hypothesis                   sample buffer   MX / R0      932.88 / 681.26
2      sample buffer                hypothesis      MX / R0      1532.72 / 1460.04
3      hypothesis                   sample buffer   MX / R0      2335.42 / 2204.78
4      sample buffer                hypothesis      MX / R0      2935.26 / 2983.56
5      hypothesis                   sample buffer   MX / R0      3738.42 / 3559.02
=====  ===========================  ==============  ===========  ===============

The rows sit on the core edges. Every SRAM top edge must lie 0.8 to 1.6 um
above a line of the 6.9 um gcell grid, because pins on edges 2.5 and 3.6 um
above it have been seen to overflow in global routing. A macro that would
miss that on the core edge is moved inward by less than one gcell. At the
present outline the south sample buffers are lifted 1.18 um and the north
row is lowered 5.56 um, and the south hypothesis SRAMs stay on the edge.

Channels and band
-----------------

Each row leaves seven gaps: one west of every macro, where its port 0
address and control pins are, and one at the east end. The gaps share the
free width of their row equally, except the north centre gap, which is
widened to hold the packer and the register block.

=====================  =========
space                  width
=====================  =========
south channels         120 um
north channels         95.7 um
north centre channel   265 um
middle band            215 um
=====================  =========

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
change beside them.

===========  =================================================  =========  ========
region       contents and place                                 target     at start
===========  =================================================  =========  ========
select_N     ``u_select`` and the window search's phase array   0.53       0.51 to 0.53
             (``history_*`` registers)
             in the channel west of the lane's hypothesis
             SRAM, with a strip of the band along its data
             pins
fifo_N       the sample buffer's write FIFO (``fifo_data``,     0.55       0.55
             ``accept_index``, ``write_index``) at the band
             end of the channel west of the sample buffer
demux        ``u_demux`` at the pin end of the south centre     0.45       0.45
             channel
control      ``u_packer`` and ``u_regs`` in the north centre    0.53       0.55
             channel
reset        the reset synchronizers at the east end of the     30 um      0.04
             band, by the reset pins                            wide
band         every other cell: interpolator, phase unit,        rest       0.59
             window search core, sequencer, sample ring, and
             the channel bodies that no other region uses
===========  =================================================  =========  ========

The band alone would start well above 60%, more than placement and routing
can take, so the channel bodies that no other region claims (east of each
hypothesis SRAM and at the row ends) join the band region. The floorplan
writes the densities to ``build/flow/floorplan_regions.txt``, and
``scripts/check_floorplan.py`` holds every region to 60% at the start and
70% once placed.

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
met4     straps over the logic, 1.6 um wide every 56 um, cut round the macros
met5     straps east-west across the die, 3.2 um wide, one every 45 um from
         22.5 um above the south die edge, VPWR first, then alternating
=======  ====================================================================

The met5 straps follow the chip grid and run from the west to the east die
edge. They are the block's power pins, and the chip feeds them at both
ends, which is where the IR analysis puts its sources. Where a met5 strap
crosses an SRAM, vias join it to the macro's met4 ring (``vccd1`` to VPWR,
``vssd1`` to VGND). The met4 straps join the rails and the met5 straps.
The present die holds 24 met5 straps.

Scan
----

The flip-flops are swapped for their scan twins after the floorplan, and
16 chains are stitched after the first global placement: chains 0 to 14 in
``clk`` and chain 15 in ``axil_clk``. The flops of each domain are ordered
along north-south columns 60 um wide that alternate in direction, and the
core domain's order is cut into 15 chains of equal length. No chain ends on
the first stage of a synchronizer. ``scan_en`` gets its buffer tree from
repair, under a fan-out limit of 20.

The present netlist has 18,724 flip-flops, of which 113 are in
``axil_clk``, so the core chains hold 1,241 flops each, over the planned
1,100.

Clock tree
----------

``clk`` enters at the east pin in the middle of the band. A buffered trunk
on met4 and met3, at double width and spacing, runs west along the band to
the centre of the die, 2.17 mm from the pin. From there the tree branches
symmetrically to the six lane clock gates. The lanes stand in pairs about
the centre, at 0.39 mm (lanes 2 and 3), 1.07 mm (1 and 4) and 1.76 mm
(0 and 5), and the shorter branches are matched in delay to the longest.
Each lane's gate has its own leaf tree for the lane's registers and its two
SRAMs. ``axil_clk`` has a small tree at the register block, balanced to
``clk`` there.

=====================================  ===========
part of the tree at ss_100C_1v60       budget
=====================================  ===========
east pin to a lane gate                1.8 ns
through the gate and its leaf tree     1.7 ns
insertion delay                        at most 4.5 ns
skew                                   at most 0.7 ns
=====================================  ===========

The trunk and the branch to lanes 0 and 5 add up to 3.9 mm, about eleven
stages of a large clock buffer every 350 um at the slow corner. The tree is
checked against this budget after the first clock-tree run.
