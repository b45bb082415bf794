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
``signoff run --release``, ECO              36 min      SIGNOFF PASS, 31 checks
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

The ECO release run was made in the same checkout at commit ``6f5d5e8``
(records and documents only since ``0d927c8``; ``make eco eco-gds`` found
nothing to rebuild), with the command::

    signoff run signoff/isar_demod.toml -D rev=eco -D flow=build/eco -D base=build/flow \
        --release -j 4 --out build/eco/release

It printed::

    PASS  frozen       6 of 6 items passed, 456 s
    PASS  slack        45 of 45 items passed, 578 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... setup_slack_ns=0.21979 hold_slack_ns=0.059657 ... power_mw=217.54
    SIGNOFF PASS isar_demod-eco: 31 passed; not applicable: rebuilt, levels, faults

Its largest resident size was 11.2 GB at four jobs.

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

- Nothing of the release runs was skipped: both gave SIGNOFF PASS with
  no check open; the checks marked not applicable have nothing to judge
  in this design (no rebuilt view, no hardened block, no listed fault;
  ``frozen`` applies to the ECO revision only).
- The four-state reset run and the floorplan check ran on the base only;
  the ECO changes neither the resets nor the floorplan.
- The weaknesses listed in the README stand: the global route's few
  tracks of overflow at the full reservation, the scan chains' ends, the
  models' clock-to-output derate, the 8DPSK slip of DR21, and the eight
  mutants that the bench did not catch (below).

Surviving mutants
-----------------

The mutants check passed its bars in both release runs (26 of 30 over
all modules, 16 of 20 in control logic), and named the same eight
survivors in each::

    survivor 12 (all): rtl/isar_event_counter.sv:44: 'count == 16'hFFFE' stuck at 0,
        in the logic of u_regs.g_lane[1].u_packets.saturated
    survivor 14 (all): rtl/isar_reset_sync.sv:40: u_rst_axil_core.synced_n stuck at 1
        in 'scan_mode ? rst_n : synced_n', in the logic of u_rst_axil_core.rst_out_n
    survivor 17 (all): rtl/isar_clock_gate.sv:10: g_lane[5].u_lane.u_ctrl.gate_enable
        stuck at 1 at pin GATE of g_lane[5].u_lane.u_gate.u_cell
    survivor 25 (all): rtl/isar_lane_ctrl.sv:354: g_lane[3].u_lane.u_ctrl.releases_due[1]
        stuck at 0 in 'releases_due == selects_due'
    survivor 95 (control): rtl/isar_lane_ctrl.sv:124: g_lane[0].u_lane.u_buffer.accept
        stuck at 1 in 'accept & end_flag'
    survivor 99 (control): rtl/isar_window_search.sv:861: g_lane[2].u_lane.u_search.g3_valid
        stuck at 1 as the condition of 'if (g3_valid) begin'
    survivor 101 (control): rtl/isar_hyp_select.sv:141: g_lane[0].u_lane.u_select.rmw_read
        stuck at 1 as the condition of 'if (rmw_read) begin'
    survivor 102 (control): rtl/isar_lane_ctrl.sv:253: g_lane[3].u_lane.u_ctrl.clear
        is never reset

Each is a place where the bench is weaker than it should be; they are
listed in the README until a better test catches them.
