import os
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
view.zoom_fit()
pixels = int(size) if "size" in globals() else 1600
view.save_image(image, pixels, pixels)
