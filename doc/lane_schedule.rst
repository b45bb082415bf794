Lane schedule
-------------

A frame's cycles are numbered from 0, the cycle in which slot 0 starts, to
104. Hypothesis h's slot starts in cycle 13h. The next frame starts in the
cycle after cycle 104 if the lane is sure to need it, its samples are written
and the packer has room, and later otherwise. Each slot's work runs on through
a fixed pipeline, so the later slots finish early in the next frame. All
cycles below count from the start of the frame that the work belongs to, and
a cycle of 105 or more falls in the next frame (cycle 147 is its cycle 42 when
the frames run back to back).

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
14, 40, 66, 92       read of samples f(k) + 8 to f(k) + 11, one each
16, 42, 68, 94       the read sample is written into the interpolator window
any other cycle      write of the oldest FIFO entry, never in two cycles in a row
===================  ==============================================================

The window holds the 11 latest samples, x[f(k) - 3] to x[f(k) + 7] at the
start of frame k. A sample written into it replaces the one 11 indexes
older, in the cycle after the last tap read of that sample (slots 1, 3, 5 and
7 read their first tap in cycles 14, 40, 66 and 92), so you must not move
the ring reads earlier.

Slot pipeline
~~~~~~~~~~~~~

The decision of slot h is ready 50 cycles after the slot starts. With T = 13h:

=================  ==============================================================
cycle              step
=================  ==============================================================
T                  slot starts, the frame's window entry is taken
T + 1 to T + 8     taps 0 to 7 are read from the window, one a cycle, I and Q
T + 11             interpolated pair
T + 12 to T + 24   phase unit, with the fold, 11 rotation steps and the angle sums
T + 25             phase θ(0), held for the rest of the slot
T + 26             history of hypothesis h read, θ(0) shifted in
T + 27             residuals
T + 28 to T + 30   sort, two network layers a cycle and then the last one
T + 30 to T + 40   candidate stream of six phasors for S(0) and five differences
T + 32 to T + 42   running sum S, one update a cycle
T + 35 to T + 45   best candidate, one compare-select a cycle
T + 47 to T + 49   mean residual
T + 50             decision, window metric and reference phase
=================  ==============================================================

The stream, the running sum and the best candidate are each busy for 11 of the
13 cycles of a slot, so consecutive slots never share a stage.

Hypothesis SRAM
~~~~~~~~~~~~~~~

The read-modify-write of slot h reads in cycle T + 51, applies the leak in
cycle T + 54 to the word captured in T + 53, and writes in T + 55. The best
and current metrics take the written value in T + 56. Port 0 serves 18
accesses a frame at most:

=========================  ========================================================
cycle                      access
=========================  ========================================================
51 + 13h, h = 0 to 7       read of hypothesis h's word of frame k - 1
55 + 13h, h = 0 to 7       write of hypothesis h's word of frame k
147                        selection compare (no access)
148                        step of the current hypothesis and of the release pointer
149                        first release read
150                        second release read
=========================  ========================================================

The reads fall in cycles 51, 64, ..., 142 and the writes in cycles 55, 68,
..., 146. The last access of frame k comes in cycle 150, and the first access
of frame k + 1 in its own cycle 51, that is cycle 156 or later of frame k. The
two frames' accesses therefore never meet, whatever the gap between the
frames.

Selection and release
~~~~~~~~~~~~~~~~~~~~~

In cycle 147 the lane compares the best of the eight new metrics with the
current hypothesis's own. The compare has this cycle to itself and the
current metric is widened to 20 bits, so that a margin can be added to it
there without touching the rest of the path. In cycle 148 the current
hypothesis moves one step toward the best one when the compare said so, the
release pointer follows a step across the 7/0 boundary, and the release reads
are issued.

The lane keeps the pointer as a backlog B, the number of decided indices not
yet released, so that p = k + 1 - B after frame k. A frame adds one to B, an
upward step from 7 to 0 takes one off, and a downward step from 0 to 7 adds
one unless p is 1. The frame then releases the indices above B = 8, which is
none, one or two, from the hypothesis that is current after the step. B is
therefore at most 8 after every frame, and the read addresses are
{h, (k + 1 - B) mod 32} and the next index.

Payload end
~~~~~~~~~~~

With the release count c, the horizon c + B is the count that the lane would
reach if it stopped its frames now. Frames go on while the horizon is below
N, and a selection still due can raise it by at most two. At the end of a
frame the lane therefore starts the next frame at once only if the horizon
plus two is below N. Otherwise it waits for the selection and the releases of
the frame in flight (cycle 153) and decides then, so the last frame or two of
a payload start in cycle 154 instead of 105. Before the end flag has been
seen, N is bounded from below by the samples written since the start flag,
and the lane waits for more samples when that bound does not settle the
question. This happens only after several net downward steps in one
payload.

Once the horizon reaches N, the lane makes flush steps. A flush step is a
frame of 105 cycles that reads no samples and starts no slots. It releases
the next index p of the current hypothesis in its cycle 147, the cycle of a
frame's selection, with the read in cycle 149. Flush steps run back to back,
one every 105 cycles, as long as the packer has room. The N-th release
carries the last flag, and the lane then returns to idle. Without steps
across the boundary, the last push comes 1,043 cycles after the start of
frame N.

A drop aborts the payload in progress until the lane has decided to stop its
frames, and a drop or a disable while a start waits aborts the waiting payload
too. The waiting payload then gives only its end entry, when the lane is free.

Decisions and credits
~~~~~~~~~~~~~~~~~~~~~

The released words reach the capture register in cycles 151 and 152, and the
decisions are pushed to the packer in cycles 152 and 153. The lane counts its
credits at the output register: a push takes one, a pop from the packer gives
one back.

====================  ==================================================
start of              credits needed
====================  ==================================================
any frame             3 plus 2 for each deciding frame still due
flush step            2 plus 1 for each flush step still due
====================  ==================================================

A deciding frame or a flush step is due from its start until cycle 153, when
its releases have been counted. A frame needs room for its two releases and
one end entry, a flush step for its one release and one end entry. Since the
previous frame's releases are still due when a frame starts back to back, that
frame needs 5 credits. An end entry is pushed as soon as one credit is free,
and the next payload begins only after it. Two end entries can follow each
other when a drop or a disable hits a payload and a waiting start together,
and the second then waits for a pop.
