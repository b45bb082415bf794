RTL freeze
==========

The RTL was frozen at commit ``b7680ef``, once the selection rule had been
revised (pair sums, DR21), the start spacing settled (DR22), the
sync-asserted resets retimed behind their synchronizers, the unused SRAM
port 1 clocks tied low, and the selection compare given a register of its
own for the planned margin. The bench, coverage and mutants passed on it,
and so did the four-state reset run.

Synthesis of the frozen RTL (``make synth``)::

    cells 72175
    registers 15902
    area 3571160.035

The 72,175 cells include the twelve SRAMs; sign-off's size check counts
72,163 standard cells. ``LANES = 6`` stays the count nearest the planned
size, since seven lanes do not fit the 4:1 outline.

Outline
-------

The floorplan counts every flip-flop at the size of its scan twin, which
gives 819,242 um2 of cells. They must fill 55% of the rows left for them:
the core less the macros (2,851,506 um2), their 5 um halos, the channel
mouths, and the 65% of the sparse channel bodies that the partial
blockages keep free. The die is raised one row at a time at 4:1 until that
holds::

    die 4392.00 x 1098.00 um, core (10.12 10.88) (4381.96 1088.00),
    4708996 um2, rows 1497002 um2, 187681 um2 kept sparse

=====================  ===========================
width                  4392.00 um
height                 1098.00 um
die area               4,822,416 um2
=====================  ===========================

The Makefile fixes the outline through ``FLOW_CELL_AREA = 819242``, so a
later netlist keeps it. The figure can be added to the limits as a goal on
``die_area_um2``.
