# Run as: klayout -b -r flow/labasa_qx/gds.py -rd def_file=IN.def -rd gds_file=OUT.gds
import os
import re
import sys

import pya

DESIGN = "labasa_qx"
MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x16_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]

# The SRAM views name bit-cell kit cells that hold no shapes of their own
EMPTY_ALLOWED = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
tech_dir = os.path.join(kit, "libs.tech", "klayout", "tech")
stdcell = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
sram = os.path.join(kit, "libs.ref", "sg13g2_sram")

lef_files = [os.path.join(stdcell, "lef", "sg13g2_tech.lef"), os.path.join(stdcell, "lef", "sg13g2_stdcell.lef")]
lef_files += [os.path.join(sram, "lef", f"{name}.lef") for name in MACROS]
gds_files = [os.path.join(stdcell, "gds", "sg13g2_stdcell.gds")]
gds_files += [os.path.join(sram, "gds", f"{name}.gds") for name in MACROS]

# READ DEF
# LEF paths are given whole, since a .lyt counts them from the DEF's folder
# and a wrong guess loses every via with only a warning.
tech = pya.Technology()
tech.load(os.path.join(tech_dir, "sg13g2.lyt"))
options = tech.load_layout_options
options.lefdef_config.map_file = os.path.join(tech_dir, "sg13g2.map")
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top = layout.cell(DESIGN)
if top is None:
    sys.exit(f"{def_file} has no cell {DESIGN}")  # noqa: F821

# CELL LAYOUTS
# LEF abstracts are emptied and replaced by the kit's GDS cells.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

# TOP ONLY
result = pya.Layout()
result.dbu = layout.dbu
final = result.create_cell(DESIGN)
final.copy_tree(top)

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not EMPTY_ALLOWED.match(cell.name):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.name != DESIGN and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1
vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA_"))
print(f"cells {result.cells()}, via cells {vias}, errors {errors}")
if vias == 0:
    print("ERROR: no via cells, so the LEF's vias were not read")
    errors += 1

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
result.write(gds_file, save)  # noqa: F821
sys.exit(1 if errors else 0)
