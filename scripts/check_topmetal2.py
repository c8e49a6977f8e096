#!/usr/bin/env python3
import os
import sys
import tomllib

import klayout.db as db

# The GDS is the one that sign-off judges, as its configuration names it. GDS and LAYER_MAP name
# other files for a test of the check itself.
with open("signoff/logrunner_rwc.toml", "rb") as file:
    gds = os.environ.get("GDS", tomllib.load(file)["files"]["gds"])
pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
layer_map = os.environ.get("LAYER_MAP", os.path.join(pdk_root, "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map"))


def fail(message):
    print(f"FAIL top_metal2: {message}")
    print("CHECK FAILED (1)")
    sys.exit(1)


for path in (gds, layer_map):
    if not os.path.isfile(path):
        fail(f"{path} is missing")

# LAYER NUMBERS
# Every datatype of the layer is checked, so drawing, pin, text, fill and blockage shapes all count,
# including datatypes that the map does not list.
numbers = set()
with open(layer_map) as file:
    for line in file:
        fields = line.split()
        if len(fields) < 4 or fields[0].startswith("#"):
            continue
        name = fields[1] if fields[0] == "NAME" else fields[0]
        if name == "TopMetal2" or name.startswith("TopMetal2/"):
            numbers.add(int(fields[-2]))
if not numbers:
    fail(f"{layer_map} gives no GDS layer for TopMetal2")

# SHAPES
layout = db.Layout()
layout.read(gds)
tops = layout.top_cells()
if not tops:
    fail(f"{gds} has no top cell")

counts = {}
first = None
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in numbers:
        continue
    for top in tops:
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            shape = shapes.shape()
            kind = "text" if shape.is_text() else "path" if shape.is_path() else "shape"
            key = (info.layer, info.datatype, kind)
            counts[key] = counts.get(key, 0) + 1
            if first is None:
                box = shape.bbox().transformed(shapes.trans())
                first = f"{kind} on {info.layer}/{info.datatype} in {shapes.cell().name} at ({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f}) um"
            shapes.next()

total = sum(counts.values())
cells = ", ".join(top.name for top in tops)
layers = ", ".join(str(number) for number in sorted(numbers))
if total:
    detail = ", ".join(f"{count} {kind} on {layer}/{datatype}" for (layer, datatype, kind), count in sorted(counts.items()))
    print(f"FAIL top_metal2: {total} objects on TopMetal2 in {cells} ({detail}), first a {first}")
    print("CHECK FAILED (1)")
    sys.exit(1)
print(f"PASS top_metal2: 0 objects on TopMetal2 (GDS layer {layers}, every datatype) in {cells}")
print("CHECK PASSED")
