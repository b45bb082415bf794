#!/usr/bin/env python3
# Surviving mutant proofs with the open formal tools

import argparse
import fnmatch
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FORMAL = ROOT / "tests" / "formal"
SRAM_PINS = ("csb0", "web0", "wmask0", "addr0", "din0")
SETTINGS = {"may differ": "differ", "free at start": "free", "engine": "engine", "depth": "depth",
            "control depth": "control_depth", "invariant engine": "invariant_engine",
            "invariant cuts": "cuts", "control engine": "control_engine", "control start": "control_start",
            "stimulus": "stimulus", "hold": "hold", "memory": "memory", "count depth": "count_depth"}
REFERENCE = re.compile(r"\b(gold|gate)((?:\.[A-Za-z_][A-Za-z0-9_]*(?:\[[0-9]+\](?=\.))?)+)(\[[0-9]+\])?")


def log(message):
    print(f"[{time.strftime('%H:%M:%S')}] {message}", flush=True)


def fail(message, status=3):
    log(message)
    sys.exit(status)


def read_properties(path):
    settings = {"differ": [], "free": [], "cuts": [], "hold": [], "memory": [], "engine": "smtbmc z3",
                "depth": "2", "control_depth": "40", "count_depth": "2", "invariant_engine": "abc pdr",
                "control_engine": "smtbmc z3",
                "control_start": "equal", "stimulus": "lane_stimulus.sv"}
    text = ""
    if path is None:
        return settings, text
    text = path.read_text()

    # Read the settings from the comment lines at the top
    for line in text.splitlines():
        match = re.match(r"\s*//\s*([a-z ]+):\s*(.*)$", line)
        if not match or match.group(1) not in SETTINGS:
            continue
        key = SETTINGS[match.group(1)]
        if key in ("differ", "free", "cuts", "hold", "memory"):
            settings[key] += match.group(2).split()
        else:
            settings[key] = match.group(2).strip()
    return settings, text


def listed(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) if "*" in pattern else name == pattern
               for pattern in patterns)


def escaped(name):
    return "\\" + name + " "


def wire_name(copy, name):
    return copy + "__" + re.sub(r"[^A-Za-z0-9_]", "_", name)


def prepare_copy(copy, module, rtl, work, probes):
    script = work / f"{copy}.ys"
    lines = [
        f"read_verilog -sv {FORMAL / 'cells.sv'}",
        f"read_slang --top {module} " + " ".join(str(path) for path in rtl),
        f"hierarchy -top {module}",
        "proc",
        "flatten",
        "delete t:$scopeinfo",
        "memory -nomap",
        "memory_map",
        "opt_clean",
        "formalff -declockgate",
        f"techmap -map {FORMAL / 'transparent_latch.v'} t:$dlatch",
        "opt_clean",
        "expose -evert t:sky130_sram_*",
    ]
    for name in probes:
        if "[" not in name:
            lines.append(f"expose w:{name}")
    lines += [
        "expose -dff w:*",
        f"rename {module} {copy}",
        f"write_rtlil {work / (copy + '.il')}",
        f"write_json -noscopeinfo {work / (copy + '.json')}",
    ]
    script.write_text("\n".join(lines) + "\n")

    result = subprocess.run(["yosys", "-q", "-l", str(work / f"{copy}.yosys.log"), str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys could not prepare the {copy} copy, see {work / (copy + '.yosys.log')}")

    design = json.loads((work / f"{copy}.json").read_text())["modules"][copy]
    exposed = set()
    for port in design["ports"].values():
        if port["direction"] == "output":
            exposed.update(bit for bit in port["bits"] if isinstance(bit, int))
    unexposed = 0
    for cell in design["cells"].values():
        if "ff" in cell["type"]:
            unexposed += sum(1 for bit in cell["connections"]["Q"] if bit not in exposed)
    if unexposed:
        fail(f"{unexposed} register bits of the {copy} copy have no port to compare")
    return {name: (port["direction"], len(port["bits"])) for name, port in design["ports"].items()}


def reference(match, ports):
    copy, name, index = match.group(1), match.group(2)[1:], match.group(3) or ""
    if name + index in ports:
        return wire_name(copy, name + index)
    if name not in ports:
        fail(f"the properties name {name}, which is no signal of the module")
    return wire_name(copy, name) + index


def write_miter(work, gold_ports, gate_ports, settings, properties, filename="miter.sv"):
    # A register that the mutant leaves unused is gone from its copy, and is left out
    alone = set(gold_ports) ^ set(gate_ports)
    if any("." not in port or "u_macro." in port for port in alone):
        fail("the two copies expose different ports: " + " ".join(sorted(alone)))
    if alone and filename == "miter.sv":
        log("registers of one copy alone, not compared: " + " ".join(sorted(alone)))
    gold_ports = {port: value for port, value in gold_ports.items() if port not in alone}

    inputs = [name for name, (direction, _) in gold_ports.items() if direction == "input"]
    outputs = [name for name, (direction, _) in gold_ports.items() if direction == "output"]

    # Each kept memory reads its own data in each copy, the other inputs are shared
    kept = {}
    for memory in settings["memory"]:
        macro = memory + ".u_macro."
        pins = {pin: macro + pin for pin in SRAM_PINS + ("dout0",)}
        pins["clock_on"] = memory + ".clock_on"
        missing = [name for name in pins.values() if name not in gold_ports]
        if missing:
            fail(f"the memory {memory} has no pins " + " ".join(missing))
        kept[memory] = pins
    own = [pins["dout0"] for pins in kept.values()]
    shared = [name for name in inputs if name not in own]

    # A simulation models each kept memory from the copy's pins, so they leave the miter
    pins_out = [pins[key] for pins in kept.values() for key in SRAM_PINS + ("clock_on",)]
    resets = [name for name in inputs if "." not in name and re.search(r"rst|reset", name)]
    held = [name for name in inputs if name in ("scan_en", "scan_mode")]

    lines = ["// Miter of the original and the mutated module", "",
             "module miter ("]
    declarations = [f"  input wire [{gold_ports[name][1] - 1}:0] {escaped(name)}" for name in shared]
    declarations += [f"  input wire [{gold_ports[name][1] - 1}:0] {wire_name(copy, name)}"
                     for name in own for copy in ("gold", "gate")]
    declarations += [f"  output wire [{gold_ports[name][1] - 1}:0] {wire_name(copy, name)}"
                     for name in pins_out for copy in ("gold", "gate")]
    lines.append(",\n".join(declarations))
    lines += [");", ""]

    for name in outputs:
        if name in pins_out:
            continue
        width = gold_ports[name][1]
        lines.append(f"  wire [{width - 1}:0] {wire_name('gold', name)}, {wire_name('gate', name)};")
    lines.append("")

    for copy in ("gold", "gate"):
        connections = [f"    .{escaped(name)}({escaped(name)})" for name in shared]
        connections += [f"    .{escaped(name)}({wire_name(copy, name)})" for name in own]
        connections += [f"    .{escaped(name)}({wire_name(copy, name)})" for name in outputs]
        lines += [f"  {copy} u_{copy} (", ",\n".join(connections), "  );", ""]

    # Assume the start in reset and the functional mode
    lines.append("  always @* begin")
    for name in resets:
        lines.append(f"    if ($initstate) assume ({escaped(name)} == 1'b0);")
    for name in held:
        lines.append(f"    assume ({escaped(name)} == 1'b0);")
    lines += ["  end", ""]

    # Assume that each held input keeps its value in every cycle out of reset without its valid
    for data, valid in zip(settings["hold"][0::2], settings["hold"][1::2]):
        if data not in inputs or valid not in inputs or "clk" not in inputs:
            fail(f"the setting hold names {data} and {valid}, which are not both inputs of a module on clk")
        condition = " && ".join(["!$initstate", *(escaped(name) for name in resets), "!" + escaped(valid)])
        lines += [f"  reg [{gold_ports[data][1] - 1}:0] held_{data};",
                  f"  always @(posedge clk) held_{data} <= {escaped(data)};",
                  f"  always @* if ({condition}) hold_{data}: assume ({escaped(data)} == held_{data});", ""]

    # Model each kept memory by a taint bit a word: a word is tainted when a copy writes
    # it and the other does not write the same data in the same cycle, and clean when
    # both write the same data to it. The macro acts only when its gated clock runs.
    # Read data is free in each copy, and equal in the cycle after both read the same
    # clean word, when the macro gives it.
    for memory, pins in kept.items():
        name = re.sub(r"[^A-Za-z0-9_]", "_", memory)
        words = 1 << gold_ports[pins["addr0"]][1]
        pin = {(copy, key): wire_name(copy, signal) for copy in ("gold", "gate")
               for key, signal in pins.items()}
        lines += [f"  reg [{words - 1}:0] taint_{name} = {words}'d0;",
                  f"  reg read_equal_{name} = 1'b0;",
                  f"  wire same_address_{name} = {pin['gold', 'addr0']} == {pin['gate', 'addr0']};"]
        for copy in ("gold", "gate"):
            lines += [f"  wire {copy}_write_{name} = !{pin[copy, 'csb0']} && !{pin[copy, 'web0']} && "
                      f"{pin[copy, 'clock_on']};",
                      f"  wire {copy}_read_{name} = !{pin[copy, 'csb0']} && {pin[copy, 'web0']} && "
                      f"{pin[copy, 'clock_on']};"]
        lines += [f"  wire clean_write_{name} = gold_write_{name} && gate_write_{name} && "
                  f"same_address_{name} &&",
                  f"    {pin['gold', 'wmask0']} == 4'hf && {pin['gate', 'wmask0']} == 4'hf &&",
                  f"    {pin['gold', 'din0']} == {pin['gate', 'din0']};", "",
                  "  always @(posedge clk) begin",
                  f"    if (clean_write_{name}) begin",
                  f"      taint_{name}[{pin['gold', 'addr0']}] <= 1'b0;",
                  "    end else begin",
                  f"      if (gold_write_{name}) taint_{name}[{pin['gold', 'addr0']}] <= 1'b1;",
                  f"      if (gate_write_{name}) taint_{name}[{pin['gate', 'addr0']}] <= 1'b1;",
                  "    end",
                  f"    read_equal_{name} <= gold_read_{name} && gate_read_{name} && same_address_{name} &&",
                  f"      !taint_{name}[{pin['gold', 'addr0']}];",
                  "  end", "",
                  f"  always @* if (read_equal_{name}) memory_{name}: "
                  f"assume ({pin['gold', 'dout0']} == {pin['gate', 'dout0']});", ""]

    # Compare outputs, SRAM pins and registers
    compared = []
    for name in outputs:
        if name.rsplit(".", 1)[-1] in ("clk0", "clk1"):
            continue
        if "u_macro." in name and name.rsplit(".", 1)[-1] not in SRAM_PINS + ("csb1", "addr1"):
            continue
        if any(name.startswith(memory + ".") for memory in kept):
            continue
        if listed(name, settings["differ"]):
            continue
        compared.append(name)
    lines.append("  always @* begin")
    registers = [name for name in outputs
                 if "." in name and "u_macro." not in name and not listed(name, settings["free"])
                 and not any(name.startswith(memory + ".") for memory in kept)]
    for number, name in enumerate(registers):
        lines.append(f"    if ($initstate) initial_equal_{number}: "
                     f"assume ({wire_name('gold', name)} == {wire_name('gate', name)});")
    for name in compared:
        lines.append(f"    assert ({wire_name('gold', name)} == {wire_name('gate', name)});")
    lines += ["  end", ""]

    # Add the helper properties
    if properties:
        body = REFERENCE.sub(lambda match: reference(match, gold_ports), properties)
        lines += [body, ""]

    lines.append("endmodule")
    (work / filename).write_text("\n".join(lines) + "\n")
    return len(compared)


def write_sby(work, settings, timeout, control, invariants, counts):
    if control:
        # Zero is one of the free start values, alike in both copies, and lets the
        # AIG engines share the two copies' logic
        start = "setundef -zero -init" if settings["control_start"] == "zero" else ""
        tasks = {"control": ("bmc", settings["control_depth"], settings["control_engine"], start)}
    else:
        tasks = {"equal": ("prove", settings["depth"], settings["engine"],
                           "chformal -assert2assume c:invariant_*" + (" c:count_*" if counts else ""))}

        # Facts of the original design that the cuts of the invariants would break are
        # proved by induction of their own, given the invariants, and assumed by task equal
        if counts:
            tasks = {"counts": ("prove", settings["count_depth"], settings["engine"],
                                "chformal -assert -remove c:* c:invariant_* c:count_* %u %d\n"
                                "counts: chformal -assert2assume c:invariant_*\n"
                                "counts: chformal -assume -remove c:initial_equal_*"
                                + (" c:memory_*" if settings["memory"] else "")), **tasks}
        if invariants:
            tasks = {"invariants": ("prove", "1", settings["invariant_engine"],
                                    "chformal -assert -remove c:* c:invariant_* %d\n"
                                    "invariants: chformal -assume -remove c:initial_equal_*"
                                    + (" c:memory_*" if settings["memory"] else "")
                                    + "".join(f"\ninvariants: cutpoint w:u_gold.{name}"
                                              for name in settings["cuts"])), **tasks}

    lines = ["[tasks]", *tasks, "", "[options]"]
    for task, (mode, depth, _, _) in tasks.items():
        lines += [f"{task}: mode {mode}", f"{task}: depth {depth}"]
    lines += [f"timeout {timeout}", "multiclock off", "", "[engines]"]
    lines += [f"{task}: {engine}" for task, (_, _, engine, _) in tasks.items()]
    lines += ["", "[script]", "read_rtlil gold.il", "read_rtlil gate.il",
              "read_verilog -formal -sv miter.sv", "prep -flatten -top miter"]
    lines += [f"{task}: {command}" for task, (_, _, _, command) in tasks.items() if command]
    lines += ["", "[files]", str(work / "gold.il"), str(work / "gate.il"), str(work / "miter.sv"), ""]
    (work / "proof.sby").write_text("\n".join(lines))
    return list(tasks)


def simulate(args, settings, work):
    script = work / "simulate.ys"
    script.write_text("\n".join([
        "read_rtlil gold.il",
        "read_rtlil gate.il",
        f"read_verilog -formal -sv {args.miter}",
        f"read_verilog -formal -sv {FORMAL / settings['stimulus']}",
        f"prep -flatten -top {Path(settings['stimulus']).stem}",
        "chformal -lower",
        f"sim -clock clk -n {settings['control_depth']} -zinit -assert",
    ]) + "\n")
    start = time.time()
    log(f"simulating {settings['control_depth']} cycles of a payload")
    result = subprocess.run(["yosys", "-q", "-l", "simulate.log", "simulate.ys"], cwd=work,
                            capture_output=True, text=True)
    seconds = int(time.time() - start)
    output = (work / "simulate.log").read_text()
    failure = re.search(r"ERROR: Assertion .*failed", output)
    if result.returncode != 0 and failure:
        # Yosys counts both clock edges as cycles
        steps = re.findall(r"Simulating cycle (\d+)", output)
        cycle = int(steps[-1]) // 2 if steps else "?"
        line = re.search(re.escape(args.miter) + r":(\d+)", failure.group(0)).group(1)
        check = (work / args.miter).read_text().splitlines()[int(line) - 1].strip()
        log(f"mutant {args.number}: FAIL after {seconds} s, in cycle {cycle}: {check}")
        return 1
    if result.returncode != 0:
        log(f"mutant {args.number}: simulation error, see {work / 'simulate.log'}")
        return 3
    log(f"mutant {args.number}: no difference in {settings['control_depth']} cycles, {seconds} s")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("number")
    parser.add_argument("module")
    parser.add_argument("patch", type=Path)
    parser.add_argument("work", type=Path)
    parser.add_argument("rtl", nargs="+", type=Path)
    parser.add_argument("--base", type=Path, action="append", default=[],
                        help="patch applied to both copies before the mutant")
    parser.add_argument("--properties", type=Path)
    parser.add_argument("--stimulus", help="stimulus of tests/formal for a simulated control")
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--task", help="run this task of the proof alone")
    parser.add_argument("--control", action="store_true",
                        help="look for a difference by BMC, for a control patch")
    parser.add_argument("--compare-only", action="store_true",
                        help="simulate the comparisons without the helper properties")
    args = parser.parse_args()
    args.miter = "compare.sv" if args.compare_only else "miter.sv"

    properties = args.properties
    if properties is None and (FORMAL / f"{args.number}.sv").exists():
        properties = FORMAL / f"{args.number}.sv"
    settings, text = read_properties(properties)
    if len(settings["hold"]) % 2:
        fail("the setting hold takes pairs of a data input and its valid")
    if args.stimulus:
        settings["stimulus"] = args.stimulus
    probes = sorted({match.group(2)[1:] for match in REFERENCE.finditer(text)} |
                    {memory + ".clock_on" for memory in settings["memory"]})

    # Copy the RTL twice and mutate one copy
    work = args.work.resolve()
    if work.exists():
        shutil.rmtree(work)
    for copy in ("gold", "gate"):
        (work / copy / "rtl").mkdir(parents=True)
        for path in args.rtl:
            shutil.copy(ROOT / path, work / copy / "rtl" / Path(path).name)

    # Apply the base patches to both copies, then the mutant to the gate copy
    steps = [(base, ("gold", "gate")) for base in args.base] + [(args.patch, ("gate",))]
    for patch, copies in steps:
        for copy in copies:
            result = subprocess.run(["patch", "--batch", "--forward", "-p0", "-d", str(work / copy),
                                     "-i", str(patch.resolve())], capture_output=True, text=True)
            if result.returncode != 0:
                fail(f"{patch} does not apply to the {copy} copy:\n{result.stdout}{result.stderr}")
    for base in args.base:
        log(f"mutant {args.number}: base {base} applied to both copies")
    log(f"mutant {args.number}: {args.patch} applied to the gate copy of {args.module}")

    # Prepare both copies and the miter
    ports = {}
    for copy in ("gold", "gate"):
        rtl = sorted((work / copy / "rtl").glob("*.sv"))
        ports[copy] = prepare_copy(copy, args.module, rtl, work, probes)
    compared = write_miter(work, ports["gold"], ports["gate"], settings, text)
    if args.compare_only:
        write_miter(work, ports["gold"], ports["gate"], settings, "", "compare.sv")
    tasks = write_sby(work, settings, args.timeout, args.control, "invariant_" in text,
                      "count_" in text)
    if args.control:
        log(f"miter written, {compared} compared ports and registers, "
            f"BMC by {settings['control_engine']} to depth {settings['control_depth']}")
    else:
        log(f"miter written, {compared} compared ports and registers, engine {settings['engine']}, "
            f"depth {settings['depth']}, properties {properties}")

    # Simulate a control on the fixed stimulus where its difference lies beyond BMC
    if args.control and settings["control_engine"] == "sim":
        return simulate(args, settings, work)

    # Run the proof
    start = time.time()
    if args.task:
        tasks = [args.task]
    process = subprocess.Popen(["sby", "-f", "proof.sby", *tasks], cwd=work,
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    verdicts = {}
    for line in process.stdout:
        line = line.rstrip()
        (work / "sby.log").open("a").write(line + "\n")
        if re.search(r"summary|DONE|Status|status|failed|Assert|error", line, re.IGNORECASE):
            print(line, flush=True)
        match = re.search(r"\[proof_(\w+)\] DONE \((\w+)", line)
        if match:
            verdicts[match.group(1)] = match.group(2)
    process.wait()
    results = [verdicts.get(task, "ERROR") for task in tasks]
    if all(result == "PASS" for result in results):
        verdict = "PASS"
    elif "FAIL" in results:
        verdict = "FAIL"
    else:
        verdict = next(result for result in results if result != "PASS")
    seconds = int(time.time() - start)
    summary = {"mutant": args.number, "module": args.module, "patch": str(args.patch),
               "base": [str(base) for base in args.base], "control": args.control,
               "engine": settings["control_engine"] if args.control else settings["engine"],
               "depth": settings["control_depth"] if args.control else settings["depth"],
               "tasks": verdicts, "verdict": verdict, "seconds": seconds}
    (work / "proof.json").write_text(json.dumps(summary, indent=2) + "\n")
    log(f"mutant {args.number}: {verdict} after {seconds} s")

    if verdict == "PASS" and args.task:
        log("a single task proves nothing alone")
        return 2
    if verdict == "PASS":
        return 0
    if verdict == "FAIL":
        return 1
    return 2


if __name__ == "__main__":
    # A crash must not pass for a difference, which also exits with 1
    try:
        status = main()
    except Exception as error:
        log(f"error: {error!r}")
        status = 3
    sys.exit(status)
