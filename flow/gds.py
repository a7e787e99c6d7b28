# ABOMEY-IQP GDS merge

import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(platform, "lef", "fakeram_256x128.lef"),
]
cell_gds = [
    os.path.join(platform, "gds", "asap7sc7p5t_28_L_220121a.gds"),
    os.path.join(platform, "gds", "asap7sc7p5t_28_SL_220121a.gds"),
]

# Read the DEF with absolute LEF paths
# The technology file names its LEFs relative to the DEF, which loses the vias of a DEF from another folder.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {top.name}")

# Replace cell abstracts by their layouts
# The SRAM has no layout in the kit, so it keeps its LEF abstract.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA") and not cell.name.startswith("fakeram"):
        cell.clear()
for gds in cell_gds:
    layout.read(gds)

# Check every placed cell has a layout
empty = sorted({layout.cell(child.cell_index).name for child in top.each_inst()
                if layout.cell(child.cell_index).is_empty() and not layout.cell(child.cell_index).name.startswith("fakeram")})
if empty:
    raise SystemExit(f"gds: cells without layout: {', '.join(empty[:10])}")

# Write the top cell alone
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)
result.write(out)
print(f"gds: wrote {out}")
