"""Power by part, unit and register bank from a sign-off power table"""

import argparse
import collections
import re
import sys

UNITS = ("u_buffer", "u_interp", "u_phase", "u_search", "u_select", "u_ctrl", "u_gate")


def kind_of(cell):
    """Sort a cell into flip-flop, clock gate, SRAM, clock buffer or logic."""
    name = cell.replace("sky130_fd_sc_hd__", "")
    if name.startswith(("dfr", "dfx", "dfs", "dfb", "sdf", "edf", "sedf")):
        return "flop"
    if "clkp" in name:
        return "gate"
    if "sram" in name:
        return "sram"
    if name.startswith(("clkbuf", "clkinv", "clkdly")):
        return "clock"
    return "logic"


def unit_of(name):
    """Name the unit of an instance, lanes taken together."""
    parts = name.split(".")
    if parts[0].startswith("g_lane") and len(parts) > 2:
        unit = parts[2] if parts[1] == "u_lane" and len(parts) > 3 else parts[1]
        return "lane " + unit if unit in UNITS else "lane, other"
    if len(parts) > 1:
        return parts[0]
    return "outside the units"


def bank_of(name):
    """Name the register bank of a flip-flop, without indices."""
    parts = name.split(".")
    register = re.sub(r"\[\d+\]", "", parts[-1])
    register = re.sub(r"(_reg)?\$.*$", "", register)
    path = [re.sub(r"\[\d+\]", "", part) for part in parts[1:-1] if part != "u_lane"]
    return ".".join(path + [register])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--banks", type=int, default=25, help="number of register banks to list")
    arguments = parser.parse_args()

    kinds = collections.defaultdict(lambda: [0, 0.0])
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    banks = collections.defaultdict(lambda: [0, 0.0])
    rows = 0
    with open(arguments.table) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit(f"{arguments.table}: unexpected header {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"{arguments.table}: unreadable line {line.strip()!r}")
            name, cell, total = fields[0], fields[1], float(fields[-1]) * 1e3
            kind = kind_of(cell)
            kinds[kind][0] += 1
            kinds[kind][1] += total
            units[unit_of(name)][kind] += total
            if kind == "flop" and name.startswith("g_lane"):
                banks[bank_of(name)][0] += 1
                banks[bank_of(name)][1] += total
            rows += 1
    if not rows:
        sys.exit(f"{arguments.table}: no instances")

    print(f"{rows} instances")
    print(f"{'part':<12} {'cells':>7} {'mW':>8}")
    for kind in ("flop", "clock", "gate", "logic", "sram"):
        count, power = kinds.get(kind, (0, 0.0))
        print(f"{kind:<12} {count:>7} {power:>8.2f}")
    print(f"{'total':<12} {sum(count for count, _ in kinds.values()):>7} "
          f"{sum(power for _, power in kinds.values()):>8.2f}")

    print()
    print(f"{'unit':<22} {'flop':>7} {'clock':>7} {'gate':>7} {'logic':>7} {'sram':>7} {'total':>7}")
    for unit, parts in sorted(units.items(), key=lambda item: -sum(item[1].values())):
        total = sum(parts.values())
        if total < 0.05:
            continue
        print(f"{unit:<22} " + " ".join(f"{parts.get(kind, 0.0):>7.2f}"
                                         for kind in ("flop", "clock", "gate", "logic", "sram")) + f" {total:>7.2f}")

    print()
    print(f"{'lane register bank (six lanes)':<48} {'flops':>6} {'mW':>7} {'uW/flop':>8}")
    for bank, (count, power) in sorted(banks.items(), key=lambda item: -item[1][1])[:arguments.banks]:
        print(f"{bank:<48} {count:>6} {power:>7.2f} {power * 1e3 / count:>8.2f}")


if __name__ == "__main__":
    main()
