import collections
import os
import sys

import pya

# masks by GDS layer number, named by the first entry of the layer map
names = {}
for line in open(os.environ["MASK_LAYER_MAP"]):
    words = line.split()
    if len(words) >= 4 and not words[0].startswith("#") and words[-2].isdigit():
        names.setdefault(int(words[-2]), words[0])

before = pya.Layout()
before.read(os.environ["MASK_BEFORE"])
after = pya.Layout()
after.read(os.environ["MASK_AFTER"])
top_name = os.environ["MASK_TOP"]
allowed = set(os.environ["MASK_ALLOWED"].split())


def layers_of(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}


layers_before, layers_after = layers_of(before), layers_of(after)
changed = collections.defaultdict(int)


def own_region(layout, cell, layers, key):
    if cell is None or key not in layers:
        return pya.Region()
    return pya.Region(cell.shapes(layers[key]))


def flat_region(layout, cell_index, trans, layers, key):
    if key not in layers:
        return pya.Region()
    region = pya.Region(layout.cell(cell_index).begin_shapes_rec(layers[key]))
    return region.transformed(trans)


def instance_trans(layout, cell):
    table = collections.defaultdict(list)
    for instance in cell.each_inst():
        table[(layout.cell(instance.cell_index).name, str(instance.cell_inst.trans))].append(
            (instance.cell_index, instance.cell_inst.trans))
    return table


top_before, top_after = before.cell(top_name), after.cell(top_name)
if top_before is None or top_after is None:
    sys.exit(f"FAIL no cell {top_name} in both layouts")

# cells present in both, shape by shape, and the instances of each
keys = sorted(set(layers_before) | set(layers_after))
names_before = {cell.name: cell for cell in before.each_cell()}
names_after = {cell.name: cell for cell in after.each_cell()}
used_before = {before.cell(index).name for index in top_before.called_cells()} | {top_name}
used_after = {after.cell(index).name for index in top_after.called_cells()} | {top_name}
for name in sorted(used_before | used_after):
    old, new = names_before.get(name), names_after.get(name)
    if old is None or new is None:
        # a cell that only one layout places is counted through the instances that place it
        continue
    for key in keys:
        difference = own_region(before, old, layers_before, key) ^ own_region(after, new, layers_after, key)
        if not difference.is_empty():
            changed[key] += difference.count()
    old_places, new_places = instance_trans(before, old), instance_trans(after, new)
    for place in set(old_places) ^ set(new_places) | {place for place in old_places if len(old_places[place]) != len(new_places.get(place, []))}:
        for key in keys:
            region = pya.Region()
            for index, trans in old_places.get(place, []):
                region += flat_region(before, index, trans, layers_before, key)
            other = pya.Region()
            for index, trans in new_places.get(place, []):
                other += flat_region(after, index, trans, layers_after, key)
            difference = region ^ other
            if not difference.is_empty():
                changed[key] += difference.count()

masks = collections.defaultdict(int)
for (layer, datatype), count in changed.items():
    masks[names.get(layer, f"layer {layer}")] += count
for mask in sorted(masks):
    print(f"mask {mask}: {masks[mask]} differing shapes")
outside = sorted(set(masks) - allowed)
if not masks:
    print("FAIL the layouts are equal, so no mask changes")
    sys.exit(1)
if outside:
    print(f"FAIL masks outside {' '.join(sorted(allowed))} changed: {' '.join(outside)}")
    sys.exit(1)
print(f"masks changed: {' '.join(sorted(masks))}")
