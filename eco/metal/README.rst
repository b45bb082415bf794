Metal-only trial of the DR39 fix
================================

This folder and ``flow/metal.tcl`` build a metal-only change of the base
layout, as a trial of the fix of an abort in the cycle after a begin
(*Isar-Demod design review*, DR39). The trial is no revision of the block:
it breaks slew and load limits in two lanes (*Routed trial of the abort fix
through spare multiplexers*), so it has no ID, no sign-off file and no
hand-off views, and no layout of it ships. It was made for the RTL and
base layout of release 1.1, whose RTL now carries the fix, and it runs at
commit ``8a23377``; on later commits its patch no longer applies.

The change uses only the cells that the base already places: the spare
clusters (seven clusters of 20 gates, ``spare_<region>_<n>``, whose inputs
are tied to ``spare_<region>_low`` and ``spare_<region>_high`` by a
``conb_1`` each), the tie cells and the logic itself. Only their
connections change. No cell is added, removed, resized or moved, fill and
decap included, so only the masks from mcon upwards differ from the base.

The base sources, flow and layout stay as they are, and the trial is
built beside them in ``build/metal``.

Abort fix
---------

A drop aborts a payload through input A1 of the lane controller's
``_0823_`` (``o221ai_1``), which reads ``frames_done``. In each lane a
spare ``mux2_2`` is put in front of that input:

==========  =========================================================
mux pin     net
==========  =========================================================
A0          ``frames_done``, the output of its register
S           ``payload_begin``, the output of its register
A1          the cluster's low tie
X           A1 of ``_0823_``
==========  =========================================================

The gate then sees ``frames_done`` except in the cycle after a begin, as
in the RTL fix. Each lane takes a multiplexer of the cluster nearest its
gate (``make spare-trial`` lists the four nearest multiplexers of each
lane), named in ``flow/metal_edits.tcl``. Lane 0 takes the second one of
its cluster, because the first has no pin landing clear of other nets'
wires. In lane 3 the select comes from the buffer that repair put beside
the ``payload_begin`` register, which stands nearer the spare than the
register does.

====  ===========  ==============================
lane  cluster      multiplexer in the base layout
====  ===========  ==============================
0     select_1     ``spare_select_1_13``
1     select_2     ``spare_select_2_12``
2     control      ``spare_control_12``
3     select_3     ``spare_select_3_12``
4     select_4     ``spare_select_4_13``
5     select_5     ``spare_select_5_12``
====  ===========  ==============================

Sources
-------

The change to the sources is the patch ``rtl.patch`` in this folder, the
RTL fix of the abort term. ``make metal-src`` copies ``rtl``, ``tb``,
``model``, ``tests``, ``doc`` and ``design.json`` into ``build/metal/src``
and applies every patch here with ``patch -p1``. The hysteresis revision's
patches in ``eco/`` are not applied. The bench, case files and
specification need no change: the bench runs of the sign-off and the
handover run pass on the fixed RTL as they are (*Abort of a payload that
has just begun*).

Layout
------

``flow/metal.tcl`` is the layout stage. It reads the base layout
``$(FLOW_DIR)/final.odb`` and writes ``build/metal/final.odb`` and its
DEF. ``make metal`` runs it in four sessions, chosen by ``METAL_STEP``.

``edit``
   It applies the edits of ``flow/metal_edits.tcl`` in order, printing
   every cell and net that a query finds, and stops on any query that
   finds no object or more than one. It then takes each net whose
   terminals changed, as described below, and saves the patched layout as
   DEF with the list of changed nets.

``route``
   It reads the patched DEF into a scratch layout and makes every net that
   keeps its wire special, with its shapes as special wires, so that the
   router treats them as fixed. The changed nets are routed on met1 to met3
   with the flow's router settings and eight threads, and must end with no
   router violation of their own.

``finish``
   It splices the new wires into the patched DEF, dropping any new via
   that the old wire already has at the same place, and saves the result.
   It then compares it with the base line by line: every component, pin,
   special net, via and region, and the whole entry of every net that did
   not change, must be as in the base. It checks that every changed net
   joins all its terminals, and runs the router's check and the antenna
   check on the whole layout.

``timing``
   It extracts the layout at both corners, as the flow does, and reports
   setup and hold of the whole layout and of every path through a changed
   net.

Changed nets
~~~~~~~~~~~~

A net that kept all its terminals keeps its wire, and the router joins its
new terminals to it. A net that lost terminals is trimmed: every line of
its wire within 0.5 um of a lost terminal goes, so that the net that takes
the terminal finds room on it, and then every branch that leads nowhere.
Lines on via3 and above never go, nor the met3 lines that touch them, so
a trimmed net may keep a short branch that ends in a via. What is left of
the wire may fall into pieces, which the router joins again. A net without
wire is routed in full, and a net left with one terminal loses its wire.
The stage stops where either of these would take a wire off via3 or above.

In the scratch layout an extended or trimmed net hands its old wire and
old terminals to a special holder net. The router joins the new terminals,
and one anchor in each piece: the middle of a plain met1 to met3 segment
at least 1.6 um long, which stands in as a pin of the net, or else the
terminal nearest the change. Of the segments, one on met2 or met3 comes
first, then one at least 4 um long, then the one nearest the change,
because the router found no clean landing on a met1 anchor or a short jog
among the cell pins. A terminal anchor is joined with the holder's shapes within
0.5 um of it left out. The router reports shorts between the new wire and
its own holder, and marks where the anchor pin meets the held ends of its
segment. Those are one net in the finished layout and are left to its
check.

Spares are taken only where every pin keeps a landing clear of other
nets' wires. The base was routed over unused spares, and the router finds
no access to a pin under a wire of another net that stays fixed. On the
base layout, 128 of the 140 spare gates pass this test. The test runs
before the edits, on the spare's tie connections, so it fails a pin that
lies under the tie net that the edit then gives it (A1 of both
multiplexers of select_4). A spare taken by name skips the test.

A router that cures antennas with diodes of its own must be given the
option that turns this off in ``METAL_ROUTE_EXTRA_ARGS``: in the scratch
layout an extended net has no driver, so the router sees antennas that the
finished net does not have, and a metal-only change adds no cell. The
stage stops if the router added a cell. Antennas are judged on the
finished layout only, and can only be mended by routing.

Edit file
~~~~~~~~~

``flow/metal_edits.tcl`` is a list of edits. Each edit has a name and a
body of the commands below, which run in order. The names that ``cell`` and
``net`` bind hold for the rest of the list, so they must be unique over the
list, and a later edit can use a spare or a net of an earlier one.

===================================================  ==============================================
command                                              what it does
===================================================  ==============================================
``cell NAME register RTL_NAME``                      binds the register of an RTL name
``cell NAME driver NET [-master PATTERN]``           binds the cell that drives a net, and checks
                                                     its master
``cell NAME load NET [-pin PIN] [-master PATTERN]``  binds the one cell that reads a net, at a pin
                                                     of that name if given
``cell NAME spare REGION MASTER``                    binds a free spare of the cluster in a region:
                                                     the first by name whose inputs are all still
                                                     tied, whose output is open, and whose pins
                                                     keep a landing clear of other wires
``cell NAME spare REGION MASTER -name INSTANCE``     binds the spare of that name, which must be
                                                     unused; its pins are not tested, and the
                                                     router must find the landings
``net NAME``                                         makes the net ``metal_NAME``
``connect CELL PIN NET``                             moves a pin onto a net; a spare input leaves
                                                     its tie net
``disconnect CELL PIN``                              leaves a pin open
``space NET``                                        routes the new wire of a changed net at twice
                                                     the spacing on met2 and met3
``expect NET reaches PORT ...``                      checks that a net reaches every port through
                                                     buffers only
``expect NET is NET``                                checks that both name one net
``expect NET unloaded``                              checks that no gate input is left on a net
===================================================  ==============================================

A ``NET`` is ``{port NAME}``, ``{pin CELL PIN}``, ``{net NAME}`` or
``{tie REGION low}`` and ``{tie REGION high}`` for a cluster's tie nets. For
example, a spare NAND gate of two register outputs whose result takes the
place of a register's data input reads as follows:

.. code-block:: tcl

   edit lane_3_example {
       cell gate spare select_3 sky130_fd_sc_hd__nand2_2
       cell first register g_lane[3].u_lane.u_select.move
       cell second register g_lane[3].u_lane.u_select.compare_pair[19]
       cell target register g_lane[3].u_lane.u_select.compare_pair[18]
       net lane_3_product
       connect gate A {pin first Q}
       connect gate B {pin second Q}
       connect gate Y {net lane_3_product}
       connect target D {net lane_3_product}
   }

The list holds the abort fix, one edit a lane. ``flow/metal_edits_spaced.tcl``
is the same list with the long wires of lanes 0 and 2 spaced. You give
another list to the stage, in a folder of its own, with

.. code-block:: sh

   make metal metal-abort-timing METAL_DIR=build/metal_spaced METAL_EDITS=flow/metal_edits_spaced.tcl

Targets
-------

Each target builds what it needs before it. The trial reads the base
layout and never rebuilds it, so build the base first with
``make flow gds``.

=============================  ================================================
target                         what it does
=============================  ================================================
``make metal-src``             the patched copy of the sources
``make metal-bench``           the bench runs of the sign-off and the
                               handover run on the copy
``make metal-synth``           synthesis of the patched RTL into
                               ``build/metal/synth``
``make metal``                 the metal stage on the base layout
``make metal-netlist``         the netlist of the metal layout
``make metal-equivalence``     the metal netlist proved against the patched RTL
``make metal-gds``             the GDS of the metal layout
``make metal-masks``           the masks against the base's, in
                               ``build/metal/masks.txt``
``make metal-masks-selftest``  the comparison on a copy of the base GDS with
                               one cell moved, which must fail
``make metal-gate-bench``      the handover run on the base's final netlist,
                               which must fail in the cycle after the begin,
                               and every run of ``metal-bench`` on the metal
                               netlist, which must pass, at zero delay
``make metal-scan-shift``      the scan flush of the metal netlist on the
                               base's chains
``make metal-check-flow``      the flow reports and their check on the metal
                               layout
``make metal-clock-report``    the clock tree of the metal layout at ss, tt and
                               ff
``make metal-abort-timing``    the abort path of each lane, its limits, the
                               whole layout's slack and limit violators, and
                               the changed wires, at ss and ff, in the base
                               and the metal layout
=============================  ================================================

Mask comparison
~~~~~~~~~~~~~~~

``scripts/compare_masks.py`` compares two GDS files of the design by
hierarchy. Every cell below the top must be the same in both, every
placement of the top must be the same, and the top's own shapes and vias
are compared one by one. The table lists each layer that has shapes in
one layout only, with their counts. Layers of li1 and below are judged by
the XOR of their merged shapes about each difference, because a via on a
cell pin adds an li1 enclosure inside the pin and leaves the li1 mask as it
was. The comparison fails on any placement or cell that differs and on any
mask of li1 and below that changed.

Sign-off
--------

The trial has no sign-off file. A revision built with this stage would
need one, with a ``[frozen]`` table that starts from the base's final DEF
and keeps the base layers, placement, pins and their order, the outline,
the ports and the clock tree, and the wires and vias of via3, met4, via4
and met5, and an ID of its own.
