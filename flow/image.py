import os
import re
import pya

platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")
sram = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram")

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = [
    f"{platform}/lef/sg13g2_tech.lef",
    f"{platform}/lef/sg13g2_stdcell.lef",
    f"{platform}/lef/sg13g2_io.lef",
    f"{platform}/lef/bondpad_70x70.lef",
    f"{sram}/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef",
    f"{sram}/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef",
]
config.produce_routing = True
config.produce_special_routing = True
config.macro_resolution_mode = 1
config.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(layout, options, "", False)
view.load_layer_props(f"{platform}/sg13g2.lyp")
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
# spare clusters, outlined over the cells
clusters = {}
with open(layout) as handle:
    for line in handle:
        found = re.match(r"\s*- (spare_\d+)_\S+ \S+ .*PLACED \( (-?\d+) (-?\d+) \)", line)
        if found:
            x, y = int(found.group(2)), int(found.group(3))
            box = clusters.setdefault(found.group(1), [x, y, x, y])
            clusters[found.group(1)] = [min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y)]
if clusters:
    cellview = view.cellview(0)
    target = cellview.layout()
    marker = target.layer(pya.LayerInfo(1000, 0))
    scale = target.dbu * 1000.0
    margin = int(12.0 / target.dbu)
    for x0, y0, x1, y1 in clusters.values():
        box = pya.Box(int(x0 / scale), int(y0 / scale), int(x1 / scale), int(y1 / scale))
        cellview.cell.shapes(marker).insert(box.enlarged(margin, margin))
    node = pya.LayerPropertiesNode()
    node.source = "1000/0@1"
    node.fill_color = 0xE0101A
    node.frame_color = 0xE0101A
    node.dither_pattern = 0
    node.width = 2
    view.insert_layer(view.end_layers(), node)

view.zoom_fit()
pixels = int(size) if "size" in globals() else 1600
view.save_image(image, pixels, pixels)
