Global route congestion
=======================

The first global route of the full design (route-01, on the clock tree of
cts-01) overflows by 78,425 tracks, and 13.6% of the die asks for more
than detailed routing can fill. The stage stops there, as it must, and
detailed routing has not been run. The tree of cts-02 gives the same
(route-05, 78,800 tracks), and so does the revised RTL of the working
tree (route-06, 76,083 tracks, worst gcell at 2830% by the lane 1
hypothesis SRAM). You can see the overflow of route-05 in
``runs/congestion.png``, drawn by ``make congestion-picture`` from the
router's report: the SRAMs are grey, and the crowded gcells run from
yellow at capacity to dark red at four times capacity or more.

::

    [WARNING GRT-9012] 14% of the die asks for more than detailed routing can fill, up to 1898% near (938.4, 372.6) um.
    met2            321935        218115           67.75%             0 / 49 / 35195
    Total          1255583        721521           57.47%            21 / 61 / 78425

The same overflow is found on the placed database before the tree, and
with global layer adjustments from 0.05 to 0.45, so neither the tree nor
the adjustments cause it.

Cause
-----

Every lane's crowding sits in the channel west of its hypothesis SRAM,
where the floorplan puts the window search's phase array
(``u_search.history_*``) with hypothesis selection. The array's write
multiplexers and its readers stay in the band, so each of its flops has
its own net into the channel and one out of it. In the worst gcell column
(x 931.5 to 938.4 um, along the west edge of the lane 1 hypothesis SRAM)
62 wires of the lane 1 window search meet 5 tracks, for example::

    net g_lane[1].u_lane.u_search._02249_
       g_lane[1].u_lane.u_search._05838_  a22o_1  out (903 468) band
       g_lane[1].u_lane.u_search.history_newest[2][6]  D  in (894 359) select_1

The write FIFO boxes of the sample buffers cause the same on a smaller
scale. Their flops are in the channel and their input multiplexers in the
band.

Trials
------

The placement was repeated in a scratch copy of the settings, with the
same netlist, and taken through the clock tree and global route. These
databases are trials only: the band starts above the 60% density that
the floorplan check allows.

=====================================  ==========  ==========  ========  ========
trial                                  band start  overflow    die over  setup
                                       density     (tracks)    100%      slack
=====================================  ==========  ==========  ========  ========
route-01, floorplan as it stands       0.593       78,425      13.6%     -0.809
route-02, phase array in the band      0.626       2,162       0.6%      -1.357
  same, placement density 0.56         0.626       3,674
  same, placement density 0.68         0.626       6,499
  same, channel mouths 45 um           0.613       6,079
route-03, phase array and write FIFO   0.627       260         0.4%      -1.191
in the band
route-04, as route-03 with the         0.627       263         0.2%      -1.147
demultiplexer at the band end
=====================================  ==========  ==========  ========  ========

Taking the phase array out of the channels removes 97% of the overflow,
and the write FIFO most of the rest. What is left in route-03 and route-04
lies at the mouth of the south centre channel, where the demultiplexer's
outputs and repair buffers climb into the band (up to 3 tracks an edge on
the vertical layers). Lower adjustments on met2 or met4 there left 160 to
390 tracks. The setup misses of all trials are the reset pin paths of
cts-01, which grow with the clock latency.

The floorplan must keep each register array with the logic that writes
and reads it. Either the phase array and write FIFO move to the band, and
the band's density limit is reconsidered, or their input and output
multiplexers join their regions, so that only the shared write bus and
the selected read data cross the channel mouths.

Unchecked
---------

Detailed routing, antenna repair on routed wires, fill and the GDS of a
routed layout had not run at this point, since no global route had been
free of overflow (the global route was cleared later, see
``runs/global_route_clean.rst``). The merge script was run on the clock tree stage's DEF only: it
placed the kit's cell and SRAM layouts (every master found) and copied 274
pin shapes from datatype 16 to 20.
