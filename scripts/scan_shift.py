#!/usr/bin/env python3
"""Gate-level scan flush of every chain of a netlist."""

import argparse
import os
import random
import re
import subprocess
import sys

BUFFERS = re.compile(r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)")
INVERTERS = re.compile(r"__(inv|clkinv)_")
SCAN_FLOP = re.compile(r"__sdf")
CHAINS = 16
MARGIN = 256


def read_netlist(path):
    """Instances as {name: (cell, {pin: net})} and the top module's name."""
    with open(path) as handle:
        text = handle.read()
    top = re.search(r"^module\s+(\S+)", text, re.M).group(1)
    body = text[text.index(";", text.index("module " + top)) + 1:]
    instances = {}
    statement = re.compile(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)")
    for match in statement.finditer(body):
        cell, name, pins = match.group(1), match.group(2).strip(), match.group(3)
        if cell in ("wire", "input", "output", "assign", "inout", "reg"):
            continue
        instances[name] = (cell, {pin: net.strip() for pin, net in connection.findall(pins)})
    return top, instances


def trace_chains(instances):
    """Follow each scan_out port back to its scan_in: length and inversion."""
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("X", "Y", "Q", "Q_N"):
                drivers[net] = (name, cell, pin)
    chains = []
    for index in range(CHAINS):
        net = f"scan_out[{index}]"
        target = f"scan_in[{index}]"
        flops = 0
        inverted = 0
        seen = set()
        while net != target:
            if net in seen or net not in drivers:
                raise ValueError(f"chain {index} is broken at net {net} after {flops} flops")
            seen.add(net)
            name, cell, pin = drivers[net]
            pins = instances[name][1]
            if SCAN_FLOP.search(cell):
                flops += 1
                inverted ^= pin == "Q_N"
                net = pins.get("SCD")
            elif BUFFERS.search(cell):
                net = pins.get("A")
            elif INVERTERS.search(cell):
                inverted ^= 1
                net = pins.get("A")
            else:
                raise ValueError(f"chain {index} passes {cell} {name} at net {net}")
            if net is None:
                raise ValueError(f"chain {index} has an open input at {name}")
        chains.append((flops, inverted))
    return chains


def read_expected(path):
    """Flops per chain from the stitching report."""
    expected = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 3 and words[0].isdigit():
                expected[int(words[0])] = int(words[2])
    return expected


def write_bench(path, top, cycles, pattern_file, output_file):
    ports = ", ".join(f".{name}({name})" for name in ("clk", "axil_clk", "rst_n", "axil_rst_n", "scan_en", "scan_mode", "scan_in", "scan_out"))
    with open(path, "w") as handle:
        handle.write(f"""`timescale 1ns/1ps
module scan_shift_bench;
  reg clk = 0;
  reg axil_clk = 0;
  reg rst_n = 1;
  reg axil_rst_n = 1;
  reg scan_en = 1;
  reg scan_mode = 1;
  reg [{CHAINS - 1}:0] scan_in = 0;
  wire [{CHAINS - 1}:0] scan_out;
  reg [{CHAINS - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer file;

  {top} u_block ({ports});

  initial begin
    $readmemb("{pattern_file}", pattern);
    file = $fopen("{output_file}", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #15 clk = 1;
      axil_clk = 1;
      #20 clk = 0;
      axil_clk = 0;
      $fwrite(file, "%b\\n", scan_out);
      if (cycle % 500 == 0) $display("cycle %0d", cycle);
      #5;
    end
    $fclose(file);
    $finish;
  end
endmodule
""")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--expect", required=True, help="stitching report with the flops of each chain")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    print(f"reading {arguments.netlist}")
    top, instances = read_netlist(arguments.netlist)
    print(f"{len(instances)} instances in {top}")

    failures = []
    expected = read_expected(arguments.expect)
    if len(expected) != CHAINS:
        sys.exit(f"FAIL {arguments.expect} lists {len(expected)} chains, not {CHAINS}")
    try:
        chains = trace_chains(instances)
    except ValueError as error:
        print(f"FAIL {error}")
        chains = None
    if chains is None:
        chains = [(expected[index], 0) for index in range(CHAINS)]
        failures.append("structure")
    for index, (flops, inverted) in enumerate(chains):
        print(f"chain {index:2d}: {flops} flops traced, {expected[index]} stitched{', inverted' if inverted else ''}")
        if flops != expected[index]:
            failures.append(f"chain {index} traced at {flops} flops")

    # Shift a random pattern through every chain at once
    cycles = max(expected.values()) + MARGIN
    generator = random.Random(arguments.seed)
    patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(CHAINS)]
    pattern_file = os.path.join(arguments.work, "pattern.txt")
    output_file = os.path.join(arguments.work, "scan_out.txt")
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[index][cycle]) for index in reversed(range(CHAINS))) + "\n")
    bench = os.path.join(arguments.work, "scan_shift_bench.v")
    write_bench(bench, top, cycles, pattern_file, output_file)

    # Remove the last run's output, so that a simulation that writes none cannot pass on it
    if os.path.exists(output_file):
        os.remove(output_file)
    print(f"shifting {cycles} cycles through the netlist with {len(arguments.models)} model files")
    simulation = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tools", "run_scan_shift.sh")
    result = subprocess.run([simulation, arguments.work, "scan_shift_bench", bench, arguments.netlist] + arguments.models,
                            capture_output=True, text=True)
    print(result.stdout[-2000:])
    if result.returncode != 0 or not os.path.exists(output_file):
        print(result.stderr[-3000:])
        sys.exit("FAIL the simulation did not finish")

    # Compare each chain's output with its input, delayed by its length
    with open(output_file) as handle:
        samples = [line.strip() for line in handle if line.strip()]
    if len(samples) != cycles:
        sys.exit(f"FAIL {len(samples)} samples for {cycles} cycles")
    for index in range(CHAINS):
        length = expected[index]
        inverted = chains[index][1]
        column = [samples[cycle][CHAINS - 1 - index] for cycle in range(cycles)]
        wrong = 0
        for cycle in range(length - 1, cycles):
            want = str(patterns[index][cycle - length + 1] ^ inverted)
            if column[cycle] != want:
                wrong += 1
        measured = None
        for delay in range(1, cycles - MARGIN // 2):
            if all(column[cycle] == str(patterns[index][cycle - delay + 1] ^ inverted)
                   for cycle in range(delay - 1, cycles)):
                measured = delay
                break
        verdict = "ok" if wrong == 0 and measured == length else "FAIL"
        print(f"chain {index:2d}: length {length}, measured {measured}, {wrong} wrong bits of {cycles - length + 1}: {verdict}")
        if verdict != "ok":
            failures.append(f"chain {index}")

    if failures:
        print(f"FAIL {len(failures)} problems: {', '.join(failures[:8])}")
        sys.exit(1)
    print(f"PASS all {CHAINS} chains shift intact")


if __name__ == "__main__":
    main()
