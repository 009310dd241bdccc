# Belfry-CPD GDS merge

import os

import pya

platform = os.environ["PLATFORM_DIR"]
def_file = os.environ["GDS_DEF"]
gds_file = os.environ["GDS_OUT"]

# Read the routed DEF with the kit's layer map
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef", "fakeregfile_128x64.lef")]
config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
print(f"gds: read {def_file}, {layout.cells()} cells")

# Fill the cells from the kit's GDS
# The SRAMs have no layout in the kit and keep their LEF abstract.
filled = 0
for name in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"):
    library = pya.Layout()
    library.read(os.path.join(platform, "gds", name))
    for cell in library.each_cell():
        target = layout.cell(cell.name)
        if target is None:
            continue
        target.clear()
        target.copy_tree(cell)
        filled += 1
print(f"gds: {filled} cells filled from the kit")

layout.write(gds_file)
print(f"gds: wrote {gds_file}")
