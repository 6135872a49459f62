# Streams a final DEF to GDS, with the kit's cell and macro layouts in place of the LEF views
import os

import pya


def paths(name):
    return os.environ[name].split()


# Cell layouts, by name, in one layout. A hardened block's GDS holds its
# own copies of the kit's cells and SRAMs; read apart, they came in again
# renamed (NAME$1), and such a copy is no longer the kit's cell to the
# checks. The first layout of a name is kept and the block's references use it.
cells = pya.Layout()
read_options = pya.LoadLayoutOptions()
read_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in paths("GDS_FILES"):
    cells.read(path, read_options)
cell_layouts = [cells]

# DEF with the LEF views, instances taken from the cell layouts
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.path.abspath(os.environ["LAYER_MAP"])
lefdef.lef_files = [os.path.abspath(path) for path in paths("LEF_FILES")]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.macro_layouts = cell_layouts

layout = pya.Layout()
layout.read(os.environ["DEF_FILE"], options)
top = layout.cell(os.environ["TOP_CELL"])
if top is None:
    raise SystemExit(f"no top cell {os.environ['TOP_CELL']}")

# Every placed master must come with its own layout
missing = set()
for instance in top.each_inst():
    cell = instance.cell
    if cell.is_empty() or cell.bbox().empty():
        missing.add(cell.name)
if missing:
    raise SystemExit("no layout for " + " ".join(sorted(missing)))

for extra in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    extra.delete()

# No time stamps, so that the same DEF gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(os.environ["GDS_FILE"], save)
print(f"wrote {os.environ['GDS_FILE']}: {top.child_instances()} instances, "
      f"{layout.cells()} cells")
