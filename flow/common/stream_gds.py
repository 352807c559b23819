# GDS of a routed block
#
# Run by KLayout, with the variables design, def_file, gds_file, tech_file,
# lef_files and cell_gds_files given by -rd, and black_boxes where a block has any.

import pya


def load_cells(path):
    library = pya.Layout()
    library.read(path)
    return {cell.name for cell in library.each_cell()}


# Read the routed DEF with the platform's layer map
# The LEF paths in the technology file count from the DEF's folder, so they
# are replaced by the full paths, or the vias of the routing would be lost.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.produce_regions = False
options.lefdef_config.produce_placement_blockages = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    raise RuntimeError(f"stream: {def_file} holds no cell {design}")
print(f"stream: read {def_file}, {top.child_instances()} instances in {design}")

# Empty the cells that the kit's GDS draws, and draw them from it
# The DEF reader gives each cell its LEF abstract. The kit's layouts replace
# those shapes, so that the stream holds the cells as the kit draws them, each
# kept as an instance.
kit_cells = set()
for path in cell_gds_files.split():
    kit_cells |= load_cells(path)
for cell in layout.each_cell():
    if cell.name in kit_cells and cell.cell_index() != top.cell_index():
        cell.clear()

# Let each file replace a cell that an earlier one drew
# A block's GDS holds its own copies of the kit cells, which would otherwise
# be drawn twice.
merge_options = pya.LoadLayoutOptions()
merge_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in cell_gds_files.split():
    layout.read(path, merge_options)
    print(f"stream: merged {path}")

# Keep only the block and what it places
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(design).copy_tree(top)

# Stop on a placed cell that no GDS drew, but for the named black boxes
# The kit has no layout for its SRAMs, and they stay empty cells of their name.
black_boxes = set(globals().get("black_boxes", "").split())
empty = sorted(cell.name for cell in stream.each_cell() if cell.is_empty() and cell.name not in black_boxes)
if empty:
    raise RuntimeError(f"stream: {len(empty)} cells have no layout, such as {', '.join(empty[:5])}")
if len(stream.top_cells()) != 1:
    raise RuntimeError("stream: the layout has more than one top cell")

# Write without dates, so that the same layout streams to the same bytes
# Sign-off ties a block's run to its GDS by content, and a rebuilt block with
# unchanged layout then keeps its run.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
stream.write(gds_file, save_options)
print(f"stream: wrote {gds_file}, {stream.cells()} cells")
