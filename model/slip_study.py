#!/usr/bin/env python3
"""Start slips of the hypothesis selection."""

import argparse
import csv
import math
import multiprocessing
import os
import random
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import isar_model as model  # noqa: E402
import gen_cases  # noqa: E402

OUTPUT = os.path.join(HERE, "..", "build", "slip")
WORKERS = 8
STUDY_TIMING_LIMIT = 2.0
OFFSETS = [n / 4.0 for n in range(-8, 9)]
LEAKS = (0, 3, 7)
MODES = (model.DPSK8, model.DQPSK)
MODE_NAMES = {model.DPSK8: "8DPSK", model.DQPSK: "DQPSK"}
PAYLOAD_SYMBOLS = 200
PAYLOADS = 200
TARGET_PAYLOADS = 1000
QUICK_PAYLOADS = 4
QUICK_TARGET_PAYLOADS = 40
CHUNK = 25

# match the workload run's stimulus
WORKLOAD_NOISE = 10
WORKLOAD_FREQUENCY_SHARE = 0.5
LEAD_SYMBOLS = 3
TAIL_SYMBOLS = 30


def is_target(mode, offset, leak):
    return mode == model.DPSK8 and leak == 3 and abs(offset) in (1.25, 1.5)


# build the selection rules

WIDE = frozenset(model.WIDE_PAIRS)
NEAR = frozenset(model.NEAR_PAIRS)

# pair offsets (pair - current) mod 8 in reach before the first narrow frame
REACH = {
    "wide": WIDE,
    "near": NEAR,
    "all": frozenset(range(8)),
    "farop": frozenset((2, 3, 4, 5, 7, 0)),
    "far": frozenset((2, 5, 7, 0)),
}


def make_rule(first=model.FIRST_STEP_FRAME, narrow=model.RELEASE_DELAY + 1,
              wide=WIDE, near=NEAR, tie="low", strict=True, truncate=0, early=0):
    """Return a hyp_select with the given frame limits, reach sets, tie order and compare."""
    wide = frozenset(wide)
    near = frozenset(near)

    def order(sums):
        if tie == "low":
            return lambda h: (sums[h], -h)
        return lambda h: (sums[h], h)

    def select(current, metrics, k):
        if k < first:
            return current
        reach = near if k >= narrow else wide
        sums = model.pair_sums(metrics)
        own = max(sums[(current - 1) % model.HYPOTHESES], sums[current])
        sums = [sums[h] if (h - current) % model.HYPOTHESES in reach else 0
                for h in range(model.HYPOTHESES)]
        best = max(range(model.HYPOTHESES), key=order(sums))
        if truncate:
            if sums[best] >> truncate <= own >> truncate:
                return current
        elif early and k < narrow:
            if sums[best] >> early <= own >> early:
                return current
        elif sums[best] < own or (strict and sums[best] == own):
            return current
        if (best - current) % model.HYPOTHESES < model.HYPOTHESES // 2:
            return (current + 1) % model.HYPOTHESES
        return (current - 1) % model.HYPOTHESES
    return select


# Candidates: name, keyword arguments of make_rule, the change on the RTL's
# signals, and 2-input gates a lane (mux2, a21oi, o21ai and xor2 count as
# one, a tie as none). ">= n" on frame_index stands for its decode, and
# many_frames alone is frame 16 and later.
CANDIDATES = (
    ("base", {}, "as built", 0),
    ("near6", {"narrow": 6}, "released := steering", 0),
    ("all6", {"wide": REACH["all"]},
     "wide input of the low_reach and wrap_reach muxes tied high", 0),
    ("farop6", {"wide": REACH["farop"]},
     "wide input := nand2(near input, xor2(offset[1], offset[0])), low and wrap", 4),
    ("narrow12", {"narrow": 12},
     "released := many_frames | frame_index >= 12", 3),
    ("first7", {"first": 7},
     "steering := many_frames | frame_index >= 7", 6),
    ("first8", {"first": 8},
     "steering := many_frames | frame_index >= 8", 3),
    ("f9n10", {"first": 9, "narrow": 10},
     "steering := released; released := many_frames | frame_index >= 10", 3),
    ("f10n11", {"first": 10, "narrow": 11},
     "steering := many_frames | frame_index >= 10; released := ... >= 11", 6),
    ("f11n12", {"first": 11, "narrow": 12},
     "steering := many_frames | frame_index >= 11; released := ... >= 12", 6),
    ("f12n13", {"first": 12, "narrow": 13},
     "steering := many_frames | frame_index >= 12; released := ... >= 13", 5),
    ("all_f11n12", {"first": 11, "narrow": 12, "wide": REACH["all"]},
     "f11n12 and all6", 6),
    ("all_f12n13", {"first": 12, "narrow": 13, "wide": REACH["all"]},
     "f12n13 and all6", 5),
    ("farop_f7n16", {"first": 7, "narrow": 16, "wide": REACH["farop"]},
     "first7, farop6 and released := many_frames", 10),
    ("farop_f9n16", {"first": 9, "narrow": 16, "wide": REACH["farop"]},
     "farop6, steering := released and released := many_frames", 4),
    ("trunc7", {"truncate": 7},
     "best_pair[6:0] inputs of the better comparator tied low", 0),
    ("tie_high", {"tie": "high"},
     "low_wins and wrap_wins also on equal sums (20-bit equality)", 40),
    ("compare_ge", {"strict": False},
     "better := best_pair >= compare_pair (20-bit equality)", 40),
)

RULES = {name: (make_rule(**arguments), change, gates)
         for name, arguments, change, gates in CANDIDATES}
DEFAULT_RULES = [name for name, _, _, gates in CANDIDATES if gates < 20]


# rules beyond the spares

# A rule may keep the directions of earlier frames. Its state is cleared in frame 1, which
# the lane model selects first in every payload, so one rule serves every lane in turn.

def make_full_rule(first=model.FIRST_STEP_FRAME, narrow=model.RELEASE_DELAY + 1, wide=WIDE,
                   confirm=0, margin=0, shift=0, side=0, width=2, stride=1, until_step=False,
                   far_side=0, hold=0, homeward=0, far_shift=0, far_own=0):
    """Return a hyp_select with optional confirmation, margins, triples, strides and homeward steps."""
    wide = frozenset(wide)
    history = []

    def direction(current, metrics, early, bias=None, extra=0):
        """Return the way toward the best entry that clears the bar, and the steps to it."""
        count = model.HYPOTHESES
        if early and width == 3:
            sums = [metrics[(h - 1) % count] + metrics[h] + metrics[(h + 1) % count]
                    for h in range(count)]
            own = sums[current]
            reach = frozenset(range(count)) - {0, count // 2}
            centre = 0.0
        else:
            sums = model.pair_sums(metrics)
            own = max(sums[(current - 1) % count], sums[current])
            reach = wide if early else NEAR
            centre = 0.5
        # with homeward 4, only the opposite pair whose centre lies toward hypothesis 4 competes
        if homeward in (4, 5) and width == 2 and current != 4:
            reach = reach - {4 if current < 4 else 3}
        entries = [sums[h] if (h - current) % count in reach else 0 for h in range(count)]
        best = max(range(count), key=lambda h: (entries[h], -h))
        way = 1 if (best - current) % count + centre < count / 2 else -1

        # step toward the start hypothesis for the two pairs that hold the opposite one
        if homeward in (1, 2, 3, 6) and width == 2 and current != 4 and (best - current) % count in (3, 4):
            way = 1 if current < 4 else -1
        reach_steps = (best - current) % count if way > 0 else (current - best - 2 * centre) % count
        bar = own
        if early:
            bar += margin + (own >> shift if shift else 0)
        bar += extra
        if bias is None:
            bias = side if early else 0
        if bias:
            if bias < 0:
                bias = own >> -bias
            other = [entries[h] for h in range(count)
                     if (1 if (h - current) % count + centre < count / 2 else -1) != way]
            bar = max(bar, max(other) + bias)
        opposite[0] = width == 2 and (best - current) % count in (3, 4)
        return (way, max(1, int(reach_steps))) if entries[best] > bar else (0, 0)

    def select(current, metrics, k):
        if k == 1:
            del history[:]
            stepped[0] = False
        early = k < narrow or (until_step and not stepped[0])

        # with homeward 3, a released lane within one step of the start keeps to the near pairs,
        # and with 5 and 6 one two or more steps away does
        if homeward == 3 and k > model.RELEASE_DELAY and abs(current - 4) < 2:
            early = False
        if homeward in (5, 6) and k > model.RELEASE_DELAY and abs(current - 4) >= 2:
            early = False
        way, distance = direction(current, metrics, early)

        # a step two or more away from the start hypothesis needs the side margin, and with
        # homeward 2 so does a step toward the opposite pairs
        outward = abs((current + way) % 8 - 4) >= 2 or (homeward == 2 and opposite[0])
        if (k < hold if hold else early) and (far_side or far_shift or far_own) and way and outward:
            if far_own:
                way, distance = direction(current, metrics, early, extra=far_own)
            else:
                way, distance = direction(current, metrics, early,
                                          -far_shift if far_shift else max(side, far_side))
        history.append(way)
        if k < first or way == 0:
            return current
        if early and confirm:
            if len(history) <= confirm or any(h != way for h in history[-1 - confirm:-1]):
                return current
        step = 1
        if stride > 1 and k <= model.RELEASE_DELAY + 1:
            step = min(stride, distance)

            # stop at 0 going down, since the pointer cannot fall below index 1 before a release
            if way < 0:
                step = min(step, current)
                if step == 0:
                    return current
        stepped[0] = True
        return (current + way * step) % model.HYPOTHESES

    stepped = [False]
    opposite = [False]
    select.stride = stride
    return select


CROSSING = model.crossing


def crossing_by_two(old, new):
    """Classify a step of up to three across the 7/0 boundary as 'up', 'down' or None."""
    count = model.HYPOTHESES
    if 1 <= (new - old) % count <= 3 and new < old:
        return "up"
    if 1 <= (old - new) % count <= 3 and new > old:
        return "down"
    return None


FULL_TOKENS = {"c": "confirm", "m": "margin", "r": "shift", "d": "side", "w": "width",
               "x": "stride", "u": "until_step", "g": "far_side", "h": "hold", "o": "homeward",
               "q": "far_shift", "p": "far_own", "f": "first", "n": "narrow"}

# Rules beyond the spares, one or two of each family: grid name, the change on the RTL's
# signals, gates and flip-flops a lane. The side compare keeps a second running best, so
# that each side of the current hypothesis has one (20 + 3 flip-flops, two more compares
# for the running maxima, one to pick the side and one against the margin).
FULL_CANDIDATES = (
    ("c1", "step in frames 6 to 8 only toward the side of the previous frame's best pair", 6, 2),
    ("all_c1", "c1 and all6", 6, 2),
    ("r7", "before frame 9 the best pair must beat own + (own >> 7)", 60, 0),
    ("all_r7", "r7 and all6", 60, 0),
    ("d32", "before frame 9 the best pair must beat the best pair on the other side by 32",
     235, 23),
    ("all_d64u1", "until the first step the best pair must beat the best on the other side "
     "by 64, and the opposite pairs compete", 240, 24),
    ("w3", "before frame 9 sums of three metrics centred on each hypothesis", 70, 41),
    ("x2f8", "first step in frame 8, steps of up to two before the first release", 30, 0),
    ("x3f9n16", "first step in frame 9 of up to three, pairs 1.5 to 2.5 steps away compete "
     "until frame 16", 30, 0),
    ("all_x3f9n16d32", "x3f9n16 with all pairs, and a side margin of 32 before frame 16",
     265, 23),
    ("all_g64n16", "all pairs until frame 16, and until then a step to 2 or more from "
     "hypothesis 4 needs a side margin of 64", 245, 23),
    ("all_o1n16", "all pairs until frame 16, a step toward the opposite pairs goes toward "
     "hypothesis 4", 10, 0),
    ("all_o1g64n16", "all_o1n16 and the side margin of 64 as all_g64n16", 250, 23),
    ("all_o1g96n16", "all_o1n16 and a side margin of 96", 250, 23),
    ("all_o1q7n16", "all_o1n16 and a side margin of own >> 7", 270, 23),
    ("all_o5g96n16", "opposite pair toward hypothesis 4 only, until frame 16 and from frame 9 "
     "only within one step of hypothesis 4, and the side margin of 96", 265, 23),
    ("all_o5q7n16", "all_o5g96n16 with a side margin of own >> 7", 285, 23),
)


def full_rule(name):
    """Build a rule named [REACH_]<letter><value>... from FULL_TOKENS, or return None."""
    match = re.fullmatch(r"(?:([a-z]+)_)?((?:[cmrdwxughoqpfn]\d+)+)", name)
    if match is None or (match.group(1) and match.group(1) not in REACH):
        return None
    arguments = {"wide": REACH[match.group(1) or "wide"]}
    for letter, value in re.findall(r"([a-z])(\d+)", match.group(2)):
        arguments[FULL_TOKENS[letter]] = int(value)
    if not set(arguments) & {"confirm", "margin", "shift", "side", "width", "stride", "until_step",
                              "far_side", "hold", "homeward", "far_shift", "far_own"}:
        return None
    arguments["until_step"] = bool(arguments.get("until_step"))
    text = ", ".join("%s %s" % (key, value) for key, value in sorted(arguments.items())
                     if key != "wide")
    return (make_full_rule(**arguments),
            "grid: %s, reach %s before the narrow frame" % (text, match.group(1) or "wide"), None)


def register_full_candidates():
    for name, change, gates, flip_flops in FULL_CANDIDATES:
        RULES[name] = (full_rule(name)[0], "%s (%d flip-flops)" % (change, flip_flops), gates)


register_full_candidates()

# named groups of --rules
GRID = ("base", "f7n8", "f8n9", "f9n10", "f10n11", "f11n12", "f12n13", "f14n15", "f16n17",
        "f6n12", "f6n16", "all_f6n9", "all_f6n12", "all_f6n16", "all_f7n16", "all_f8n16",
        "farop_f6n9", "farop_f6n12", "farop_f6n16", "farop_f7n16", "farop_f9n16", "far_f9n16",
        "f6n9t6", "f6n9t7", "farop_f7n16t6", "farop_f6n14e8", "all_f6n12e8", "wide_f6n16e8")
FAMILIES = ("base", "c1", "all_c1", "m64", "m128", "m256", "r7", "all_r7", "d32", "d64", "d128",
            "all_d64u1", "all_d96u1", "w3", "w3d64", "x2f8", "all_x2f8n16", "x3f9n16",
            "all_x3f9n16d32", "all_x3f9n16d48", "all_g64n16", "all_o1n16", "all_o1g64n16",
            "all_o1g96n16", "all_o1g128n16", "all_o1q7n16", "all_o5g64n16", "all_o5g96n16",
            "all_o5q7n16")
GROUPS = {
    "candidates": [entry[0] for entry in CANDIDATES],
    "buildable": DEFAULT_RULES,
    "beyond": ["base"] + [entry[0] for entry in FULL_CANDIDATES],
    "grid": list(GRID),
    "families": list(FAMILIES),
}


def rule(name):
    """Look up a candidate, or build a grid rule named [REACH_]f<F>n<N>[t<S>|e<S>].

    t<S> compares the sums above bit S in every frame, e<S> only before frame N.
    """
    if name in RULES:
        return RULES[name]
    match = re.fullmatch(r"(?:([a-z]+)_)?f(\d+)n(\d+)(?:t(\d+)|e(\d+))?", name)
    if match is None or (match.group(1) and match.group(1) not in REACH):
        found = full_rule(name)
        if found is None:
            raise SystemExit("unknown rule %s" % name)
        RULES[name] = found
        return found
    reach, first, narrow, truncate, early = match.groups()
    compare = ""
    if truncate:
        compare = ", compare above bit %s" % truncate
    elif early:
        compare = ", compare above bit %s before frame %s" % (early, narrow)
    RULES[name] = (make_rule(first=int(first), narrow=int(narrow), wide=REACH[reach or "wide"],
                             truncate=int(truncate or 0), early=int(early or 0)),
                   "grid: first step in frame %s, reach %s before frame %s%s"
                   % (first, reach or "wide", narrow, compare), None)
    return RULES[name]


def check_base_rule():
    """Fail unless the study's base rule is the model's hyp_select."""
    generator = random.Random(11)
    base = rule("base")[0]
    full = make_full_rule()
    for _ in range(20000):
        current = generator.randrange(8)
        k = generator.randrange(1, 40)
        top = generator.choice((3, 50, 300000))
        metrics = [generator.randrange(top) for _ in range(8)]
        if base(current, metrics, k) != model.hyp_select(current, metrics, k):
            raise SystemExit("the base rule differs from the model at current=%d k=%d metrics=%s"
                             % (current, k, metrics))
        if full(current, metrics, k) != model.hyp_select(current, metrics, k):
            raise SystemExit("make_full_rule() differs from the model at current=%d k=%d metrics=%s"
                             % (current, k, metrics))


# draw and score payloads

def cell_seed(mode, offset, leak):
    """Seed of payload 0 of a cell; payload n takes seed + n."""
    return mode * 1000000 + leak * 100000 + (int(round(4 * offset)) + 8) * 10000


def draw_payload(mode, offset, seed, symbols):
    """Render one workload-like payload with the start flag offset by the given samples."""
    rng = random.Random(seed)
    stream = gen_cases.LaneStream(0, rng, frequency_hz=gen_cases.frequency(rng, WORKLOAD_FREQUENCY_SHARE),
                                  noise=WORKLOAD_NOISE)
    stream.idle(LEAD_SYMBOLS)
    packet = stream.packet(symbols, mode, tau=offset)
    stream.idle(TAIL_SYMBOLS)
    stream.render()
    return stream, packet


def releases(trace):
    """Index and hypothesis of each release, in order."""
    found = []
    for record in trace:
        if record[0] == "select":
            found.extend((index, record[6]) for index in record[8])
        elif record[0] == "flush":
            found.append((record[4], record[3]))
    return found


def alignment(index, hypothesis, offset):
    """Transmitted symbol nearest to the sampling instant, or None half-way between two."""
    position = index + (hypothesis / 2.0 - 2.0 - offset) / model.SYMBOL_SAMPLES
    if abs(position - math.floor(position) - 0.5) < 1e-9:
        return None
    return int(math.floor(position + 0.5))


def edit_distance(got, sent, band=4):
    """Unit-cost edit distance of two code lists within a diagonal band."""
    far = 1 << 30
    previous = {j: j for j in range(min(len(sent), band) + 1)}
    for i in range(1, len(got) + 1):
        row = {}
        for j in range(max(0, i - band), min(len(sent), i + band) + 1):
            best = i if j == 0 else far
            if j > 0 and j - 1 in previous:
                best = min(best, previous[j - 1] + (got[i - 1] != sent[j - 1]))
            if j > 0 and j - 1 in row:
                best = min(best, row[j - 1] + 1)
            if j in previous:
                best = min(best, previous[j] + 1)
            row[j] = best
        previous = row
    return previous.get(len(sent), far)


def score(packet, result, trace, offset):
    """Slip, decision slip, symbol errors, bit errors and first step of one payload."""
    codes = packet.codes
    got = [entry.code for entry in result.entries if not entry.abort]
    slip = len(got) != len(codes) or not result.complete

    # align each release with its transmitted symbol
    half_way = 0
    symbol_errors = 0
    for position, ((index, hypothesis), code) in enumerate(zip(releases(trace), got), 1):
        symbol = alignment(index, hypothesis, offset)
        if symbol is None:
            half_way += 1
            symbol = position
        elif symbol != position:
            slip = True
        if not 1 <= symbol <= len(codes) or codes[symbol - 1] != code:
            symbol_errors += 1

    # cross-check on the codes alone
    hamming = sum(1 for a, b in zip(got, codes) if a != b) + abs(len(got) - len(codes))
    decision_slip = edit_distance(got, codes) < hamming

    # count bits as the case generator does
    packet.result = result
    bit_errors, bits = gen_cases.bit_errors(packet)
    path = [4] + result.hypotheses
    first_step = next((k for k in range(1, len(path)) if path[k] != path[k - 1]), None)
    return {"slip": slip, "decision_slip": decision_slip, "half_way": half_way,
            "symbol_errors": symbol_errors, "symbols": len(codes),
            "bit_errors": bit_errors, "bits": bits,
            "first_step": first_step}


def run_payload(mode, offset, leak, seed, symbols, rules):
    """Decide one payload under each rule, reusing the slot results."""
    stream, packet = draw_payload(mode, offset, seed, symbols)

    # rerun the selection only, since the lane keeps its slot results
    lane = model.LaneModel(leak)
    outcomes = {}
    for name in rules:
        model.hyp_select = rule(name)[0]
        model.crossing = crossing_by_two if getattr(model.hyp_select, "stride", 1) > 1 else CROSSING
        lane.trace = []
        try:
            results = lane.run(stream.words)
        except ValueError as error:
            outcomes[name] = {"fault": str(error)}
            continue
        if len(results) != 1:
            raise RuntimeError("payload seed %d gave %d packets" % (seed, len(results)))
        outcomes[name] = score(packet, results[0], lane.trace, offset)
    return outcomes


def run_chunk(task):
    mode, offset, leak, first, count, symbols, rules, delay = task
    gen_cases.TIMING_LIMIT = STUDY_TIMING_LIMIT
    model.RELEASE_DELAY = delay
    seed = cell_seed(mode, offset, leak)
    return (mode, offset, leak), [run_payload(mode, offset, leak, seed + n, symbols, rules)
                                  for n in range(first, first + count)]


# collect the figures

class Cell:
    def __init__(self):
        self.payloads = 0
        self.slips = 0
        self.decision_slips = 0
        self.half_way = 0
        self.symbol_errors = 0
        self.symbols = 0
        self.bit_errors = 0
        self.bits = 0
        self.faults = 0
        self.first_steps = []
        self.no_step = 0
        self.slipping = []

    def add(self, outcome, seed):
        self.payloads += 1
        if "fault" in outcome:
            self.faults += 1
            return
        self.slips += outcome["slip"]
        self.decision_slips += outcome["decision_slip"]
        self.half_way += outcome["half_way"] > 0
        self.symbol_errors += outcome["symbol_errors"]
        self.symbols += outcome["symbols"]
        self.bit_errors += outcome["bit_errors"]
        self.bits += outcome["bits"]
        if outcome["first_step"] is None:
            self.no_step += 1
        else:
            self.first_steps.append(outcome["first_step"])
        if outcome["slip"]:
            self.slipping.append(seed)

    def first_step_mean(self):
        return sum(self.first_steps) / len(self.first_steps) if self.first_steps else float("nan")

    def first_step_p90(self):
        if not self.first_steps:
            return float("nan")
        ordered = sorted(self.first_steps)
        return ordered[min(len(ordered) - 1, int(math.ceil(0.9 * len(ordered))) - 1)]


def cell_payloads(mode, offset, leak, payloads, target_payloads):
    return target_payloads if is_target(mode, offset, leak) else payloads


def run_study(cells, rules, payloads, target_payloads, symbols, workers,
              delay=model.RELEASE_DELAY):
    # split the cells into chunks of payloads
    tasks = []
    for mode, offset, leak in cells:
        total = cell_payloads(mode, offset, leak, payloads, target_payloads)
        for first in range(0, total, CHUNK):
            tasks.append((mode, offset, leak, first, min(CHUNK, total - first), symbols, rules,
                          delay))

    # run the chunks and report progress
    figures = {name: {cell: Cell() for cell in cells} for name in rules}
    started = time.time()
    done = 0
    total_payloads = sum(task[4] for task in tasks)
    print("%d payloads of %d symbols in %d cells, %d rules, %d workers"
          % (total_payloads, symbols, len(cells), len(rules), workers), flush=True)
    with multiprocessing.Pool(workers) as pool:
        for number, (key, outcomes) in enumerate(pool.imap(run_chunk, tasks), 1):
            task = tasks[number - 1]
            seed = cell_seed(*key) + task[3]
            for n, outcome in enumerate(outcomes):
                for name in rules:
                    figures[name][key].add(outcome[name], seed + n)
            done += len(outcomes)
            if number % 20 == 0 or number == len(tasks):
                elapsed = time.time() - started
                print("  %6d/%d payloads  %6.0f s  (%s %+.2f leak %d)"
                      % (done, total_payloads, elapsed, MODE_NAMES[key[0]], key[1], key[2]),
                      flush=True)
    return figures, time.time() - started


def write_csv(path, figures, cells):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["rule", "gates", "modulation", "offset", "leak", "seed", "payloads", "slips",
                         "decision_slips", "half_way_payloads", "symbol_errors", "symbols",
                         "bit_errors", "bits", "pointer_faults", "first_step_mean",
                         "first_step_p90", "no_step", "slipping_seeds"])
        for name, table in figures.items():
            for cell in cells:
                figure = table[cell]
                mode, offset, leak = cell
                writer.writerow([name, rule(name)[2], MODE_NAMES[mode], "%+.2f" % offset, leak,
                                 cell_seed(mode, offset, leak), figure.payloads, figure.slips,
                                 figure.decision_slips, figure.half_way, figure.symbol_errors,
                                 figure.symbols, figure.bit_errors, figure.bits, figure.faults,
                                 "%.2f" % figure.first_step_mean(), figure.first_step_p90(),
                                 figure.no_step, " ".join(str(s) for s in figure.slipping)])


def print_table(name, table, cells):
    offsets = sorted(set(cell[1] for cell in cells))
    columns = [(mode, leak) for mode in MODES for leak in LEAKS
               if any((mode, offset, leak) in table for offset in offsets)]
    print()
    print("rule %s: %s" % (name, rule(name)[1]))
    print("slipping payloads / payloads (first step: mean frame, 90th percentile)")
    print("offset  " + "  ".join("%-21s" % ("%s leak %d" % (MODE_NAMES[m], l)) for m, l in columns))
    for offset in offsets:
        row = []
        for mode, leak in columns:
            figure = table.get((mode, offset, leak))
            if figure is None:
                row.append("%-21s" % "-")
                continue
            row.append("%-21s" % ("%d/%d (%.1f, %s)" % (figure.slips, figure.payloads,
                                                        figure.first_step_mean(),
                                                        figure.first_step_p90())))
        print("%+5.2f   %s" % (offset, "  ".join(row)))
    target = [figure for cell, figure in table.items() if is_target(*cell)]
    other = [figure for cell, figure in table.items() if not is_target(*cell)]
    print("8DPSK leak 3 at 1.25 to 1.5 samples: %d slips in %d payloads"
          % (sum(f.slips for f in target), sum(f.payloads for f in target)))
    print("every other cell: %d slips in %d payloads" % (sum(f.slips for f in other),
                                                       sum(f.payloads for f in other)))
    print("decision slips %d, symbol errors %d of %d symbols, bit errors %d of %d bits, "
          "pointer faults %d"
          % (sum(f.decision_slips for f in table.values()),
             sum(f.symbol_errors for f in table.values()), sum(f.symbols for f in table.values()),
             sum(f.bit_errors for f in table.values()), sum(f.bits for f in table.values()),
             sum(f.faults for f in table.values())))


def print_summary(figures, base="base"):
    print()
    print("%-15s %12s %12s %10s %10s %8s %12s" % ("rule", "target slips", "other slips",
                                                   "sym err", "bit err", "faults", "first step"))
    for name, table in figures.items():
        target = sum(f.slips for c, f in table.items() if is_target(*c))
        other = sum(f.slips for c, f in table.items() if not is_target(*c))
        steps = [s for f in table.values() for s in f.first_steps]
        print("%-15s %12d %12d %10d %10d %8d %12.2f" % (
            name, target, other, sum(f.symbol_errors for f in table.values()),
            sum(f.bit_errors for f in table.values()), sum(f.faults for f in table.values()),
            sum(steps) / len(steps) if steps else float("nan")))
    if base in figures:
        for name, table in figures.items():
            if name == base:
                continue
            worse = [(c, table[c].slips, figures[base][c].slips) for c in table
                     if not is_target(*c) and table[c].slips > figures[base][c].slips]
            if worse:
                print("%s has more slips than %s in %s" % (name, base, ", ".join(
                    "%s %+.2f leak %d (%d against %d)" % (MODE_NAMES[c[0]], c[1], c[2], a, b)
                    for c, a, b in worse)))


# trace and explain slips

def print_trace(name, mode, offset, leak, number, frames, symbols):
    gen_cases.TIMING_LIMIT = STUDY_TIMING_LIMIT
    seed = cell_seed(mode, offset, leak) + number
    stream, packet = draw_payload(mode, offset, seed, symbols)
    model.hyp_select = rule(name)[0]
    trace = []
    result = model.LaneModel(leak, trace).run(stream.words)[0]
    outcome = score(packet, result, trace, offset)
    window = {}
    for record in trace:
        if record[0] == "slot" and record[7] is not None:
            window.setdefault(record[2], [0] * model.HYPOTHESES)[record[3]] = record[7].metric
    print("rule %s, %s, offset %+.2f samples, leak %d, seed %d: slip %s, %d symbol errors"
          % (name, MODE_NAMES[mode], offset, leak, seed, outcome["slip"], outcome["symbol_errors"]))
    for record in trace:
        if record[0] != "select" or record[2] > frames:
            continue
        _, _, k, metrics, _, old, new, pointer, released = record
        sums = model.pair_sums(metrics)
        print("k=%-2d w   %s" % (k, " ".join("%6d" % value for value in window[k])))
        print("     m   %s" % " ".join("%6d" % value for value in metrics))
        print("     pair%s  %d->%d released %s" % ("".join(" %6d" % value for value in sums),
                                                   old, new, released))
    positions = [alignment(index, hypothesis, offset) for index, hypothesis in releases(trace)]
    print("symbol of releases 1 to 12: %s" % positions[:12])


def print_cause(path):
    """Tally the first wrong step of the base rule's slipping payloads in the target cells."""
    gen_cases.TIMING_LIMIT = STUDY_TIMING_LIMIT
    model.hyp_select = rule("base")[0]
    tally = {}
    margins = []
    payloads = 0
    with open(path) as stream:
        rows = [row for row in csv.DictReader(stream) if row["rule"] == "base"]
    for row in rows:
        mode = model.DPSK8 if row["modulation"] == "8DPSK" else model.DQPSK
        offset, leak = float(row["offset"]), int(row["leak"])
        if not is_target(mode, offset, leak):
            continue
        toward = 1 if offset > 0 else -1
        for seed in map(int, row["slipping_seeds"].split()):
            payloads += 1
            stream, _ = draw_payload(mode, offset, seed, int(row["symbols"]) // int(row["payloads"]))
            trace = []
            model.LaneModel(leak, trace).run(stream.words)
            for record in trace:
                if record[0] != "select" or record[5] == record[6]:
                    continue
                _, _, k, metrics, _, old, new, _, _ = record
                if (1 if (new - old) % model.HYPOTHESES == 1 else -1) == toward:
                    continue
                sums = model.pair_sums(metrics)
                own = max(sums[(old - 1) % model.HYPOTHESES], sums[old])
                reach = WIDE if k <= model.RELEASE_DELAY else NEAR
                offsets = {h: (h - old) % model.HYPOTHESES for h in range(model.HYPOTHESES)}
                inside = [h for h in offsets if offsets[h] in reach]
                best = max(inside, key=lambda h: (sums[h], -h))
                right = [sums[h] for h in inside if sums[h] > own
                         and (1 if offsets[h] < model.HYPOTHESES // 2 else -1) == toward]
                for key in ("frame %d" % k, "from hypothesis %d" % old,
                            "best pair offset %d" % offsets[best]):
                    tally[key] = tally.get(key, 0) + 1
                margins.append(sums[best] - max(right + [own]))
                break
            else:
                tally["no wrong step"] = tally.get("no wrong step", 0) + 1
    print("first wrong step of %d slipping payloads (base, 8DPSK, leak 3, 1.25 and 1.5 samples)"
          % payloads)
    for key in sorted(tally):
        print("  %-22s %d" % (key, tally[key]))
    margins.sort()
    if margins:
        print("  margin of the wrong pair over the lane's own sum or the best pair the right way: "
              "median %d, 90th percentile %d, largest %d"
              % (margins[len(margins) // 2], margins[int(0.9 * len(margins))], margins[-1]))


# run the bench's scenarios with a rule

def bench(rules, seed, scale, workers, delay=model.RELEASE_DELAY):
    """Generate every scenario with each rule in a scratch copy of the model and compare bits."""
    # copy the model and the generator for each rule
    jobs = []
    for name in rules:
        directory = os.path.join(OUTPUT, "bench", name if delay == model.RELEASE_DELAY
                                 else "%s_d%d" % (name, delay))
        if os.path.isdir(directory):
            shutil.rmtree(directory)
        os.makedirs(os.path.join(directory, "model"))
        os.makedirs(os.path.join(directory, "cases"))
        for source in ("isar_model.py", "gen_cases.py"):
            shutil.copy(os.path.join(HERE, source), os.path.join(directory, "model", source))
        for scenario in gen_cases.SCENARIOS:
            jobs.append((name, scenario, directory))

    # run the scenarios, a few at a time
    print("%d scenario runs, %d at a time" % (len(jobs), workers), flush=True)
    started = time.time()
    running = []
    results = {}
    pending = list(jobs)
    while pending or running:
        while pending and len(running) < workers:
            name, scenario, directory = pending.pop(0)
            log = open(os.path.join(directory, scenario + ".log"), "w")
            process = subprocess.Popen(
                [sys.executable, os.path.abspath(__file__), "--bench-worker", name, directory,
                 scenario, "--seed", str(seed), "--scale", str(scale),
                 "--release-delay", str(delay)],
                stdout=log, stderr=subprocess.STDOUT)
            running.append((process, log, name, scenario, directory))
        time.sleep(0.5)
        for entry in list(running):
            process, log, name, scenario, directory = entry
            if process.poll() is None:
                continue
            running.remove(entry)
            log.close()
            with open(os.path.join(directory, scenario + ".log")) as stream:
                lines = stream.read().splitlines()
            summary = [line for line in lines if "differ from the transmitted bits" in line]
            if process.returncode != 0 or not summary:
                results[(name, scenario)] = None
                print("  %-14s %-9s FAILED (exit %d), see %s"
                      % (name, scenario, process.returncode,
                         os.path.join(directory, scenario + ".log")), flush=True)
                continue
            match = re.search(r"(\d+) bits, (\d+) differ", summary[-1])
            bits, errors = int(match.group(1)), int(match.group(2))
            redraws = sum(1 for line in lines if "redrawn" in line)
            results[(name, scenario)] = (errors, bits, redraws, summary[-1])
            print("  %-14s %-9s %6d bits, %4d differ, %d redraws  %5.0f s"
                  % (name, scenario, bits, errors, redraws, time.time() - started), flush=True)

    # tabulate the bits that differ
    print()
    print("bit errors against the transmitted bits")
    print("%-9s" % "scenario" + "".join("%22s" % name for name in rules))
    failed = False
    for scenario in gen_cases.SCENARIOS:
        row = []
        for name in rules:
            value = results.get((name, scenario))
            if value is None:
                failed = True
                row.append("%22s" % "FAILED")
            else:
                row.append("%22s" % ("%d/%d%s" % (value[0], value[1], " r%d" % value[2] if value[2] else "")))
        print("%-9s%s" % (scenario, "".join(row)))

    # list the runs that each rule makes worse than the base
    if "base" in rules:
        print()
        print("runs with more bits that differ than base (* other payloads, since the bits differ)")
        for name in rules:
            if name == "base":
                continue
            worse = []
            for scenario in gen_cases.SCENARIOS:
                value = results.get((name, scenario))
                reference = results.get(("base", scenario))
                if value is None or reference is None or value[0] <= reference[0]:
                    continue
                worse.append("%s %d/%d%s" % (scenario, value[0], reference[0],
                                             "*" if value[1] != reference[1] else ""))
            print("%-14s %2d  %s" % (name, len(worse), " ".join(worse)))
    print("bench runs took %.0f s" % (time.time() - started))
    return (1 if failed else 0), results


def bench_seeds(rules, seeds, scale, workers, delay):
    """Run the bench on several seeds and count the runs that each rule makes worse than the base."""
    if rules[0] != "base":
        rules = ["base"] + [name for name in rules if name != "base"]
    started = time.time()
    failed = 0
    tally = {name: [0, 0, 0, 0] for name in rules}
    worse_runs = {name: [] for name in rules}
    for seed in seeds:
        print("== seed %d" % seed, flush=True)
        status, results = bench(rules, seed, scale, workers, delay)
        failed |= status
        for scenario in gen_cases.SCENARIOS:
            # wrap draws again for each rule, so its counts are not paired
            if scenario == "wrap":
                continue
            reference = results.get(("base", scenario))
            for name in rules:
                value = results.get((name, scenario))
                if value is None or reference is None:
                    failed = 1
                    continue
                tally[name][0] += value[0] > reference[0]
                if value[0] > reference[0]:
                    worse_runs[name].append("%d %s %d/%d" % (seed, scenario, value[0], reference[0]))
                tally[name][1] += value[0] < reference[0]
                tally[name][2] += value[0]
                tally[name][3] += value[1]
    print()
    print("seeds %s, every scenario but wrap: runs worse and better than the base rule, bits that differ"
          % ",".join(str(seed) for seed in seeds))
    for name in rules:
        worse, better, errors, bits = tally[name]
        print("%-14s worse %3d  better %3d  bits %6d of %d" % (name, worse, better, errors, bits))
    print()
    print("runs worse than the base: seed, scenario, bits that differ against the base's")
    for name in rules[1:]:
        print("%-14s %s" % (name, ", ".join(worse_runs[name])))
    print("bench runs on %d seeds took %.0f s" % (len(seeds), time.time() - started))
    return 1 if failed else 0


def paired(scenario, rules, seed, scale):
    """Decide the draw that each rule makes of a scenario with every rule, for a paired count."""
    import contextlib
    import io
    number = seed * 100 + sorted(gen_cases.SCENARIOS).index(scenario)
    started = time.time()
    print("%s, seed %d: bits that differ, by the rule that drew the payloads (rows)" % (scenario, seed))
    print("%-16s" % "draw" + "".join("%18s" % name for name in rules))
    for draw in rules:
        # draw with this rule, as the bench would
        model.hyp_select = rule(draw)[0]
        model.crossing = crossing_by_two if getattr(model.hyp_select, "stride", 1) > 1 else CROSSING
        with contextlib.redirect_stdout(io.StringIO()):
            lanes, _ = gen_cases.build(scenario, number, scale)
        planned = [stream.events() for stream in lanes]

        # decide the same lanes with every rule
        row = []
        for name in rules:
            model.hyp_select = rule(name)[0]
            model.crossing = crossing_by_two if getattr(model.hyp_select, "stride", 1) > 1 else CROSSING
            gen_cases.decide(lanes, planned)
            errors = bits = 0
            for stream in lanes:
                for packet in stream.packets:
                    if (packet.result is not None and packet.result.complete
                            and packet.kind in (gen_cases.EXACT, gen_cases.LOOSE)):
                        found, count = gen_cases.bit_errors(packet)
                        errors += found
                        bits += count
            row.append("%d/%d" % (errors, bits))
        print("%-16s" % draw + "".join("%18s" % value for value in row), flush=True)
    print("paired runs took %.0f s" % (time.time() - started))
    return 0


def bench_worker(name, directory, scenario, seed, scale, delay):
    sys.path.insert(0, os.path.join(directory, "model"))
    for module in ("isar_model", "gen_cases"):
        sys.modules.pop(module, None)
    import isar_model as copy_model
    import gen_cases as copy_cases
    if os.path.dirname(os.path.abspath(copy_cases.__file__)) != os.path.join(os.path.abspath(directory), "model"):
        raise SystemExit("the scratch copy of the case generator was not the one imported")
    copy_model.hyp_select = rule(name)[0]
    if getattr(copy_model.hyp_select, "stride", 1) > 1:
        copy_model.crossing = crossing_by_two
    copy_model.RELEASE_DELAY = delay
    sys.argv = ["gen_cases.py", "--out", os.path.join(directory, "cases"), "--seed", str(seed),
                "--scale", str(scale), scenario]
    return copy_cases.main()


def parse_list(text, kind):
    return [kind(item) for item in text.split(",") if item]


def main():
    parser = argparse.ArgumentParser(description="Start slips of the hypothesis selection")
    parser.add_argument("--rules", default="base",
                        help="comma-separated rules or groups (%s)" % ", ".join(GROUPS))
    parser.add_argument("--list-rules", action="store_true")
    parser.add_argument("--modes", default="8dpsk,dqpsk")
    parser.add_argument("--offsets", default=None, help="comma-separated offsets in samples")
    parser.add_argument("--leaks", default="0,3,7")
    parser.add_argument("--payloads", type=int, default=PAYLOADS, help="payloads in a cell")
    parser.add_argument("--target-payloads", type=int, default=TARGET_PAYLOADS,
                        help="payloads in the 8DPSK cells at 1.25 and 1.5 samples, leak 3")
    parser.add_argument("--symbols", type=int, default=PAYLOAD_SYMBOLS)
    parser.add_argument("--release-delay", type=int, default=model.RELEASE_DELAY,
                        help="release delay D of the model (not a change of the selection)")
    parser.add_argument("--quick", action="store_true", help="a few payloads a cell")
    parser.add_argument("--workers", type=int, default=WORKERS)
    parser.add_argument("--tag", default=None, help="name of the CSV under build/slip")
    parser.add_argument("--trace", nargs=5, metavar=("RULE", "MODE", "OFFSET", "LEAK", "N"),
                        help="print the selection of payload N of a cell")
    parser.add_argument("--frames", type=int, default=12)
    parser.add_argument("--cause", metavar="CSV",
                        help="tally the first wrong step of the base rule's slips in a study's CSV")
    parser.add_argument("--bench", action="store_true",
                        help="run the case generator's scenarios with each rule")
    parser.add_argument("--paired", metavar="SCENARIO",
                        help="decide each rule's draw of a bench scenario with every rule")
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("--seeds", default=None,
                        help="with --bench, comma-separated seeds, each run in turn and tallied")
    parser.add_argument("--scale", type=float, default=1.0)
    parser.add_argument("--bench-worker", nargs=3, metavar=("RULE", "DIR", "SCENARIO"),
                        help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.list_rules:
        for name, (_, change, gates) in RULES.items():
            print("%-11s %3s  %s" % (name, gates, change))
        print()
        for group, members in GROUPS.items():
            for member in members:
                rule(member)
            print("group %s: %s" % (group, ",".join(members)))
        return 0
    if args.bench_worker:
        name, directory, scenario = args.bench_worker
        return bench_worker(name, directory, scenario, args.seed, args.scale, args.release_delay)

    check_base_rule()
    rules = []
    for name in parse_list(args.rules, str):
        for member in GROUPS.get(name, [name]):
            if member not in rules:
                rule(member)
                rules.append(member)
    workers = min(args.workers, WORKERS)
    os.makedirs(OUTPUT, exist_ok=True)

    if args.cause:
        print_cause(args.cause)
        return 0
    if args.trace:
        name, mode, offset, leak, number = args.trace
        mode = model.DPSK8 if mode.lower() == "8dpsk" else model.DQPSK
        print_trace(name, mode, float(offset), int(leak), int(number), args.frames, args.symbols)
        return 0
    if args.paired:
        return paired(args.paired, rules, args.seed, args.scale)
    if args.bench and args.seeds:
        return bench_seeds(rules, parse_list(args.seeds, int), args.scale, workers, args.release_delay)
    if args.bench:
        return bench(rules, args.seed, args.scale, workers, args.release_delay)[0]

    # run the study
    modes = [model.DPSK8 if name.lower() == "8dpsk" else model.DQPSK
             for name in parse_list(args.modes, str)]
    offsets = parse_list(args.offsets, float) if args.offsets else OFFSETS
    leaks = parse_list(args.leaks, int)
    payloads, target_payloads = args.payloads, args.target_payloads
    if args.quick:
        payloads, target_payloads = QUICK_PAYLOADS, QUICK_TARGET_PAYLOADS
    cells = [(mode, offset, leak) for mode in modes for offset in offsets for leak in leaks]
    print("The interface specification bounds the start offset at %.1f samples "
          "(gen_cases.TIMING_LIMIT); the study lifts it to %.1f."
          % (gen_cases.TIMING_LIMIT, STUDY_TIMING_LIMIT))
    print("Workload stimulus: noise %g, frequency within +-%.0f kHz, amplitude 400 to 1800, "
          "%d-symbol payloads." % (WORKLOAD_NOISE, WORKLOAD_FREQUENCY_SHARE
                                   * gen_cases.FREQUENCY_LIMIT_HZ / 1e3, args.symbols))
    if args.release_delay != model.RELEASE_DELAY:
        print("Release delay %d instead of %d." % (args.release_delay, model.RELEASE_DELAY))
    figures, elapsed = run_study(cells, rules, payloads, target_payloads, args.symbols, workers,
                                 args.release_delay)
    for name in rules:
        print_table(name, figures[name], cells)
    print_summary(figures)
    tag = args.tag or ("quick" if args.quick else "study")
    path = os.path.join(OUTPUT, "slip_%s.csv" % tag)
    write_csv(path, figures, cells)
    print()
    print("wrote %s" % os.path.relpath(path))
    print("run time %.0f s" % elapsed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
