import sys
import klayout.db as db

lefs = lefs.split()
libraries = gds.split()

options = db.LoadLayoutOptions()
config = db.LEFDEFReaderConfiguration()
config.map_file = map
# LEF paths are absolute, because a technology file would take them from
# the DEF's folder and drop the vias without an error
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
options.lefdef_config = config

layout = db.Layout()
layout.read(routed, options)
if layout.cell(top) is None:
    sys.exit(f"merge_gds: no cell {top} in {routed}")

# cells that the DEF names but does not draw are filled by the libraries
for library in libraries:
    layout.read(library)

missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if missing:
    sys.exit("merge_gds: no layout for " + ", ".join(sorted(missing)))

# keep only the design and what it uses
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top)
result_top.copy_tree(layout.cell(top))
# no time stamps, so that the same DEF always gives the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
result.write(out, save)
print(f"merge_gds: wrote {out} with {result.cells()} cells")
