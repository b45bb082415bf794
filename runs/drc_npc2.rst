DRC: npc.2 beside and2_0
========================

The whole sign-off of the RTL-freeze layout (signoff-02, commit
``b9ffb06``) found eight npc.2 spacings, each where an
``sky130_fd_sc_hd__and2_0`` stood against a cell of the next row::

    fail rule/npc.2: 8 of 'npc.2 : min. npc spacing, should be manually merged
    if less than : 0.27um' at (4050.68, 537.07) in isar_demod, (1418.26, 632.66)
    in isar_demod, (3203.98, 589.14) in isar_demod and 5 more

Cause
-----

The cell layout of ``and2_0`` carries a large NPC shape (0.745 to 1.900 um
of the 2.72 um row), where ``and2_1`` has a small one (0.975 to
1.345 um). Both are 2.30 x 2.72 um, so the footprints match.

Fix
---

A swap in place on the placed database would have served, since the
footprints are equal. The cell is barred instead wherever one is chosen,
so that no later step can bring it back: in synthesis, in every repair and
resizing stage of the flow (``barred_cells``, part of the flow's
dont-use list), and so in the ECO script, which takes the same list. The
flow check reads the final layout and fails on any barred cell
(``flow/barred``); its self-test case ``tests/cases/flow_bad/barred.txt``
holds one and is seen to fail.

A trial layout on the way (trial C) had no npc.2 but one mcon spacing
(ct.2) where two inputs of a spare ``xor2_2`` shared the spare tie net.
Spare inputs now alternate between the tie cell's low and high outputs.

Results
-------

=========================  =====  ===================================
run                        npc.2  other rules
=========================  =====  ===================================
signoff-02 (``b9ffb06``)   8      none
trial C (sign-off drc)     0      1 ct.2 at a spare ``xor2_2``
signoff-03 (``0d927c8``)   0      none (``PASS drc 3 of 3``)
=========================  =====  ===================================

The synthesized netlist holds no ``and2_0``, and synthesis counts 71,758
cells by unit (``build/flow/synth/synth_units.txt``).
