Isar-Demod design specification
===============================

Isar-Demod is a multiple-symbol differential detector for the π/4-DQPSK and
8DPSK payloads of Bluetooth BR/EDR packets. It is one flat block,
``isar_demod``, for sky130hd at 105 MHz. Each of its ``LANES`` lanes (six as
built) takes one radio channel at four samples per symbol, tracks eight timing
hypotheses per symbol, and releases the decisions of the best one. The
decisions leave as bytes on an 8-bit AXI4-Stream with the lane in TDEST.

This document is the specification that the reference model, the RTL and the
testbench are written from. The ports and registers are specified in the
interface specification (*Isar-Demod interface*). The findings of the design
review and how each is covered are in *Isar-Demod design review*, and the
floorplan, power grid and clock tree in *Floorplan and clocking*.

.. contents::
   :local:
   :depth: 1


Units
-----

A lane works on a frame of 105 core cycles per symbol: eight hypothesis slots
of 13 cycles, then one cycle for selection and release. At 105 MHz one frame
is one symbol period (1 µs), so six lanes carry 6 x 3 bits = 18 Mb/s of
8DPSK.

=====================  ======================  =====  ===============================================
unit                   module                  per    function
=====================  ======================  =====  ===============================================
input demultiplexer    ``isar_input_demux``    block  AXI4-Stream slave, routes each sample by TDEST
sample buffer          ``isar_sample_buffer``  lane   write FIFO, 512x32 SRAM used as a sample ring
interpolator           ``isar_interpolator``   lane   two-branch polyphase FIR, one I/Q per slot
phase unit             ``isar_phase``          lane   pipelined CORDIC, I/Q to a 10-bit phase
window search          ``isar_window_search``  lane   phase history, residual sort, candidate scan
hypothesis selection   ``isar_hyp_select``     lane   256x32 SRAM of decisions and metrics, release
lane sequencer         ``isar_lane_ctrl``      lane   frames, payload start and end, clock enable
output packer          ``isar_output_packer``  block  decision FIFOs, bit packing, round-robin
registers              ``isar_regs``           block  AXI4-Lite slave, control, status, counters
=====================  ======================  =====  ===============================================

The lane units are grouped in ``isar_lane``. The SRAMs, the clock gate and
the reset synchronizers sit behind the wrappers ``isar_sram_512x32``,
``isar_sram_256x32``, ``isar_clock_gate`` and ``isar_reset_sync``.

Number formats
--------------

Phases are unsigned 10-bit numbers in which 1024 is one full turn (2π). All
phase arithmetic is modulo 1024 unless a range is given. Symbol phases are
given as a *code* from 0 to 7 in units of π/4. A right shift of a signed
number is arithmetic (it rounds toward minus infinity), and ``x mod n`` is
always in ``[0, n)``.

============  =================  ==========================================
modulation    code set           residual step Q and offset O (phase units)
============  =================  ==========================================
π/4-DQPSK     1, 3, 5, 7         Q = 256, O = 128, M = 4 points
8DPSK         0 to 7             Q = 128, O = 0, M = 8 points
============  =================  ==========================================

Sample word
-----------

Each beat of the sample stream is one complex sample of one channel.

=========  ===================================================================
bits       content
=========  ===================================================================
[11:0]     I, two's complement
[23:12]    Q, two's complement
[24]       payload start: this sample is the centre of the first payload symbol
[25]       modulation of the payload that starts here: 0 π/4-DQPSK, 1 8DPSK
[26]       payload end: this sample is the centre of the last payload symbol
[31:27]    reserved, ignored
=========  ===================================================================

The channelizer streams every channel without pause, four samples per symbol,
also between packets. The GFSK demodulator sets the start flag on the centre
sample of the first payload symbol, which is the first symbol after the EDR
reference symbol. The reference symbol's centre is therefore four samples
before the start flag. The end flag is set on the centre sample of the last
payload symbol, so a payload of N symbols has its end flag 4(N - 1) samples
after its start flag (both on one sample for N = 1). A payload holds at most
4,096 symbols, so a full 3-DH5 packet fits with its synchronization symbols
and trailer (2,746 symbols). An end flag must come 4(N - 1) samples after the
start flag of the payload in progress. The modulation bit is read only on the
start sample.

The detector assumes that the channelizer has removed the carrier frequency
offset to within ±10 kHz, since a multiple-symbol reference turns an offset
into a residual that grows with the reference's age, and that the start flag
lies within 1.5 samples of the true centre of the first payload symbol, so
that the best hypothesis is at most three steps from hypothesis 4. Within
these bounds and without noise, every payload of 6 symbols or more is
decided as sent (margin 0). In the reference model's populations of whole
raised-cosine pulses within both bounds, none of 458,000 payloads was
released wrongly at any leak from 0 to 7: 134,000 8DPSK and 24,000
π/4-DQPSK payloads at an amplitude of 900 in the units of I and Q, and
8DPSK payloads at amplitudes of 40 to 1,800, 240,000 of them at 100 (run
record *Release 1.4*). The window search itself sets the lowest level: at
amplitudes of 30 and 25, a lane held on the hypothesis nearest the true
timing released 1 and 3 of 20,000 8DPSK payloads wrongly at every leak. A payload of
fewer than 6 symbols can be released wrongly, since its jump rests on too
few frames. The first symbol of every payload is decided from the reference
symbol alone, whose phase carries the interference of the signal before it,
so it can be wrong where that signal is much stronger than the payload.

Lane data flow
--------------

Sample ring
~~~~~~~~~~~

Every sample for an enabled lane enters the lane's four-entry write FIFO,
which runs on the ungated clock, and is then written to the next word of the
512-word ring. The ring index of a sample is its write count modulo 512. When
a sample carries the start flag, the lane notes its index ``s`` and starts a
payload. The ring holds 128 symbol periods, which is the backlog the lane can
absorb while it waits for room in its decision FIFO.

A sample is dropped, and counted in the lane's drop counter, when:

- the lane is disabled,
- the write FIFO is full, or
- the ring is full, that is 500 or more written samples lie behind the lane's
  last read while a payload is in progress, its flush steps included.

A sample dropped between a payload's start flag and the end of its frames
aborts that payload (see `Abort`_). A dropped sample that carries a start flag
starts nothing. The lane also passes over a start flag on any of the first ten
samples that it writes after reset or after being enabled, because the load
frames read the ten samples before the start.

Frames
~~~~~~

A payload of N symbols is processed in N + 4 or more frames. The first three
are load frames, which only fill the interpolator's window. The fourth is the
reference frame (k = 0), which computes the phases of the reference symbol and
decides nothing. Frames k = 1 to N decide the payload's symbols. Flush
steps, and sometimes a few more frames, then complete the release, as the section on the payload
end gives.

Frame k (k ≥ 0) has the base sample index ``f(k) = s - 6 + 4k``. Its
hypothesis h samples the channel at ``f(k) + h/2``, so even hypotheses fall on
samples and odd ones half-way between them. In frame 1, hypothesis 4 falls on
the start sample itself.

Each frame (load frames too) reads the four samples ``f(k) + 8`` to
``f(k) + 11`` from the ring into the interpolator's window, at frame cycles 26
apart. Load frames k = -3, -2 and -1 read samples ``s - 10`` to ``s + 1``. A
frame begins only when:

- all four samples that it reads have been written to the ring, and
- the lane's decision FIFO in the packer has room for three entries, counting
  entries still in flight.

A lane that waits for either condition stays between frames, and its samples
collect in the ring. Because samples arrive exactly four per 105 cycles on
average, frames run back to back at line rate and the lane falls behind only
while the packer holds it.

Interpolator
~~~~~~~~~~~~

The window holds 16 complex samples. Hypothesis h = 2j + p (j from 0 to 3,
branch p from 0 to 1) of frame k gives

.. math::

   y = \Big(\sum_{m=0}^{7} c_p[m] \, x[f(k) - 3 + j + m]\Big) \gg 7

for I and Q alike, with the coefficients below (each branch sums to 128). The
output is a 14-bit signed pair. Its magnitude is at most 2,560, since the sum
of the absolute coefficients is at most 160.

======  ====  ====  ====  ====  ====  ====  ====  ====
branch  c[0]  c[1]  c[2]  c[3]  c[4]  c[5]  c[6]  c[7]
======  ====  ====  ====  ====  ====  ====  ====  ====
0       -1    -7    32    80    32    -7    -1    0
1       0     -5    3     66    66    3     -5    0
======  ====  ====  ====  ====  ====  ====  ====  ====

The coefficients are a Hann-windowed lowpass with a 1.25 MHz cutoff, sampled
at half-sample spacing and normalized per branch, so both branches have unity
gain at DC. The cutoff lies above the band of raised-cosine pulses with a
roll-off of 0.4 (0.7 MHz), so the filter adds little intersymbol interference:
without noise, the differential phase of a sample on the true timing is off
by about one phase unit (rms), and by about 7 units a quarter of a sample away.

Phase unit
~~~~~~~~~~

The phase unit turns each I/Q pair into a phase with a vectoring CORDIC. The
angle accumulator z counts 16,384 to a turn.

1. If I < 0, negate both I and Q and start with z = 8,192, else z = 0.
2. For i = 0 to 11: if Q ≥ 0, then ``I, Q, z = I + (Q >> i), Q - (I >> i),
   z + A[i]``, else ``I, Q, z = I - (Q >> i), Q + (I >> i), z - A[i]``.
3. The phase is ``((z + 8) >> 4) mod 1024``.

A = 2048, 1209, 639, 324, 163, 81, 41, 20, 10, 5, 3, 1. The shifts in step 2
use the values from before the step. Internal widths are such that no step
overflows (the magnitude grows to at most 5,962). An input of I = Q = 0 gives
the phase 284, as the steps give.

The unit also gives the slot's magnitude ``M = min(I₁₀ >> 4, 255)``, where
I₁₀ is I after the steps i = 0 to 9, about 1.647 times the magnitude of the
input pair. The hypothesis selection uses it in the acquisition.

Window search
~~~~~~~~~~~~~

For each hypothesis the window search keeps, in flip-flops, the last six
phases before the current one, the last five decisions, a fill count of the
stored phases (0 to 6), a rotation estimate E and the magnitude M of its
previous slot. The lane keeps a copy of
the frame index k (0 in the reference frame) that stops at 17. Payload start
clears the fill counts, the estimates and that copy.

In hypothesis h's slot of frame k, let θ(0) be the new phase and θ(k') the
phase k' frames earlier, d(i) the decision of i frames earlier, and n the fill
count before the update. Each of the six terms k' = 1 to 6 is valid when
k' ≤ n. For each valid term:

.. math::

   v_{k'} = \Big(\theta(0) - \theta(k') - 128 \sum_{i=1}^{k'-1} d(i) - \rho_{k'}\Big) \bmod 1024

   r_{k'} = (v_{k'} - O) \bmod Q

Each v is an estimate of the newest symbol's phase step, referred to an older
symbol through the decisions made since. The residual r is its offset from
the constellation grid. A carrier offset turns every symbol by the same
angle, so term k' carries k' times that turn. The estimate E holds the turn a
symbol in units of 1/16 phase unit, and from frame 4 on each term has
``ρ(k') = (k' E + 8) >> 4`` removed (ρ = 0 in frames 1 to 3).

With n = 0 (the reference frame) the slot only stores θ(0). Otherwise:

1. Sort the valid residuals in ascending order, ties by ascending k'. Call
   them ``u[0] ≤ ... ≤ u[n-1]``, and let ``t`` be the position of term 1 in
   this order.
2. Take the phasor ``P(a) = (round(511 cos(2πa/1024)), round(511 sin(2πa/1024)))``
   for a from 0 to 255 from a table. For π/4-DQPSK, ``P(a + 256)`` is
   ``(-P_y(a), P_x(a))``. For 8DPSK the table covers ``a + 128`` directly.
3. Start with ``S(0) = Σ P(u[i])`` over the valid terms. For candidates c = 1
   to n - 1, ``S(c) = S(c - 1) + P(u[c-1] + Q) - P(u[c-1])``, which moves the
   lowest c residuals up by one grid step.
4. The best candidate c* is the first c with the largest ``|S(c)|² =
   S_x² + S_y²`` (a later candidate replaces the best one only when it is
   strictly greater).
5. The window metric is ``w = min(|S(c*)|² >> 12, 4095)``.
6. The mean residual is ``b = ((Σ u[i] + c* Q) R(n) + 2048) >> 12`` with
   R(1..6) = 4096, 2048, 1365, 1024, 819, 683.
7. The grid point of term 1 is ``g = ((v_1 - O - r_1) / Q) - [t < c*]``, and
   the decided step is ``e = (g + ((b + Q/2) >> log2 Q)) mod M``.
8. The decision code is e for 8DPSK and ``(2e + 1) mod 8`` for π/4-DQPSK.
9. The reference phase is ``b - ((b + Q/2) >> log2 Q) Q``, a signed offset
   from the decided point in [-Q/2, Q/2), stored as 10-bit two's complement.

From frame 2 on, the slot then updates the estimate from the newest term
alone, without its ρ, centred on the grid:

.. math::

   a = \big((\theta(0) - \theta(1) - O + Q/2) \bmod Q\big) - Q/2

   E' = E + \big((16 a - E) \gg g\big), \quad g = \min(4, \lfloor \log_2 (k - 1) \rfloor)

so the estimate takes the first turns at a high gain and averages over about
16 symbols from frame 17 on. Frame 1's term reaches back to the reference
symbol, whose phase carries the interference of the signal before the
payload, so it is left out. E stays within -2,048 to 2,032 (12 bits), since a
lies in [-Q/2, Q/2). The slot then shifts θ(0) into the phase history and the
decision into the decision history, and raises the fill count by one up to 6.

Note that the decided modulation ``128 Σ d(i)`` reaches the residuals only
modulo Q. That is zero for 8DPSK, and for π/4-DQPSK, whose codes are odd, it
is 128 times the parity of k' - 1. The residuals therefore depend only on the
low eight bits of the older phases, and the RTL keeps θ(1) in full, the low
eight bits of θ(2) to θ(6), and no decision history. It gives exactly the
results of the formulas above.

The running sum S and the best-candidate register are the only loops: each
updates once a cycle while the candidates are scanned. The phasor differences
and the squares are computed in pipeline stages outside them.

Hypothesis selection
~~~~~~~~~~~~~~~~~~~~

The lane's 256x32 SRAM holds, for each hypothesis and each of the last 32
symbols, one word at address ``{h[2:0], k mod 32}``:

==========  =============================================
bits        field
==========  =============================================
[2:0]       decision code
[21:3]      accumulated metric m, unsigned 19 bits
[31:22]     reference phase
==========  =============================================

For each decided slot (k ≥ 1) the unit reads hypothesis h's word of frame
k - 1, takes its metric (or zero if h's valid bit is clear), and writes the
word of frame k with

.. math::

   m' = \min\big(m - (m \gg L) + w,\; 2^{19} - 1\big)

where L is the leak from ``HYP_CTRL`` (0 to 7), read when the slot starts.
Frames 1 to 9 are the acquisition. They add, without the leak term,

.. math::

   m' = \min\big(m + \max(w - 16\,\Delta,\; 0),\; 2^{19} - 1\big)

where ``Δ = |M - M'|`` is the change of the slot's magnitude M since M' of
the same hypothesis's slot in the previous frame (the reference frame's for
frame 1). Each metric after frame 9 is therefore the sum of its first nine
window metrics, each less its magnitude penalty, whatever the leak. The
valid bits (one for each hypothesis, in flip-flops) are cleared by reset
and payload start and set by the write. Since w < 2^12 and L ≤ 7, the steady
state 2^L w stays below 2^19, and the saturation only guards the arithmetic.
The read-modify-write takes at most five cycles from address to write.

**Selection.** The lane's current hypothesis c is 4 at payload start. After
hypothesis 7's write of frame k (k ≥ 1), at a fixed cycle early in the next
frame, the unit compares a candidate with the current hypothesis.

=============  ======================================================================
frame k        selection
=============  ======================================================================
1 to 8         none, the current hypothesis stays
9              jump: b is the hypothesis of 1 to 7 with the largest metric, the
               lowest among equals. When m_b is strictly greater than m_c, the
               current hypothesis becomes b.
10 and later   step: b is the neighbour c - 1 or c + 1 (modulo 8) with the larger
               metric, the lower hypothesis number among equals. Each frame in
               which m_b is greater than m_c + 8 is a win toward b. After four
               wins in a row toward the same side, the current hypothesis
               moves one step that way, and the count starts again.
=============  ======================================================================

A frame without a win clears the count, and a win toward the other side
counts as the first of a new row. Payload start clears the count. A payload
of fewer than nine symbols has fewer than nine frames, and makes its jump
after its last frame, frame N, instead. The lead of 8 applies to the steps
only, and the jump takes any larger sum.

Hypotheses 1 to 7 lie within three steps of hypothesis 4, so the jump never
crosses the 7/0 boundary, and the start flag lies within 1.5 samples (three
steps) of the true timing, so the jump never needs to go farther. After the
jump, a step is a small correction toward the stronger neighbour, and four
wins in a row follow the symbol timing drift of a Bluetooth link (±20 ppm)
with a wide margin, since that drift moves the timing by about two thirds of
a step over the longest payload (4,096 symbols). In the reference model none
of 2,000 payloads of 4,096 symbols at ±20 ppm was released wrongly at any
leak (run record *Release 1.4*).

The rule is shaped by the window metric, which is a weak timing detector. The
phasor of a residual turns once per 1,024 phase units while a residual spans
only Q, so even a sample half-way between two symbols, whose residuals fall
on the grid points or half-way between them, scores at least 96% of the
metric on the true timing (2,207 against 2,295 for 8DPSK), and more for some
data. The metric does not saturate, since ``|S|² >> 12`` stays at or below
2,299 (six equal residuals of 99, whose rounded phasor is longest). Summed
over the acquisition, it is nearly flat across the symbol, and on a few frames
of data a hypothesis 1 to 1.5 samples from the true timing can score as high
as the one nearest it. The magnitude tells them apart. The raised-cosine
pulses meet the Nyquist condition, so on the true timing every sample of a
payload has the symbols' own constant amplitude, while away from it the
neighbouring symbols add to it by their data, and the magnitude changes from
symbol to symbol. The penalty of 16 Δ, about 1.6 times the change of the
input's amplitude, outweighs the metric's spread across the symbol on the
flank, and the jump therefore takes the hypothesis whose samples keep both
their phase steps and their amplitude.

Within about half a sample of the true timing the window metrics lie within
a few points of the ceiling, so the order of two neighbours there is decided
by the quantization of the samples, and at leak 0 each metric is that of a
single frame. A lead of a few points therefore counts as no win. A
neighbour half a step or more nearer the true timing leads by more than 8 in
about two frames of three at leak 0 (reference model, 5,000 payloads each at
amplitudes of 900 and 100), and by more at a higher leak, whose metrics sum
several frames, so the steps still follow the drift.

Release
~~~~~~~

Hypothesis h's index k and hypothesis h + 1's index k sample the same symbol
for h < 7, but hypothesis 7's index k and hypothesis 0's index k + 1 sample
the same symbol too, half a sample apart. A step from 7 to 0 (upward) or from
0 to 7 (downward) therefore moves the symbol index by one. No other step
crosses that boundary.

Decisions are released eight frames late (delay D = 8), from the hypothesis
that is current when they are released. The early symbols of a payload are
therefore released from the hypothesis of the jump after frame 9. The
lane keeps a release pointer p, the next index to release, which starts at 1
at payload start. In frame k, after the selection, the unit first moves p by
the step: plus one after an upward step, since the new hypothesis's index p
holds the symbol that was released last, and minus one after a downward step.
The jump never crosses the boundary, and a step needs four wins from frame 10
on, so a step from 0 to 7 comes in frame 17 at the earliest, after the first
release, and p is at least 2 before it. It then
releases indices p to k - D of the current
hypothesis in order, advancing p past each. Normally that is one release a
frame, none after an upward step and two after a downward step.

Each release reads one word at port 0 and pushes its decision code to the
packer, at most two in a frame. The lane counts its releases c.

Payload end
~~~~~~~~~~~

The end flag fixes N. Frames continue while the indices already decided and
not yet released, k - p + 1 after frame k, are fewer than N - c. The lane then
makes flush steps, which read no samples and run no slots. Each releases the
next index p, in the same cycle of its step as a frame does, until c = N.
Steps follow each other at most one per 105 cycles. The N-th release is marked
as the packet's end. Without steps across the boundary, frames run up to
k = N and are followed by eight flush steps, or by N flush steps when N is
eight or less. Each net upward step adds one frame, which reads four samples
more after the end flag. Frame N reads up to nine samples after the end
flag and waits for them, although the window that it uses ends five samples
after it. A payload of eight symbols or fewer is released by its flush steps
alone.

Where the net count of downward steps reaches the release count to N before
the end flag has been seen, the decisions released are still exactly those of
the rule above, and the N-th is marked as the end.

Idle and abort
~~~~~~~~~~~~~~

Once the N-th decision is pushed, the lane returns to idle.
Samples that follow the payload stay in the ring and are passed over, and
only a new start flag leads to frames. A start flag seen while a payload is
in progress, before its end flag, aborts that payload and starts the new one.
A start flag seen after the end flag but before the lane is idle waits in a
one-entry register, and its payload begins when the lane is idle. Only one
start can wait. A start flag that arrives while another one waits is passed
over, as in the start guard, and its payload gives no packet.

At line rate a lane is idle about 58 samples after the end flag of a payload
that began at its own start flag, 4 samples later for each net step from 7 to
0 in that payload, and later by as long as that payload waited or the packer
held the lane. Such a payload starts each frame seven samples after the last
sample that the frame reads, its last frame waits 49 cycles more for the
selection before it, and the last push comes 1,043 cycles after that frame
starts. A payload that waited stays late by its wait to its end, since
frames never run faster than the samples arrive. The rule that keeps every
payload is therefore that a start flag must not arrive while another one
waits. It is met when each start flag comes at least 64 samples after the
end flag of the payload two before it, provided that payload did not wait
and made at most one net step from 7 to 0, and 4 samples later for each
further net step. Real packet gaps, several hundred samples, meet it without
effort. The old rule, start flags 48 samples apart, is not enough: behind a
payload that waited, a second start flag 48 samples after a waiting one found
it still waiting.

.. _Abort:

**Abort.** A payload is aborted when one of its samples is dropped, when its
lane is disabled, or when a start flag arrives before its end flag. A sample
dropped while a start waits aborts the waiting payload too, which then ends as
soon as it begins. The lane
then stops its frames, pushes an end entry marked as aborted, and passes over
samples until the next start flag. The packet on the decision stream ends with
TLAST and TUSER set (see the interface specification, *Decision stream*). An
abort damages only the packets whose samples were lost.

**Disable.** Clearing a lane's enable bit aborts a payload in progress as
above, then clears the lane (sequencer, histories, valid bits and ring
pointers) synchronously with its clock still running. Samples for a disabled
lane are dropped and counted. A lane that is enabled again starts clean.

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
T + 26             history of hypothesis h read, θ(0) and M shifted in, Δ taken
T + 27             residuals
T + 28 to T + 30   sort, two network layers a cycle and then the last one
T + 30 to T + 40   candidate stream of six phasors for S(0) and five differences
T + 32 to T + 42   running sum S, one update a cycle
T + 35 to T + 45   best candidate, one compare-select a cycle
T + 47 to T + 49   mean residual
T + 50             decision, window metric and reference phase, with Δ
=================  ==============================================================

The stream, the running sum and the best candidate are each busy for 11 of the
13 cycles of a slot, so consecutive slots never share a stage.

Hypothesis SRAM
~~~~~~~~~~~~~~~

The read-modify-write of slot h reads in cycle T + 51, applies the leak in
cycle T + 54 to the word captured in T + 53, and writes in T + 55. In the
acquisition the window metric less 16 Δ, at least 0, is taken at the read.
The written metric enters the best candidate, and the lane's own metric is
taken, in T + 56. Port 0 serves 18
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

In cycle 147 the lane compares the best candidate and candidate 7 with its
own score or metric. The compare has this cycle to itself, and the scores are
20 bits wide, so that a margin can be added to the lane's own there without
touching the rest of the path. A metric stays at or below 2^7 × 2,299 =
294,272, so with a margin of up to 7 × 2^9 it still fits. In cycle 148 the
current hypothesis jumps when the compare said so and the frame is the last
of the acquisition (frame 9, or frame N of a shorter payload), or steps when
the compare said so, the frame is 10 or later and the three frames before it
won toward the same side. The
win count takes the compare's result in the same cycle, the release pointer
follows a step across the 7/0 boundary, and the release reads are issued.

The lane keeps the pointer as a backlog B, the number of decided indices not
yet released, so that p = k + 1 - B after frame k. A frame adds one to B, an
upward step from 7 to 0 takes one off, and a downward step from 0 to 7 adds
one. The frame then releases the indices above B = 8, which is
none, one or two, from the hypothesis that is current after the step. B is
therefore at most 8 after every frame, and the read addresses are
{h, (k + 1 - B) mod 32} and the next index.

Payload end
~~~~~~~~~~~

With the release count c, the horizon c + B is the count that the lane would
reach if it stopped its frames now. Frames go on while the horizon is below N,
and a selection still due can raise it by at most two. At the end of a frame
the lane therefore starts the next frame at once only if the horizon, plus two
while a selection is still due, is below N. Otherwise it waits for the
selection and the releases of the frame in flight (cycle 153) and decides
then, so the last frame or two of a payload start in cycle 154 instead of 105.
Before the end flag has been seen, N is bounded from below by the samples
written since the start flag, and the lane waits for more samples when that
bound does not settle the question. This happens only after several net
downward steps in one payload.

Once the horizon reaches N, the lane makes flush steps. A flush step is a
frame of 105 cycles that reads no samples and starts no slots. It releases
the next index p of the current hypothesis in its cycle 147, the cycle of a
frame's selection, with the read in cycle 149. Flush steps run back to back,
one every 105 cycles, as long as the packer has room. The N-th release
carries the last flag, and the lane then returns to idle. Without steps
across the boundary, the last push comes 1,043 cycles after the start of
frame N for N of eight or more, and 105 N + 203 cycles after it for fewer.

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
and the next payload begins only after it. A payload that a start flag began
is in progress from that flag, also while the end entry before it waits. Two
end entries can follow each other when a drop or a disable hits a payload and
a waiting start together, and the second then waits for a pop.

Output packer
-------------

The packer has one decision FIFO of eight entries for each lane. An entry is a
decision code with its modulation and a last flag, or an end entry (abort).
The codes map to bits as the Bluetooth Core Specification gives for EDR, with
the first bit first:

========  ================  ===========
code      π/4-DQPSK bits    8DPSK bits
========  ================  ===========
0         (not used)        000
1         00                001
2         (not used)        011
3         01                010
4         (not used)        110
5         11                111
6         (not used)        101
7         10                100
========  ================  ===========

Bits are packed into bytes least significant bit first: the first bit of a
packet is bit 0 of its first byte. A packet's last byte is padded with zeros
above its last bit and carries TLAST. An aborted packet's last byte carries
TLAST and TUSER. A packet that is aborted before any bit gives one zero byte
with TLAST and TUSER, so that the link controller sees every started payload
end. To place TLAST on a byte whose bits are complete, the packer holds each
completed byte until the lane's next entry shows whether the packet goes on.
With TREADY high and no other lane's byte ready, the byte that holds the last
push is taken 6 to 9 cycles after it, by where the last bits fall in the byte.

Lanes with a byte ready are served round-robin, one byte per cycle at most.
The order of bytes within one lane is kept, and the order between lanes is
free.

Clocks, resets and modes
------------------------

============  ===================================  ============  =========
clock         source                               func          shift
============  ===================================  ============  =========
``clk``       port ``clk``, east edge              9.523 ns      40 ns
``axil_clk``  port ``axil_clk``, divided by 2      19.046 ns     40 ns
============  ===================================  ============  =========

The chip's clock controller divides ``axil_clk`` from ``clk`` and delivers
both with their rising edges aligned, so every transfer between them is a
timed single-cycle path of the core clock, and no synchronizer stands between
them. In shift mode the tester drives both ports at 25 MHz. The modes are
``func`` (``scan_en = 0``, ``scan_mode = 0``) and ``shift`` (both 1).

**Resets.** ``rst_n`` and ``axil_rst_n`` are asynchronous and active low. Each
reaches every domain that uses it through a two-flop synchronizer
(``isar_reset_sync``) in that domain, which asserts at once and releases on
the second clock edge. ``scan_mode`` bypasses the synchronizers. Flip-flops
that drive the other domain (the halves of the AXI4-Lite hand-off, and the
front-end registers that feed them) are cleared only synchronously, from a
reset whose assertion is also synchronized in their own domain. That reset
passes one more flip-flop after the synchronizer, so it asserts on the first
clock edge after the reset pin falls and releases on the third edge. An
asynchronous clear there would change their outputs inside the setup window
of the other domain's registers, which may not be in reset. The readies of
the three skid buffers and the two response valids of the AXI4-Lite port are
cleared asynchronously instead, from synchronizers in ``axil_clk`` that
assert at once. The readies take either reset and the valids ``axil_rst_n``
alone. The skid buffer entries and the hand-off behind them still clear on
the edge at which their own reset asserts.

==================  =====================================================
reset alone         effect
==================  =====================================================
``rst_n``           clears the lanes, demultiplexer, packer and register
                    file, and both halves of the hand-off. An access that
                    it cuts off is answered with SLVERR.
``axil_rst_n``      clears the AXI4-Lite front end and both halves of the
                    hand-off. The lanes and the register file keep running.
==================  =====================================================

From the moment either reset falls until both are released, ``awready``,
``wready`` and ``arready`` are low. ``s_axis_smp_tready`` and
``m_axis_dec_tvalid`` are low from the moment ``rst_n`` falls. Each
reset must be held low for at least eight ``axil_clk`` cycles (16 core
cycles). That covers two cycles of synchronized assertion, the longest access
in flight through the hand-off (four core cycles each way), and the clearing
of the synchronous halves.

**Clock gating.** Every clock gate is ``isar_clock_gate``, a wrapper of
``sky130_fd_sc_hd__sdlclkp_4`` whose test enable is ``scan_en``, so that
shift clocks every flip-flop. The gate latches its enable while the clock is
low, so a register behind it loads on an edge exactly when the enable was
high in the cycle before that edge.

Each lane's clock passes a lane gate. Its enable (``gate_enable``) is formed
on the ungated clock one cycle ahead: the lane is enabled and a payload is
active, or a sample for the lane is in the demultiplexer's output register or
the write FIFO, or a start is waiting, or a clear or an abort is pending. It
is also high during reset, so that the lane sees clock edges while the reset
is held. The write FIFO, the enable logic and the drop detection run on the
ungated clock.

Inside an active lane most registers load far less often than once a cycle.
The lanes' SRAMs and the register banks below are therefore clocked through
gates of their own. Each such gate is driven by the ungated clock, beside the
lane gate, and its enable is the lane gate's enable AND the bank's own load
condition. A register behind it therefore sees exactly the edges it would see
behind a second gate placed after the lane gate, but every clocked register
of the block stands one gate level from the clock port, and the clock tree
can balance all gates of a lane as equals. Every bank enable is a register
output of the lane, or a decode of one, so it settles early in the cycle.

=====================  =========================  =====  =================================  =================
bank                   registers                  gates  loads when (AND ``gate_enable``)   load rate, active
=====================  =========================  =====  =================================  =================
sample SRAM            ``clk0`` of the 512x32     1      the port register selects it        8 of 105 cycles
                                                         (``port_csb`` low)
hypothesis SRAM        ``clk0`` of the 256x32     1      ``port_csb`` low                    18 of 105 cycles
interpolator window    11 sample entries of 24    11     a ring word returns to the          4 of 105 cycles
                       flops                             entry (``window_valid`` and the     (each entry 4 of
                                                         ``write_entry`` decode)             1,155)
CORDIC stages          14 stage registers of the  14     the stage ahead holds a valid       8 of 105 cycles
                       phase unit, 408 flops             value (``in_valid``,
                                                         ``stage_valid[k]``)
phase history          8 rows of 50 flops, one    8      the row's strobe                    1 of 105 cycles
                       per hypothesis                    (``history_strobe[h]``)
=====================  =========================  =====  =================================  =================

A lane so has 36 gates: the lane gate and 35 bank gates, 216 in the block.
Each bank gate replaces its bank's load condition, so the registers behind
it load on every edge that they see. Registers that other logic reads
between loads (the phase output, the window entries, the history) hold
their value while their gate is closed, as they did before. The CORDIC's ``stage_valid`` chain stays on the lane clock, since
``restart`` clears it synchronously and a valid bit behind its own stage
gate could never fall. Registers with an asynchronous reset keep it, and a
reset acts on them whether or not their clock runs. The bank registers
themselves have no reset, and their gates are closed during reset because
every bank condition is low then. The registers that the hysteresis ECO adds
to the register block take the clock leaf of their neighbouring bit of
``HYP_CTRL``, which passes no gate, and the ECO's script refuses an anchor
whose clock passes one.

The choice follows the power of release 1.0 at the sustained 8DPSK workload
(typical corner, extracted wires, activity from the routed netlist). A
clocked flip-flop draws 4.1 to 5.5 uW at 105 MHz, 4.7 uW on average, and
about 4.1 uW of it whether or not it loads. The clock buffers draw about
2.3 uW more for each. The SRAM views give ``clk0`` the same internal energy
on every edge, selected or not, 27.6 pJ a cycle for the 512x32 and 19.2 pJ
for the 256x32. The goal is set on the sign-off's ``power_mw``, which adds
the limits' 5 mW for each SRAM to the SRAM views' own figure, so only the
views' part can be recovered.

=============================  =========  =============================================
part                           mW         what draws it
=============================  =========  =============================================
flip-flops                     73.7       15,794 core flops clocked every cycle of an
                                          active lane
clock tree                     37.8       2,242 buffers and the six lane gates
combinational                  17.2
SRAMs, by their views          28.8       sample SRAMs 17.0, hypothesis SRAMs 11.8
SRAMs, 5 mW each               60.0       fixed by the specification's power-grid limits
total                          217.5      goal at most 185.0
=============================  =========  =============================================

The banks above hold 1,072 flops in each lane, 6,432 in the block, which
are stopped in all but 1 to 8 of 105 cycles. The sample SRAM clocks are
stopped in 97 of 105 cycles and the hypothesis SRAM clocks in 87. Weighted
by these rates, the estimate is 25.5 mW at the SRAMs, 25.3 mW at the
flip-flops (6,162 flop cycles at 4.1 uW) and 14.2 mW in the leaves of the
clock tree, less about 2 mW for the 210 new gates and the delay buffers that
balance them, about 155 mW in all. The remaining lane registers that load on
a valid (the window search's sort and scan stages and the interpolator's tap
stages) and the write FIFO on the ungated clock are left as they are. They
hold about 1,500 flops that run at 40 to 60% and would save about 4 mW more.

**Scan.** The design has full scan in 16 chains, 15 in ``clk`` and one in
``axil_clk``, each of at most about 1,100 flip-flops. Chains are stitched by
placement and never end on a synchronizer's first stage. The SRAMs are not
scanned. The scan ports stand in the RTL with the outputs tied low, and scan
insertion connects them.

Size
----

The cell count comes from the synthesis of the RTL frozen at commit
``b7680ef`` (``make synth``, with its cell count by unit in
``synth_units.txt`` and by cell type in ``synth_cells.txt``). At
``LANES = 6`` the netlist has 72,163 standard cells with 15,902 flip-flops,
and the twelve SRAMs bring it to 72,175 instances. The row *other* holds
the reset synchronizers and the logic outside the units.

=====================  =====  ==========  ======  ==========
unit                   per    each lane   cells   flip-flops
=====================  =====  ==========  ======  ==========
sample buffer          lane   606         3,636   1,176
interpolator           lane   1,887       11,322  2,508
phase unit             lane   1,624       9,744   2,532
window search          lane   4,588       27,528  5,964
hypothesis selection   lane   1,777       10,662  1,662
lane sequencer         lane   601         3,606   756
clock gate             lane   3           18      0
input demultiplexer    block              435     201
output packer          block              2,086   551
registers              block              2,441   538
other                  block              685     14
total                                     72,163  15,902
=====================  =====  ==========  ======  ==========

The closed layouts of release 1.0 are synthesized from the same RTL with
``and2_0`` barred, which gives 71,758 cells (``runs/drc_npc2.rst``). The
largest change is in the hypothesis selection, 10,326 cells against 10,662.

Release 1.1 adds the bank gates of *Clock gating*. Its netlist has 67,297
cells with the same 15,902 flip-flops and 216 clock gates. The
interpolator (9,498 cells) and the window search (25,236) lost the load
multiplexers of the window entries and the history rows, and the phase
unit (9,876) gained its 14 stage gates. The outline did not change.

Release 1.2 mends the detector. Its netlist has 76,386 cells with 17,076
flip-flops and the same 216 clock gates. The window search (31,770 cells,
7,044 flip-flops) gained the rotation estimate, the hypothesis selection
(11,076 cells, 1,704 flip-flops) the new selection and the lane sequencer
(4,200 cells, 804 flip-flops) the longer payloads. A lane now takes 11,780
cells, and the window search alone is 42% of the block. The outline still
did not change, so the placed cells fill 59.4% of the rows left for them
instead of 55% (*Floorplan and clocking*, *Outline*).

A lane takes 11,086 cells, and the six lanes hold 92% of the block. The
window search alone is 38%. The requirements estimated about 90,000 cells
for the block. The frozen RTL comes out 20% below that, so the planned size
is corrected to about 72,000 cells at six lanes and twelve SRAMs.

A seventh lane would add about 11,800 cells, but it cannot be placed,
because its two SRAMs make fourteen, seven in each row of the 4:1 strip
(see *Floorplan and clocking*, *Macro rows*). The lanes alternate between
the rows, so one row would hold four sample buffers and three hypothesis
SRAMs, with a channel west of each macro and one at the east end:

============================================  ===========
quantity                                      width
============================================  ===========
four sample buffers (4 x 683.10 um)           2,732.40 um
three hypothesis SRAMs (3 x 479.78 um)        1,439.34 um
eight channels at the 60 um minimum           480.00 um
row needed                                    4,651.74 um
core of the frozen outline                    4,371.84 um
============================================  ===========

The row is 280 um longer than the core is wide. A 4:1 die that holds it would be
at least 4,672 x 1,168 um, or 5.46 mm2, against the 4.82 mm2 of the
outline fixed at RTL freeze, which sign-off holds as the die area goal.
