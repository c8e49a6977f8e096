#!/usr/bin/env python3
import os
import sys

import klayout.db as db

# A known miss for scripts/check_macro_antennas.py: one 512x64 SRAM with 200 um of Metal2 on its
# A_ADDR[5] pin and nothing else on the net, so the pin's gates see about 330 times their area in
# metal against the limit of 200. With WIRE=0 the same macro stands alone and must pass.
pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
macro = "RM_IHPSG13_1P_512x64_c2_bm_bist"
source = os.path.join(pdk_root, "ihp-sg13g2/libs.ref/sg13g2_sram/gds", f"{macro}.gds")
output = sys.argv[1]
wire = float(os.environ.get("WIRE", "200"))

layout = db.Layout()
layout.read(source)
sram = layout.cell(macro)
if sram is None:
    sys.exit(f"{source} has no cell {macro}")
top = layout.create_cell("antenna_test")
top.insert(db.CellInstArray(sram.cell_index(), db.Trans()))
if wire > 0:
    metal2 = layout.layer(10, 0)
    top.shapes(metal2).insert(db.DBox(397.62, -wire, 397.88, 0.26))
layout.write(output)
print(f"wrote {output}: {macro} with {wire:g} um of Metal2 on A_ADDR[5]")
