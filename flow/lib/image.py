import os
import sys

import klayout.db
import klayout.lay

definition, picture, *extra_lefs = sys.argv[1:]
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
options = klayout.db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef")] + [os.path.abspath(lef) for lef in extra_lefs]
options.lefdef_config.read_lef_with_def = False

view = klayout.lay.LayoutView()
view.load_layout(definition, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1600, 1600 if "cluster" in definition else 800)
