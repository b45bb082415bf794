#!/usr/bin/env python3
"""Copy a netlist with one scan chain cut at its last flop."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="stitching report, which names each chain's last flop")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    last = None
    with open(arguments.chains) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 5 and words[0] == str(arguments.chain):
                last = words[-1]
    if last is None:
        sys.exit(f"chain {arguments.chain} is not in {arguments.chains}")

    with open(arguments.netlist) as handle:
        text = handle.read()
    # The report keeps the database's escapes; the netlist escapes the whole name
    plain = last.replace("\\", "")
    start = text.find(" \\" + plain + " ")
    if start < 0:
        sys.exit(f"{last} is not in {arguments.netlist}")
    end = text.index(");", start)
    cell, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'b0)", text[start:end], count=1)
    if count != 1:
        sys.exit(f"{last} has no scan input")
    with open(arguments.out, "w") as handle:
        handle.write(text[:start] + cell + text[end:])
    print(f"wrote {arguments.out} with chain {arguments.chain} cut at {last}")


if __name__ == "__main__":
    main()
