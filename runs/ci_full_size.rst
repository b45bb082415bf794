CI at full size
===============

``make ci`` was run from a clean export of the repository with the new
configuration, on 4 cores, with the flow ending at detailed placement
(place-07). It passed in 7 minutes 6 seconds.

=======================  =====  ============================================
step                     time   result
=======================  =====  ============================================
``ci-signoff``           315 s  lock, design, bench 13 of 13, mutants passed
``flow``                 28 s   synthesis to detailed placement
``early``                57 s   SIGNOFF PARTIAL, 5 checks passed
``check-flow``           3 s    11 passed, 0 failed
``equivalence``          16 s   equivalent
``check``                7 s    322 passed, 0 failed, 1 open
``check-selftest``       0 s    failed as it must, 34 faults
``check-flow-selftest``  0 s    failed as it must, 9 faults
=======================  =====  ============================================

The mutants take most of the time. Four survivors were noted, none of
them over the bars, among them the reset bypass mux of
``u_rst_axil`` and the enable of the lane 5 clock gate. Coverage is not
part of CI until RTL freeze, and the routing stages add their run time
once they join the flow.

The open item at that point was the longest scan chain, 1,241 flops
against the target of 1,100. The chains were later balanced by the stitch
script, and those of release 1.1 hold at most 1,053 flops::

    open  longest chain 1241 flops, target 1100 [floorplan/scan_chain_length: ...]

The placement is the same as in place-06 (the placed DEF is identical),
but setup slack in functional mode now reads 0.175 ns against 0.077 ns
there. The figure of place-06 came from an older timing report, and the
present report gives 0.175 ns on both databases.

Unchecked
---------

At this point the stages after detailed placement were not run to the
end. With the
draft clock tree script in place, ``make flow`` ran it from the placed
database and stopped with an error in that script, so CI fails as soon as
such a draft joins the repository. Slack after the tree is taken at the
slow corner only, and hold at the fast corner is left to the routing
stages' own reports and to sign-off.
