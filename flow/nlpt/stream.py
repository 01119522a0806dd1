# GDS of the routed top, with the kit's cell layouts and the tile's GDS as
# instances; the register files have no layout and stay empty cells
# klayout -zz -r flow/nlpt/stream.py -rd platform=DIR -rd def=DEF -rd out=GDS
#   -rd lefs="LEF .." -rd gds="GDS .." -rd empty="CELL .."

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
allowed = set(empty.split())
missing = [cell.name for cell in layout.each_cell()
           if cell.is_empty() and cell.name != tops[0].name and cell.name not in allowed]
if missing:
    raise RuntimeError("%d cells have no layout, such as %s" % (len(missing), ", ".join(missing[:5])))
for name in allowed:
    if layout.cell(name) is None:
        raise RuntimeError("%s, which may stay empty, is not in the layout" % name)

# the tile's own top cell has to come in with its content
tile = layout.cell("nlpt_tile")
if tile is None or tile.is_empty():
    raise RuntimeError("the tile's layout did not come in")

layout.write(out)
