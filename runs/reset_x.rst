Four-state reset run on both revisions
======================================

The reset run (``make reset-x``) starts the RTL in the simulator with every
register unknown, holds both resets for their minimum length, and then
fails on any control output that is unknown at a clock edge, on a read
that returns an unknown bit, and on a payload that does not come out. Until
now it ran on the base alone, and it read only ``ID`` and the status of
lane 0.

Two gaps were found by reading the run against the hysteresis revision:

- ``make signoff`` had no reset run of the ECO revision, although that
  revision adds the three margin flops of ``HYP_CTRL[6:4]``.
- The run could not see a register without a reset whose value only feeds
  a compare. A copy of the ECO RTL with the reset of ``margin`` removed
  passed, because a compare on an unknown value takes the else branch in
  RTL simulation, so the unknown never reached a port.

Fix
---

The run now reads every register of the interface specification after
reset and compares it with its reset value (``LANE_EN``, ``HYP_CTRL``,
``LANE_BUSY``, ``BAD_DEST`` and the three counters of each lane), and reads
the status of each lane, which must be known. The watch window grew from
2,000 to 2,500 core cycles, since the payload now starts after 29 reads
(it ends in cycle 1,557). ``make eco-reset-x`` runs the same bench on the
patched copy of the ECO revision, and ``make signoff`` runs it after the
ECO bench.

=====================================  ==========  ==========
run                                    before      after
=====================================  ==========  ==========
base RTL                               pass        pass
ECO RTL                                not run     pass
ECO RTL, ``margin`` without reset      pass        fail
ECO RTL, ``m_axis_dec_tvalid``         fail        not run
without reset
=====================================  ==========  ==========

The run on the copy without the reset of ``margin`` fails as it must::

    495196 cycle 52 ERROR read of 0x008 returned 0000000000000000000000000xxx0011
    495196 cycle 52 ERROR 0x008 reads 0x000000X3 after reset, not 0x00000003
    RESET X FAIL: 2 errors

The bad copies were made by hand in a scratch folder and are not kept as
cases.

A later reading of the interface specification against the RTL added
two checks to the same run. ``STATUS`` of every lane must read its reset
value 0x00000004, and the readies must be up by the edges that the
specification now gives: ``s_axis_smp_tready`` after the third rising
edge of ``clk`` after the release, and ``AWREADY``, ``WREADY`` and
``ARREADY`` after the fourth rising edge of ``axil_clk``. Both revisions
pass. A copy of the RTL whose reset synchronizers release one cycle later
fails both readiness checks::

    180937 cycle 19 ERROR s_axis_smp_tready is 0 after the third clk edge after release
    219029 cycle 23 ERROR AXI4-Lite ready aw 0 w 0 ar 0 after the fourth axil_clk edge after release
    RESET X FAIL: 2 errors

Not checked
-----------

- The netlist run (``make reset-x-netlist``) was not repeated with the new
  reads.
- A register that no read shows and no output reads, such as a pipeline
  stage behind a compare, can still stay unknown in the RTL run.
