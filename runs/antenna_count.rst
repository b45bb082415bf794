Antenna: the router's count of a net with a diode
==================================================

signoff-02 found one net over its ratio::

    fail nets: 1 nets break an antenna rule: net4075 on met4 at
    u_demux._461_/B2 (ratio 2966.92, at most 2952.08)

Cause
-----

The net already had a diode (``ANTENNA_53``), which raises its allowed
side-area ratio on met4 to 2952.08. The router's own check read the same
net at 1076.39::

    rule's count            router's count
    Partial area ratio: 2966.92       Partial area ratio: 1076.39
    Required ratio: 2952.08           Required ratio: 2952.08

The ratio of the two, 2.756, is (0.2475 + 0.4347) / 0.2475: the gate of
``a22o_1/B2`` plus the 0.4347 um2 that the kit's cell LEF gives the diode
cell's pin as ANTENNAGATEAREA. The router counted the diode as a gate, so
every net with a diode read several times under the rule's ratio, and a
margin of 85% in the routed repair passed this one net by chance. The
lower layers of the net agreed, since the diode joins the net only on met4.

Fix
---

The flow reads a run-time copy of the cell LEF without the diode's gate
area (``build/flow/views/sky130_fd_sc_hd.lef``; make checks that exactly
one ANTENNAGATEAREA line goes). Read on the signoff-02 layout with that
copy, the router's check found exactly the sign-off's net and ratio. The
routed repair margin is now 15%, which only keeps a net clear of small
changes of its wires, and the ECO repairs antennas after its own
reroutes.

Results
-------

=========================  =========================  ==============================
run                        nets over (sign-off)       diodes in the layout
=========================  =========================  ==============================
signoff-02 (``b9ffb06``)   1, 0.5% over               235, and 57 load gates
closed base (``0d927c8``)  0                          53, and 9 load gates
=========================  =========================  ==============================

In the closed layout the repair on the global routes, its repeat after the
global-route repair and the router's own passes added the diodes and
about 650 jumpers, and the repair on the routed wires at 15% added 1
diode. The ECO layout's repair after its reroutes added none.

The whole sign-off of the closed base (signoff-03, commit ``0d927c8``)::

    PASS  antenna      1 of 1 items passed, 464 s
