"""Glitch power: power tables of a zero-delay and a timed window compared by part and unit"""

import argparse
import collections
import sys

from power_breakdown import kind_of, unit_of

PARTS = (("flop", "flip-flops"), ("clock", "clock buffers"), ("gate", "clock gates"),
         ("logic", "other logic"), ("sram", "SRAMs, by their views"))


def read_table(path):
    """Sum a power table in mW by part and by unit."""
    parts = collections.defaultdict(float)
    units = collections.defaultdict(float)
    rows = 0
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit(f"FAIL {path}: unexpected header {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"FAIL {path}: unreadable line {line.strip()!r}")
            power = float(fields[-1]) * 1e3
            parts[kind_of(fields[1])] += power
            units[unit_of(fields[0])] += power
            rows += 1
    if not rows:
        sys.exit(f"FAIL {path}: no instances")
    return rows, parts, units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("zero", help="power table of the zero-delay window")
    parser.add_argument("timed", help="power table of the timed window")
    parser.add_argument("--macro-mw", type=float, default=60.0, help="power added for the SRAMs, as sign-off adds it")
    arguments = parser.parse_args()

    zero_rows, zero_parts, zero_units = read_table(arguments.zero)
    timed_rows, timed_parts, timed_units = read_table(arguments.timed)
    if zero_rows != timed_rows:
        sys.exit(f"FAIL the tables hold {zero_rows} and {timed_rows} instances")

    print(f"{'part (mW)':<24} {'zero delay':>10} {'timed':>10} {'glitches':>10}")
    for kind, label in PARTS:
        print(f"{label:<24} {zero_parts[kind]:>10.2f} {timed_parts[kind]:>10.2f} "
              f"{timed_parts[kind] - zero_parts[kind]:>+10.2f}")
    zero_total = sum(zero_parts.values())
    timed_total = sum(timed_parts.values())
    print(f"{'cells and SRAM views':<24} {zero_total:>10.2f} {timed_total:>10.2f} {timed_total - zero_total:>+10.2f}")
    print(f"{'with SRAMs at 5 mW each':<24} {zero_total + arguments.macro_mw:>10.2f} "
          f"{timed_total + arguments.macro_mw:>10.2f}")
    print()

    print(f"{'unit, six lanes (mW)':<24} {'zero delay':>10} {'timed':>10} {'glitches':>10}")
    for unit in sorted(zero_units, key=lambda name: zero_units[name] - timed_units[name]):
        print(f"{unit:<24} {zero_units[unit]:>10.2f} {timed_units[unit]:>10.2f} "
              f"{timed_units[unit] - zero_units[unit]:>+10.2f}")
    print()
    print(f"glitch_power_mw {timed_total - zero_total:.2f}")


if __name__ == "__main__":
    main()
