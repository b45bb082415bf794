#!/usr/bin/env python3
# Comparison of two hand-off views

import argparse
import re
import statistics
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(2)


def read_spef(path):
    names = {}
    nets = {}
    net = None
    in_map = False
    try:
        spef = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with spef:
        for line in spef:
            # Collect the name map
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                match = re.match(r"(\*\d+) (\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2)
                    continue
                if not line.strip():
                    continue
                in_map = False

            # Collect each net's total and its elements, with names resolved
            if line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1])
                nets[net] = [float(fields[2]), []]
            elif line.startswith("*END"):
                net = None
            elif net is not None and line[:1].isdigit():
                fields = [re.sub(r"\*\d+", lambda m: names.get(m.group(0), m.group(0)), field)
                          for field in line.split()[1:]]
                nets[net][1].append(" ".join(fields))
    if not nets:
        fail(f"{path} holds no net")
    for elements in nets.values():
        elements[1].sort()
    return nets


def compare_spef(first_path, second_path):
    first = read_spef(first_path)
    second = read_spef(second_path)
    for path, nets in ((first_path, first), (second_path, second)):
        total = sum(value[0] for value in nets.values())
        print(f"{path}: {len(nets)} nets, {total:.1f} in capacitance units of the file")

    # Compare net by net, elements in sorted order
    unmatched = sorted(set(first) ^ set(second))
    differing = [net for net in first if net in second and first[net][1] != second[net][1]]
    change = sum(second[net][0] - first[net][0] for net in differing)
    print(f"nets in one file only: {len(unmatched)}")
    print(f"nets whose elements differ: {len(differing)}, total capacitance change {change:+.4f}")
    for net in sorted(differing, key=lambda n: -abs(second[n][0] - first[n][0]))[:3]:
        print(f"    {net}: {first[net][0]:.4f} -> {second[net][0]:.4f}")
    return not unmatched and not differing


def read_pins(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    pins = {}
    for match in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
        name, body = match.groups()
        if "USE POWER" in body or "USE GROUND" in body:
            continue
        port = body[body.index("PORT"):] if "PORT" in body else ""
        layers = re.findall(r"LAYER (\S+)", port)
        boxes = [tuple(map(float, box.split())) for box in re.findall(r"RECT ([\d. -]+);", port)]
        if not layers or not boxes:
            fail(f"pin {name} of {path} has no shape")
        pins[name] = (layers[0], boxes[0])
    if not pins:
        fail(f"{path} holds no signal pin")
    return pins


def edge(box, width, height):
    x1, y1, x2, y2 = box
    if y2 >= height - 0.1:
        return "north"
    if y1 <= 0.1:
        return "south"
    if x2 >= width - 0.1:
        return "east"
    return "west"


def compare_pins(first_path, second_path):
    first = read_pins(first_path)
    second = read_pins(second_path)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", open(first_path).read())
    if not size:
        fail(f"{first_path} has no SIZE")
    width, height = map(float, size.groups())
    print(f"signal pins: {len(first)} and {len(second)}")

    # Compare edge, layer and centre of each pin
    unmatched = sorted(set(first) ^ set(second))
    moved, relayered, other_edge, distances = [], [], [], []
    for name in sorted(set(first) & set(second)):
        (layer_a, box_a), (layer_b, box_b) = first[name], second[name]
        if edge(box_a, width, height) != edge(box_b, width, height):
            other_edge.append(name)
        if layer_a != layer_b:
            relayered.append(name)
        if (layer_a, box_a) != (layer_b, box_b):
            moved.append(name)
            distances.append(abs(box_a[0] + box_a[2] - box_b[0] - box_b[2]) / 2
                             + abs(box_a[1] + box_a[3] - box_b[1] - box_b[3]) / 2)
    print(f"pins in one abstract only: {len(unmatched)}")
    print(f"pins on another edge: {len(other_edge)}")
    print(f"pins moved or on another layer: {len(moved)}, on another layer: {len(relayered)}")
    if distances:
        print(f"distance moved: median {statistics.median(distances):.2f} um, largest {max(distances):.2f} um")
    return not unmatched and not moved


parser = argparse.ArgumentParser(description="Compare two SPEF files or the signal pins of two abstracts")
parser.add_argument("kind", choices=["spef", "pins"])
parser.add_argument("first")
parser.add_argument("second")
arguments = parser.parse_args()

same = (compare_spef if arguments.kind == "spef" else compare_pins)(arguments.first, arguments.second)
print("PASS the views agree" if same else "FAIL the views differ")
sys.exit(0 if same else 1)
