Equivalence of the placed netlist
=================================

The netlist of the last stage of the flow is now proved against the RTL in
CI. At present that stage is detailed placement, so the netlist holds the
scan flops, the 16 stitched chains, the spare cells, and the buffers of
repair. It is written from the placed database with the tap cells left out,
since they have no timing view.

The check runs in functional mode. ``scan_en`` and ``scan_mode`` are held
at 0, and ``scan_out`` is taken off both the reference and a copy of the
netlist, because the chains drive it while the RTL ties it low. Both clocks
are listed. With two clocks the check cannot look for glitches on clocks
and resets, so that rule is off. The stages kept by synthesis guide the
proof. ``tools/README.rst`` describes the job.

Results
-------

The first run passed. To see that the check can fail, a copy of the
netlist was changed in one gate (an ``and2_1`` in the sample buffer of
lane 0 became an ``or2_1``). That copy failed at the chip select of the
lane 0 sample buffer SRAM, which the gate feeds.

==============================  ============  ==========
netlist                         verdict       wall time
==============================  ============  ==========
placed                          equivalent    13 s
placed, one gate changed        different     109 s
==============================  ============  ==========

The run in ``make ci`` took 16 s, on 4 threads.

Unchecked
---------

Glitches on clocks and resets, the transfers between ``clk`` and
``axil_clk``, and the shift and capture behaviour of the chains are not
covered by this proof. The routed netlist has not been checked yet, since
routing is not part of the flow so far. Fill and diode cells will be new
there, and fill is left out of the netlist in the same way as the taps.
