Routed trial of the abort fix through spare multiplexers (DR39)
===============================================================

The metal-only fix of DR39 puts one spare ``mux2_2`` a lane in front of
input A1 of the lane controller's ``_0823_``: A0 on ``frames_done``, S on
``payload_begin`` and A1 on the cluster's low tie (*Abort of a payload that
has just begun*). On placement estimates it broke the slew and load limits
of two register outputs. This trial routed the six connections into the
signed-off base layout with the metal-only stage, extracted the result
at both corners with the layout tool's own extraction, and timed it
against the base on the base's SPEF from the same extraction. No layout of
the flow was changed. Every figure below rests on that extraction, which
reads more capacitance than sign-off's (*Isar-Demod chip integration*,
section *Hand-off views*), and on the SRAMs' typical-only view, so all are
estimates.

Run
---

You rerun the trial with the base's final layout in ``build/flow``:

.. code-block:: sh

   make metal metal-abort-timing
   make metal-equivalence metal-masks metal-gate-bench
   make metal metal-abort-timing METAL_DIR=build/metal_spaced METAL_EDITS=flow/metal_edits_spaced.tcl

The edits are in ``flow/metal_edits.tcl``, one a lane, and the connections
are routed on met1 to met3 with every other net held as it is. The report
of ``make metal-abort-timing`` is ``scripts/abort_timing.tcl``. Each corner
is timed in a session of its own: ss with maximum extraction and ff with
minimum, in functional mode. The stage runs four threads, and eight in the
router. ``make metal`` took 33 s (edit 8 s, route 7 s, splice and checks
5 s, extraction and timing 13 s), the four timing sessions 8 s, synthesis
with the equivalence proof 37 s, and the mask comparison 100 s.

Spares
~~~~~~

Five lanes take the multiplexer of the placement trial. Lane 0 takes
``spare_select_1_13``, 675 um from its gate, in place of
``spare_select_1_12`` (655 um): A1 of ``_12`` has no landing clear of
other nets' wires even once it is on the low tie. The spare query's pin
test also fails both multiplexers of select_4 at A1, but only under the
low tie that the edit puts on that pin, so lane 4 takes
``spare_select_4_13`` by name and the router lands on it without a
violation. In lane 3 the select comes from ``rebuffer1213`` (``buf_2``),
the copy of ``payload_begin`` that stands nearer the spare, as in the
placement trial.

Router
------

The stage changed 30 nets: the two register nets of each lane (in lane 3
``frames_done`` and the copy's net), the low and high ties of six clusters,
and six new nets from the spares to the gates. The 24 old nets kept their
wire, trimmed at the terminals that they lost, and the router joined the
new terminals to it.

::

   changed nets 30: 24 extended, 6 rerouted, 0 left without wire
   cells added 0, removed 0, resized 0, moved 0 (246668 cells, fill and decap included)
   nets rerouted 30 (6 new), held nets changed 0, sections changed: none
   changed nets that leave terminals unjoined: 0
   layers with new wires: li1, mcon, met1, met2, met3, via, via2
   final router violations 0, antenna violations 0

The mask comparison with the base GDS passes: li1 and every placement are
as in the base, and mcon, met1, via, met2, via2 and met3 change. The
equivalence checker gave *Verdict: EQUIVALENT* for the metal netlist
against the RTL with the fix, with registers matched by behaviour rather
than one to one, the RTL free to start in any state and both scan inputs
held low. Its negative control, against the RTL without the fix, ended
without a verdict (see *Not done*), so the check has not been seen to tell
the fix from its absence.

The first two routes left one violation each on a changed net. The router
anchored lane 2's ``frames_done`` on a met1 segment among cell pins
(spacing to ``_0163_``), and lane 5's on a 1.7 um met2 jog (short to
``net4240``). The stage now anchors on met2 or met3 first, then on a
segment of at least 4 um, and the third route was clean.

Results
-------

Setup is given at ss for the worst path through the gate, in the base and
in the metal layout, and for the worst path through the spare, which
enters the gate at A1. Hold is the worst path through A1 at ff. Slew and
load are at the register outputs that now also drive a spare and at the
spare's output, at ss. Every slew and load at ff meets its limit.

====  ======================  ======  =============  =======  =============  ==================  ==================  =============
lane  spare                   dist.   setup, gate    setup,   hold ff (ns)   ``frames_done`` Q   select source       spare X
                                      base / metal   spare    base / metal   slew ns / load pF   slew ns / load pF   slew / load
====  ======================  ======  =============  =======  =============  ==================  ==================  =============
0     ``spare_select_1_13``   675 um  1.664 / 1.326  1.326    0.434 / 1.110  **2.148 / 0.167**   1.342 / 0.185       1.014 / 0.125
1     ``spare_select_2_12``   393 um  2.042 / 2.040  2.513    0.351 / 0.943  1.484 / 0.115       0.944 / 0.129       0.719 / 0.088
2     ``spare_control_12``    585 um  2.104 / 2.098  2.171    0.405 / 1.054  **1.566 / 0.121**   **1.672 / 0.130**   0.916 / 0.113
3     ``spare_select_3_12``   430 um  1.697 / 1.700  2.357    0.439 / 0.991  1.338 / 0.103       0.995 / 0.131       0.698 / 0.085
4     ``spare_select_4_13``   419 um  1.559 / 1.555  2.672    0.361 / 0.837  1.082 / 0.083       1.193 / 0.164       0.682 / 0.083
5     ``spare_select_5_12``   458 um  2.175 / 2.172  2.571    0.400 / 0.937  1.221 / 0.094       1.427 / 0.110       0.711 / 0.087
====  ======================  ======  =============  =======  =============  ==================  ==================  =============

The limits at ss are 1.498 ns and 0.115 pF at a
``sdfrtp_1`` output, 1.500 ns and 0.207 pF at a ``sdfrtp_2``, 0.199 pF at
the ``buf_2`` copy and 0.187 pF at the spare. The select comes from a
``sdfrtp_2`` in lanes 0, 1 and 4, from a ``sdfrtp_1`` in lanes 2 and 5,
and from the ``buf_2`` copy in lane 3.

The routed wires break the limits by more than the estimate did. Lane 0
misses the slew limit by 0.65 ns (estimate 0.33 ns) and the load limit by
0.052 pF, and lane 2 misses them at both registers, ``payload_begin`` by
0.17 ns and 0.014 pF and ``frames_done`` by 0.07 ns and 0.006 pF. The
placement estimate had already put ``payload_begin`` of lane 2 at its load
limit and over its slew limit, but ``frames_done`` within both. Lane 2
misses by 5 to 12% of the limit, which is of the order of the difference
between this extraction and sign-off's, so the verdict that the spares
cannot carry the fix rests on lane 0, which misses its load limit by 45%. Lane 1 ends exactly on the load limit of
``frames_done`` (slack 0.000 pF, slew slack 0.014 ns), and lane 5 leaves
0.005 pF at ``payload_begin``. Lanes 3 and 4 keep at least 0.012 pF.

The new violators at ss are 17 slew and 3 load checks, all on the nets of
lanes 0 and 2. No fanout violator is new (15 in both layouts, at ss and
at ff), and ff has no new violator. Setup and hold of the whole layout are
as in the base on this extraction: 0.055 ns of setup at ss and 0.041 ns of
hold at ff, each corner in a session of its own (sign-off gives the base
+0.186 and +0.042 ns on its own extraction). The stage's own report, with
both corners in one session, gives 0.044 ns of hold at ff for the metal
layout. The slower register outputs take slack from their
other paths, most from ``payload_begin``: its worst path falls from 1.328
to 0.190 ns in lane 2, from 1.543 to 0.230 ns in lane 5 and from 0.776 to
0.269 ns in lane 1.

Wires
~~~~~

Lengths are of the whole routed net, from the database, before and after.

====  ========================  ========================  ==============
lane  ``frames_done``           select source             spare to gate
====  ========================  ========================  ==============
0     97.7 to 816.6 um          117.1 to 870.1 um         678.4 um
1     73.3 to 492.3 um          58.1 to 512.3 um          409.2 um
2     125.2 to 604.9 um         115.6 to 662.9 um         589.8 um
3     103.8 to 488.0 um         112.7 to 566.8 um (copy)  449.5 um
4     104.4 to 374.1 um         167.5 to 655.6 um         451.4 um
5     60.9 to 461.9 um          42.1 to 551.7 um          468.5 um
====  ========================  ========================  ==============

The new wire runs on met2 and met3, with a few um of met1 at its ends.
Each tie net changes by less than 25 um.

Variant for lanes 0 and 2
-------------------------

No spare lies nearer either gate, lane 0 has no buffered copy of either
register, and lane 2's copy of ``payload_begin`` is a ``buf_1`` that
already carries 0.044 of its 0.081 pF. The variant keeps the spares and
routes the four long register nets of lanes 0 and 2 at twice the spacing
on met2 and met3 (``flow/metal_edits_spaced.tcl``), because the SPEF gave
37 to 45% of their wire capacitance as coupling.

====  ==================  ======================  ======================
lane  net                 spaced, slew / load     as routed, slew / load
====  ==================  ======================  ======================
0     ``frames_done``     **2.093 / 0.163**       **2.148 / 0.167**
0     ``payload_begin``   1.419 / 0.196           1.342 / 0.185
2     ``frames_done``     1.492 / **0.115**       **1.566 / 0.121**
2     ``payload_begin``   **1.713 / 0.133**       **1.672 / 0.130**
====  ==================  ======================  ======================

It gains at most 0.074 ns at ``frames_done`` and loses up to 0.077 ns at
``payload_begin``. The spaced wires are 10 to 52 um longer and move partly
onto met1, which takes back most of the coupling saved, so both lanes still
break the limits (14 new violators at ss). The route and the stage's checks
were as clean as in the main run.

Gate-level runs
---------------

``make metal-gate-bench`` runs the bench on the netlists of both layouts in
the four-state simulator at zero delay. The base's final netlist fails the
handover run in the cycle after the begin, exactly as the RTL does, and the
metal netlist passes the handover run and the eleven bench runs of the
sign-off (18.0015 Mb/s in ``test=workload``). So the routed netlist carries
the fix::

    == base netlist, handover run, which must fail in the cycle after the begin
    handover on build/metal/gate/base/layout.v: FAIL (simulator status 0), 10 s, see build/metal/gate/base/handover.log
    1175224000 cycle 123409 ERROR lane 0 packet 27 byte 0: 0x78 last 0 user 0, expected 0x00 last 1 user 1
    == metal netlist, every run
    workload on build/metal/layout.v: pass, 9 s
    ...
    handover on build/metal/layout.v: pass, 7 s
    metal gate bench passed: the base netlist fails the handover run in the cycle after the begin, and the metal netlist passes every run

The target took 93 s. The runs carry no delays, so they say nothing of the
timing of the long wires.

Not done
--------

- The negative control of the equivalence, the metal netlist against the
  RTL without the fix, ended inconclusive after 770 s (no register
  matching) rather than with a counterexample. The gate-level runs below
  show the difference instead.
- No sign-off of the revision, timed gate-level simulation or scan check
  was run. The revision has no sign-off file of its own.
- The SRAMs are timed on their typical view at both corners, as in the
  flow.
