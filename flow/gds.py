# Isar-Demod GDS merge

import sys

import pya


def fail(message):
    print(f"error: {message}")
    sys.exit(1)


for name in ("def_file", "out", "tech", "lefs", "layouts"):
    if name not in globals():
        fail(f"missing -rd {name}=...")

# Load the cell and SRAM layouts
macro_layouts = []
for path in layouts.split():
    layout = pya.Layout()
    layout.read(path)
    macro_layouts.append(layout)
    print(f"read {path}: {layout.cells()} cells")

# Read the DEF with the kit's layer map
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
main = pya.Layout()
main.read(def_file, options)
top = main.top_cell()
print(f"read {def_file}: top cell {top.name}")

# Put the drawn layout in place of each master's abstract
# copy_tree gives every copied subcell a name of its own, so that the two
# SRAMs, whose generated subcells share names, cannot mix. The vias that
# the DEF reader makes are drawn already.
sources = {}
for layout in macro_layouts:
    for cell in layout.each_cell():
        sources.setdefault(cell.name, cell)
missing = []
replaced = 0
for index in list(top.each_child_cell()):
    cell = main.cell(index)
    source = sources.get(cell.name)
    if source is None:
        if not cell.name.startswith("VIA_"):
            missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1
if missing:
    fail(f"{len(missing)} masters have no layout: {', '.join(sorted(missing)[:10])}")
print(f"replaced {replaced} masters with their layouts")

# Copy the port shapes to the drawing datatype
# The DEF reader puts them on datatype 16 only, and a parent that joins
# the block on datatype 20 would stop short of them.
copied = 0
for metal in range(68, 73):
    pin_layer = main.find_layer(metal, 16)
    if pin_layer is None:
        continue
    drawing_layer = main.layer(metal, 20)
    shapes = top.shapes(pin_layer)
    copied += shapes.size()
    top.shapes(drawing_layer).insert(shapes)
print(f"copied {copied} pin shapes to datatype 20")

main.write(out)
print(f"wrote {out}")
