Power recovery of release 1.1
=============================

Release 1.0 drew 217.5 mW at the sustained 8DPSK workload, against a goal of
at most 185.0 mW. Every figure here is the sign-off's ``power`` check
(typical corner, extracted wires, activity of the workload run on the
routed netlist), read by ``scripts/power_breakdown.py`` from its
``power/instances.tsv``. The SRAM figures rest on the SRAMs' typical-only
Liberty and are estimates, and the sign-off adds 5 mW for each of the
twelve SRAMs (60.0 mW) to every total below.

Cause
-----

The report of release 1.0 (release run ``release2-base``) showed that the
cells outside the SRAMs drew 128.7 mW, and that clocking was most of it.
Each of the 15,794 core flip-flops drew 4.1 to 5.5 uW whether or not it
loaded, since an active lane clocked every register in every cycle. The
registers with the most power were ones that load rarely: the phase-history
rows (2,400 flops, 9.8 mW, each row loaded once a symbol), the
interpolator's sample window (1,584 flops, 6.4 mW, one entry loaded per
sample) and the CORDIC stages (2,532 flops, 12.8 mW, each stage loaded in 8
of 105 cycles). The SRAM views charge 27.6 pJ (512x32) and 19.2 pJ (256x32)
on every ``clk0`` edge, selected or not, which made 28.8 mW although the
sample SRAM is selected in 8 of 105 cycles and the hypothesis SRAM in 18.

Fix
---

The design specification (section *Clock gating*) puts these banks and the
SRAM clocks behind gates of their own, 35 in each lane, each driven by the
ungated clock beside the lane gate with the lane gate's enable ANDed into
its own. The design review's DR23 to DR30 record the review of that plan.
The clock tree stage places the gates, feeds them and balances them after
the gate (*Floorplan and clocking*, section *Clock tree*). The reset
release, which the gated netlist made miss its recovery check, is built as
a trunk with a buffer for each lane.

Results
-------

===========================  =============  =============  ==========
part (mW)                    release 1.0    release 1.1    change
===========================  =============  =============  ==========
flip-flops                   73.71          46.27          -27.44
clock buffers                38.16          28.23          -9.93
clock gates                  0.08           0.81           +0.73
other logic                  16.70          14.05          -2.65
SRAMs, by their views        28.84          3.30           -25.54
SRAMs, 5 mW each             60.00          60.00
``power_mw``                 217.49         152.66         -64.83
===========================  =============  =============  ==========

=====================  ===========  ===========
unit (six lanes, mW)   release 1.0  release 1.1
=====================  ===========  ===========
clock tree, repair     40.32        29.95
window search          34.73        25.07
sample buffer          22.31        6.71
hypothesis selection   19.69        9.78
phase unit             15.49        2.46
interpolator           15.40        9.14
lane sequencer         3.86         3.86
packer, registers,     5.48         5.48
demultiplexer
=====================  ===========  ===========

Release 1.1's figures are those of the sign-off run of the layout of
commit ``c5a6723`` in the working tree (power 152.66 mW), which the clean
checkout of the release rebuilt exactly.

Each fix with its gain, read from the same tables: the SRAM gates saved
25.5 mW at the SRAMs, the CORDIC stage gates 13.0 mW in the phase unit, the
window entry gates 6.3 mW in the interpolator and the history row gates
9.7 mW in the window search (their flops and gates). The clock tree lost
10.4 mW, most of it in the leaves below the stopped banks, although the
balance added 265 delay buffers, nearly all of them after a gate.

What it cost
------------

==============================  ==============  ==============
figure                          release 1.0     release 1.1
==============================  ==============  ==============
synthesized cells               71,758          67,297
clock gates                     6               216
clock delay buffers             52              317
insertion delay at ss           4.359 ns        4.303 ns
skew at ss                      0.345 ns        0.336 ns
worst reset recovery slack      +0.64 ns        +2.21 ns
==============================  ==============  ==============

The recovery slacks are sign-off's, at ss_100C_1v60.

The gated netlist has fewer cells, since a gate takes the place of the load
multiplexers of its bank. The lane gates' leaf trees are smaller, which paid
for the gate level, and the insertion delay came out below release 1.0's.

Layouts that decided
--------------------

The tree took twelve layouts (``runs.csv``, rows ``gating-01`` to
``gating-12``), each judged by its clock tree stage and the clock check:

- All bank gates in one block beside the lane gate, on the lane's branch
  end: the gate pins slowed the lane gate, and the window bank (264 flops
  behind one gate) set the insertion at 4.557 ns. The window got a gate for
  each entry, and the bank gates a feed buffer of their own.
- The reset chain missed recovery by 0.52 ns; the reset trunk cured it.
- Gates at the centre of their registers on a feed tree of the tree builder:
  lanes 0 and 5 reached 5.37 ns, and the idea was dropped.
- Gates of far banks beside their registers, with their feeds on the branch
  end: the feed wires made the lane gates 0.3 ns later. On a hub buffer
  they cost the history rows of lanes 0 and 5 half a nanosecond, which set
  the insertion. Removing the tree builder's root buffer below each bank
  gate made them later still.
- A far branch of their own from the centre, for lanes 0 and 5 only, gave
  insertion 4.450 ns and skew 0.310 ns, and was kept.
- The RTL check of the sign-off then read the gated stage, entry and row
  arrays as memories with a write port for each clock. With each of them
  in registers of its own (``gating-13``) the same flow gave insertion
  4.303 ns and skew 0.336 ns.

Not done
--------

The remaining lane banks that load on a valid (the window search's sort and
scan stages, the interpolator's tap stages) and the write FIFO still run on
their lane or ungated clock, about 1,500 flops. With the goal met by
32.3 mW, they were left as they are.
