import sys

import klayout.db as db

# Two streams of one block are compared shape by shape: the XOR of every layer under the top
# cell, flattened, and the labels of every layer. Cell names and dates may differ.
first_path, second_path = sys.argv[1:3]
top_name = sys.argv[3] if len(sys.argv) > 3 else "pickaxe_mmu"


def load(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"FAIL: {path} has no cell {top_name}")
    return layout, top


def labels(layout, top, layer):
    found = set()
    shapes = top.begin_shapes_rec(layer)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.add((text.string, text.x, text.y))
        shapes.next()
    return found


first, first_top = load(first_path)
second, second_top = load(second_path)
if first.dbu != second.dbu:
    sys.exit(f"FAIL: database units {first.dbu} and {second.dbu}")

layers = {}
for layout in (first, second):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = info

failures = 0
shapes_compared = 0
for key in sorted(layers):
    info = layers[key]
    first_layer = first.find_layer(info)
    second_layer = second.find_layer(info)
    first_region = db.Region(first_top.begin_shapes_rec(first_layer)) if first_layer is not None else db.Region()
    second_region = db.Region(second_top.begin_shapes_rec(second_layer)) if second_layer is not None else db.Region()
    difference = first_region ^ second_region
    shapes_compared += first_region.count()
    first_labels = labels(first, first_top, first_layer) if first_layer is not None else set()
    second_labels = labels(second, second_top, second_layer) if second_layer is not None else set()
    if not difference.is_empty() or first_labels != second_labels:
        failures += 1
        print(f"FAIL: layer {key[0]}/{key[1]}: {difference.count()} shapes in the XOR, "
              f"{len(first_labels ^ second_labels)} labels in one stream only")

if failures:
    print(f"streams: {failures} layers differ")
    sys.exit(1)
print(f"streams: no shape or label differs on {len(layers)} layers ({shapes_compared} shapes in the first)")
