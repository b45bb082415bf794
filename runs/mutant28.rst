Mutant 28 and the mixed run
===========================

Mutant 28 of the sign-off's draw holds bit 6 of the newest term's residual
(``b_residual[0]``) at 0 in the logic of ``term1_position`` of lane 5's
window search, and survived every bench run in the sign-offs of
``51b03c7`` and ``66a41e9``. This record gives what it changes, why the
runs missed it, and the case that now catches it. The draw on the RTL of
the second layout of release 1.3 (commit ``9256e99``) holds the same
mutation as number 27, and the ``mixed`` run catches it there too; ``make
mutant-28`` on that RTL (``5395506``), with the patch rebased, again
passes the unchanged RTL and fails the mutant in every lane and term
tried.

What it changes
---------------

``term1_position`` counts the terms whose residual lies below the newest
term's; the decision of the slot takes one grid step off where that
position falls among the residuals that the best window moves up by Q
(``g1_moved``). The mutant lowers the newest term's residual by 64 in one
of the five comparisons, so the position falls only where a later term's
residual lies within 64 below the newest one's and the window's cut runs
between them. For 8DPSK, where Q is 128, that needs residuals spread over
half a decision step, which takes noise near the decision limit.

Rebuilt in the RTL
------------------

The sign-off's record names the read of ``b_residual[0]`` but not which
comparison it serves, so the mutant was rebuilt in a scratch copy of the
RTL for each term (1 to 5) in lane 5 alone, and each copy ran the eleven
bench runs in Verilator with the cases of ``66a41e9``:

====  =====================================
term  outcome
====  =====================================
1     all eleven runs pass
2     ``mixed`` fails
3     ``mixed`` fails
4     ``mixed`` fails
5     ``mixed`` fails
====  =====================================

So the survivor is the comparison at term 1, and only the mixed run, whose
lane 5 carries noise 260, reaches the others. With the mutation at term 1
in every lane and noise 260 on every lane of the mixed run, the run failed
in lane 1, so the mutant changes the output; lane 5's eight payloads of the
old draw were too few.

The new case
------------

A payload of the case generator may now carry its own noise level, and the
mixed run ends each lane with three payloads of 250 symbols at amplitudes
of 200 to 400 and noise 260, after its random payloads (commit
``c6ee159``). Every other case file comes out as before, byte for byte.

``make mutant-28`` applies ``tests/cases/mutants/28.patch`` (term 1, lane
5) to a copy of the RTL, moves it by sed to each other lane at term 1 and
to terms 2 to 5 in lane 5, runs ``mixed`` on each, and demands a failure in
that lane alone, and a pass of the RTL itself. On the case of ``c6ee159``:

==========  =============  ===========================
lane, term  errors         first in
==========  =============  ===========================
5, 1        3 in lane 5    packet 9 (noise floor)
0, 1        4 in lane 0    packet 8 (noise floor)
1, 1        6 in lane 1    packet 9 (noise floor)
2, 1        9 in lane 2    packet 9 (noise floor)
3, 1        12 in lane 3   packet 8 (noise floor)
4, 1        9 in lane 4    packet 8 (noise floor)
5, 2        5 in lane 5    packet 6
5, 3        5 in lane 5    packet 3
5, 4        2 in lane 5    packet 9 (noise floor)
5, 5        4 in lane 5    packet 9 (noise floor)
==========  =============  ===========================

and the RTL passed ``mixed`` and the other ten runs. The same target with
the mixed case of ``66a41e9`` in place failed, as it must: lane 5 at term 1
gave no error (``mutant 28 run FAILED, wrong outcome of: 5:1``). The
errors are few in each lane, so a later draw of the noise could let a
mutant of this kind through in one lane; the target shows it if so.

On the RTL of release 1.4 (commit ``0b5b28e``), whose step rule changes the
expected output of ``mixed``, ``make mutant-28`` again gave a failure in
the mutated lane alone at every term tried, and the RTL passed::

    rtl: pass
    lane 5, term 1: FAIL, 5 errors in lane 5
    lane 0, term 1: FAIL, 4 errors in lane 0
    lane 1, term 1: FAIL, 8 errors in lane 1
    lane 2, term 1: FAIL, 9 errors in lane 2
    lane 3, term 1: FAIL, 15 errors in lane 3
    lane 4, term 1: FAIL, 5 errors in lane 4
    lane 5, term 2: FAIL, 5 errors in lane 5
    lane 5, term 3: FAIL, 5 errors in lane 5
    lane 5, term 4: FAIL, 1 errors in lane 5
    lane 5, term 5: FAIL, 3 errors in lane 5

Lane 5 at term 4 fails on a single byte, so the margin of the run there is
one error.
