#!/usr/bin/env python3
"""Floorplan and scan check of a placed Isar-Demod DEF."""

import argparse
import collections
import os
import re
import sys

from pending import Pending

SAMPLE_BUFFER = "sky130_sram_2kbyte_1rw1r_32x512_8"
HYPOTHESIS = "sky130_sram_1kbyte_1rw1r_32x256_8"
PIN_EDGES = [
    (r"s_axis_smp_", "south"),
    (r"m_axis_dec_", "north"),
    (r"s_axil_", "north"),
    (r"(clk|axil_clk|rst_n|axil_rst_n|scan_.*)$", "east"),
]
SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}


def read_settings(path):
    """Plain 'set name value' lines of the flow settings, and the defaults of
    'set name [setting VARIABLE default]' lines."""
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+\[setting\s+\w+\s+(\{[^}]*\}|[^\s\]]+)\]\s*$", line)
        if not match:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef_cells(paths):
    """Size and pin directions of each LEF macro, in microns."""
    cells = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"size": (0.0, 0.0), "pins": {}}
            elif name and words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                cells[name]["pins"][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return cells


def statements(lines):
    """Join the lines of a DEF section into statements that end with ';'."""
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "regions": {},
              "blockages": [], "special": collections.defaultdict(list)}
    section = None
    body = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                    design["die"] = numbers[:4]
                elif words[0] == "ROW":
                    design["rows"].append(words)
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "REGIONS", "BLOCKAGES", "SPECIALNETS", "GROUPS"):
                    section = words[0]
                    body = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                parse_section(design, section, body)
                section = None
                continue
            body.append(line)
    return design


def parse_section(design, section, body):
    for statement in statements(body):
        if not statement.startswith("-"):
            continue
        words = statement.split()
        if section == "COMPONENTS":
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            region = re.search(r"\+ REGION (\S+)", statement)
            design["components"][words[1]] = {
                "master": words[2],
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) if place else 0,
                "y": int(place.group(3)) if place else 0,
                "orient": place.group(4) if place else "N",
                "region": region.group(1) if region else None,
            }
        elif section == "PINS":
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            layers = set(re.findall(r"\+ LAYER (\S+)", statement))
            design["pins"][words[1]] = {
                "net": words[4] if len(words) > 4 else words[1],
                "special": "+ SPECIAL" in statement,
                "x": int(place.group(1)) if place else None,
                "y": int(place.group(2)) if place else None,
                "layers": layers,
            }
        elif section == "NETS":
            connections = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
            layers = set(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))
            design["nets"][words[1]] = {"connections": connections, "layers": layers}
        elif section == "SPECIALNETS":
            for layer, width, x1, y1, x2, y2 in re.findall(
                    r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", statement):
                design["special"][words[1]].append((layer, int(width), int(x1), int(y1), x2, y2))
        elif section == "REGIONS":
            numbers = [int(word) for word in re.findall(r"\( (-?\d+) (-?\d+) \)", statement) for word in word]
            boxes = [numbers[index:index + 4] for index in range(0, len(numbers), 4)]
            design["regions"][words[1]] = boxes
        elif section == "BLOCKAGES":
            numbers = [int(word) for word in re.findall(r"-?\d+", statement.split("RECT")[-1])]
            design["blockages"].append({"placement": "PLACEMENT" in statement, "soft": "SOFT" in statement,
                                        "box": numbers[:4]})


class Checker:
    def __init__(self, pending=None):
        self.failures = 0
        self.passes = 0
        self.pending = pending

    def expect(self, condition, what, key=None):
        if condition:
            self.passes += 1
            print(f"  pass  {what}")
            return condition
        reason = self.pending.covers(key) if self.pending and key else None
        if reason is not None:
            print(f"  open  {what} [{key}: {reason}]")
        else:
            self.failures += 1
            print(f"  FAIL  {what}" + (f" [{key}]" if key else ""))
        return condition


def plain(name):
    return name.replace("\\", "")


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--start", help="floorplan DEF whose regions give the starting densities")
    parser.add_argument("--pending", help="open items, such as signoff/pending")
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")
    lefs = [os.path.join(kit, "sky130_fd_sc_hd", "lef", "sky130_fd_sc_hd.lef")]
    lefs += [os.path.join(kit, "sky130_sram_macros", "lef", name + ".lef") for name in (SAMPLE_BUFFER, HYPOTHESIS)]
    print(f"reading {arguments.def_file}")
    cells = read_lef_cells(lefs)
    design = read_def(arguments.def_file)
    pending = Pending(arguments.pending, "floorplan/")
    check = Checker(pending)
    dbu = design.get("dbu", 1000)

    def microns(value):
        return value / dbu

    def bounds(component):
        width, height = cells[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return [component["x"], component["y"], component["x"] + round(width * dbu), component["y"] + round(height * dbu)]

    unknown = sorted({component["master"] for component in design["components"].values()} - set(cells))
    if not check.expect(not unknown, "every master has a LEF view"):
        print(f"        unknown masters: {unknown[:5]}")
        return 1

    # Outline
    print("outline")
    die = design["die"]
    die_width, die_height = microns(die[2] - die[0]), microns(die[3] - die[1])
    aspect = float(settings["aspect"])
    check.expect(abs(die_width / die_height - aspect) < 0.005 * aspect,
                 f"die {die_width:.2f} x {die_height:.2f} um is {aspect:.0f}:1")
    row_boxes = []
    for row in design["rows"]:
        x, y, count, step = int(row[3]), int(row[4]), int(row[7]), int(row[11])
        row_boxes.append([x, y, x + count * step, y + round(float(settings["row_height"]) * dbu)])
    core = [min(box[0] for box in row_boxes), min(box[1] for box in row_boxes),
            max(box[2] for box in row_boxes), max(box[3] for box in row_boxes)]
    margins = [core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]]
    margin = float(settings["core_margin"])
    check.expect(min(margins) >= margin * dbu,
                 f"core at least {margin:.0f} um inside the die (west, south, east, north: "
                 + ", ".join(f"{microns(value):.1f}" for value in margins) + ")")

    # Macros
    print("macros")
    macros = {name: component for name, component in design["components"].items()
              if component["master"] in (SAMPLE_BUFFER, HYPOTHESIS)}
    check.expect(len(macros) == 12, f"{len(macros)} SRAM macros, 12 planned")
    pitch, offset, tolerance = (float(settings[key]) for key in ("gcell_pitch", "macro_top_offset", "flush_tolerance"))
    rows = collections.defaultdict(list)
    for name, component in sorted(macros.items()):
        lane_match = re.search(r"g_lane\[(\d+)\]", plain(name))
        lane = int(lane_match.group(1)) if lane_match else -1
        buffer = component["master"] == SAMPLE_BUFFER
        row = "south" if (lane % 2 == 0) == buffer else "north"
        box = bounds(component)
        rows[row].append((box[0], lane, box))
        orient = "FS" if row == "south" else "N"
        check.expect(component["orient"] == orient and component["status"] in ("FIXED", "FIRM"),
                     f"lane {lane} {'sample buffer' if buffer else 'hypothesis SRAM'} in the {row} row, "
                     f"{component['orient']} {component['status']} (port 0 toward the band needs {orient})")
        edge_gap = box[1] - core[1] if row == "south" else core[3] - box[3]
        check.expect(0 <= edge_gap < pitch * dbu, f"lane {lane} {row} macro {microns(edge_gap):.2f} um from the core edge")
        # The band edge of each SRAM: the south row's top edge 0.8 to 1.6 um
        # above a gcell line, the north row's bottom edge 0.8 um below one
        if row == "south":
            gap = round((microns(box[3]) - offset) % pitch, 3) % pitch
            check.expect(gap <= tolerance + 1e-6, f"lane {lane} top edge {offset + gap:.2f} um above a gcell line")
        else:
            gap = round((microns(box[1]) + offset) % pitch, 3) % pitch
            gap = min(gap, pitch - gap)
            check.expect(gap <= 0.01, f"lane {lane} bottom edge {offset:.2f} um below a gcell line (off by {gap:.2f} um)")
    channel_floor = float(settings["min_channel"])
    for row, entries in sorted(rows.items()):
        entries.sort()
        lanes = [lane for _, lane, _ in entries]
        check.expect(lanes == sorted(lanes), f"{row} row holds lanes {lanes} from west to east")
        edges = [core[0]] + [value for _, _, box in entries for value in (box[0], box[2])] + [core[2]]
        gaps = [microns(edges[index + 1] - edges[index]) for index in range(0, len(edges), 2)]
        check.expect(min(gaps) >= channel_floor,
                     f"{row} channels of at least {channel_floor:.0f} um: " + ", ".join(f"{gap:.0f}" for gap in gaps))

    # Halos and keep-outs
    print("halos and keep-outs")
    halo = round(float(settings["macro_halo"]) * dbu)
    keep_outs = [[box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo]
                 for entries in rows.values() for _, _, box in entries]
    intruders = [name for name, component in design["components"].items()
                 if name not in macros and component["status"] != "UNPLACED"
                 and any(overlap(bounds(component), keep_out) for keep_out in keep_outs)]
    check.expect(not intruders, f"no cell within the {microns(halo):.0f} um halo of a macro ({len(intruders)} found)")
    crossing = [box for box in row_boxes if any(overlap(box, keep_out) for keep_out in keep_outs)]
    check.expect(not crossing, f"no row runs into a macro halo ({len(crossing)} found)")
    mouths = [blockage for blockage in design["blockages"] if blockage["placement"] and blockage["soft"]]
    channel_count = sum(len(entries) + 1 for entries in rows.values())
    check.expect(len(mouths) >= channel_count, f"{len(mouths)} soft blockages for {channel_count} channel mouths")

    # Regions
    print("regions")

    def densities(components, regions):
        used = collections.defaultdict(float)
        for component in components.values():
            if component["region"]:
                master = component["master"]
                twin = re.sub(r"^sky130_fd_sc_hd__(df[a-z]+_\d+)$", r"sky130_fd_sc_hd__s\1", master)
                width, height = cells[twin if twin in cells else master]["size"]
                used[component["region"]] += width * height
        return {region: used[region] / sum(microns(box[2] - box[0]) * microns(box[3] - box[1]) for box in boxes)
                for region, boxes in regions.items()}

    expected = {"band", "control", "demux", "reset"} | {f"{kind}_{lane}" for kind in ("select", "fifo")
                                                        for lane in range(len(macros) // 2)}
    check.expect(expected <= set(design["regions"]), f"regions {sorted(expected - set(design['regions'])) or 'all'} present")
    # Hold each lane's selection, phase array and write FIFO to its region by
    # instance path, so that a unit renamed in the RTL is seen here.
    lane_units = ((r"u_select\.", "select"), (r"u_search\.u_history\.", "select"), (r"u_buffer\.u_fifo\.", "fifo"))
    for pattern, kind in lane_units:
        members = collections.defaultdict(int)
        strays = []
        for name, component in design["components"].items():
            match = re.match(r"g_lane\[(\d+)\]\.u_lane\." + pattern, plain(name))
            if match and name not in macros and "__conb_" not in component["master"]:
                members[match.group(1)] += 1
                if component["region"] != f"{kind}_{match.group(1)}":
                    strays.append(plain(name))
        label = pattern.replace("\\", "").rstrip(".")
        check.expect(len(members) == len(macros) // 2 and not strays,
                     f"{label} cells of {len(members)} lanes all in their {kind} region ({len(strays)} outside it)")
        for name in strays[:10]:
            print(f"        {name}")
    if arguments.start:
        start = read_def(arguments.start)
        limit = float(settings["region_density_limit"])
        for region, density in sorted(densities(start["components"], start["regions"]).items()):
            check.expect(density <= limit, f"region {region} starts at {density:.3f} density (limit {limit:.2f})")
    limit = float(settings["region_placed_limit"])
    for region, density in sorted(densities(design["components"], design["regions"]).items()):
        check.expect(density <= limit, f"region {region} placed at {density:.3f} density (limit {limit:.2f})")
    for region, boxes in sorted(design["regions"].items()):
        outside = [name for name, component in design["components"].items() if component["region"] == region
                   and component["status"] == "PLACED"
                   and not any(box[0] <= component["x"] < box[2] and box[1] <= component["y"] < box[3] for box in boxes)]
        check.expect(not outside, f"region {region} holds all its cells ({len(outside)} outside)")

    # Pins
    print("pins")
    for name, pin in sorted(design["pins"].items()):
        if pin["special"]:
            continue
        side = None
        if pin["x"] is not None:
            distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                         "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
            side = min(distances, key=distances.get)
        wanted = next((edge for pattern, edge in PIN_EDGES if re.match(pattern, plain(name))), None)
        if not check.expect(side == wanted, f"pin {plain(name)} on the {side} edge"):
            continue
    signal_pins = [pin for pin in design["pins"].values() if not pin["special"]]
    check.expect(all(pin["layers"] <= SIGNAL_LAYERS for pin in signal_pins), "signal pins on met1 to met4")
    supply_pins = {name: pin for name, pin in design["pins"].items() if pin["special"]}
    check.expect(set(supply_pins) == {"VPWR", "VGND"} and all(pin["layers"] == {"met5"} for pin in supply_pins.values()),
                 "VPWR and VGND pins on met5 alone")

    # Routing layers
    print("routing layers")
    check.expect(settings.get("routing_layers") == "met1-met4", f"flow routes signals on {settings.get('routing_layers')}")
    high = [name for name, net in design["nets"].items() if net["layers"] - SIGNAL_LAYERS]
    check.expect(not high, f"no signal wire above met4 ({len(high)} nets)")
    step, first, width = (float(settings[key]) for key in ("strap5_step", "strap5_first", "strap5_width"))
    straps = sorted((int(y1), net) for net, shapes in design["special"].items()
                    for layer, _, _, y1, _, _ in shapes if layer == "met5")
    wanted = []
    y = first
    while y + width / 2 <= microns(die[3]):
        wanted.append((round(y * dbu), "VPWR" if len(wanted) % 2 == 0 else "VGND"))
        y += step
    check.expect(straps == wanted, f"{len(straps)} met5 straps every {step:.0f} um from {first} um, VPWR first "
                 f"({len(wanted)} planned)")
    full = all(int(x1) <= die[0] and x2 != "*" and int(x2) >= die[2]
               for shapes in design["special"].values() for layer, _, x1, _, x2, _ in shapes if layer == "met5")
    check.expect(full, "met5 straps reach the east and west die edges")

    # Scan chains
    print("scan chains")
    driver = {}
    readers = collections.defaultdict(list)
    for net_name, net in design["nets"].items():
        for instance, pin in net["connections"]:
            if instance == "PIN":
                continue
            direction = cells[design["components"][instance]["master"]]["pins"].get(pin, "INPUT")
            if direction == "OUTPUT":
                driver[net_name] = (instance, pin)
            else:
                readers[net_name].append((instance, pin))
    net_of = {}
    for net_name, net in design["nets"].items():
        for instance, pin in net["connections"]:
            net_of[(instance, pin)] = net_name
    port_net = {plain(name): pin["net"] for name, pin in design["pins"].items()}

    def clock_port(net_name, depth=0):
        for name, pin in design["pins"].items():
            if pin["net"] == net_name and not pin["special"]:
                return plain(name)
        if net_name not in driver or depth > 40:
            return None
        instance, _ = driver[net_name]
        for pin in ("CLK", "A"):
            if (instance, pin) in net_of:
                return clock_port(net_of[(instance, pin)], depth + 1)
        return None

    asynchronous = set(settings.get("asynchronous_ports", "").split())

    def first_stage(instance):
        """A flop that loads a constant or an asynchronous pin, through buffers at most."""
        net_name = net_of.get((instance, "D"))
        for _ in range(20):
            for name, pin in design["pins"].items():
                if pin["net"] == net_name and not pin["special"]:
                    return plain(name) in asynchronous
            source = driver.get(net_name)
            if source is None:
                return False
            master = design["components"][source[0]]["master"]
            if "__conb_" in master:
                return True
            if not re.search(r"__(buf|clkbuf|inv|clkinv|dlygate)", master) or (source[0], "A") not in net_of:
                return False
            net_name = net_of[(source[0], "A")]
        return False

    flops = {name for name, component in design["components"].items()
             if component["master"].startswith("sky130_fd_sc_hd__sdf")}

    def output_of(instance):
        """The output net of a buffer or an inverter, else None."""
        master = design["components"][instance]["master"]
        if re.search(r"__(buf|clkbuf|dlygate|dlymetal)", master):
            return net_of.get((instance, "X"))
        if re.search(r"__(inv|clkinv)_", master):
            return net_of.get((instance, "Y"))
        return None

    def downstream(net_name, depth=0):
        """Scan inputs and nets that a net reaches through buffers and inverters."""
        found = [instance for instance, pin in readers.get(net_name, []) if pin == "SCD" and instance in flops]
        nets = [net_name]
        if depth < 40:
            for instance, pin in readers.get(net_name, []):
                following = output_of(instance) if pin == "A" else None
                if following is not None:
                    more, more_nets = downstream(following, depth + 1)
                    found += more
                    nets += more_nets
        return found, nets

    chained = set()
    lengths = []
    chain_count = int(settings["scan_chains"])
    chain_limit = int(settings["scan_chain_limit"])
    for chain in range(chain_count):
        net_name = port_net.get(f"scan_in[{chain}]")
        order = []
        reaches = False
        while net_name is not None:
            following, nets = downstream(net_name)
            if order and port_net.get(f"scan_out[{chain}]") in nets:
                reaches = True
            following = [instance for instance in following if instance not in chained]
            if len(following) != 1:
                break
            order.append(following[0])
            chained.add(following[0])
            net_name = net_of.get((following[0], "Q"))
        domain = "axil_clk" if chain == int(settings["control_chain"]) else "clk"
        clocks = collections.Counter(clock_port(net_of.get((instance, "CLK"))) for instance in order)
        lengths.append(len(order))
        check.expect(bool(order) and reaches and set(clocks) == {domain} and not first_stage(order[-1]),
                     f"chain {chain}: {len(order)} flops from scan_in to scan_out, clocks {dict(clocks)}"
                     + (", ends on a synchronizer's first stage" if order and first_stage(order[-1]) else ""))
    check.expect(chained == flops, f"{len(chained)} of {len(flops)} scan flops in the {chain_count} chains")
    core = [length for chain, length in enumerate(lengths) if chain != int(settings["control_chain"])]
    if core:
        check.expect(max(core) - min(core) < len(core), f"core chains balanced, {min(core)} to {max(core)} flops")
    check.expect(max(lengths, default=0) <= chain_limit,
                 f"longest chain {max(lengths, default=0)} flops, target {chain_limit}", "floorplan/scan_chain_length")

    for key in pending.stale():
        check.expect(False, f"pending row covers nothing that fails and must go [{key}]")

    print(f"{check.passes} passed, {check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
