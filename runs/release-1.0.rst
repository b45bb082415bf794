Release 1.0
===========

Release 1.0 is the closed base layout and the ECO layout on it, from commit
``0d927c8``. The later commits add records, documents and two checks of the
testbench, and change no RTL, constraint, flow script or layout. All runs
below were made in one clean checkout at ``/var/cache/isar-demod/rel2``,
brought forward with ``git pull`` between them.

Runs
----

==============================================  ==========  ===========================
run                                             time        verdict
==============================================  ==========  ===========================
``make signoff SIGNOFF_ARGS=--record``          78 min      every step passed
(commit ``0d927c8``)
signoff-03, base, ``--record``                  35 min      SIGNOFF PASS, 29 checks
eco-03, ECO, ``--record``                       36 min      SIGNOFF PASS, 30 checks
``signoff run --release``, base                 32 min      SIGNOFF PASS, 30 checks
(commit ``8768820``, first bench)
``signoff run --release``, ECO                  36 min      SIGNOFF PASS, 31 checks
(commit ``6f5d5e8``, first bench)
``signoff run --release``, base                 28 min      SIGNOFF PASS, 30 checks
(commit ``e1fa936``, present bench)
``signoff run --release``, ECO                  30 min      SIGNOFF PASS, 31 checks
(commit ``e1fa936``, present bench)
``bash .ci/run`` (commits ``bbb3a52``,          11-13 min   CI passed
``99e53f0``, ``407056e``)
==============================================  ==========  ===========================

signoff-03 and eco-03 are the sign-off runs inside ``make signoff``. The
release runs of commit ``e1fa936`` are the release: they judge the bench
of this commit on the same layouts.

``make signoff`` printed::

    sign-off steps passed: check check-flow equivalence clock-report scan-shift reset-x base-signoff
    eco-bench eco-equivalence eco-scan-shift eco-check-flow eco-clock-report eco-signoff
    sign-off steps failed: none

The release runs used these commands, with ``make eco-src`` ahead of the
second to patch the new bench into the ECO sources (``make eco eco-gds``
found nothing to rebuild)::

    signoff run signoff/isar_demod.toml --release -j 4 --out build/flow/release2
    signoff run signoff/isar_demod.toml -D rev=eco -D flow=build/eco -D base=build/flow \
        --release -j 4 --out build/eco/release2

Each compared its figures with the record of ``runs/signoff.csv``::

    PASS  mutants      2 of 2 items passed, 1680 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=217.49 period_ns=9.523 setup_slack_ns=0.22212 hold_slack_ns=0.059183 ...
    SIGNOFF PASS isar_demod-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

and for the ECO revision::

    PASS  frozen       6 of 6 items passed, 377 s
    PASS  mutants      2 of 2 items passed, 1806 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=217.54 period_ns=9.523 setup_slack_ns=0.21979 ...
    SIGNOFF PASS isar_demod-eco: 31 passed; not applicable: rebuilt, levels, faults

The largest resident size of a release run was 11.4 GB at four jobs.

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
bench of commit ``e1fa936``     10 runs pass in both             11 runs pass (``make eco-bench``)
                                simulators
==============================  ===============================  ===============================

Skipped or open
---------------

- Nothing of the release runs was skipped: each gave SIGNOFF PASS with
  no check open. The checks marked not applicable have nothing to judge
  in this design (no rebuilt view, no hardened block, no listed fault;
  ``frozen`` applies to the ECO revision only).
- ``make signoff`` was not repeated after the bench changed. Its other
  steps do not read the bench, and the release runs ran the bench, the
  gate-level runs, coverage and mutants again.
- The four-state reset run and the floorplan check ran on the base only;
  the ECO changes neither the resets nor the floorplan.
- The weaknesses listed in the README stand: the global route's few
  tracks of overflow at the full reservation, the scan chains' ends, the
  models' clock-to-output derate, the 8DPSK slip of DR21, and the six
  mutants that no test at the ports can catch (below).

Surviving mutants
-----------------

The first release runs caught 26 of 30 mutants over all modules and 16 of
20 in control logic, within the bars, and named the same eight survivors
in both revisions. The bench then gained two checks, each seen to fail on
a copy of the RTL with its mutant applied by hand and to pass on the RTL:

- ``test=counters`` ends with 65,540 start flags to lane 1, four cycles
  apart, each of which aborts the payload before it. The run expects an
  empty aborted packet for each and reads PACKETS and ABORTS of lane 1 at
  0xFFFF. It catches mutant 12 (the saturation of lane 1's PACKETS
  counter), which read 0x0005.
- ``test=resets`` requires that a write taken 0 or 1 ``clk`` cycles before
  ``axil_rst_n`` falls never reaches HYP_CTRL. It catches mutant 14 (the
  output of the register block's AXI4-Lite reset synchronizer stuck at
  released), where the write landed.

The release runs of commit ``e1fa936`` caught 28 of 30 and 16 of 20. Six
mutants survive in both revisions. Each was simulated beside the
unmutated RTL over all ten base runs, and no output bit differed in any
cycle. The reasons below come from reading the RTL and were not proved:

======  ==============================================  ==========================================
mutant  change                                          why no output sees it
======  ==============================================  ==========================================
17      lane 5's clock gate enable stuck on             The gate only saves power. It closes when
                                                        the lane is idle, when every gated register
                                                        holds or reloads the same value.
25      bit 1 of ``releases_due`` stuck at 0 in         That bit is set only in cycles 0 to 48 of
        ``settled`` (lane 3)                            a frame that follows another at once, when
                                                        ``settled`` is not used.
95      ``accept`` stuck on in ``end_now`` (lane 0)     An end flag that is not accepted now was
                                                        either dropped, which aborts the payload
                                                        anyway, or accepted and recorded before.
99      ``result_code`` loads in every cycle            The SRAM write register takes it four
        (lane 2)                                        cycles after it is valid, before the next
                                                        slot's value can reach it.
101     ``rmw_leak`` loads in every cycle (lane 0)      It is used two cycles after the read, and
                                                        its inputs hold for 13 cycles or more.
102     lane 3's ``clear`` loses its reset              It differs only until the first ``clk``
                                                        edge after a core reset falls, and every
                                                        register it reaches is held by that reset.
======  ==============================================  ==========================================

The sign-off replaces a mutant that it proves changes no output. It did
not replace these six, so they stay survivors, and the README lists them.
