Surviving mutants against the RTL
=================================

Five mutants of the sign-off's draw survived the bench in both revisions of
release 1.0 (release record, section "Surviving mutants"). Each was
simulated beside the RTL over the ten bench runs and changed no output bit,
which is no proof. This record gives the result of comparing a mutated copy
of the RTL with the unmodified RTL in the equivalence checker, sequentially
from reset and with no bound on the run. **None of the five is proved.** All
five stay survivors.

The mutants
-----------

The sign-off mutates one instance. A patch changes the module, so every
instance of it carries the mutant, and a proof at the module or at a lane
covers any single instance. The patches are in ``tests/cases/mutants``, each
beside a control patch that changes an output. They match on the text
around the change, so they apply to the RTL with the added clock gates
(commit ``0885d65``) at a few lines' offset.

======  =====================  ============================================
mutant  instance               change
======  =====================  ============================================
25      lane 3, ``u_ctrl``     bit 1 of ``releases_due`` stuck at 0 in
                               ``settled``
95      lane 0, ``u_ctrl``     ``accept`` stuck at 1 in ``end_now``
99      lane 2, ``u_search``   ``result_code`` loads in every cycle, not
                               only with ``g3_valid``
101     lane 0, ``u_select``   ``rmw_leak`` loads in every cycle, not only
                               with ``rmw_read``
102     lane 3, ``u_ctrl``     ``clear`` has no reset
======  =====================  ============================================

How the check runs
------------------

``make survivors`` proves each patch at the module that the ``SURVIVORS``
list of the Makefile names, and fails, listing the mutants not proved,
unless every proof passes. ``make survivors-selftest`` runs the control
patches and fails unless each is found to differ. The Tools guide, section
"Surviving mutants", describes the two jobs of each proof. In short, the
mutant is synthesized with every register kept, its netlist is proved
against the mutated RTL, and the same netlist is then compared with the
unmodified RTL in mode ``reset``: the run starts in reset, the resets are
free after that, the registers are free, and ``scan_en`` and ``scan_mode``
are held at 0. Only a proof passes. An answer of no result within the
budget fails like a difference does.

The runs of this record were made on the frozen RTL (commit ``b7680ef``,
unchanged to ``244fba4``), with 4 threads a job.

Why the units' own ports are not enough
---------------------------------------

Each mutant shows at the ports of its own unit, because there the unit's
inputs are free. The checker found a difference within seconds in all five:

======  ======================  =========================================
mutant  module                  first difference
======  ======================  =========================================
25      ``isar_lane_ctrl``      ``payload_active``, frame 30
95      ``isar_lane_ctrl``      ``dec_last``, frame 12
99      ``isar_window_search``  ``result_code[0]``, frame 5
101     ``isar_hyp_select``     SRAM pin ``din0[17]``, frame 24
102     ``isar_lane_ctrl``      ``restart``, frame 10
======  ======================  =========================================

Mutants 25, 99 and 101 are hidden only by the timing with which the other
units of the lane answer (``selected`` and ``release_done`` of the
selection, and the result registers of the window search, which hold for
a whole slot). Mutant 102 shows at ``restart`` while ``rst_n`` is low,
and ``restart`` stays inside the lane. So these four were compared at
``isar_lane``.

Mutant 95 also shows at the lane. The lane's ``sample_data`` is free in
cycles without ``sample_valid``, and the checker set the end flag in such
cycles (frame 38, at ``busy``). In the block the input demultiplexer holds
each lane's data between its beats, so the flag that the mutant reads
there is that of the lane's last beat. The proof therefore needs
``isar_demod``.

Results
-------

Every synthesis job passed in 4 to 14 s. The comparisons with the
unmodified RTL ended as follows:

======  ==============  ======  =========  ==============================
mutant  module          budget  time       verdict
======  ==============  ======  =========  ==============================
25      ``isar_lane``   600 s   577 s      no answer
95      ``isar_demod``  1200 s  877 s      no answer
99      ``isar_lane``   600 s   450 s      no answer
101     ``isar_lane``   600 s   547 s      no answer
102     ``isar_lane``   900 s   628 s      no answer
======  ==============  ======  =========  ==============================

Mutants 25 and 102 were run again with a budget of 1500 s, and again gave
no answer (search ended at 1027 s and 1032 s). Mutant 102 had also run
for 600 s with the power-up of the registers
without a reset coupled between the two designs, and with both designs
synthesized, with no other result. The lane runs end alike, as in this
excerpt of mutant 102::

    diagnosis: points that differ, with registers paired by name or behaviour (1): _2167_[0]:clear
    diagnosis: no trace: runs made paired registers differ, but no port showed it; 256 registers of the golden stayed unknown
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 628 s;
    no-proof no relation between the registers was found

The checker proves by an inductive relation between the registers of the
two designs. Here the mutated register really differs from its partner in
reachable states (``clear`` in reset, ``result_code`` and ``rmw_leak``
between their loads, ``settled`` in cycles 0 to 48 of a frame), and the
proof needs a relation that says when that difference is not read. The
search did not find one. It can be given such a relation as hints, but
that was not done.

Controls
--------

The same jobs were run on the control patches at the same modules. Each
must fail with a difference.

============  ========================================  ===========  ========================
control of    change                                    verdict      first difference
============  ========================================  ===========  ========================
25            bit 0 of ``releases_due`` stuck at 0 in   different,   ``busy``, frame 5254
              ``settled``                               74 s
95            ``end_flag`` stuck at 1 in ``end_now``    different,   ``busy``, frame 50
              (at ``isar_lane``)                        13 s
95            the same, at ``isar_demod``               no answer,   none
                                                        900 s
99            ``g3_valid`` stuck at 1 for               different,   SRAM pin ``addr0[5]``,
              ``result_hyp``                            22 s         frame 1126
101           bit 0 of ``result_hyp`` stuck at 0 in     different,   SRAM pin ``din0[17]``,
              ``rmw_leak``'s lookup                     45 s         frame 1548
102           ``clear`` stuck at 0                      different,   SRAM pin ``addr0[2]``,
                                                        11 s         frame 75
============  ========================================  ===========  ========================

The first controls of 99 and 101 left the register never loaded. The
synthesis check of such a netlist gave no answer, so they were replaced by
the ones above. The lane job is therefore seen to fail on a bad input, and finds
differences thousands of cycles deep. The block job is not: it found no
difference in the control of mutant 95 within 900 s, since a lane there
has to be enabled through AXI4-Lite first. A block job is no check until
it fails on a control.

Why the RTL hides them
----------------------

These reasons come from reading the RTL. They are not proved.

- 25: bit 1 of ``releases_due`` is set only when a frame starts at once
  after another, in its cycles 0 to 48, before the release of the frame
  before it. ``settled`` is read only between frames (``between``), so
  never in those cycles.
- 95: ``end_now`` differs only when the end flag is high and the sample
  is not accepted. That sample was either dropped, which aborts the
  payload anyway, or is the held data of a beat that was accepted, and
  whose end was recorded then.
- 99: ``result_code`` is read only by the selection's metric write, four
  cycles after ``result_valid``. Its source (``code``) comes from the
  G2 registers and ``mode``, which change no sooner than the next slot's
  scan, 13 cycles later, or at a restart, which clears the write.
- 101: ``rmw_leak`` is read two cycles after ``rmw_read``, and its inputs
  (``result_hyp`` and the leak tag of that hypothesis) hold for 13 cycles
  or more around it.
- 102: ``clear`` differs only from the fall of ``rst_n`` to the next edge
  of ``clk``. Every register that ``restart`` reaches is held by that
  reset, and in the first cycle after it ``restart`` only clears what
  the reset has just cleared.

Not proved
----------

- None of the five mutants. The four lane proofs ended without an answer
  within 450 to 628 s of search, and 25 and 102 again within about
  1030 s. No relation was given as hints.
- Mutant 95 has no usable job, since the block job does not fail on its
  control.
- The runs used the frozen RTL. On the RTL with the added clock gates
  (commit ``0885d65``) the patches apply, the unit-level runs of 95 and
  101 give the same differences, and the control of 25 still differs at
  the lane (``busy``, frame 5026, 76 s). The lane proofs were not
  repeated there.
- The sign-off mutates one instance, the patches every instance. At the
  lane the two are the same claim. At the block they are not.
