import glob
import os

import pya

# klayout -zz -r scripts/layout_image.py -rd def_file=DEF -rd image=PNG
platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")
sram = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef")
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [f"{platform}/lef/{name}.lef" for name in ("sg13g2_tech", "sg13g2_stdcell", "sg13g2_io", "bondpad_70x70")]
options.lefdef_config.lef_files += sorted(glob.glob(f"{sram}/RM_IHPSG13_*P_256x*_c2_bm_bist.lef"))
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(f"{platform}/sg13g2.lyp")
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(image, 1000, 1138)
