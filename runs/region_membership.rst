Region membership at the first full-size placement
==================================================

The first placement of the full netlist missed the core clock by 8.8 ns
(place-01), although repair had left 0.2 ns of slack on the global
placement. Legalization had moved cells by 8 um on average and by up to
513 um, and had lengthened the wire by 15%.

::

    func   wns -8.813   tns -2473.526   failing 769
    buffer -> buffer  -8.813  g_lane[0].u_lane.u_buffer.read_index[0] -> g_lane[0].u_lane.u_buffer.accept_index[8]

Cause
-----

Only the units with a planned place belonged to a region. The rest of each
lane (the sample ring control and the lane's own glue), the reset
synchronizers and all repair buffers belonged to none. The legalizer keeps
such cells out of every region, and the regions cover nearly all rows, so it
pushed them to the channel mouths and the row ends. About 600 cells a lane
that had been placed next to the selection channels travelled 110 um on
average. A site of placement padding round the selection and register cells
made those regions overfull as well.

Fix
---

Every cell of the netlist now joins a region: the band region takes all
cells that no other region claims, and the reset synchronizers have a
small region of their own at the east end of the band, by their pins. Cells
that the flow adds join the region in which global placement put them.
The padding was replaced by a lower target density for the selection and
register regions.

============================  ==========  ==========
figure                        place-01    place-05
============================  ==========  ==========
mean legalization move        8.2 um      2.7 um
largest legalization move     513 um      467 um
wire added by legalization    15%         4%
worst setup slack             -8.813 ns   0.147 ns
============================  ==========  ==========

Unchecked
---------

A few cells of the window search still move about 400 um in legalization:
global placement puts read multiplexers of the phase array next to their
flops in the selection channels, and the legalizer takes them back to the
band. Routing had not been run at this point, so the channel mouths were not
yet proved (see ``runs/global_route_clean.rst``).
