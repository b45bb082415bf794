Clock tree against its budgets
==============================

The first clock tree (cts-01) was built on the place-07 database as the
Isar-Demod plan describes it in its section "Clock tree". ``clk`` runs
from the east pin to the die centre on a trunk of two ``clkbuf_16``
stages, routed at double width and spacing. Eight branches of three
stages each start at the centre and end at the six lane clock gates and at
the roots of the register block and the demultiplexer. Below every gate
and root the tree builder makes the leaf tree, at most 12 registers to a
leaf and a slew aim of 0.22 ns at the slow corner. ``axil_clk`` has a
trunk and branch of the same stages beside the core one, ending at its
root by the register block. The SRAM clock pins are taken off the gated
nets before the leaf trees are built and then hung on the nearest leaf
net of their lane, so that the builder does not balance them as macros.
Groups of registers are then balanced at the slow corner by delay buffers
at their entry (44 in this run).

You check the tree with ``make clock-report``, which reads the layout's
latest stage at the slow corner and fails where a limit or budget is
missed. ``make clock-report-selftest`` runs it on the placed database,
whose clock has no tree, and it fails there as it must (insertion delay
51.6 ns, skew 38.9 ns).

Results
-------

Figures are at ss_100C_1v60 with the constraints' 5% derates, on wires
estimated from the placement, for late arrivals at register clock pins.
SRAM pins and clock gates are left out of insertion delay and skew.

===============================  ==========  ===============
quantity                         cts-01      limit or budget
===============================  ==========  ===============
insertion delay (latest)         4.469 ns    4.5 ns
mean register latency            4.327 ns
skew (latest less earliest)      0.249 ns    0.7 ns
east pin to lanes 0 and 5 gate   2.29 ns     1.8 ns
through a gate and its leaves    1.93 to     1.7 ns
                                 2.10 ns
worst hold slack, ff_n40C_1v95   0.051 ns    0
worst shift hold, ff_n40C_1v95   0.074 ns    0
worst setup slack, slow          -0.809 ns   0
===============================  ==========  ===============

The two lower budgets are missed in every lane::

    lane gate                                   to gate      below registers
    g_lane[0].u_lane.u_gate.u_cell                2.322      2.009     2697 over the gate budget over the leaf budget
    g_lane[5].u_lane.u_gate.u_cell                2.317      2.096     2697 over the gate budget over the leaf budget
    insertion delay 4.469 ns (limit 4.5), skew 0.249 ns (limit 0.7)

The "to gate" figure of the inner lanes includes the delay buffers that
balance them to lanes 0 and 5.

Cause
-----

The budget of 1.8 ns to a lane gate cannot be met at the slow corner. A
``clkbuf_16`` stage takes 0.26 ns with a short load, and the 3.9 mm from
the east pin to lane 0 add about 0.37 ns a millimetre of load delay,
whatever the stage length. Stages every 550 um, close to the plan's
eleven stages, gave 3.47 ns to the lane 0 gate. Stages of about 1 mm, and
a last branch wire that runs to the gate without a buffer of its own, gave
2.29 ns, the best of the runs below. The gate itself takes about 0.4 ns,
and a leaf tree of 2,700 registers over a lane column takes 1.5 to 1.7 ns,
so the budget of 1.7 ns below the gate is missed as well.

=================================  =============  ============  ===============
trial                              to lane 0      below the     latest group
                                   gate           gates         mean
=================================  =============  ============  ===============
550 um stages, buffer at the gate  3.47 ns        1.9-2.2 ns    5.56 ns
1100 um stages                     2.61 ns        1.9-2.2 ns    4.77 ns
no buffer at the gate              2.29 ns        2.0-2.3 ns    4.54 ns
leaves of 12 registers             2.29 ns        1.9-2.1 ns    4.31 ns
=================================  =============  ============  ===============

The insertion delay limit of 4.5 ns is met, by 31 ps, only because the
leaf trees gain back part of what the trunk loses. The split of the plan
(1.8 ns and 1.7 ns) should be replaced by the measured one (2.3 ns and
2.1 ns), which adds to the same limit.

Leaf size
---------

The margin to 4.5 ns depends on how the tree builder clusters the leaves,
and the best cluster size changed with the netlist. The revised RTL of the
working tree (67,360 cells, 2,147 registers a lane) was synthesized and
placed by the flow in its own folder and given the same tree:

==================  ==================  ==================
leaves of           place-07 netlist    revised RTL
==================  ==================  ==================
12 registers        4.469 ns (cts-01)   4.767 ns
8 registers         4.549 ns (cts-02)   4.433 ns (cts-03)
==================  ==================  ==================

Below the gates the revised netlist took 1.97 to 2.08 ns with leaves of 8,
against 1.83 to 2.40 ns with 10, 16 or 20. The flow now builds leaves of
8, for the netlist that is to come. On the place-07 database that misses
the insertion limit by 49 ps, so you must check the tree of every new
netlist with ``make clock-report``, and the limit is not met with margin
in either case.

Other findings
--------------

The worst setup path is not a register path. After the tree, the input
delay of ``rst_n`` counts from the mean clock arrival (4.34 ns), while
its ``set_max_delay -ignore_clock_latency`` of 9.523 ns leaves the latency
out of the required time. The reset pin then has 0.4 ns for its buffers::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_regs._0830_/B (internal path endpoint)
       4.762    9.106 v input external delay
      -0.809   slack (VIOLATED)

Three more reset paths miss in the same way, down to -0.257 ns. Register
paths meet setup, the worst by 0.311 ns (a window search sum in lane 3).
The reset pins' constraint must be mended in the constraints, not in the
layout.

The tree builder takes its slew aim from an option of the layout tool
(``CTS_EXTRA_ARGS``). Without it the aim falls to 0.16 ns and the latest
register arrives at 4.87 ns, over the limit.

Unchecked
---------

Every figure rests on placement estimates and on the typical-only SRAM
views. The tree has not been routed or extracted, because global routing
overflows (see the record of the global route), and the typical clock pin
slew that sign-off limits to 150 ps has not been measured.

Closed layout, every corner on maximum and minimum wires
--------------------------------------------------------

Until the closed layout, the clock report extracted the routed wires with
one typical rule file, and read 4.406 ns at ss on the RTL-freeze layout.
Extracted with the kit's maximum rules, as sign-off extracts the slow
corner, the same layout read 4.565 ns, over the limit. The report now
checks each corner in a session of its own, with that corner's cells and
rules (``make clock-report``: ss with the maximum rules, tt with the
nominal, ff with the minimum).

Three changes took the slow corner back under the limit:

- The register block's tree had been the latest group (4.43 ns on
  estimated wires), because its two reset synchronizers stood at the east
  edge, 2.3 mm from its root. They now stand with the register block
  (2.94 ns), and the demultiplexer's lane stages, which stand beside their
  lanes across the die, join their lanes' roots (its tree from 4.03 to
  2.69 ns). Every other group had been delayed to match those two.
- Branches of two stages instead of three took 0.21 ns off every lane:
  at ss a ``clkbuf_16`` costs 0.17 ns on its own, more than the longer
  wire adds.
- The trim on extracted wires sets its target at the latest arrival that a
  group can reach without its delay buffers, over all groups, since every
  gated group may now carry some.

Trial G (route-22 in the run table), which brought in the branches of two
stages, finished with 0.172 ns of setup slack and 0.061 ns of hold slack.

Results of the closed base (commit ``0d927c8``, ``build/flow``), register
clock pins of ``clk``, SRAM pins and gates left out:

======  ===============  ==========  ===============  ==========
corner  rules            insertion   mean latency     skew
======  ===============  ==========  ===============  ==========
ss      maximum          4.359 ns    4.198 ns         0.345 ns
tt      nominal          2.391 ns    2.301 ns         0.200 ns
ff      minimum          1.562 ns    1.505 ns         0.124 ns
======  ===============  ==========  ===============  ==========

The ECO layout reads 4.367, 2.395 and 1.572 ns, with skews of 0.352,
0.203 and 0.133 ns. The layout tool's extraction reads about 10% more
capacitance than sign-off's with the same maximum rules, so these
insertion figures lean to the slow side. The budgets split between the
branch (2.40 ns to a gate) and the leaves (2.50 ns) are set from these
runs; the insertion limit binds their sum.

The first whole sign-off of the closed base (commit ``4b4af29``) failed
only its clock check: eight registers on one ``clkbuf_4`` leaf, which
also drove lane 1's sample buffer clock pin, saw 156 ps of clock slew at
tt against 150 ps. The SRAM clock pins are hung on leaves after the tree
builder has sized them, so a leaf driver that takes one is now made a
``clkbuf_8``, which cost 18 ps of insertion at ss. With that change the
closed base of commit ``0d927c8`` (route-25 in the run table) finished with
0.099 ns of setup slack and 0.065 ns of hold slack.
