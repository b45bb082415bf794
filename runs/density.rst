Density of the release 1.1 layouts
==================================

Sign-off does not check density, and the block carries no fill, which
the chip adds. ``make density`` and ``make eco-density`` measured the GDS
of both revisions of release 1.1 at commit ``d57c351``. The layouts were
taken from an existing build of that commit through ``DENSITY_GDS`` and
``ECO_DENSITY_GDS`` rather than built again.

Rules
-----

The kit's KLayout decks give the whole-chip rules and the names of the
window rules, which they don't code. The window limits are those that the
kit's own density script applies.

=====  =============  ===================================  ==================
layer  window limits  window rules                         whole-chip maximum
=====  =============  ===================================  ==================
diff   33 to 57%      the kit's density script, unnamed    none
poly   none           none                                 none
li1    35 to 60%      the kit's density script, unnamed    60% (li1.pd.1d)
met1   35 to 60%      m1.pd.1, m1.pd.2a and m1.pd.2b       60% (m1.pd.1d)
met2   35 to 60%      m2.pd.1, m2.pd.2a and m2.pd.2b       60% (m2.pd.1d)
met3   35 to 60%      m3.pd.1, m3.pd.2a and m3.pd.2b       60% (m3.pd.1d)
met4   35 to 60%      m4.pd.1, m4.pd.2a and m4.pd.2b       60% (m4.pd.1d)
met5   45 to 76%      the kit's density script, unnamed    76% (m5.pd.1d)
=====  =============  ===================================  ==================

Every window is 700 um square, and the windows step by 70 um from the
block's lower left corner. The north and east edges cut the last row and
column of windows, whose density is then taken over the part inside the
outline. That gives 54 x 7 = 378 windows a layer. Each layer counts every
datatype of its GDS layer except labels and vias, and its fill datatype
(of which the block has none). Diff counts taps as well.

The script measures each layer in 70 um tiles with four threads and adds
up the tiles of each window. For each window it also gives two figures of
what fill can do, with fill kept out of the twelve SRAM outlines on the
layers that the SRAMs draw (all but met5):

- an estimate, in which the kit's coarse fill pattern (2.0 um squares at
  0.8 um on met1 to met4) fills every place outside the SRAMs that lies at
  least 3 um from the layer's shapes.
- a ceiling, in which the part of the window outside the SRAMs is at the
  layer's maximum. A window whose ceiling is under the minimum can't be
  mended by any fill outside the SRAMs.

Results
-------

Both revisions passed. No window of any layer is over its maximum, and
every window of every layer with a minimum is under it. From the base
report (``build/flow/density/density.txt``)::

    layer  window rule   block  SRAMs   rest          lowest window         highest window  below  above  short beyond
    met1   35% to 60%    22.9%  20.3%  26.8%  20.6%     (3010, 350)  28.5%     (2030, 420)    378      0    378      4
    met4   35% to 60%     5.1%   2.7%   8.6%   3.7%     (3570, 420)   7.7%     (1960, 280)    378      0    378    357
    density PASS: 0 layers with windows over a maximum, 2646 windows under a minimum as drawn

=====  ==================  ==================  ==============  ============  ===========
layer  whole block, base   whole block, ECO    windows, base   beyond fill   coarse fill
                                                               (base, ECO)   estimate
=====  ==================  ==================  ==============  ============  ===========
diff   13.6%               13.6%               13.5 to 17.8%   225, 225      22 to 28%
poly   12.6%               12.7%               10.7 to 15.6%
li1    20.3%               20.3%               18.5 to 26.0%   17, 17        19 to 27%
met1   22.9%               23.0%               20.6 to 28.5%   4, 4          21 to 29%
met2   15.5%               15.5%               10.9 to 18.0%   4, 4          12 to 20%
met3   8.6%                8.6%                8.9 to 12.3%    338, 338      11 to 16%
met4   5.1%                5.1%                3.7 to 7.7%     357, 357      10 to 16%
met5   7.0%                7.0%                6.9 to 7.3%     0, 0          53%
=====  ==================  ==================  ==============  ============  ===========

The ECO revision differs from the base by 0.2 point at most in any
window. The SRAMs cover 59.1% of the block and 38 to 60% of every
window, and they draw little of the upper layers (met3 5.3%, met4 2.7%
inside their outlines). The windows beyond fill are those in which the
SRAMs take the largest share. On met4 that is every window in which they
take 44% or more, and on met1 and met2 the four windows at (140, 280),
(140, 350), (700, 70) and (3010, 350), in which they take 54 to 57%. The
chip integration notes list them by layer (*Isar-Demod chip
integration*, section *Density and fill*). They follow from the kit's
SRAMs and the two macro rows, so they need a waiver at chip sign-off.

The coarse pattern alone brings no window of diff, li1 or met1 to met4 to
its minimum, because the cells and wires of the band leave few places
3 um from their own shapes. Only met5 reaches its minimum with it, at
about 53% in every window, once it is filled over the SRAMs as well.

The map of met4 below shows each 70 um tile of the base, from dark blue
(empty) to cyan at the 35% minimum, with the SRAM outlines in white. No
tile reaches the minimum.

.. image:: density_met4.png
   :alt: met4 density of the base per 70 um tile, under the minimum everywhere

Cross-checks with the kit
-------------------------

The kit's density script, which runs magic over 70 um tiles, was run on
the base GDS (``check_density.py isar_demod.gds``, 33 minutes). Like the
report, it puts all 378 windows of diff, li1 and met1 to met5 under their
minimum and none over the maximum. Its 318 windows clear of the north and
east edges agree with the report within 0.2 point on every layer. The 60
windows that the edges cut read 0.3 to 3.4 points higher in the script,
because it prorates them by the part of the last tile that lies outside
the outline rather than inside it.

The kit's KLayout density deck, run on the base GDS, gives the clear area
of each layer over the whole outline. Its figures match the script's
within 0.01 point, and both are far within the whole-chip maxima.

=====  =============================  ================
layer  kit's deck, 1 less clear area  ``make density``
=====  =============================  ================
li1    20.31%                         20.31%
met1   22.94%                         22.94%
met2   15.45%                         15.45%
met3   8.57%                          8.57%
met4   5.07%                          5.07%
met5   6.99%                          6.99%
=====  =============================  ================

Windows over a maximum
----------------------

``make density`` fails when a window of any layer is over its maximum,
and only then. Fill only adds metal, so such a window must be mended in
the block's own layout before the chip can take it. A window under its
minimum is reported and does not fail the target, because the chip's fill
is there to raise it. The windows beyond fill are reported as notes, as
the block can't change the SRAMs.

Failing inputs
--------------

``make density-selftest`` gives the script a GDS path that does not
exist, a copy of the base GDS with every shape of layer 68 (met1) removed
by ``scripts/strip_layer.py``, and an output folder below a plain file.
Each must stop the script with status 2 and its own error, before the
measurement starts::

    wrote build/flow/density_selftest/no_met1.gds: 525221 shapes of layer 68 removed
    missing: failed as it must, error: no GDS at build/flow/density_selftest/none.gds
    no_met1: failed as it must, error: layer met1 (68) is absent from build/flow/density_selftest/no_met1.gds
    unwritable: failed as it must, error: cannot write to build/flow/density_selftest/file/out: [Errno 20] Not a directory: 'build/flow/density_selftest/file/out'
    density self-test passed: every bad input stops the report with its own error

Not checked
-----------

- The windows of the chip, which reach past the block and start from the
  chip's own corner.
- Fill itself. None was generated, so neither the fill's DRC nor its
  density, nor the effect of its capacitance on the block's timing, was
  checked. The estimate counts the coarse pattern alone, and the finer
  patterns of the kit's fill were not modelled.
- Poly, which has no limit in the kit's decks, and the density of vias.
