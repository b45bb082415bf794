Slew: the long scan output wire
===============================

signoff-02 found two pins over the 1.5 ns slew limit, in both modes::

    fail slew/func/ss_100C_1v60: 2 pins over; worst antload81/A 1.86 ns
    (at most 1.5), _356_/A 1.859 ns (at most 1.5)

Cause
-----

Both pins hung on one net: a ``clkbuf_16`` at x = 2078 um drove 2.3 mm of
wire to the scan output buffer ``_356_`` at the east edge, and antenna
repair had hung a load gate (``inv_16``) on it. The chains were cut from
one snake of 60 um columns running west to east, so chain 7 ended in the
band centre while every scan port sits on the east edge. The flow's
extraction used one typical rule file, and its routed repair did not see
the slew at the slow corner.

Fix
---

- Each chain now runs as a loop from its ports: west through the upper
  half of its flops and back east through the lower half. Its first and
  last flops stand at the chain's east end.
- Repeaters (``buf_4``) go on the wires between the scan ports and the
  chains' ends, one per 800 um, each wire at its own height so that they
  don't share rows. Only these 32 wires get them: a wire-length limit on
  every net had slowed the reset tree by 3.76 ns in an earlier trial.
- The routed repairs see the slow corner's slew on wires extracted with
  the kit's maximum rules.

Results
-------

``build/flow/scan_chains.txt`` gives for each chain the distance from its
scan input to its first flop, from its last flop to its scan output, and
the least distance of any of its flops to that output. The ends lie
within 40 to 370 um of the nearest flop: the loop ends where its last
column ends, not at the nearest flop itself. 77 repeaters carry the
wires.

=========================  =================================  ==================
run                        slew over 1.5 ns, either mode      worst port wire
=========================  =================================  ==================
signoff-02 (``b9ffb06``)   2 pins, 1.86 ns                    2.3 mm, 1 buffer
closed base (``0d927c8``)  none                               4.2 mm, 5 repeaters
=========================  =================================  ==================

The whole sign-off of the closed base (signoff-03, commit ``0d927c8``)
found no pin over its slew, capacitance or fanout limit in either mode::

    PASS  electrical   19 of 19 items passed, 490 s
