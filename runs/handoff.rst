Hand-off views of the final layouts
===================================

The hand-off views were written from the closed base layout of commit
``0d927c8`` and the ECO layout on it, with ``make handoff handoff-check
eco-handoff eco-handoff-check``. Their slack was then compared with the
whole sign-off of both revisions, which ran in a clean clone of the same
commit with ``make signoff SIGNOFF_ARGS=--record`` (78 minutes, ``-j 4``).
signoff-03 is the base run and eco-03 the ECO run. Both pass::

    SIGNOFF PASS isar_demod-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS isar_demod-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The clone rebuilt both layouts, and its final DEF files are identical to
those that the views were written from. Its GDS files differ from the
views' only in the dates of the library and its structures.

Release 1.1
-----------

The views of release 1.1 were written in the clean checkout of the release
(``runs/release-1.1.rst``) from the gated layouts, after ``make signoff``
there, with ``make handoff handoff-check handoff-check-selftest
handoff-timing`` and ``make eco-handoff eco-handoff-check
eco-handoff-timing``. Every check passed: 202 signal pins and 24 straps in
both abstracts, 246,668 and 246,660 instances in the netlists for LVS, the
four self-test copies of the abstract each failed, and the views' worst
slack came within 0.0003 ns of sign-off in both modes and at both corners of
both revisions::

    PASS the abstract holds every pin of the layout, and its obstructions close the block
    PASS worst setup and hold slack as in sign-off, within 0.002 ns   (8 times)

The models differ from the block as those of release 1.0 did: 31 figures at
ss_100C_1v60 and 28 at ff_n40C_1v95 more than 0.010 ns apart. At both
corners 28 of them are clock-to-output arcs without the OCV derate, and at
ss_100C_1v60 the other three are the pessimistic hold arcs of
``s_axil_rready`` (both edges) and ``m_axis_dec_tready`` (rising edge). *Isar-Demod chip
integration* gives the new figures.

The views of release 1.1 were later compared with
``scripts/compare_views.py`` in the build folder of the same checkout.
Each SPEF file holds the same nets, with the same resistors and
capacitors, as sign-off's own extraction of the release run at the same
corner, so the 49 nets of release 1.0 that differed (below) have no
counterpart::

    flow/release/parasitics/ss_100C_1v60.spef: 80341 nets, 618.2 in capacitance units of the file
    flow/handoff/isar_demod_ss_100C_1v60.spef: 80341 nets, 618.2 in capacitance units of the file
    nets in one file only: 0
    nets whose elements differ: 0, total capacitance change +0.0000
    PASS the views agree

==============  ============  ===========  =============  ===================
revision        corner        nets         capacitance    layout tool's own
                                                          extraction
==============  ============  ===========  =============  ===================
base            ss_100C_1v60  80,341       618.2 pF       675.6 pF
base            ff_n40C_1v95  80,341       509.1 pF       537.7 pF
ECO             ss_100C_1v60  80,603       625.1 pF       682.6 pF
ECO             ff_n40C_1v95  80,603       514.7 pF       543.2 pF
==============  ============  ===========  =============  ===================

The base against the ECO file at ss_100C_1v60 fails as it must (262 nets
in one file only, 9,221 that differ).

The signal pins of the release 1.1 abstract stand on the same edges as
those of release 1.0 (its ECO abstract, whose pins are the base's), but
162 of the 202 moved and 67 are on the other layer of their edge, since
the pin placer ran again on the new placement::

    signal pins: 202 and 202
    pins in one abstract only: 0
    pins on another edge: 0
    pins moved or on another layer: 162, on another layer: 67
    distance moved: median 8.16 um, largest 210.68 um
    FAIL the views differ

The base and ECO abstracts of release 1.1 have the same pins (the same
comparison passes).

After the review of the checks (``runs/check_review.rst``), the views of
both revisions were written again in the clean checkout of commit
``abdfa70``, after its ``make signoff``, with ``make handoff handoff-check
handoff-timing eco-handoff eco-handoff-check eco-handoff-timing`` (425 s).
Every check passed, with the same pin and instance counts as above and
the views' worst slack within 0.002 ns of sign-off in both modes at both
corners of both revisions. The abstracts, netlists and timing models are
byte for byte the release's, the SPEF files differ only in their date
line, and the constraint files only in the new header that gives the
reasons for their exceptions.

The views of release 1.3 were written in the clean checkout of commit
``c033e9d``, after its ``make signoff``, with ``make handoff handoff-check
handoff-timing eco-handoff eco-handoff-check eco-handoff-timing``. Every
check passed: 202 signal pins in the DEF and in each abstract, 244,908
and 244,891 instances in the LVS netlists of the base and the ECO, and the
views' worst setup and hold slack within 0.002 ns of sign-off in both modes
at both corners of both revisions. The abstracts, netlists, timing models
and constraint files are byte for byte those written from the layouts of
commit ``51b03c7``, and the SPEF files differ from them only in their date
line.

The views of the second layout of release 1.3 were written in the clean
checkout of commit ``801f856``, after its ``make signoff``, with ``make
handoff handoff-check handoff-timing`` (6 min 49 s) and ``make eco-handoff
eco-handoff-check eco-handoff-timing ECO_HANDOFF_SIGNOFF=build/eco/signoff``.
Every check passed: 202 signal pins in the DEF and in each abstract,
245,367 and 245,326 instances in the LVS netlists of the base and the ECO,
and the views' worst setup and hold slack within 0.002 ns of sign-off in
both modes at both corners of both revisions (the base's within 0.0001
ns). The base's SPEF files hold the same 85,178 nets as sign-off's own
extraction at each corner, with the same elements and values
(``scripts/compare_views.py spef``). Against the base abstract of the
first layout, 131 of the 202 signal pins moved (43 to the other layer of
their edge; 15.64 um at the median, 76.29 um at most), on the same edges
and within the same spans. The models differ from the block as before:
31 figures at ss_100C_1v60 and 28 at ff_n40C_1v95 more than 0.010 ns
apart, the clock-to-output arcs without the derate and the pessimistic
hold arcs of ``m_axis_dec_tready`` (+0.030 ns) and ``s_axis_smp_tvalid``
(+0.029 ns) at ss_100C_1v60.

The views of release 1.4 were written in the clean checkout of commit
``0b5b28e``, after its ``make signoff``, with the same commands. Every
check passed: 202 signal pins in the DEF and in each abstract, 245,921 and
245,913 instances in the LVS netlists of the base and the ECO, and the
views' worst setup and hold slack within 0.0001 ns of sign-off in both
modes at both corners of both revisions. The SPEF files of both revisions
hold the same nets, elements and values as sign-off's own extraction at
each corner (85,421 and 85,678 nets, ``scripts/compare_views.py spef``),
and the base and ECO abstracts have the same pins (``scripts/compare_views.py
pins``). Against the pins of the floorplan of ``801f856``, which the later
stages do not move, compared by position and layer in the DEF files, 121
of the 202 signal pins moved (40 to the other layer
of their edge; 9.20 um at the median, 77.52 um at most), on the same edges
and within the same spans. The models differ from the block as before: 29
figures at ss_100C_1v60 and 28 at ff_n40C_1v95 more than 0.010 ns apart,
the clock-to-output arcs without the derate and the pessimistic hold arc of
``m_axis_dec_tready`` (+0.030 ns) at ss_100C_1v60.

The rest of this record describes the views of release 1.0, which release
1.1 writes in the same way.

Views
-----

Each revision has the same twelve files in ``handoff/``: the GDS, the
abstract, the netlist for timing and the one for LVS, and for each of
ss_100C_1v60 and ff_n40C_1v95 a SPEF file, a timing model and the
constraints of both modes.

============================  ==============  ==============
figure                        base            ECO
============================  ==============  ==============
nets in the SPEF files        83,553          83,815
capacitance, ss_100C_1v60     614.0 pF        621.2 pF
capacitance, ff_n40C_1v95     506.7 pF        512.4 pF
instances for LVS             251,876         251,864
registers in ``clk``          15,794          15,798
registers in ``axil_clk``     108             110
============================  ==============  ==============

The pin check passes on both abstracts, and the self-test of the check
fails all four broken copies of the base abstract as it must::

    signal pins: 202 in the DEF, 202 in the abstract
    met5 straps: 24 in the DEF, VGND 12, VPWR 12 as pins of the abstract
    obstructions: met1, met2, met3, met4 closed inside 10 um of the edge, 24 on met5
    netlist for LVS: 251876 instances, 251876 components in the DEF
    PASS the abstract holds every pin of the layout, and its obstructions close the block

Parasitics against sign-off
---------------------------

The SPEF files hold the same nets as the parasitics of signoff-03 and
eco-03, but 49 nets of each revision differ in some resistors and
capacitors. The hand-off extraction reads the kit's cell LEF, and sign-off
the platform's merged one, in which three li1 shapes inside ``sdfrtp_1``
belong to its ``RESET_B`` pin rather than to its obstructions. An
extraction of the base DEF with the platform's cell LEF in place of the
kit's gives sign-off's SPEF file exactly. Seven of the 49 nets reach such
a reset pin, and 38 more couple to those seven.

============  ======================  ===================  =================
corner        nets that differ        capacitance, in all  worst net
============  ======================  ===================  =================
ss_100C_1v60  49 of 83,553            +1.8 fF              +0.52 fF (16 fF)
ff_n40C_1v95  49 of 83,553            +1.5 fF              +0.45 fF (14 fF)
============  ======================  ===================  =================

The ECO files show the same 49 nets with the same differences. The slack
below does not move. The previous base layout (commit ``4b4af29``) had no
such net, so the note in the integration guide that the extractions agree
exactly no longer holds and was corrected.

Timing models against the block
-------------------------------

``make handoff-timing`` and ``make eco-handoff-timing`` time the models
against the block on its own SPEF file at 16 ports. The differences
(model less block, without the instance derate) are those of the guide.
The ECO figures agree with the base ones to 0.001 ns.

====================  ============  ====================
figure                corner        model less block
====================  ============  ====================
setup                 ss_100C_1v60  0.000 to +0.003 ns
setup                 ff_n40C_1v95  0.000 to +0.001 ns
hold                  ss_100C_1v60  -0.001 to +0.039 ns
hold                  ff_n40C_1v95  -0.001 to +0.011 ns
clock-to-output, max  ss_100C_1v60  -0.280 to -0.235 ns
clock-to-output, min  ss_100C_1v60  +0.236 to +0.281 ns
clock-to-output, max  ff_n40C_1v95  -0.101 to -0.085 ns
clock-to-output, min  ff_n40C_1v95  +0.086 to +0.100 ns
====================  ============  ====================

The clock-to-output gap is the missing cell derate. With 1.05 late and
0.95 early on the block's instance, the four outputs that were tried come
within 0.010 ns at ss_100C_1v60 and 0.003 ns at ff_n40C_1v95. The largest
hold pessimism is ``s_axil_rready`` at ss_100C_1v60 (+0.039 ns, 0.026 ns
on the previous layout for ``m_axis_dec_tready``).

Slack against sign-off
----------------------

All eight comparisons pass on the views' own SPEF files, so the fallback
onto sign-off's parasitics was never needed::

    parasitics isar_demod_ff_n40C_1v95.spef
      slack       views   sign-off       diff   worst path
      setup      3.1542     3.1544    -0.0002   g_lane[0].u_lane.u_select.first_metric[17]$_DFFE_PP_/Q -> scan_out[0]
      hold       0.0597     0.0597    +0.0000   s_axil_araddr[10] -> u_regs.u_front.u_ar.spare_data_q[8]$_DFFE_PP_/D
      registers the port delays refer to, with their late clock arrival
        clk: hand-off g_lane[5].u_lane.u_search.best_power[17]$_DFFE_PP_/CLK (1.5388 ns),
          sign-off g_lane[5].u_lane.u_interp.low_q[6]$_DFF_P_/CLK (1.5390 ns)

=========  =====  ============  ==========  ==========  ==========  ==========
revision   mode   corner        setup,      setup,      hold,       hold,
                                views       sign-off    views       sign-off
=========  =====  ============  ==========  ==========  ==========  ==========
base       func   ss_100C_1v60  +0.2221 ns  +0.2221 ns  +0.2511 ns  +0.2511 ns
base       func   ff_n40C_1v95  +3.1562 ns  +3.1562 ns  +0.0592 ns  +0.0592 ns
base       shift  ss_100C_1v60  +18.086 ns  +18.086 ns  +0.2511 ns  +0.2511 ns
base       shift  ff_n40C_1v95  +18.822 ns  +18.822 ns  +0.0659 ns  +0.0659 ns
ECO        func   ss_100C_1v60  +0.2198 ns  +0.2198 ns  +0.2511 ns  +0.2511 ns
ECO        func   ff_n40C_1v95  +3.1542 ns  +3.1544 ns  +0.0597 ns  +0.0597 ns
ECO        shift  ss_100C_1v60  +18.086 ns  +18.086 ns  +0.2511 ns  +0.2511 ns
ECO        shift  ff_n40C_1v95  +18.822 ns  +18.822 ns  +0.0659 ns  +0.0659 ns
=========  =====  ============  ==========  ==========  ==========  ==========

The one difference, -0.0002 ns in the ECO's functional setup at
ff_n40C_1v95, ends at ``scan_out[0]``. Its constraint file refers the port
delays to a register whose clock arrives 0.0002 ns before that of
sign-off's own choice.

At that time the default sign-off folder of both targets was not where
``make base-signoff`` and ``make eco-signoff`` write, so the runs named the
folders of signoff-03 and eco-03 with ``HANDOFF_SIGNOFF`` and
``ECO_HANDOFF_SIGNOFF``. Both targets now default to those folders, and the
release 1.1 runs gave neither variable.

Not checked
-----------

- The models are compared at 16 ports, in functional mode only. The
  other ports and the scan shift arcs are not compared.
- Paths through the SRAMs rest on their typical views with the 10% derate
  in both the models and sign-off, so they are not true corner figures.
- No views exist at tt_025C_1v80.
- The abstract's antenna figures are not compared with sign-off's antenna
  results.
- The netlist for LVS is checked for every component of the DEF, and is
  not run through LVS itself. Sign-off runs LVS on its own export.
- The pin check self-test ran on the base abstract only.
