Detection of the reference model after the mend
===============================================

Commit ``e9f8881`` changes the detection of the reference model in three
places. The interpolator is a lowpass with a 1.25 MHz cutoff
(coefficients over 128) instead of 0.75 MHz. Each hypothesis of the window
search keeps an estimate of the carrier's rotation a symbol and removes it
from its terms from frame 4 on. The selection sums the window metrics of
frames 1 to 8 without a leak, jumps once after frame 8 (or after a shorter
payload's last frame) to the stronger member of the best of pairs 1 to 6,
and from frame 9 steps toward a neighbouring pair only after four wins in
a row in one direction.

This record compares the detection of that model with the one before it,
commit ``8a23377``. **All figures are the reference model's.** The RTL, the
layouts and the design specification still carry the interpolator and
the selection of ``8a23377``, and no bench run was made on the new model.

In the slip study's population of 23,600 payloads, the mended model slips
2 payloads within the specified start offset of 1.5 samples, against 211
before, and 2 where DR21 counts 90 in its cells. In noiseless payloads with
a start offset within 1.5 samples and a carrier offset within 10 kHz, no
payload of 6 symbols or more differs from what was sent, at any leak.
Before, up to 61% of the 8DPSK payloads did.

Runs
----

The figures before the mend come from commit ``8a23377``, and those after
it from commit ``f1e983a``, whose model is that of ``e9f8881``. You run
every population with ``model/slip_study.py``. At ``f1e983a`` the study decides every payload with the model's own
``LaneModel`` and takes the model from another folder with ``--model``.
The earlier model is taken from its commit with ``git archive 8a23377
model/isar_model.py model/gen_cases.py | tar -x -C build/slip/8a23377``.
On that model the study of ``f1e983a`` gives, in its quick form, the same
figures in every row of the CSV as the study of ``8a23377`` with its rule
``base``.

===========================  ===============================================  ========
population                   command, each with ``--workers 5``               run time
===========================  ===============================================  ========
workload, before             in ``8a23377``: ``python3 model/slip_study.py``  464 s
                             ``--rules base --tag before``
workload, after              ``python3 model/slip_study.py --tag after``      456 s
noiseless, after             ``python3 model/slip_study.py --population P``   33 to
                             ``--tag P_after``                                98 s
noiseless, before            the same with ``--model build/slip/8a23377/``
                             ``model --tag P_before``
===========================  ===============================================  ========

P is one of ``timing``, ``carrier``, ``short`` and ``drift``. The study
writes ``build/slip/slip_TAG.csv`` and ``build/slip/detection_TAG.csv``,
with the seed of every slipping or failing payload.

Workload population
-------------------

The population is the one of *Start slips of the hypothesis selection*:
both modulations, start offsets of -2.0 to +2.0 samples in steps of 0.25,
leaks 0, 3 and 7, payloads of 200 symbols, noise 10 a component, a carrier
offset uniform within ±5 kHz and the generator's amplitude of 400 to
1,800. A cell holds 200 payloads, and the four 8DPSK cells at ±1.25 and
±1.5 samples, leak 3, hold 1,000. That is 102 cells and 23,600 payloads,
with the same seeds and the same slip definition.

Slipping payloads, before / after:

=======  =======  =======  =======  =========  =========  =========
offset   8DPSK    8DPSK    8DPSK    π/4-DQPSK  π/4-DQPSK  π/4-DQPSK
samples  L = 0    L = 3    L = 7    L = 0      L = 3      L = 7
=======  =======  =======  =======  =========  =========  =========
-2.00    108/101  96/102   92/100   103/102    102/89     85/97
-1.75    51/11    47/6     32/5     0/0        0/0        1/0
-1.50    7/0      22/1 *   4/0      0/0        0/0        0/0
-1.25    11/0     39/1 *   6/0      0/0        0/0        0/0
-1.00    1/0      0/0      0/0      0/0        0/0        0/0
-0.75    16/0     3/0      2/0      0/0        0/0        0/0
-0.50    1/0      0/0      0/0      0/0        0/0        0/0
-0.25    14/0     2/0      2/0      0/0        0/0        0/0
0.00     2/0      0/0      0/0      0/0        0/0        0/0
+0.25    6/0      0/0      0/0      0/0        0/0        0/0
+0.50    2/0      0/0      0/0      0/0        0/0        0/0
+0.75    14/0     1/0      1/0      0/0        0/0        0/0
+1.00    3/0      1/0      1/0      0/0        0/0        0/0
+1.25    9/0      23/0 *   4/0      0/0        0/0        0/0
+1.50    6/0      6/0 *    2/0      0/0        0/0        0/0
+1.75    36/5     23/4     35/2     1/0        0/0        0/0
+2.00    96/80    84/92    102/72   48/44      42/37      47/36
=======  =======  =======  =======  =========  =========  =========

\* 1,000 payloads, every other cell 200.

Slips, symbol errors and bit errors, before / after, within the bound of
1.5 samples (13 offsets) and beyond it (±1.75 and ±2.0):

===========  =============  =============  ===============  ===============
modulation   slips within   slips beyond   symbol errors    bit errors
and leak                                   within, beyond   within, beyond
===========  =============  =============  ===============  ===============
8DPSK, 0     92/0           291/197        1,956/0          15,457/0
                                           1,212/1,279      79,210/59,208
8DPSK, 3     97/2           250/204        997/13           24,909/580
                                           1,197/1,208      73,867/61,672
8DPSK, 7     22/0           261/179        668/0            5,449/0
                                           2,651/1,558      75,786/55,150
DQPSK, 0     0/0            152/146        0/0              0/0
                                           163/149          30,638/29,262
DQPSK, 3     0/0            144/126        5/0              5/0
                                           155/138          28,774/25,154
DQPSK, 7     0/0            133/133        0/0              0/0
                                           138/138          26,713/26,743
all          211/2          1,231/985      3,626/13         45,820/580
                                           5,516/4,470      314,988/257,189
===========  =============  =============  ===============  ===============

Over the whole population the slips fall from 1,442 to 987, the symbol
errors from 9,142 to 4,483, and the bit errors from 360,808 to 257,769 of
12,120,000. The target cells hold 2 slips in 4,000 payloads against 90,
and every other cell within the bound holds none against 121. No pointer
fault was raised. The payloads whose codes align at a lower edit distance
than their Hamming distance fall from 1,431 to 1,032.

Beyond the bound most of what is left lies at ±2.0 samples, where the start
falls half-way between two symbols and about half of the payloads slip
whatever the selection does. At ±1.75 samples 8DPSK still slips 33 of
1,200 payloads (before 224). π/4-DQPSK at leak 7 beyond the bound loses 30
bits more than before in the same number of slips.

Noiseless populations
---------------------

These populations have no noise. The start offset is uniform within ±1.5
samples, the amplitude is the generator's, and every payload is decided
at each of the leaks 0 to 7, so that each leak sees the same payloads.
Payload n of a modulation takes the seed s + 1,000,000 m + n, where m is 1
for 8DPSK and 0 for π/4-DQPSK.

=========  ==============  =============================  ===========  ==========
name       payloads a      carrier offset                 symbols      s
           modulation
=========  ==============  =============================  ===========  ==========
timing     1,000           none                           200          20,000,000
carrier    1,000           10% at +10 kHz, 10% at         200          30,000,000
                           -10 kHz, the rest uniform
                           within ±10 kHz
short      4,000           as carrier                     1 to 40,     40,000,000
                                                          100 of each
drift      400             as carrier                     400          50,000,000
=========  ==============  =============================  ===========  ==========

In the population ``drift`` the transmitter's symbol clock is 20 ppm fast
or slow, either way at random, which moves the last symbol by 0.032
samples. The carrier edges hold 212 of the 8DPSK and 205 of the
π/4-DQPSK payloads of ``carrier``, and 69 and 80 of ``drift``.

Payloads whose released decisions differ from the transmitted ones, by a
slip or a symbol error, before / after, of 1,000 (``timing`` and
``carrier``) or 400 (``drift``) a modulation:

=====  =========  ========  =========  ========  =========  ========
leak   timing     timing    carrier    carrier   drift      drift
       8DPSK      DQPSK     8DPSK      DQPSK     8DPSK      DQPSK
=====  =========  ========  =========  ========  =========  ========
0      124/0      1/0       613/0      6/0       271/0      4/0
1      36/0       0/0       493/0      0/0       210/0      0/0
2      10/0       0/0       336/0      0/0       152/0      0/0
3      8/0        0/0       226/0      0/0       97/0       0/0
4      8/0        0/0       201/0      0/0       93/0       0/0
5      8/0        0/0       218/0      0/0       94/0       0/0
6      8/0        0/0       227/0      0/0       94/0       0/0
7      8/0        0/0       230/0      0/0       96/0       0/0
=====  =========  ========  =========  ========  =========  ========

Before the mend, 8DPSK failed at every leak, most often at leak 0 and at
the carrier edges: all 212 edge payloads of ``carrier`` failed at leak 0,
and 148 of them at leak 3. Slips were a minority of the failures (230 of
613 at leak 0, 18 of 226 at leak 3), and the rest were symbol errors
without a slip. After the mend no payload of these three populations
failed.

Short payloads
~~~~~~~~~~~~~~

In ``short`` no payload of 6 to 40 symbols failed after the mend. Below
that, the same payloads failed at every leak, since a payload of fewer than
9 symbols ends before the leak applies:

===========  =================  =================
symbols      8DPSK, of 100      DQPSK, of 100
===========  =================  =================
1            12                 1
2            10                 2
3            4                  1
4            0                  0
5            1                  0
6 to 40      0                  0
===========  =================  =================

Before, 8DPSK failed at every length up to 40 (583 of 4,000 payloads at
leak 3) and π/4-DQPSK at lengths 1 to 5, 15 and 24 (40 at every leak).

Cause
-----

**Short payloads.** A payload of one symbol has one frame, whose window
holds only the term against the reference symbol. Every hypothesis then
scores 63, so the lane stays at hypothesis 4 and decides the symbol from a
single differential phase sampled up to 1.5 samples off, without a
rotation estimate, which is used from frame 4 only. Every failing
1-symbol payload was released from hypothesis 4 as a neighbouring point
of the constellation (seed 41000160: -0.60 samples, -5.9 kHz, code 2
sent, 3 released). From 2 to 5 symbols, the jump after the last frame
rests on metrics that differ by a few units (mostly 308 to 318 in the
2-symbol payloads), and each decision on one to five terms. In 6 of the
17 failing 2- and 3-symbol payloads the jump went past the half-way point
between two symbols (a slip). The 5-symbol payload (seed 41003564, -0.22 samples, +10
kHz) jumped to hypothesis 7 and released its last three symbols wrong.
The study drew 100 payloads of each length and modulation, so a rarer
failure above 5 symbols is not excluded.

**Workload slips within the bound.** Both remaining slips are a wrong jump
after frame 8, and both went to pair 6 where pair 1 holds the true timing.
The lane released from hypothesis 6, 1.5 and 1.75 samples before the
next symbol, so that the n-th decision released is that of symbol n + 1. Payload 450 of the cell at -1.5
samples, leak 3 (``python3 model/slip_study.py --trace 8dpsk -1.5 3 450
--frames 9``), whose true timing is hypothesis 1::

    k=8  w     2268   2295   2264   2236   2231   2248   2291   2273
         m    10291  10382  10226  10193  10088  10151  10367  10252
         pair  20673  20608  20419  20281  20239  20518  20619  20543  4->6 released []
    symbol of releases 1 to 12: [2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13]

Pair 6 leads pair 1 by 11 in sums of about 20,600. Pair 0, which also
holds hypothesis 1, leads every pair, but it is not among pairs 1 to 6 that
the jump considers. In payload 433 of the cell at -1.25 samples pair 6
leads pair 1 by 9. The window metric therefore still ranks the flank of
the next symbol as high as the true timing in some noisy payloads, but
after eight frames without a leak that happens to 2 in 2,000 payloads at
those offsets instead of 61. The 13 symbol errors within the bound are
the 12 of these two payloads and one in the cell at -0.5 samples.

Not run
-------

- Neither the RTL nor the testbench carries the mend, and no bench
  scenario of the case generator was run on the new model, so no bench run
  and no bit figure of a bench run is known for it.
- The comparisons of other selection rules in *Start slips of the
  hypothesis selection* were not run again. They belong to the selection
  of ``8a23377`` and run with the study of that commit.
- The noiseless populations have no noise, and the workload population
  covers a carrier offset within ±5 kHz only. No population combines
  noise with a carrier offset beyond 5 kHz.
- The drift was run at ±20 ppm only, over 400 symbols. Larger drifts, as in
  the bench's ``wrap`` and ``mixed`` runs, were not run on the new model.
  The slip count of ``drift`` aligns each release with the start offset
  alone, while its failure count compares the codes and is exact.
- The cause of the failures before the mend was not traced in this study.
