Start slips of the hypothesis selection
=======================================

This record studies the selection of commit ``8a23377``, and *Detection
of the reference model after the mend* covers the model after its mend.

A lane starts every payload at hypothesis 4 and steps at most once a frame
toward the best pair of metrics. No step is taken before frame 6. Until
frame 8 every pair but the two that hold the opposite hypothesis competes,
and from frame 9, the first release, only the neighbouring pairs do
(*Isar-Demod design specification*, *Hypothesis selection*). For 8DPSK at
leak 3 with the start flag 1.25 to 1.5 samples from the true timing, 90 of
4,000 payloads (one in 44) start the wrong way and release their symbols
from the neighbouring one (*Isar-Demod design review*, DR21).

This record counts those slips in the reference model, traces their cause,
and compares changes of the selection's combinational logic that one spare
cluster of 20 gates can build. **No change meets all three acceptance
conditions.** The changes that cut the slips by three quarters do so by
waiting for more frames of metrics, and the early decisions of payloads
that wait get worse, so some bench runs lose bits. The only change that
makes no bench run worse cuts the slips by a quarter. A timing estimate of
the design review, of which no run was kept, rules out the spare-built
forms as well.

Population
----------

You run the study with ``model/slip_study.py``. It draws payloads with the
case generator's ``LaneStream`` and decides them with the model's
``LaneModel``, one lane at a constant leak. Each rule is put in place of
``hyp_select`` inside the worker processes, and neither module is changed.

=====================  =====================================================
parameter              value
=====================  =====================================================
modulations            8DPSK and π/4-DQPSK
start offset           -2.0 to +2.0 samples in steps of 0.25
leak                   0, 3 and 7
payload                200 symbols (the workload run has 1,024, 200 and 60)
noise                  10 per component, as the workload run
frequency offset       uniform within ±5 kHz, as the workload run
amplitude              uniform 400 to 1,800, the generator's default
payloads a cell        200, and 1,000 in the four 8DPSK cells at ±1.25 and
                       ±1.5 samples, leak 3 (the target cells)
total                  102 cells, 23,600 payloads, 4.72 million symbols
=====================  =====================================================

The interface specification bounds the start offset at 1.5 samples
(``gen_cases.TIMING_LIMIT``). The study lifts the bound to 2.0 inside its
own workers only and prints a note of it. At ±2.0 samples the start falls
half-way between two symbols, and the lane is as right going either way,
so about half of those payloads slip with any rule.

Payload n of a cell is drawn with ``random.Random(seed + n)``, where the
cell's seed is 1,000,000 m + 100,000 L + 10,000 (4τ + 8), m is the
modulation bit of the sample word (1 for 8DPSK), L the leak and τ the
offset in samples. Every rule sees the same payloads, and a larger draw
keeps the first ones. The seeds are in the CSV.

Slips
-----

The n-th decision that a payload releases comes from index i of hypothesis
h, which samples the channel at f(i) + h/2 = s − 6 + 4i + h/2. The decision
belongs to the transmitted symbol j whose centre s + 4(j − 1) + τ lies
nearest to that instant, j = round(i + (h/2 − 2 − τ)/4). **A payload slips
when any of its decisions has j ≠ n**, that is when the released decisions
lose or double a symbol against the transmitted ones, or when the payload
releases a count other than its N symbols. A decision exactly half-way
between two symbols, which can happen where τ is a multiple of 0.5, is
taken as symbol n and is not a slip by itself.

A *symbol error* is a decision whose code differs from that of its own
symbol j, so a slipped stretch is not counted again as errors. The bit
errors are those that the case generator prints (``bit_errors``), which
count both. As a check on the definition, the study also counts payloads
whose released codes align with the transmitted ones at a lower edit
distance than their Hamming distance. In the base population these are
1,431 payloads against 1,442 slips.

Base figures
------------

The figures come from ``python3 model/slip_study.py --rules candidates
--tag candidates``, which runs every candidate below on the whole
population in 521 s with 8 workers and writes every cell's figures, the
seeds of the slipping payloads and the time to the first step to
``build/slip/slip_candidates.csv``. A smoke test with a few payloads a cell
is ``--quick`` (12 s).

Slipping payloads of 200, or of 1,000 where marked:

=======  =====  =====  =====  ==========  ==========  ==========
offset   8DPSK  8DPSK  8DPSK  π/4-DQPSK   π/4-DQPSK   π/4-DQPSK
samples  L = 0  L = 3  L = 7  L = 0       L = 3       L = 7
=======  =====  =====  =====  ==========  ==========  ==========
-2.00    108    96     92     103         102         85
-1.75    51     47     32     0           0           1
-1.50    7      22 *   4      0           0           0
-1.25    11     39 *   6      0           0           0
-1.00    1      0      0      0           0           0
-0.75    16     3      2      0           0           0
-0.50    1      0      0      0           0           0
-0.25    14     2      2      0           0           0
0.00     2      0      0      0           0           0
+0.25    6      0      0      0           0           0
+0.50    2      0      0      0           0           0
+0.75    14     1      1      0           0           0
+1.00    3      1      1      0           0           0
+1.25    9      23 *   4      0           0           0
+1.50    6      6 *    2      0           0           0
+1.75    36     23     35     1           0           0
+2.00    96     84     102    48          42          47
=======  =====  =====  =====  ==========  ==========  ==========

The target cells hold 90 slips in 4,000 payloads (2.3%), every other cell
1,352 in 19,600, of which 121 lie within the 1.5-sample bound. The cell at
+1.5 samples has only 6 in 1,000, so it was drawn again with 4,000 payloads
(``--rules base,all6,farop6,f11n12,all_f11n12,all_f12n13,farop_f9n16
--offsets=1.5 --modes 8dpsk --leaks 3 --target-payloads 4000 --tag
plus15``, 52 s with 7 workers), which gave 48. Negative offsets slip more
often. For a positive offset the hypotheses on the wrong side see the
random idle symbol before the reference symbol in their first window, which
costs them metric in exactly the frames that decide. For a negative offset
they see payload symbols only. π/4-DQPSK slips only beyond the bound. At
leak 0 8DPSK also slips within ±1 sample, because each step then rests on
one window metric.

Cause
-----

``python3 model/slip_study.py --cause build/slip/slip_candidates.csv``
(5 s) replays the 90 slipping payloads of the target cells and finds the
first step away from the true timing:

- 85 of them step wrong in frame 6, the first frame that may step, 3 in
  frame 7 and one each in frames 11 and 23, every one from hypothesis 4.
- In 76 the best pair was the one 2.5 steps away on the wrong side (offset
  5 for a positive start offset, 2 for a negative one), in 14 the one 1.5
  steps away.
- That pair beat the lane's own sum and every pair on the right side by a
  median of 23 and at most 118, in pair sums of about 10,000.

The window metric is a weak timing detector. Away from the true timing it
is nearly flat, and for some data a sample 1 to 1.5 samples after the
previous symbol scores as high as the true timing. In frame 6 the pair sums
still carry mostly frames 1 to 5, whose windows hold one to five terms and
barely differ between hypotheses, so a few LSBs decide the direction. One
step down from hypothesis 4 at +1.5 samples puts the lane on the half-way
point (hypothesis 3). The pairs at the true timing (6 and 7) are then 3.5
steps away, so they count as opposite and never compete again, and from
frame 9 only the neighbouring pairs do. The lane settles on the flank of the
previous symbol and releases every symbol one index early.

An excerpt of payload 144 of the cell at +1.5 samples, leak 3 (``--trace
base 8dpsk 1.5 3 144 --frames 10``). The true timing is hypothesis 7, w
is the window metric of each hypothesis and m the accumulated metric::

    k=6  w     2214   2262   2288   2206   2250   2206   2260   2272
         m     4860   4972   5018   4854   4933   4847   4966   4993
         pair  9832   9990   9872   9787   9780   9813   9959   9853  4->3 released []
    k=7  w     2232   2260   2271   2231   2283   2231   2261   2279
         pair 13096  13273  13141  13079  13073  13080  13255  13133  3->2 released []
    k=9  w     2254   2263   2278   2255   2275   2234   2268   2275
         pair 18498  18674  18549  18484  18453  18446  18658  18554  2->2 released [1]
    symbol of releases 1 to 12: [0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11]

In frame 6 pair 1 (hypotheses 1 and 2, offset 5) leads pair 6 (hypotheses
6 and 7) by 31 and wins, and pair 7, which also holds the true timing, is
opposite. Hypothesis 2 keeps scoring with the true timing (2,278 against
2,275 in frame 9), so the lane stays there, and the payload releases the
reference symbol's step first and loses its last symbol.

Candidates
----------

Each candidate is a change of ``isar_hyp_select`` on the signals of its
RTL. A gate count is in 2-input gates of one lane's spare cluster (4 nand2,
4 nor2, 4 inv, 2 mux2, 2 a21oi, 2 o21ai, 2 xor2), where ``>= n`` on
``frame_index`` is its decode and ``many_frames`` alone is frame 16 and
later. None needs a flip-flop. The model names are those of the script
(``--list-rules``). The acceptance conditions are at most 22 slips in the
target cells (a fall by three quarters), at most 1,352 in every other cell
together, and no bench run with more bit errors than the base. The last
column counts those runs at the bench's seed (see *Bench runs*).

============  ============================================================  ======  ======  ======  ==========
rule          change                                                        gates   target  other   bench runs
                                                                                    slips   slips   worse
============  ============================================================  ======  ======  ======  ==========
base          as built                                                      0       90      1,352
near6         ``released := steering``                                      0       397     1,936   6
all6          wide input of the ``low_reach`` and ``wrap_reach`` muxes      4       69      1,118   none
              tied high, so the opposite pairs compete until frame 8
farop6        wide input := nand2(near input, xor2(offset[1],               4       61      1,139   3
              offset[0])), so the pairs 1.5 steps away do not
              compete until frame 8
narrow12      ``released := many_frames | frame_index >= 12``               3       87      1,346   2
first7        ``steering := many_frames | frame_index >= 7``                6       70      1,368   2
first8        ``steering := many_frames | frame_index >= 8``                3       54      1,413   3
f9n10         ``steering := released``, ``released`` from frame 10          3       35      1,408   5
f10n11        first step in frame 10, ``released`` from frame 11            6       26      1,399   8
f11n12        first step in frame 11, ``released`` from frame 12            6       20      1,375   8
f12n13        first step in frame 12, ``released`` from frame 13            5       17      1,354   8
all_f11n12    f11n12 and all6                                               6       21      1,235   8
all_f12n13    f12n13 and all6                                               5       16      1,223   8
farop_f7n16   first7, farop6 and ``released := many_frames``                10      23      1,113   5
farop_f9n16   farop6, ``steering := released`` and                          4       18      1,164   5
              ``released := many_frames``
trunc7        ``best_pair[6:0]`` inputs of the ``better`` compare           0       74      1,288   5
              tied low
tie_high      equal sums also win in ``low_wins`` and ``wrap_wins``         ~40     91      1,362   not run
compare_ge    ``better := best_pair >= compare_pair``                       ~40     101     1,644   not run
============  ============================================================  ======  ======  ======  ==========

The last two need a 20-bit equality and do not fit. The synthesized netlist
has merged the reach decodes into the compare logic (*Isar-Demod design
review*, DR31), so no mux input can be tied, and ``all6`` needs an xor2 and
a nand2 on ``released`` for each reach, 4 gates. Changes that move the
first step need the release pointer's condition, that a step from 0 to 7
never comes before the first release. Every candidate keeps the first step
in frame 6 or later, and the model raised no pointer fault in any payload.

Three families were swept further on the target cells alone with
``--rules grid --modes 8dpsk --leaks 3 --offsets=-1.5,-1.25,1.25,1.5 --tag
grid`` (153 s with 7 workers). ``--list-rules`` prints the 28 rules of the
group ``grid``, and the table gives their figures by family:

================================  ===================================  ================
family                            target slips                         symbol errors
================================  ===================================  ================
first step F, narrow from F + 1   69, 54, 35, 26, 20, 17, 8, 3 for F   845 to 14,059
                                  = 7, 8, 9, 10, 11, 12, 14, 16
opposite pairs in reach, narrow   69, 66, 65 for frames 9, 12, 16;     203 to 652
later (all)                       50 and 33 with the first step in 7
                                  and 8
no pairs 1.5 steps away, narrow   61, 50, 33 for frames 9, 12, 16;     692 to 1,619
later (farop)                     23 and 18 with the first step in 7
                                  and 9
margin: compare above bit 6 or    86 and 74 above bit 6 and 7; above   923 to 1,550
7, or above bit 8 before the      bit 8 until the narrow frame, 38
narrow frame                      (all, frame 12), 42 (frame 16) and
                                  17 (farop, frame 14)
================================  ===================================  ================

The base has 899 symbol errors in these cells. A compare above bit 8 in
every frame stops a lane at leak 0 from stepping at all, since its pair
sums are only about 4,500. For 8DPSK at leak 0 within the bound it gives
111,504 symbol errors against 1,956, and a compare above bit 7 gives 2,833
(``--rules base,f6n9t7,f6n9t8 --modes 8dpsk --leaks 0
--offsets=-1.5,-1.25,-1,-0.75,-0.5,-0.25,0,0.25,0.5,0.75,1,1.25,1.5 --tag
leak0_compare``, 24 s with 7 workers). A margin that acts only
before the narrow frame needs eight gated ``best_pair`` inputs, about 16
gates, on top of the reach change, and raises the slips at leak 0.

The counts are small. A figure of 20 slips has a spread of about ±4, so a
difference of a few slips in one cell means little, although every rule
sees the same payloads.

Bench runs
----------

``python3 model/slip_study.py --bench --rules buildable --workers 7``
(154 s) copies the model and the case generator to
``build/slip/bench/RULE/model``, puts the rule in place of ``hyp_select``
there, and generates every scenario at the bench's seed 2024 into
``build/slip/bench/RULE/cases``. The base copy gives the 20 case files of
the ten scenarios in ``tests/cases`` byte for byte. The run was made again
after the ``lanes`` case changed to disable lane 2 during the flush steps
(commit 639dd2a), and only the ``lanes`` row moved. The table gives the bits
that differ from the transmitted ones, as the generator prints them:

=========  ======  =====  =====  ===========  ======  ==========
scenario   bits    base   all6   farop_f9n16  f11n12  all_f11n12
=========  ======  =====  =====  ===========  ======  ==========
workload   23,112  0      0      90           3       3
dqpsk      5,470   4      4      23           26      26
wrap       10,350  221    221    21 †         336 †   336 †
leak       9,499   27     27     31           32      32
resets     2,399   0      0      0            2       2
lanes      2,766   2      2      5            12      12
ready      4,996   13     13     7            7       8
stall      3,260   0      0      0            3       3
mixed      5,225   477    467    466          476     476
counters   593     0      0      1            1       1
=========  ======  =====  =====  ===========  ======  ==========

† The wrap scenario draws a lane again until its payloads cross the wrap,
which depends on the rule, so these runs decide other payloads (10,302 and
10,422 bits) and are not a paired comparison. The other scenarios drew no
payload again. The run prints every candidate's figures and then the runs
that each makes worse than the base, ``wrap`` included and marked where it
drew other payloads. Those counts are the last column of the candidates'
table.

The late first step costs bits in the first symbols of payloads that start
more than a sample off, which are released before the lane gets there, and
in short payloads (``dqpsk``), which end before it steps. ``farop_f9n16``
loses 90 bits in the workload run. There, with the pairs 1.5 steps away out
of reach, lane 1's 60-symbol payload swings between hypotheses 4 and 3
until frame 16, walks down from there, and slips.

Other seeds
~~~~~~~~~~~

The bench holds one draw of each scenario, seed 2024, and several of the
verdicts above turn on a single payload. ``python3 model/slip_study.py
--bench --seeds 2024,2025,2026,2027,2028,2029,2030,2031,2032 --rules
base,all6,farop6,farop_f9n16,first8,f9n10,all_o5g96n16 --workers 7``
generates every scenario on nine seeds with each rule, in 747 s. For every
scenario but ``wrap`` it counts the runs in which the rule's decisions
differ from the transmitted bits in more bits than the base rule's, and in
fewer, and it lists the runs that are worse. ``wrap`` is left out because
it draws again for each rule. Every count below is over the same 81 runs,
nine scenarios on each of the nine seeds, seed 2024 included:

==============  ===========  ===========  ===================
rule            runs worse   runs better  bits that differ
                (of 81)      (of 81)      (of 539,228)
==============  ===========  ===========  ===================
base                                      7,491
all6            9            8            7,394
farop6          17           11           7,615
farop_f9n16     42           16           6,684
first8          16           9            7,376
f9n10           34           12           7,811
all_o5g96n16    13           26           6,658
==============  ===========  ===========  ===================

``all6`` makes 9 of the 81 runs worse, none of them on seed 2024. The
largest are a ``stall`` run of seed 2027 (284 bits against none) and a
``ready`` run of seed 2028 (108 against none), so no spare-built candidate
meets the third condition on other draws either. ``farop_f9n16`` loses 11%
fewer bits than the base over the 81 runs, but it is worse in 42 of them,
18 by 5 bits or more. The closest rule beyond the spares,
``all_o5g96n16``, also loses 11% fewer bits (6,658 against 7,491). It is
better in 26 of the 81 runs and worse in 13, 11 of those by one or two
bits. Two of the 13 are the ``dqpsk`` and ``leak`` runs of seed 2024.

Time to the first step
----------------------

Mean frame of the first step, and the 90th percentile, in the target cells:

=============  ==========  ==========  ==========  ==========
rule           -1.50       -1.25       +1.25       +1.50
=============  ==========  ==========  ==========  ==========
base           6.07, 6     6.06, 6     6.04, 6     6.03, 6
all6           6.01, 6     6.06, 6     6.04, 6     6.02, 6
farop_f9n16    9.00, 9     9.01, 9     9.01, 9     9.01, 9
all_f11n12     11.00, 11   11.01, 11   11.03, 11   11.01, 11
=============  ==========  ==========  ==========  ==========

Within the 1.5-sample bound the mean over every payload that steps is frame
10.3 for the base, 10.3 for ``all6``, 14.7 for ``farop_f9n16`` and 15.3 for
``all_f11n12``. The means are long because payloads that start close to the
true timing step late or never. The CSV gives both figures for every cell.

Result
------

No candidate passes. The smallest change that meets the two slip conditions
is ``farop_f9n16``, with 4 gates (2 xor2, 2 nand2 on the near decodes) and
no flip-flop, which cuts the target slips from 90 to 18 and the others from
1,352 to 1,164. It makes five bench runs worse, the workload run by one
slipped payload. The rules that only delay the first step (``f11n12`` and
later) meet the first condition, but not the second unless the opposite
pairs compete as well (``all_f11n12``, 6 gates), and every one of them
makes eight bench runs worse.

Timing rules out the spare-built forms in any case, although this study
timed nothing. By an estimate of the design review (DR31) on the base
layout at ss, the decodes and their loads lie 160 to 410 um from the lane's
spare cluster in lanes 1, 4 and 5, and a cluster ``xor2`` and ``nand2`` with
wires of 300 um each way take about 2.4 ns, with their slew near the 1.5 ns
limit, against +0.6 to +0.8 ns of slack at the ``best_pair`` registers. A
spare-built change of the reach or of the frame decodes would therefore fail
setup in those lanes. No run, report or command of that estimate was kept.

``all6`` is the only candidate that makes no bench run worse on the bench's
seed. Over the 81 runs of nine seeds in *Other seeds* it makes 9 worse,
none of them on that seed. It cuts the target slips by a quarter (90 to 69,
and 48 to 30 at +1.5 samples in the larger draw), the other slips from
1,352 to 1,118, and the symbol errors within the bound from 3,626 to 3,181.
It lets the pairs that hold the opposite hypothesis compete until frame 8,
with the step taken toward the nearer side of their centre, so a lane at
hypothesis 4 with the true timing at 7 also sees pair 7::

    low_reach  = ~released | (low_offset[2]  ~^ low_offset[1])
    wrap_reach = ~released | (wrap_offset[2] ~^ wrap_offset[1])

A larger cut needs more information before the first release than frames
6 to 8 hold. A release delay of 12 instead of 8 was tried as a check. It is
not a change of the selection, and it alters the latency and the start
spacing of the interface. The target cells were run with ``python3
model/slip_study.py --release-delay 12 --rules
base,f10n13,all_f10n13,all_f11n13 --modes 8dpsk --leaks 3
--offsets=-1.5,-1.25,1.25,1.5 --tag delay12 --workers 7`` (39 s), and
the bench with ``python3 model/slip_study.py --bench --release-delay 12
--rules base,all_f10n13,all_f11n13 --workers 7`` (18 s). With the first
step in frame 10 and all pairs in reach (``all_f10n13``) it gives 21 slips
in the target cells and fewer symbol errors than the base rule at that
delay (229 against 685). The ``dqpsk`` run rises from 4 to 19 bits,
though. The base rule at that delay steps from 0 to 7 before the first
release in the ``wrap`` run, which the model refuses, so the bench command
reports that run as failed and exits with 1.

Smallest fix beyond the spares
------------------------------

A full-mask revision may add flip-flops, adders and comparators to the
selection, as long as the interface, the frame schedule, the release delay
of 8 frames and the window search stay as they are. Six families of rules
were tried in the same population. **No rule meets all three acceptance
conditions.** The closest is ``all_o5g96n16``. It cuts the target slips
from 90 to 8 and the other slips from 1,352 to 1,134, and it makes two
bench runs worse by 2 bits each (``dqpsk`` 6 against 4, ``leak`` 29
against 27). Every rule that cuts the target slips by three quarters holds
back some step that the base rule takes in frames 6 to 9, and the bench
has a payload of that kind in both of these runs.

You name a rule of this section by its tokens, with the reach before the
narrow frame as an optional prefix (``all_``, ``farop_``). ``--list-rules``
prints the named ones and the groups, ``--rules beyond`` runs the named
ones, and ``--rules families`` the rules of the *Families* table:

=========  ==================================================================
token      meaning
=========  ==================================================================
``fN``     first step in frame N (6)
``nN``     narrow frame N, from which only the near pairs compete (9)
``cN``     step only if the best pair lay on the same side in the N frames
           before
``mN``     before the narrow frame the best pair must beat own + N
``rN``     as ``m`` with own >> N
``dN``     before the narrow frame the best pair must beat the best pair
           on the other side by N
``u1``     the rules of the frames before the narrow frame hold until the
           first step
``w3``     before the narrow frame, sums of three metrics centred on each
           hypothesis
``xN``     steps of up to N hypotheses up to frame 9, toward the nearer
           hypothesis of the best pair
``gN``     a step to 2 or more from hypothesis 4 must beat the best pair
           on the other side by N (before the narrow frame, or frame
           ``hN``)
``qN``     as ``g`` with own >> N
``pN``     as ``g`` against own + N
``o1``     a step toward the two pairs that hold the opposite hypothesis
           goes toward hypothesis 4
``o5``     of those two pairs only the one whose centre lies toward
           hypothesis 4 competes, and from frame 9 only a lane within one
           step of hypothesis 4 keeps the wide reach
=========  ==================================================================

``o2``, ``o3``, ``o4`` and ``o6`` are variants of ``o1`` and ``o5`` that
did no better (see ``make_full_rule``). A rule with ``x`` steps across the
7/0 boundary by two or three. The study then replaces the model's
``crossing`` so that the ``Sequencer`` moves the release pointer by one
for any such step, and the rule stops at hypothesis 0 going down before the
first release, since the pointer cannot fall below index 1. The RTL then
needs ``cross_up`` and ``cross_down`` from the carry of ``next_hyp``
instead of the 7 and 0 decodes, and the same stop on ``step_down``.

Families
~~~~~~~~

The target figures come from the four target cells, ``python3
model/slip_study.py --rules families --modes 8dpsk --leaks 3
--offsets=-1.5,-1.25,1.25,1.5 --tag families --workers 7`` (148 s), and
the bench column from ``python3 model/slip_study.py --bench --rules
families --workers 7`` (230 s). The base has 90 slips and 899 symbol errors
in those cells. Costs are a lane's gates and flip-flops on the RTL's
signals. A side compare (``d``, ``g``, ``q``) keeps a running best pair for
each side of the current hypothesis (20 + 3 flip-flops, a 20-bit mux in
front of each running compare), and at the end of the frame picks the side
(one 20-bit compare), adds the margin to the other side (a constant or
own >> N) and compares once more, which comes to about 235 gates. Every
cost with a side compare is a lower bound, since each side's best pair
must also be registered during the writes (DR34).

===============  ============  ==========  ======  =====  ==========
rule             family        gates, FFs  target  other  bench runs
                                           slips   slips  worse
===============  ============  ==========  ======  =====  ==========
c1               confirm       6, 2        81             2 ‡
all_c1           confirm       6, 2        69             2 ‡
m64              own margin    30, 0       76             5 ‡
m128             own margin    30, 0       75             5 ‡
m256             own margin    30, 0       176            5 ‡
r7               own margin    60, 0       83             5 ‡
all_r7           own margin    60, 0       68             5 ‡
d32              side margin   235, 23     63             1
d64              side margin   235, 23     68             4
d128             side margin   235, 23     120            6 ‡
all_d64u1        side margin   240, 24     25             5
all_d96u1        side margin   240, 24     8              4
w3               three sums    70, 41      128            6 ‡
w3d64            three sums    305, 64     86             4 ‡
x2f8             stride        30, 0       54             3 ‡
all_x2f8n16      stride        30, 0       51             3 ‡
x3f9n16          stride        30, 0       34             4
all_x3f9n16d32   stride        265, 23     20             5 ‡
all_x3f9n16d48   stride        265, 23     14             5 ‡
all_g64n16       opposite      245, 23     19             4 ‡
all_o1n16        opposite      10, 0       32      1,086  2 ‡
all_o1g64n16     opposite      250, 23     16      1,181  4 ‡
all_o1g96n16     opposite      250, 23     7       1,296  3 ‡
all_o1g128n16    opposite      250, 23     3       1,363  4 ‡
all_o1q7n16      opposite      270, 23     4       1,123  3 ‡
all_o5g64n16     opposite      265, 23     18      1,087  3
all_o5g96n16     opposite      265, 23     8       1,134  2
all_o5q7n16      opposite      285, 23     5       1,063  3 ‡
===============  ============  ==========  ======  =====  ==========

A blank means that the rule was not run on the whole population. The
bench column counts every scenario at seed 2024, ``wrap`` included.
‡ One of them is ``wrap``, on a draw of other payloads than the base's
(10,302 or 10,422 bits against 10,350), so that run is not a paired
comparison. The paired runs below show that ``all_o1g96n16`` and
``all_o5q7n16`` lose about 210 bits on their own draw.

Every rule of the table makes at least one bench run worse. ``d32`` comes
nearest, worse only in ``lanes`` (4 bits against 2), but it leaves 63 of the
90 target slips.

Why each family was expected to help, and what happened:

- **Confirmation.** A wrong step that rests on a few LSBs should not repeat
  in the next frame. It does, because the sums of two consecutive frames
  share every term but one, so ``c1`` removes only 9 slips.
- **Margin over the lane's own sum.** In the slipping payloads the wrong
  pair beats the lane's own sum by a few hundred but beats the best pair
  on the right side by only 23 (median). The margin therefore delays the
  right steps as much as the wrong ones, and a lane that reaches frame 9
  still at hypothesis 4 then sees only the near pairs, where the flank of
  the previous symbol wins as often.
- **Side margin.** It measures exactly the quantity that decides a slip, the
  lead of one side over the other. Before frame 9 alone it holds too few
  payloads back. Held until the first step it reaches 8, but lanes whose
  true timing lies within a step wait for many frames, and ``all_d64u1``
  makes five bench runs worse, among them ``dqpsk`` (7 bits against 4).
- **Sums of three metrics.** They average more, but they also widen the
  flank of the previous symbol, which is as flat as the true peak, and the
  slips rise.
- **Later first step with a stride.** A lane that decides in frame 8 or 9
  and arrives by frame 9 releases from the same hypothesis as the base
  rule, but the metrics of frames 8 and 9 decide little better than those
  of frame 6 (54 and 34). With a side margin it reaches 20, or 14 with a
  margin of 48, but ``all_x3f9n16d32`` loses 14 more bits than the base in
  the short payloads of ``dqpsk``, which end before the step.
- **Opposite pairs until frame 16.** A lane that steps to hypothesis 3 at
  +1.5 samples is at the half-way point and has not slipped yet. It can
  come back only if the pairs at the true timing, 3.5 steps away, still
  compete, and the side margin keeps it from the next step to 2 while the
  evidence is weak. The geometric direction to an opposite pair crosses
  the 7/0 boundary the wrong way in drifting payloads: ``all_g64n16``
  loses a 300-symbol payload in ``wrap`` (470 bits against 221 on the
  base's draw). Steering toward hypothesis 4 (``o1``) fixes that payload
  but turns a lane of the rule's own ``wrap`` draw away from a timing that
  drifts toward the boundary (231 bits against 21). ``o5`` keeps only the
  opposite pair on the side of hypothesis 4, and from frame 9 only for a
  lane that has not left hypotheses 3 to 5, which no longer loses a
  drifting payload.

The whole population was run for the rules with an ``other`` figure
(``--rules base,all6,all_o1n16,all_o1g64n16,all_o1g96n16,all_o1g128n16,all_o1q7n16,all_o1g96n20
--tag full``, 286 s, and ``--rules base,all_o5g64n16,all_o5g96n16,all_o5q7n16
--tag full2``, 229 s). ``all_o1g128n16`` (3 target slips) fails the
second condition with 1,363 other slips, because an absolute margin holds
back most steps at leak 0, where the pair sums are about 4,500. The
margin of own >> 7 scales with the sums and gives the fewest other slips.

Bench runs
~~~~~~~~~~

The bench run of the families gives for the ``o5`` rules:

=========  ======  =====  ============  ============  ===========
scenario   bits    base   all_o5g64n16  all_o5g96n16  all_o5q7n16
=========  ======  =====  ============  ============  ===========
workload   23,112  0      0             0             0
dqpsk      5,470   4      6             6             6
wrap       10,350  221    18 †          18 †          233 †
leak       9,499   27     29            29            29
resets     2,399   0      0             0             0
lanes      2,766   2      2             2             2
ready      4,996   13     17            4             5
stall      3,260   0      0             0             0
mixed      5,225   477    463           462           463
counters   593     0      0             0             0
=========  ======  =====  ============  ============  ===========

† A draw of 10,302 bits. Because ``wrap`` draws again until its payloads
cross the boundary, you compare it in pairs with ``--paired wrap --rules
...``, which decides every rule's draw with every rule (about 20 s a
rule):

=============  ============  ============  ============  ============
draw           base          all_o1g96n16  all_o5g96n16  all_o5q7n16
=============  ============  ============  ============  ============
base           221/10,350    23/10,350     24/10,350     26/10,350
all_o1g96n16   21/10,302     231/10,302    14/10,302     233/10,302
all_o5g96n16   25/10,302     17/10,302     18/10,302     18/10,302
all_o5q7n16    21/10,302     231/10,302    14/10,302     233/10,302
=============  ============  ============  ============  ============

Each row is one draw, each column the rule that decides it (``python3
model/slip_study.py --paired wrap --rules
base,all_o1g96n16,all_o5g96n16,all_o5q7n16``, 120 s). ``all_o5g96n16`` is
better than the base on both draws, and the rules with ``o1`` or ``q7``
lose one payload of their own draw.

The two bits lost in ``dqpsk`` come from one 33-symbol 8DPSK payload. The
base rule steps 4, 5, 6 in frames 7 and 8 and decides it without error.
``all_o5g96n16`` holds the step from 5 to 6 for want of margin, then
steps back to 4 for three frames toward the opposite pair, and releases
three symbols from hypothesis 4. In ``leak`` a 128-symbol payload stays at
hypothesis 3 until frame 16 where the base rule steps to 2 in frame 7.
Both are steps that the rule is meant to hold back, taken by the base rule
on the same weak evidence as the wrong ones in the target cells.

Closest rule
~~~~~~~~~~~~

``all_o5g96n16`` changes the selection as follows, and its model is
``make_full_rule(narrow=16, wide=all, far_side=96, homeward=5)``:

#. ``released`` becomes ``many_frames | (frame_index >= 9 &
   hypothesis ∉ {3, 4, 5})``, so the wide reach holds until frame 15 for a
   lane within one step of hypothesis 4.
#. In the wide reach every pair competes but one. A lane below hypothesis
   4 leaves out the pair at offset 4 (``low_offset`` or ``wrap_offset``
   equal to 4), a lane above it the pair at offset 3.
#. The running best is kept for each side of the current hypothesis
   (``low_offset[2]``), and a step that takes ``next_hyp`` to 2 or more
   from hypothesis 4 in the wide reach needs the winning side's best to
   exceed the other side's best + 96 as well as the lane's own sum.

It costs at least 265 gates and 23 flip-flops a lane, plus the registers
that hold each side's best pair during the writes. The design review asks
for those (DR34), because the side compare, add and second compare cannot
follow the present compare, which already takes about 6.9 ns at ss, in the
selection cycle. Its first step comes
in the same frame as the base rule's (mean 6.02 in the target cells, 90th
percentile frame 6, and 10.0 against 10.3 over every payload within the
bound that steps). Its symbol errors within the bound are 3,329 against
3,626, and 326 against 899 in the target cells.

Not run
-------

- No rule of this record was put into the RTL or simulated in the
  testbench. The bench comparison is the model's decisions against the
  transmitted bits.
- The study timed nothing. The gate counts are taken on the RTL's signals,
  and the only timing figures for the spare-built changes are the design
  review's estimate under *Result*, of which no run was kept. No rule
  beyond the spares was synthesized or timed. Their costs leave out the
  registers of each side's best pair that DR34 asks for.
- The hysteresis revision (ECO) was not run. Its margin over the lane's own
  sum acts in every frame, unlike the own margin of this record, which acts
  before frame 9 only.
- The whole population was run only for the rules with a figure in the
  *other slips* columns. The other rules beyond the spares have the target
  cells and the bench only.
- The third condition turns on single payloads (2 bits in one payload each
  of ``dqpsk`` and ``leak``). Eight more seeds were run for the rules of
  *Other seeds* only, and only in the model.
- After the ``lanes`` case changed, every bench command of this record was
  run again with 7 workers, and so were the grid, the *Families* target
  run, the release-delay run, the +1.5-sample redraw, the leak-0 compare
  and the trace, whose figures match the earlier ones. The whole-population
  runs (``--rules candidates``, ``--tag full`` and ``--tag full2``) were
  run again in their quick forms only (``--quick``, 6 to 13 s, and
  ``--cause`` on the quick CSV), since they take 4 to 9 minutes and draw no
  bench case. Their figures are those of the first runs.
- Only leaks 0, 3 and 7, one payload length, and a constant timing offset
  without drift were run. The drift is covered only by the bench's ``wrap``
  and ``mixed`` runs.
