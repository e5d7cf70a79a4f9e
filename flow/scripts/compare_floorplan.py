# ============================================================================
# compare_floorplan.py   Outline, pins and straps against a release
# ============================================================================

import argparse
import sys

import odb

parser = argparse.ArgumentParser(
    description="Compare a floorplan's die, core, keep-out, pins and M7 straps with a released database."
)
parser.add_argument("database", help="database of the build under test (.odb)")
parser.add_argument("reference", help="database of the release (.odb)")
parser.add_argument("--shown", type=int, default=5, help="differences printed per item")
arguments = parser.parse_args()


def load(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        sys.exit(f"compare_floorplan: cannot read {path}")
    block = db.getChip().getBlock()
    if block is None:
        sys.exit(f"compare_floorplan: {path} holds no block")
    return block


def box(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


# ============================================================================
# Items
# ============================================================================

def outline(block):
    return {"die": box(block.getDieArea()), "core": box(block.getCoreArea())}


def pins(block):
    shapes = {}
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                shapes.setdefault(bterm.getName(), []).append((shape.getTechLayer().getName(), *box(shape)))
    order = sorted(shapes, key=lambda name: min(shapes[name])[1:])
    return {name: sorted(shapes[name]) for name in shapes}, order


def obstructions(block):
    found = []
    for obstruction in block.getObstructions():
        found.append((obstruction.getBBox().getTechLayer().getName(), *box(obstruction.getBBox())))
    for blockage in block.getBlockages():
        found.append(("placement", int(blockage.isSoft()), *box(blockage.getBBox())))
    return sorted(found)


def straps(block, layer_name):
    found = []
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia() or wire.getTechLayer().getName() != layer_name:
                    continue
                found.append((net.getName(), *box(wire)))
    return sorted(found)


# ============================================================================
# Comparison
# ============================================================================

failures = []


def compare(name, ours, theirs):
    if ours == theirs:
        count = len(theirs) if isinstance(theirs, (list, dict)) else 1
        print(f"PASS  {name:<14} {count} equal")
        return
    failures.append(name)
    if isinstance(theirs, dict):
        keys = sorted(set(ours) | set(theirs))
        differing = [key for key in keys if ours.get(key) != theirs.get(key)]
        print(f"FAIL  {name:<14} {len(differing)} of {len(keys)} differ")
        for key in differing[: arguments.shown]:
            print(f"      {key}: {ours.get(key)} against {theirs.get(key)}")
        return
    extra = sorted(set(ours) - set(theirs))
    missing = sorted(set(theirs) - set(ours))
    print(f"FAIL  {name:<14} {len(extra)} not in the release, {len(missing)} missing")
    for item in extra[: arguments.shown]:
        print(f"      extra   {item}")
    for item in missing[: arguments.shown]:
        print(f"      missing {item}")


block = load(arguments.database)
reference = load(arguments.reference)

compare("outline", outline(block), outline(reference))
our_pins, our_order = pins(block)
their_pins, their_order = pins(reference)
compare("pins", our_pins, their_pins)
compare("pin_order", our_order, their_order)
compare("obstructions", obstructions(block), obstructions(reference))
compare("straps_M7", straps(block, "M7"), straps(reference, "M7"))
if not straps(reference, "M7"):
    failures.append("straps_M7")
    print("FAIL  straps_M7      the release has no M7 strap to compare")

if failures:
    print(f"compare_floorplan: FAIL ({', '.join(failures)})")
    sys.exit(1)
print("compare_floorplan: PASS")
