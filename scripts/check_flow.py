#!/usr/bin/env python3
"""Flow check of Isar-Demod"""

import argparse
import json
import os
import re
import sys
import tomllib

from pending import Pending


class Checker:
    def __init__(self, pending):
        self.pending = pending
        self.passes = 0
        self.failures = 0
        self.open = 0

    def expect(self, condition, key, what, details=()):
        if condition:
            self.passes += 1
            print(f"  pass  {what}")
            return
        reason = self.pending.covers(key) if key else None
        if reason is not None:
            self.open += 1
            print(f"  open  {what} [{key}: {reason}]")
        else:
            self.failures += 1
            print(f"  FAIL  {what}" + (f" [{key}]" if key else ""))
        for line in list(details)[:10]:
            print(f"        {line}")


def read_lines(path):
    """The report's lines, or None where the report is missing."""
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        return [line.rstrip("\n") for line in handle]


def read_figures(lines):
    """Lines of the form 'name value' at the start of a report."""
    figures = {}
    for line in lines:
        words = line.split()
        if len(words) == 2 and not line.startswith(" "):
            figures[words[0]] = words[1]
    return figures


def missing(check, key, path):
    check.expect(False, key, f"{os.path.basename(path)} could not be read")


def asynchronous_inputs(sdc):
    """Ports bounded by set_max_delay with no hold check, as asynchronous inputs are."""
    lines = read_lines(sdc) or []
    text = "\n".join(line for line in lines if not line.lstrip().startswith("#"))
    bounded = set(re.findall(r"set_max_delay\b[^\n]*-from \[get_ports (\w+)\]", text))
    no_hold = set(re.findall(r"set_false_path -hold -from \[get_ports (\w+)\]", text))
    return bounded & no_hold


def unread_inputs(config):
    """Input ports that the sign-off configuration allows to be unread."""
    if not config:
        return []
    with open(config, "rb") as handle:
        settings = tomllib.load(handle)
    files = [settings]
    includes = settings.get("include", [])
    rev = settings.get("vars", {}).get("rev", "base")
    for path in [includes] if isinstance(includes, str) else includes:
        path = path.replace("$rev", rev)
        if not path.endswith(".limits.toml"):
            with open(path, "rb") as handle:
                files.append(tomllib.load(handle))
    names = []
    for entries in files:
        for entry in entries.get("allow", []):
            if entry.get("what") == "unread_input":
                names += entry.get("names", [])
    return names


# SRAM port 1 is unused, and its clock pins are tied low
UNCLOCKED_ALLOWED = re.compile(r"^g_lane\[\d+\]\.u_lane\.u_(buffer|select)\.u_sram\.u_macro/clk1$")


def is_unread(port, names):
    return any(port == name or port.split("[")[0] == name for name in names)


def check_constraints(check, reports, mode, corner, constraints, unread=()):
    path = os.path.join(reports, f"sdc_{mode}_{corner}.txt")
    lines = read_lines(path)
    if lines is None:
        return missing(check, f"flow/sdc/{mode}/{corner}", path)
    messages = [line for line in lines if re.match(r"\s*\[?(warning|error)", line, re.IGNORECASE)]
    check.expect(not messages, f"flow/sdc/{mode}/{corner}",
                 f"{mode} constraints read at {corner} without a warning ({len(messages)} found)", messages)

    path = os.path.join(reports, f"check_setup_{mode}_{corner}.txt")
    lines = read_lines(path)
    if lines is None:
        return missing(check, f"flow/check_setup/{mode}/{corner}", path)
    groups = {}
    current = None
    for line in lines:
        if line.startswith("[INFO"):
            continue
        match = re.match(r"\s*warning:\s*there (?:are|is) (\d+) (.+?)\.?\s*$", line, re.IGNORECASE)
        if match:
            current = re.sub(r"\W+", "_", match.group(2).lower()).strip("_")
            groups[current] = (int(match.group(1)), [])
        elif line.strip() and current:
            groups[current][1].append(line.strip())
        elif line.strip():
            groups.setdefault("other", (0, []))[1].append(line.strip())
    if not groups:
        check.expect(True, None, f"{mode} setup check at {corner} finds no gap")
    asynchronous = asynchronous_inputs(os.path.join(constraints, f"{mode}.sdc"))
    for name, (count, names) in sorted(groups.items()):
        if name == "unclocked_register_latch_pins" and names and all(UNCLOCKED_ALLOWED.match(pin) for pin in names):
            check.expect(True, None, f"{mode} at {corner}: {len(names)} unclocked pins, all of them clocks of the "
                         f"unused SRAM port 1, tied low")
            continue
        if name == "unconstrained_endpoints" and names and all(is_unread(port, unread) for port in names):
            check.expect(True, None, f"{mode} at {corner}: {len(names)} unconstrained endpoints, all of them "
                         f"input ports that the sign-off configuration allows to be unread")
            continue
        if name == "input_ports_missing_set_input_delay" and names and set(names) <= asynchronous:
            check.expect(True, None, f"{mode} at {corner}: {len(names)} asynchronous inputs bounded by "
                         f"set_max_delay instead of an input delay ({', '.join(sorted(names))})")
            continue
        check.expect(False, f"flow/check_setup/{mode}/{corner}/{name}",
                     f"{mode} at {corner}: {count or len(names)} {name.replace('_', ' ')}", names)


def check_slack(check, reports, mode, corner):
    path = os.path.join(reports, f"slack_{mode}_{corner}.txt")
    lines = read_lines(path)
    if lines is None:
        return missing(check, f"flow/slack/{mode}/{corner}", path)
    figures = read_figures(lines)
    # A report of another mode or corner under this name would hide this one
    for name, want in (("mode", mode), ("corner", corner)):
        if figures.get(name) != want:
            check.expect(False, f"flow/slack/{mode}/{corner}",
                         f"{os.path.basename(path)} gives {name} {figures.get(name, 'none')}, not {want}")
            return
    for kind in ("setup", "hold"):
        try:
            slack = float(figures[f"{kind}_ns"])
        except (KeyError, ValueError):
            check.expect(False, f"flow/slack/{mode}/{corner}/{kind}",
                         f"{mode} {kind} slack at {corner} missing from {path}")
            continue
        paths = [line.strip() for line in lines if line.startswith("  ")]
        failing = figures.get(f"failing_{kind}", "?")
        check.expect(slack >= 0.0, f"flow/slack/{mode}/{corner}/{kind}",
                     f"{mode} {kind} slack at {corner} {slack:.3f} ns ({failing} failing endpoints)",
                     paths if slack < 0.0 else ())


def check_layout(check, reports):
    path = os.path.join(reports, "check_placement.txt")
    lines = read_lines(path)
    if lines is None:
        missing(check, "flow/placement", path)
    else:
        figures = read_figures(lines)
        details = []
        findings = os.path.join(reports, "check_placement.json")
        if os.path.exists(findings):
            with open(findings) as handle:
                categories = json.load(handle).get("DPL", {}).get("category", {})
            details = [f"{name}: {len(entry.get('violations', []))}" for name, entry in sorted(categories.items())]
        check.expect(figures.get("result") == "passed", "flow/placement",
                     f"placement of {figures.get('stage', '?')} is legal", details)

    path = os.path.join(reports, "macros.txt")
    lines = read_lines(path)
    if lines is None:
        missing(check, "flow/macros", path)
    else:
        figures = read_figures(lines)
        illegal = int(figures.get("illegal", -1))
        check.expect(illegal == 0, "flow/macros",
                     f"{figures.get('macros', '?')} macros fixed, on grid, inside the core and apart ({illegal} illegal)",
                     lines[2:])

    path = os.path.join(reports, "barred.txt")
    lines = read_lines(path)
    if lines is None:
        missing(check, "flow/barred", path)
    else:
        figures = read_figures(lines)
        barred = int(figures.get("barred", -1))
        check.expect(barred == 0, "flow/barred", f"no barred cell in the layout ({barred} found)", lines[2:12])

    path = os.path.join(reports, "supplies.txt")
    lines = read_lines(path)
    if lines is None:
        missing(check, "flow/supplies", path)
    else:
        figures = read_figures(lines)
        unconnected = int(figures.get("unconnected", -1))
        grid = int(figures.get("grid_faults", -1))
        check.expect(unconnected == 0 and grid == 0, "flow/supplies",
                     f"every supply pin on its net ({unconnected} open), grid whole ({grid} faults)", lines[2:])

    path = os.path.join(reports, "routing.txt")
    lines = read_lines(path)
    if lines is None:
        missing(check, "flow/routing", path)
        return
    figures = read_figures(lines)
    if figures.get("routed") != "yes":
        print("  note  the stage is not routed, so unrouted nets and router violations are not judged")
        return
    unrouted = int(figures.get("unrouted", -1))
    check.expect(unrouted == 0, "flow/routing/unrouted", f"every net routed ({unrouted} not)", lines[3:])
    violations = figures.get("router_violations", "unknown")
    check.expect(violations == "0", "flow/routing/drc", f"router leaves no violation ({violations})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="folder of the flow's reports")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--constraints", default="constraints", help="folder of the mode's SDC files")
    parser.add_argument("--config", help="sign-off configuration, for the inputs allowed to be unread")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    arguments = parser.parse_args()

    pending = Pending(arguments.pending, "flow/")
    check = Checker(pending)
    print(f"reading {arguments.reports}")
    for mode in arguments.modes:
        for corner in arguments.corners:
            print(f"{mode} constraints at {corner}")
            check_constraints(check, arguments.reports, mode, corner, arguments.constraints,
                              unread_inputs(arguments.config))
    print("layout")
    check_layout(check, arguments.reports)
    print("slack")
    for mode in arguments.modes:
        for corner in arguments.corners:
            check_slack(check, arguments.reports, mode, corner)

    for key in pending.stale():
        check.expect(False, None, f"pending row covers nothing that fails and must go [{key}]")
    if check.open:
        print(f"{check.open} open items listed in {arguments.pending}")
    print(f"{check.passes} passed, {check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
