# ============================================================================
# compare_floorplan.py   Outline, pins and straps against a release
# ============================================================================

import argparse
import json
import sys

import odb

parser = argparse.ArgumentParser(
    description="Compare a floorplan's die, core, keep-out, pins and M7 straps with a reference."
)
parser.add_argument("database", help="database of the build under test (.odb)")
parser.add_argument("reference", nargs="?", help="reference database (.odb) or text reference (.txt)")
parser.add_argument("--write", metavar="FILE", help="write the database's items as a text reference and stop")
parser.add_argument("--shown", type=int, default=5, help="differences printed per item")
arguments = parser.parse_args()
if not arguments.write and not arguments.reference:
    parser.error("a reference or --write is needed")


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
    print(f"FAIL  {name:<14} {len(extra)} not in the reference, {len(missing)} missing")
    for item in extra[: arguments.shown]:
        print(f"      extra   {item}")
    for item in missing[: arguments.shown]:
        print(f"      missing {item}")


def items(block):
    block_pins, order = pins(block)
    return {
        "outline": outline(block),
        "pins": block_pins,
        "pin_order": order,
        "obstructions": obstructions(block),
        "straps_M7": straps(block, "M7"),
    }


# ============================================================================
# Text reference
# ============================================================================

# JSON below a header of comment lines, in database units. Lists come back
# as tuples, so that they compare equal with the items of a database.
def tuples(value):
    if isinstance(value, list):
        return tuple(tuples(item) for item in value)
    if isinstance(value, dict):
        return {key: tuples(item) for key, item in value.items()}
    return value


def read_reference(path):
    try:
        with open(path) as stream:
            text = "".join(line for line in stream if not line.startswith("#"))
        loaded = json.loads(text)
    except (OSError, ValueError) as error:
        sys.exit(f"compare_floorplan: cannot read {path}: {error}")
    missing = [name for name in ("outline", "pins", "pin_order", "obstructions", "straps_M7") if name not in loaded]
    if missing:
        sys.exit(f"compare_floorplan: {path} lacks {', '.join(missing)}")
    reference = {name: tuples(value) for name, value in loaded.items()}
    reference["pins"] = {name: sorted(shapes) for name, shapes in reference["pins"].items()}
    reference["pin_order"] = list(reference["pin_order"])
    reference["obstructions"] = sorted(reference["obstructions"])
    reference["straps_M7"] = sorted(reference["straps_M7"])
    return reference


def write_reference(path, database, found):
    with open(path, "w") as stream:
        stream.write(f"# Floorplan reference written by flow/scripts/compare_floorplan.py --write from {database}\n")
        stream.write("# Die, core, keep-out and blockages, pins and their order, M7 straps, in database units\n")
        sections = []
        for name, value in found.items():
            if isinstance(value, dict) and name != "outline":
                entries = [f"  {json.dumps(key)}: {json.dumps(item)}" for key, item in value.items()]
            elif isinstance(value, list):
                entries = [f"  {json.dumps(item)}" for item in value]
            else:
                sections.append(f" {json.dumps(name)}: {json.dumps(value)}")
                continue
            opening, closing = ("{", "}") if isinstance(value, dict) else ("[", "]")
            sections.append(f" {json.dumps(name)}: {opening}\n" + ",\n".join(entries) + f"\n {closing}")
        stream.write("{\n" + ",\n".join(sections) + "\n}\n")


block = load(arguments.database)
ours = items(block)
if arguments.write:
    write_reference(arguments.write, arguments.database, ours)
    print(f"compare_floorplan: wrote {arguments.write}")
    sys.exit(0)
if arguments.reference.endswith(".odb"):
    theirs = items(load(arguments.reference))
else:
    theirs = read_reference(arguments.reference)

for name in ("outline", "pins", "pin_order", "obstructions", "straps_M7"):
    compare(name, ours[name], theirs[name])
if not theirs["straps_M7"]:
    failures.append("straps_M7")
    print("FAIL  straps_M7      the reference has no M7 strap to compare")

if failures:
    print(f"compare_floorplan: FAIL ({', '.join(failures)})")
    sys.exit(1)
print("compare_floorplan: PASS")
