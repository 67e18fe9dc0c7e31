import re
import sys

import klayout.db as db

gds, top, layer_map, lef, result = sys.argv[1:6]

# LEF PINS AND LABEL LAYERS
text = open(lef).read()
size = re.search(r"\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text)
pins = {}
for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)", text, re.S):
    use = re.search(r"USE\s+(\w+)", body)
    rects = []
    for layer, boxes in re.findall(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|END)", body, re.S):
        rects += [(layer, [float(v) for v in box.split()]) for box in re.findall(r"RECT\s+([-\d.\s]+?)\s*;", boxes)]
    pins[name] = (use.group(1) if use else "SIGNAL", rects)
label_layers = {}
for line in open(layer_map):
    words = line.split()
    if len(words) == 4 and words[0] == "NAME" and words[1].endswith("/PIN"):
        label_layers[words[1][:-4]] = (int(words[2]), int(words[3]))

# LAYOUT
layout = db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
lines = []
lines.append(("PASS" if tops == [top] else "FAIL") + f" gds_top top cells {' '.join(tops) or 'none'}, expected {top}")
cell = layout.cell(top)
if cell is None:
    lines.append(f"FAIL gds_outline no cell {top}")
    lines.append("FAIL gds_labels no cell")
else:
    # The outline is the prBoundary shape where there is one, and the extent of
    # everything drawn otherwise.
    boundary = layout.find_layer(189, 4)
    box = cell.dbbox_per_layer(boundary) if boundary is not None else cell.dbbox()
    width, height = box.width(), box.height()
    expected = (float(size.group(1)), float(size.group(2))) if size else (None, None)
    ok = size and box.left == 0 and box.bottom == 0 and abs(width - expected[0]) < 0.0005 \
        and abs(height - expected[1]) < 0.0005
    source = "prBoundary 189/4" if boundary is not None else "drawn extent"
    lines.append(("PASS" if ok else "FAIL") + f" gds_outline {source} ({box.left:g},{box.bottom:g}) "
                 f"{width:g} x {height:g} um, LEF SIZE {expected[0]} BY {expected[1]}, extent {cell.dbbox()}")

    # Each supply tap must carry a label with its LEF pin's name, on its layer's
    # text datatype and inside the tap. Signal pins are counted the same way.
    texts = {}
    for layer, (number, datatype) in label_layers.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in cell.shapes(index).each():
            if shape.is_text():
                texts.setdefault(layer, []).append((shape.text_string, shape.text_dpos))
    faults = {"supply": [], "signal": []}
    counted = {"supply": 0, "signal": 0}
    for name, (use, rects) in pins.items():
        kind = "supply" if use in ("POWER", "GROUND") else "signal"
        for layer, (x_min, y_min, x_max, y_max) in rects:
            counted[kind] += 1
            inside = [label for label, point in texts.get(layer, [])
                      if x_min <= point.x <= x_max and y_min <= point.y <= y_max]
            if name not in inside:
                faults[kind].append(f"{name} on {layer} at ({x_min:g},{y_min:g}) has {' '.join(inside) or 'no label'}")
    for kind, figure in (("supply", "gds_tap_labels"), ("signal", "gds_pin_labels")):
        found = counted[kind] - len(faults[kind])
        lines.append(("PASS" if counted[kind] and not faults[kind] else "FAIL")
                     + f" {figure} {found} of {counted[kind]} {kind} pin shapes of the LEF carry their pin's label"
                     + (": " + "; ".join(faults[kind][:4]) if faults[kind] else ""))

with open(result, "w") as handle:
    for line in lines:
        status, name, figures = line.split(" ", 2)
        handle.write(f"{name} {status} {figures}\n")
