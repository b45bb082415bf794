"""Activity of a simulated window, from SAIF to a Tcl table for the power run"""

import argparse
import re
import sys

NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)")
SCALE = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def read_saif(path, scope):
    """Return the window's length in seconds and in ticks, and each net's toggles, high and unknown time."""
    timescale = duration = None
    blocks = []
    nets = {}
    with open(path) as saif:
        for line in saif:
            line = line.strip()
            if line.startswith("(TIMESCALE"):
                number, unit = line.strip("()").split()[1:3]
                timescale = float(number) * SCALE[unit]
            elif line.startswith("(DURATION"):
                duration = float(line.strip("()").split()[1])
            elif line.startswith("(INSTANCE"):
                blocks.append(line.split()[1])
            elif line == "(NET":
                blocks.append(None)
            elif line == ")" and blocks:
                blocks.pop()
            elif blocks and blocks[-1] is None and "/".join(blocks[:-1]) == scope:
                match = NET.match(line)
                if not match:
                    sys.exit(f"FAIL {path}: unreadable net {line!r}")
                t1, tx, toggles = (int(group) for group in match.groups()[2:])
                nets[match.group(1).replace("\\", "")] = (toggles, t1, tx)
    if timescale is None or not duration:
        sys.exit(f"FAIL {path}: no timescale or an empty window")
    return duration * timescale, duration, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("saif", help="activity of the window")
    parser.add_argument("--scope", default="isar_demod_tb/dut", help="instance of the block in the SAIF")
    parser.add_argument("--out", required=True, help="Tcl table to write")
    arguments = parser.parse_args()

    seconds, ticks, nets = read_saif(arguments.saif, arguments.scope)
    toggles = sum(toggle for toggle, _, _ in nets.values())
    if not nets or not toggles:
        sys.exit(f"FAIL {arguments.saif}: {len(nets)} nets and {toggles} toggles under {arguments.scope}")

    unknown = [name for name, (_, _, tx) in nets.items() if tx]
    with open(arguments.out, "w") as table:
        for name, (toggle, t1, tx) in sorted(nets.items()):
            known = ticks - tx
            duty = t1 / known if known > 0 else 0.5
            table.write(f"set {{::window({name})}} {{{toggle / seconds:.6g} {duty:.6g}}}\n")
    print(f"{arguments.saif}: {len(nets)} nets, {toggles} toggles in {seconds * 1e6:.3f} us")
    print(f"{len(unknown)} nets unknown for part of the window, "
          f"{sum(1 for name in unknown if nets[name][2] >= ticks)} for all of it")


if __name__ == "__main__":
    main()
