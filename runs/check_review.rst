Review of the hand-off, the floorplan, the flow and the project's checks
========================================================================

The repository was read twice as a receiving physical design engineer
would read it: once for the hand-off views and the integration notes, and
once for the floorplan, the flow scripts, the run records and the
project's own checks. Each reading listed faults with their evidence. This
record gives what was fixed, what was left and why, and the runs that
show that the layouts of release 1.1 did not change.

Fixed
-----

=================================  ======================================  ========================================
fault                              before                                  after
=================================  ======================================  ========================================
pins of release 1.1                said to be release 1.0's                162 of 202 moved along their edge, 67
                                                                           on the other layer; the abstract of
                                                                           release 1.1 replaces release 1.0's
hand-off SPEF figures              release 1.0's (83,553 nets, 49 that     release 1.1's (80,341 nets, equal to
                                   differ from sign-off's)                 sign-off's net by net)
port budgets, SRAM run-time        in the constraints and the Makefile     tables and text in the integration
views                              only                                    notes
hand-off constraint files          exceptions without their reasons        a header with the reasons
reset run                          base only, ``ID`` and one status read   both revisions, every register read
                                                                           against its reset value
floorplan check                    no utilization, mouth depth, pin        39 rules, each with a bad case that
                                   layer, channel, east span or feed       fails it and only its expected rules
                                   point rules; most rules never seen to
                                   fail; its self-test passed on a crash
flow check in CI                   hold and setup at ss only               ss and ff, each in a session of its own
self-tests of the clock check,     passed on any error line; run by        require their own FAIL lines and a pass
scan flush and hand-off check      neither CI nor ``make signoff``         of the good input; in ``make signoff``,
                                                                           the first two in CI too
stage digests                      file hashes only                        also the settings that the environment
                                                                           sets and the tool make include
constraints                        no reasons for the SRAM derate, the     a reason for each
                                   transition limit, drivers, loads and
                                   the both-way stream budgets
floorplan document                 tables of the netlist at RTL freeze     tables of release 1.1, the FIFO strip
                                                                           of 440 um, the clock branches as built
run table                          four rows named records without their   a line for each run in its record
                                   runs
=================================  ======================================  ========================================

The new checks were seen to fail. The floorplan check failed each of its
33 bad cases on exactly its expected rules, and its self-test failed on a
check that could not start (status 2) and on an expected list with one key
too many. The flow check failed a fast-corner hold miss of -0.012 ns. The
clock check's self-test failed on a clock script stopped by a Tcl error,
the scan flush self-test on a run without the SRAM models, and the
hand-off self-test on an expected list one line short. The reset run
failed on a copy of the ECO RTL without the reset of the ``HYP_CTRL``
margin, which the old run passed (``runs/reset_x.rst``).
``scripts/compare_views.py`` failed on the base against the ECO SPEF file
(9,221 nets differ) and on release 1.0's pins against release 1.1's.

With the new flow check, the routed base layout reads at ff_n40C_1v95 a
hold slack of +0.041 ns in functional mode and +0.071 ns in scan shift,
and a setup slack of +2.900 ns. The figures at ss are those of before.

Layouts unchanged
-----------------

The comments of the constraints and the flow scripts changed, the clock
tree stage prints the real root positions, and the digests now hold more
text, so ``make flow`` redid every stage twice. Each time the final DEF was
byte for byte that of a clean checkout of commit ``5d8aff3``, which is
again byte for byte the release's. ``make signoff`` in that clean checkout
passed every step in 50.8 minutes at ``-j 8``::

    SIGNOFF PASS isar_demod-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS isar_demod-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    sign-off steps failed: none

Its ``--record`` wrote ``runs/signoff.csv`` with the figures it held.

After the review's changes were merged, ``make signoff`` in a clean
checkout of commit ``abdfa70`` ran the 17 steps that it now has, the new
self-tests and the ECO reset run among them, and passed every one in 57.9
minutes at ``-j 8`` (base sign-off 25.2 minutes, ECO 26.1). Its final DEF
files are byte for byte those of the run before, and its record wrote
``runs/signoff.csv`` unchanged::

    SIGNOFF PASS isar_demod-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS isar_demod-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    sign-off steps passed: check check-flow equivalence clock-report clock-report-selftest scan-shift
      scan-shift-selftest handoff-check-selftest reset-x base-signoff eco-bench eco-reset-x
      eco-equivalence eco-scan-shift eco-check-flow eco-clock-report eco-signoff
    sign-off steps failed: none

CI (``bash .ci/run`` with an empty ``HOME``) passed in a clean checkout
of commit ``84bc3fb`` in 18.8 minutes, with the floorplan check's 33 bad
cases, the flow check at both corners and the clock check and scan flush
self-tests among its steps.

Interface specification against the RTL
---------------------------------------

A third reading worked the interface specification against the RTL and
the testbench, case by case, with a directed testbench of its own in the
simulator (not kept). It found no fault of the RTL. Where the
specification gave an outcome, the RTL met it. It found eleven places
where the specification said less than the ports show, or said it
differently, and the specification now states each:

- While a response waits, each AXI4-Lite channel still takes up to two
  beats into its skid buffer (the text said that no access is taken).
- A write with address and data goes before a waiting read, also one that
  came earlier, and a read goes before a write that lacks its data.
- A write cut off by ``axil_rst_n`` may or may not take effect.
- Any write clears a counter, whatever its data and ``WSTRB``, and a write
  to a read-only register completes with OKAY and changes nothing.
- ``PACKETS``, ``ABORTS`` and ``LANE_BUSY`` change when the lane ends the
  packet, not when its TLAST byte leaves.
- A disable or a dropped sample while a start waits aborts the waiting
  payload too, with an aborted packet of its own.
- ``STATUS`` resets to 0x00000004 and ``LANE_BUSY`` to 0.
- The start and abort rules of the design specification that show at the
  ports (a start before the end flag, a start in the first ten samples, a
  start on a dropped sample, the padding of the last byte, an abort before
  any decision) are now rows of the interface tables.
- The readies rise by the fourth ``axil_clk`` edge and the third ``clk``
  edge after the release of both resets.
- ``scan_out`` is the fourth exception to outputs from registers.

The ECO revision's specification patch was written again so that it
applies to the new text without offset. The reset run now checks the reset
value of ``STATUS`` and the readiness edges (``runs/reset_x.rst``). The
register test of the bench (``test=lanes``) now also checks the reset value
of ``STATUS`` in every lane, clears ``BAD_DEST`` after a sample for lane 7
with a write that enables no byte, and presents a write whose data comes
three cycles late together with a read, which must return the old value.
The ECO's testbench patch was written again to apply without offset, and
every run of both revisions passes. Each new check fails on a copy of the
RTL made for it and not kept:

======================================  ==========================================================
copy of the RTL                         failure in ``test=lanes``
======================================  ==========================================================
counter clear needs a byte strobe       BAD_DEST after a write with no byte strobe: 0x00000001,
                                        expected 0x00000000
hypothesis resets to 0                  STATUS reset value: 0x00000000, expected 0x00000004
a read waits for a write that has only  write without its data and read: read 0x00000005,
its address                             expected the old value 0x00000006
======================================  ==========================================================

Two stated outcomes had no bench run, and ``test=lanes`` now runs both.
A sample dropped while a start waits was run already. In lane 3 a burst
drops a sample while the start of a 20-symbol payload waits, the payload
before it ends whole, and the waiting one gives one zero byte with TLAST
and TUSER.

The reference model refused a disable while a start waits. It now gives
what the lane sequencer does. A disable before the last push of the
payload in progress aborts that payload, which keeps the decisions already
pushed, and the waiting payload then gives one zero byte with TLAST and
TUSER. A disable after the last push finds the waiting payload begun and
aborts it before its first release, with the same byte. Only the outcome
of the payload in progress depends on the cycle of the register write, so
a disable within three samples of the last push is still refused. The
model also counts the flush steps that may release before a disable,
where it counted none before. Its self-test covers a disable in the flush
steps, in the last frames, near the last push and after it. Every case
file generated again with the new model was byte for byte as before.

The lanes run now disables lane 2 in the flush steps of a 24-symbol 8DPSK
payload, 20 samples after a start flag that waits behind it and about 22
samples before the last push, and enables it again for a payload that
must decide exactly. The bench expects an aborted packet whose bytes are a
prefix of the model's decisions (at most 19, and the RTL gives 7 bytes),
then one zero byte with TLAST and TUSER, and reads the lane's ``PACKETS``
and ``ABORTS`` after them. Only the two case files of the lanes run
changed.

The register test of the same run holds a write response with BREADY low
while a read of ``HYP_CTRL`` and then a complete write arrive, and sends a
third write while the second is performed. The responses must come as the
three writes and then the read, and the read must return the third
write's value.

Each of these checks fails on a copy of the RTL made for it and not kept.
Each copy passes all ten runs of the bench as it was before:

======================================  ==========================================================
copy of the RTL                         failure in ``test=lanes``
======================================  ==========================================================
a read that has waited a cycle goes     writes passing a waiting read: responses write0 read
before a complete write                 write1 write2, read 0x00000001; expected write0 write1
                                        write2 read, read 0x00000002 from the last write
a disable drops the waiting start       lane 2 packet 4 byte 0: 0x21 last 0 user 0, expected 0x00
without its end entry                   last 1 user 1
the end entry of the waiting start is   the same
lost behind the first one
======================================  ==========================================================

A copy in which a disable leaves the waiting start as it is passes every
run. The start then begins in the cycle after the abort, and the same
disable aborts it at once, so the port shows the same zero byte.

With these checks the ten runs of the bench pass in 22 s, and so do the
bench self-test, the flush check self-test and sign-off's lock, design,
bench, coverage and mutant checks (bench 14 of 14, the same seven
survivors). The ECO revision's model, testbench and document patches were
written again against the new base, so that they apply without offset,
and its eleven runs pass.

CI passed on a clean checkout of commit ``123b401``, with the new reset
run, in 20.8 minutes. ``make eco-bench eco-reset-x`` passed on the ECO
revision with the new specification patch.

With the bench's new register checks, CI passed on a clean checkout of
commit ``e9496d4`` in 19.4 minutes (bench 14 of 14, coverage, mutants). On
the ECO revision, ``make eco-signoff
ECO_SO_CHECKS=lock,design,bench,coverage,mutants,gatesim`` passed all six
(765 s at ``-j 6``), and sign-off's gate-level check passed on the base
(20 of 20 items, ``--only gatesim``). The mutant checks list the same
seven survivors as before.

Flush check
-----------

The flush check in the testbench now holds every payload that completes,
also those with a step across the 7/0 boundary and those whose flush steps
wait for packer credits, which it counted and skipped before. It replays
each payload's backlog and horizon as the design specification keeps them
(section *Selection and release*), from the steps across 7/0 that it sees
in cycle 148 of their frames. The frames must end at the first frame whose
horizon reaches N and release the indices that the replay gives, and the
flush steps must release the rest. Each flush step must start 105 cycles
after the one before, later only while the lane holds fewer than two
credits, or three while the step before is due. The last push must come
105 F + 203 cycles after the start of the last frame, for F flush steps,
plus the cycles that the steps waited. Without steps across the boundary
and without waits these are the figures that the check held before. The
credits are counted from the lane's pushes and the packer's pops.

All ten runs pass with the unchanged RTL, in both simulators of the bench
with the same ``FLUSH`` lines, and check 336 payloads where they checked
291. The ``credits`` run, added later, is in the last row:

==========  =======  ==============  ===========  =========  ======
run         checked  step across     of them      held by    before
                     7/0             0 to 7       credits
==========  =======  ==============  ===========  =========  ======
workload    18       0               0            0          18
dqpsk       90       0               0            0          90
wrap        72       43              14           0          29
leak        24       0               0            0          24
resets      12       0               0            0          12
lanes       23       0               0            0          23
ready       36       0               0            0          36
stall       12       0               0            0          12
mixed       43       2               1            0          41
counters    6        0               0            0          6
credits     71       0               0            24         (new)
==========  =======  ==============  ===========  =========  ======

A later change of the ``lanes`` case added a payload, a disable in the
flush steps of a payload while a start waits, so the check now finds 24
payloads there and 337 in the first ten runs (``make flush-check-selftest``
at commit ``639dd2a`` and later), and 408 with ``credits``.

None of the first ten runs holds a flush step for credits. At every flush
step of those runs the lane held seven or eight credits, also in
``ready``, which raises TREADY in only 15% of cycles for a time, and in
``stall``. The ``credits`` run therefore holds TREADY low through its
case files. In each of its ten rounds every lane carries a short payload
(fewer than eight symbols), a long one (12 to 39 symbols) or a long one
with a short one right behind it, in both modulations, and TREADY goes
low from one end flag, or up to 420 cycles after it, for 1,418 to 3,160
cycles. The other lanes' payloads end 1 to 11 symbols after that end flag,
so that some of them are in their flush steps while others still run
frames. The generator leaves out a hold that would let a lane's frames
lag its samples by more than 240 samples, far from the 120 symbol periods
that fill a ring, or let two of its starts wait at once. The run checks 71
payloads, 24 of them with flush steps held by credits, on all six lanes,
and passes in both simulators with the same lines::

    flush check: payloads with flush steps held by credits by lane: 4 5 2 2 5 6, 1 of them of fewer than 8 symbols
    FLUSH 71 payloads checked (28 of fewer than 8 symbols, 0 with a step across 7/0, 0 of them 0 to 7,
      24 with flush steps held by credits), 0 skipped (end flag after the last frame began), 0 failed

It takes 1.3 to 1.8 s in Verilator (``tools/run_bench.sh verilator
credits``) and 2.7 s in the four-state simulator, and the eleven runs
together take 27 to 31 s in Verilator and 44 s in the four-state
simulator. Sign-off's bench runs it too, without the flush check, and
sign-off's lock, design, bench, coverage and mutant checks pass with it
(bench 15 of 15, the same seven survivors).

The plusarg ``+flush_hold=CYCLES`` holds TREADY low for that many cycles
from each end flag, and ``wrap`` with 1,500 cycles checks 29 held payloads
and passes::

    FLUSH 72 payloads checked (0 of fewer than 8 symbols, 43 with a step across 7/0, 14 of them 0 to 7,
      29 with flush steps held by credits), 0 skipped (end flag after the last frame began), 0 failed

``make flush-check-selftest`` requires that run, payloads with a step from
0 to 7 in ``wrap`` and ``mixed``, at least ten payloads held by credits on
at least four lanes in ``credits``, and a failure of the flush check in
every run of five mutants. ``flush_step``, ``flush_late`` and
``flush_credit`` run on ``credits`` too, and ``flush_due`` runs on it as
it is besides the held ``wrap``. It passed. The check as it was before
passed ``dqpsk`` with ``flush_credit`` and ``wrap`` with
``flush_boundary``, and until ``credits`` came no run of the bench
changed a payload with ``flush_due``. The counts below come from runs that
went on past the first error (``+verilator+error+limit+1000``):

==============  ======================================  ==========================================
mutant          change                                  flush check
==============  ======================================  ==========================================
flush_credit    each flush step waits for all eight     84 of 90 payloads of ``dqpsk``, all of
                credits                                 ``workload`` and ``wrap`` and 66 of 71
                                                        of ``credits`` fail (flush step 2 starts
                                                        312 cycles after frame N where 261 are
                                                        due)
flush_boundary  a step from 0 to 7 releases one index   12 payloads of ``wrap`` and one of
                in its frame, not two, and leaves a     ``mixed`` fail (291 releases in frames
                backlog of nine                         where 292 are due, 9 flush steps where 8
                                                        are due)
flush_due       a flush step leaves out the step        54 of 72 payloads of the held ``wrap``
                before it, which is still due           run fail (flush step 7 starts 786 cycles
                                                        after frame N where 940 are due), and 24
                                                        of 71 of ``credits`` (flush step 8 starts
                                                        891 cycles after frame N where 955 are
                                                        due)
==============  ======================================  ==========================================

The bench's own checks see none of them, except two wrong bytes of one
packet in ``mixed`` with ``flush_boundary``. In ``credits`` they see none.

Some payloads are still counted and skipped, and some cases are not
reached:

- A payload whose end flag comes after its last frame began is skipped,
  because the specification does not say how soon the lane stops once the
  flag comes. Only a payload with two or more net steps from 0 to 7 can
  have one, and no run has one.
- No run has a step from 0 to 7 in the frame that takes the horizon from
  N - 1 to N + 1, or a step across the boundary in a payload of eight
  symbols or fewer, and every payload with a step across the boundary made
  eight flush steps.
- The specification gives the last push 1,043 cycles after the start of
  frame N, from which the check takes the start of the first flush step in
  cycle 156 and its push in cycle 152. It does not say in which cycle a
  pop gives its credit back (the RTL counts it in the next cycle) or
  whether a flush step is still due in its cycle 153 (the RTL counts it
  so). The check follows the RTL there, and the other reading of cycle 153
  gave the same outcome in the held runs of ``wrap``, ``leak`` and
  ``workload``.
- An earlier draw of the ``credits`` run, made with ``--seed 4`` before
  its leader rule changed, fails the check on the unchanged RTL (DR41).
  It is kept as the case ``credits_late``, which the case generator makes
  from its own copy of that scenario with seed 411, and ``make
  credits-late`` runs it. It is in none of the bench lists. Flush step 8
  of lane 0's 16-symbol payload 1, held by credits, starts 942 cycles
  after the start of frame 16, where the credit rule gives 941. The lane
  sequencer registers ``steps_left`` from the release count plus the
  releases still due, and both count a step's release in its cycles 152
  and 153. The table gives the registers of lane 0 in the last cycles of
  flush step 7, whose release is index 15, the last but one:

  =====  =======  ========  ========  ===========  =========================
  cycle  credits  release   releases  steps_left   step 8
                  count     due
  =====  =======  ========  ========  ===========  =========================
  151    2        14        1         1            held, 3 credits needed
  152    1        15        1         1            held, 3 credits needed
  153    2        15        1         0            held, 3 credits needed
  154    3        15        0         0            may start by the rule
  155    4        15        0         1            ``step_go``
  =====  =======  ========  ========  ===========  =========================

  The RTL departs from the rule at the last flush step only, when the
  rule would start it from a decision in cycle 153 or 154 of the step
  before. It is a cycle late, or two where the lane regains its third
  credit in cycle 153. The second case was shown by forcing TREADY high
  two cycles before the case raises it, which gives 942 cycles where 940
  are due. Under the other reading of cycle 153 this draw too is two
  cycles late, so the miss does not rest on the check's reading. No byte
  changes. Of seeds 1 to 40, only seed 4 of the earlier generator reaches
  it, and no seed of the present one. ``make credits-late`` fails on the
  RTL with ``DR41 open``. On a copy of the RTL that forms the step's go
  condition from the unregistered sum, which passes the case, it fails
  with the message that DR41 no longer shows. The RTL and the check are
  left as they are.
- The check still runs only in the project's own bench runs and in CI.

Whole runs of the new checks
----------------------------

``make signoff`` in a clean checkout of commit ``d57c351``, before the
bench runs and the flush check above, passed every one of its 17 steps in
58.6 minutes at ``-j 8``. After them, ``make signoff`` in a clean checkout
of commit ``8a79ba4`` passed every step in 59.2 minutes::

    SIGNOFF PASS isar_demod-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS isar_demod-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    sign-off steps failed: none

In both runs the final DEF files of both revisions were byte for byte those
of the run at ``abdfa70``, and every figure of both sign-off reports, run
times aside, was the same. CI passed on a clean checkout of commit
``0177c4b`` in 21.4 minutes, with the new bench runs, the flush check and
its self-test. After the open-tool proofs were merged, CI passed on a
clean checkout of commit ``1ab95c8`` in 20.7 minutes, and ``make
survivor-proofs-selftest`` and ``make survivor-proofs`` with 99, 101 and
102 passed in the repository (26 is left out of that run, since its
invariant needed more than the budget then). With the proof of 26 and the
records of DR39, CI passed on a clean checkout of commit ``7cbce01`` in
20.9 minutes. With the handover run, the proof of mutant 95 on the fixed
RTL and the high digest line of the expected files, which changes every
expected file that the sign-off's bench, gate-level and mutant runs read,
``make signoff`` in a clean checkout of commit ``e8c9bc3`` passed every
step in 62.1 minutes, with the same two verdicts, final DEF files byte for
byte those of ``8a79ba4``, and the same figures (setup +0.186 ns, hold
+0.042 ns and +0.038 ns, power 152.66 mW and 152.72 mW). CI passed on
clean checkouts of commit ``e8c9bc3`` in 25.5 minutes and, with the
metal-only trial of the DR39 fix, of commit ``d8b092f`` in 23.9 minutes.
With the corrected records of the start slip and the DR39 trial, CI passed
on a clean checkout of commit ``ee12743`` in 23.9 minutes. With the
``credits`` run in the sign-off's bench and in the clock gate check's
second bench, ``make signoff`` in a clean checkout of commit ``212d20e``
passed every step in 58.1 minutes, with the same two verdicts, base bench
15 of 15 items and ECO bench 16 of 16, the same seven survivors, final DEF
files byte for byte those of the release, and the same figures (setup
+0.186 ns, hold +0.042 ns and +0.038 ns, power 152.66 mW and 152.72 mW).
A first clean run of the same commit stopped in the ECO revision's
sign-off step when the build machine's disk filled up, after every other
step had passed. The disk was cleared of old build folders and the whole
run was made again in a fresh checkout. CI passed on clean checkouts of
commit ``10eb932`` in 23.9 minutes and, with the memory miter of mutant
106, of commit ``8e67d7d`` in 22.1 minutes.

Digest of the expected files
----------------------------

Every case file closes with a count line and a digest line after its end
word. A stimulus line is 64 bits wide, and its digest line holds the whole
CRC-32. An expected line is 32 bits wide, and below the tag 0xD its digest
line has room for the low 28 bits only, so a changed expected file passed
the bench's file check with a chance of one in 2^28.

An expected file now closes with a third line, the high digest line: 0x9 in
bits [31:28], the top four bits of the CRC-32 in bits [3:0] and zeros
between. The tag is none of the kinds of an expected word (0xA, 0xB, 0xC
and 0xF for the end word), and the line comes after the end word, where the
bench reads no packets. The count and digest lines stay as they were, so
the eleven expected files generated again differ from the old ones by that
last line alone, and the stimulus files did not change. Two 16-bit digest
lines would have changed the digest line as well. The bench compares the
digest line with the low 28 bits of the CRC-32 it computes and the high
digest line with the top four, and it counts the word lines and the array
entries of the file behind the high digest line.

``make bench-selftest`` runs the ``resets`` case with 22 bad copies, where
it ran 20. Copies cut by their count and digest lines, or by their digest
lines alone, lose both digest lines of an expected file. The two new copies
are expected files:

=====================================  =====================================================
copy                                   bench message
=====================================  =====================================================
high digest line removed               its digest line at word 487 has no high digest line
                                       after it
word 243 changed from ``c0000072`` to  its high digest line gives a, but its words give 2
``c0000073``, digest line rewritten
to ``d477157f`` to match
=====================================  =====================================================

``scripts/break_digest.py`` writes the second copy. It changes the last
digit of a middle word until the top four bits of the CRC-32 move, and
writes the low 28 bits of the new CRC-32 into the digest line. The bench of
the commit before loaded that copy without its high digest line and failed
only later, on lane 3's byte 0x72 where the changed word expects 0x73.

=============================  ==========  =========
expected file                  before      after
=============================  ==========  =========
closing lines                  2           3
CRC-32 bits checked            28          32
self-test bad copies           20          22
=============================  ==========  =========

The ECO revision's ``margin`` expected file gained the same line. Its test,
testbench and generator patches were written again and apply with
``--fuzz=0`` and no offset, and its generator gives the 24 case files of
its copy byte for byte. These runs passed: the ten bench runs (23.0 s),
``make bench-selftest``, ``make flush-check-selftest``, ``make eco-bench``
(eleven runs) and sign-off's bench check (``--only bench``, 14 of 14
items). ``make handover`` gave its known outcome: the RTL fails on
attempt 14, the fix passes with and without mutant 95, and the mutant
alone fails unlike the RTL. The whole sign-off and CI were not run for
this change, which touches neither the RTL nor the layouts.

Left as they are
----------------

These findings concern the frozen layouts of release 1.1, which no change
here may alter, or were not taken up:

- Only the clock trunk is routed at double width. The branches, 0.4 to
  2.5 mm long, are routed at normal width, and the far branches of lanes 0
  and 5 run about 2.5 mm from one buffer at the centre. The tree was
  balanced on clock wires of half resistance and then trimmed on extracted
  wires, and the measured insertion delay, skew and clock slew meet their
  limits.
- The feed buffers of lanes 3 to 5 (``clock_feed_buffer_3`` to ``_5``,
  each a ``clkbuf_16``) drive no load, since no gate of those lanes lay
  close enough to join them. They load their lane branches and draw about
  17 uW each, within every limit, and removing them changes the layout.
- The layout stages, the router and synthesis run with 8 threads, as the
  recorded runs did. The runs repeat exactly at a fixed thread count, so
  the count stays.
- Many settings of the clock tree and placement scripts are numbers
  without a reason (placement scatter, clock cell offsets, round limits),
  and some track pitches are typed in rather than read from the technology.
- The floorplan check's utilization tolerance of 2.5 points is the
  project's own choice, given in the floorplan document.
- Five bad cases of the floorplan check fail several rules, since their
  fault drags others with it.
- The self-tests of the ECO revision's clock check and scan flush are not
  separate steps, as the ECO uses the same scripts.
