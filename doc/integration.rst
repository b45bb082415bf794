Isar-Demod chip integration
===========================

``isar_demod`` is a hard block for sky130hd that runs at 105 MHz. Its twelve
SRAMs stand in two rows along the long edges, and the logic fills the band
between the rows and the channels between the macros. Signals use met1 to
met4, and met5 carries only the power straps. The figures below are those of
the present layout, and the abstract of each release is binding.

Hand-off views
--------------

``make handoff`` writes the views of the final layout to
``build/flow/handoff``, one set for each revision of the block.

==================================  ==============================================
file                                contents
==================================  ==============================================
``isar_demod.gds``                  layout, merged with the cell and SRAM layouts
``isar_demod.lef``                  abstract with pins, obstructions and power pins
``isar_demod.v``                    netlist without supply pins or taps, for
                                    timing and simulation
``isar_demod_pg.v``                 netlist with ``VPWR``, ``VGND`` and every
                                    cell, for LVS
``isar_demod.sdc``                  functional constraints with propagated
                                    clocks, for timing the block on its own
``isar_demod_slow.lib``, ``.spef``  timing model and parasitics at ss_100C_1v60
``isar_demod_fast.lib``, ``.spef``  timing model and parasitics at ff_n40C_1v95
==================================  ==============================================

The timing models leave out the driving cells of the block constraints, so
the drivers of your netlist count at the top. The extraction rules hold one
process model, so both SPEF files carry the same wires.

Outline and pins
----------------

The block is 4272.32 x 1068.08 um, and its core spans (10.12, 10.88) to
(4261.90, 1058.08) um. Every signal pin lies on the outline, two tracks from
the next one on its layer (0.92 um on met2, 1.84 um on met4, 1.36 um on
met3), and is reached from outside the block.

=====  ===========================================  =====  ==========  =====================
edge   pins                                         count  layers      span (um)
=====  ===========================================  =====  ==========  =====================
north  ``m_axis_dec_*``, ``s_axil_*``               127    met2, met4  x 1906.47 to 2161.31
south  ``s_axis_smp_*``                             37     met2, met4  x 2193.51 to 2278.15
east   ``scan_in[15:0]``                            16     met3        y 415.14 to 435.54
east   ``clk``, then ``scan_en``                    2      met3        y 534.14 and 544.34
east   ``rst_n``, ``axil_rst_n``, ``axil_clk``,     4      met3        y 627.30 to 631.38
       ``scan_mode``
east   ``scan_out[15:0]``                           16     met3        y 632.74 to 653.14
west   ``VPWR`` and ``VGND`` only
=====  ===========================================  =====  ==========  =====================

Power
-----

The supply pins are 24 met5 straps, 3.2 um wide, centred every 45 um from
22.5 um above the south edge, ``VPWR`` first and then alternating. Each runs
from the west to the east edge, and the abstract gives its whole length and
1.6 um at each end as the pin. Feed every strap at both ends from the chip
grid. The block has no ring.

Clocks
------

``clk`` and ``axil_clk`` enter on met3 at the east edge, ``clk`` at the middle
of the band. ``axil_clk`` is ``clk`` divided by 2, and you must deliver the
two with their rising edges aligned at the pins. The ``axil_clk`` tree of the
block is balanced to ``clk``. Balance your tree as if each clock pin were a
sink with the mean arrival below as its insertion delay. The port delays of
the block constraints count from that arrival too.

============  ============  ============  =======================
clock         corner        mean arrival  range at the registers
============  ============  ============  =======================
``clk``       ss_100C_1v60  4.28 ns       3.94 to 5.09 ns
``axil_clk``  ss_100C_1v60  4.28 ns       3.95 to 4.49 ns
``clk``       ff_n40C_1v95  1.71 ns
``axil_clk``  ff_n40C_1v95  1.69 ns
============  ============  ============  =======================

These are estimates from the placed layout with its clock tree, before
routing, and will be replaced after routing. The range includes the derates
of 0.95 and 1.05, and its top is the clock pin of an SRAM read port.

Timing models
-------------

Each model has setup and hold arcs for the inputs and clock-to-output arcs
for the outputs against ``clk`` or ``axil_clk``, the clock tree delays, the
pulse widths and the least period of each clock. The resets have setup arcs
only, which bound their delay to the synchronizers. Functional mode holds
``scan_en`` and ``scan_mode`` at 0, so they have no arcs and you must hold
them at 0 at the top too. The following ports have no arcs either,
because no path passes them.

- Inputs without a load: ``s_axil_awaddr[1:0]``, ``s_axil_araddr[1:0]``,
  ``s_axil_awprot``, ``s_axil_arprot``, ``s_axil_wdata[31:6]``,
  ``s_axil_wstrb[3:1]`` and ``s_axis_smp_tdata[31:27]``.
- Outputs tied low: ``s_axil_rdata[31:29]``, ``s_axil_rdata[27]``,
  ``s_axil_bresp[0]`` and ``s_axil_rresp[0]``.

The SRAMs have timing views at tt_025C_1v80 only. Both models use them, with
derates of 0.90 (early) and 1.10 (late) on the SRAM cells, so paths through
the SRAMs are not true corner figures.

Channel use and pin access
--------------------------

The north row of SRAMs is placed in R0 and the south row mirrored (MX), so
port 0 of every SRAM faces the band with its data, mask and two address pins
(met4), and the channel on its west side with its other address, select,
write enable and clock pins (met3). Port 1 faces the nearer long edge of the
block and the channel on its east side. It is not used. Its address inputs
are tied low and its select high, with wires in the 11 to 12 um between the
SRAMs' outer edges and the outline, and ``clk1`` is on the clock tree.

Each row leaves a channel west of every SRAM and one at the east end. The
hypothesis SRAM of an even lane is in the north row and that of an odd lane
in the south row, with the sample buffer opposite. The south channels are
about 99 um wide and the north ones about 71 um, the north centre channel is
266 um wide, and the band is 201 um tall.

====================  ===============================  ===========================
channel west of       south row                        north row
====================  ===============================  ===========================
lane 0 SRAM           band cells, sparse               lane 0 selection
lane 1 SRAM           lane 1 selection                 band cells, sparse
lane 2 SRAM           band cells, sparse               lane 2 selection
lane 3 SRAM (centre)  demultiplexer at the pin end,    packer and registers
                      lane 3 selection above it
lane 4 SRAM           band cells, sparse               lane 4 selection
lane 5 SRAM           lane 5 selection                 band cells, sparse
east end              band cells, sparse               band cells, sparse
====================  ===============================  ===========================

In the band, each selection takes a strip from its channel to 340 um along
its SRAM's data edge, each write FIFO a strip 210 um wide along its sample
buffer's data inputs, and the reset synchronizers the east 30 um. The rest
holds the interpolators, phase units, window search, sequencers and sample
rings. A soft placement blockage 30 um deep keeps the placer out of every
channel mouth, and a partial blockage holds the sparse channels to 25% density, to
leave tracks for the buses and SRAM address pins.

In the abstract, met1 to met4 are obstructed over the whole block apart from
a strip 10 um deep along the outline, where the block's own shapes are shown.
No layer crosses the block from north to south, so route such signals around
it.

No signal of the block is routed on met5, and the SRAMs have no met5 shapes,
so met5 holds the straps alone. You may route over the block on met5 from
east to west in the 41.8 um between two straps. Each gap holds 10 or 11 met5
tracks (3.4 um pitch, 1.6 um width and spacing), 251 in all.
