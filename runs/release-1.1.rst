Release 1.1
===========

Release 1.1 is the power recovery of release 1.0: the layouts of commit
``c5a6723``, whose lanes clock their SRAMs and rarely loaded register banks
through gates of their own (``runs/power.rst``). The later commits add
records and documents and change no RTL, constraint, flow script or layout.
All runs below were made in one clean checkout at
``/var/cache/isar-demod/rel3``, brought forward with ``git pull`` between
them. The earlier release is release 1.0, commit ``6897a55``
(``runs/release-1.0.rst``).

Runs
----

==============================================  ==========  ===========================
run                                             time        verdict
==============================================  ==========  ===========================
``make signoff SIGNOFF_ARGS=--record``          66 min      every step passed
``SIGNOFF_JOBS=8`` (commit ``205eb9b``)
base, ``--record``                              32 min      SIGNOFF PASS, 29 checks
ECO, ``--record``                               31 min      SIGNOFF PASS, 30 checks
``make handoff handoff-check``                  5 min       every check passed
``handoff-check-selftest handoff-timing``
``make eco-handoff eco-handoff-check``          5 min       every check passed
``eco-handoff-timing``
``signoff run --release``, base                 31 min      SIGNOFF PASS, 30 checks
(commit ``e11cfdf``)
``signoff run --release``, ECO                  32 min      SIGNOFF PASS, 31 checks
(commit ``6918364``)
``bash .ci/run`` (commit ``aab5b45``)           23 min      CI passed
==============================================  ==========  ===========================

The first ``make signoff`` of this checkout stopped in the base sign-off,
whose lock check failed: the copy of the locked limits beside the checkout
still had release 1.0's, without the power goal. The copy was brought up to
date and ``make signoff`` was run again; the runs above are the second.

``make signoff`` printed::

    sign-off steps passed: check check-flow equivalence clock-report scan-shift reset-x base-signoff
    eco-bench eco-equivalence eco-scan-shift eco-check-flow eco-clock-report eco-signoff
    sign-off steps failed: none

Both sign-off runs of ``make signoff`` wrote their figures to
``runs/signoff.csv``, which the release runs then compared with.

Base sign-off::

    PASS  mutants      2 of 2 items passed, 1378 s
    figures: bench_throughput_mbps=18.002 synth_cells=67297 ... power_mw=152.66
      period_ns=9.523 setup_slack_ns=0.18602 hold_slack_ns=0.041959 ...
    SIGNOFF PASS isar_demod-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

ECO sign-off::

    PASS  frozen       6 of 6 items passed, 401 s
    PASS  mutants      2 of 2 items passed, 1227 s
    figures: bench_throughput_mbps=18.002 synth_cells=69735 ... power_mw=152.72
      period_ns=9.523 setup_slack_ns=0.18602 hold_slack_ns=0.038483 ...
    SIGNOFF PASS isar_demod-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The RTL check of both revisions notes that 661 (base) and 679 (ECO) of
about 48,500 compare points rest on 20,000 random cycles rather than a
proof (registers such as ``u_ctrl.more_sure``, ``u_ctrl.steps_left`` and
``u_interp.high_i``); the check passes with that note.

The release runs used these commands, with ``make eco-src`` ahead of the
second (``make eco eco-gds`` found nothing to rebuild)::

    signoff run signoff/isar_demod.toml --release -j 8 --out build/flow/release
    signoff run signoff/isar_demod.toml -D rev=eco -D flow=build/eco -D base=build/flow \
        --release -j 8 --out build/eco/release

Each compared its figures with the record of ``runs/signoff.csv``::

    PASS  mutants      2 of 2 items passed, 1093 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=152.66 period_ns=9.523 setup_slack_ns=0.18602 hold_slack_ns=0.041959 ...
    SIGNOFF PASS isar_demod-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

and for the ECO revision::

    PASS  frozen       6 of 6 items passed, 431 s
    PASS  mutants      2 of 2 items passed, 1084 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=152.72 period_ns=9.523 setup_slack_ns=0.18602 hold_slack_ns=0.038483 ...
    SIGNOFF PASS isar_demod-eco: 31 passed; not applicable: rebuilt, levels, faults

Both release runs drew the same mutants as the sign-off runs, with the same
seven survivors in each revision.

Own checks
----------

==============================  ==========================================================
check                           result
==============================  ==========================================================
``make clock-report``           ss: insertion 4.303 ns, skew 0.336 ns; tt: 2.357 ns, 0.187
                                ns; ff: 1.539 ns, 0.119 ns; every gate within its budgets
``make eco-clock-report``       ss: 4.306 ns, 0.339 ns; tt: 2.358 ns, 0.188 ns; ff:
                                1.540 ns, 0.119 ns
``make scan-shift``             all 16 chains shift intact on the routed base netlist
``make eco-scan-shift``         all 16 chains shift intact on the routed ECO netlist
``make reset-x``                no control output unknown after reset
``make equivalence``            the routed netlist equal to the RTL
``make handoff-check``          202 signal pins, 24 straps, 246,668 instances for LVS
``make handoff-timing``         views' worst slack within 0.0003 ns of sign-off, both modes
                                and corners
``make survivors``              not passed: none of the five proofs decided
                                (``runs/survivors.rst``)
==============================  ==========================================================

Mutants
-------

The base draw caught 28 of 30 (all) and 15 of 20 (control) by the design's
own bench, which is what binds at a release; two more were set aside by the
sign-off's rule. The survivors:

======  ==========================================================  ===========================
mutant  change                                                      state
======  ==========================================================  ===========================
26      lane 3, bit 1 of ``releases_due`` stuck at 0 in             release 1.0's 25, not proved
        ``settled``
27      lane 1, bit 10 of ``y`` inverted in ``y[step] >= 0``        not read by a signed compare
                                                                    with zero; not proved
95      lane 0, ``accept`` stuck at 1 in ``end_now``                not proved
99      lane 2, ``result_code`` loads in every cycle                not proved
101     lane 0, ``rmw_leak`` loads in every cycle                   not proved
102     lane 3, ``clear`` has no reset                              not proved
106     lane 4, ``restart`` left out of ``iq_valid``                not analysed
======  ==========================================================  ===========================

Release 1.0's mutant 17 (lane 5's gate enable stuck on) is not in this
draw. The clock gate check fails on it in every bench run (``Clock gate
check`` below), but that check runs as a second bench, which the sign-off
counts for coverage and mutants outside a release only.

Clock gate check
----------------

The check is ``tb/isar_gate_check.sv``. It binds a probe into every clock
gate cell and fails a run when a gated clock rises without its enable, or
stays low with it, and when a gate of a lane that has had no sample since
the core reset opens after the fourth edge. The sign-off's bench rules do
not let the design's own bench reach inside the design, so the check is a
second bench (``[[extra_bench]]`` in the revision's configuration) of the
same top and runs. It passed in every run of the base and the ECO revision
(216 gates, for example ``GATES 216 checked, 755342 edges passed, 21660922
blocked, 0 failed`` in ``test=dqpsk``). Seen to fail: on a copy of the RTL
with lane 5's gate enable held high, every run fails with ``clock runs in
lane 5, which has had no sample since the core reset``, and a copy of the
gate model whose clock ignores its enable fails every run.

Not run or open
---------------

- ``make survivors`` fails, since no proof was decided.
- The release runs judge the design's own bench only, so the clock gate
  check does not count there.
- The four-state reset run ran on the base only, as in release 1.0. It
  was added for the ECO revision after the release (``runs/reset_x.rst``).
- Sign-off's reports note what they leave out: metal density, the inside
  of the SRAMs in DRC and LVS, crossings in scan shift mode, the listed
  crossing of ``rst_n`` and glitch power. The README lists them since.
