"""Stream the final DEF to GDS with the kit's cell layouts: python flow/gds.py IN.def OUT.gds"""
import os
import sys

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
masters = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]

cell_layouts = []
for path in [os.path.join(platform, "gds", "sg13g2_stdcell.gds")] + [os.path.join(sram, "gds", m + ".gds") for m in masters]:
    layout = db.Layout()
    layout.read(path)
    cell_layouts.append(layout)

config = db.LEFDEFReaderConfiguration()
config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + [
    os.path.join(sram, "lef", m + ".lef") for m in masters
]
config.map_file = os.path.join(platform, "sg13g2.map")
config.macro_layouts = cell_layouts
# Cell geometry comes from the kit's GDS, never from the LEF abstracts.
config.macro_resolution_mode = 2
config.read_lef_with_def = False
options = db.LoadLayoutOptions()
options.lefdef_config = config

layout = db.Layout()
layout.read(source, options)

missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if missing:
    sys.exit(f"cells without layout: {missing[:10]}")
layout.write(target)
print(f"{target}: {layout.top_cell().name}, {layout.cells()} cells")
