Release 1.4
===========

Release 1.4 mends the steps of the hypothesis selection (*Isar-Demod design
review*, DR52), lays the base revision out again and rebuilds the
hysteresis revision on it as an ECO. The jump of release 1.3
(``runs/magnitude.rst``), the outline, the macros, the pin edges and the
power grid stay as they were.

Cause
-----

From frame 10 a frame counted as a win of a step whenever the stronger
neighbour's metric was greater than the lane's own. Within about half a
sample of the true timing the window metrics lie within a few points of
their ceiling of 2,299, and at leak 0 each metric is one frame's window
metric, so at a low input level the quantization of the samples decides the
compare. Of 200,000 8DPSK payloads of 200 symbols of whole raised-cosine
pulses at an amplitude of 100, without noise and carrier offset and with the
start offset uniform within ±1.5 samples, the rule of release 1.3 released
two wrongly at leak 0, one symbol each:

- Seed 61,042,805, true timing at hypothesis 1.49. The jump took
  hypothesis 1. Hypothesis 0 then led by 2, 8, 5 and 8 points in frames 10
  to 13 (2,284 against 2,282, 2,295 against 2,287, and so on), the lane
  stepped to hypothesis 0, 1.49 steps off the true timing, and it stepped
  ten times in the payload.
- Seed 61,001,734, true timing at hypothesis 3.56. The jump took
  hypothesis 4, and hypothesis 3 led by 1 to 4 points in frames 90 to 93,
  so the lane stepped to 3 and back, and later to 5 and 6.

The magnitude plays no part in the steps, and the jump of both payloads
took the hypothesis nearest the true timing. Held there for the whole
payload, the lane releases none of the 200,000 payloads wrongly.

Fix
---

A frame now counts as a step's win only when the neighbour's metric is
greater than the lane's own by more than 8. In the RTL, ``isar_hyp_select``
adds 8 to the copy of the lane's own metric that the compare reads, from
frame 10 on, and not at the jump (commit ``116d20e``). In the hysteresis
revision the margin M × 2^9 adds to that copy as before, so a step needs
more than 8 + M × 2^9 and the jump more than M × 2^9, and a margin of 0
gives the base rule.

A neighbour half a step or more nearer the true timing still leads by more
than 8 in about two frames of three at leak 0 (reference model, window
metrics of frames 10 to 149 of the first 5,000 payloads at amplitudes of
900 and 100: 73% of the frames where the neighbour is 0.5 to 1 step nearer,
63% where it is one step nearer), and by more at the higher leaks, whose
metrics sum several frames.

Populations
-----------

``model/selection_study.py collect`` ran the reference model of ``81d1ef4``
on each population, and ``replay`` replayed the rule of release 1.3
(``magnitude``), the mended rule (``lead-8``) and a lane held on the
hypothesis nearest the true timing (``held``) at each leak. The replay of
the model's own rule gave at leak 3 exactly the payloads that the model
released wrongly, in every file. The populations are those of
``runs/magnitude.rst``, and more at an amplitude of 100 and at lower ones.
Whole raised-cosine pulses within both bounds, without noise; the amplitude
is 900 but where given.

Payloads released other than as sent, the count at every one of the leaks
0 to 7 (a range gives the least and the most):

==================================  ========  =========  ===========  =========
population                          payloads  release    release 1.4  held
                                              1.3                     nearest
==================================  ========  =========  ===========  =========
raised, 8DPSK                       40,000    0          0            0
raised-carrier, 8DPSK               40,000    0          0            0
raised-short, 8DPSK, 6 to 40        14,000    0          0            0
second, 8DPSK                       20,000    0          0            0
second-carrier, 8DPSK               20,000    0          0            0
raised-carrier, π/4-DQPSK           10,000    0          0            0
raised-short, π/4-DQPSK             14,000    0          0            0
raised, 8DPSK, amp. 250             10,000    0          0            0
raised, 8DPSK, amp. 1,800           10,000    0          0            0
raised, 8DPSK, amp. 100             200,000   0 to 2     0            0
raised-carrier, 8DPSK, amp. 100     40,000    0          0            0
raised, 8DPSK, amp. 60              20,000    0          0            0
raised, 8DPSK, amp. 40              20,000    0 to 1     0            0
raised, 8DPSK, amp. 30              20,000    3 to 5     3            1
raised, 8DPSK, amp. 25              20,000    6 to 7     5 to 7       3
==================================  ========  =========  ===========  =========

The release 1.3 counts above 0 fall at leak 0 alone, but for amplitudes 30
and 25.
The first 10,000 payloads at amplitude 100 are the row of
``runs/magnitude.rst``, with seed 61,001,734 wrong at leak 0 before the
mend and none after. The amplitude 40 payload is seed 61,004,924, 0.76
samples late. Without the rows at 30 and 25, none of the 458,000 payloads is released
wrongly at any leak by the mended rule.

At amplitudes of 30 and 25 (the row at 30 was collected and replayed after
the sign-off) the held lane itself releases payloads wrongly, 1 at 30
(seed 61,008,519) and 3 at 25. At 30 the selection releases 3 others
wrongly at every leak (seeds 61,000,193, 61,000,402 and 61,009,513), and
with the jump forced to the nearest hypothesis only the held lane's one at
leak 0 and none at leak 3, so the jump fails them.

At an amplitude of 25 the held lane itself releases 3 payloads wrongly
(seeds 61,005,691, 61,017,306 and 61,019,778), so the window search no
longer decides every payload there. The selection releases 5 to 7 wrongly
at each leak, and none of those listed at leaks 0 and 3 is among the held
lane's. With the jump forced to the nearest hypothesis and the
mended steps after it, only 3 payloads at leak 0 and 2 at leak 3 are wrong,
all of them among the held lane's, so at that level the jump's magnitude
penalty, which counts in the units of the input, is what fails. Amplitudes
between 30 and 40 were not run.

The earlier populations of the case generator's cut pulses, with
``model/slip_study.py --population NAME`` on the model of ``81d1ef4``, every
leak and both modulations: ``timing`` (1,000 a modulation), ``carrier``
(1,000) and ``drift`` (400 of 400 symbols) have no wrong payload. The
drift population run again with 4,096 symbols and 1,000 payloads a
modulation, each ±20 ppm, had no wrong payload at any leak (928 s with six
workers), from ``slip_study.main()`` with ``slip_study.DRIFT_SYMBOLS =
4096`` set first and the arguments ``--population drift --payloads 1000
--workers 6 --tag drift4096``. In ``short``, the payloads of 1 to 3 symbols fail as in release
1.3, the same at every leak: 8 of 4,000 8DPSK and 12 of 4,000 π/4-DQPSK
payloads, 88, 64 and 8 payload-leaks at 1, 2 and 3 symbols; none of 4
symbols or more.

Bench
-----

The bench run ``test=leak`` gains seeds 61,001,734 and 61,042,805 at
amplitude 100 and leak 0, in lanes 1 and 2 of the leak 0 round. With them
the case generator stops on the model of release 1.3::

    leak        lane 1 payload at 10207, 8DPSK -0.22 samples +0 kHz, 200 symbols of whole pulses at amplitude 100, leak 0, seed 61001734: 1 of 200 symbols differ
    leak        lane 2 payload at 10291, 8DPSK -1.26 samples +0 kHz, 200 symbols of whole pulses at amplitude 100, leak 0, seed 61042805: 1 of 200 symbols differ
    leak: the model decides 2 clean payloads unlike their transmitted bits

The RTL of release 1.3 fails the new ``leak`` run on both payloads, and on
``STATUS`` reads and one byte of other payloads whose steps the lead
changes::

    cycle 291951 ERROR lane 2 packet 11 byte 2: 0x35 last 0 user 0, expected 0x15 last 0 user 0
    cycle 311552 ERROR lane 1 packet 11 byte 72: 0x85 last 0 user 0, expected 0x8d last 0 user 0

The RTL of ``116d20e`` passes all eleven bench runs, and the hysteresis
revision passes its twelve. The mend also changes the expected output of
the ``dqpsk``, ``lanes`` and ``mixed`` runs, which were generated again.

The ``wrap`` run was meant to cross the 7/0 boundary in short payloads as
well as in its drifting ones. Its short payloads do not cross it: with the
model of release 1.3 and with the mended one, the generator prints no
frame of a crossing for them, and the run crosses the boundary 12 times
each way in its long payloads alone.

Layout and sign-off
-------------------

Synthesis of ``116d20e`` gives 72,638 cells against 72,144 for release 1.3;
the registers are the same 17,286. The placement moved with the netlist, and
global routing overflowed by 110 tracks at the full room that the flow
reserves for pin access, over the flow's retry limit of 60, so the stage
stopped (``lead-116d20e`` in the run table). The router put the tightest
gcell at (2470.2, 593.4) um, at 117% of what detailed routing can fill,
with 1.7% of the die above 100%, and the flow's stage printed::

    global_route overflow: 110 tracks with 100.0% of the reserved room

The congestion report lists 101 gcells over their capacity, by 74 tracks
in all and at most 2 in one: 53 of them in lane 0's band between x 250 and
750 um and y 400 and 700 um, where the write FIFO strip and the
interpolator's sample registers meet (nets of ``u_buffer``,
``u_buffer.u_fifo`` and ``u_interp``), 16 beside lane 3's selection around
x 2,250 to 2,500 um, and 5 in single gcells elsewhere. Two trials ran from the same placement and outside the tree:

==============================  =============  ===========  ===========  =========
run                             overflow at    closes at    setup, ss    hold, ff
                                full room      reservation  (final)      (final)
==============================  =============  ===========  ===========  =========
retry limit lifted              110, 185       none         +0.187 ns    +0.062 ns
                                after repair
routability-driven placement    52, 46         none         -0.695 ns    +0.068 ns
                                after repair
==============================  =============  ===========  ===========  =========

Both routed with no router violation. The routability-driven placement
halved the overflow at the full room but still closed only with none of
it, and its detailed route ended 0.695 ns short of setup, so the flow kept
its placement and raised the retry limit to 250 tracks, with the reason in
``flow/route_common.tcl`` (commit ``81bc586``). The design now routes with
none of the room reserved for pin access, where release 1.1's layout closed
at an eighth of it. That weakness stands in the README.

``make eco`` on that base added 257 instances (238 in release 1.3), none
resized or moved, and ended at +0.184 ns of setup at ss on the script's own
extraction; the margin adds to the compare copy of the lane's own metric,
which now carries the lead, so the script needed no change.

``make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` ran in a clean
checkout of commit ``0b5b28e`` and passed every project check of both
revisions and both sign-offs, with no step failed::

    == check            368 passed, 0 failed (utilization open, as listed)
    == check-flow       30 passed, 0 failed
    insertion delay 4.413 ns (limit 4.5), skew 0.458 ns (limit 0.7)
    PASS every clock budget and limit met
    PASS  17286 of 17286 scan flops in the 16 chains
    SIGNOFF PASS isar_demod-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    == base-signoff took 1910 s
    instances added 257, resized 0 (together 257 of 400 allowed), moved 0 of 1054 allowed, removed 0
    SIGNOFF PASS isar_demod-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    == eco-signoff took 2058 s

=============================  ==================  ==================  ==================
figure                         release 1.3         release 1.4 base    release 1.4 ECO
                               (``801f856``)       (``0b5b28e``)       (``0b5b28e``)
=============================  ==================  ==================  ==================
synthesized cells              72,144              72,638              72,614
setup slack, worst             +0.383 ns           +0.303 ns           +0.300 ns
hold slack, worst (ff)         +0.048 ns           +0.065 ns           +0.065 ns
power, sustained workload      159.57 mW           160.06 mW           160.12 mW
static IR drop VPWR, VGND      1.84%, 1.68%        1.86%, 1.66%        1.86%, 1.66%
clock insertion, skew at ss    4.361, 0.442 ns     4.413, 0.458 ns     4.415, 0.458 ns
utilization of rows left       58.4%               58.6%               
mutants caught                 27 of 30            27 of 30            27 of 30
=============================  ==================  ==================  ==================

The ECO revision's setup slack rose from +0.164 ns to +0.300 ns, because
its worst path is now the same window-search path as the base's, in lane 2
(``u_history.selected_newest[1]`` to ``b_grid[1]``). Timing, power and IR
figures rest on the SRAMs' typical-only view and are estimates. The
survivors are those of release 1.3 (7, 28, 29, 95, 100, 102 and 103). CI
passed on a clean checkout of ``0b5b28e`` (``.ci/run``, 27 of 30 mutants
caught), and ``make mutant-28`` shows mutant 27 of this draw failing the
``mixed`` run in every lane and term tried.

The hand-off views of both revisions were written in the same checkout
with ``make handoff handoff-check handoff-timing`` and ``make eco-handoff
eco-handoff-check eco-handoff-timing``. Both pass: 202 signal pins and 24
straps in each abstract, 245,921 and 245,913 instances in the netlists for
LVS, and the views' worst slack as in sign-off in both modes at both
corners. Their SPEF files hold the same nets, elements and values as
sign-off's own extraction (85,421 nets in the base, 85,678 in the ECO
revision, ``scripts/compare_views.py spef``). 121 of the 202 signal pins
lie elsewhere than in release 1.3's layout (40 on the other layer of their
edge, 9.20 um at the median and 77.52 um at most), compared with the pins
of the floorplan of ``801f856``, which the later stages do not move.
