#!/usr/bin/env python3
"""Replay of the hypothesis selection on recorded slot results.

The window search of each hypothesis does not depend on the selection, so
one run of the reference model per payload records every slot's window
metric, code and sample magnitude, and any selection rule can then be
replayed on those records at every leak in a fraction of the model's time.

  collect   run the model on a population and record its slot results
  replay    replay a rule on recorded populations and count the payloads
            released other than as sent
  targets   for each payload, the hypotheses that a forced jump may take
            and still release it as sent at leaks 0, 3 and 7
  families  count the wrong jumps of rules built from the selection's
            present inputs (window metrics and code agreement)

The replay of the model's own rule (MODEL_RULE) must give, at leak 3,
exactly the payloads that the model itself released wrongly when the slot
results were recorded; ``replay`` stops with an error where it does not.
Needs numpy. Files go to build/selection.
"""

import argparse
import itertools
import multiprocessing
import os
import sys
import time

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import isar_model as model  # noqa: E402
import gen_cases  # noqa: E402
import slip_study  # noqa: E402

OUTPUT = os.path.join(HERE, "..", "build", "selection")
H = model.HYPOTHESES
ACQ = model.ACQUISITION_FRAMES
DELAY = model.RELEASE_DELAY
EXTRA_FRAMES = 14
CHUNK = 50

# Populations beside the detection record's: the second sample of the
# weighting of release 1.3, 8DPSK payloads of 200 symbols
SECOND = {"second": (90000000, False), "second-carrier": (91000000, True)}
MODES = {"8dpsk": model.DPSK8, "dqpsk": model.DQPSK}

# Magnitude rule: the phase unit's x after ten CORDIC steps, taken to 8 bits
MAGNITUDE_SHIFT = 4
MAGNITUDE_BITS = 8
CORDIC_MAGNITUDE_STEPS = 10


def cordic_magnitude(i, q):
    """The phase unit's x after its tenth step: about 1.647 |(i, q)|."""
    if i < 0:
        i, q = -i, -q
    for step in range(CORDIC_MAGNITUDE_STEPS):
        if q >= 0:
            i, q = i + (q >> step), q - (i >> step)
        else:
            i, q = i - (q >> step), q + (i >> step)
    return i


# collect

def draw(population, mode, number):
    if population in SECOND:
        first, carrier = SECOND[population]
        seed = first + number
        stream, packet, tau, frequency_hz = gen_cases.raised_payload(
            seed, slip_study.PAYLOAD_SYMBOLS, mode, carrier)
        return seed, stream, packet, tau, frequency_hz
    stream, packet, tau, frequency_hz, _ = slip_study.draw_population_payload(population, mode, number)
    return slip_study.population_seed(population, mode, number), stream, packet, tau, frequency_hz


def collect_chunk(task):
    population, mode, first, count, frames, amplitude = task
    gen_cases.RAISED_AMPLITUDE = amplitude
    rows = []
    for number in range(first, first + count):
        seed, stream, packet, tau, frequency_hz = draw(population, mode, number)
        lane = model.LaneModel(3)
        result = lane.run(stream.words)
        if len(result) != 1:
            raise RuntimeError("payload seed %d gave %d packets" % (seed, len(result)))
        got = [entry.code for entry in result[0].entries if not entry.abort]
        failed = got != packet.codes or not result[0].complete
        start = result[0].ring_start
        wm = np.zeros((frames, H), np.int16)
        code = np.zeros((frames, H), np.int8)
        mag = np.zeros((frames, H), np.int32)
        last = 0
        for k in range(frames):
            if start - 6 + 4 * k + 11 >= len(lane.positions):
                break
            for h, (i, q, _, decision) in enumerate(lane._slots(start, k, result[0].mode)):
                if decision is not None:
                    wm[k, h] = decision.metric
                    code[k, h] = decision.code
                mag[k, h] = cordic_magnitude(i, q)
            last = k
        sent = np.full(frames, -1, np.int8)
        sent[:len(packet.codes)] = packet.codes
        rows.append((seed, len(packet.codes), tau, frequency_hz, failed, last, wm, code, mag, sent))
    return rows


def collect(args):
    mode = MODES[args.mode]
    if args.population in SECOND:
        payloads = args.payloads or 20000
        longest = slip_study.PAYLOAD_SYMBOLS
    else:
        payloads = args.payloads or slip_study.POPULATIONS[args.population][3]
        length = slip_study.POPULATIONS[args.population][2]
        longest = max(length(n) for n in range(payloads))
    frames = longest + EXTRA_FRAMES
    tasks = [(args.population, mode, first, min(CHUNK, payloads - first), frames, args.amplitude)
             for first in range(0, payloads, CHUNK)]
    rows = []
    started = time.time()
    with multiprocessing.Pool(args.workers) as pool:
        for number, found in enumerate(pool.imap(collect_chunk, tasks), 1):
            rows.extend(found)
            if number % 100 == 0:
                print("  %d payloads  %.0f s" % (len(rows), time.time() - started), flush=True)
    os.makedirs(OUTPUT, exist_ok=True)
    path = args.out or os.path.join(OUTPUT, "%s-%s-a%d.npz" % (args.population, args.mode, args.amplitude))
    columns = list(zip(*rows))
    np.savez(path, seed=np.array(columns[0]), symbols=np.array(columns[1]), tau=np.array(columns[2]),
             freq=np.array(columns[3]), failed=np.array(columns[4]), kmax=np.array(columns[5]),
             wm=np.stack(columns[6]), code=np.stack(columns[7]), mag=np.stack(columns[8]),
             sent=np.stack(columns[9]))
    print("%s: %d payloads, %d released wrongly by the model at leak 3, %.0f s"
          % (os.path.relpath(path), len(rows), sum(columns[4]), time.time() - started))


# replay

def agreement_scores(m, agr, near=16, far=8, outer=0):
    """Metric plus near a frame of agreement on either side, far one pair out, outer two out."""
    score = m + near * (np.roll(agr, 1, axis=1) + agr)
    score = score + far * (np.roll(agr, 2, axis=1) + np.roll(agr, -1, axis=1))
    return score + outer * (np.roll(agr, 3, axis=1) + np.roll(agr, -2, axis=1))


def magnitude_penalty(d):
    """16 |q(k) - q(k-1)| per slot, q the magnitude to 8 bits; none in frame 0."""
    q = np.minimum(d["mag"].astype(np.int64) >> MAGNITUDE_SHIFT, (1 << MAGNITUDE_BITS) - 1)
    penalty = np.zeros_like(q)
    penalty[:, 1:, :] = np.abs(np.diff(q, axis=1)) << MAGNITUDE_SHIFT
    return penalty


MODEL_RULE = "lead-8"

RULES = {
    # the RTL's rule: metric + 16 a frame of agreement on either side + 8 one pair out
    "release-1.3": {"score": lambda m, agr: agreement_scores(m, agr), "penalty": None},
    # the acquisition sums add each frame's window metric less the change of the
    # slot's magnitude since the previous frame, at least 0; the jump takes the
    # largest sum of hypotheses 1 to 7
    "magnitude": {"score": lambda m, agr: m, "penalty": magnitude_penalty},
    # as magnitude, and a step's win needs a lead of more than 8 points
    "lead-8": {"score": lambda m, agr: m, "penalty": magnitude_penalty, "lead": 8},
    # the window metric alone
    "metric": {"score": lambda m, agr: m, "penalty": None},
}


def replay(d, leak, score, penalty=None, margin=0, forced=None, lead=0, held=False):
    """Released codes of every payload under a rule; returns (failed, symbol errors).

    forced gives each payload's jump target; held keeps the lane there, without steps.
    """
    wm, code, sent, symbols, kmax = d["wm"], d["code"], d["sent"], d["symbols"], d["kmax"]
    n, frames, _ = wm.shape
    rows = np.arange(n)
    m = np.zeros((n, H), np.int64)
    agr = np.zeros((n, H), np.int64)
    last_code = np.zeros(n, np.int64)
    current = np.full(n, 4)
    way = np.zeros(n, np.int64)
    count = np.zeros(n, np.int64)
    pointer = np.ones(n, np.int64)
    released = np.zeros(n, np.int64)
    ended = np.zeros(n, bool)
    fault = np.zeros(n, bool)
    got = np.full((n, frames), -2, np.int64)
    for k in range(1, frames):
        active = ~ended
        if not active.any():
            break
        fault |= active & (k > kmax)
        w = wm[:, k, :].astype(np.int64)
        c = code[:, k, :].astype(np.int64)
        if k <= ACQ:
            if penalty is not None:
                w = np.maximum(w - penalty[:, k, :], 0)
            m = np.where(active[:, None], np.minimum(m + w, model.METRIC_MAX), m)
            agr[:, :-1] += (c[:, :-1] == c[:, 1:]) * active[:, None]
            if k >= 2:
                agr[:, -1] += (c[:, 0] == last_code) * active
            last_code = np.where(active, c[:, -1], last_code)
        else:
            m = np.where(active[:, None], np.minimum(m - (m >> leak) + w, model.METRIC_MAX), m)
        old = current.copy()
        last = k == symbols
        jump = active & ((k == ACQ) | (last & (k < ACQ)))
        if jump.any():
            if forced is not None:
                s = np.zeros_like(m)
                s[rows, forced] = 1
            else:
                s = score(m, agr)
            candidates = s.copy()
            candidates[:, 0] = -(1 << 62)
            best = np.argmax(candidates, axis=1)
            take = jump & (candidates[rows, best] > s[rows, current] + margin)
            current = np.where(take, best, current)
        step = active & (k > ACQ) & (not held)
        if step.any():
            low, high = (current - 1) % H, (current + 1) % H
            first, second = np.minimum(low, high), np.maximum(low, high)
            best = np.where(m[rows, second] > m[rows, first], second, first)
            win = m[rows, best] > m[rows, current] + lead + margin
            direction = np.where(best == high, 1, -1)
            wins = np.where(direction == way, count + 1, 1)
            move = step & win & (wins >= model.STEP_PERSISTENCE)
            count = np.where(step, np.where(win & ~move, wins, 0), count)
            way = np.where(step, np.where(win & ~move, direction, 0), way)
            current = np.where(move, (current + direction) % H, current)
        up = active & (old == H - 1) & (current == 0)
        down = active & (old == 0) & (current == H - 1)
        fault |= down & (pointer == 1)
        pointer = pointer + up - down
        for _ in range(3):
            go = active & (pointer <= k - DELAY) & (released < symbols)
            if not go.any():
                break
            at = np.clip(pointer, 0, frames - 1)
            got[rows[go], released[go]] = code[rows[go], at[go], current[go]]
            pointer = pointer + go
            released = released + go
        ended |= active & ~((k - pointer + 1) < (symbols - released))
    for _ in range(frames):
        go = released < symbols
        if not go.any():
            break
        at = np.clip(pointer, 0, frames - 1)
        got[rows[go], released[go]] = code[rows[go], at[go], current[go]]
        pointer = pointer + go
        released = released + go
    width = sent.shape[1]
    inside = np.arange(width)[None, :] < symbols[:, None]
    errors = ((got[:, :width] != sent) & inside).sum(axis=1)
    return (errors > 0) | fault | ~ended, errors


def load(path):
    return dict(np.load(path))


def nearest(d):
    """The hypothesis nearest each payload's true timing, 4 + 2 tau."""
    return np.rint(4 + 2 * d["tau"]).astype(np.int64) % H


def run_replay(args):
    leaks = [int(x) for x in args.leaks.split(",")]
    total = {}
    for path in args.files:
        d = load(path)
        if args.payloads:
            d = {key: value[:args.payloads] for key, value in d.items()}
        own = RULES[MODEL_RULE]
        check, _ = replay(d, 3, own["score"], own["penalty"](d) if own["penalty"] else None,
                          lead=own.get("lead", 0))
        if not np.array_equal(check, d["failed"].astype(bool)):
            raise SystemExit("%s: the replay of %s at leak 3 differs from the model in %d payloads"
                             % (path, MODEL_RULE, int((check != d["failed"].astype(bool)).sum())))
        for rule in args.rules.split(","):
            counts = []
            for leak in leaks:
                if rule == "held":
                    failed, errors = replay(d, leak, None, forced=nearest(d), held=True)
                else:
                    spec = RULES[rule]
                    penalty = spec["penalty"](d) if spec["penalty"] else None
                    failed, errors = replay(d, leak, spec["score"], penalty, args.margin,
                                            lead=spec.get("lead", 0))
                counts.append(int(failed.sum()))
                for index in np.where(failed)[0][:args.show]:
                    print("    %s leak %d seed %d: tau %+.3f, %+.0f Hz, %d symbols, %d wrong"
                          % (rule, leak, d["seed"][index], d["tau"][index], d["freq"][index],
                             d["symbols"][index], errors[index]))
            total.setdefault(rule, 0)
            total[rule] += sum(counts)
            print("%-44s %-12s %6d payloads, wrong at leaks %s: %s" % (
                os.path.relpath(path), rule, len(d["seed"]), args.leaks, " ".join(str(c) for c in counts)),
                flush=True)
    print("total payload-leaks released wrongly: %s"
          % ", ".join("%s %d" % (rule, count) for rule, count in total.items()))


def targets_of(path):
    """Boolean array (payloads x 8): a forced jump to h releases the payload as sent at leaks 0, 3, 7."""
    cached = path[:-4] + "-targets.npy"
    if os.path.exists(cached) and os.path.getmtime(cached) > os.path.getmtime(path):
        return np.load(cached)
    d = load(path)
    good = np.ones((len(d["seed"]), H), bool)
    good[:, 0] = False
    for h in range(1, H):
        forced = np.full(len(d["seed"]), h)
        for leak in (0, 3, 7):
            failed, _ = replay(d, leak, None, forced=forced)
            good[:, h] &= ~failed
    np.save(cached, good)
    return good


def run_targets(args):
    for path in args.files:
        good = targets_of(path)
        print("%s: %d payloads; a good jump target exists for all but %d; good targets per payload: %s"
              % (os.path.relpath(path), len(good), int((~good.any(axis=1)).sum()),
                 np.bincount(good.sum(axis=1), minlength=8).tolist()))


def sums(d, first_agreement, first_metric):
    """Metric and agreement sums over the acquisition frames from the given first frames."""
    wm = d["wm"].astype(np.int64)
    code = d["code"].astype(np.int64)
    last = np.minimum(ACQ, d["symbols"])[:, None]
    frame = np.arange(wm.shape[1])[None, :]
    metric = (wm * ((frame >= first_metric) & (frame <= last))[:, :, None]).sum(axis=1)
    inside = ((frame >= first_agreement) & (frame <= last))[:, :, None]
    agr = np.zeros((len(wm), H), np.int64)
    agr[:, :-1] = ((code[:, :, :-1] == code[:, :, 1:]) & inside).sum(axis=1)
    wrap = (frame[:, 1:] >= max(2, first_agreement)) & (frame[:, 1:] <= last)
    agr[:, -1] = ((code[:, 1:, 0] == code[:, :-1, -1]) & wrap).sum(axis=1)
    return metric, agr


def run_families(args):
    data = []
    for path in args.files:
        d = load(path)
        data.append((path, targets_of(path), {(fa, fm): sums(d, fa, fm)
                                              for fa in (1, 2, 3, 4) for fm in (1, 3, 5)}))
    results = []
    for fa, fm, near, far, outer in itertools.product((1, 2, 3, 4), (1, 3, 5), (8, 12, 16, 24, 32),
                                                      (0, 4, 8, 16), (0, 4, 8)):
        wrong = []
        for path, good, table in data:
            metric, agr = table[(fa, fm)]
            score = agreement_scores(metric, agr, near, far, outer)
            score[:, 0] = -(1 << 62)
            best = np.argmax(score, axis=1)
            own = score[:, 4]
            chosen = np.where(score[np.arange(len(best)), best] > own, best, 4)
            wrong.append(int((~good[np.arange(len(best)), chosen]).sum()))
        results.append((sum(wrong), wrong, fa, fm, near, far, outer))
    results.sort()
    print("jumps to a hypothesis that cannot release the payload as sent at leaks 0, 3 and 7")
    print("files: %s" % ", ".join(os.path.relpath(p) for p in args.files))
    print("total  per file              agreement from  metric from  near  far  outer")
    for total, wrong, fa, fm, near, far, outer in results[:args.show]:
        print("%5d  %-24s %14d %12d %5d %4d %6d" % (total, wrong, fa, fm, near, far, outer))
    rtl = [r for r in results if r[2:] == (1, 1, 16, 8, 0)][0]
    print("the RTL's rule: %d %s of %d combinations tried" % (rtl[0], rtl[1], len(results)))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    c = sub.add_parser("collect")
    c.add_argument("--population", required=True,
                   choices=sorted(set(slip_study.POPULATIONS) | set(SECOND)))
    c.add_argument("--mode", choices=sorted(MODES), default="8dpsk")
    c.add_argument("--payloads", type=int, default=None)
    c.add_argument("--amplitude", type=int, default=gen_cases.RAISED_AMPLITUDE)
    c.add_argument("--workers", type=int, default=8)
    c.add_argument("--out", default=None)
    r = sub.add_parser("replay")
    r.add_argument("files", nargs="+")
    r.add_argument("--rules", default="magnitude,lead-8",
                   help="rules by name, and held: the lane held on the hypothesis nearest the true timing")
    r.add_argument("--payloads", type=int, default=None, help="only the first N payloads of each file")
    r.add_argument("--leaks", default="0,1,2,3,4,5,6,7")
    r.add_argument("--margin", type=int, default=0)
    r.add_argument("--show", type=int, default=3)
    t = sub.add_parser("targets")
    t.add_argument("files", nargs="+")
    f = sub.add_parser("families")
    f.add_argument("files", nargs="+")
    f.add_argument("--show", type=int, default=10)
    args = parser.parse_args()
    {"collect": collect, "replay": run_replay, "targets": run_targets, "families": run_families}[args.command](args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
