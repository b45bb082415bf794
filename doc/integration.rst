Isar-Demod chip integration
===========================

``isar_demod`` is a hard block for sky130hd that runs at 105 MHz. Its twelve
SRAMs stand in two rows along the long edges, and the logic fills the band
between the rows and the channels between the macros. Signals use met1 to
met4, and met5 carries only the power straps. The figures below are those of
the final layout at RTL freeze, made from a netlist of 72,175 instances, and
the abstract of each release is binding.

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

The block is 4392.00 x 1098.00 um, and its core spans (10.12, 10.88) to
(4381.96, 1088.00) um. Every signal pin lies on the outline, two tracks from
the next one on its layer (0.92 um on met2, 1.84 um on met4, 1.36 um on
met3), and is reached from outside the block.

=====  ===========================================  =====  ==========  =====================
edge   pins                                         count  layers      pin centres (um)
=====  ===========================================  =====  ==========  =====================
north  ``m_axis_dec_*``, ``s_axil_*``               127    met2, met4  x 1974.78 to 2212.83
south  ``s_axis_smp_*``                             37     met2, met4  x 2245.03 to 2350.14
east   ``scan_in[15:0]``                            16     met3        y 428.74 to 449.14
east   ``clk``, then ``scan_en``                    2      met3        y 548.42 and 553.86
east   ``rst_n``, ``axil_rst_n``, ``axil_clk``,     20     met3        y 642.26 to 668.10
       ``scan_mode`` and ``scan_out[15:0]``,
       interleaved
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
``clk``       ss_100C_1v60  4.03 ns       3.82 to 4.21 ns
``axil_clk``  ss_100C_1v60  4.11 ns       3.94 to 4.13 ns
``clk``       ff_n40C_1v95  1.59 ns       1.53 to 1.65 ns
``axil_clk``  ff_n40C_1v95  1.61 ns       1.56 to 1.62 ns
============  ============  ============  =======================

The figures come from the routed layout on extracted wires. Each arrival is
taken midway between the early and late derates (0.95 and 1.05), as the
port delays of the block constraints take it, and only flip-flops count,
without the SRAM clock pins and the lane clock gates. With the late derate,
``clk`` reaches its registers at ss_100C_1v60 between 4.005 and 4.417 ns,
with a mean of 4.236 ns and a skew of 0.412 ns.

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
- Outputs tied low, which no register drives: ``s_axil_rdata[31:29]``,
  ``s_axil_rdata[27]``, ``s_axil_bresp[0]`` and ``s_axil_rresp[0]``.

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
data edge to 340 um east of the SRAM's west edge, and each write FIFO a strip
210 um wide along its sample buffer's data inputs. The demultiplexer's
centre stage takes a strip above the south centre channel, and the reset
synchronizers the east 30 um. The rest holds the interpolators, phase units,
window search, sequencers, sample rings and the demultiplexer's lane stage.
A soft placement blockage 30 um deep keeps the placer out of every channel
mouth, and partial blockages hold the sparse channels to 35% density, to
leave tracks for the buses and SRAM address pins.

In the abstract, met1 to met4 are obstructed over the whole block apart from
a strip 10 um deep along the outline, where the block's own shapes are shown.
No layer crosses the block from north to south, so route such signals around
it.

No signal of the block is routed on met5, and the SRAMs have no met5 shapes,
so met5 holds the straps alone. You may route over the block on met5 from
east to west in the 41.8 um between two straps. Each gap holds 10 or 11 met5
tracks (3.4 um pitch, 1.6 um width and spacing), 251 in all.
