# GDS copy without one layer

import sys

import pya

for name in ("gds", "layer", "out"):
    if name not in globals():
        print(f"error: missing -rd {name}=...")
        sys.exit(2)

layout = pya.Layout()
layout.read(gds)
removed = 0
for index in layout.layer_indexes():
    if layout.get_info(index).layer == int(layer):
        for cell in layout.each_cell():
            removed += cell.shapes(index).size()
        layout.delete_layer(index)
if removed == 0:
    print(f"error: {gds} has no shapes on layer {layer}")
    sys.exit(1)
layout.write(out)
print(f"wrote {out}: {removed} shapes of layer {layer} removed")
