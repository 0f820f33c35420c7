# klayout -zz -r checks/views_gds.py -rd gds=GDS -rd lef=LEF -rd top=CELL
import os
import re

import pya


def finish(failures):
    # KLayout takes SystemExit as a normal end, so the exit status is set directly.
    for failure in failures:
        print(f"views: FAIL {top} GDS: {failure}", flush=True)
    if not failures:
        print(f"views: PASS {top} GDS", flush=True)
    os._exit(1 if failures else 0)


failures = []

# LEF
with open(lef) as handle:
    text = re.sub(r"#.*", "", handle.read())
macro = re.search(rf"^\s*MACRO\s+{re.escape(top)}\s*$(.*?)^\s*END\s+{re.escape(top)}\s*$", text, re.M | re.S)
if not macro:
    failures.append(f"{lef} holds no macro {top}")
    finish(failures)
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro[1], re.M)
origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", macro[1], re.M)
pins = set(re.findall(r"^\s*PIN\s+(\S+)\s*$", macro[1], re.M))
if not size or not pins:
    failures.append(f"{lef} gives no SIZE or no PIN for {top}")
    finish(failures)
width, height = float(size[1]), float(size[2])
left, bottom = (-float(origin[1]), -float(origin[2])) if origin else (0.0, 0.0)

# TOP CELL
layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    failures.append(f"top cells {tops}, not [{top}]")
    finish(failures)
cell = layout.cell(top)

# OUTLINE
# The cell's extent and its placement boundary (189/4) are the LEF's SIZE, to one
# database unit.
expected = pya.DBox(left, bottom, left + width, bottom + height)
bounds = cell.dbbox()
if max(abs(a - b) for a, b in zip((bounds.left, bounds.bottom, bounds.right, bounds.top),
                                   (expected.left, expected.bottom, expected.right, expected.top))) > layout.dbu:
    failures.append(f"extent {bounds} against the LEF's {expected}")
boundary = layout.find_layer(189, 4)
if boundary is None or cell.shapes(boundary).is_empty():
    failures.append("no placement boundary on 189/4")
elif cell.dbbox_per_layer(boundary) != expected:
    failures.append(f"placement boundary {cell.dbbox_per_layer(boundary)} against the LEF's {expected}")

# PIN LABELS
# Each pin has a label (datatype 25) in the top cell, on a pin shape (datatype 2) of the
# same layer.
labels = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 25:
        continue
    pin_layer = layout.find_layer(info.layer, 2)
    shapes = pya.Region(cell.shapes(pin_layer)) if pin_layer is not None else pya.Region()
    for shape in cell.shapes(index).each():
        if not shape.is_text():
            continue
        name = shape.text_string
        labels[name] = labels.get(name, 0) + 1
        spot = shape.text.trans.disp
        if not shapes.interacting(pya.Region(pya.Box(spot.x - 1, spot.y - 1, spot.x + 1, spot.y + 1))).count():
            failures.append(f"label {name} on {info.layer}/25 lies on no pin shape")
missing = sorted(pins - labels.keys())
extra = sorted(labels.keys() - pins)
if missing:
    failures.append(f"{len(missing)} LEF pins without a label, such as {missing[:5]}")
if extra:
    failures.append(f"{len(extra)} labels that name no LEF pin, such as {extra[:5]}")
print(f"views: {top} GDS {bounds.width():.2f} x {bounds.height():.2f} um, {len(labels)} pin labels, "
      f"{len(pins)} LEF pins", flush=True)
finish(failures)
