#!/usr/bin/env python3
"""Floorplan and scan check of a placed Isar-Demod DEF."""

import argparse
import collections
import os
import re
import sys
import tomllib
import traceback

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
UTILIZATION_TOLERANCE = 0.025
CLOCK_PIN_TOLERANCE = 1.0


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


def read_views():
    """The kit's standard cells and the two SRAMs."""
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")
    lefs = [os.path.join(kit, "sky130_fd_sc_hd", "lef", "sky130_fd_sc_hd.lef")]
    lefs += [os.path.join(kit, "sky130_sram_macros", "lef", name + ".lef") for name in (SAMPLE_BUFFER, HYPOTHESIS)]
    return read_lef_cells(lefs)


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
                x1, y1 = int(x1), int(y1)
                x2 = x1 if x2 == "*" else int(x2)
                y2 = y1 if y2 == "*" else int(y2)
                design["special"][words[1]].append((layer, int(width), x1, y1, x2, y2))
        elif section == "REGIONS":
            numbers = [int(word) for word in re.findall(r"\( (-?\d+) (-?\d+) \)", statement) for word in word]
            boxes = [numbers[index:index + 4] for index in range(0, len(numbers), 4)]
            design["regions"][words[1]] = boxes
        elif section == "BLOCKAGES":
            numbers = [int(word) for word in re.findall(r"-?\d+", statement.split("RECT")[-1])]
            design["blockages"].append({"placement": "PLACEMENT" in statement, "soft": "SOFT" in statement,
                                        "box": numbers[:4]})


def read_sources(path):
    """Supply feed points of the sign-off configuration, as (net, layer, x, y) in microns."""
    with open(path, "rb") as handle:
        power = tomllib.load(handle).get("power", {})
    return [(net, layer, float(x), float(y)) for net, points in sorted(power.get("sources", {}).items())
            for layer, x, y in points]


class Checker:
    def __init__(self, pending=None):
        self.failures = 0
        self.passes = 0
        self.pending = pending

    def expect(self, condition, what, key):
        if condition:
            self.passes += 1
            print(f"  pass  {what}")
            return condition
        reason = self.pending.covers(key) if self.pending else None
        if reason is not None:
            print(f"  open  {what} [{key}: {reason}]")
        else:
            self.failures += 1
            print(f"  FAIL  {what} [{key}]")
        return condition


def plain(name):
    return name.replace("\\", "")


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def area(box):
    return max(0, box[2] - box[0]) * max(0, box[3] - box[1])


def clip(box, limit):
    return [max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3])]


class Connections:
    """Drivers and readers of the DEF's nets, and the scan chains along them."""

    def __init__(self, design, cells):
        self.design = design
        self.driver = {}
        self.readers = collections.defaultdict(list)
        self.net_of = {}
        for net_name, net in design["nets"].items():
            for instance, pin in net["connections"]:
                self.net_of[(instance, pin)] = net_name
                if instance == "PIN":
                    continue
                direction = cells[design["components"][instance]["master"]]["pins"].get(pin, "INPUT")
                if direction == "OUTPUT":
                    self.driver[net_name] = (instance, pin)
                else:
                    self.readers[net_name].append((instance, pin))
        self.port_of = {}
        for name, pin in design["pins"].items():
            if not pin["special"]:
                self.port_of.setdefault(pin["net"], plain(name))
        self.port_net = {plain(name): pin["net"] for name, pin in design["pins"].items()}
        self.flops = {name for name, component in design["components"].items()
                      if component["master"].startswith("sky130_fd_sc_hd__sdf")}

    def master(self, instance):
        return self.design["components"][instance]["master"]

    def clock_port(self, net_name, depth=0):
        """The port that clocks a net, through buffers and clock gates."""
        if net_name in self.port_of:
            return self.port_of[net_name]
        if net_name not in self.driver or depth > 40:
            return None
        instance, _ = self.driver[net_name]
        for pin in ("CLK", "A"):
            if (instance, pin) in self.net_of:
                return self.clock_port(self.net_of[(instance, pin)], depth + 1)
        return None

    def first_stage(self, instance, asynchronous):
        """A flop that loads a constant or an asynchronous pin, through buffers at most."""
        net_name = self.net_of.get((instance, "D"))
        for _ in range(20):
            if net_name in self.port_of:
                return self.port_of[net_name] in asynchronous
            source = self.driver.get(net_name)
            if source is None:
                return False
            master = self.master(source[0])
            if "__conb_" in master:
                return True
            if not re.search(r"__(buf|clkbuf|inv|clkinv|dlygate)", master) or (source[0], "A") not in self.net_of:
                return False
            net_name = self.net_of[(source[0], "A")]
        return False

    def output_of(self, instance):
        """The output net of a buffer or an inverter, else None."""
        master = self.master(instance)
        if re.search(r"__(buf|clkbuf|dlygate|dlymetal)", master):
            return self.net_of.get((instance, "X"))
        if re.search(r"__(inv|clkinv)_", master):
            return self.net_of.get((instance, "Y"))
        return None

    def downstream(self, net_name, depth=0):
        """Scan inputs and nets that a net reaches through buffers and inverters."""
        found = [instance for instance, pin in self.readers.get(net_name, []) if pin == "SCD" and instance in self.flops]
        nets = [net_name]
        if depth < 40:
            for instance, pin in self.readers.get(net_name, []):
                following = self.output_of(instance) if pin == "A" else None
                if following is not None:
                    more, more_nets = self.downstream(following, depth + 1)
                    found += more
                    nets += more_nets
        return found, nets

    def chains(self, count):
        """Flops of each chain from its scan_in, and whether the chain reaches its scan_out."""
        chained = set()
        result = []
        for chain in range(count):
            net_name = self.port_net.get(f"scan_in[{chain}]")
            order = []
            reaches = False
            while net_name is not None:
                following, nets = self.downstream(net_name)
                if order and self.port_net.get(f"scan_out[{chain}]") in nets:
                    reaches = True
                following = [instance for instance in following if instance not in chained]
                if len(following) != 1:
                    break
                order.append(following[0])
                chained.add(following[0])
                net_name = self.net_of.get((following[0], "Q"))
            result.append((order, reaches))
        return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--start", required=True, help="floorplan DEF whose regions give the starting densities")
    parser.add_argument("--config", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off configuration that holds the supply feed points")
    parser.add_argument("--pending", help="open items, such as signoff/pending")
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    print(f"reading {arguments.def_file}")
    cells = read_views()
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

    def scan_size(master):
        twin = re.sub(r"^sky130_fd_sc_hd__(df[a-z]+_\d+)$", r"sky130_fd_sc_hd__s\1", master)
        width, height = cells[twin if twin in cells else master]["size"]
        return width * height

    unknown = sorted({component["master"] for component in design["components"].values()} - set(cells))
    if not check.expect(not unknown, "every master has a LEF view", "floorplan/views"):
        print(f"        unknown masters: {unknown[:5]}")
        return 1

    # Outline
    print("outline")
    die = design["die"]
    die_width, die_height = microns(die[2] - die[0]), microns(die[3] - die[1])
    aspect = float(settings["aspect"])
    check.expect(abs(die_width / die_height - aspect) < 0.005 * aspect,
                 f"die {die_width:.2f} x {die_height:.2f} um is {aspect:.0f}:1", "floorplan/die_aspect")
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
                 + ", ".join(f"{microns(value):.1f}" for value in margins) + ")", "floorplan/core_margin")

    # Macros
    print("macros")
    macros = {name: component for name, component in design["components"].items()
              if component["master"] in (SAMPLE_BUFFER, HYPOTHESIS)}
    check.expect(len(macros) == 12, f"{len(macros)} SRAM macros, 12 planned", "floorplan/macro_count")
    pitch, offset, tolerance = (float(settings[key]) for key in ("gcell_pitch", "macro_top_offset", "flush_tolerance"))
    rows = collections.defaultdict(list)
    for name, component in sorted(macros.items()):
        lane_match = re.search(r"g_lane\[(\d+)\]", plain(name))
        lane = int(lane_match.group(1)) if lane_match else -1
        buffer = component["master"] == SAMPLE_BUFFER
        row = "south" if (lane % 2 == 0) == buffer else "north"
        box = bounds(component)
        rows[row].append((box[0], lane, box, component["master"]))
        orient = "FS" if row == "south" else "N"
        check.expect(component["orient"] == orient and component["status"] in ("FIXED", "FIRM"),
                     f"lane {lane} {'sample buffer' if buffer else 'hypothesis SRAM'} in the {row} row, "
                     f"{component['orient']} {component['status']} (port 0 toward the band needs {orient})",
                     "floorplan/macro_orientation")
        edge_gap = box[1] - core[1] if row == "south" else core[3] - box[3]
        check.expect(0 <= edge_gap < pitch * dbu, f"lane {lane} {row} macro {microns(edge_gap):.2f} um from the core edge",
                     "floorplan/macro_core_edge")
        # The band edge of each SRAM: the south row's top edge 0.8 to 1.6 um
        # above a gcell line, the north row's bottom edge 0.8 um below one
        if row == "south":
            gap = round((microns(box[3]) - offset) % pitch, 3) % pitch
            check.expect(gap <= tolerance + 1e-6, f"lane {lane} top edge {offset + gap:.2f} um above a gcell line",
                         "floorplan/south_gcell")
        else:
            gap = round((microns(box[1]) + offset) % pitch, 3) % pitch
            gap = min(gap, pitch - gap)
            check.expect(gap <= 0.01, f"lane {lane} bottom edge {offset:.2f} um below a gcell line (off by {gap:.2f} um)",
                         "floorplan/north_gcell")
    channel_floor = float(settings["min_channel"])
    for row, entries in sorted(rows.items()):
        entries.sort()
        lanes = [entry[1] for entry in entries]
        check.expect(lanes == sorted(lanes), f"{row} row holds lanes {lanes} from west to east", "floorplan/lane_order")
        edges = [core[0]] + [value for entry in entries for value in (entry[2][0], entry[2][2])] + [core[2]]
        gaps = [microns(edges[index + 1] - edges[index]) for index in range(0, len(edges), 2)]
        check.expect(min(gaps) >= channel_floor,
                     f"{row} channels of at least {channel_floor:.0f} um: " + ", ".join(f"{gap:.0f}" for gap in gaps),
                     "floorplan/channel_width")

    # Work out the channels
    # A channel runs between the halos of two macros of a row, or from a
    # halo to the core edge. Its mouth opens onto the band and reaches the
    # mouth depth past the band edge of the macro farther from the band.
    halo = round(float(settings["macro_halo"]) * dbu)
    depth = round(float(settings["mouth_depth"]) * dbu)
    south_tops = [entry[2][3] for entry in rows.get("south", [])]
    north_bottoms = [entry[2][1] for entry in rows.get("north", [])]
    band_bottom = max(south_tops) + halo if south_tops else None
    band_top = min(north_bottoms) - halo if north_bottoms else None
    channels = []
    for row in ("south", "north"):
        entries = rows.get(row, [])
        for index in range(len(entries) + 1):
            west = entries[index - 1] if index > 0 else None
            east = entries[index] if index < len(entries) else None
            left = west[2][2] + halo if west else core[0]
            right = east[2][0] - halo if east else core[2]
            edges = [entry[2][3] if row == "south" else entry[2][1] for entry in (west, east) if entry]
            if not edges:
                continue
            if row == "south":
                mouth = [left, min(edges) - depth, right, max(edges)]
                body = [left, core[1], right, min(edges) - depth]
            else:
                mouth = [left, min(edges), right, max(edges) + depth]
                body = [left, max(edges) + depth, right, core[3]]
            # The bodies that carry only SRAM pins are kept sparse: those west
            # of a sample buffer, but for the north centre one, and the east ends
            sparse = (east is None or east[3] == SAMPLE_BUFFER) and not (row == "north" and index == len(entries) // 2)
            channels.append({"row": row, "index": index, "centre": index == len(entries) // 2,
                             "mouth": mouth, "body": body, "sparse": sparse})

    # Utilization
    # The cells of the placed design, taps left out as in the outline's own
    # count, against the rows left once the macros, their halos, the channel
    # mouths and the unused share of the sparse bodies are taken out.
    # Repair and the spare cells add about two points to the netlist's
    # cells, and the netlist may shrink below the area that froze the
    # outline, so 2.5 points either side of the target are accepted.
    print("utilization")
    target = float(settings["utilization"])
    spare_density = float(settings["spare_channel_density"]) / 100
    macro_area = sum(area(entry[2]) for entries in rows.values() for entry in entries)
    halo_area = sum(area(clip([box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo], core)) - area(clip(box, core))
                    for entries in rows.values() for _, _, box, _ in entries)
    mouth_area = sum(area(channel["mouth"]) for channel in channels)
    sparse_area = sum(area(channel["body"]) for channel in channels if channel["sparse"])
    row_area = area(core) - macro_area - halo_area - mouth_area - (1 - spare_density) * sparse_area
    cell_area = sum(scan_size(component["master"]) for name, component in design["components"].items()
                    if name not in macros and not component["master"].startswith("sky130_fd_sc_hd__tap"))
    utilization = cell_area / (row_area / dbu ** 2) if row_area > 0 else float("inf")
    print(f"        core {area(core) / dbu ** 2:.0f} um2, macros {macro_area / dbu ** 2:.0f}, halos {halo_area / dbu ** 2:.0f}, "
          f"mouths {mouth_area / dbu ** 2:.0f}, sparse bodies {sparse_area / dbu ** 2:.0f}")
    check.expect(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"cells of {cell_area:.0f} um2 fill {utilization:.1%} of the {row_area / dbu ** 2:.0f} um2 of rows left "
                 f"(target {target:.0%} within {UTILIZATION_TOLERANCE * 100:.1f} points)", "floorplan/utilization")

    # Halos and keep-outs
    print("halos and keep-outs")
    keep_outs = [[box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo]
                 for entries in rows.values() for _, _, box, _ in entries]
    intruders = [name for name, component in design["components"].items()
                 if name not in macros and component["status"] != "UNPLACED"
                 and any(overlap(bounds(component), keep_out) for keep_out in keep_outs)]
    check.expect(not intruders, f"no cell within the {microns(halo):.0f} um halo of a macro ({len(intruders)} found)",
                 "floorplan/halo_cells")
    for name in intruders[:10]:
        print(f"        {plain(name)}")
    crossing = [box for box in row_boxes if any(overlap(box, keep_out) for keep_out in keep_outs)]
    check.expect(not crossing, f"no row runs into a macro halo ({len(crossing)} found)", "floorplan/halo_rows")
    mouths = [blockage["box"] for blockage in design["blockages"] if blockage["placement"] and blockage["soft"]]
    channel_count = sum(len(entries) + 1 for entries in rows.values())
    check.expect(len(mouths) >= channel_count, f"{len(mouths)} soft blockages for {channel_count} channel mouths",
                 "floorplan/mouth_count")
    # Match each mouth to 0.01 um, but let its band side stop anywhere from
    # the nearer macro's edge to the band, since it only has to close the
    # opening.
    slack = round(0.01 * dbu)
    open_mouths = []
    for channel in channels:
        x1, y1, x2, y2 = channel["mouth"]
        if channel["row"] == "south":
            wanted = [(0, x1, x1), (1, y1, y1), (2, x2, x2), (3, y2, band_bottom)]
        else:
            wanted = [(0, x1, x1), (1, band_top, y1), (2, x2, x2), (3, y2, y2)]
        if not any(all(low - slack <= box[side] <= high + slack for side, low, high in wanted) for box in mouths):
            open_mouths.append(f"{channel['row']} {channel['index']} ({microns(x1):.2f}-{microns(x2):.2f} um)")
    check.expect(channels and not open_mouths,
                 f"every channel mouth under a soft blockage {microns(depth):.0f} um deep across the channel "
                 f"({len(open_mouths)} of {len(channels)} not)", "floorplan/mouth_place")
    for name in open_mouths:
        print(f"        {name}")

    # Regions
    print("regions")

    def densities(components, regions):
        used = collections.defaultdict(float)
        for component in components.values():
            if component["region"]:
                used[component["region"]] += scan_size(component["master"])
        return {region: used[region] / sum(microns(box[2] - box[0]) * microns(box[3] - box[1]) for box in boxes)
                for region, boxes in regions.items()}

    expected = {"band", "control", "demux", "reset"} | {f"{kind}_{lane}" for kind in ("select", "fifo")
                                                        for lane in range(len(macros) // 2)}
    check.expect(expected <= set(design["regions"]), f"regions {sorted(expected - set(design['regions'])) or 'all'} present",
                 "floorplan/regions")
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
                     f"{label} cells of {len(members)} lanes all in their {kind} region ({len(strays)} outside it)",
                     "floorplan/lane_units")
        for name in strays[:10]:
            print(f"        {name}")
    start = read_def(arguments.start)
    limit = float(settings["region_density_limit"])
    for region, density in sorted(densities(start["components"], start["regions"]).items()):
        check.expect(density <= limit, f"region {region} starts at {density:.3f} density (limit {limit:.2f})",
                     "floorplan/start_density")
    limit = float(settings["region_placed_limit"])
    for region, density in sorted(densities(design["components"], design["regions"]).items()):
        check.expect(density <= limit, f"region {region} placed at {density:.3f} density (limit {limit:.2f})",
                     "floorplan/placed_density")
    for region, boxes in sorted(design["regions"].items()):
        outside = [name for name, component in design["components"].items() if component["region"] == region
                   and component["status"] == "PLACED"
                   and not any(box[0] <= component["x"] < box[2] and box[1] <= component["y"] < box[3] for box in boxes)]
        check.expect(not outside, f"region {region} holds all its cells ({len(outside)} outside)", "floorplan/region_bounds")
        for name in outside[:10]:
            print(f"        {plain(name)}")

    # Pins
    print("pins")
    pin_layers = {"north": set(settings["pin_layers_vertical"].split()), "south": set(settings["pin_layers_vertical"].split()),
                  "east": set(settings["pin_layers_horizontal"].split())}
    centre = {channel["row"]: channel["mouth"] for channel in channels if channel["centre"]}
    pin_margin = round(float(settings["pin_edge_margin"]) * dbu)
    middle = (band_bottom + band_top) // 2 if band_bottom is not None and band_top is not None else None
    span = round(float(settings["east_pin_span"]) * dbu)
    wrong_layer = collections.defaultdict(list)
    off_place = collections.defaultdict(list)
    for name, pin in sorted(design["pins"].items()):
        if pin["special"]:
            continue
        side = None
        if pin["x"] is not None:
            distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                         "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
            side = min(distances, key=distances.get)
        wanted = next((edge for pattern, edge in PIN_EDGES if re.match(pattern, plain(name))), None)
        check.expect(side == wanted, f"pin {plain(name)} on the {side} edge", "floorplan/pin_edge")
        if wanted is None:
            continue
        if not pin["layers"] or not pin["layers"] <= pin_layers[wanted]:
            wrong_layer[wanted].append(f"{plain(name)} on {' '.join(sorted(pin['layers'])) or 'no layer'}")
        if pin["x"] is None:
            off_place[wanted].append(f"{plain(name)} unplaced")
        elif wanted == "east":
            if middle is None or abs(pin["y"] - middle) > span // 2:
                off_place[wanted].append(f"{plain(name)} at y {microns(pin['y']):.2f} um")
        elif wanted not in centre or not centre[wanted][0] + pin_margin <= pin["x"] <= centre[wanted][2] - pin_margin:
            off_place[wanted].append(f"{plain(name)} at x {microns(pin['x']):.2f} um")
    for edge in ("south", "north", "east"):
        check.expect(not wrong_layer[edge], f"{edge} pins on {' or '.join(sorted(pin_layers[edge]))} "
                     f"({len(wrong_layer[edge])} not)", "floorplan/pin_layer")
        for line in wrong_layer[edge][:10]:
            print(f"        {line}")
    for edge in ("south", "north"):
        place = (f"{microns(centre[edge][0] + pin_margin):.2f} to {microns(centre[edge][2] - pin_margin):.2f} um"
                 if edge in centre else "no channel")
        check.expect(not off_place[edge], f"{edge} pins in the {edge} centre channel, {place} "
                     f"({len(off_place[edge])} outside)", "floorplan/pin_channel")
        for line in off_place[edge][:10]:
            print(f"        {line}")
    place = (f"{microns(middle - span // 2):.2f} to {microns(middle + span // 2):.2f} um" if middle is not None
             else "no band")
    check.expect(not off_place["east"], f"east pins within {microns(span):.0f} um round the middle of the band, {place} "
                 f"({len(off_place['east'])} outside)", "floorplan/east_span")
    for line in off_place["east"][:10]:
        print(f"        {line}")
    clock = design["pins"].get("clk", {})
    clock_offset = abs(clock["y"] - middle) if middle is not None and clock.get("y") is not None else None
    check.expect(clock_offset is not None and clock_offset <= CLOCK_PIN_TOLERANCE * dbu,
                 f"clk within {CLOCK_PIN_TOLERANCE:.0f} um of the middle of the band"
                 + (f" (off by {microns(clock_offset):.2f} um)" if clock_offset is not None else ""), "floorplan/clock_pin")
    signal_pins = [pin for pin in design["pins"].values() if not pin["special"]]
    check.expect(all(pin["layers"] <= SIGNAL_LAYERS for pin in signal_pins), "signal pins on met1 to met4",
                 "floorplan/signal_pin_layers")
    supply_pins = {name: pin for name, pin in design["pins"].items() if pin["special"]}
    check.expect(set(supply_pins) == {"VPWR", "VGND"} and all(pin["layers"] == {"met5"} for pin in supply_pins.values()),
                 "VPWR and VGND pins on met5 alone", "floorplan/supply_pins")

    # Routing layers
    print("routing layers")
    check.expect(settings.get("routing_layers") == "met1-met4", f"flow routes signals on {settings.get('routing_layers')}",
                 "floorplan/routing_setting")
    high = [name for name, net in design["nets"].items() if net["layers"] - SIGNAL_LAYERS]
    check.expect(not high, f"no signal wire above met4 ({len(high)} nets)", "floorplan/signal_wires")

    # Power grid
    print("power grid")
    step, first, width = (float(settings[key]) for key in ("strap5_step", "strap5_first", "strap5_width"))
    straps = [(net, shape) for net, shapes in sorted(design["special"].items()) for shape in shapes if shape[0] == "met5"]
    wanted = []
    y = first
    while y + width / 2 <= microns(die[3]):
        wanted.append((round(y * dbu), "VPWR" if len(wanted) % 2 == 0 else "VGND"))
        y += step
    check.expect(sorted((shape[3], net) for net, shape in straps) == wanted,
                 f"{len(straps)} met5 straps every {step:.0f} um from {first} um, VPWR first ({len(wanted)} planned)",
                 "floorplan/met5_straps")
    full = all(min(shape[2], shape[4]) <= die[0] and max(shape[2], shape[4]) >= die[2] for _, shape in straps)
    check.expect(full, "met5 straps reach the east and west die edges", "floorplan/strap_ends")

    # Feed points of the IR analysis
    # A feed point must lie on a met5 strap of its own net, within one
    # strap width of the strap's end, and every strap end needs one.
    sources = read_sources(arguments.signoff)

    def feeds(source, net, shape, end):
        source_net, layer, x, y = source
        _, strap_width, x1, y1, x2, y2 = shape
        x, y = x * dbu, y * dbu
        return (source_net == net and layer == shape[0] and y1 == y2 and abs(y - y1) <= strap_width / 2
                and min(x1, x2) <= x <= max(x1, x2) and abs(x - end) <= strap_width)

    loose = [source for source in sources
             if not any(feeds(source, net, shape, end) for net, shape in straps for end in (shape[2], shape[4]))]
    check.expect(sources and not loose, f"{len(sources)} feed points of {os.path.basename(arguments.signoff)} "
                 f"on met5 strap ends of their nets ({len(loose)} not)", "floorplan/power_sources")
    for net, layer, x, y in loose[:10]:
        print(f"        {net} {layer} ({x:.2f}, {y:.2f}) um")
    unfed = [f"{net} at ({microns(end):.2f}, {microns(shape[3]):.2f}) um" for net, shape in straps
             for end in (shape[2], shape[4]) if not any(feeds(source, net, shape, end) for source in sources)]
    check.expect(straps and not unfed, f"both ends of every met5 strap fed ({len(unfed)} ends not)", "floorplan/power_feeds")
    for line in unfed[:10]:
        print(f"        {line}")

    # Scan chains
    print("scan chains")
    connections = Connections(design, cells)
    asynchronous = set(settings.get("asynchronous_ports", "").split())
    chain_count = int(settings["scan_chains"])
    control_chain = int(settings["control_chain"])
    chain_limit = int(settings["scan_chain_limit"])
    lengths = []
    chained = set()
    for chain, (order, reaches) in enumerate(connections.chains(chain_count)):
        domain = "axil_clk" if chain == control_chain else "clk"
        clocks = collections.Counter(connections.clock_port(connections.net_of.get((instance, "CLK"))) for instance in order)
        lengths.append(len(order))
        chained.update(order)
        check.expect(bool(order) and reaches, f"chain {chain}: {len(order)} flops from scan_in to scan_out"
                     + ("" if reaches else ", short of scan_out"), "floorplan/chain_path")
        check.expect(set(clocks) <= {domain}, f"chain {chain} clocked by {domain}: {dict(clocks)}", "floorplan/chain_clock")
        ends_badly = bool(order) and connections.first_stage(order[-1], asynchronous)
        check.expect(not ends_badly, f"chain {chain} ends on "
                     + (f"a synchronizer's first stage, {plain(order[-1])}" if ends_badly else "no synchronizer's first stage"),
                     "floorplan/chain_end")
    flops = connections.flops
    check.expect(chained == flops, f"{len(chained)} of {len(flops)} scan flops in the {chain_count} chains",
                 "floorplan/chain_coverage")
    core_lengths = [length for chain, length in enumerate(lengths) if chain != control_chain]
    if core_lengths:
        check.expect(max(core_lengths) - min(core_lengths) < len(core_lengths),
                     f"core chains balanced, {min(core_lengths)} to {max(core_lengths)} flops", "floorplan/chain_balance")
    check.expect(max(lengths, default=0) <= chain_limit,
                 f"longest chain {max(lengths, default=0)} flops, target {chain_limit}", "floorplan/scan_chain_length")

    for key in pending.stale():
        check.failures += 1
        print(f"  FAIL  pending row covers nothing that fails and must go [{key}]")

    print(f"{check.passes} passed, {check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    # A check that cannot run must not look like one that found faults, so it
    # ends with status 2 and the self-test, which wants 1, sees the difference.
    try:
        status = main()
    except Exception:
        traceback.print_exc()
        print("the floorplan check could not run")
        status = 2
    sys.exit(status)
