import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)

# LIBRARY CELLS
# The DEF brings each master as its LEF view; these are emptied and take the kit's layout instead.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cells.split():
    layout.read(path)

# HARDENED BLOCKS
# A block's GDS holds its own copies of the kit's cells and vias, which are skipped in favour of those
# already read. The block's abstract is then replaced by its layout.
skip = pya.LoadLayoutOptions()
skip.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in blocks.split():
    source = pya.Layout()
    source.read(path)
    name = source.top_cell().name
    abstract = layout.cell(name)
    if abstract is not None:
        abstract.name = name + "__abstract"
    layout.read(path, skip)
    block_index = layout.cell(name).cell_index()
    if abstract is not None:
        for instance in list(top_cell.each_inst()):
            if instance.cell_index == abstract.cell_index():
                instance.cell_index = block_index
        layout.delete_cell(abstract.cell_index())

# TOP ONLY
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and cell.name != top]
if empty:
    raise SystemExit(f"cells without layout: {', '.join(sorted(empty)[:10])}")
# No time stamps, so that the same layout streams to the same file.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
result.write(out, options)
print(f"wrote {out} with {result.cells()} cells")
