import os
import sys

import pya

# technology and LEF paths given outright, since the .lyt would look for its LEFs beside the DEF
technology = pya.Technology()
technology.load(os.environ["FLOW_LYT"])
options = technology.load_layout_options
options.lefdef_config.lef_files = os.environ["FLOW_LEFS"].split()
options.lefdef_config.map_file = os.environ["FLOW_LAYER_MAP"]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.environ["FLOW_DEF"], options)
top_name = os.environ["FLOW_TOP"]
top = layout.cell(top_name)

# cells from their own layouts, replacing the LEF views
placed = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        placed.add(cell.name)
        cell.clear()
for path in os.environ["FLOW_CELL_GDS"].split():
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_name)
merged_top.copy_tree(layout.cell(top_name))

faults = []
for cell in merged.each_cell():
    if cell.is_empty() and cell.name in placed:
        faults.append(f"cell {cell.name} has no layout")
    if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
        faults.append(f"cell {cell.name} is not placed")

# pin shapes of the top cell also on the drawing datatype, where the decks look for metal
pin_datatype = int(os.environ["FLOW_PIN_DATATYPE"])
drawing_datatype = int(os.environ["FLOW_DRAWING_DATATYPE"])
copied = 0
for index in merged.layer_indexes():
    info = merged.get_info(index)
    if info.datatype != pin_datatype:
        continue
    pins = pya.Region(merged_top.shapes(index))
    drawing = merged.layer(info.layer, drawing_datatype)
    missing = pins - pya.Region(merged_top.shapes(drawing))
    merged_top.shapes(drawing).insert(missing)
    copied += missing.count()

merged.write(os.environ["FLOW_GDS"])
print(f"gds: {len(list(merged.each_cell()))} cells, {copied} pin shapes copied to datatype {drawing_datatype}")
for fault in faults:
    print(f"FAIL {fault}")
sys.exit(1 if faults else 0)
