Selection by metric and magnitude
=================================

Commit ``9256e99`` replaces the jump score of the first layout of release
1.3 (run record *Hypothesis selection by jump score*) by a rule that weighs
each acquisition frame's window metric against the change of the slot's
magnitude, and commit ``fea8d5b`` writes it into the design specification
(*Phase unit*, *Hypothesis selection*) and the design review (DR51). **The
population figures below are the reference model's**, replayed from
recorded slot results; the bench checks the RTL against the model.

Cause
-----

Without noise and within both input bounds, the selection by jump score
still released 3 payloads of the model's populations of whole
raised-cosine pulses wrongly: seeds 61,006,711 (0.68 samples early, leak 3,
3 errors) and 71,036,243 (1.15 samples early and -1.6 kHz, leak 3, 5
errors) of 200 symbols, and seed 81,005,964 (20 symbols, 0.74 samples early
and +7.0 kHz, leak 0, 3 errors). Each jumped to a hypothesis about 1.2
samples from the true timing. For 61,006,711, whose true timing lies at
hypothesis 2.64, the sums after frame 9 were::

    hypothesis      0      1      2      3      4      5      6      7
    metric      12426  12395  12595  12602  12484  12635  12559  12426
    jump score  12730  12723  12947  12970  12852  12979  12879  12730

and the jump took hypothesis 5 by 9 points. The window metric uses the
phases alone; for whole pulses without noise it is nearly flat across the
symbol (here within 2%), and the agreement of neighbouring decisions does not
always tell the flank from the true timing in nine frames.

``model/selection_study.py families`` scores 720 rules built from the same
inputs: the weight of agreement on either side (8 to 32 a frame), one pair
out (0 to 16) and two pairs out (0 to 8), and the first frame of the
agreement (1 to 4) and of the metric sum (1, 3 or 5). It counts the jumps
to a hypothesis from which the payload is not released as sent at leaks 0,
3 and 7 (``targets``), over 114,000 8DPSK payloads (``raised``,
``raised-carrier``, ``second`` and ``raised-short`` below). The rule in the
RTL of the first layout jumped wrongly in 4 of them, the best of the 720 in
2, and no rule in none.

The magnitude
-------------

The raised-cosine pulses meet the Nyquist condition, so on the true timing
every sample of a payload has the constant amplitude of its PSK symbol,
while away from it the neighbouring symbols add to it by their data and the
magnitude changes from symbol to symbol. For 61,006,711 the sum over frames
2 to 9 of the changes of the magnitude of (I, Q) was 211 at hypothesis 3
and 1,479 at hypothesis 5.

The rule: the phase unit gives each slot's magnitude M, x after ten CORDIC
steps over 16, at most 255; in frames 1 to 9 each hypothesis adds its
window metric less 16 times ``|M - M'|``, M' its magnitude in the previous
frame, at least 0; the jump takes the largest sum of hypotheses 1 to 7, and
the steps are as before. The agreement counters and the delayed scoring go.
Per lane
the phase history gains eight 8-bit magnitudes and a register for the
change, the window search two registers that carry it with the slot, and the
phase unit keeps 6 more bits of its tenth step, while the selection loses 96
registers: synthesis of ``9256e99`` gives 17,286 registers against 17,298
and 72,144 cells against 77,708.

Runs
----

``model/selection_study.py collect`` (commit ``36d44ee``) ran the model of
release 1.3's first layout on each population and recorded every slot's
window metric, code and magnitude; the window search does not depend on the
selection, so these records serve every rule. ``replay`` then replays a rule
at each leak, after checking that its replay of the model's own rule gives
exactly the payloads that the model released wrongly at leak 3, which held
for every file. Payload n of the populations ``raised``, ``raised-carrier``
and ``raised-short`` takes the seed of the detection record (s + 1,000,000
for 8DPSK), and ``second`` and ``second-carrier`` take 90,000,000 + n and
91,000,000 + n. All send whole pulses within both bounds, without noise; the
amplitude is 900 but where given.

Payloads released other than as sent, each figure the count at every one of
the leaks 0 to 7 (a range gives the least and the most):

==========================  ========  =========  ============  =========  =========
population                  payloads  symbols    jump score    magnitude  metric
                                                 (first                   alone
                                                 layout)
==========================  ========  =========  ============  =========  =========
raised, 8DPSK               40,000    200        1             0          21
raised-carrier, 8DPSK       40,000    200        1             0          20 to 21
raised-short, 8DPSK         14,000    6 to 40    0 to 1        0          11 to 12
second, 8DPSK               20,000    200        1             0          10 to 11
second-carrier, 8DPSK       20,000    200        0             0          11
raised-carrier, π/4-DQPSK   10,000    200        0             0          0
raised-short, π/4-DQPSK     14,000    6 to 40    0             0          0
raised, 8DPSK, amp. 250     10,000    200        2             0          9
raised, 8DPSK, amp. 1,800   10,000    200        1             0          6 to 7
raised, 8DPSK, amp. 100     10,000    200        1 to 2        0 to 1     10 to 11
==========================  ========  =========  ============  =========  =========

The commands were ``python3 model/selection_study.py collect --population
NAME [--mode dqpsk] [--payloads N] [--amplitude A] --workers 11`` and
``python3 model/selection_study.py replay FILES --rules
release-1.3,magnitude,metric``; the replays of the nine files at eight
leaks took 248 s and 17 s. With the magnitude none of the 178,000 payloads is
released wrongly at any leak; the first layout's rule released 7 of them
wrongly at one leak or more (49 payload-leaks), and the metric alone 721
payload-leaks.

At an amplitude of 100 (the last row, collected and replayed after the
sign-off of the second layout), the magnitude rule released one payload
wrongly, at leak 0 only: seed 61,001,734, 0.22 samples early, with one
symbol wrong. Its jump took the hypothesis nearest the true timing; the
steps then moved the lane half a sample off it on single-frame leads of a
few points, which release 1.4 no longer counts as wins (run record
*Release 1.4*).

The model of ``9256e99`` then ran the earlier populations of the case
generator's cut pulses with ``model/slip_study.py --population NAME``, all
leaks and both modulations: ``timing``, ``carrier`` and ``drift`` have no
wrong payload. In ``short``, payloads of 1 to 3 symbols fail, the same at
every leak: 8DPSK 5 and 3 of 100 at 1 and 2 symbols, π/4-DQPSK 6, 5 and 1 of
100 at 1 to 3 symbols (with the jump score 4, 2 and 1, and 1, 0 and 1); no
payload of 4 symbols or more failed. A payload of 1 or 2 symbols jumps on
one or two frames, in which the penalty weighs as much as the metric; the
design specification covers payloads of 6 symbols or more.

The start slip study's noisy population (``model/slip_study.py``, 23,600
payloads with noise 10, a carrier offset within ±5 kHz and start offsets
from -2.0 to +2.0 samples) has no slip within ±1.75 samples at any leak for
either modulation. Its 949 slips all lie at ±2.0 samples, half a symbol
off, against 743 with the jump score; 388 s with 4 workers.

Bench
-----

The bench run ``test=leak`` gains the three payloads above (seeds
61,006,711 and 71,036,243 at leak 3, 81,005,964 at leak 0), and its 42
nine-symbol payloads are drawn again so that the magnitude penalty decides
each jump by less than 128 points (``gen_cases.JUMP_LEAD``): without the
penalties the metrics would have jumped elsewhere. With the new cases the
RTL of release 1.3's first layout fails the run: it releases the three
payloads with 3, 5 and 3 wrong bytes and reads 9 of the jump payloads'
``STATUS`` words other than expected. The RTL of ``9256e99`` passes every
bench run, and the hysteresis revision passes its twelve.
