Sign-off with the strengthened testbench
========================================

Since release 1.1 the testbench has gained three checks, while the RTL and
the layouts stayed as released. Every case file closes with a count line
(DR30) and a CRC-32 digest line, and a flush check holds each payload's
flush steps and last push to the design specification (DR35). The flush
check runs in the project's bench runs, not in sign-off.

Digest line and flush check
---------------------------

``make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` ran in a clean
checkout of commit ``a552d67``. It rebuilt every result, and every step of
both revisions passed in 52.5 minutes. ``--record`` wrote
``runs/signoff.csv`` again with exactly the figures it held, so the record
check was not applicable in these runs.

::

    SIGNOFF PASS isar_demod-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS isar_demod-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    sign-off steps passed: check check-flow equivalence clock-report scan-shift reset-x base-signoff
      eco-bench eco-equivalence eco-scan-shift eco-check-flow eco-clock-report eco-signoff
    sign-off steps failed: none

======================  ===========  ===========  ===========
figure                  release 1.1  base         ECO
======================  ===========  ===========  ===========
bench, gate simulation  pass         14 and 20    15 and 22
                                     items pass   items pass
mutants                 pass         2 of 2       2 of 2
setup slack             +0.186 ns    +0.186015    +0.186015
                                     ns           ns
hold slack              +0.042 ns    +0.041959    +0.038483
                                     ns           ns
power                   152.66 mW    152.66 mW    152.72 mW
IR drop, worse rail     1.66%        1.657%       1.657%
======================  ===========  ===========  ===========

The base sign-off took 22.1 minutes and the ECO's 24.8, at ``-j 8``. The
mutant check lists the same seven survivors as the release (26 and 27 of
the full draw, 95, 99, 101, 102 and 106 of the control draw). CI at the
same commit, from a clean checkout with an empty ``HOME``, passed in its
own run, with ``make bench-selftest`` (18 bad copies, each failing on its
count or digest line) and ``make flush-check-selftest`` (two lane
sequencers that flush wrongly, each failing the flush check in three runs,
and the unchanged RTL passing all ten with 291 payloads checked).

Commit ``fdc8cd5`` then made the testbench count each case file's word
lines as well, so that a fill word appended after the digest line fails.
The whole sign-off was not run again for it. CI passed on a clean checkout
of that commit, which runs the base revision's lock, design, bench,
coverage and mutant checks and both self-tests (20 bad copies), and ``make
eco-signoff ECO_SO_CHECKS=lock,design,bench,coverage,mutants`` passed all
five on the ECO revision (523 s at ``-j 6``), with the same seven
survivors.

Count line
----------

The testbench fails a run whose stimulus or expected file is missing,
empty or cut short (DR30), and every case file carries a count line. The
cases are otherwise those of release 1.1 (each old file equals its new one
without the last line). The layouts did not change: a rebuild of the base
layout from commit ``b0ef085`` gave a ``final.def`` and a layout netlist
byte for byte equal to those of the release's clean checkout.

``make signoff SIGNOFF_JOBS=8`` ran in the working checkout at commit
``8baed5f`` (with the slip study's files modified but not committed). Every
step of the base passed. The ECO's sign-off step stopped at once with
``SIGNOFF ERROR``, because its output folder held files of an earlier run
that the sign-off had not written. After that folder was removed, ``make
eco-signoff SIGNOFF_JOBS=8`` passed.

::

    SIGNOFF PASS isar_demod-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS isar_demod-eco: 31 passed; not applicable: rebuilt, levels, faults
    sign-off steps passed: check check-flow equivalence clock-report scan-shift reset-x base-signoff
      eco-bench eco-equivalence eco-scan-shift eco-check-flow eco-clock-report

======================  ===========  ===========  ===========
figure                  release 1.1  base         ECO
======================  ===========  ===========  ===========
bench, gate simulation  pass         14 and 20    15 and 22
                                     items pass   items pass
mutants                 pass         2 of 2       2 of 2
setup slack             +0.186 ns    +0.18602 ns  +0.18602 ns
hold slack              +0.042 ns    +0.041959    +0.038483
                                     ns           ns
power                   152.66 mW    152.66 mW    152.72 mW
record                  16 of 16     16 of 16     16 of 16
======================  ===========  ===========  ===========

The base sign-off took 27.6 minutes and the ECO's 27.7, at ``-j 8``. These
runs are not release runs and were not made from a clean checkout. The
mutant check with the new testbench, run alone (``--only bench,mutants``),
gave the same survivors as the release: 26 and 27 of the full draw, 95, 99,
101, 102 and 106 of the control draw.
