Hysteresis ECO
==============

The ECO revision of Isar-Demod gives the hypothesis selection hysteresis.
The margin M × 2^9, where M is ``HYP_CTRL[6:4]``, adds to what the base
rule requires. The jump after frame 9 changes the hypothesis only when the
candidate's metric beats the lane's own by more than the margin, and a
frame from frame 10 on counts as a step's win only when the neighbour's
metric beats it by more than 8 plus the margin. A margin of 0 gives the
base behaviour. Both revisions ship, so the base sources, flow and
layout stay as they are, and the ECO is built beside them in ``build/eco``.

Sources
-------

The changes to the sources are patches in this folder. ``make eco-src``
copies ``rtl``, ``tb``, ``model``, ``tests``, ``doc`` and ``design.json``
into ``build/eco/src`` and applies every patch there with ``patch -p1``.

==================  ==========================================================
patch               what it changes
==================  ==========================================================
``rtl.patch``       the margin register in ``isar_regs``, its write and read
                    path, write data bit 6 through the AXI4-Lite front end,
                    and the margin added to the compare copy of the lane's
                    own metric in ``isar_hyp_select``
``model.patch``     the margin in the reference model, and the ``margin``
                    case in the case generator
``tb.patch``        the margin in the testbench's copy of ``HYP_CTRL``, and
                    the ``+cases=FOLDER`` option for the case files
``tests.patch``     the ``margin`` case, and the ``leak`` case reading back
                    the margin bits
``design.patch``    the design file of the copy, for sign-off from the
                    project's root, with the ``margin`` run
``doc.patch``       ``HYP_CTRL`` in the interface specification and the rule
                    in the design specification
==================  ==========================================================

The base stores write data up to bit 5 only. The ECO therefore carries bit 6
through both entries of the write skid buffer and into the core domain,
beside the three margin registers, which makes six new registers in all.

To change a patch, edit the files in ``build/eco/src`` and write their diff
against the base with ``git diff --no-index``, with paths that start at
``rtl/``, ``tb/`` and so on.

Synthesis
---------

``make eco-synth`` synthesizes the patched RTL with the base's script and
constraints, and builds its operators (sums, products, compares) as the
base synthesis built them, from the record of choices that the base run
writes (``tools/README.rst``, *Synthesis*). The layout ECO does not read
this netlist; sign-off proves the ECO layout equal to it. Built freely, the
ECO netlist of release 1.3 had the interpolators' products and the window
searches' middle partial sums in another form than the base layout keeps,
although their RTL is the same, and sign-off's equivalence of the two left
142 register next states undecided. Built like the base, the same check on
the same layout passed in 58 s.

Layout
------

``flow/eco.tcl`` is the layout ECO. It reads the base layout
``$(FLOW_DIR)/final.odb`` and writes ``build/eco/final.odb``, its DEF and
its scan chains. It finds every cell it changes by its register name, prints
what it found, and stops on any count that differs from the netlist it was
written for. It then does the following:

#. It makes the six registers as scan flops beside the register of the
   next lower bit, on that register's clock leaf, and puts each into that
   register's scan chain right behind it.
#. It copies the write, reset and hold logic of the neighbouring register
   for each new one, and ORs the margin into the read data of ``HYP_CTRL``.
#. In each lane, it adds the margin to bits [19:9] of ``compare_pair``,
   which holds the lane's own metric, raised by 8 from frame 10 on,
   and moves the compare's inputs from the register outputs to the sum.
   The compare is the logic ahead of the data inputs of ``move``, ``jump``
   and ``won``. Cells that the hold path of ``compare_pair`` shares with the
   compare are copied for the compare.
#. It buffers and repairs the new nets with every cell of the base held,
   legalizes the new cells with every base cell held firm and routes the
   changed nets.
#. It extracts the routed wires and, where setup is under 0.1 ns, repairs
   the new paths again with every base cell and net held, and routes them
   again. The margin's nets to the far lanes come out slower extracted
   than estimated.
#. It repairs antennas on the rerouted wires with the base cells held
   firm, routes the changed nets again and fills the rows.
#. It counts the cells added, resized and moved against the base, and
   fails above 400 added or resized, above 1% moved, or on any router or
   antenna violation.

Results
~~~~~~~

The run of ``make eco`` on the base layout of commit ``0b5b28e`` (release
1.4), in the build of a clean checkout, gave these figures, with setup and
hold on the script's own extraction.

===============================  ==========  ===========
figure                           ECO layout  bound
===============================  ==========  ===========
instances added or resized       257         400
instances moved                  0           1054
instances removed                0           0
router and antenna violations    0           0
setup of the whole layout at ss  0.184 ns    0 or more
hold at ss                       0.347 ns    0 or more
hold at ff                       0.062 ns    0 or more
===============================  ==========  ===========

The routed new paths came out at +0.098 ns at ss, and the script's repair
on the extracted wires, with every base cell and net held, took them to
the figures above. ``make eco-check-flow`` and ``make eco-clock-report``
pass on that layout (insertion delay 4.415 ns, skew 0.458 ns at ss), and
``make eco-equivalence`` proved the layout's netlist equal to the
revision's RTL in 21 s. The ECO on the second layout of release 1.3
(commit ``801f856``) took 238 instances, and that on its first layout
(commit ``51b03c7``) 284.

Targets
-------

The ECO's make targets are in the project's ``Makefile``. Each target
builds what it needs before it.

=========================  ====================================================
target                     what it does
=========================  ====================================================
``make eco-src``           the patched copy of the sources
``make eco-bench``         every bench run of the copy, the ``margin`` run
                           included
``make eco-synth``         synthesis of the patched RTL into ``build/eco/synth``,
                           with its operators built as the base synthesis
                           built them
``make eco``               the layout ECO on the base layout
``make eco-netlist``       the netlist of the ECO layout
``make eco-equivalence``   the ECO netlist proved against the patched RTL
``make eco-gds``           the GDS of the ECO layout
``make eco-scan-shift``    the scan flush of the ECO netlist
``make eco-check-flow``    the flow reports and their check on the ECO layout
``make eco-signoff``       sign-off of the ECO revision, for the checks in
                           ``ECO_SO_CHECKS``
``make eco-handoff``       the hand-off views of the ECO revision
=========================  ====================================================

Sign-off judges the ECO revision with ``-D rev=eco -D flow=build/eco``. Its
``[frozen]`` table starts from the base layout and keeps the pins, the
outline, the ports and the clock tree, where only the six new registers
join existing leaves.
