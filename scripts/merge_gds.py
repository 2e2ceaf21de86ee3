import sys

import pya

# Variables come from klayout -rd: def_file, lef_files, gds_files, map_file,
# top and out, with lists separated by spaces.
lef_list = lef_files.split()
gds_list = gds_files.split()

# cell layouts
# Every cell of the kit's libraries is read into one layout, from which the
# DEF reader takes each instance's layout, so that the routed DEF and the
# cells merge into one hierarchy with the design's top cell on top.
libraries = []
for path in gds_list:
    library = pya.Layout()
    library.read(path)
    libraries.append(library)

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_list
config.map_file = map_file
config.read_lef_with_def = False
config.dbu = 0.001
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_fills = True
config.produce_via_geometry = True
config.produce_pins = True
config.produce_lef_pins = False
config.produce_routing = True
config.produce_special_routing = True
config.produce_labels = True
config.produce_lef_labels = False
config.macro_resolution_mode = 2
config.macro_layouts = libraries
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)

tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != top:
    print(f"merge: expected one top cell {top}, found {[cell.name for cell in tops]}")
    sys.exit(1)

# Every instance must have found its layout. A placed cell that is still
# empty was not in any of the libraries. Some cells inside the SRAM's own
# layout are empty by design, so only the placed ones are checked.
missing = []
for index in tops[0].each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() or cell.is_ghost_cell():
        missing.append(cell.name)
if missing:
    print(f"merge: {len(missing)} cells without layout: {' '.join(sorted(missing)[:20])}")
    sys.exit(1)

save = pya.SaveLayoutOptions()
save.write_context_info = False
# no dates in the library and cell headers, so that a rebuild of the same
# layout gives the same bytes
save.gds2_write_timestamps = False
layout.write(out, save)
print(f"merge: wrote {out} with {layout.cells()} cells, top {top}")
