import re
import sys

import klayout.db as db

# SUPPLY TAP LABELS
# The layout names each TopMetal1 tap (VDD_AON_north_0 and so on), while the
# abstract, the Liberty, the netlist with supplies and the UPF have one pin per
# rail. The hand-off GDS labels every tap with its rail, so the chip's LVS sees
# three supply ports.
source, target, top_name = sys.argv[1:4]
tap = re.compile(r"^(VDD_AON|VDD_TRL|VSS)_(north|south)_\d+$")

layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"handoff_gds: no top cell {top_name} in {source}")

renamed = 0
rails = set()
for layer in layout.layer_indexes():
    for shape in top.shapes(layer).each():
        if not shape.is_text():
            continue
        match = tap.match(shape.text_string)
        if match:
            text = shape.text
            text.string = match.group(1)
            shape.text = text
            renamed += 1
            rails.add(match.group(1))

if rails != {"VDD_AON", "VDD_TRL", "VSS"}:
    sys.exit(f"handoff_gds: taps of {sorted(rails)} found, expected VDD_AON, VDD_TRL and VSS")
layout.write(target)
print(f"handoff_gds: {renamed} tap labels of {top_name} renamed to their rails, written to {target}")
