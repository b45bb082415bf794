Abort of a payload that has just begun (DR39)
=============================================

A start that waits begins in the cycle in which the payload before it
completes. In the next cycle ``frames_done`` of the lane controller still
holds the completed payload's value, so a beat for the lane that is dropped
in that cycle aborts nothing (*Isar-Demod design review*, DR39). The
interface specification aborts the new payload there. This record gives the
fix in the RTL, the bench runs made on it, and a trial of the same fix in
the base layout with the spare gates. No layout of either revision was
changed.

Fix in the RTL
--------------

The drop term of ``abort_now`` also counts in the cycle after a begin:

.. code-block:: systemverilog

   (drop_now & (~frames_done | payload_begin))

The change is ``tests/cases/fixes/handover.patch``. The bench run
``test=handover`` drops a beat in each cycle from 12 before to 12 after
such a begin, one attempt a cycle. ``make handover`` runs it on the RTL,
which fails the attempt in the cycle after the begin, and on a copy with
the fix, which passes (*Surviving mutants against the RTL*, *The handover
run*). ``make metal-bench`` runs the eleven bench runs of the sign-off
and the handover run on a copy of the sources with the fix. Every run
passed, with the throughput of the base (18.0015 Mb/s in
``test=workload``), and the flush check found no failure in any run (408
payloads checked in the eleven runs).

Trial in the layout
-------------------

In the base layout the drop term enters each lane through input A1 of the
lane controller's ``_0823_`` (``o221ai_1``), which carries ``frames_done``.
A metal-only fix puts a spare ``mux2_2`` in front of that input, with
``frames_done`` on A0, ``payload_begin`` on S and A1 on a low tie, so that
the gate sees ``frames_done`` except in the cycle after a begin. No cell is
added, and each lane needs one of the two multiplexers of a spare cluster.

``make spare-trial`` makes these connections in a session of the final
layout, estimates every net from placement before and after, and reports the
setup slack through each lane's ``_0823_`` and the slew and capacitance
violators at the slow corner. It writes no layout. It also ranks the 14
spare multiplexers by their distance from each lane's gate (lines
``rank``). The spares of the trial are named in the script, one from the
cluster nearest each gate. The clusters lie in the selection strips, and
in lanes 0 to 2 a lane's own cluster lies 746 to 879 um from its abort
gate, so these lanes take a neighbour's cluster or the control region's.
The figures are placement estimates on the SRAMs' typical-only view.

====  =====================  ===========  ==========  ==========  ==================================
lane  spare                  distance to  slack       slack       limits broken after the change
                             the gate     before      after
====  =====================  ===========  ==========  ==========  ==================================
0     ``spare_select_1_12``  655 um       1.977 ns    1.869 ns    slew at ``frames_done`` 1.83 ns
                                                                  (limit 1.50), load 0.14 pF
                                                                  (limit 0.12)
1     ``spare_select_2_12``  393 um       2.261 ns    2.261 ns    none
2     ``spare_control_12``   585 um       2.374 ns    2.369 ns    slew at ``payload_begin`` 1.53 ns,
                                                                  load at its limit of 0.12 pF
3     ``spare_select_3_12``  430 um       2.051 ns    2.051 ns    none
4     ``spare_select_4_13``  419 um       1.856 ns    1.856 ns    none
5     ``spare_select_5_12``  458 um       2.390 ns    2.390 ns    none
====  =====================  ===========  ==========  ==========  ==================================

Setup holds in every lane with more than 1.8 ns. The limit is the drive of
the registers: ``frames_done`` comes from an ``sdfrtp_1``, and the wire to a
spare 655 um away loads it beyond its slew and capacitance limits. Lanes 1,
3, 4 and 5 meet every limit. Lane 2 misses the slew limit by 0.03 ns and
reaches its load limit (both shown as violated), and lane 0 misses the slew
limit by 0.33 ns. No buffered copy of ``frames_done`` exists in lane 0,
and no spare lies nearer.

The same connections were then routed into the base layout by a metal-only
stage and extracted at both corners (*Routed trial of the abort fix through
spare multiplexers*). The routed wires break the limits by more: lane 0
misses the slew limit at ``frames_done`` by 0.65 ns and its load limit by
0.052 pF, lane 2 misses both at both registers, and lane 1 ends exactly on
the load limit of ``frames_done``. Setup and hold of the whole layout stay
as in the base on the layout tool's own extraction, and only the masks
from mcon upwards change. The equivalence checker found the metal netlist
equivalent to the RTL with the fix, with registers matched by behaviour
and both scan inputs held low, but its control against the RTL without
the fix ended without a verdict, so that check has not been seen to fail. Routing the long wires of
lanes 0 and 2 at twice the spacing does not mend them.

So the spare clusters of the base layout cannot carry this fix within the
slew and load limits, and the fix goes into a later revision of all masks,
which can place the gate beside the lane controller.

Not done
--------

- No metal revision was made, and the routed trial has no sign-off.
- The fix was simulated on the RTL in the twelve bench runs above, and on
  the routed trial's netlist at zero delay in the same runs (``make
  metal-gate-bench``, *Routed trial of the abort fix through spare
  multiplexers*). It was not run in sign-off's gate-level simulations or
  through the mutants of the sign-off.
