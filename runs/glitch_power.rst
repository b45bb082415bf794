Glitch power at the sustained workload
======================================

Sign-off's power check gives 152.66 mW at the sustained workload against a
goal of at most 185.0 mW (``runs/power.rst``). Its activity comes from a
run of the routed netlist without cell delays, so spurious transitions in
the combinational logic are not counted. This run measures them in a
window of the same workload: the final netlist is simulated once without
delays and once with the cell and wire delays of the typical corner, and
both activities go into the same power run. The difference is the glitch
power of the window.

Method
------

``make glitch-power`` runs ``scripts/glitch_power.sh``, which takes the
final layout of ``GLITCH_LAYOUT`` (by default ``build/flow``, which the
flow builds first) and writes to ``build/glitch``:

#. OpenROAD reads the final DEF, extracts the wires with the kit's nominal
   rules as sign-off does for its typical corner, and writes the SPEF, the
   netlist without taps and fill, and the SDF at ``tt_025C_1v80`` with its
   typical column. On the base layout of release 1.1 the SPEF holds the
   same wires as the typical SPEF of sign-off's last run on that layout,
   with some coupling capacitances listed in another order.
#. The simulator runs ``+test=workload`` on that netlist up to the end of
   the window, once with the zero-delay cell models and once with the
   timed models and the SDF (``tools/README.rst``, section *Workload
   window*), and writes the toggles and high time of every net of the
   block in the window as SAIF. The zero-delay flops have a unit delay, so
   that every flop changes at the same time after the edge and the
   combinational logic settles within one time step.
#. ``scripts/glitch_activity.py`` turns each SAIF file into toggles a
   second and duty for each net, and ``scripts/glitch_power.tcl`` sets
   them on every pin of the net, as sign-off annotates its pins, and
   writes the power of each instance at the typical corner with the
   extracted wires and the drivers and loads of the functional
   constraints. Every one of the 300,765 pins gets its activity from the
   window.
#. ``scripts/glitch_compare.py`` sums both tables by part and unit, with
   the parts of ``scripts/power_breakdown.py``.

The window runs from 30.0 to 50.0 us (2,100 core cycles). From 30 us on
every lane takes samples at the full rate and delivers decisions: in the
window each lane took 80 sample beats (four a symbol, one symbol in 105
cycles) and delivered 7 or 8 bytes in both runs, and the bench reported no
error in either.

Results
-------

=====================  ==========  ==========  ==========  ==========
part (mW)              sign-off    zero delay  timed       glitches
=====================  ==========  ==========  ==========  ==========
flip-flops             46.27       47.28       47.71       +0.43
clock buffers          28.23       28.74       28.76       +0.02
clock gates            0.81        0.82        0.82        0.00
other logic            14.05       14.50       19.51       +5.00
SRAMs, by their views  3.30        3.44        3.44        0.00
SRAMs, 5 mW each       60.00       60.00       60.00
total                  152.66      154.79      160.24      +5.46
=====================  ==========  ==========  ==========  ==========

The glitch power of the window is 5.46 mW (2.79 mW internal, 2.66 mW
switching). The nets toggled 26,311,950 times in the timed run against
20,389,921 without delays (29% more). Most of it lies in the datapaths of
the lanes, with full adders and XOR gates first among the cells:

===========================  ============
unit, six lanes              glitch (mW)
===========================  ============
window search                +3.20
interpolator                 +1.54
phase unit                   +0.32
clock tree, outside units    +0.15
hypothesis selection         +0.14
all others                   +0.11
===========================  ============

The flip-flops' share is the internal power of their data pins behind the
glitching logic. The clock tree and the gates see no glitch: each of the
3,056 clock nets toggled exactly as often in both runs.

The zero-delay window draws 2.13 mW (1.4%) more than sign-off's figure.
Sign-off averages the whole workload run of 1.36 ms, with the first 30 us
before the lanes deliver decisions, the gaps between packets and the drain
of 2,497 cycles at its end, while every lane is busy throughout the window.
The flip-flops lie 1.0 mW above sign-off's and the other parts within
0.6 mW.

If the whole workload glitches as the window does, the glitch power takes
5.5 mW of the 32.3 mW margin to the goal, about a sixth. The figure with
glitches would be about 158.1 mW, which leaves 26.9 mW of margin.

What the annotation covers
--------------------------

The simulator matched every one of the 76,737 cells of the SDF:

========================  ==========  ==========
item of the SDF           in the SDF  applied
========================  ==========  ==========
cells                     76,737      76,737
cell paths (IOPATH)       197,689     197,689
wires (INTERCONNECT)      220,111     220,039
timing checks             231,802     231,802
========================  ==========  ==========

It left out the following:

- The 72 wires from a cell to an output port, which have no load inside
  the block.
- 1,872 empty delay values, the rising entries of the flops' reset-to-Q
  paths, since a reset only clears Q.
- The read timing of the SRAMs. The SDF's 768 clock-to-data paths of the
  twelve macros are applied at their pins, but the project's SRAM models
  keep their own timing (data 3 ns after the falling edge). In a test of
  one model the SDF path changed no output time.
- Pulses narrower than the delay of the cell that they enter, since path
  delays act as inertial delays. Partial swings of such pulses are not
  counted.

Icarus could not annotate this SDF, since it splits the escaped names of
the flat netlist at their dots (``tools/README.rst``).

Timing checks are only reported. The timed run reported two, both at the
reset release long before the window: removal, by 36 ps, on the two flops
of ``u_rst_axil_core``, which synchronizes ``axil_rst_n`` to ``clk``. The
release reached them at 149.834 ns, 0.29 ns from the clock edge at
150.124 ns, and a release close to the clock is what the synchronizer is
there to absorb::

    149834  isar_demod_tb.dut.u_rst_axil_core.first_n$_DFF_PN0_   sdfrtp_1  $removal  ... 326  36
    149834  isar_demod_tb.dut.u_rst_axil_core.second_n$_DFF_PN0_  sdfrtp_1  $removal  ... 326  36

The simulator does not run an SDF with a random two-state start, so both
runs are four-state, unlike sign-off's. The SRAM models drive unknown read
data from 1 ns after a rising edge until the data is read, and the
activity counts no transition into or out of an unknown value. Such
intervals touch 3,727 nets in the zero-delay run and 3,959 in the timed
one. 464 of them are unknown for the whole window: the read data of the
SRAMs' unused second port (384) and the spare registers of the AXI4-Lite
skid buffers with their buffers (80), which nothing loads. The SRAM read
paths are therefore undercounted in both runs alike. 71 nets of the
hypothesis selection behind them toggled less in the timed run (2,037
toggles in all).

Checks of the script
--------------------

The script was seen to fail on each kind of bad input:

===================================  ================================================================
input                                outcome
===================================  ================================================================
no final DEF                         ``glitch power FAILED: missing or empty input``
(``GLITCH_LAYOUT`` of no folder)     ``.../no_such_flow/final.def``
SDF without its typical column       ``SDF paths applied 197689 of 197689, [...] delay values left``
(``GLITCH_SDF``, window of 1 us)     ``empty 1066683``, then ``FAIL ... is not annotated`` and
                                     ``glitch power FAILED: the timed run failed``
empty activity file                  ``glitch power FAILED: the zero run wrote no activity``
activity file with no net            ``FAIL .../zero/activity.saif: 0 nets and 0 toggles under``
                                     ``isar_demod_tb/dut`` and ``glitch power FAILED: no activity``
                                     ``of the zero run``
===================================  ================================================================

The last two runs gave ``GLITCH_SIMULATOR`` a stand-in that wrote such a
file and a log of six busy lanes.

Limits
------

The figure is an estimate. It rests on the SRAMs' typical-only view, like
sign-off's power, on one window of 20 us of one workload at one seed, and
on the typical corner alone. The last whole run from the committed files
took 3 min 14 s, 44 s of it in the timed simulation. An earlier run took
9 min 39 s, 412 s of it in the timed simulation, and gave the same
tables.

Release 1.3
-----------

``make glitch-power`` ran on the base layout of release 1.3 in the clean
checkout of commit ``c033e9d``, after its ``make signoff``, in 4 min 34 s.
The window is the same (30.0 to 50.0 us); each lane took 80 sample beats
and delivered 7 or 8 bytes in both runs. The simulator matched all 86,420
cells and the twelve macros of the SDF and applied 224,030 of 224,030 cell
paths and 248,364 of 248,436 wires. The timed run reported five timing
checks, all removal at the reset release at 149.844 ns, long before the
window, on the flops of the reset synchronizers ``u_rst_core_sync``,
``u_rst_core`` and ``u_rst_axil_core``, whose purpose is to absorb a
release near the clock. Every one of the 338,948 pins got its activity
from the window; 3,136 nets in the zero-delay run and 3,344 in the timed
one were unknown for part of it, 472 for all of it.

=====================  ==========  ==========  ==========  ==========
part (mW)              sign-off    zero delay  timed       glitches
=====================  ==========  ==========  ==========  ==========
flip-flops                         53.88       54.30       +0.42
clock buffers                      31.75       31.77       +0.02
clock gates                        0.81        0.81        0.00
other logic                        15.66       20.64       +4.99
SRAMs, by their views              3.44        3.44        0.00
SRAMs, 5 mW each                   60.00       60.00
total                  162.96      165.54      170.97      +5.43
=====================  ==========  ==========  ==========  ==========

The sign-off column gives only the total of the base sign-off of
``c033e9d``; its parts were not broken down for this release. The glitch
power of the window is 5.43 mW, almost all of it in the lanes' window
searches (+3.19 mW), interpolators (+1.46 mW), phase units (+0.30 mW) and
selections (+0.21 mW). If the whole workload glitches as the window does,
the figure with glitches would be about 168.4 mW, which leaves 16.6 mW of
margin to the goal of 185.0 mW. Like sign-off's power, it is an estimate
on the SRAMs' typical-only view.

Second layout of release 1.3
----------------------------

``make glitch-power`` ran on the base layout of the selection by metric and
magnitude in a working copy of commit ``801f856`` whose DEF is that of the
clean sign-off run of the same commit (the same SHA-256), in 5 min 4 s. The
window is the same (30.0 to 50.0 us); each lane took 80 sample beats and
delivered 7 or 8 bytes in both runs. The simulator matched all 81,512 cells
and the twelve macros of the SDF and applied 210,783 of 210,783 cell paths
and 236,197 of 236,269 wires. The timed run reported six timing checks, all
removal at the reset release near 149.84 ns, long before the window, on
the flops of the reset synchronizers ``u_rst_core_sync``, ``u_rst_core``
and ``u_rst_axil_core``. Every one of the 321,760 pins got its activity
from the window.

=====================  ==========  ==========  ==========  ==========
part (mW)              sign-off    zero delay  timed       glitches
=====================  ==========  ==========  ==========  ==========
flip-flops                         52.10       52.53       +0.43
clock buffers                      30.15       30.19       +0.04
clock gates                        0.82        0.82        0.00
other logic                        15.43       20.40       +4.97
SRAMs, by their views              3.44        3.44        0.00
SRAMs, 5 mW each                   60.00       60.00
total                  159.57      161.94      167.37      +5.43
=====================  ==========  ==========  ==========  ==========

The sign-off column gives only the total of the base sign-off of
``801f856``. The glitch power of the window is 5.43 mW, almost all of it in
the lanes' window searches (+3.23 mW), interpolators (+1.56 mW) and phase
units (+0.31 mW). If the whole workload glitches as the window does, the
figure with glitches would be about 165.0 mW, which leaves 20.0 mW of
margin to the goal of 185.0 mW. Like sign-off's power, it is an estimate on
the SRAMs' typical-only view.
