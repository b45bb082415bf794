#!/usr/bin/env python3
"""Start slips of the hypothesis selection."""

import argparse
import csv
import math
import multiprocessing
import os
import random
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))

# take the model from another folder when --model names one, before the import
MODEL_DIR = HERE
for position, argument in enumerate(sys.argv[:-1]):
    if argument == "--model":
        MODEL_DIR = os.path.abspath(sys.argv[position + 1])
sys.path.insert(0, MODEL_DIR)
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


def decide(lane, stream, packet, offset, seed):
    """Decide one drawn payload with the model's own selection and score it."""
    lane.trace = []
    try:
        results = lane.run(stream.words)
    except ValueError as error:
        return {"fault": str(error)}
    if len(results) != 1:
        raise RuntimeError("payload seed %d gave %d packets" % (seed, len(results)))
    return score(packet, results[0], lane.trace, offset)


def run_payload(mode, offset, leak, seed, symbols):
    stream, packet = draw_payload(mode, offset, seed, symbols)
    return decide(model.LaneModel(leak), stream, packet, offset, seed)


def run_chunk(task):
    mode, offset, leak, first, count, symbols = task
    gen_cases.TIMING_LIMIT = STUDY_TIMING_LIMIT
    seed = cell_seed(mode, offset, leak)
    return (mode, offset, leak), [run_payload(mode, offset, leak, seed + n, symbols)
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


def run_study(cells, payloads, target_payloads, symbols, workers):
    # split the cells into chunks of payloads
    tasks = []
    for mode, offset, leak in cells:
        total = cell_payloads(mode, offset, leak, payloads, target_payloads)
        for first in range(0, total, CHUNK):
            tasks.append((mode, offset, leak, first, min(CHUNK, total - first), symbols))

    # run the chunks and report progress
    table = {cell: Cell() for cell in cells}
    started = time.time()
    done = 0
    total_payloads = sum(task[4] for task in tasks)
    print("%d payloads of %d symbols in %d cells, %d workers"
          % (total_payloads, symbols, len(cells), workers), flush=True)
    with multiprocessing.Pool(workers) as pool:
        for number, (key, outcomes) in enumerate(pool.imap(run_chunk, tasks), 1):
            task = tasks[number - 1]
            seed = cell_seed(*key) + task[3]
            for n, outcome in enumerate(outcomes):
                table[key].add(outcome, seed + n)
            done += len(outcomes)
            if number % 20 == 0 or number == len(tasks):
                elapsed = time.time() - started
                print("  %6d/%d payloads  %6.0f s  (%s %+.2f leak %d)"
                      % (done, total_payloads, elapsed, MODE_NAMES[key[0]], key[1], key[2]),
                      flush=True)
    return table, time.time() - started


def write_csv(path, table, cells):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["rule", "gates", "modulation", "offset", "leak", "seed", "payloads", "slips",
                         "decision_slips", "half_way_payloads", "symbol_errors", "symbols",
                         "bit_errors", "bits", "pointer_faults", "first_step_mean",
                         "first_step_p90", "no_step", "slipping_seeds"])
        for cell in cells:
            figure = table[cell]
            mode, offset, leak = cell
            writer.writerow(["model", 0, MODE_NAMES[mode], "%+.2f" % offset, leak,
                             cell_seed(mode, offset, leak), figure.payloads, figure.slips,
                             figure.decision_slips, figure.half_way, figure.symbol_errors,
                             figure.symbols, figure.bit_errors, figure.bits, figure.faults,
                             "%.2f" % figure.first_step_mean(), figure.first_step_p90(),
                             figure.no_step, " ".join(str(s) for s in figure.slipping)])


def print_table(table, cells):
    offsets = sorted(set(cell[1] for cell in cells))
    columns = [(mode, leak) for mode in MODES for leak in LEAKS
               if any((mode, offset, leak) in table for offset in offsets)]
    print()
    print("model %s" % os.path.relpath(model.__file__))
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


# noiseless populations

POPULATION_LEAKS = range(8)
SHORT_SYMBOLS = 40
DRIFT_SYMBOLS = 400
DRIFT_PPM = 20.0
EDGE_SHARE = 0.1

# name: carrier offset, drift, payload symbols of payload n, payloads a modulation
POPULATIONS = {
    "timing": ("none", False, lambda n: PAYLOAD_SYMBOLS, 1000),
    "carrier": ("full", False, lambda n: PAYLOAD_SYMBOLS, 1000),
    "short": ("full", False, lambda n: 1 + n % SHORT_SYMBOLS, 100 * SHORT_SYMBOLS),
    "drift": ("full", True, lambda n: DRIFT_SYMBOLS, 400),
    "raised": ("none", False, lambda n: PAYLOAD_SYMBOLS, 40000),
    "raised-carrier": ("uniform", False, lambda n: PAYLOAD_SYMBOLS, 40000),
    "raised-short": ("uniform", False, lambda n: 6 + n % (SHORT_SYMBOLS - 5), 400 * (SHORT_SYMBOLS - 5)),
}
POPULATION_SEEDS = {"timing": 20000000, "carrier": 30000000, "short": 40000000, "drift": 50000000,
                    "raised": 60000000, "raised-carrier": 70000000, "raised-short": 80000000}

def population_seed(name, mode, number):
    return POPULATION_SEEDS[name] + mode * 1000000 + number


def draw_population_payload(name, mode, number):
    """Render payload n of a noiseless population; return it with its offsets."""
    carrier, drifts, length, _ = POPULATIONS[name]
    if name.startswith("raised"):
        stream, packet, tau, frequency_hz = gen_cases.raised_payload(
            population_seed(name, mode, number), length(number), mode, carrier != "none")
        return stream, packet, tau, frequency_hz, 0.0
    rng = random.Random(population_seed(name, mode, number))
    tau = rng.uniform(-gen_cases.TIMING_LIMIT, gen_cases.TIMING_LIMIT)

    # carrier offset at either limit for a share of the payloads, else uniform
    frequency_hz = 0.0
    if carrier == "full":
        draw = rng.random()
        if draw < EDGE_SHARE:
            frequency_hz = gen_cases.FREQUENCY_LIMIT_HZ
        elif draw < 2 * EDGE_SHARE:
            frequency_hz = -gen_cases.FREQUENCY_LIMIT_HZ
        else:
            frequency_hz = gen_cases.frequency(rng)

    # symbol clock off by the link's limit, either way
    drift = None
    rate = 0.0
    if drifts:
        rate = rng.choice((-1.0, 1.0)) * DRIFT_PPM * 1e-6
        drift = lambda j: rate * model.SYMBOL_SAMPLES * j  # noqa: E731

    stream = gen_cases.LaneStream(0, rng, frequency_hz=frequency_hz, noise=0.0)
    stream.idle(LEAD_SYMBOLS)
    packet = stream.packet(length(number), mode, tau=tau, drift=drift)
    stream.idle(TAIL_SYMBOLS)
    stream.render()
    return stream, packet, tau, frequency_hz, rate


def run_population_chunk(task):
    """Decide each payload of a chunk at every leak, reusing the slot results."""
    name, mode, first, count, leaks = task
    found = []
    for number in range(first, first + count):
        seed = population_seed(name, mode, number)
        stream, packet, tau, frequency_hz, rate = draw_population_payload(name, mode, number)
        lane = model.LaneModel(0)
        outcomes = {}
        for leak in leaks:
            lane.leak = leak
            outcome = decide(lane, stream, packet, tau, seed)
            if "fault" not in outcome:
                got = [entry.code for entry in packet.result.entries if not entry.abort]
                outcome["failed"] = got != packet.codes or not packet.result.complete
            outcomes[leak] = outcome
        found.append((number, seed, packet.symbols, tau, frequency_hz, rate, outcomes))
    return mode, found


class Tally:
    def __init__(self):
        self.payloads = 0
        self.failed = 0
        self.slips = 0
        self.symbol_errors = 0
        self.bit_errors = 0
        self.bits = 0
        self.faults = 0
        self.failing = []

    def add(self, outcome, seed):
        self.payloads += 1
        if "fault" in outcome:
            self.faults += 1
            self.failed += 1
            self.failing.append(seed)
            return
        self.failed += outcome["failed"]
        self.slips += outcome["slip"]
        self.symbol_errors += outcome["symbol_errors"]
        self.bit_errors += outcome["bit_errors"]
        self.bits += outcome["bits"]
        if outcome["failed"]:
            self.failing.append(seed)


def run_population(name, modes, payloads, workers, path, leaks=POPULATION_LEAKS):
    tasks = [(name, mode, first, min(CHUNK, payloads - first), tuple(leaks))
             for mode in modes for first in range(0, payloads, CHUNK)]
    tallies = {}
    failures = []
    edges = 0
    started = time.time()
    done = 0
    print("population %s: %d payloads a modulation, leaks %s, no noise, %d workers"
          % (name, payloads, ", ".join(str(leak) for leak in leaks), workers), flush=True)
    with multiprocessing.Pool(workers) as pool:
        for number, (mode, found) in enumerate(pool.imap(run_population_chunk, tasks), 1):
            for _, seed, symbols, tau, frequency_hz, rate, outcomes in found:
                edges += abs(frequency_hz) == gen_cases.FREQUENCY_LIMIT_HZ
                for leak, outcome in outcomes.items():
                    tallies.setdefault((mode, symbols, leak), Tally()).add(outcome, seed)
                    if outcome.get("failed", True):
                        failures.append((mode, symbols, leak, seed, tau, frequency_hz, rate, outcome))
            done += len(found)
            if number % 20 == 0 or number == len(tasks):
                print("  %6d/%d payloads  %6.0f s" % (done, payloads * len(modes), time.time() - started),
                      flush=True)

    # failing payloads by leak
    print()
    print("model %s, population %s, %d payloads at a carrier edge"
          % (os.path.relpath(model.__file__), name, edges))
    print("payloads whose decisions differ from the transmitted ones, by leak")
    print("leak  " + "".join("%-22s" % MODE_NAMES[mode] for mode in modes))
    for leak in leaks:
        row = []
        for mode in modes:
            cells = [t for (m, s, l), t in tallies.items() if m == mode and l == leak]
            row.append("%-22s" % ("%d/%d (%d slips)" % (sum(t.failed for t in cells),
                                                         sum(t.payloads for t in cells),
                                                         sum(t.slips for t in cells))))
        print("%4d  %s" % (leak, "".join(row)))

    # shortest length from which no payload failed
    lengths = sorted(set(key[1] for key in tallies))
    if len(lengths) > 1:
        failing = [s for (m, s, l), t in tallies.items() if t.failed]
        shortest = max(failing) + 1 if failing else lengths[0]
        print("failures by payload length: %s" % ", ".join(
            "%d: %d" % (s, sum(t.failed for (m, x, l), t in tallies.items() if x == s))
            for s in lengths if any(t.failed for (m, x, l), t in tallies.items() if x == s)))
        print("no payload of %d symbols or more failed" % shortest)
    for mode, symbols, leak, seed, tau, frequency_hz, rate, outcome in failures[:40]:
        print("  failed: %s %d symbols leak %d seed %d tau %+.3f carrier %+.0f Hz drift %+.0f ppm: %s"
              % (MODE_NAMES[mode], symbols, leak, seed, tau, frequency_hz, rate * 1e6,
                 outcome.get("fault") or "slip %s, %d symbol errors, %d bit errors"
                 % (outcome["slip"], outcome["symbol_errors"], outcome["bit_errors"])))
    if len(failures) > 40:
        print("  and %d more failures, see the CSV" % (len(failures) - 40))

    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["population", "modulation", "symbols", "leak", "first_seed", "payloads",
                         "failed", "slips", "symbol_errors", "bit_errors", "bits",
                         "pointer_faults", "failing_seeds"])
        for (mode, symbols, leak), tally in sorted(tallies.items()):
            writer.writerow([name, MODE_NAMES[mode], symbols, leak, population_seed(name, mode, 0),
                             tally.payloads, tally.failed, tally.slips, tally.symbol_errors,
                             tally.bit_errors, tally.bits, tally.faults,
                             " ".join(str(s) for s in tally.failing)])
    return time.time() - started


# trace a payload

def print_trace(mode, offset, leak, number, frames, symbols):
    gen_cases.TIMING_LIMIT = STUDY_TIMING_LIMIT
    seed = cell_seed(mode, offset, leak) + number
    stream, packet = draw_payload(mode, offset, seed, symbols)
    trace = []
    result = model.LaneModel(leak, trace).run(stream.words)[0]
    outcome = score(packet, result, trace, offset)
    window = {}
    for record in trace:
        if record[0] == "slot" and record[7] is not None:
            window.setdefault(record[2], [0] * model.HYPOTHESES)[record[3]] = record[7].metric
    print("%s, offset %+.2f samples, leak %d, seed %d: slip %s, %d symbol errors"
          % (MODE_NAMES[mode], offset, leak, seed, outcome["slip"], outcome["symbol_errors"]))
    for record in trace:
        if record[0] != "select" or record[2] > frames:
            continue
        _, _, k, metrics, penalties, old, new, pointer, released = record
        print("k=%-2d w   %s" % (k, " ".join("%6d" % value for value in window[k])))
        print("     m   %s" % " ".join("%6d" % value for value in metrics))
        print("     pen %s  %d->%d released %s" % ("".join(" %6d" % value for value in penalties),
                                                  old, new, released))
    positions = [alignment(index, hypothesis, offset) for index, hypothesis in releases(trace)]
    print("symbol of releases 1 to 12: %s" % positions[:12])


def parse_list(text, kind):
    return [kind(item) for item in text.split(",") if item]


def main():
    parser = argparse.ArgumentParser(
        description="Start slips of the hypothesis selection",
        epilog="The comparisons of other selection rules with the model's (--rules, --bench, "
               "--paired, --cause, --release-delay) were made on the selection of commit 8a23377 "
               "and run with that commit's study.")
    parser.add_argument("--model", default=HERE, metavar="DIR",
                        help="folder of isar_model.py and gen_cases.py (default: this one)")
    parser.add_argument("--population", choices=sorted(POPULATIONS),
                        help="a noiseless population with random offsets instead of the cells")
    parser.add_argument("--modes", default="8dpsk,dqpsk")
    parser.add_argument("--offsets", default=None, help="comma-separated offsets in samples")
    parser.add_argument("--leaks", default=None, help="comma-separated leaks (default: 0, 3 and 7 "
                        "in the cells, 0 to 7 in a population)")
    parser.add_argument("--payloads", type=int, default=None,
                        help="payloads in a cell, or a modulation of a population")
    parser.add_argument("--target-payloads", type=int, default=TARGET_PAYLOADS,
                        help="payloads in the 8DPSK cells at 1.25 and 1.5 samples, leak 3")
    parser.add_argument("--symbols", type=int, default=PAYLOAD_SYMBOLS)
    parser.add_argument("--quick", action="store_true", help="a few payloads a cell")
    parser.add_argument("--workers", type=int, default=WORKERS)
    parser.add_argument("--tag", default=None, help="name of the CSV under build/slip")
    parser.add_argument("--trace", nargs=4, metavar=("MODE", "OFFSET", "LEAK", "N"),
                        help="print the selection of payload N of a cell")
    parser.add_argument("--frames", type=int, default=12)
    args = parser.parse_args()
    if os.path.abspath(args.model) != MODEL_DIR:
        raise SystemExit("give the model's folder as --model DIR, which is read before the import")

    workers = args.workers
    os.makedirs(OUTPUT, exist_ok=True)
    modes = [model.DPSK8 if name.lower() == "8dpsk" else model.DQPSK
             for name in parse_list(args.modes, str)]

    if args.trace:
        mode, offset, leak, number = args.trace
        mode = model.DPSK8 if mode.lower() == "8dpsk" else model.DQPSK
        print_trace(mode, float(offset), int(leak), int(number), args.frames, args.symbols)
        return 0

    # run a noiseless population
    if args.population:
        payloads = args.payloads or POPULATIONS[args.population][3]
        if args.quick:
            payloads = min(payloads, 2 * CHUNK)
        path = os.path.join(OUTPUT, "detection_%s.csv" % (args.tag or args.population))
        leaks = parse_list(args.leaks, int) if args.leaks else POPULATION_LEAKS
        elapsed = run_population(args.population, modes, payloads, workers, path, leaks)
        print()
        print("wrote %s" % os.path.relpath(path))
        print("run time %.0f s" % elapsed)
        return 0

    # run the study
    offsets = parse_list(args.offsets, float) if args.offsets else OFFSETS
    leaks = parse_list(args.leaks or "0,3,7", int)
    payloads, target_payloads = args.payloads or PAYLOADS, args.target_payloads
    if args.quick:
        payloads, target_payloads = QUICK_PAYLOADS, QUICK_TARGET_PAYLOADS
    cells = [(mode, offset, leak) for mode in modes for offset in offsets for leak in leaks]
    print("The interface specification bounds the start offset at %.1f samples "
          "(gen_cases.TIMING_LIMIT); the study lifts it to %.1f."
          % (gen_cases.TIMING_LIMIT, STUDY_TIMING_LIMIT))
    print("Workload stimulus: noise %g, frequency within +-%.0f kHz, amplitude 400 to 1800, "
          "%d-symbol payloads." % (WORKLOAD_NOISE, WORKLOAD_FREQUENCY_SHARE
                                   * gen_cases.FREQUENCY_LIMIT_HZ / 1e3, args.symbols))
    table, elapsed = run_study(cells, payloads, target_payloads, args.symbols, workers)
    print_table(table, cells)
    tag = args.tag or ("quick" if args.quick else "study")
    path = os.path.join(OUTPUT, "slip_%s.csv" % tag)
    write_csv(path, table, cells)
    print()
    print("wrote %s" % os.path.relpath(path))
    print("run time %.0f s" % elapsed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
