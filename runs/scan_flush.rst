Scan flush of the clock tree netlist
====================================

``make scan-shift`` takes the netlist of the layout's latest stage, traces
every chain from its ``scan_out`` pin back to its ``scan_in`` pin through
buffers and inverters, and compares the flop count with the stitching
report (``scan_chains.txt``). It then simulates the netlist in Icarus
Verilog with the PDK's cell models and the project's SRAM models, in
shift mode (``scan_en`` and ``scan_mode`` high, both clocks at 25 MHz), and
shifts a random pattern through all 16 chains at once. Each chain's output
must equal its input delayed by exactly its length, and no shorter delay
may match. Flops have a unit delay and the clock tree none, so the tree
cannot cause a race in the simulation.

On the netlist of cts-01 (78,028 instances) every chain passed in
2 minutes::

    chain  0: length 1241, measured 1241, 0 wrong bits of 257: ok
    chain 14: length 1235, measured 1235, 0 wrong bits of 263: ok
    chain 15: length 106, measured 106, 0 wrong bits of 1392: ok
    PASS all 16 chains shift intact

``make scan-shift-selftest`` ties the scan input of the last flop of
chain 3 low in a copy of the netlist and runs the flush on it, which must
fail. It did::

    FAIL chain 3 is broken at net 1'b0 after 1 flops
    chain  3: length 1241, measured None, 133 wrong bits of 257: FAIL

At that stage no routed netlist existed to flush; the routed ones follow
below. Capture and the functional paths of the scan flops are not simulated.

Routed layout
-------------

The routed netlist of the layout at RTL freeze (layout of commit
``8ca8ec9``, 16 chains of 1,052 to 1,053 flops and one of 108 in
``axil_clk``) flushes clean as well::

    chain  0: length 1053, measured 1053, 0 wrong bits of 257: ok
    chain 14: length 1052, measured 1052, 0 wrong bits of 258: ok
    chain 15: length 108, measured 108, 0 wrong bits of 1202: ok
    PASS all 16 chains shift intact

The later commits change the routed repairs only, not the chains. The ECO
layout's own flush (``make eco-scan-shift``) is recorded in
``runs/eco.rst``.

Closed layouts
--------------

The chains of the closed base run as loops from their east-edge ports
(``runs/scan_out_slew.rst``), and the flush now runs in the team's
simulator, which took about 1 s where Icarus took 2 min 46 s on the same
bench (``tools/README.rst``). Both revisions of commit ``0d927c8`` flush
clean through all 16 chains (``make scan-shift``, ``make
eco-scan-shift``); a copy with chain 3 cut fails (``make
scan-shift-selftest``).
