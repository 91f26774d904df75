# picture of a placed or routed DEF for the run records: klayout -zz -r scripts/layout_image.py -rd def=... -rd png=...
import glob
import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "asap7_tech_1x_201209.lef")] + sorted(
    path for path in glob.glob(os.path.join(platform, "*.lef")) if "tech" not in path)
lefdef.macro_resolution_mode = 1
lefdef.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(defin, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(png, int(width) if "width" in globals() else 900, int(height) if "height" in globals() else 760)
