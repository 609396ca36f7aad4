import argparse
import collections
import os
import sys

import klayout.db as db

METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
VIAS = {"mcon": 67, "via": 68, "via2": 69, "via3": 70, "via4": 71}
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
VIA_DATATYPE = 44


def fail(message):
    sys.exit(f"gds: {message}")


parser = argparse.ArgumentParser(description="Stream the routed DEF out to GDS with the cell layouts merged in.")
parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the LEF/DEF layer mapping")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
parser.add_argument("--output", required=True)
args = parser.parse_args()

for path in [args.def_path, args.tech] + args.lef + args.gds:
    if not os.path.isfile(path):
        fail(f"missing input {path}")

# routed DEF on the LEF abstracts
technology = db.Technology()
technology.load(os.path.abspath(args.tech))
options = technology.load_layout_options
lefdef = options.lefdef_config

# The technology file lists its LEF files relative to the DEF's folder. They
# are replaced by absolute paths because the reader drops the router's vias
# without an error when it does not find the technology LEF.
lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
via_prefix = lefdef.via_cellname_prefix
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(args.def_path, options)
top = layout.top_cell()

via_cells = []
library_cells = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name.startswith(via_prefix):
        via_cells.append(cell)
    else:
        library_cells.append(cell)

# drop the LEF abstracts
for cell in library_cells:
    cell.clear()

# vias of the routing
via_counts = {}
for name, number in VIAS.items():
    index = layout.find_layer(number, VIA_DATATYPE)
    via_counts[name] = 0 if index is None else db.Region(top.begin_shapes_rec(index)).count()
empty_vias = [name for name, count in via_counts.items() if count == 0]
if empty_vias:
    fail(f"{top.name} has no shapes on the via layers {', '.join(empty_vias)} (is the technology LEF read?)")

# cell layouts
for path in args.gds:
    source = db.Layout()
    source.read(path, technology.load_layout_options)
    pairs = [(cell, source.cell(cell.name)) for cell in library_cells if cell.bbox().empty() and source.has_cell(cell.name)]
    if not pairs:
        continue
    cell_mapping = db.CellMapping()
    cell_mapping.for_multi_cells_full(layout, [target.cell_index() for target, _ in pairs],
                                      source, [origin.cell_index() for _, origin in pairs])
    layer_mapping = db.LayerMapping()
    layer_mapping.create_full(layout, source)
    layout.copy_tree_shapes(source, cell_mapping, layer_mapping)

for cell in library_cells:
    cell.ghost_cell = False

missing = sorted(cell.name for cell in library_cells if cell.bbox().empty())
if missing:
    fail(f"{len(missing)} cells used by {top.name} have no layout in {' '.join(args.gds)}: {' '.join(missing)}")

# The DEF pins come out on datatype 16 only. They are copied onto the drawing
# datatype because the metal that joins them to a parent's wires must be there.
pins = 0
for name, number in METALS.items():
    pin_layer = layout.find_layer(number, PIN_DATATYPE)
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(number, DRAWING_DATATYPE)
    for shape in top.shapes(pin_layer).each():
        if not shape.is_text():
            top.shapes(drawing_layer).insert(shape)
            pins += 1
if pins == 0:
    fail(f"{top.name} has no pin shapes on datatype {PIN_DATATYPE}")

save_options = technology.save_layout_options
save_options.format = "GDS2"
layout.write(args.output, save_options)

# summary
counts = collections.Counter(instance.cell_index for instance in top.each_inst())
instances = sum(counts[cell.cell_index()] for cell in library_cells)
via_instances = sum(counts[cell.cell_index()] for cell in via_cells)
print(f"{top.name}: {layout.cells()} cells, {instances} cell instances of {len(library_cells)} cells, "
      f"{via_instances} via instances of {len(via_cells)} vias")
print(f"{pins} pin shapes copied to datatype {DRAWING_DATATYPE}")
print(f"metal  shapes in {top.name}")
for name, number in METALS.items():
    index = layout.find_layer(number, DRAWING_DATATYPE)
    print(f"{name:5}  {0 if index is None else top.shapes(index).size():8}")
print("via    shapes in the routing")
for name, count in via_counts.items():
    print(f"{name:5}  {count:8}")
print(f"wrote {args.output}")
