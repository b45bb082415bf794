Metal revision
==============

The metal revision of Isar-Demod is a metal-only change of the base
layout. It uses only the cells that the base already places: the spare
clusters (seven clusters of 20 gates, ``spare_<region>_<n>``, whose inputs
are tied to ``spare_<region>_low`` and ``spare_<region>_high`` by a
``conb_1`` each), the tie cells and the logic itself. Only their
connections change. No cell is added, removed, resized or moved, fill and
decap included, so only the masks from mcon upwards differ from the base.
Its first edit is the revision's own ID: ``ID`` reads 0x1DAD0106 at six
lanes, with bit 27 set.

The base sources, flow and layout stay as they are, and the revision is
built beside them in ``build/metal``.

ID edit
-------

The read response register holds read data bits 26 to 0 only. Bit 28 of
the read data repeats bit 26, which is 1 only in a read of ``ID``, and bit
27 is a buffer whose input is tied low. The edit moves the input of
that buffer from its tie cell to the response register's output net,
which leaves the tie cell unloaded.

=========================  ==================================================
object                     found by
=========================  ==================================================
bit 27 buffer              the cell that drives ``s_axil_rdata[27]``, which
                           must be a ``clkbuf``
its tie cell               the cell that drives the buffer's input, which
                           must be a ``conb_1`` through ``LO``
bit 26 response register   the register ``u_regs.u_front.s_axil_rdata[26]``,
                           whose output must reach ``s_axil_rdata[26]`` and
                           ``s_axil_rdata[28]`` through buffers only
=========================  ==================================================

In the base layout the response register drives the bit 26 output buffer
directly, and the bit 28 output buffer through a ``buf_2`` that stands
near the bit 27 buffer, in the middle of the die.

Sources
-------

The changes to the sources are patches in this folder. ``make metal-src``
copies ``rtl``, ``tb``, ``model``, ``tests``, ``doc`` and ``design.json``
into ``build/metal/src`` and applies every patch here with ``patch -p1``.
The hysteresis revision's patches in ``eco/`` are not applied.

==================  ==========================================================
patch               what it changes
==================  ==========================================================
``rtl.patch``       ``ID`` in ``isar_regs`` to 0x1DAD0100 + LANES, and read
                    data bit 27 to repeat bit 26 of the read response, as
                    bit 28 does
``tb.patch``        ``ID_VALUE`` in the testbench and in the reset
                    testbench, and the ``+cases=FOLDER`` option for the case
                    files
``model.patch``     ``ID_VALUE`` in the case generator
``tests.patch``     the expected ``ID`` reads in the case files
``doc.patch``       ``ID`` in the interface specification, and what bit 27
                    tells
``design.patch``    the design file of the copy, for sign-off from the
                    project's root
==================  ==========================================================

Remaking the patches
~~~~~~~~~~~~~~~~~~~~

The testbench, the case generator and the case files change often in the
base, so you remake the patches against the current base rather than
merge them. Start from a clean copy:

.. code-block:: sh

   rm -rf build/metal/src
   mkdir -p build/metal/src
   cp -r rtl tb model tests doc design.json build/metal/src/

Then make each change in the copy.

``rtl/isar_regs.sv``
   Set ``localparam ID`` to ``32'h1DAD0100 + 32'(LANES)``. Replace the read
   data assignment with
   ``assign s_axil_rdata = {3'b000, rdata[26], rdata[26], rdata};``, so that
   bits 28 and 27 both repeat bit 26. Let the comment above ``READ_BITS``
   name ID bits 28 and 27.

``tb/isar_demod_tb.sv`` and ``tb/isar_reset_x_tb.sv``
   Set ``ID_VALUE`` to ``32'h1DAD0100 + LANES``. In ``isar_demod_tb.sv``,
   add the ``+cases=FOLDER`` option as the hysteresis revision's
   ``tb.patch`` does: a ``string case_dir`` that defaults to
   ``tests/cases``, the stimulus and expected file names built from it in
   ``load_cases``, and ``$value$plusargs("cases=%s", case_dir)`` beside the
   reading of ``+test``.

``model/gen_cases.py``
   Set ``ID_VALUE`` to ``0x1DAD0100 + LANES``.

``tests/cases``
   Run the case generator of the copy, which writes into the copy's case
   folder:

   .. code-block:: sh

      python3 -B build/metal/src/model/gen_cases.py

   The new files must differ from the base's only in the lines that expect
   an ``ID`` read (data field ``15ad0106``, now ``1dad0106``). Today these
   are one line each of ``counters``, ``resets`` and ``workload``. If more
   differs, the generator in ``model/`` does not reproduce the base's cases,
   and you change the ``ID`` lines by hand instead.

``doc/interface.rst``
   Set the ``ID`` row of the register table to 0x1DAD0100 + LANES, and say
   under the table that bit 27 is set in the metal revision only.

``design.json``
   Prefix every RTL file, the bench file, the case folder, ``spec`` and
   ``model`` with ``build/metal/src/``, and add
   ``+cases=build/metal/src/tests/cases`` to every ``+test`` argument.

Write the patches with paths that start at ``rtl/``, ``tb/`` and so on:

.. code-block:: sh

   for part in rtl tb model tests doc; do
       git diff --no-index $part build/metal/src/$part | sed 's#b/build/metal/src/#b/#g' > eco/metal/$part.patch
   done
   git diff --no-index design.json build/metal/src/design.json \
       | sed 's#b/build/metal/src/#b/#g' > eco/metal/design.patch

Check that no ``__pycache__`` file found its way into ``model.patch``, then
run ``make metal-src metal-bench``. Every bench run reads ``ID`` at least
once after a reset, so each one fails on a copy that lacks a part of the
change.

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
and one anchor in each piece, the one nearest the change: the middle of a
plain met1 to met3 segment at least 1.6 um long, which stands in as a pin
of the net, or else the terminal itself, with the holder's shapes within
0.5 um of it left out. The router reports shorts between the new wire and
its own holder, and marks where the anchor pin meets the held ends of its
segment. Those are one net in the finished layout and are left to its
check.

Spares are taken only where every pin keeps a landing clear of other
nets' wires. The base was routed over unused spares, and the router finds
no access to a pin under a wire of another net that stays fixed. On the
base layout, 128 of the 140 spare gates pass this test.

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
list, and a later edit can use a spare or a net of an earlier one. The
``ID`` edit comes first.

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
``net NAME``                                         makes the net ``metal_NAME``
``connect CELL PIN NET``                             moves a pin onto a net; a spare input leaves
                                                     its tie net
``disconnect CELL PIN``                              leaves a pin open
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

Only the ``ID`` edit is in the list today.

Targets
-------

Each target builds what it needs before it. The revision reads the base
layout and never rebuilds it, so build the base first with
``make flow gds``.

=============================  ================================================
target                         what it does
=============================  ================================================
``make metal-src``             the patched copy of the sources
``make metal-bench``           every bench run of the copy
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
``make metal-scan-shift``      the scan flush of the metal netlist on the
                               base's chains
``make metal-check-flow``      the flow reports and their check on the metal
                               layout
``make metal-clock-report``    the clock tree of the metal layout at ss, tt and
                               ff
``make metal-signoff``         sign-off of the metal revision, for the checks
                               in ``METAL_SO_CHECKS``
``make metal-handoff``         the hand-off views of the metal revision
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

Sign-off judges the metal revision with:

.. code-block:: sh

   signoff run signoff/isar_demod.toml -D rev=metal -D flow=build/metal -D base=build/flow

Its ``[frozen]`` table starts from the base's final DEF and keeps the base
layers, placement, pins and their order, the outline, the ports and the
clock tree, and the wires and vias of via3, met4, via4 and met5.
``s_axil_rdata[27]`` is no longer constant in this revision, so the
revision's file leaves out the entry that the base and hysteresis files
give it.
