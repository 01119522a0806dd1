# GDS of a routed DEF, with the kit's cell layouts as instances
# klayout -zz -r flow/common/stream.py -rd platform=DIR -rd def=DEF -rd out=GDS
#   -rd lefs="LEF .." -rd gds="GDS .."

import os

import pya

# The kit's layer map and reader options, with every LEF named by its full
# path, since the technology file counts its own from the DEF's folder.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.read_lef_with_def = False

# each cell from the kit's GDS, placed as an instance
cells = pya.Layout()
for path in gds.split():
    cells.read(path)
config.macro_layouts = [cells]
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(globals()["def"], options)

tops = layout.top_cells()
if len(tops) != 1:
    raise RuntimeError("the DEF gives %d top cells" % len(tops))
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != tops[0].name]
if empty:
    raise RuntimeError("%d cells have no layout, such as %s" % (len(empty), ", ".join(empty[:5])))

# without a time stamp, so that the same DEF streams to the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
