# Isar-Demod layer density

import math
import os
import sys

import pya

# Density rules of the kit
# Windows of 700 um stepped by 70 um (m1.pd.2a and m1.pd.2b to m4.pd.2a and
# m4.pd.2b, which sky130A.lydrc names without coding them), with the limits
# that the kit's magic/check_density.py applies to each window. The whole-chip
# maxima are those of met_min_ca_density.lydrc, which asks for 40% clear area
# (24% on met5). The drawn layers follow that deck's wildcards, and every
# layer counts its own fill datatype. Poly has no limit in either deck.
WINDOW = 700.0
STEP = 70.0
METAL_DATATYPES = [datatype for datatype in range(0, 256) if datatype not in (5, 10, 44)]

# Fill that the chip can add, after the coarse pass of the kit's fill style
# in magic/sky130A.tech: squares of SIZE at SPACE, kept KEEPOUT from the
# drawn shapes. The finer passes reach closer, so the estimate is low.
LAYERS = [
    # name, drawn layers, fill, window min and max, whole-chip max, keep-out, size, space
    ("diff", [(65, [20, 44])], (23, 28), 0.33, 0.57, None, 0.5, 4.08, 1.6),
    ("poly", [(66, [20])], (28, 28), None, None, None, None, None, None),
    ("li1", [(67, METAL_DATATYPES)], (56, 28), 0.35, 0.60, 0.60, 3.0, 3.0, 0.9),
    ("met1", [(68, METAL_DATATYPES)], (36, 28), 0.35, 0.60, 0.60, 3.0, 2.0, 0.8),
    ("met2", [(69, METAL_DATATYPES)], (41, 28), 0.35, 0.60, 0.60, 3.0, 2.0, 0.8),
    ("met3", [(70, METAL_DATATYPES)], (34, 28), 0.35, 0.60, 0.60, 3.0, 2.0, 0.8),
    ("met4", [(71, METAL_DATATYPES)], (51, 28), 0.35, 0.60, 0.60, 3.0, 2.0, 0.8),
    ("met5", [(72, METAL_DATATYPES)], (59, 28), 0.45, 0.76, 0.76, 3.0, 5.0, 1.6),
]
# Diff fill keeps off poly as well
EXTRA_KEEPOUT = {"diff": [(66, [20])]}
MACRO_PREFIX = "sky130_sram"
OUTLINE = (235, 4)


def fail(message):
    print(f"error: {message}", flush=True)
    sys.exit(2)


class Tiles(pya.TileOutputReceiver):
    def __init__(self, origin, step):
        self.values = {}
        self.origin = origin
        self.step = step

    def put(self, ix, iy, tile, value, dbu, clip):
        column = round((tile.left * dbu - self.origin.x) / self.step)
        row = round((tile.bottom * dbu - self.origin.y) / self.step)
        self.values[(column, row)] = float(value)


def layer_indexes(layout, sources):
    wanted = []
    for number, datatypes in sources:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer == number and info.datatype in datatypes:
                wanted.append(index)
    return wanted


def has_shapes(layout, cell, indexes):
    if not indexes:
        return False
    return not pya.RecursiveShapeIterator(layout, cell, indexes).at_end()


def box_area(box):
    return 0.0 if box.empty() else box.width() * box.height()


for name in ("gds", "out", "revision"):
    if name not in globals():
        fail(f"missing -rd {name}=...")
threads = int(globals().get("threads", "4"))

# Read the layout
if not os.path.isfile(gds) or os.path.getsize(gds) == 0:
    fail(f"no GDS at {gds}")
layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"cannot read {gds}: {error}")
if len(layout.top_cells()) != 1:
    fail(f"{gds} has {len(layout.top_cells())} top cells, not one")
top = layout.top_cell()
dbu = layout.dbu
print(f"read {gds}: top cell {top.name}", flush=True)

# Take the die from the outline layer
outline_index = layout.find_layer(*OUTLINE)
if outline_index is None or top.shapes(outline_index).is_empty():
    fail(f"{gds} has no die outline on {OUTLINE[0]}/{OUTLINE[1]}")
die = top.shapes(outline_index).each().__next__().bbox()
die_width = die.width() * dbu
die_height = die.height() * dbu
print(f"die {die_width:.2f} x {die_height:.2f} um", flush=True)
if die_width < WINDOW or die_height < WINDOW:
    fail(f"die smaller than one {WINDOW:.0f} um window")

# Collect the macros
macros = pya.Region()
macro_boxes = []
for instance in top.each_inst():
    if instance.cell.name.startswith(MACRO_PREFIX):
        macros.insert(instance.bbox())
        macro_boxes.append((instance.cell.name, instance.bbox()))
macros.merge()
macro_area = macros.area() * dbu * dbu
print(f"{len(macro_boxes)} SRAM macros, {macro_area / 1e6:.4f} mm2", flush=True)

# Check every layer before the long runs
# Fill keeps out of the SRAMs only on the layers that they draw, so met5
# may be filled over them as the block's straps cross them.
sources = {}
drawn_in_macros = {}
macro_cells = {instance.cell.cell_index() for instance in top.each_inst() if instance.cell.name.startswith(MACRO_PREFIX)}
for name, drawn, fill, *_ in LAYERS:
    indexes = layer_indexes(layout, drawn)
    if not has_shapes(layout, top, indexes):
        fail(f"layer {name} ({drawn[0][0]}) is absent from {gds}")
    sources[name] = (indexes + layer_indexes(layout, [(fill[0], [fill[1]])]),
                     layer_indexes(layout, EXTRA_KEEPOUT.get(name, [])))
    drawn_in_macros[name] = any(has_shapes(layout, layout.cell(index), indexes) for index in macro_cells)
    print(f"{name}: {'drawn' if drawn_in_macros[name] else 'not drawn'} in the SRAMs", flush=True)

# Check that the outputs can be written
try:
    os.makedirs(out, exist_ok=True)
except OSError as error:
    fail(f"cannot write to {out}: {error}")
report_path = os.path.join(out, "density.txt")
windows_path = os.path.join(out, "density_windows.csv")
map_path = os.path.join(out, "density_map.png")
for path in (report_path, windows_path, map_path):
    try:
        with open(path, "w"):
            pass
    except OSError as error:
        fail(f"cannot write {path}: {error}")

# Tile grid from the die origin
columns = math.ceil(die_width / STEP - 1e-9)
rows = math.ceil(die_height / STEP - 1e-9)
step = int(round(STEP / dbu))
tile_area = {}
tile_macro = {}
for ix in range(columns):
    for iy in range(rows):
        tile = pya.Box(die.left + ix * step, die.bottom + iy * step,
                       die.left + (ix + 1) * step, die.bottom + (iy + 1) * step) & die
        tile_area[(ix, iy)] = box_area(tile) * dbu * dbu
        tile_macro[(ix, iy)] = sum(box_area(tile & box) for _, box in macro_boxes) * dbu * dbu

# Measure each layer per tile
# A region given to the processor must outlive it, so none is a temporary.
# The open area is what lies outside the macros and beyond the fill
# keep-out from the layer's shapes. The tile border holds the shapes within
# the keep-out of a tile, so that their grown edges reach into it.
measured = {}
empty = pya.Region()
for name, drawn, fill, low, high, chip_high, keepout, size, space in LAYERS:
    indexes, extra = sources[name]
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(STEP, STEP)
    processor.tile_origin(die.left * dbu, die.bottom * dbu)
    processor.frame = die.to_dtype(dbu)
    processor.tile_border(keepout or 0.0, keepout or 0.0)
    processor.input("shapes", pya.RecursiveShapeIterator(layout, top, indexes))
    processor.input("macros", macros)
    processor.input("blocked", macros if drawn_in_macros[name] else empty)
    processor.input("extra", pya.RecursiveShapeIterator(layout, top, extra) if extra else empty)
    processor.var("die", die)
    results = {key: Tiles(die.p1.to_dtype(dbu), STEP) for key in ("drawn", "inside", "open")}
    for key, receiver in results.items():
        processor.output(key, receiver)
    script = "var box = _tile.bbox; _output(drawn, shapes.area(box)); _output(inside, (shapes & macros).area(box));"
    if keepout:
        grow = int(round(keepout / dbu))
        script += f" _output(open, (Region.new(box & die) - blocked - (shapes + extra).sized({grow})).area(box));"
    else:
        script += " _output(open, 0);"
    processor.queue(script)
    print(f"measuring {name} in {columns} x {rows} tiles", flush=True)
    processor.execute(f"density of {name}")
    for key, receiver in results.items():
        if set(receiver.values) != set(tile_area):
            fail(f"{name}: the processor gave {len(receiver.values)} tiles of {key}, not the {len(tile_area)} of the die")
    scale = dbu * dbu
    measured[name] = {key: {tile: value * scale for tile, value in receiver.values.items()}
                      for key, receiver in results.items()}
    drawn_area = sum(measured[name]["drawn"].values())
    print(f"{name}: {drawn_area / 1e6:.4f} mm2 drawn, {drawn_area / (die_width * die_height):.1%} of the die",
          flush=True)


def window_sum(values, ix, iy, span):
    return sum(values.get((x, y), 0.0) for x in range(ix, ix + span) for y in range(iy, iy + span))


# Windows of WINDOW stepped by STEP, as the kit's density script takes them
# Windows at the north and east edges are cut by the outline, and their
# density is taken over the part inside it.
span = int(round(WINDOW / STEP))
positions = [(ix, iy) for iy in range(rows - span + 1) for ix in range(columns - span + 1)]
results = []
window_rows = []
for name, drawn, fill, low, high, chip_high, keepout, size, space in LAYERS:
    values = measured[name]
    share = (size / (size + space)) ** 2 if size else 0.0
    total_drawn = sum(values["drawn"].values())
    total_inside = sum(values["inside"].values())
    windows = []
    for ix, iy in positions:
        area = window_sum(tile_area, ix, iy, span)
        in_macros = window_sum(tile_macro, ix, iy, span)
        blocked = in_macros if drawn_in_macros[name] else 0.0
        drawn_area = window_sum(values["drawn"], ix, iy, span)
        inside = window_sum(values["inside"], ix, iy, span)
        open_area = window_sum(values["open"], ix, iy, span)
        window = {
            "x": ix * STEP, "y": iy * STEP,
            "density": drawn_area / area,
            "macro_share": in_macros / area,
            "outside": (drawn_area - inside) / (area - in_macros) if area > in_macros else 0.0,
            "filled": (drawn_area + share * open_area) / area,
            "ceiling": (inside + max(drawn_area - inside, (high or 0.0) * (area - blocked))) / area
            if blocked else max(drawn_area / area, high or 0.0),
        }
        windows.append(window)
        window_rows.append(f"{name},{window['x']:.0f},{window['y']:.0f},{window['density']:.4f},"
                          f"{window['macro_share']:.4f},{window['outside']:.4f},{window['filled']:.4f},"
                           f"{window['ceiling']:.4f}")
    below = [window for window in windows if low is not None and window["density"] < low]
    above = [window for window in windows if high is not None and window["density"] > high]
    short = [window for window in windows if low is not None and window["filled"] < low]
    beyond = [window for window in windows if low is not None and window["ceiling"] < low]
    results.append({
        "name": name, "low": low, "high": high, "chip_high": chip_high, "share": share,
        "block": total_drawn / (die_width * die_height),
        "macros": total_inside / macro_area if macro_area else 0.0,
        "rest": (total_drawn - total_inside) / (die_width * die_height - macro_area),
        "windows": windows, "below": below, "above": above, "short": short, "beyond": beyond,
        "lowest": min(windows, key=lambda window: window["density"]),
        "highest": max(windows, key=lambda window: window["density"]),
    })


def blend(start, end, fraction):
    red, green, blue = (int(a + (b - a) * fraction) for a, b in zip(start, end))
    return 0xff000000 | red << 16 | green << 8 | blue


def limits(result):
    if result["low"] is None:
        return "none"
    return f"{result['low']:.0%} to {result['high']:.0%}"


def place(window):
    return f"({window['x']:.0f}, {window['y']:.0f})"


# Write the report
lines = [
    f"density of {revision}: {gds}",
    f"die {die_width:.2f} x {die_height:.2f} um, {len(macro_boxes)} SRAM macros covering "
    f"{macro_area / (die_width * die_height):.1%} of it",
    f"{len(positions)} windows of {WINDOW:.0f} um stepped by {STEP:.0f} um from the die origin, "
    "each named by its lower left corner in um",
    "",
    f"{'layer':6} {'window rule':12} {'block':>6} {'SRAMs':>6} {'rest':>6} {'lowest window':>22} "
    f"{'highest window':>22} {'below':>6} {'above':>6} {'short':>6} {'beyond':>6}",
]
for result in results:
    lowest = result["lowest"]
    highest = result["highest"]
    lines.append(
        f"{result['name']:6} {limits(result):12} {result['block']:6.1%} {result['macros']:6.1%} {result['rest']:6.1%} "
        f"{lowest['density']:6.1%} {place(lowest):>15} {highest['density']:6.1%} {place(highest):>15} "
        f"{len(result['below']):6d} {len(result['above']):6d} {len(result['short']):6d} {len(result['beyond']):6d}")
lines += [
    "",
    "block: drawn density of the whole die; SRAMs: inside the macro outlines; rest: outside them",
    "below, above: windows under the minimum or over the maximum as drawn",
    "short: windows still under the minimum after the coarse fill estimate, in which the chip",
    "fills the open area outside the SRAMs, beyond the keep-out, with the coarse pattern",
    "beyond: windows under the minimum even with all of the window outside the SRAMs at the",
    "maximum, which no fill outside the SRAMs can mend",
    "",
]

# Whole-chip maxima, read on the block alone
for result in results:
    if result["chip_high"] is None:
        continue
    verdict = "over" if result["block"] > result["chip_high"] else "within"
    lines.append(f"{result['name']}: block density {result['block']:.1%}, {verdict} the whole-chip maximum "
                 f"of {result['chip_high']:.0%}")
lines.append("")

# Worst windows of each layer
for result in results:
    if result["low"] is None:
        continue
    worst = sorted(result["windows"], key=lambda window: (window["ceiling"], window["filled"]))[:3]
    lines.append(f"{result['name']}: lowest windows (fill estimate with the coarse pattern at {result['share']:.0%}, "
                 f"ceiling with the rest at {result['high']:.0%})")
    for window in worst:
        lines.append(f"  {place(window):>13}  drawn {window['density']:6.1%}  SRAMs {window['macro_share']:6.1%}"
                     f"  outside SRAMs {window['outside']:6.1%}  estimate {window['filled']:6.1%}"
                     f"  ceiling {window['ceiling']:6.1%}")
    for window in result["above"]:
        lines.append(f"  {place(window):>13}  drawn {window['density']:6.1%} over the maximum, "
                     f"SRAMs {window['macro_share']:6.1%}, outside SRAMs {window['outside']:6.1%}")
lines.append("")

# Windows over a maximum cannot be mended by fill
over = [result for result in results if result["above"]]
for result in over:
    lines.append(f"FAIL {result['name']}: {len(result['above'])} windows over the maximum of {result['high']:.0%}")
for result in results:
    if result["beyond"]:
        lines.append(f"NOTE {result['name']}: {len(result['beyond'])} windows stay under the minimum of "
                     f"{result['low']:.0%} with any fill outside the SRAMs")
    elif result["short"]:
        lines.append(f"NOTE {result['name']}: {len(result['short'])} windows stay under the minimum of "
                     f"{result['low']:.0%} with the coarse fill pattern alone")
verdict = "FAIL" if over else "PASS"
lines.append(f"density {verdict}: {len(over)} layers with windows over a maximum, "
             f"{sum(len(result['below']) for result in results)} windows under a minimum as drawn")

with open(report_path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
with open(windows_path, "w") as handle:
    handle.write("layer,x,y,density,sram_share,outside_srams,fill_estimate,fill_ceiling\n")
    handle.write("\n".join(window_rows) + "\n")
print("\n".join(lines), flush=True)
print(f"wrote {report_path} and {windows_path}", flush=True)

# Map of the worst layer per tile
# Dark blue to cyan lies under the minimum, green to yellow between the
# limits and red over the maximum. SRAM outlines are white.
ruled = [result for result in results if result["low"] is not None]
worst = max(ruled, key=lambda result: (len(result["above"]),
                                        1.0 - min(window["ceiling"] for window in result["windows"]) / result["low"]))
pixels_per_tile = 12
width = columns * pixels_per_tile
height = rows * pixels_per_tile
picture = pya.PixelBuffer(width, height)
picture.fill(0xff000000)
values = measured[worst["name"]]["drawn"]
for (ix, iy), area in tile_area.items():
    density = values.get((ix, iy), 0.0) / area if area else 0.0
    if density < worst["low"]:
        color = blend((0, 0, 80), (0, 200, 255), density / worst["low"])
    elif density <= worst["high"]:
        color = blend((0, 200, 0), (255, 220, 0), (density - worst["low"]) / (worst["high"] - worst["low"]))
    else:
        color = blend((255, 0, 0), (255, 0, 0), 1.0)
    for px in range(ix * pixels_per_tile, (ix + 1) * pixels_per_tile):
        for py in range(iy * pixels_per_tile, (iy + 1) * pixels_per_tile):
            picture.set_pixel(px, height - 1 - py, color)
scale = pixels_per_tile / STEP * dbu
for _, box in macro_boxes:
    left = int((box.left - die.left) * scale)
    right = min(width - 1, int((box.right - die.left) * scale))
    bottom = int((box.bottom - die.bottom) * scale)
    top_edge = min(height - 1, int((box.top - die.bottom) * scale))
    for px in range(left, right + 1):
        picture.set_pixel(px, height - 1 - bottom, 0xffffffff)
        picture.set_pixel(px, height - 1 - top_edge, 0xffffffff)
    for py in range(bottom, top_edge + 1):
        picture.set_pixel(left, height - 1 - py, 0xffffffff)
        picture.set_pixel(right, height - 1 - py, 0xffffffff)
try:
    picture.write_png(map_path)
except RuntimeError as error:
    fail(f"cannot write {map_path}: {error}")
print(f"wrote {map_path}: {worst['name']} per {STEP:.0f} um tile", flush=True)

sys.exit(1 if over else 0)
