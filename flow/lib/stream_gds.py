# Merges a routed DEF with the layouts of its cells into one GDS, run by KLayout:
#   klayout -zz -r stream_gds.py -rd design_def=D -rd gds=G -rd lyt=T -rd lefs='...' -rd layouts='...' -rd blocks='...' -rd empty=RE

import re
import sys

import pya


def fail(message):
    print("stream_gds: " + message)
    sys.exit(1)


def macro_names(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.M))
    return names


# The technology's layer map, with the LEFs named in full. The .lyt's own LEF paths count
# from the DEF's folder, and a DEF read without the technology LEF loses its vias.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design_def, options)
top = layout.top_cell()
print("read %s: top cell %s, %d cells" % (design_def, top.name, layout.cells()))

# LEF views of the placed cells are cleared, and the GDS files fill them by name. The
# kit's files come first. A hardened block's own file is read next and adds only what the
# layout lacks, so its cells are not drawn twice.
macros = macro_names(lefs.split())
for cell in layout.each_cell():
    if cell.name in macros:
        cell.clear()

for path in layouts.split():
    layout.read(path)
    print("read %s" % path)

skip = pya.LoadLayoutOptions()
skip.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in blocks.split():
    source = pya.Layout()
    source.read(path)
    name = source.top_cell().name
    standing = layout.cell(name)
    if standing is None:
        fail("%s has no cell %s in the layout" % (path, name))
    standing.name = name + "__lef"
    layout.read(path, skip)
    block = layout.cell(name)
    for instance in list(top.each_inst()):
        if instance.cell_index == standing.cell_index():
            instance.cell_index = block.cell_index()
    layout.delete_cell(standing.cell_index())
    print("read %s for %s" % (path, name))

# Only the design's own tree is written, without the libraries' other cells.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)
result_top = result.cell(top.name)

empty_pattern = re.compile(empty) if empty else None
empty_cells = []
for index in result_top.called_cells():
    cell = result.cell(index)
    if cell.is_empty() or (cell.bbox().empty() and cell.child_cells() == 0):
        empty_cells.append(cell.name)
refused = [name for name in empty_cells if not (empty_pattern and empty_pattern.fullmatch(name))]
if refused:
    fail("no layout for %s" % " ".join(sorted(refused)))
for name in sorted(empty_cells):
    print("left empty: %s" % name)

result.write(gds)
print("wrote %s: %d cells" % (gds, result.cells()))
