#!/usr/bin/env python3
"""Isar-Demod reference model."""

import argparse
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

# residual step, offset, points and log2 of the step by modulation
GRID = {
    DQPSK: (256, 128, 4, 8),
    DPSK8: (128, 0, 8, 7),
}

COEFFICIENTS = (
    (-2, 15, 66, 98, 66, 15, -2, 0),
    (-1, 2, 38, 89, 89, 38, 2, -1),
)

CORDIC_ANGLES = (2048, 1209, 639, 324, 163, 81, 41, 20, 10, 5, 3, 1)

RECIPROCAL = (None, 4096, 2048, 1365, 1024, 819, 683)

DQPSK_BITS = {1: (0, 0), 3: (0, 1), 5: (1, 1), 7: (1, 0)}
DPSK8_BITS = {
    0: (0, 0, 0), 1: (0, 0, 1), 2: (0, 1, 1), 3: (0, 1, 0),
    4: (1, 1, 0), 5: (1, 1, 1), 6: (1, 0, 1), 7: (1, 0, 0),
}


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
    return sum_i >> 8, sum_q >> 8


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
    """Phase and decision history of one hypothesis."""

    def __init__(self):
        self.phases = []
        self.decisions = []
        self.fill = 0

    def clear(self):
        self.fill = 0


class Decision:
    def __init__(self, code, metric, ref_phase):
        self.code = code
        self.metric = metric
        self.ref_phase = ref_phase

    def __repr__(self):
        return "Decision(code=%d, metric=%d, ref_phase=%d)" % (
            self.code, self.metric, self.ref_phase)


def window_search(state, phase, mode):
    """Run one hypothesis slot and update state.

    Returns a Decision, or None in the reference frame (fill count 0).
    ref_phase is the signed offset from the decided point.
    """
    n = state.fill
    decision = None
    if n > 0:
        step, offset, points, shift = GRID[mode]

        # form residuals of the valid terms
        terms = []
        for k in range(1, n + 1):
            v = (phase - state.phases[k - 1]
                 - 128 * sum(state.decisions[:k - 1])) % PHASE_TURN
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

    # shift histories
    state.phases = ([phase] + state.phases)[:HISTORY]
    if decision is not None:
        state.decisions = ([decision.code] + state.decisions)[:HISTORY - 1]
    state.fill = min(n + 1, HISTORY)
    return decision


# hypothesis selection

def metric_update(metric, valid, window_metric, leak):
    """Return the accumulated metric written for one decided slot."""
    m = metric if valid else 0
    return min(m - (m >> leak) + window_metric, METRIC_MAX)


def hyp_select(current, metrics):
    """Return the new current hypothesis after a frame's eight writes."""
    best = max(range(HYPOTHESES), key=lambda h: (metrics[h], -h))
    return best if metrics[best] > metrics[current] else current


def crossing(old, new):
    """Classify a change as 'up', 'down' or None (no 7/0 crossing)."""
    difference = (new - old) % HYPOTHESES
    if 1 <= difference <= 3 and new < old:
        return "up"
    if 5 <= difference <= 7 and new > old:
        return "down"
    return None


def release_indices(old, new, k):
    """Return the symbol indices released after the selection in frame k."""
    way = crossing(old, new)
    if way == "up":
        return []
    if way == "down":
        return [k - 1, k]
    return [k]


def hyp_select_step(state, window_metrics, leak, k):
    """Run one frame of hypothesis selection.

    state holds 'metrics', 'valid', 'current' and 'words' (h -> {k: word}).
    window_metrics[h] is (decision code, window metric, ref phase).
    Returns the list of (h, index) released, before the count limit.
    """
    for h in range(HYPOTHESES):
        code, w, ref = window_metrics[h]
        state["metrics"][h] = metric_update(
            state["metrics"][h], state["valid"][h], w, leak)
        state["valid"][h] = True
        state["words"][h][k] = (code, state["metrics"][h], ref)
    old = state["current"]
    new = hyp_select(old, state["metrics"])
    state["current"] = new
    return [(new, index) for index in release_indices(old, new, k)]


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
    """One payload as the lane decides it."""

    def __init__(self, start, mode):
        self.start = start
        self.mode = mode
        self.symbols = None
        self.end = None
        self.entries = []
        self.beats = []
        self.aborted = False
        self.complete = False
        self.status = None
        self.hypotheses = []
        self.last_sample = start


class LaneModel:
    """Decisions of one lane from its accepted samples, in order.

    samples are 32-bit sample words in ring order (the samples that the lane
    accepted). aborts lists sample positions at which the payload in progress
    is aborted by a drop or a disable; the frames that read only earlier
    samples complete. An aborted packet lists the most decisions that the lane
    can release before its abort entry; the lane may release fewer.
    """

    def __init__(self, leak=3, trace=None):
        self.leak = leak
        self.trace = trace

    def run(self, samples, aborts=()):
        self.samples = samples
        abort_positions = sorted(aborts)
        packets = []
        starts = [n for n, word in enumerate(samples) if sample_start(word)]
        index = 0
        idle_from = 0
        while index < len(starts):
            start = starts[index]
            index += 1
            if start < idle_from:
                continue
            packet = Packet(start, sample_mode(samples[start]))
            packets.append(packet)

            # find the end flag or what cuts the payload short
            end = None
            for n in range(start, len(samples)):
                if n > start and sample_start(samples[n]):
                    break
                if sample_end(samples[n]):
                    end = n
                    break
            next_start = starts[index] if index < len(starts) else None
            limit = len(samples)
            cut = False
            if next_start is not None and (end is None or next_start < end):
                limit = next_start
                cut = True
            later = [a for a in abort_positions if a > start]
            if later and later[0] < limit:
                limit = later[0]
                cut = True
            if end is not None:
                if (end - start) % SYMBOL_SAMPLES:
                    raise ValueError("end flag at %d is not a whole number of "
                                     "symbols after the start at %d" % (end, start))
                packet.end = end
                packet.symbols = (end - start) // SYMBOL_SAMPLES + 1
            self._frames(packet, limit)
            if not packet.complete:
                packet.aborted = True if cut else None
            if packet.aborted:
                packet.entries.append(Entry(0, packet.mode, True, True))
            packet.beats = pack_packet(packet.entries)
            if packet.complete:
                idle_from = start + 1
                if next_start is not None and next_start - start < 48:
                    raise ValueError("start flags at %d and %d are closer than "
                                     "48 samples" % (start, next_start))
            else:
                idle_from = limit
        return packets

    def _iq(self, position):
        if position < 0 or position >= len(self.samples):
            raise IndexError("sample %d is outside the stream" % position)
        return sample_iq(self.samples[position])

    def _frames(self, packet, limit):
        start = packet.start
        mode = packet.mode
        windows = [WindowState() for _ in range(HYPOTHESES)]
        state = {
            "metrics": [0] * HYPOTHESES,
            "valid": [False] * HYPOTHESES,
            "current": 4,
            "words": [dict() for _ in range(HYPOTHESES)],
        }
        count = 0
        last_word = None
        k = 0
        while True:
            base = start - 6 + 4 * k
            if base + 11 >= limit:
                return
            window = [self._iq(base - 4 + n) for n in range(16)]
            packet.last_sample = base + 11
            results = []
            for h in range(HYPOTHESES):
                i, q = interpolate(window, h)
                phase = cordic_phase(i, q)
                decision = window_search(windows[h], phase, mode)
                if decision is not None:
                    results.append((decision.code, decision.metric, decision.ref_phase))
                if self.trace is not None:
                    self.trace.append(("slot", start, k, h, i, q, phase, decision))
            if k >= 1:
                released = hyp_select_step(state, results, self.leak, k)
                packet.hypotheses.append(state["current"])
                if self.trace is not None:
                    self.trace.append(("select", start, k, list(state["metrics"]),
                                       state["current"], released))
                for h, symbol in released:
                    if packet.symbols is not None and count >= packet.symbols:
                        break
                    code, _, ref = state["words"][h][symbol]
                    count += 1
                    last = packet.symbols is not None and count == packet.symbols
                    packet.entries.append(Entry(code, mode, last, False))
                    last_word = (code, ref)
                if packet.symbols is not None and count >= packet.symbols:
                    packet.complete = True
                    packet.status = (state["current"], last_word[1] & 0x3FF)
                    return
            k += 1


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
    _check(interpolate(impulse, 4) == (98, -98), "hypothesis 4 centres on x[f(k) + 2]")
    _check(interpolate(impulse, 5) == (89, -89), "hypothesis 5 falls half-way to x[f(k) + 3]")
    full = [(2047, -2048), (-2048, 2047)] * 8
    y = interpolate(full, 1)
    _check(abs(y[0]) < 2112 and abs(y[1]) < 2112, "full-scale output stays below 2112")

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
    _check(decision.metric == (6 * 511) ** 2 >> 12, "full window of six aligned terms gives 2294")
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
    _check(hyp_select(4, [5, 9, 9, 0, 8, 0, 0, 0]) == 1, "lowest index among equal best")
    _check(hyp_select(4, [5, 9, 9, 0, 9, 0, 0, 0]) == 4, "equal metric keeps the current one")
    _check([crossing(6, 0), crossing(7, 1), crossing(5, 0)] == ["up"] * 3,
           "6 to 0, 7 to 1 and 5 to 0 cross upward")
    _check([crossing(0, 6), crossing(1, 7), crossing(0, 5)] == ["down"] * 3,
           "0 to 6, 1 to 7 and 0 to 5 cross downward")
    _check([crossing(4, 0), crossing(0, 4), crossing(5, 1), crossing(2, 6)] == [None] * 4,
           "changes of four steps do not cross")
    _check(release_indices(7, 0, 9) == [] and release_indices(0, 7, 9) == [8, 9],
           "release after crossings")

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
    for mode, symbols in ((DPSK8, 40), (DQPSK, 25), (DPSK8, 1), (DQPSK, 5), (DPSK8, 33)):
        if mode == DPSK8:
            codes = [generator.randrange(8) for _ in range(symbols)]
        else:
            codes = [generator.choice((1, 3, 5, 7)) for _ in range(symbols)]
        words = _noiseless_lane(codes, mode)
        packets = LaneModel(3).run(words)
        decided = [entry.code for entry in packets[0].entries]
        if len(packets) != 1 or not packets[0].complete or decided != codes:
            raise AssertionError("noiseless lane of %d symbols gave %s" % (symbols, decided))
        expected = []
        for code in codes:
            expected.extend(code_to_bits(code, mode))
        bits = []
        for value, _, _ in packets[0].beats:
            bits.extend((value >> n) & 1 for n in range(8))
        if bits[:len(expected)] != expected or any(bits[len(expected):]):
            raise AssertionError("packed bits differ for %d symbols" % symbols)
        _check(True, "noiseless %s payload of %d symbols decides exactly"
               % ("8DPSK" if mode else "pi/4-DQPSK", symbols))
    words = _noiseless_lane([1, 2, 3, 4, 5, 6, 7, 0] * 4, DPSK8)
    cut = list(words)
    first = next(n for n, word in enumerate(cut) if sample_start(word))
    cut[first + 60] |= 1 << 24
    packets = LaneModel(3).run(cut)
    _check(packets[0].aborted and packets[0].entries[-1].abort
           and len(packets[0].entries) == 14,
           "a start flag 15 symbols in aborts the payload after at most 13 decisions")
    _check(packets[1].start == first + 60 and packets[1].complete,
           "the start flag that aborts begins the next payload")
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


def print_lane(words, leak, trace):
    records = [] if trace else None
    packets = LaneModel(leak, records).run(words)
    for record in records or []:
        if record[0] == "slot":
            _, start, k, h, i, q, phase, decision = record
            print("slot   s=%d k=%d h=%d I=%d Q=%d phase=%d %s"
                  % (start, k, h, i, q, phase, decision))
        else:
            _, start, k, metrics, current, released = record
            print("select s=%d k=%d metrics=%s current=%d released=%s"
                  % (start, k, metrics, current, released))
    for packet in packets:
        state = "complete" if packet.complete else (
            "aborted" if packet.aborted else "incomplete")
        print("packet start=%d symbols=%s mode=%d %s" % (
            packet.start, packet.symbols, packet.mode, state))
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
    parser.add_argument("--trace", action="store_true",
                        help="print every slot and selection")
    args = parser.parse_args()
    if args.self_test:
        self_test()
    elif args.lane:
        print_lane(read_words(args.lane), args.leak, args.trace)
    else:
        parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
