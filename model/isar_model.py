#!/usr/bin/env python3
"""Isar-Demod reference model."""

import argparse
import bisect
import math
import sys

# modulation codes as carried in sample word bit 25
DQPSK = 0
DPSK8 = 1

PHASE_TURN = 1024
METRIC_MAX = (1 << 19) - 1
WINDOW_METRIC_MAX = 4095
HYPOTHESES = 8
HISTORY = 6
SYMBOL_SAMPLES = 4
RELEASE_DELAY = 8
ACQUISITION_FRAMES = 9
JUMP_HYPOTHESES = range(1, 8)
MAGNITUDE_SHIFT = 4
MAGNITUDE_MAX = 255
CORDIC_MAGNITUDE_STEPS = 10
STEP_PERSISTENCE = 4
STEP_LEAD = 8
ROTATION_FRACTION = 4
ROTATION_FIRST_UPDATE = 2
ROTATION_FIRST_USE = 4
START_GUARD = 10

# residual step, offset, points and log2 of the step by modulation
GRID = {
    DQPSK: (256, 128, 4, 8),
    DPSK8: (128, 0, 8, 7),
}

COEFFICIENTS = (
    (-1, -7, 32, 80, 32, -7, -1, 0),
    (0, -5, 3, 66, 66, 3, -5, 0),
)
COEFFICIENT_SHIFT = 7

CORDIC_ANGLES = (2048, 1209, 639, 324, 163, 81, 41, 20, 10, 5, 3, 1)

RECIPROCAL = (None, 4096, 2048, 1365, 1024, 819, 683)

DQPSK_BITS = {1: (0, 0), 3: (0, 1), 5: (1, 1), 7: (1, 0)}
DPSK8_BITS = {
    0: (0, 0, 0), 1: (0, 0, 1), 2: (0, 1, 1), 3: (0, 1, 0),
    4: (1, 1, 0), 5: (1, 1, 1), 6: (1, 0, 1), 7: (1, 0, 0),
}

# Lane timing in sample periods, with the samples arriving at line rate: a
# frame or flush step lasts one symbol, and its releases reach the packer
# about 157 cycles after it starts. Events closer than TIMING_SLACK to a
# boundary that decides an outcome are refused as timing-dependent.
STEP_TIME = 4
RELEASE_TIME = 6
TIMING_SLACK = 3

# Three load frames, the reference frame and frame 1 run before the step
# that can release a payload's first decision.
FIRST_RELEASE_STEPS = 5


class TimingError(ValueError):
    """The stimulus puts an event where the outcome depends on exact timing."""


# sample words

def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sample_word(i, q, start=False, mode=DPSK8, end=False, reserved=0):
    """Pack one sample word; reserved goes to bits [31:27]."""
    return ((i & 0xFFF) | (q & 0xFFF) << 12 | int(bool(start)) << 24
            | (mode & 1) << 25 | int(bool(end)) << 26 | (reserved & 0x1F) << 27)


def sample_iq(word):
    return sign_extend(word, 12), sign_extend(word >> 12, 12)


def sample_start(word):
    return bool(word >> 24 & 1)


def sample_mode(word):
    return word >> 25 & 1


def sample_end(word):
    return bool(word >> 26 & 1)


# interpolator

def interpolate(window, h):
    """Return hypothesis h of a frame as an (I, Q) pair.

    window[n] is the sample x[f(k) - 4 + n] as an (I, Q) pair, n = 0 to 15.
    """
    j, branch = h >> 1, h & 1
    coefficients = COEFFICIENTS[branch]
    sum_i = 0
    sum_q = 0
    for m in range(8):
        i, q = window[1 + j + m]
        sum_i += coefficients[m] * i
        sum_q += coefficients[m] * q
    return sum_i >> COEFFICIENT_SHIFT, sum_q >> COEFFICIENT_SHIFT


# phase unit

def cordic_phase(i, q):
    """Return the 10-bit phase of an (I, Q) pair."""
    z = 0
    if i < 0:
        i, q, z = -i, -q, 8192
    for step, angle in enumerate(CORDIC_ANGLES):
        if q >= 0:
            i, q, z = i + (q >> step), q - (i >> step), z + angle
        else:
            i, q, z = i - (q >> step), q + (i >> step), z - angle
    return ((z + 8) >> 4) % PHASE_TURN


def cordic_magnitude(i, q):
    """Return the 8-bit magnitude of an (I, Q) pair: x after ten CORDIC steps, over 16.

    The phase unit's x after its tenth step is about 1.647 |(I, Q)|.
    """
    if i < 0:
        i, q = -i, -q
    for step in range(CORDIC_MAGNITUDE_STEPS):
        if q >= 0:
            i, q = i + (q >> step), q - (i >> step)
        else:
            i, q = i - (q >> step), q + (i >> step)
    return min(i >> MAGNITUDE_SHIFT, MAGNITUDE_MAX)


def magnitude_penalty(magnitude, previous):
    """Penalty of a slot: 16 times the change of its magnitude since the previous frame."""
    return abs(magnitude - previous) << MAGNITUDE_SHIFT


# window search

def _round_half_up(x):
    return int(math.floor(x + 0.5))


PHASOR = []
for _a in range(256):
    PHASOR.append((_round_half_up(511 * math.cos(2 * math.pi * _a / 1024)),
                   _round_half_up(511 * math.sin(2 * math.pi * _a / 1024))))
for _a in range(256):
    PHASOR.append((-PHASOR[_a][1], PHASOR[_a][0]))


def phasor(a):
    """Return P(a) for a from 0 to 511."""
    return PHASOR[a]


class WindowState:
    """Phase and decision history and rotation estimate of one hypothesis."""

    def __init__(self):
        self.phases = []
        self.decisions = []
        self.fill = 0
        self.frame = 0
        self.rotation = 0
        self.magnitude = 0


class Decision:
    def __init__(self, code, metric, ref_phase, penalty=0):
        self.code = code
        self.metric = metric
        self.ref_phase = ref_phase
        self.penalty = penalty

    def __repr__(self):
        return "Decision(code=%d, metric=%d, ref_phase=%d, penalty=%d)" % (
            self.code, self.metric, self.ref_phase, self.penalty)


def window_search(state, phase, mode):
    """Run one hypothesis slot and update state.

    Returns a Decision, or None in the reference frame (fill count 0).
    ref_phase is the signed offset from the decided point.
    """
    n = state.fill
    frame = state.frame
    decision = None
    if n > 0:
        step, offset, points, shift = GRID[mode]

        # form residuals of the valid terms, less the rotation of each age
        terms = []
        for k in range(1, n + 1):
            v = (phase - state.phases[k - 1]
                 - 128 * sum(state.decisions[:k - 1])) % PHASE_TURN
            v = (v - rotation_term(state.rotation, k, frame)) % PHASE_TURN
            r = (v - offset) % step
            terms.append((r, k, v))
        order = sorted(terms, key=lambda term: (term[0], term[1]))
        u = [term[0] for term in order]
        t = [term[1] for term in order].index(1)

        # scan candidates
        sx = sum(phasor(a)[0] for a in u)
        sy = sum(phasor(a)[1] for a in u)
        best = sx * sx + sy * sy
        best_candidate = 0
        for c in range(1, n):
            low, high = phasor(u[c - 1]), phasor(u[c - 1] + step)
            sx += high[0] - low[0]
            sy += high[1] - low[1]
            power = sx * sx + sy * sy
            if power > best:
                best = power
                best_candidate = c

        # decide
        metric = min(best >> 12, WINDOW_METRIC_MAX)
        mean = ((sum(u) + best_candidate * step) * RECIPROCAL[n] + 2048) >> 12
        r1, _, v1 = terms[0]
        grid = (v1 - offset - r1) // step - (1 if t < best_candidate else 0)
        rounded = (mean + step // 2) >> shift
        e = (grid + rounded) % points
        code = e if mode == DPSK8 else (2 * e + 1) % 8
        ref_phase = mean - rounded * step
        decision = Decision(code, metric, ref_phase)

        # track the rotation a symbol from the newest term's own residual
        if frame >= ROTATION_FIRST_UPDATE:
            raw = (phase - state.phases[0] - offset + step // 2) % step - step // 2
            state.rotation = rotation_update(state.rotation, raw, frame)

    # shift histories
    state.phases = ([phase] + state.phases)[:HISTORY]
    if decision is not None:
        state.decisions = ([decision.code] + state.decisions)[:HISTORY - 1]
    state.fill = min(n + 1, HISTORY)
    state.frame = min(frame + 1, ROTATION_FRAME_MAX)
    return decision


# The estimate counts 2^ROTATION_FRACTION to a phase unit. Its gain falls
# from 1 in frame 2 to 1/16 from frame 17 on, and it is used from frame 4.
ROTATION_FRAME_MAX = (1 << ROTATION_FRACTION) + 1


def rotation_gain_shift(frame):
    return min(ROTATION_FRACTION, (frame - 1).bit_length() - 1)


def rotation_update(rotation, residual, frame):
    """Return the rotation estimate after frame's term-1 residual (frame >= 2)."""
    return rotation + (((residual << ROTATION_FRACTION) - rotation) >> rotation_gain_shift(frame))


def rotation_term(rotation, age, frame):
    """Phase that the estimate removes from the term of the given age."""
    if frame < ROTATION_FIRST_USE:
        return 0
    return (age * rotation + (1 << (ROTATION_FRACTION - 1))) >> ROTATION_FRACTION


# hypothesis selection

def metric_update(metric, valid, window_metric, leak, k=ACQUISITION_FRAMES + 1, penalty=0):
    """Return the accumulated metric written for one decided slot of frame k.

    The acquisition frames 1 to 9 sum, without a leak, the window metrics
    less the slot's magnitude penalty, each at least 0.
    """
    m = metric if valid else 0
    if k <= ACQUISITION_FRAMES:
        return min(m + max(window_metric - penalty, 0), METRIC_MAX)
    return min(m - (m >> leak) + window_metric, METRIC_MAX)


class SelectState:
    """Persistence count of the lane's selection."""

    def __init__(self):
        self.way = 0
        self.count = 0


def hyp_select(current, metrics, k, state, last=False, margin=0):
    """Return the new current hypothesis after the eight writes of frame k.

    After frame 9, or after a shorter payload's last frame (last), the lane
    jumps to the hypothesis of 1 to 7 with the largest metric, when that
    beats the current hypothesis's own metric by more than the margin.
    From frame 10 on, only the two neighbours of the current hypothesis
    compete, and the lane steps toward the stronger of them when its metric
    has beaten the current one by more than the margin, in the same
    direction, in four frames in a row. Among equals the lower hypothesis
    wins. state is the lane's SelectState.
    """
    if k < ACQUISITION_FRAMES and not last:
        return current
    if k <= ACQUISITION_FRAMES:
        best = max(JUMP_HYPOTHESES, key=lambda h: (metrics[h], -h))
        if metrics[best] <= metrics[current] + margin:
            return current
        return best
    neighbours = sorted(((current - 1) % HYPOTHESES, (current + 1) % HYPOTHESES))
    best = max(neighbours, key=lambda h: (metrics[h], -h))
    if metrics[best] <= metrics[current] + STEP_LEAD + margin:
        state.way = 0
        state.count = 0
        return current
    way = 1 if best == (current + 1) % HYPOTHESES else -1
    state.count = state.count + 1 if way == state.way else 1
    state.way = way
    if state.count < STEP_PERSISTENCE:
        return current
    state.way = 0
    state.count = 0
    return (current + way) % HYPOTHESES


def crossing(old, new):
    """Classify a step as 'up' (7 to 0), 'down' (0 to 7) or None."""
    if old == HYPOTHESES - 1 and new == 0:
        return "up"
    if old == 0 and new == HYPOTHESES - 1:
        return "down"
    return None


class Sequencer:
    """Release pointer, release count and end of one payload."""

    def __init__(self, symbols=None):
        self.symbols = symbols
        self.pointer = 1
        self.count = 0

    def frame(self, k, old, new):
        """Move the pointer by the step of frame k and return the indices released."""
        way = crossing(old, new)
        if way == "up":
            self.pointer += 1
        elif way == "down":
            if self.pointer == 1:
                raise ValueError("step from 0 to 7 in frame %d, before the first release" % k)
            self.pointer -= 1
        released = []
        while self.pointer <= k - RELEASE_DELAY:
            if self.symbols is not None and self.count >= self.symbols:
                break
            released.append(self.pointer)
            self.pointer += 1
            self.count += 1
        return released

    def more_frames(self, k):
        """Whether another frame follows frame k."""
        if self.symbols is None:
            return True
        return k - self.pointer + 1 < self.symbols - self.count

    def flush(self):
        """Return the index that one flush step releases."""
        index = self.pointer
        self.pointer += 1
        self.count += 1
        return index

    def done(self):
        return self.symbols is not None and self.count >= self.symbols


def release_plan(symbols, steps, frames_limit=4096):
    """Release schedule of a payload from the hypothesis of each frame.

    steps maps a frame k to the current hypothesis after its selection;
    frames without an entry keep the previous one. Returns the frames run,
    the indices released in frames as (k, index) and those of the flush steps.
    """
    sequencer = Sequencer(symbols)
    current = 4
    in_frames = []
    k = 0
    while True:
        k += 1
        new = steps.get(k, current)
        in_frames.extend((k, index) for index in sequencer.frame(k, current, new))
        current = new
        if not sequencer.more_frames(k) or k >= frames_limit:
            break
    flushed = []
    while not sequencer.done():
        flushed.append(sequencer.flush())
    return k, in_frames, flushed


# output packer

def code_to_bits(code, mode):
    """Return the bits of one decision, first bit first."""
    if mode == DPSK8:
        return list(DPSK8_BITS[code])
    return list(DQPSK_BITS[code])


def pack_packet(entries):
    """Pack one packet's FIFO entries into (byte, tlast, tuser) beats."""
    bits = []
    aborted = False
    for entry in entries:
        if entry.abort:
            aborted = True
            break
        bits.extend(code_to_bits(entry.code, entry.mode))
    if not bits:
        return [(0, True, aborted)]
    beats = []
    for first in range(0, len(bits), 8):
        value = 0
        for position, bit in enumerate(bits[first:first + 8]):
            value |= bit << position
        beats.append([value, False, False])
    beats[-1][1] = True
    beats[-1][2] = aborted
    return [tuple(beat) for beat in beats]


# lane model

class Entry:
    """Decision FIFO entry."""

    def __init__(self, code, mode, last, abort):
        self.code = code
        self.mode = mode
        self.last = last
        self.abort = abort

    def __repr__(self):
        return "Entry(code=%d, mode=%d, last=%d, abort=%d)" % (
            self.code, self.mode, self.last, self.abort)


class Packet:
    """One payload as the lane decides it.

    Positions (start, end, last_sample, idle_sample) index the sample list
    given to the lane model, dropped samples included.
    """

    def __init__(self, start, mode):
        self.start = start
        self.mode = mode
        self.symbols = None
        self.end = None
        self.entries = []
        self.beats = []
        self.aborted = False
        self.complete = False
        self.waited = False
        self.status = None
        self.hypotheses = []
        self.frames = 0
        self.flush_steps = 0
        self.last_sample = start
        self.idle_sample = start


class LaneModel:
    """Decisions of one lane from the samples sent to it, in order.

    samples are 32-bit sample words. drops lists the positions of samples
    that the lane dropped: they never reach the ring, and each aborts the
    payload whose frames are still running and a start that waits.
    restarts lists the positions of the first sample written after a reset
    or an enable: the lane is cleared before it, aborting what is in
    progress, and passes over start flags on the ten samples from there.
    aborts lists the positions of the first sample sent after a disable or
    a core reset. It aborts the payload in progress unless that payload has
    pushed its last decision, and a start that waits gives an aborted packet
    of its own, one zero byte. A disable near the last push is refused.

    An aborted packet lists the most decisions that the lane can release
    before its abort entry; the lane may release fewer. Outcomes that hang
    on the lane's exact timing raise TimingError.

    leak is the HYP_CTRL leak, or a function of (start, k, h, position)
    giving the leak read by hypothesis h's slot in frame k of the payload
    at start, where position is the sample being sent when the slot starts
    by the lane's timing above.
    """

    def __init__(self, leak=3, trace=None):
        self.leak = leak
        self.trace = trace
        self.slots = {}

    def _leak(self, start, k, h, time):
        if callable(self.leak):
            return self.leak(start, k, h, self._position_at(time) + h / 2.0)
        return self.leak

    def _position_at(self, time):
        """Sample position written at a ring time, past the end at line rate."""
        if time < len(self.positions):
            return self.positions[time]
        return self.positions[-1] + time - len(self.positions) + 1

    def run(self, samples, drops=(), restarts=(0,), aborts=()):
        key = (id(samples), tuple(sorted(drops)))
        if getattr(self, "_cache_key", None) != key:
            self.slots = {}
            self._cache_key = key
        dropped = set(drops)
        self.positions = [n for n in range(len(samples)) if n not in dropped]
        self.words = [samples[n] for n in self.positions]
        self.samples = samples
        ring = self._ring_index

        # events by ring index, a drop or a clear (disable or reset)
        events = sorted([(ring(n), "drop") for n in dropped]
                        + [(ring(n), "clear") for n in restarts if n > 0]
                        + [(ring(n), "clear") for n in aborts])
        guarded = set()
        for n in restarts:
            guarded.update(range(ring(n), ring(n) + START_GUARD))
        starts = [r for r, word in enumerate(self.words)
                  if sample_start(word) and r not in guarded]
        passed = set()

        packets = []
        position = 0
        begin = None
        waited = False
        while position < len(starts):
            start = starts[position]
            position += 1
            packet = Packet(self.positions[start], sample_mode(self.words[start]))
            packet.ring_start = start
            packet.waited = waited
            packets.append(packet)
            if begin is None:
                begin = start

            # find the end flag, or the start flag that cuts the payload short
            end = None
            for r in range(start, len(self.words)):
                if r > start and sample_start(self.words[r]) and r not in guarded and r not in passed:
                    break
                if sample_end(self.words[r]):
                    end = r
                    break
            following = starts[position] if position < len(starts) else None
            cut = following if following is not None and (end is None or following < end) else None
            if end is not None and cut is None:
                packet.end = self.positions[end]
                if (end - start) % SYMBOL_SAMPLES == 0:
                    packet.symbols = (end - start) // SYMBOL_SAMPLES + 1
                elif not any(start < r <= end for r, _ in events):
                    raise ValueError("end flag at %d is not a whole number of symbols "
                                     "after the start at %d" % (self.positions[end], packet.start))

            # run the frames with nothing in the way, then place the first event
            limit = cut if cut is not None else len(self.words)
            timeline = self._frames(packet, limit, begin, True, record=False)
            event = next(((r, kind) for r, kind in events if start < r < limit), None)
            abort_at = None
            cleared = None
            if event is not None:
                r, kind = event
                if kind == "drop":
                    abort_at = self._drop_outcome(packet, timeline, r)
                else:
                    abort_at = cleared = self._clear_outcome(packet, timeline, r)
            if abort_at is not None:
                limit = abort_at
            timeline = self._frames(packet, limit, begin, abort_at is None, record=True,
                                    flush_before=cleared)
            if not packet.complete:
                packet.aborted = True if (cut is not None or abort_at is not None) else None
            if packet.aborted:
                packet.entries.append(Entry(0, packet.mode, True, True))
            packet.beats = pack_packet(packet.entries)
            begin = None
            waited = False

            # a start after the end flag waits for idle, and a drop meanwhile aborts it
            if packet.complete:
                idle = timeline["idle"]
                later = idle + TIMING_SLACK
            elif abort_at is not None and end is not None:
                idle = later = abort_at
            else:
                while position < len(starts) and starts[position] < limit:
                    position += 1
                continue
            if position >= len(starts) or starts[position] >= later:
                continue
            waiting = starts[position]

            # Only one start can wait: the lane passes over start flags that
            # arrive before the waiting one begins.
            leave = max(idle, waiting)
            while position + 1 < len(starts) and starts[position + 1] <= leave + TIMING_SLACK:
                if starts[position + 1] >= leave - TIMING_SLACK:
                    raise TimingError("start flag at %d meets the begin of the one that waits at %d"
                                      % (self.positions[starts[position + 1]], self.positions[waiting]))
                passed.add(starts.pop(position + 1))
            # A drop from the wait until the waiting payload could release
            # its first decision aborts that payload before any decision,
            # whether it falls just before the begin or just after it.
            if packet.complete:
                release_from = max(idle, waiting) + FIRST_RELEASE_STEPS * STEP_TIME + RELEASE_TIME
                hit = next(((r, kind) for r, kind in events if r > waiting), None)
                if hit is not None and hit[0] > (release_from if hit[1] == "drop" else idle) + TIMING_SLACK:
                    hit = None
            else:
                hit = (abort_at, event[1])
            if hit is None:
                begin = max(idle, waiting)
                waited = True
                continue
            r, kind = hit
            if packet.complete and kind == "clear":
                raise TimingError("event at ring index %d meets the start that waits at %d"
                                  % (r, self.positions[waiting]))
            if packet.complete and r > release_from - TIMING_SLACK:
                raise TimingError("drop at ring index %d meets the first release of the payload "
                                  "that waited at %d" % (r, self.positions[waiting]))
            lost = Packet(self.positions[waiting], sample_mode(self.words[waiting]))
            lost.ring_start = waiting
            lost.waited = True
            lost.aborted = True
            lost.entries.append(Entry(0, lost.mode, True, True))
            lost.beats = pack_packet(lost.entries)
            lost.last_sample = lost.idle_sample = self.positions[min(r, len(self.positions) - 1)]
            packets.append(lost)
            position += 1
            while position < len(starts) and starts[position] < r:
                position += 1
        return packets

    def _ring_index(self, position):
        return bisect.bisect_left(self.positions, position)

    def _drop_outcome(self, packet, timeline, r):
        """Ring limit that a drop at ring index r sets for the payload, or None."""
        last = timeline["last_frame"]
        if last is None or not timeline["complete"] or r <= last - TIMING_SLACK:
            return r
        if r <= last + STEP_TIME + TIMING_SLACK:
            raise TimingError("drop at ring index %d meets the last frame of the payload "
                              "at %d" % (r, packet.start))
        return None

    def _clear_outcome(self, packet, timeline, r):
        """Ring limit that a clear at ring index r sets for the payload, or None."""
        idle = timeline["idle"]
        if not timeline["complete"] or r <= idle - TIMING_SLACK:
            return r
        if r <= idle + TIMING_SLACK:
            raise TimingError("clear at ring index %d meets the end of the payload at %d"
                              % (r, packet.start))
        return None

    def _iq(self, r):
        if r < 0 or r >= len(self.words):
            raise IndexError("ring sample %d is outside the stream" % r)
        return sample_iq(self.words[r])

    def _slots(self, start, k, mode):
        """Slot results of frame k, computed once for every leak."""
        if start not in self.slots:
            self.slots[start] = ([WindowState() for _ in range(HYPOTHESES)], [])
        windows, frames = self.slots[start]
        while len(frames) <= k:
            base = start - 6 + 4 * len(frames)
            window = [self._iq(base - 4 + n) for n in range(16)]
            results = []
            for h in range(HYPOTHESES):
                i, q = interpolate(window, h)
                phase = cordic_phase(i, q)
                magnitude = cordic_magnitude(i, q)
                decision = window_search(windows[h], phase, mode)
                if decision is not None:
                    decision.penalty = magnitude_penalty(magnitude, windows[h].magnitude)
                windows[h].magnitude = magnitude
                results.append((i, q, phase, decision))
            frames.append(results)
        return frames[k]

    def _frames(self, packet, limit, begin, may_end, record, flush_before=None):
        """Run the payload's frames below the ring limit; return its timeline.

        may_end is false for a payload known to be aborted: its frames run
        as far as their samples allow, which bounds its releases, and no
        flush step follows. A clear at ring index flush_before leaves the
        flush steps that may release before it.
        """
        start = packet.ring_start
        mode = packet.mode
        metrics = [0] * HYPOTHESES
        select_state = SelectState()
        valid = [False] * HYPOTHESES
        current = 4
        words = [dict() for _ in range(HYPOTHESES)]
        sequencer = Sequencer(packet.symbols)
        entries = []
        hypotheses = []
        last_word = None
        time = None
        last_need = start
        last_k = -4
        ended = False
        k = -3
        while True:
            need = start - 6 + 4 * k + 11
            if need >= limit or need >= len(self.words):
                break
            time = max(begin, need) if time is None else max(time + STEP_TIME, need)
            last_need = need
            last_k = k
            if k >= 0:
                results = self._slots(start, k, mode)
                if self.trace is not None and record:
                    for h, (i, q, phase, decision) in enumerate(results):
                        self.trace.append(("slot", packet.start, k, h, i, q, phase, decision))
            if k >= 1:
                for h in range(HYPOTHESES):
                    decision = results[h][3]
                    leak = self._leak(packet.start, k, h, time)
                    metrics[h] = metric_update(metrics[h], valid[h], decision.metric, leak, k, decision.penalty)
                    valid[h] = True
                    words[h][k] = (decision.code, decision.ref_phase)
                old = current
                last = sequencer.symbols is not None and k == sequencer.symbols
                current = hyp_select(old, metrics, k, select_state, last)
                hypotheses.append(current)
                released = sequencer.frame(k, old, current)
                for index in released:
                    code, ref = words[current][index]
                    last = sequencer.symbols is not None and len(entries) + 1 == sequencer.symbols
                    entries.append(Entry(code, mode, last, False))
                    last_word = (code, ref)
                if self.trace is not None and record:
                    self.trace.append(("select", packet.start, k, list(metrics), [results[h][3].penalty for h in range(HYPOTHESES)],
                                       old, current, sequencer.pointer, released))
            if k >= 1 and not sequencer.more_frames(k):
                ended = True
                break
            k += 1

        # flush steps
        # A disable stops the flush steps but not the releases already
        # pushed, so count every step that may release before it.
        flush = 0
        complete = ended and may_end
        if complete or (ended and flush_before is not None):
            while not sequencer.done():
                if not complete and time + STEP_TIME * (flush + 1) + RELEASE_TIME >= flush_before + TIMING_SLACK:
                    break
                index = sequencer.flush()
                flush += 1
                code, ref = words[current][index]
                last = len(entries) + 1 == sequencer.symbols
                entries.append(Entry(code, mode, last, False))
                last_word = (code, ref)
                if self.trace is not None and record:
                    self.trace.append(("flush", packet.start, flush, current, index))
        timeline = {"last_frame": time, "complete": complete,
                    "idle": time + STEP_TIME * flush + RELEASE_TIME if complete else None}
        if record:
            packet.entries = entries
            packet.hypotheses = hypotheses
            packet.frames = max(0, last_k)
            packet.flush_steps = flush
            packet.complete = complete
            packet.last_sample = self.positions[min(last_need, len(self.positions) - 1)]
            packet.idle_sample = packet.last_sample
            if complete:
                packet.status = (current, last_word[1] & 0x3FF)
                packet.idle_sample = self.positions[min(timeline["idle"], len(self.positions) - 1)]
        return timeline


def status_word(status):
    """Return the STATUS register value for (hypothesis, ref phase)."""
    hypothesis, ref_phase = status
    return (ref_phase & 0x3FF) << 16 | (hypothesis & 7)


# self-test

def _check(condition, message):
    if not condition:
        raise AssertionError(message)
    print("  ok   %s" % message)


def _noiseless_lane(codes, mode, phase0=100, amplitude=1500, lead=24, tail=40):
    """Build a lane stream with rectangular symbols of constant phase."""
    phases = [phase0]
    for _ in range(lead // 4):
        phases.insert(0, (phases[0] + 311) % PHASE_TURN)
    reference = len(phases) - 1
    for code in codes:
        phases.append((phases[-1] + 128 * code) % PHASE_TURN)
    for _ in range(tail // 4):
        phases.append((phases[-1] + 217) % PHASE_TURN)
    words = []
    for symbol, phase in enumerate(phases):
        angle = 2 * math.pi * phase / PHASE_TURN
        i = _round_half_up(amplitude * math.cos(angle))
        q = _round_half_up(amplitude * math.sin(angle))
        for n in range(4):
            start = symbol == reference + 1 and n == 2
            end = symbol == reference + len(codes) and n == 2
            words.append(sample_word(i, q, start, mode, end))
    return words


def _decided(packet):
    return [entry.code for entry in packet.entries if not entry.abort]


def self_test():
    print("self-test of the reference model")

    print("phase unit")
    _check(cordic_phase(0, 0) == 284, "I = Q = 0 gives 284")
    _check(cordic_phase(1000, 0) == 0, "positive I axis gives 0")
    _check(cordic_phase(0, 1000) == 256, "positive Q axis gives 256")
    _check(cordic_phase(-1000, 0) == 512, "negative I axis gives 512")
    _check(cordic_phase(0, -1000) == 768, "negative Q axis gives 768")
    _check(cordic_phase(-2112, -2112) == 640, "full-scale third quadrant gives 640")
    for a in range(0, 1024, 8):
        angle = 2 * math.pi * a / 1024
        phase = cordic_phase(round(2000 * math.cos(angle)), round(2000 * math.sin(angle)))
        error = (phase - a + 512) % 1024 - 512
        if abs(error) > 1:
            raise AssertionError("phase %d read as %d" % (a, phase))
    print("  ok   phase within one unit over the circle")

    print("interpolator")
    flat = [(100, -50)] * 16
    _check(all(interpolate(flat, h) == (100, -50) for h in range(8)),
           "constant window passes at unity gain on every hypothesis")
    impulse = [(0, 0)] * 16
    impulse[6] = (256, -256)
    _check(interpolate(impulse, 4) == (160, -160), "hypothesis 4 centres on x[f(k) + 2]")
    _check(interpolate(impulse, 5) == (132, -132), "hypothesis 5 falls half-way to x[f(k) + 3]")
    full = [(2047, -2048), (-2048, 2047)] * 8
    y = interpolate(full, 1)
    _check(abs(y[0]) <= 2560 and abs(y[1]) <= 2560, "full-scale output stays within 2560")

    print("window search")
    state = WindowState()
    phases = [40]
    codes = [3, 7, 0, 5, 2, 6, 1, 4, 4]
    for code in codes:
        phases.append((phases[-1] + 128 * code) % 1024)
    _check(window_search(state, phases[0], DPSK8) is None, "reference frame decides nothing")
    for n, code in enumerate(codes):
        decision = window_search(state, phases[n + 1], DPSK8)
        if decision.code != code or decision.ref_phase != 0:
            raise AssertionError("noiseless 8DPSK step %d gave %r" % (code, decision))
    _check(True, "noiseless 8DPSK steps decide exactly with reference phase 0")
    _check(decision.metric == (6 * 511) ** 2 >> 12, "full window of six aligned terms gives 2295")
    state = WindowState()
    phases = [900]
    codes = [1, 3, 5, 7, 7, 5, 3, 1]
    for code in codes:
        phases.append((phases[-1] + 128 * code + 5) % 1024)
    window_search(state, phases[0], DQPSK)
    decided = [window_search(state, phases[n + 1], DQPSK).code for n in range(len(codes))]
    _check(decided == codes, "pi/4-DQPSK steps with a 5-unit drift decide exactly")
    state = WindowState()
    window_search(state, 0, DPSK8)
    decision = window_search(state, 127, DPSK8)
    _check((decision.code, decision.ref_phase) == (1, -1),
           "a step of 127 decides code 1 with reference phase -1")
    state = WindowState()
    window_search(state, 0, DPSK8)
    decision = window_search(state, 64, DPSK8)
    _check((decision.code, decision.ref_phase) == (1, -64),
           "a step of 64 rounds up to code 1 with reference phase -64")

    print("hypothesis selection")
    _check(metric_update(1000, False, 50, 3) == 50, "invalid word adds to zero")
    _check(metric_update(1000, True, 50, 3) == 1000 - 125 + 50, "leak 3")
    _check(metric_update(1000, True, 50, 0) == 50, "leak 0 keeps only the window metric")
    _check(metric_update(METRIC_MAX, True, 4095, 7) == METRIC_MAX, "saturates at 2^19 - 1")
    _check(metric_update(1000, True, 50, 0, 9) == 1050, "acquisition frames sum without a leak")
    _check(metric_update(1000, True, 50, 0, 10) == 50, "from frame 10 on the leak applies")
    _check(metric_update(1000, True, 50, 0, 9, 20) == 1030, "an acquisition frame adds the metric less the penalty")
    _check(metric_update(1000, True, 50, 0, 9, 60) == 1000, "at least 0")
    _check(metric_update(1000, True, 50, 3, 10, 60) == 1000 - 125 + 50, "no penalty from frame 10 on")
    _check(cordic_magnitude(900, 0) == (1482 >> 4) and cordic_magnitude(-900, 0) == cordic_magnitude(900, 0),
           "magnitude: x after ten steps over 16, the left half-plane folded")
    _check(cordic_magnitude(0, 900) == cordic_magnitude(0, -900) and abs(cordic_magnitude(0, 900) - 92) <= 1,
           "magnitude on the q axis")
    _check(cordic_magnitude(2558, 2558) == MAGNITUDE_MAX, "magnitude saturates at 255")
    _check(magnitude_penalty(60, 52) == 128 and magnitude_penalty(52, 60) == 128, "penalty 16 |change|")

    def select(current, metrics, frames, state=None, margin=0):
        state = state or SelectState()
        for k in frames:
            current = hyp_select(current, metrics, k, state, margin=margin)
        return current

    _check(all(select(4, [0, 0, 9, 9, 0, 0, 0, 0], [k]) == 4 for k in range(1, ACQUISITION_FRAMES)),
           "no jump before frame 9")
    _check(select(4, [0, 0, 9, 8, 0, 0, 0, 0], [9]) == 2, "frame 9 jumps to the largest metric")
    _check(hyp_select(4, [0, 0, 9, 8, 0, 0, 0, 0], 5, SelectState(), last=True) == 2,
           "a payload's last frame before frame 9 jumps too")
    _check(select(4, [5, 5, 5, 5, 5, 5, 5, 5], [9]) == 4, "equal metrics keep hypothesis 4")
    _check(select(4, [0, 5, 0, 0, 1, 5, 0, 0], [9]) == 1, "among equal metrics the lower hypothesis")
    _check(select(4, [9, 0, 0, 0, 1, 0, 0, 0], [9]) == 4, "hypothesis 0 never takes part in the jump")
    _check(select(4, [0, 0, 0, 0, 1, 0, 0, 9], [9]) == 7, "the jump reaches hypothesis 7")
    _check(select(4, [0, 0, 0, 9, 0, 0, 0, 0], [9], margin=9) == 4
           and select(4, [0, 0, 0, 10, 0, 0, 0, 0], [9], margin=9) == 3,
           "the jump needs more than the margin")
    _check(select(4, [0, 0, 0, 20, 1, 0, 0, 0], [10, 11, 12]) == 4, "three wins in a row take no step")
    _check(select(4, [0, 0, 0, 20, 1, 0, 0, 0], [10, 11, 12, 13]) == 3,
           "the fourth win in a row steps toward the stronger neighbour")
    _check(select(4, [0, 0, 0, 9, 1, 0, 0, 0], [10, 11, 12, 13]) == 4
           and select(4, [0, 0, 0, 10, 1, 0, 0, 0], [10, 11, 12, 13]) == 3,
           "a step's win needs a lead of more than 8")
    _check(select(4, [0, 0, 0, 0, 1, 20, 0, 0], [10, 11, 12, 13]) == 5, "hypothesis 5 pulls up")
    _check(select(4, [0, 0, 20, 0, 1, 0, 20, 0], [10, 11, 12, 13]) == 4, "only the neighbours pull")
    _check(select(4, [0, 0, 0, 20, 1, 20, 0, 0], [10, 11, 12, 13]) == 3, "equal neighbours: the lower")
    _check(select(0, [1, 20, 0, 0, 0, 0, 0, 20], [10, 11, 12, 13]) == 1,
           "equal neighbours of 0: hypothesis 1")
    _check(select(0, [1, 0, 0, 0, 0, 0, 0, 20], [10, 11, 12, 13]) == 7, "7 pulls 0 down across the wrap")
    _check(select(7, [20, 0, 0, 0, 0, 0, 0, 1], [10, 11, 12, 13]) == 0, "0 pulls 7 up across the wrap")
    _check(select(4, [0, 0, 0, 17, 1, 0, 0, 0], [10, 11, 12, 13], margin=8) == 4
           and select(4, [0, 0, 0, 18, 1, 0, 0, 0], [10, 11, 12, 13], margin=8) == 3,
           "a step needs more than the lead and the margin")
    state = SelectState()
    select(4, [0, 0, 0, 20, 1, 0, 0, 0], [10, 11, 12], state)
    _check(select(4, [0, 0, 0, 0, 1, 20, 0, 0], [13], state) == 4 and state.count == 1,
           "a win the other way starts the count again")
    state = SelectState()
    select(4, [0, 0, 0, 20, 1, 0, 0, 0], [10, 11, 12], state)
    _check(select(4, [0, 0, 0, 9, 1, 0, 0, 0], [13], state) == 4 and state.count == 0,
           "a frame without a win clears the count")
    _check([crossing(7, 0), crossing(0, 7), crossing(6, 7), crossing(1, 0)] == ["up", "down", None, None],
           "only 7 to 0 and 0 to 7 cross the wrap")

    print("release and payload end")
    frames, in_frames, flushed = release_plan(20, {})
    _check(frames == 20 and in_frames == [(k, k - 8) for k in range(9, 21)]
           and flushed == list(range(13, 21)),
           "N = 20 without steps: frames 1 to 20 release 1 to 12, eight flush steps 13 to 20")
    frames, in_frames, flushed = release_plan(20, {11: 7, 12: 0})
    _check(frames == 21 and [index for k, index in in_frames if k == 12] == []
           and [index for _, index in in_frames] == list(range(1, 4)) + list(range(5, 14))
           and flushed == list(range(14, 22)),
           "N = 20, step 7 to 0 in frame 12: nothing then, one more frame, flush 14 to 21")
    frames, in_frames, flushed = release_plan(20, {11: 0, 12: 7})
    _check(frames == 19 and [index for k, index in in_frames if k == 12] == [3, 4]
           and len(in_frames) + len(flushed) == 20 and flushed == list(range(12, 20)),
           "N = 20, step 0 to 7 in frame 12: 3 and 4 then, frames end at 19, flush 12 to 19")
    frames, in_frames, flushed = release_plan(20, {6: 3, 7: 2, 8: 1, 9: 0, 10: 7})
    _check(in_frames[0] == (9, 1) and [index for k, index in in_frames if k == 10] == [1, 2],
           "the earliest step from 0 to 7, in frame 10, releases 1 again and 2 from hypothesis 7")
    try:
        release_plan(20, {8: 0, 9: 7})
        raise AssertionError("a step from 0 to 7 before the first release was not refused")
    except ValueError:
        _check(True, "a step from 0 to 7 before the first release is refused")
    frames, in_frames, flushed = release_plan(3, {})
    _check(frames == 3 and in_frames == [] and flushed == [1, 2, 3],
           "N = 3: three frames, released by three flush steps")
    frames, in_frames, flushed = release_plan(5, {4: 7, 5: 0})
    _check(frames == 6 and in_frames == [] and flushed == [2, 3, 4, 5, 6],
           "N = 5 with a step 7 to 0 in frame 5: one more frame, flush 2 to 6")
    frames, in_frames, flushed = release_plan(1, {})
    _check(frames == 1 and flushed == [1], "N = 1: one frame and one flush step")

    print("packer")
    _check(code_to_bits(2, DPSK8) == [0, 1, 1] and code_to_bits(7, DQPSK) == [1, 0],
           "EDR bit mapping")
    entries = [Entry(c, DPSK8, False, False) for c in (1, 4, 7)]
    entries[-1].last = True
    beats = pack_packet(entries)
    _check(beats == [(0x5C, False, False), (0x00, True, False)],
           "001 110 100 packs to 0x5C, then 0x00 with TLAST")
    _check(pack_packet([Entry(0, DQPSK, True, True)]) == [(0, True, True)],
           "abort before any bit gives one zero byte with TLAST and TUSER")

    print("lane")
    import random
    generator = random.Random(5)
    for mode, symbols in ((DPSK8, 40), (DQPSK, 25), (DPSK8, 1), (DQPSK, 5), (DPSK8, 8), (DPSK8, 33)):
        if mode == DPSK8:
            codes = [generator.randrange(8) for _ in range(symbols)]
        else:
            codes = [generator.choice((1, 3, 5, 7)) for _ in range(symbols)]
        words = _noiseless_lane(codes, mode)
        packets = LaneModel(3).run(words)
        if len(packets) != 1 or not packets[0].complete or _decided(packets[0]) != codes:
            raise AssertionError("noiseless lane of %d symbols gave %s" % (symbols, _decided(packets[0])))
        expected = []
        for code in codes:
            expected.extend(code_to_bits(code, mode))
        bits = []
        for value, _, _ in packets[0].beats:
            bits.extend((value >> n) & 1 for n in range(8))
        if bits[:len(expected)] != expected or any(bits[len(expected):]):
            raise AssertionError("packed bits differ for %d symbols" % symbols)
        _check(packets[0].frames == symbols and packets[0].flush_steps == min(symbols, 8),
               "noiseless %s payload of %d symbols decides exactly in %d frames and %d flush steps"
               % ("8DPSK" if mode else "pi/4-DQPSK", symbols, symbols, min(symbols, 8)))
    codes = [1, 2, 3, 4, 5, 6, 7, 0] * 4
    words = _noiseless_lane(codes, DPSK8)
    first = next(n for n, word in enumerate(words) if sample_start(word))
    cut = list(words)
    cut[first + 60] |= 1 << 24
    packets = LaneModel(3).run(cut)
    _check(packets[0].aborted and packets[0].entries[-1].abort
           and _decided(packets[0]) == codes[:len(_decided(packets[0]))]
           and len(_decided(packets[0])) == 5,
           "a start flag 15 symbols in aborts the payload after at most 5 decisions")
    _check(packets[1].start == first + 60 and packets[1].complete,
           "the start flag that aborts begins the next payload")

    print("start guard")
    codes = [3, 1, 4, 1, 5, 2, 6]
    words = _noiseless_lane(codes, DPSK8, lead=40)
    first = next(n for n, word in enumerate(words) if sample_start(word))
    packets = LaneModel(3).run(words[first - 9:])
    _check(packets == [], "start flag on the tenth sample written after the enable is passed over")
    packets = LaneModel(3).run(words[first - 10:])
    _check(len(packets) == 1 and _decided(packets[0]) == codes,
           "start flag on the eleventh sample written is taken and decides exactly")
    packets = LaneModel(3).run(words, restarts=(0, first - 5))
    _check(packets == [], "an enable five samples before the start flag passes it over")

    print("drops and waiting starts")
    codes = [generator.randrange(8) for _ in range(30)]
    words = _noiseless_lane(codes, DPSK8, lead=24, tail=120)
    first = next(n for n, word in enumerate(words) if sample_start(word))
    packets = LaneModel(3).run(words, drops=[first + 40])
    decided = _decided(packets[0])
    _check(packets[0].aborted and len(decided) <= 30 and decided == codes[:len(decided)],
           "a drop ten symbols in aborts the payload with a prefix of its decisions")
    # frames lag the samples by 7, so the last frame (k = 30) starts at s + 132
    packets = LaneModel(3).run(words, drops=[first + 150])
    _check(len(packets) == 1 and packets[0].complete and _decided(packets[0]) == codes,
           "a drop during the flush steps leaves the payload whole")
    try:
        LaneModel(3).run(words, drops=[first + 134])
        raise AssertionError("a drop on the last frame was not refused")
    except TimingError:
        _check(True, "a drop on the last frame is refused as timing-dependent")
    later = [5, 5, 2, 7, 0, 1, 3, 3, 6, 4, 2, 1]
    second = _noiseless_lane(later, DPSK8, lead=0, tail=80)
    end = next(n for n, word in enumerate(words) if sample_end(word))
    spliced = words[:end + 20] + second
    waiting = end + 26
    packets = LaneModel(3).run(spliced)
    _check(len(packets) == 2 and packets[1].start == waiting and packets[1].waited
           and packets[1].complete and _decided(packets[1]) == later,
           "a start flag 26 samples after the end flag waits, then decides exactly")
    packets = LaneModel(3).run(spliced, drops=[waiting + 8])
    _check(len(packets) == 2 and packets[0].complete and _decided(packets[0]) == codes
           and packets[1].waited and packets[1].beats == [(0, True, True)],
           "a drop while the start waits leaves the payload whole and aborts the waiting one")
    idle = LaneModel(3).run(spliced)[0].idle_sample
    release_from = idle + FIRST_RELEASE_STEPS * STEP_TIME + RELEASE_TIME
    for at in (idle - 2, idle, idle + 2, release_from - TIMING_SLACK):
        packets = LaneModel(3).run(spliced, drops=[at])
        if not (len(packets) == 2 and packets[0].complete and _decided(packets[0]) == codes
                and packets[1].waited and packets[1].beats == [(0, True, True)]):
            raise AssertionError("a drop %d samples from the begin of the waiting payload gave %s"
                                 % (at - idle, [packet.beats for packet in packets]))
    _check(True, "a drop from 2 samples before the begin of the waiting payload to %d after it "
           "aborts that payload before any decision" % (release_from - TIMING_SLACK - idle))
    for at in (release_from - 2, release_from, release_from + 2):
        try:
            LaneModel(3).run(spliced, drops=[at])
            raise AssertionError("a drop %d samples from the first release was not refused"
                                 % (at - release_from))
        except TimingError:
            pass
    _check(True, "a drop within 3 samples of the first release of the waiting payload is refused")
    packets = LaneModel(3).run(spliced, drops=[release_from + 8])
    decided = _decided(packets[1])
    _check(len(packets) == 2 and packets[0].complete and packets[1].waited and packets[1].aborted
           and decided and decided == later[:len(decided)],
           "a drop after the first release aborts the waiting payload with a prefix of its decisions")
    spliced = words[:end + 2] + second
    waiting = end + 8
    packets = LaneModel(3).run(spliced, drops=[waiting + 2])
    _check(len(packets) == 2 and packets[0].aborted and packets[1].waited
           and packets[1].beats == [(0, True, True)],
           "a drop in the last frames, with a start waiting, aborts both")
    packets = LaneModel(3).run(spliced)
    _check(len(packets) == 2 and packets[0].complete and packets[1].complete
           and _decided(packets[1]) == later,
           "without the drop both payloads decide exactly")
    short = [3, 6]
    second = _noiseless_lane(short, DPSK8, lead=0, tail=0)
    third = _noiseless_lane([1, 2], DPSK8, lead=0, tail=80)
    chained = words[:end + 2] + second + third
    packets = LaneModel(3).run(chained)
    _check(len(packets) == 2 and packets[0].complete and _decided(packets[0]) == codes
           and packets[1].waited and _decided(packets[1]) == short,
           "a start flag 12 samples after one that waits is passed over, and the waiting one decides")
    chained = words[:end + 2] + second + [second[0]] * 44 + third
    packets = LaneModel(3).run(chained)
    _check(len(packets) == 3 and all(packet.complete for packet in packets)
           and _decided(packets[2]) == [1, 2],
           "a start flag 56 samples after one that waits finds it begun and decides")

    print("disable while a start waits")
    second = _noiseless_lane(later, DPSK8, lead=0, tail=80)
    spliced = words[:end + 20] + second
    waiting = end + 26
    idle = LaneModel(3).run(spliced)[0].idle_sample
    after = [4, 0, 6, 3, 7, 2]
    stream = spliced + _noiseless_lane(after, DPSK8, lead=24, tail=60)

    def disabled(samples, at, back=40):
        return LaneModel(3).run(samples, drops=range(at, at + back), restarts=(0, at + back), aborts=[at])

    packets = disabled(stream, waiting + 4)
    decided = _decided(packets[0])
    _check(len(packets) == 3 and packets[0].aborted and packets[0].flush_steps == 2
           and len(decided) == 24 and decided == codes[:24],
           "a disable 4 samples after a start that waits aborts the payload after its second flush step")
    _check(packets[1].waited and packets[1].aborted and packets[1].beats == [(0, True, True)],
           "the waiting payload gives one zero byte with TLAST and TUSER")
    _check(packets[2].complete and _decided(packets[2]) == after,
           "the payload after the enable decides exactly")
    chained = words[:end + 2] + second + _noiseless_lane(after, DPSK8, lead=24, tail=60)
    packets = disabled(chained, end + 10)
    _check(len(packets) == 3 and packets[0].aborted and packets[0].flush_steps == 0
           and packets[1].waited and packets[1].beats == [(0, True, True)],
           "a disable in the last frames, with a start waiting, aborts both")
    for at in (idle - 2, idle + 2):
        try:
            disabled(stream, at)
            raise AssertionError("a disable %d samples from the last push was not refused" % (at - idle))
        except TimingError:
            pass
    _check(True, "a disable within 3 samples of the last push is refused as timing-dependent")
    packets = disabled(stream, idle + 8)
    _check(len(packets) == 3 and packets[0].complete and _decided(packets[0]) == codes
           and packets[1].waited and packets[1].beats == [(0, True, True)],
           "a disable after the last push leaves the payload whole and aborts the one begun from the wait")
    print("SELF-TEST PASS")


def read_words(path):
    """Read sample words, one hex word a line, // comments allowed."""
    words = []
    with open(path) as stream:
        for line in stream:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16) & 0xFFFFFFFF)
    return words


def print_lane(words, leak, trace, drops=(), restarts=(0,)):
    records = [] if trace else None
    packets = LaneModel(leak, records).run(words, drops=drops, restarts=restarts)
    for record in records or []:
        if record[0] == "slot":
            _, start, k, h, i, q, phase, decision = record
            print("slot   s=%d k=%d h=%d I=%d Q=%d phase=%d %s"
                  % (start, k, h, i, q, phase, decision))
        elif record[0] == "select":
            _, start, k, metrics, penalties, old, new, pointer, released = record
            print("select s=%d k=%d metrics=%s penalties=%s current=%d->%d%s pointer=%d released=%s"
                  % (start, k, metrics, penalties, old, new,
                     " (%s)" % crossing(old, new) if crossing(old, new) else "",
                     pointer, released))
        else:
            _, start, step, current, index = record
            print("flush  s=%d step=%d current=%d released=[%d]" % (start, step, current, index))
    for packet in packets:
        state = "complete" if packet.complete else (
            "aborted" if packet.aborted else "incomplete")
        print("packet start=%d symbols=%s mode=%d %s frames=%d flush=%d%s" % (
            packet.start, packet.symbols, packet.mode, state, packet.frames,
            packet.flush_steps, " (waited)" if packet.waited else ""))
        print("  codes  " + " ".join(str(entry.code) for entry in packet.entries
                                     if not entry.abort))
        print("  bytes  " + " ".join("%02x%s%s" % (value, "L" if last else "",
                                                  "U" if user else "")
                                     for value, last, user in packet.beats))
        if packet.status is not None:
            print("  STATUS 0x%08x" % status_word(packet.status))


def main():
    parser = argparse.ArgumentParser(description="Isar-Demod reference model")
    parser.add_argument("--self-test", action="store_true",
                        help="check the model against hand-worked cases")
    parser.add_argument("--lane", metavar="FILE",
                        help="decide one lane's sample words (hex, one a line)")
    parser.add_argument("--leak", type=int, default=3, help="leak L from HYP_CTRL")
    parser.add_argument("--drop", type=int, action="append", default=[], metavar="N",
                        help="sample N of the file was dropped (repeatable)")
    parser.add_argument("--enable", type=int, action="append", default=[], metavar="N",
                        help="sample N is the first written after an enable (repeatable)")
    parser.add_argument("--trace", action="store_true",
                        help="print every slot, selection and flush step")
    args = parser.parse_args()
    if args.self_test:
        self_test()
    elif args.lane:
        print_lane(read_words(args.lane), args.leak, args.trace, args.drop, [0] + args.enable)
    else:
        parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
