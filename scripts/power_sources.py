# ============================================================================
# power_sources.py   Supply feed points on the M7 straps
# ============================================================================

import sys

import odb

# Usage: openroad -exit -no_init -python scripts/power_sources.py DATABASE
# The chip's M8 straps cross the block's M7 straps every 21.6 um and feed
# them through vias there, so each crossing that lands on a strap is a source.
CROSSING_PITCH = 21.6

if len(sys.argv) < 2:
    sys.exit("usage: power_sources.py DATABASE")

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()

print("# Feed points of the chip's M8 straps on the block's M7 straps,")
print("# written by scripts/power_sources.py from the routed database.")
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    if net is None:
        sys.exit(f"power_sources.py: no net {net_name}")
    straps = []
    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == "M7":
                straps.append(box)
    if not straps:
        sys.exit(f"power_sources.py: {net_name} has no M7 straps")

    points = []
    y = CROSSING_PITCH / 2.0
    while y * units < die.yMax():
        for strap in straps:
            y_dbu = round(y * units)
            if strap.yMin() <= y_dbu <= strap.yMax():
                x = (strap.xMin() + strap.xMax()) / 2.0 / units
                points.append((x, y))
        y += CROSSING_PITCH
    points.sort()
    print(f"sources.{net_name} = [")
    for index in range(0, len(points), 4):
        row = points[index:index + 4]
        print("  " + ", ".join(f'["M7", {x:.3f}, {y:.3f}]' for x, y in row) + ",")
    print("]")
    print(f"# {net_name}: {len(points)} feed points on {len(straps)} strap pieces", file=sys.stderr)
