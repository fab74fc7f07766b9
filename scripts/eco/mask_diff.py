# ============================================================================
# mask_diff.py  GDS layers that a change altered, top cell against top cell
# ============================================================================
#
# Run as: klayout -zz -r mask_diff.py -rd before=A.gds -rd after=B.gds -rd report=OUT
# Shapes of the top cell are compared layer by layer, and the cell
# instances of the top cell as a set; the library cells are the kit's own.

import klayout.db as db

before_path = globals()["before"]
after_path = globals()["after"]
report_path = globals()["report"]
before = db.Layout()
before.read(before_path)
after = db.Layout()
after.read(after_path)


def shapes_by_layer(layout):
    top = layout.top_cell()
    table = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        items = set()
        for shape in top.shapes(index).each():
            items.add(str(shape.polygon) if shape.is_polygon() or shape.is_box() or shape.is_path()
                      else str(shape))
        if items:
            table[key] = items
    return table


def instances(layout):
    top = layout.top_cell()
    return {(layout.cell(inst.cell_index).name, str(inst.trans)) for inst in top.each_inst()}


old = shapes_by_layer(before)
new = shapes_by_layer(after)
lines = ["layer     shapes before  after  removed  added"]
changed = []
for key in sorted(set(old) | set(new)):
    a = old.get(key, set())
    b = new.get(key, set())
    removed = len(a - b)
    added = len(b - a)
    if removed or added:
        changed.append(f"{key[0]}/{key[1]}")
    lines.append(f"{key[0]:>3}/{key[1]:<3}  {len(a):>13}  {len(b):>5}  {removed:>7}  {added:>5}")

# Instances: library cells must stay as they are; via cells carry the cuts
# and their landing metal, so their layers count as changed where they differ
def via_layers(layout, name):
    cell = layout.cell(name)
    return {f"{layout.get_info(i).layer}/{layout.get_info(i).datatype}"
            for i in layout.layer_indexes() if not cell.shapes(i).is_empty()}


cells_before = instances(before)
cells_after = instances(after)
differ = cells_before ^ cells_after
library = sorted({name for name, _ in differ if name.startswith("sky130_")})
vias = {}
for name, _ in differ:
    if not name.startswith("sky130_"):
        vias[name] = vias.get(name, 0) + 1
for name, count in sorted(vias.items()):
    layout = after if after.has_cell(name) else before
    layers = sorted(via_layers(layout, name))
    lines.append(f"via {name}: {count} instances differ, layers {' '.join(layers)}")
    for layer in layers:
        if layer not in changed:
            changed.append(layer)
lines.append(f"top-cell instances: {len(cells_before)} before, {len(cells_after)} after, "
             f"{len(differ)} differ, {sum(1 for name, _ in differ if name.startswith('sky130_'))} "
             f"of them library cells")
if library:
    lines.append("library cells that differ: " + " ".join(library[:20]))
changed = sorted(changed, key=lambda text: [int(part) for part in text.split("/")])
lines.append("layers changed: " + (" ".join(changed) if changed else "none"))
with open(report_path, "w") as out:
    out.write("\n".join(lines) + "\n")
print(lines[-1])
