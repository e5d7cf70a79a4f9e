# ============================================================================
# views_check_gds.py   Read-back of the hand-off GDS
# ============================================================================

# Usage: klayout -b -rd gds=GDS -rd ports=RTL_PORTS [-rd cell=NAME] -r views_check_gds.py

import re
import sys

import pya

# The top cell must carry the views' cell name, menai_hre unless given.
DESIGN = globals().get("cell") or "menai_hre"

expected = {"VDD", "VSS"}
with open(ports) as stream:
    for line in stream:
        match = re.match(r"(input|output|inout)\s+\[\d+:\d+\]\s+(\S+)$", line.strip())
        if match:
            expected.add(match[2])
if len(expected) == 2:
    sys.exit(f"views_check gds: no ports in {ports}")

layout = pya.Layout()
layout.read(gds)
failures = []
tops = [cell.name for cell in layout.top_cells()]
if tops != [DESIGN]:
    failures.append(f"top cells {tops}, expected {DESIGN} alone")
    labels = set()
else:
    # Pin labels stand in the top cell itself.
    top = layout.cell(DESIGN)
    labels = set()
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels.add(shape.text_string)
    for name in sorted(expected - labels):
        failures.append(f"no label for port {name}")
    for name in sorted(labels - expected):
        failures.append(f"label {name} is no port of the RTL")

print(f"views_check gds: top cell {' '.join(tops)}, {len(labels)} labels")
for failure in failures:
    print(f"views_check gds: {failure}")
print(f"views_check gds: {len(failures)} failures")
sys.exit(1 if failures else 0)
