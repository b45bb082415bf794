Lane schedule
-------------

A frame's cycles are numbered from 0, the cycle in which slot 0 starts, to
104. Hypothesis h's slot starts in cycle 13h. The next frame starts in the
cycle after cycle 104 if its samples are written and the packer has room,
and later otherwise. Each slot's work runs on through a fixed pipeline, so the
later slots finish early in the next frame. All cycles below count from the
start of the frame that the work belongs to, and a cycle of 105 or more falls
in the next frame (cycle 151 is its cycle 46 when the frames run back to
back).

For both SRAMs a cycle given below is the cycle in which the port register
beside the macro holds the access. The macro samples it at the end of that
cycle, and read data reaches the capture register at the pins two cycles after
the access.

Sample ring
~~~~~~~~~~~

Port 0 of the sample SRAM serves the four reads of each frame at fixed
cycles, and the write FIFO drains into the ring in the other cycles.

===================  ==============================================================
cycle                access
===================  ==============================================================
1, 27, 53, 79        read of samples f(k) + 8 to f(k) + 11, one each
3, 29, 55, 81        the read sample is written into the interpolator window
any other cycle      write of the oldest FIFO entry, never in two cycles in a row
===================  ==============================================================

A sample written into the window replaces the one 16 indexes older, which no
slot of the frame reads, so the window can change while the slots run.

Slot pipeline
~~~~~~~~~~~~~

The decision of slot h is ready 54 cycles after the slot starts. With T = 13h:

=================  ==============================================================
cycle              step
=================  ==============================================================
T                  slot starts, the frame's window base is taken
T + 1 to T + 8     taps 0 to 7 are read from the window, one a cycle, I and Q
T + 11             interpolated pair
T + 12 to T + 24   phase unit, with the fold, 11 rotation steps and the angle sums
T + 25             phase θ(0)
T + 26             history of hypothesis h read, θ(0) shifted in
T + 27             residuals
T + 28 to T + 32   sort, one network layer a cycle
T + 33 to T + 43   candidate stream of six phasors for S(0) and five differences
T + 37 to T + 47   running sum S, one update a cycle
T + 40 to T + 50   best candidate, one compare-select a cycle
T + 51 to T + 53   mean residual
T + 54             decision, window metric and reference phase
=================  ==============================================================

The stream, the running sum and the best candidate are each busy for 11 of the
13 cycles of a slot, so consecutive slots never share a stage.

Hypothesis SRAM
~~~~~~~~~~~~~~~

The read-modify-write of slot h reads in cycle T + 55, applies the leak in
cycle T + 58 to the word captured in T + 57, and writes in T + 59. The best
and current metrics take the written value in T + 60. Port 0 serves 18
accesses a frame at most:

=========================  ========================================================
cycle                      access
=========================  ========================================================
55 + 13h, h = 0 to 7       read of hypothesis h's word of frame k - 1
59 + 13h, h = 0 to 7       write of hypothesis h's word of frame k
151                        selection (no access)
153                        release read of index k, or of index k - 1 after a
                           downward crossing
154                        release read of index k after a downward crossing
=========================  ========================================================

The reads fall in cycles 55, 68, ..., 146 and the writes in cycles 59, 72,
..., 150. The last access of frame k comes in cycle 154, and the first access
of frame k + 1 in its own cycle 55, that is cycle 160 or later of frame k. The
two frames' accesses therefore never meet, whatever the gap between the
frames.

Decisions and credits
~~~~~~~~~~~~~~~~~~~~~

The released words reach the capture register in cycles 155 and 156, and the
decisions are pushed to the packer in cycles 156 and 157. The lane counts its
credits at the output register: a push takes one, a pop from the packer gives
one back.

A deciding frame reserves two credits from its start until cycle 157, when
its releases are counted. A frame starts only when the credits are at least 3
plus 2 for each reservation still held. Since the previous frame's releases
are still due when a frame starts back to back, that frame needs 5 credits.
After all releases at least one credit remains, so the end entry of an abort
always finds room.
