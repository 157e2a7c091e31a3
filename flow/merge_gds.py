import re
import sys

import pya

# settings from the command line (-rd name=value)
def_file = globals()["def_file"]
out_file = globals()["out_file"]
tech_file = globals()["tech_file"]
lef_files = globals()["lef_files"].split()
gds_files = globals()["gds_files"].split()
black_boxes = re.compile(globals()["black_boxes"])

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options

# The LEF files are given with full paths, because the technology file's own paths count
# from the folder of the DEF, and a DEF read from elsewhere would lose its vias.
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False

# cell layouts
# Every placed cell takes its layout from the kit's GDS. Cells found there are used as they
# are, never rebuilt from LEF, and the register files, which have no GDS, stay empty cells.
cell_layouts = []
for gds in gds_files:
    layout = pya.Layout()
    layout.read(gds)
    cell_layouts.append(layout)
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 2

design = pya.Layout()
design.read(def_file, options)
top = design.top_cell()

known = set()
for layout in cell_layouts:
    known.update(cell.name for cell in layout.each_cell())

missing = []
boxes = []
for index in top.each_child_cell():
    cell = design.cell(index)
    if black_boxes.fullmatch(cell.name):
        boxes.append(cell.name)
    elif cell.bbox().empty():
        missing.append(cell.name)
if missing:
    print("cells without a layout: " + " ".join(sorted(missing)))
    sys.exit(1)

# The library and structure headers get no write time, so that the same layout streams to the
# same bytes in every build.
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
design.write(out_file, save)
print(f"wrote {out_file}: top {top.name}, {len(known & set(c.name for c in design.each_cell()))} cell layouts, "
      f"black boxes {' '.join(sorted(boxes))}")
