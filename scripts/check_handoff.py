#!/usr/bin/env python3
"""Hand-off abstract and netlist check of an Isar-Demod layout."""

import argparse
import collections
import re
import sys

SUPPLIES = {"VPWR": "POWER", "VGND": "GROUND"}
SUPPLY_LAYER = "met5"
SIGNAL_LAYERS = ("met1", "met2", "met3", "met4")
# Shapes of the abstract are in microns with three decimals, those of the
# DEF in database units.
TOLERANCE = 0.0015

Pin = collections.namedtuple("Pin", "direction use shapes")


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, text):
        if not condition:
            self.failures += 1
            print(f"FAIL {text}")
        return condition


def plain(name):
    return name.replace("\\", "")


def def_words(path):
    """Words of a DEF file without comments, with parentheses as words."""
    with open(path) as file:
        for line in file:
            line = line.split("#", 1)[0]
            for word in line.replace("(", " ( ").replace(")", " ) ").split():
                yield word


def transform(rect, origin, orientation):
    """A pin shape, relative to its pin, placed at origin in orientation."""
    x1, y1, x2, y2 = rect
    turns = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x),
        "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y),
        "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (-y, -x),
    }
    corners = [turns[orientation](x, y) for x, y in ((x1, y1), (x2, y2))]
    xs = sorted(x + origin[0] for x, _ in corners)
    ys = sorted(y + origin[1] for _, y in corners)
    return (xs[0], ys[0], xs[1], ys[1])


def read_def(path):
    """Die, pins and supply stripes of a DEF, in microns from the die's lower
    left corner, and the names of its components."""
    words = list(def_words(path))
    units = 1000.0
    die = None
    pins = collections.defaultdict(lambda: Pin(None, None, []))
    stripes = []
    components = []
    at = 0
    while at < len(words):
        word = words[at]
        if word == "UNITS" and words[at + 1] == "DISTANCE":
            units = float(words[at + 3])
            at += 4
        elif word == "DIEAREA":
            numbers = []
            at += 1
            while words[at] != ";":
                if words[at] not in "()":
                    numbers.append(float(words[at]))
                at += 1
            xs, ys = numbers[0::2], numbers[1::2]
            die = (min(xs), min(ys), max(xs), max(ys))
        elif word == "COMPONENTS" and words[at + 2] == ";":
            at += 3
            while words[at] != "END":
                if words[at] == "-":
                    components.append(plain(words[at + 1]))
                at += 1
        elif word == "PINS" and words[at + 2] == ";":
            at = read_def_pins(words, at + 3, pins)
        elif word == "SPECIALNETS" and words[at + 2] == ";":
            at = read_def_stripes(words, at + 3, stripes)
        at += 1
    if die is None:
        raise SystemExit(f"FAIL {path} has no DIEAREA")
    scale = 1.0 / units

    def microns(rect):
        return tuple(round(value * scale, 4) for value in (rect[0] - die[0], rect[1] - die[1],
                                                            rect[2] - die[0], rect[3] - die[1]))

    size = ((die[2] - die[0]) * scale, (die[3] - die[1]) * scale)
    pins = {name: pin._replace(shapes=[(layer, microns(rect)) for layer, rect in pin.shapes])
            for name, pin in pins.items()}
    stripes = [(net, layer, microns(rect)) for net, layer, rect in stripes]
    return size, pins, stripes, components


def read_def_pins(words, at, pins):
    """Pins from the word after 'PINS n ;' to 'END PINS'; a supply that stands
    in several entries gathers their shapes."""
    while not (words[at] == "END" and words[at + 1] == "PINS"):
        if words[at] != "-":
            at += 1
            continue
        name = plain(words[at + 1])
        direction = use = None
        shapes = []
        pending = []
        at += 2
        while words[at] != ";":
            word = words[at]
            if word == "+" and words[at + 1] == "DIRECTION":
                direction = words[at + 2]
            elif word == "+" and words[at + 1] == "USE":
                use = words[at + 2]
            elif word == "+" and words[at + 1] == "LAYER":
                layer = words[at + 2]
                step = at + 3
                if words[step] == "MASK":
                    step += 2
                if words[step] == "SPACING" or words[step] == "DESIGNRULEWIDTH":
                    step += 2
                numbers = [float(words[step + index]) for index in (1, 2, 5, 6)]
                pending.append((layer, tuple(numbers)))
                at = step + 7
                continue
            elif word == "+" and words[at + 1] in ("PLACED", "FIXED", "COVER"):
                origin = (float(words[at + 3]), float(words[at + 4]))
                orientation = words[at + 6]
                shapes.extend((layer, transform(rect, origin, orientation)) for layer, rect in pending)
                pending = []
                at += 7
                continue
            at += 1
        if pending:
            shapes.extend(pending)
        old = pins.get(name)
        pins[name] = Pin(direction, use, (old.shapes if old else []) + shapes)
        at += 1
    return at + 1


def read_def_stripes(words, at, stripes):
    """met5 stripes of the supply nets, as rectangles."""
    net = None
    layer = width = None
    while not (words[at] == "END" and words[at + 1] == "SPECIALNETS"):
        word = words[at]
        if word == "-":
            net = plain(words[at + 1])
            layer = width = None
        elif word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and at + 2 < len(words):
            layer = words[at + 1]
            try:
                width = float(words[at + 2])
            except ValueError:
                width = None
        elif word == "(" and layer == SUPPLY_LAYER and width and net in SUPPLIES:
            if words[at + 4] == "(" and words[at + 3] == ")":
                x1, y1 = float(words[at + 1]), float(words[at + 2])
                x2 = words[at + 5]
                y2 = words[at + 6]
                x2 = x1 if x2 == "*" else float(x2)
                y2 = y1 if y2 == "*" else float(y2)
                half = width / 2
                if y1 == y2:
                    rect = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                else:
                    rect = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                stripes.append((net, layer, rect))
                layer = None
                at += 8
                continue
        at += 1
    return at + 1


def read_lef(path, top):
    """Size, pins and obstructions of the top macro of an abstract, in microns."""
    size = None
    pins = {}
    obstructions = collections.defaultdict(list)
    macro = False
    pin = None
    blocked = False
    layer = None
    with open(path) as file:
        for line in file:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1] == top
            elif not macro:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and pin is None:
                pin = words[1]
                pins[pin] = Pin(None, "SIGNAL", [])
            elif words[0] == "OBS":
                blocked = True
            elif blocked and words[0] == "LAYER":
                layer = words[1]
            elif blocked and words[0] == "RECT":
                obstructions[layer].append(tuple(float(word) for word in words[1:5]))
            elif blocked and words[0] == "END":
                blocked = False
            elif pin and words[0] == "DIRECTION":
                pins[pin] = pins[pin]._replace(direction=words[1])
            elif pin and words[0] == "USE":
                pins[pin] = pins[pin]._replace(use=words[1])
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                numbers = [float(word) for word in words[1:] if word not in (";", "MASK")]
                if words[1] == "MASK":
                    numbers = numbers[1:]
                pins[pin].shapes.append((layer, tuple(numbers[:4])))
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
                layer = None
            elif words[0] == "END" and len(words) > 1 and words[1] == top:
                macro = False
    if size is None:
        raise SystemExit(f"FAIL {path} has no macro {top}")
    return size, pins, obstructions


def edges(rect, size):
    """The die edges that a shape touches."""
    touched = []
    for name, value, limit in (("west", rect[0], 0.0), ("south", rect[1], 0.0),
                               ("east", rect[2], size[0]), ("north", rect[3], size[1])):
        if abs(value - limit) <= TOLERANCE:
            touched.append(name)
    return tuple(touched)


def same(first, second):
    return all(abs(a - b) <= TOLERANCE for a, b in zip(first, second))


def shape_text(layer, rect):
    return f"{layer} ({rect[0]:.3f}, {rect[1]:.3f}) to ({rect[2]:.3f}, {rect[3]:.3f})"


def check_pins(check, def_size, def_pins, lef_size, lef_pins):
    """Every DEF port in the abstract with the same direction, layer, edge and
    shapes, and no pin of the abstract that the DEF lacks."""
    check.expect(same(def_size, lef_size),
                 f"abstract size {lef_size[0]:.3f} x {lef_size[1]:.3f} um, die {def_size[0]:.3f} x {def_size[1]:.3f} um")
    signals = 0
    for name, pin in sorted(def_pins.items()):
        if name in SUPPLIES:
            continue
        signals += 1
        if not check.expect(name in lef_pins, f"{name}: in the DEF, not in the abstract"):
            continue
        other = lef_pins[name]
        check.expect(other.direction == pin.direction,
                     f"{name}: direction {other.direction} in the abstract, {pin.direction} in the DEF")
        check.expect(other.use in (None, "SIGNAL"), f"{name}: use {other.use} in the abstract")
        wanted = sorted(pin.shapes)
        found = sorted(other.shapes)
        layers = sorted({layer for layer, _ in wanted})
        check.expect(sorted({layer for layer, _ in found}) == layers,
                     f"{name}: layers {sorted({layer for layer, _ in found})} in the abstract, {layers} in the DEF")
        wanted_edges = sorted({edge for _, rect in wanted for edge in edges(rect, def_size)})
        found_edges = sorted({edge for _, rect in found for edge in edges(rect, lef_size)})
        check.expect(len(wanted_edges) == 1, f"{name}: on the edges {wanted_edges} of the DEF")
        check.expect(found_edges == wanted_edges,
                     f"{name}: on the edges {found_edges} in the abstract, {wanted_edges} in the DEF")
        for layer, rect in wanted:
            check.expect(any(layer == other_layer and same(rect, other_rect) for other_layer, other_rect in found),
                         f"{name}: DEF shape {shape_text(layer, rect)} not in the abstract")
        for layer, rect in found:
            check.expect(any(layer == other_layer and same(rect, other_rect) for other_layer, other_rect in wanted),
                         f"{name}: abstract shape {shape_text(layer, rect)} not in the DEF")
    for name, pin in sorted(lef_pins.items()):
        if name not in SUPPLIES:
            check.expect(name in def_pins, f"{name}: in the abstract, not in the DEF")
    print(f"signal pins: {signals} in the DEF, "
          f"{sum(1 for name in lef_pins if name not in SUPPLIES)} in the abstract")
    return signals


def check_supplies(check, def_size, def_pins, stripes, lef_pins):
    """Every met5 strap of the layout as a pin shape of its supply, on met5,
    and no supply shape on another layer."""
    straps = collections.Counter()
    for name, use in SUPPLIES.items():
        if not check.expect(name in lef_pins, f"{name}: no supply pin in the abstract"):
            continue
        pin = lef_pins[name]
        check.expect(pin.use == use, f"{name}: use {pin.use} in the abstract, {use} expected")
        layers = sorted({layer for layer, _ in pin.shapes})
        check.expect(layers == [SUPPLY_LAYER], f"{name}: pin shapes on {layers} in the abstract, {SUPPLY_LAYER} only expected")
        if name in def_pins:
            for layer, rect in def_pins[name].shapes:
                check.expect(any(layer == other_layer and same(rect, other_rect) for other_layer, other_rect in pin.shapes),
                             f"{name}: DEF shape {shape_text(layer, rect)} not in the abstract")
    for net, layer, rect in stripes:
        # The abstract ends every strap at the die edge.
        rect = (max(rect[0], 0.0), rect[1], min(rect[2], def_size[0]), rect[3])
        covered = net in lef_pins and any(
            other_layer == layer and other[0] <= rect[0] + TOLERANCE and other[1] <= rect[1] + TOLERANCE
            and other[2] >= rect[2] - TOLERANCE and other[3] >= rect[3] - TOLERANCE
            for other_layer, other in lef_pins[net].shapes)
        if check.expect(covered, f"{net}: strap {shape_text(layer, rect)} is no pin shape of the abstract"):
            straps[net] += 1
    check.expect(stripes, f"the DEF has no {SUPPLY_LAYER} straps")
    print(f"{SUPPLY_LAYER} straps: {len(stripes)} in the DEF, "
          + ", ".join(f"{net} {count}" for net, count in sorted(straps.items())) + " as pins of the abstract")


def uncovered(area, rects):
    """Area of a rectangle that no rectangle of a list covers, in um2."""
    clipped = [(max(r[0], area[0]), max(r[1], area[1]), min(r[2], area[2]), min(r[3], area[3])) for r in rects]
    clipped = [r for r in clipped if r[0] < r[2] and r[1] < r[3]]
    xs = sorted({area[0], area[2]} | {r[0] for r in clipped} | {r[2] for r in clipped})
    free = 0.0
    for left, right in zip(xs, xs[1:]):
        top = area[1]
        for low, high in sorted((r[1], r[3]) for r in clipped if r[0] <= left and r[2] >= right):
            free += (right - left) * max(0.0, low - top)
            top = max(top, high)
        free += (right - left) * max(0.0, area[3] - top)
    return free


def check_obstructions(check, size, obstructions, lef_pins, margin):
    """met1 to met4 closed inside the edge strip, and met5 closed by the
    straps alone."""
    inner = (margin, margin, size[0] - margin, size[1] - margin)
    for layer in SIGNAL_LAYERS:
        free = uncovered(inner, obstructions.get(layer, []))
        check.expect(free < TOLERANCE, f"{layer}: {free:.3f} um2 inside the {margin:g} um edge strip is not obstructed")
    straps = [rect for name in SUPPLIES if name in lef_pins for layer, rect in lef_pins[name].shapes
              if layer == SUPPLY_LAYER]
    for rect in obstructions.get(SUPPLY_LAYER, []):
        check.expect(any(same(rect, strap) for strap in straps),
                     f"{SUPPLY_LAYER}: obstruction {shape_text(SUPPLY_LAYER, rect)} is no strap")
    print(f"obstructions: {', '.join(SIGNAL_LAYERS)} closed inside {margin:g} um of the edge, "
          f"{len(obstructions.get(SUPPLY_LAYER, []))} on {SUPPLY_LAYER}")


def core_margin(path):
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*set\s+core_margin\s+([0-9.]+)\s*$", line)
            if match:
                return float(match.group(1))
    raise SystemExit(f"FAIL {path} sets no core_margin")


def netlist_instances(path):
    """Instance names of a flat Verilog netlist."""
    names = []
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}
    with open(path) as file:
        for line in file:
            match = pattern.match(line)
            if match and match.group(1) not in keywords:
                names.append(plain(match.group(2).lstrip("\\")))
    return names


def check_netlist(check, path, components):
    """Every component of the layout in the netlist for LVS, and no other."""
    names = netlist_instances(path)
    check.expect(len(names) == len(set(names)), f"{path}: {len(names) - len(set(names))} instance names repeat")
    missing = sorted(set(components) - set(names))
    extra = sorted(set(names) - set(components))
    check.expect(not missing, f"{path}: {len(missing)} components of the DEF missing, such as {missing[:3]}")
    check.expect(not extra, f"{path}: {len(extra)} instances not in the DEF, such as {extra[:3]}")
    print(f"netlist for LVS: {len(names)} instances, {len(components)} components in the DEF")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout the abstract was written from")
    parser.add_argument("--netlist", help="netlist with supplies, which must hold every component")
    parser.add_argument("--top", default="isar_demod")
    parser.add_argument("--config", default="flow/config.tcl",
                        help="flow settings, whose core_margin is the depth of the abstract's edge strip")
    args = parser.parse_args()

    check = Check()
    print(f"reading {args.def_file}")
    def_size, def_pins, stripes, components = read_def(args.def_file)
    print(f"reading {args.lef}")
    lef_size, lef_pins, obstructions = read_lef(args.lef, args.top)
    signals = check_pins(check, def_size, def_pins, lef_size, lef_pins)
    check.expect(signals, f"{args.def_file} has no signal pins")
    check_supplies(check, def_size, def_pins, stripes, lef_pins)
    check_obstructions(check, lef_size, obstructions, lef_pins, core_margin(args.config))
    if args.netlist:
        print(f"reading {args.netlist}")
        check_netlist(check, args.netlist, components)

    if check.failures:
        print(f"{check.failures} hand-off checks failed")
        return 1
    print("PASS the abstract holds every pin of the layout, and its obstructions close the block")
    return 0


if __name__ == "__main__":
    sys.exit(main())
