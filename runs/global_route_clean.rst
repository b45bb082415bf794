Global route free of overflow
=============================

The regrouped netlist (67,562 cells, 15,542 registers) first overflowed
by 4,110 tracks at global route (route-07), on the floorplan whose
regions select the phase arrays and write FIFOs by instance path. The
congestion map showed the crowding in the north channels west of the
lane 1 and lane 5 sample buffers, at the height of their ``addr0`` pins,
and along the top core edge above the north row. The router's report
named the nets there::

    g_lane[0].u_lane.u_interp._0136_        25 crowded gcell edges
    g_lane[1].u_lane.u_buffer.port_web      24
    g_lane[1].u_lane.u_interp.window[2][1]  24

The channel bodies that no unit claims had joined the band region, so
the interpolators and window searches of the band filled them to the
band's density, beside the SRAM address pins. The write FIFO boxes at the
band end of the same channels added the FIFO's buses to the channel
mouths.

Fixes
-----

The trials below were each placed, given their clock tree and routed
globally from the same netlist. Every figure is the router's total
overflow against its adjusted capacity. route-07 to route-10 hit the
router's fallback that routes the upper layers off their tracks, which
raises met3 and met4 capacity by about 12%, so their figures are lower
than they would be otherwise.

==========  ===================================================  ==========  ===========
run         change                                               overflow    setup after
                                                                 (tracks)    tree (ns)
==========  ===================================================  ==========  ===========
route-07    floorplan as committed before                        4,110       +0.285
route-08    channel bodies at 40% by partial blockages           870         +0.195
route-09    the same at 25%                                      343         +0.029
route-10    write FIFO in a band strip along the data pins       298         +0.266
route-11    outline leaves the unused 75% of those bodies out    261         +0.211
route-12    the same at 35% (die 4359 x 1090 um)                 162         +0.486
route-13    layer adjustments met1 0.40, met2 0.30               53          +0.486
route-14    met3 adjustment 0.10                                 9           +0.426
route-15    demultiplexer in a band strip above its channel      15          +0.282
route-16    met4 straps every 112 um instead of 56 um            10          +0.296
route-17    met1 adjustment 0.35                                 4           +0.296
route-18    placement density 0.60                               0           +0.287
==========  ===================================================  ==========  ===========

Two trials that went the other way are kept for the record: bodies at 15%
left the band too dense (2,487 tracks, no fallback), and routability-driven
placement changed nothing, since the placer never found the congestion
that starts it.

What was left after route-14 lay in vertical columns through the band at
x = 2366 and 2534 um, exactly under met4 straps, in lane 3's window
search. The via stacks that join each strap to the rails at every row
block horizontal tracks on met2 and met3, so the straps are now 112 um
apart. The rails' drop between straps stays in microvolts at that pitch,
and the static drop check of sign-off judges the grid.

The repair after global routing first resized 3,400 cells for slack on a
route that met timing, and the incremental route then overflowed again.
Setup repair now runs only where setup fails, the hold repair on global
routes keeps no margin beyond the constraints' 50 ps, and the repaired
design is routed globally in full once more (0 tracks).

Detailed route
--------------

With no overflow, detailed routing (route-19) ends with no violation and
no antenna violation, in under ten seconds at eight threads. Fill and the
final checks leave the same. The GDS merge takes 45 s.

Clock tree on extracted wires
-----------------------------

The routed timing reports had read no wires: extraction alone does not
reach the timer, so every routed report now passes the wires through a
SPEF file. On extracted wires the tree of route-19 missed its insertion
limit::

    registers 15434, latency 4.146 to 4.646 ns, mean 4.386 ns
    insertion delay 4.646 ns (limit 4.5), skew 0.500 ns (limit 0.7)

The tree had been balanced on estimated wires, in which the long trunk to
lanes 0 and 5 came out 0.2 ns slower than extracted, so the inner groups
got too many delay buffers. The detailed route stage now measures every
group on extracted wires and removes from each as many delay buffers as
it arrives late against the latest group without any, then routes the
changed nets again (route-20, seven buffers removed)::

    clock trim target 4.336 ns, the latest gated group without delay buffers
    registers 15434, latency 4.146 to 4.495 ns, mean 4.325 ns
    insertion delay 4.495 ns (limit 4.5), skew 0.349 ns (limit 0.7)

The limit is met by 5 ps, which leaves no room. The unused port 1 clock
pins of the SRAMs had been on the tree (5.09 ns at the far edge), and are
now tied low in the RTL.

Unchecked
---------

route-20 was a trial on the netlist before RTL freeze and had no
sign-off run of its own. The whole sign-off runs of the later layouts are
signoff-01 to signoff-03 (``runs/signoff_base.rst``).

Closed layout
-------------

With the closure changes (barred ``and2_0``, looped scan chains and their
repeaters, SRAM read buffers before the global-route repair), every
placement tried left 3 to 16 tracks of overflow at the full reservation,
in single gcells that moved between runs, most often in the band under
lane 3's sample buffer beside the north centre channel, and never in the
channels. Neither a placement target density of 0.52 to 0.62 nor
routability-driven placement removed it, and half the reservation still
left 1 or 2 tracks in some runs. The global route now tries a quarter of
the reservation as a third step before it gives up. The closed base took
it on the repaired route::

    global_route overflow: 5 tracks with 100.0% of the reserved room
    global_route overflow: 1 tracks with 50.0% of the reserved room
    global_route overflow: 0 tracks with 25.0% of the reserved room
    global_route_repaired overflow: 4 tracks with 100.0% of the reserved room
    global_route_repaired overflow: 1 tracks with 50.0% of the reserved room
    global_route_repaired overflow: 0 tracks with 25.0% of the reserved room

Detailed routing then finished with no violation, and the sign-off's
routing check passed. Trial J on the way (route-23 in the run table),
placed at a target density of 0.52 with the SRAM read buffers fixed before
the global-route repair, finished with 0.122 ns of setup slack and
0.071 ns of hold slack. Detailed routing still starts only from zero
overflow. The overflow at the full reservation is a weakness: the design
routes only with less room kept for pin access on met1 and met2 than the
flow sets out to keep.

Release 1.1
-----------

The gated netlist of release 1.1 places differently, and its first layout
(``gating-01``) overflowed by 32 tracks at the full reservation and still
by 2 at a quarter, in single gcells at the band edge of lane 3. The flow now
retries up to 60 tracks of overflow and goes on to an eighth and then to
none of the reservation. The released layout closed at an eighth::

    global_route overflow: 11 tracks with 100.0% of the reserved room
    global_route overflow: 3 tracks with 50.0% of the reserved room
    global_route overflow: 1 tracks with 25.0% of the reserved room
    global_route overflow: 0 tracks with 12.5% of the reserved room
    global_route_repaired overflow: 12 tracks with 100.0% of the reserved room
    global_route_repaired overflow: 6 tracks with 50.0% of the reserved room
    global_route_repaired overflow: 2 tracks with 25.0% of the reserved room
    global_route_repaired overflow: 0 tracks with 12.5% of the reserved room

Detailed routing finished with no violation, and the sign-off's routing,
DRC and LVS checks passed. The weakness grew: the design now routes with an
eighth of the room that the flow sets out to keep for pin access.
