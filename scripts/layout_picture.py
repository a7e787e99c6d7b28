#!/usr/bin/env python3
"""Layout picture for the README: python layout_picture.py DEF PNG [WIDTH HEIGHT]"""
import os
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
lefs = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "fakeram_256x128.lef",
]

def main():
    def_file, png_file = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 500
    height = int(sys.argv[4]) if len(sys.argv) > 4 else 800

    # Read the DEF over the kit's LEF views
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = [os.path.join(platform, name) for name in lefs]
    options.lefdef_config.macro_resolution_mode = 1
    view = lay.LayoutView()
    view.load_layout(def_file, options, True)
    print(f"layout_picture: read {def_file}")

    # Hide the supply straps and labels so cells and macros show
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        name = node.source_name or node.name or ""
        if name.startswith(("M8", "M9", "V7", "V8")) or "LABEL" in name.upper() or "PIN" in name.upper():
            node.visible = False
        layers.next()

    view.max_hier()
    view.zoom_fit()
    view.save_image(png_file, width, height)
    print(f"layout_picture: wrote {png_file} ({width} x {height})")

if __name__ == "__main__":
    main()
