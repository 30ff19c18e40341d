import os
import re
import sys
import pya

platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")
kit = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref")
design = "tsi24"

# The LEF files are named here, because the kit's .lyt finds them relative to
# the DEF and a DEF read from another folder silently loses its vias.
technology = pya.Technology()
technology.load(f"{platform}/sg13g2.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = f"{platform}/sg13g2.map"
config.read_lef_with_def = False
config.lef_files = [
    f"{platform}/lef/sg13g2_tech.lef",
    f"{platform}/lef/sg13g2_stdcell.lef",
    f"{platform}/lef/sg13g2_io.lef",
    f"{platform}/lef/bondpad_70x70.lef",
    f"{kit}/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef",
    f"{kit}/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef",
]
cell_layouts = [
    f"{kit}/sg13g2_stdcell/gds/sg13g2_stdcell.gds",
    f"{kit}/sg13g2_io/gds/sg13g2_io.gds",
    f"{platform}/gds/bondpad_70x70.gds",
    f"{kit}/sg13g2_sram/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds",
    f"{kit}/sg13g2_sram/gds/RM_IHPSG13_2P_1024x32_c2_bm_bist.gds",
]

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# LEF abstracts are emptied and replaced by the kit's cell layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_layouts:
    layout.read(path)

final = pya.Layout()
final.dbu = layout.dbu
top = final.create_cell(design)
top.copy_tree(layout.cell(design))

# The macros' bit-cell kit cells are empty in the kit's own layout.
allowed_empty = re.compile("RM_IHPSG13_[12]P_BITKIT_")
errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1

options = pya.SaveLayoutOptions()
options.write_context_info = False
final.write(gds_file, options)
print(f"wrote {gds_file}, {errors} errors")
sys.exit(1 if errors else 0)
