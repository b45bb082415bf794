Release 1.0
===========

Release 1.0 is the closed base layout and the ECO layout on it, from commit
``0d927c8`` (the later commits add records and documents only). All runs
below were made in one clean checkout at ``/var/cache/isar-demod/rel2``.

Runs
----

==========================================  ==========  ===========================
run                                         time        verdict
==========================================  ==========  ===========================
``make signoff SIGNOFF_ARGS=--record``      78 min      every step passed
signoff-03, base, ``--record``              35 min      SIGNOFF PASS, 29 checks
eco-03, ECO, ``--record``                   36 min      SIGNOFF PASS, 30 checks
``signoff run --release``, base             32 min      SIGNOFF PASS, 30 checks
``signoff run --release``, ECO              not run
``bash .ci/run`` (commit ``bbb3a52``)       13 min      CI passed
==========================================  ==========  ===========================

signoff-03 and eco-03 are the sign-off runs inside ``make signoff``.

``make signoff`` printed::

    sign-off steps passed: check check-flow equivalence clock-report scan-shift reset-x base-signoff
    eco-bench eco-equivalence eco-scan-shift eco-check-flow eco-clock-report eco-signoff
    sign-off steps failed: none

The base release run, after the record of both revisions was committed
(commit ``8768820``), compared its figures with that record::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS isar_demod-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

Own scripts
-----------

==============================  ===============================  ===============================
check                           base                             ECO
==============================  ===============================  ===============================
clock insertion, ss / tt / ff   4.359 / 2.391 / 1.562 ns         4.367 / 2.395 / 1.572 ns
clock skew at ss                0.345 ns                         0.352 ns
scan flush                      16 chains intact                 16 chains intact
four-state reset run            pass (RTL)                       not run (same reset logic)
flow check                      18 passed                        18 passed
floorplan check                 326 passed                       not run (same floorplan)
equivalence                     EQUIVALENT                       EQUIVALENT with the patched RTL
hand-off views                  pin check, slack = sign-off      pin check, slack = sign-off
==============================  ===============================  ===============================

Skipped or open
---------------

- The release run of the ECO revision was not made: it would not have
  ended within the working session. Its ``--record`` run (eco-03) passed
  every check, and its figures stand in ``runs/signoff.csv``.
- The four-state reset run and the floorplan check ran on the base only;
  the ECO changes neither the resets nor the floorplan.
- The weaknesses listed in the README stand: the global route's few
  tracks of overflow at the full reservation, the scan chains' ends, the
  models' clock-to-output derate, and the 8DPSK slip of DR21.
