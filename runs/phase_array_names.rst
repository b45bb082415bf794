Phase array names
=================

The window search's phase array is placed with hypothesis selection, in the
channel west of each hypothesis SRAM. The floorplan finds its registers by
name. When the RTL renamed them from ``history_phase`` and ``history_code``
to ``history_newest``, ``history_older`` and ``history_parity``, the
pattern matched nothing, the array fell into the band region, and the band
started at 62% (place-03). Its write path then ran from the band to
flops left in the channels.

::

    func   wns -2.821   tns -59.420   failing 26
    search -> search  -2.821  g_lane[3].u_lane.u_search.next_hyp[2] -> g_lane[3].u_lane.u_search.fill[2][0]

The pattern is now ``u_search.history_*``, and the fill counts stay in the
band with the search core that reads them every cycle. The floorplan warns
when a region matches no cells, but a region that matches fewer cells than
planned passes silently. You should read ``build/flow/floorplan_regions.txt``
after each change of the RTL.

==============================  ==========  ==========
figure                          place-03    place-04
==============================  ==========  ==========
selection region cells a lane   924         1340
band start density              0.621       0.592
worst setup slack               -2.821 ns   -0.178 ns
failing endpoints               26          1
==============================  ==========  ==========

In place-04 the last failing path was the same write path, from the next
hypothesis register in the band to the array in the channel of lane 3
(-0.178 ns). The next placement of the same netlist, with one scan chain
ordered differently, met it by 0.147 ns, so the path stays near critical.
