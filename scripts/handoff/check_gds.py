# ============================================================================
# check_gds.py  Top cell, outline and pin shapes of the hand-off GDS
# ============================================================================
# Run as: $PYTHON_EXE scripts/handoff/check_gds.py GDS LEF TOP

import re
import sys

import klayout.db as db

# sky130 GDS layers of the LEF routing layers; pins carry purpose 16,
# drawn metal purpose 20
GDS_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_PURPOSE = 16
DRAWING_PURPOSE = 20

faults = 0


def item(ok, name, text):
    global faults
    if not ok:
        faults += 1
    print(f"{'ok' if ok else 'FAIL':4} {name:22} {text}")


def read_lef(path, macro):
    size = None
    pins = {}
    pin = None
    layer = None
    in_macro = in_obs = False
    with open(path) as lef:
        for raw in lef:
            line = raw.strip()
            if not in_macro:
                in_macro = line == f"MACRO {macro}"
                continue
            if match := re.match(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line):
                size = (float(match[1]), float(match[2]))
            elif match := re.match(r"PIN\s+(\S+)", line):
                pin = match[1]
                pins[pin] = []
            elif match := re.match(r"LAYER\s+(\S+)", line):
                layer = match[1]
            elif line == "OBS":
                in_obs = True
            elif line == "END" and in_obs:
                in_obs = False
            elif match := re.match(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line):
                if pin and not in_obs:
                    pins[pin].append((layer, *map(float, match.groups())))
            elif match := re.match(r"END\s+(\S+)", line):
                if match[1] == pin:
                    pin = None
                elif match[1] == macro:
                    break
    if size is None:
        sys.exit(f"check_gds: no macro {macro} with a SIZE in {path}")
    return size, pins


if len(sys.argv) != 4:
    sys.exit("usage: check_gds.py GDS LEF TOP")
gds_file, lef_file, top_name = sys.argv[1:]
size, pins = read_lef(lef_file, top_name)

layout = db.Layout()
layout.read(gds_file)
tops = [cell.name for cell in layout.top_cells()]
item(tops == [top_name], "gds/top", f"top cells {', '.join(tops)}")
if tops != [top_name]:
    print(f"gds: {faults} faults")
    sys.exit(1)
top = layout.cell(top_name)

box = top.dbbox()
outline = db.DBox(0, 0, *size)
item(box == outline, "gds/outline", f"bounding box {box}, LEF outline {outline}")

# ---------------------------------------------------------------- pins
# Each LEF pin rectangle must be covered by pin and drawn shapes of its
# layer in the top cell
def covered(rect, layer_name, purpose):
    index = layout.find_layer(GDS_LAYERS[layer_name], purpose)
    if index is None:
        return False
    near = db.Region()
    for shape in top.shapes(index).each_overlapping(rect):
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            near.insert(shape.polygon)
    return (db.Region(rect) - near).is_empty()


missing = []
count = 0
for name, shapes in pins.items():
    if not shapes:
        missing.append(f"{name} has no LEF shape")
    for layer_name, x1, y1, x2, y2 in shapes:
        count += 1
        if layer_name not in GDS_LAYERS:
            missing.append(f"{name} on unknown layer {layer_name}")
            continue
        rect = db.Box(round(x1 / layout.dbu), round(y1 / layout.dbu),
                      round(x2 / layout.dbu), round(y2 / layout.dbu))
        for purpose in (PIN_PURPOSE, DRAWING_PURPOSE):
            if not covered(rect, layer_name, purpose):
                missing.append(f"{name} {layer_name}/{purpose} at {x1} {y1}")
item(not missing, "gds/pins",
     f"{count} shapes of {len(pins)} LEF pins, {len(missing)} without pin and drawn shapes"
     + (": " + "; ".join(missing[:5]) if missing else ""))

print(f"gds: {faults} faults")
sys.exit(1 if faults else 0)
