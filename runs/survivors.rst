Surviving mutants against the RTL
=================================

Seven mutants of the sign-off's draw survived the design's own bench in the
release run of release 1.1, two of them in the full draw and five in the
control draw. This record gives, for each, the reason read from the RTL why
no port of the block can show it, the simulations that back that reason,
and the proofs that were tried. **By these reasons no bench run can kill
six of the seven.** The reason for 95 misses one cycle, in which a
simulation of the lane shows the mutant at the lane's ports (*Not proved
with the open tools*), so a bench run aimed at that cycle could kill it.
No run was added. All seven stay survivors of the sign-off's draw, within
its bars (28 of 30 and 15 of 20 caught, against 26 and 14). Five of them
are proved to change no output: 27 at its unit by the equivalence
checker, and 26, 99, 101 and 102 at the lane by the open formal tools
(*Proofs with the open tools*).

The mutants
-----------

The numbers are those of the release run of the base revision. Release
1.0's mutant 25 is drawn again as 26, and 95 to 102 keep their numbers.

======  =====================  ============================================
mutant  instance               change
======  =====================  ============================================
26      lane 3, ``u_ctrl``     bit 1 of ``releases_due`` stuck at 0 in
                               ``settled``
27      lane 1, ``u_phase``    bit 10 of ``y`` of CORDIC step 7 inverted in
                               the compare ``y[step] >= 0`` that steers
                               ``x_next``
95      lane 0, ``u_ctrl``     ``accept`` stuck at 1 in ``end_now``
99      lane 2, ``u_search``   ``result_code`` loads in every cycle, not
                               only with ``g3_valid``
101     lane 0, ``u_select``   ``rmw_leak`` loads in every cycle, not only
                               with ``rmw_read``
102     lane 3, ``u_ctrl``     ``clear`` has no reset
106     lane 4, ``u_interp``   ``restart`` left out of ``iq_valid``
======  =====================  ============================================

The sign-off mutates one instance. The patches in ``tests/cases/mutants``
change the module, so every instance carries the mutant there.

Why no port shows them
----------------------

Cycles are counted as in the design specification, section *Lane
schedule*: slot h of a frame starts in cycle T = 13h, its decision is ready
in T + 50 (``g3_valid`` in T + 49), and its metric is read in T + 51 and
written in T + 55. Slot starts are never closer than 13 cycles.

**26.** ``releases_due`` counts the deciding frames and flush steps whose
releases are still due. It rises when one starts and falls with
``release_done`` in cycle 153 of it, which is cycle 48 of the next frame or
step when they run back to back. It is 2 only from the start of a frame or
flush step that follows another at once until that cycle. ``settled`` is
read by ``frame_due`` and ``stop_now`` alone, and both are gated with
``between``, which is high only in cycle 104 of a frame or step or while
none runs. In those cycles ``releases_due`` is at most 1. Release 1.0's
reason named frames only. Flush steps raise the count in the same way.

**27.** ``y[7]`` is a signed 14-bit value, and ``y[7] >= 0`` depends on its
sign bit (bit 13) alone. Inverting bit 10 leaves the compare unchanged for
every value. This is the one survivor that is proved (see *Proofs*).

**95.** ``end_now`` differs only in a cycle where the lane's data holds an
end flag and ``accept`` is low. The input demultiplexer loads a lane's data
only with a beat for that lane and never resets it, so the flag is that of
the lane's latest beat, and either that beat is dropped in this cycle or it
came earlier:

- A dropped beat aborts a payload whose frames are still running (an abort
  takes priority over the end), and a payload whose frames are done has
  seen its end already, since ``stop_now`` needs ``end_seen``. A drop also
  breaks a waiting start, whose payload then gives only its end entry, so
  its end is never used. A lane with neither ignores the flag.
- A beat that came earlier had its end flag recorded or ignored when it
  came, and the lane cannot reach a state that would record it without a
  new beat. A payload begins either from a new start beat, which replaces
  the held data, or from a waiting start, and an end flag on a beat after
  that start is the waiting payload's own end, which ``wait_end_seen``
  holds already.

Release 1.0's reason said that a dropped sample aborts the payload anyway,
which is true only until its frames are done.

The first case misses the cycle after a begin that comes in the cycle of a
completion. ``frames_done`` still holds the completed payload's value
there, because the begin's restart clears it only at the next edge. A drop
in that cycle therefore aborts nothing, in the original as in the mutant,
and the mutant takes the dropped beat's end flag as the new payload's end.
The lane simulation in *Not proved with the open tools* reaches this cycle.

**99.** ``result_code`` is read only when the metric word is written, by
the port data register in cycle T + 54. The mutant's value there is
``code`` of cycle T + 53 instead of T + 49. ``code`` is formed from
``g3_offset``, ``m_grid``, ``g1_moved`` and ``mode``. The next slot's
candidate stream ends in cycle T + 53 at the earliest and loads ``m_grid``
at that edge, so the new ``m_grid`` is seen from T + 54 on, one cycle after
the mutant's read. ``g1_moved`` changes from T + 60 and ``g3_offset`` from
T + 62. ``mode`` changes only where a payload begins, and the restart that
comes with it clears the read-modify-write. Release 1.0's reason said that
the sources change 13 cycles later. For ``m_grid`` the margin is one cycle,
which holds because slot starts are never closer than 13 cycles.

**101.** ``rmw_leak`` is read only in cycle T + 53, where the leak is
applied. The mutant's value there is ``leak_tag[result_hyp]`` of T + 52
instead of T + 51. ``result_hyp`` holds from T + 50 to T + 62, and
``leak_tag[h]`` is written only when slot h starts again in the next frame,
at least 105 cycles after T. A restart clears the read-modify-write.

**102.** Without its reset, ``clear`` still loads ``complete_now |
abort_now`` at every edge of ``clk``, and both are 0 while the lane's reset
holds ``payload_active`` low. So ``clear``, and ``restart`` with it, can
differ only from the fall of the lane's reset to the next edge. Every
register with a restart term is then held by the same reset, and the
registers without a reset load only on conditions that the reset holds low
(``slot_start``, ``ring_read``, the valid chains).

**106.** Without ``~restart``, ``iq_valid`` rises in the cycle after a
restart that falls in cycle T + 10 of a slot, when the last tap product is
valid. That extra pulse enters the phase unit as a slot of hypothesis 0.
``restart`` is ``clear | payload_begin``, and three cases are possible:

- A start flag before the end flag aborts the payload, and the waiting
  start begins one cycle after the clear. That begin's restart clears the
  phase unit's valid chain before the pulse can enter it. The end entry is
  never held here, because a frame starts only with credits for its
  releases and one end entry.
- A begin and a clear in the same cycle come only when a payload completes
  while a start waits or arrives. The last release of a payload comes in a
  flush step, which runs no slots, because every deciding frame leaves at
  least one decided index unreleased. So no tap product is in flight.
- A clear alone, from a disable or a drop, leaves the lane idle. The pulse
  then runs through the idle lane's pipeline: it leaves ``next_hyp`` at 1,
  writes the history row of hypothesis 0 and, with the old fill count, a
  metric word of hypothesis 0 at the old frame index. The next payload's
  begin clears ``next_hyp``, the fill count, the valid bits and every valid
  chain, and a payload reads only metric words that it has written itself
  (``hyp_valid`` masks the others), so nothing reaches a port.

A lane restart followed by an exact packet therefore cannot kill it. The
``lanes`` run already disables lane 2 in a payload and checks its next
packet exactly, and the experiment below reaches the third case without a
failure.

Simulation
----------

Each mutant was applied to its own instance alone in a copy of the RTL
under ``build/`` (the copy compares the instance's path), and the ten runs
were made with ``tools/run_bench.sh verilator``. Probes in the copy
counted the cycles in which the mutant's condition arose. Every run passed
for every mutant.

======  ===============================================  ===================
mutant  probe, over the ten runs                          runs
======  ===============================================  ===================
26      a frame or stop decision with ``releases_due``   all pass
        at 2 or more: never
27      none                                             all pass
95      32,843 dropped beats with an end flag, and       all pass
        no cycle in which the mutant would change
        ``end_seen``, ``wait_end_seen`` or a begun
        payload's end
99      ``m_grid`` new from T + 54 (22,392 slots) or     all pass
        T + 55 (4,062), in four runs
101     none                                             all pass
102     ``clear`` high as the reset falls: never         all pass
106     restart in T + 10 in lane 4: never. With the     all pass
        mutant in every lane: 3 times in ``mixed``,
        each a start flag before an end flag
======  ===============================================  ===================

The module-wide patches of 27 and 106 also pass all ten runs, and their
controls fail all ten.

Mutant 106 was also run, in every lane, on a case made for the purpose and
not kept: 480 payloads, in which every lane was disabled or made to drop a
sample in the middle of a payload 240 times in all, at varied cycles, and
each abort was followed by a payload checked exactly with its ``STATUS``.
The mutant fired 4 times (3 disables, 1 drop). Each time the idle lane ran
the extra slot to its end, the next payload began with ``next_hyp`` at 1,
its begin cleared it, and its packet was exact. The run passed. The case
was not kept as a bench run, because it cannot fail on this mutant, and the
bench has room for one more run only before the ECO revision reaches the
sign-off's limit of twelve.

The sign-off's own check on the base revision, with the bench that closes
each case file with a count line, lists the same seven survivors::

    signoff run signoff/isar_demod.toml --only bench,mutants -j 4 --out build/so_mutants

    PASS  bench        14 of 14 items passed, 47 s
    PASS  mutants      2 of 2 items passed, 813 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: 75.0% by the design's own bench alone, which is what binds at a release

Proofs
------

``make survivors`` proves each patch at the module that the ``SURVIVORS``
list of the Makefile names, and fails, listing the mutants not proved,
unless every proof passes. ``make survivors-selftest`` runs the control
patches and fails unless each is found to differ. The Tools guide, section
"Surviving mutants", describes the two jobs of each proof. In short, the
mutant is synthesized with every register kept, its netlist is proved
against the mutated RTL, and the same netlist is then compared with the
unmodified RTL in mode ``reset``: the run starts in reset, the resets are
free after that, the registers are free, and ``scan_en`` and ``scan_mode``
are held at 0. The SRAMs are boxes whose pins count as outputs. Only a
proof passes. An answer of no result within the budget fails like a
difference does.

Each mutant shows at the ports of its own unit, where the unit's inputs
are free, except 27, which is therefore proved at ``isar_phase``. 26, 99,
101, 102 and 106 are compared at ``isar_lane``. Mutant 95 shows at the lane
too, since the lane's data is free in cycles without a beat, so its proof
needs ``isar_demod``. Release 1.0's runs of 26 (as 25), 95, 99, 101 and
102 were made on the frozen RTL (commit ``b7680ef``) with 4 threads a job.
Every proof was then made again on the RTL of release 1.1, with a budget of
900 s and 4 threads a job (``make survivors`` at commit ``696ed45``, 52
minutes for the five older mutants).

======  ==============  ===============  ===============  ==========================
mutant  module          release 1.0      release 1.1      verdict
                        budget, time     budget, time
======  ==============  ===============  ===============  ==========================
26      ``isar_lane``   1500 s, 1027 s   900 s, 697 s     no answer in either
27      ``isar_phase``                   900 s, 2 s       **proved**
95      ``isar_demod``  1200 s, 877 s    900 s, 665 s     no answer in either
99      ``isar_lane``   600 s, 450 s     900 s, 465 s     no answer in either; 1.1:
                                                          no proof and no difference
101     ``isar_lane``   600 s, 547 s     900 s, 489 s     no answer in either; 1.1:
                                                          no proof and no difference
102     ``isar_lane``   1500 s, 1032 s   900 s, 738 s     no answer in either
106     ``isar_lane``                    900 s, 27 s      different: SRAM pin
                                                          ``csb0`` of the hypothesis
                                                          SRAM, frame 1215
======  ==============  ===============  ===============  ==========================

The three proofs that had come closest to their budget were made once more
with a budget of 3,600 s and 4 threads a job, by ``tools/prove_mutant.sh``
on the RTL of commit ``fdc8cd5``. None gave an answer: 26 after 1,225 s,
95 after 1,764 s and 102 after 2,907 s, each with no relation found. The
checker suggested that 26 might hold if the registers that no reset sets
were chosen after the reset. Its job was run twice more by hand, with a
budget of 1,800 s and 3 threads, once with those registers chosen after
the reset and once with them powering up alike in both designs. Both
ended without an answer (1,117 s and 938 s). These two variants are not
kept as a target, and a proof under either would have said less than the
proof that ``make survivors`` asks for.

The difference of 106 is real and expected. The extra slot in an idle lane
reads and writes a metric word, so the SRAM's pins differ, while the lane's
decision outputs stayed undecided (the search ran out on 9,968 compare
points, among them ``dec_valid``, ``dec_code`` and ``busy``). No module
that holds the SRAM can prove 106 this way, so ``make survivors`` will
always list it. The checker's trace toggles the lane's enable several
times, which matches the third case above.

The lane proofs of release 1.0 end alike, as in this excerpt of mutant
102::

    diagnosis: points that differ, with registers paired by name or behaviour (1): _2167_[0]:clear
    diagnosis: no trace: runs made paired registers differ, but no port showed it; 256 registers of the golden stayed unknown
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 628 s;
    no-proof no relation between the registers was found

The checker proves by an inductive relation between the registers of the
two designs. The mutated registers really differ from their partners in
reachable states (``clear`` in reset, ``result_code`` and ``rmw_leak``
between their loads, ``settled`` in cycles 0 to 48 of a frame), and the
proof needs a relation that says when that difference is not read. The
search did not find one. It can be given such a relation as hints, but
that was not done.

Controls
--------

The same jobs were run on the control patches at the same modules. Each
must fail with a difference.

============  ========================================  ===========  ========================
control of    change                                    verdict      first difference
============  ========================================  ===========  ========================
26            bit 0 of ``releases_due`` stuck at 0 in   different,   ``busy``, frame 5254
              ``settled``                               74 s
27            sign bit of ``y`` of step 7 inverted in   different,   ``phase[0]``, frame 32
              the compare                               2 s
95            ``end_flag`` stuck at 1 in ``end_now``    different,   ``busy``, frame 50
              (at ``isar_lane``)                        13 s
95            the same, at ``isar_demod``               no answer,   none
                                                        900 s
99            ``g3_valid`` stuck at 1 for               different,   SRAM pin ``addr0[5]``,
              ``result_hyp``                            22 s         frame 1126
101           bit 0 of ``result_hyp`` stuck at 0 in     different,   SRAM pin ``din0[17]``,
              ``rmw_leak``'s lookup                     45 s         frame 1548
102           ``clear`` stuck at 0                      different,   SRAM pin ``addr0[2]``,
                                                        11 s         frame 75
106           ``product_last`` left out of              different,   SRAM pin ``csb0``,
              ``iq_valid``                              23 s         frame 868
============  ========================================  ===========  ========================

The block job is no check until it fails on a control: it found no
difference in the control of mutant 95 within 900 s, since a lane there has
to be enabled through AXI4-Lite first.

To repeat the runs of this record on the two new mutants, use::

    make survivors SURVIVORS="27:isar_phase 106:isar_lane" SURVIVORS_DIR=build/survivors_new
    make survivors-selftest SURVIVORS="27:isar_phase 106:isar_lane" SURVIVORS_DIR=build/survivors_new

Not proved
----------

- 26, 95, 99, 101 and 102: the proofs ended without an answer, on the RTL
  of release 1.0 and again on that of release 1.1, where the patches apply
  at a few lines' offset. The block job of 95 does not fail on its
  control.
- 106 cannot be proved at a module that holds the hypothesis SRAM, since
  it does change that SRAM's pins in an idle lane. Its reason rests on the
  reading above and on simulation.
- The sign-off mutates one instance, the patches every instance. At the
  lane the two are the same claim. At the block they are not.

Proofs with the open tools
--------------------------

Since the equivalence checker gave no answer on five of the mutants, the
open formal tools stand in for that step. ``make survivor-proofs`` proves
each mutant of the ``SURVIVOR_PROOFS`` list of the Makefile with SBY and
fails, listing the mutants not proved, unless every proof passes.
``make survivor-proofs-selftest`` runs the same job on each control patch
and fails unless each is found to differ. Both call
``scripts/prove_survivor.py``, which works in
``build/survivor_proofs/NUMBER`` as follows:

#. It copies the RTL twice and applies the patch to one copy (``gate``).
   The other copy (``gold``) stays as it is. A base patch given with
   ``--base`` is applied to both copies first.
#. Yosys reads each copy with ``read_slang``, flattens it at the module
   and maps the memories to registers. The clock gates come from a model
   of the gating cell (``tests/formal/cells.sv``) whose latch is open while
   the clock is low. ``formalff -declockgate`` then turns each register on
   a gated clock into a register on ``clk`` whose enable is the gate's
   enable in that cycle, which is exactly when the gated clock rises, and
   the latch is made transparent (``tests/formal/transparent_latch.v``).
#. The SRAM macros stay boxes. Their input pins become outputs of the copy,
   and their read data becomes an input that both copies share. Every
   register becomes an output too.
#. ``miter.sv`` drives both copies from the same inputs and asserts that
   every output, every SRAM input pin (``csb0``, ``web0``, ``wmask0``,
   ``addr0``, ``din0``, and the constant ``csb1`` and ``addr1``) and every
   register agrees in every cycle. The only registers left out are those
   that the mutant's property file lists. The macros' clock pins are not
   compared, since their gates' enables (``csb`` and the lane's
   ``gate_enable``) are. The file's helper properties follow, with
   ``gold.`` and ``gate.`` naming a signal of either copy.
#. SBY runs the tasks below with a budget of 1,800 s each, and the script
   exits 0 only if every task passes.

The miter holds these assumptions and no others:

====================  ==================================================
signal or state       assumption
====================  ==================================================
``rst_n``             asserted in the first cycle, free after it
``scan_en``           0 in every cycle
other inputs          free in every cycle, the same in both copies
SRAM read data        free in every cycle, the same in both copies
registers             free at the start, equal in both copies, except
                      those that a property file lists as free at the
                      start
====================  ==================================================

A property file can add assumptions of its own, as ``95_fixed.sv`` does
(*Mutant 95 with the fix of DR39*).

A fact about the original design that a proof needs is written in the
property file as an assertion labelled ``invariant_``. The task
``invariants`` proves these facts with ``abc pdr``. It removes every other
assertion and the assumptions of equal start values, so only the ``gold``
copy is left. To keep the datapath out of the search, the signals that
decide only when frames start and when a payload completes are cut there
into free inputs: ``more_sure``, ``over_sure``, ``steps_left``,
``complete_now`` and ``credits`` of ``u_ctrl``, and the lane's
``samples_ready``. A free signal allows every behaviour of the real one
and more, so an invariant proved with the cuts holds in the design. The
task ``equal`` then proves the comparisons and the remaining helper
assertions by k-induction with ``smtbmc z3``, with the invariants as
assumptions. This is sound because the first task proves them in every
reachable state of the same miter. A fact about the original design that
follows from the invariants by induction is labelled ``link_`` (or has no
label) and is left to task ``equal``, which proves it together with the
comparisons and without the cuts. No job uses Yices. An unknown, an error
or a budget that runs out fails like a difference does. In the model an
asynchronous reset takes effect at the resolution of a cycle, as every
other signal does.

Each proof is also run on its control patch, with every assertion of the
proof. For 99 and 102 this is a bounded check from the reset over 40
cycles (``control depth`` in the file). A difference found there is real,
since its trace starts in a state that the assumptions allow. For 102 the
free start values are set to zero (``control start: zero``), one choice
among those allowed, which lets ``abc bmc3`` share the logic of the two
copies. The controls of 26 and 101 differ only once a payload has run
three load frames and a searching frame, about 1,000 cycles after the
reset, which is far beyond a bounded check of the lane. Their miters are
therefore simulated with Yosys' ``sim`` for 8,000 cycles on a fixed
stimulus (``tests/formal/lane_stimulus.sv``): a beat every 32 cycles, a
payload of 24 symbols that starts on beat 16, a phase that turns by a
varying step, a leak that changes every few slots, and read data that
changes in every cycle. Zero start values are used there as well. A
property file can name another stimulus of ``tests/formal`` with the
setting ``stimulus``. The same simulation of the four proof miters, over
6,000 cycles or more, runs the whole payload with no assertion failing,
which also tries the helper properties on a real payload.

Results
~~~~~~~

Every run below was made at ``isar_lane`` on this revision, with 4 threads
a job at most, and every pass of task ``equal`` is at k = 1.

======  ==================  ==================  ==========================
mutant  ``invariants``      ``equal``           control
        (abc pdr)           (smtbmc z3)
======  ==================  ==================  ==========================
102     none needed         pass, 80 s          different, BMC, 18 s:
                                                ``clear`` in cycle 17
99      pass, 51 s          pass, 99 s          different, BMC, 3 s:
                                                ``result_hyp`` in cycle 1
101     pass, 275 s         pass, 81 s          different, simulation,
                                                5 s: ``rmw_leak`` in
                                                cycle 1033
26      pass, 138 s         pass, 86 s          different, simulation,
                                                6 s: ``between`` in
                                                cycle 1073
======  ==================  ==================  ==========================

So 26, 99, 101 and 102 are proved. The two tasks of a proof run at the
same time, and ``make survivor-proofs`` takes 599 s for the four. The
times of PDR vary with the load of the machine: the invariants of 26 took
387 s in a run beside three other jobs.

**102** needs no invariant. The mutant's ``clear`` starts free and is left
out of the register comparison, and the file asserts instead that both
copies' ``clear`` agree in every cycle in which ``rst_n`` is high. With
every other register equal this is inductive at k = 1. While the reset is
asserted, ``payload_active`` is low, so the mutant's ``clear`` loads 0 at
the next edge and the original's is held at 0. This proves the reason
given above, in the slightly stronger form that ``clear`` can differ only
in cycles in which the reset is asserted.

**99.** The invariant ``invariant_sources`` states that none of the loads
of ``code``'s sources comes in a cycle of ``g3_valid``, ``result_valid``,
``rmw_read`` or ``rmw_wait``. The loads are ``g2_valid`` for
``g3_offset``, ``scan_done`` for ``g1_moved`` and the last stream step for
``m_grid``. With it, task ``equal`` proves that ``code`` still equals the
original's ``result_code`` in every cycle from ``result_valid`` to
``rmw_data`` that has no restart. The mutant's ``result_code`` therefore
agrees with the original's in the cycles of ``rmw_data`` and ``rmw_add``,
and only ``rmw_add`` reads it. A change of ``mode`` comes with a begin,
whose restart clears the read-modify-write in the next cycle. The proof
needed one fact that the reason above takes for granted: the gated clock
runs in every cycle in which ``restart`` is high, because a clear or a
begin comes only from a lane with a payload, a waiting start or an
accepted beat. The file asserts it, and task ``equal`` proves it.

**101.** The invariant ``invariant_tag`` states that in the cycle of
``rmw_wait`` the original's ``rmw_leak`` still equals
``leak_tag[result_hyp]``. Given it, task ``equal`` proves that the
mutant's ``rmw_leak`` agrees in the cycles of ``rmw_wait`` and
``rmw_data``, and only ``rmw_data`` reads it. The invariant holds when
``result_hyp`` does not load and slot ``result_hyp`` does not start in the
cycle of ``rmw_read``. The window search knows the hypothesis of a slot
only by counting (``next_hyp`` after the phase, ``decided_hyp`` at the
decision), so the proof ties these counts to the sequencer's slot counter
in steps. Given alone, ``invariant_tag`` gave PDR no answer in three runs
of up to 15 minutes. With the steps below, all 14 invariants are proved
together.

=====================  =============================================
invariant              states
=====================  =============================================
``invariant_taps``,    a slot in the interpolator is in ticks 1 to
``_select``,           11 of its own slot, and in ``stage_valid[0]``
``_product``,          of the phase unit in tick 12
``_iq``, ``_stage``
``invariant_single``   at most one slot in the phase unit's stages
                       0 to 12
``invariant_count``    the slots started in this frame, less
                       ``next_hyp``, are the slots in the
                       interpolator and the phase unit
``invariant_slot``     a slot starts at most one ahead of
                       ``next_hyp``
``invariant_search``,  ``next_hyp`` less ``decided_hyp`` is the
``_reference``         number of deciding slots in the window search,
                       with each slot counted once by the stages it
                       holds (a or b, then sort to stream, then scan
                       step 6 to g3); in the reference frame
                       ``decided_hyp`` stays 0
``invariant_decided``  ``result_hyp`` is one behind ``decided_hyp``
                       from ``result_valid`` to ``rmw_read``
``invariant_result``   no ``g3_valid`` in the cycle of ``rmw_read``
``invariant_phase``    ``next_hyp`` is 1 or 2 ahead of
                       ``result_hyp`` in the cycle of ``rmw_read``
``invariant_tag``      the statement above
=====================  =============================================

**26.** The file asserts that ``releases_due`` is at most 1 in every cycle
in which a payload is active with its frames not done, no restart comes,
and the lane is ``between`` (``link_due``). These are the only cycles in
which ``frame_due`` and ``stop_now`` read ``settled``, so with this fact
task ``equal`` proves that every register and output agrees. The fact
rests on a count of the selections and releases due. ``selects_due`` is
the number of deciding frames whose hypothesis 7 has not yet been
selected, each found where that slot is: not yet started, in the
interpolator or the phase unit, in the window search, in the
read-modify-write, or in ``select_now`` and ``selected``. ``releases_due``
adds the selections still in ``tail``. At most one hypothesis 7 is on its
way at a time, so at most one more can wait for its slot, and none waits
in a ``between`` cycle.

Given as invariants, the count and ``link_due`` gave PDR no answer in
30 minutes, while it proved the other 17 invariants, every step of 101
among them. The count is not a fact that PDR has to find, though. Given
the invariants below, it is inductive at k = 1, so the file states it as
links that task ``equal`` proves. The links also need the places of the
slots in the sequencer's frame, which are inductive in the same way.

==========================  ==========================================
invariant (abc pdr)         states
==========================  ==========================================
12 steps of 101             as in the table of 101, all but
                            ``invariant_phase`` and ``invariant_tag``
``invariant_frames``        no flush step or step tail before the
                            frames are done
``invariant_filled``        the fill count is not 0 after slot 0 of a
                            deciding frame
``invariant_late``,         a hypothesis 7 past the phase unit, or a
``_early``                  selection in ``tail``, is there only while no
                            frame runs or in slots 0 to 3. One in the
                            interpolator or the phase unit is there
                            only while none runs or in slot 0, 7 or 8.
``invariant_written``       no ``g3_valid`` from ``result_valid`` to
                            ``rmw_written``
``invariant_pipeline``      at most one stage of ``result_valid`` to
                            ``selected`` is valid
==========================  ==========================================

==========================  ==========================================
link (smtbmc z3)            states
==========================  ==========================================
``link_number``,            the frame number is 0 to 4 or 7, the tick
``link_tick``               0 to 12, and slot 8 has only tick 0
``link_started``            a started slot is in the interpolator in
                            ticks 1 to 11 and in stage 0 of the phase
                            unit in tick 12
stage lag (no label)        a slot in stage i of the phase unit is in
                            tick i - 1 of the next slot, or within the
                            first i - 1 ticks of a frame that started
                            after it
``link_load``               before the reference frame no slot runs and
                            ``next_hyp`` is 0
``link_previous``           a slot left in the phase unit in slot 0 of
                            a frame comes from a searching frame
``link_fill``               the fill count is 0 from a begin to the end
                            of the reference frame
``link_begin``,             ``payload_begin`` comes with the gated clock
``link_clear``              on, and a clear with an active payload only
                            with a begin
``link_tail``,              ``tail[0]`` is ``selected``, and at most one
``link_single_tail``        bit of ``tail`` is set
``link_flight``             at most one hypothesis 7 is in the phase
                            unit, the window search, the
                            read-modify-write, the selection or
                            ``tail``
``link_selects``,           the count described above
``link_releases``
``link_due``                the statement above
==========================  ==========================================

The fill count is cleared only by a begin, so ``link_fill`` needs the
begin to come with the gated clock on. The candidate that every
``restart`` does is false in the invariants task, where the cut
``complete_now`` can raise ``clear`` in an idle lane. ``link_begin`` is
the part of it that the proof needs, and task ``equal`` proves it without
the cuts.

Mutant 95 with the fix of DR39
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fix of DR39 in ``tests/cases/fixes/handover.patch`` adds
``payload_begin`` to the drop term of ``abort_now``, so a beat dropped in
the cycle after a begin aborts the new payload. The RTL itself is not
changed. ``make survivor-proof-95-fixed`` applies the fix to both copies
of the miter (option ``--base`` of ``scripts/prove_survivor.py``), applies
``95.patch`` to the gate copy, and proves the miter at ``isar_lane`` with
``tests/formal/95_fixed.sv``, by the two tasks described above. The
target also runs the checks below that must fail, and it fails unless
every run gives its expected outcome.

The property file adds two assumptions to those of the miter:

==========================  ==============================================
assumption                  source
==========================  ==============================================
``sample_data`` keeps its   the input demultiplexer, proved below
value in every cycle in     (setting ``hold``, which also gives the
which ``rst_n`` is high     miter a register ``held_sample_data`` with
and ``sample_valid`` is     the data of the latest beat)
low
no beat with a start flag   the interface specification's rule that you
while ``wait_valid`` is     must not send a start flag while another one
high (``rule_start``)       waits. Not proved, since it binds the source
                            of the stream.
==========================  ==============================================

``wait_end_seen`` and ``wait_last`` are left out of the register
comparison. A dropped beat with an end flag sets them in the mutant while
a start waits, but the same drop marks the start as lost, and a lost start
never reads them. The file asserts instead that both copies agree on them
while a start waits and is not lost. With the invariants below, task
``equal`` proves this and every other register and output at k = 1.

=====================  ==============================================
invariant (abc pdr)    states
=====================  ==============================================
``invariant_wait``     a waiting start that is not lost has recorded
                       the end flag of the lane's latest beat
``invariant_payload``  an active payload has recorded the end flag of
                       the lane's latest beat
``invariant_done``     an active payload's frames are done only after
                       its end flag, except in the cycle after its
                       begin
``invariant_clock``    the gated clock runs in the cycle after a begin
=====================  ==============================================

The invariants task cuts ``more_sure``, ``steps_left``, ``complete_now``,
``credits``, ``horizon``, ``selected`` and ``release_done`` of ``u_ctrl``,
the lane's ``samples_ready``, and ``ring_full`` and ``fifo_full`` of
``u_buffer``. A beat can then be dropped in any cycle, which brings the
cycle of DR39 within a few steps of the reset.

The demultiplexer's part is proved by ``tests/formal/demux_hold.sby`` on
``isar_input_demux`` with its six lanes. It asserts that each lane's
``lane_data`` equals its value of the cycle before in every cycle in
which ``rst_n`` is high and the lane's ``lane_valid`` is low, with every
input free. At ``isar_demod`` each lane takes ``sample_valid`` from
``lane_valid``, ``sample_data`` from ``{5'd0, lane_data}`` and the same
core reset, so the lane's assumption holds in every lane. Cycles with the
reset asserted must be left out, in the assumption as in the proof: a beat
that reaches a lane at the edge where the reset is asserted changes its
data while the reset holds ``lane_valid`` low. The proof fails without
that condition.

All runs were made at ``isar_lane`` on this revision by one
``make survivor-proof-95-fixed``, with 4 threads at most. The simulations
run 9,000 cycles.

=============================  ==========  ===============================
run                            RTL         outcome
=============================  ==========  ===============================
proof with ``95_fixed.sv``     fixed       **pass**: ``invariants`` 2 s,
                                           ``equal`` 125 s
control patch, simulation of   fixed       different, 5 s: ``end_seen``
``lane_drop_stimulus.sv``                  in cycle 577
proof with ``95_fixed.sv``     unfixed     **fail**: ``invariants`` 3 s,
                                           ``invariant_payload`` in step
                                           16 of the PDR trace
mutant, simulation of          fixed       no difference, 51 s
``lane_drop_stimulus.sv``
mutant, simulation of          fixed       different, 42 s: ``end_seen``
``lane_start_stimulus.sv``                 in cycle 4851
hold proof of                  unchanged   pass, under 1 s, and each
``isar_input_demux``                       lane's cover reached
the same with                  control     fail, under 1 s
``demux_hold.control.patch``
=============================  ==========  ===============================

So 95 is proved on the fixed RTL, given the held data, which is proved,
and the start rule, which is assumed. The whole target takes 354 s.

The proof fails on the RTL without the fix, with the same file and both
assumptions, in the cycle of DR39. Task ``equal`` passes there too (118
s), but only over the invariants that the first task finds false. The PDR
trace reaches that cycle by a path that the design review does not name: a
new start flag begins a payload in the cycle in which the payload before
it completes, without waiting. In the next cycle ``frames_done`` still
holds the old payload's value, a beat with the end flag is dropped and
aborts nothing, and the payload runs on with ``end_seen`` low while the
held data carries the end flag. The fix covers this begin as well, since
``payload_begin`` follows every begin. On ``lane_drop_stimulus.sv`` the
fixed RTL aborts the new payload in cycle 4850 in both copies and gives
``packet_abort`` in cycle 4852.

The start rule cannot be dropped. Without ``rule_start``, PDR finds
``invariant_payload`` false on the fixed RTL: a start flag arrives in the
cycle in which a waiting start begins. That start waits in its turn, and
the payload that begins has seen no end flag. If the beat also carries
the end flag, which is a payload of one symbol, the mutant reads the held
flag in the next cycle as the running payload's end. The stimulus
``tests/formal/lane_start_stimulus.sv`` sends such a beat in cycle 4849 of
``lane_drop_stimulus.sv``, without the burst. The mutant sets ``end_seen``
in cycle 4851, and the lane's outputs first differ in cycle 5581
(``dec_valid``, ``dec_code``, ``packet_done`` and ``ref_phase``), then
``dec_last`` in 6279 and ``busy`` in 6316. A source that keeps the
interface's start rule cannot send this beat, so a bench that keeps the
rule cannot kill 95 on the fixed RTL. In the original the new start then
waits behind a payload that has not seen its end flag. It is not passed
over, as a start that arrives while another one waits would be, and it
does not abort that payload, as a start before the end flag would. The
interface specification forbids this start flag and gives no outcome for
it.

To repeat these runs, use::

    make survivor-proof-95-fixed

Not proved with the open tools
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- 95 cannot be proved at the lane on the RTL of release 1.1, because it
  changes the lane's outputs on a stimulus that holds the lane's data
  between beats, as the input demultiplexer does. With the fix of DR39 it
  is proved, given the interface's start rule (*Mutant 95 with the fix of
  DR39*). The stimulus ``tests/formal/lane_drop_stimulus.sv``
  runs the payload of ``lane_stimulus.sv`` and a second start on beat 110,
  which waits. The first payload completes in cycle 4849 and the waiting
  start begins there. A burst of beats in every cycle from 4843 fills the
  write FIFO, so that its first drop falls in cycle 4850, on a beat with
  the end flag. ``frames_done`` is still set in that cycle, so the drop
  aborts nothing. The original ignores the beat and its payload runs on.
  The mutant takes the end flag, sets ``end_seen`` with ``last_index`` 12,
  and completes the payload in cycle 7643 with ``packet_done`` and
  ``dec_last``, which the original does not do within 9,000 cycles.
  The miter reports the first difference::

      mutant 95: FAIL after 28 s, in cycle 4851: assert (gold__u_ctrl_end_seen == gate__u_ctrl_end_seen);

  At the block, the demultiplexer can pass a beat to a lane in every
  cycle, so the same sequence can reach lane 0, with its cycles moved by
  the demultiplexer's two stages. The drop must fall exactly in the cycle
  after the completion, which a bench would have to aim at. The SRAM
  read data of this run is the stimulus's and not that of a real payload,
  so the completion cycle of a bench run differs. The held data that the
  stimulus gives the lane is proved of ``isar_input_demux`` in the section
  on the fix.

  The original's outcome there is itself a defect: the interface
  specification aborts a payload whose sample is dropped, and the new
  payload runs on without the sample and without an abort. The design
  review lists it as DR39, open.
- 106 was not tried. It changes the hypothesis SRAM's pins in an idle lane,
  so a miter that compares those pins cannot prove it. It needs the SRAM
  kept as a memory in both copies and only the lane's ports compared.
- The proofs compare two copies of the whole lane, with the mutant in
  every instance, as the patches do. The sign-off mutates one instance,
  which at the lane is the same claim.

The simulation of 95 contradicts its reason in the one cycle described
above. The proof with the fix of DR39 finds one more case, which only a
start flag against the interface's start rule reaches. No other finding
contradicts the reasons given. The proof of 99
adds the fact about the gated clock in restart cycles, and that of 102
gives its reason in a stronger form.

To repeat the runs, use::

    make survivor-proofs
    make survivor-proofs-selftest

To repeat the simulation of 95, use::

    scripts/prove_survivor.py --control 95 isar_lane tests/cases/mutants/95.patch \
        build/survivor_proofs/95.drop rtl/*.sv
