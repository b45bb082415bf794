Hypothesis selection by jump score
==================================

This record is of the first layout of release 1.3. Commit ``9256e99``
replaced the jump score by the acquisition sums with a magnitude penalty
(run record *Selection by metric and magnitude*), which the three payloads
that this record leaves wrong prompted.

Release 1.3 changes the hypothesis selection in two steps. Commits
``0715c00`` (model) and ``e0e7f86`` (RTL) make the acquisition frames 1 to
9, replace the jump to the best pair sum by a jump to the largest jump
score, a hypothesis's metric plus 16 for each frame in which a neighbour
decided the same code, and let the steps compare the two neighbours'
metrics with the current one. Commit ``3fcb92c`` adds 8 for each frame of
agreement one pair farther out. The design specification, *Selection*,
gives the rule. **All figures are the reference model's.** The RTL agrees
with the model in every bench run.

The figures before the change come from the model of commit ``427ce22``
(release 1.2), taken with ``git archive 427ce22 model/isar_model.py`` into
``build/slip/427ce22/model`` beside the case generator of ``3fcb92c``, which
holds the whole-pulse transmitter. The figures after it come from commit
``3fcb92c``.

Cause
-----

The case generator's transmitter cut each raised-cosine pulse at three
symbols with a Hann taper, which removes most of the intersymbol
interference away from the symbol centres. With whole pulses (roll-off 0.4),
the window metric summed over the first frames peaks within about a step of
the true timing and is flat elsewhere, and on the data of a few frames a
hypothesis on the flat part, the one half a symbol away among them, can score
as high as the peak. The selection of release 1.2 jumped after frame 8 to
the stronger member of the best pair among pairs 1 to 6. A flank pair could
lead, and from a hypothesis on the wrong side the steps reached the true
timing across the 7/0 boundary, which moved the release index by a symbol.
Where the best pair held hypothesis 4, the lane stayed at 4 even when the
pair's other member lay nearer the true timing, half a sample off.

Agreement separates the two cases. Within about two steps of the true
timing every hypothesis decides the transmitted codes, so neighbours agree
in nearly every frame, while on the flat part they decide blends of
adjacent symbols and agree far less often.

Runs
----

Every population is run with ``model/slip_study.py --population NAME``, the
model taken from another folder with ``--model``. Payload n of a modulation
takes the seed s + 1,000,000 m + n, where m is 1 for 8DPSK and 0 for
π/4-DQPSK. The raised populations have no noise and send whole raised-cosine
pulses at an amplitude of 900, with ten symbols of random phase ahead of
the reference symbol and thirty random symbols after the payload
(``gen_cases.raised_payload``). The start offset is uniform within ±1.5
samples, and the carrier offset uniform within ±10 kHz where there is one.

==================  =========  ===========================  ===========  ==========
name                payloads   carrier offset               symbols      s
==================  =========  ===========================  ===========  ==========
raised              40,000     none                         200          60,000,000
raised-carrier      40,000     uniform within ±10 kHz       200          70,000,000
raised-short        14,000     uniform within ±10 kHz       6 to 40,     80,000,000
                                                            400 of each
==================  =========  ===========================  ===========  ==========

8DPSK payloads at leak 3, released other than as sent, before and after:

==============  =====================  ========  =========================
population      before                 after     run time, before and after
                                                 (workers)
==============  =====================  ========  =========================
raised          131 (14 a symbol off)  1 (none)  859 s (7), 2,492 s (3)
raised-carrier  145 (10 a symbol off)  1 (none)  893 s (7), 2,470 s (3)
==============  =====================  ========  =========================

The commands were ``python3 model/slip_study.py --population NAME --modes
8dpsk --leaks 3``, with ``--model build/slip/427ce22/model`` before. Before,
most wrong payloads had one symbol wrong from a lane left half a sample off
(such as seed 61,000,430, 0.46 samples early, which stayed at hypothesis 4),
and the rest came from a jump 1.5 samples or more off, 24 of them a symbol
off. After, the two that remain are
seeds 61,006,711 (0.68 samples early, 3 errors) and 71,036,243 (1.15
samples early and -1.6 kHz, 5 errors). Each jumped to a hypothesis about
1.2 samples from the true timing, whose score beat the nearest one's by 9
and 8 points, and its first 17 symbols held the errors until the steps had
brought the lane back, the shorter way.

Every leak and both modulations, after, on the first 5,000 payloads of a
modulation of each population:

================  ========  ==========  ==========  ========
population        8DPSK     π/4-DQPSK   leaks       run time
================  ========  ==========  ==========  ========
raised            0/5,000   0/5,000     0 to 7      1,229 s
raised-carrier    0/5,000   0/5,000     0 to 7      921 s
raised-short      1/14,000  0/14,000    0 to 7      186 s
================  ========  ==========  ==========  ========

The commands were ``--population raised --payloads 5000``, ``--population
raised-carrier --payloads 5000`` and ``--population raised-short``, each with
the model of ``3fcb92c`` and 3 workers. Each payload is decided at each of
the leaks 0 to 7. The one failure of ``raised-short`` is an 8DPSK payload of
20 symbols at leak 0 only (seed 81,005,964, 0.74 samples early, +7.0 kHz,
3 errors). At leak 0 the steps follow single frames' metrics.

Noisy workload
--------------

The start slip study's population (``python3 model/slip_study.py``, 23,600
payloads with noise 10, a carrier offset within ±5 kHz and start offsets
from -2.0 to +2.0 samples) has no slip within ±1.75 samples at any leak
for either modulation, against 2 of 4,000 at 1.25 to 1.5 samples and leak 3
and 33 of 1,200 at ±1.75 samples with the selection of release 1.2 (run
record *Detection of the reference model after the mend*). Its 743 slips
all lie at ±2.0 samples, half a symbol off, where about half of the
payloads slip whatever the selection does (985 before). The run took 996 s
with 3 workers.

The earlier populations of the case generator's cut pulses
(``--population timing``, ``carrier`` and ``drift``) have no wrong payload
at any leak. In ``short``, payloads of 1 to 3 symbols still fail, the same
at every leak: 8DPSK 4, 2 and 1 of 100, π/4-DQPSK 1, 0 and 1 of 100 (release
1.2: 8DPSK 12, 10, 4, 0 and 1 of 100 at 1 to 5 symbols). No payload of 4
symbols or more failed.

Weighting
---------

The weights were chosen on the slot results of the model, replayed through
candidate rules by a scratch script that was not kept. The first sample
held 70,000 payloads of whole pulses drawn apart from the populations above:
40,000 of 8DPSK without a carrier offset, 20,000 within ±10 kHz and 10,000
of π/4-DQPSK within ±10 kHz. A second sample held 40,000 payloads of 8DPSK
drawn with ``gen_cases.raised_payload`` from seeds 90,000,000 (none) and
91,000,000 (within ±10 kHz). With agreement on either side alone (16 a
frame), 3 payloads of each sample were released wrongly at leak 3. With
the pairs one farther out at 8 a frame as well, none of the first sample
was, at leaks 0, 3 and 7, and 1 of the second. An outer weight of 4 or 16
left 1 and 2 payloads of the first sample wrong at leak 3.

What stands
-----------

Without noise, within both input bounds and at a margin of 0, three of
the payloads above of 6 symbols or more are still released wrongly, each
from a jump about 1.2 samples off that won by a few points. Nine frames of
window metrics and decisions do not always tell such a hypothesis from the
true timing, and a later jump would need a longer release delay. The
design specification gives the figures in *Sample word*. The bench run
``test=leak`` checks twelve payloads of 200 symbols that the selection of
release 1.2 decided wrongly, and 42 payloads of 9 symbols whose jump is
won narrowly, against the model; the populations were not simulated on
the RTL.
