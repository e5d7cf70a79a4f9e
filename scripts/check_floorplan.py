# ============================================================================
# check_floorplan.py   Floorplan, pin, macro, layer and scan chain targets
# ============================================================================

import argparse
import glob
import os
import re
import sys
import tomllib

import odb

parser = argparse.ArgumentParser(
    description="Hold a placed or routed menai_hre to its floorplan and scan targets."
)
parser.add_argument("database", nargs="?", help="OpenROAD database (.odb)")
parser.add_argument("--def", dest="def_file", help="DEF to read instead of a database")
parser.add_argument("--limits", default="signoff/menai_hre.limits.toml")
parser.add_argument("--stage", choices=["placed", "final"], default="final")
parser.add_argument("--require-chains", action="store_true")
arguments = parser.parse_args()

failures = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
    if not passed:
        failures.append(name)


# ============================================================================
# Design
# ============================================================================

db = odb.dbDatabase.create()
if arguments.def_file:
    platform = os.environ.get(
        "PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")
    )
    lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    lef_files += sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
    lef_files += [f"{platform}/lef/fakeram7_128x64.lef", f"{platform}/lef/fakeram_256x64.lef"]
    for lef in lef_files:
        odb.read_lef(db, lef)
    odb.read_def(db.getTech(), arguments.def_file)
elif arguments.database:
    odb.read_db(db, arguments.database)
else:
    sys.exit("give a database or --def")
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
with open(arguments.limits, "rb") as limits_file:
    limits = tomllib.load(limits_file)

die = block.getDieArea()
core = block.getCoreArea()
die_width = die.xMax() - die.xMin()
die_height = die.yMax() - die.yMin()


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def microns(value):
    return value / dbu


def wire_shapes(net):
    # Layer and box of every segment and via of a routed signal net
    wire = net.getWire()
    if wire is None:
        return
    path_iterator = odb.dbWirePathItr()
    path_iterator.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while path_iterator.getNextPath(path):
        while path_iterator.getNextShape(shape):
            yield shape.layer, box_of(shape.shape.getBox())


# The keep-out of the floorplan: a fifth of the die width, centred on the
# south edge, a quarter of the die height deep.
keepout = (
    die.xMin() + die_width * 2 // 5,
    die.yMin(),
    die.xMin() + die_width * 3 // 5,
    die.yMin() + die_height // 4,
)
keepout_in_core = (keepout[0], max(keepout[1], core.yMin()), keepout[2], keepout[3])

# ============================================================================
# Utilization over the core less the keep-out
# ============================================================================

cell_area = 0
macro_area = 0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight()
    if master.isBlock():
        macro_area += area
    elif master.getType() != "CORE_SPACER" and not master.getName().startswith("DECAP"):
        cell_area += area
core_area = core.dx() * core.dy()
keepout_area = max(0, min(keepout[2], core.xMax()) - max(keepout[0], core.xMin())) * max(
    0, min(keepout[3], core.yMax()) - max(keepout[1], core.yMin())
)
utilization = 100.0 * (cell_area + macro_area) / (core_area - keepout_area)
# The routed design must read 52% within one point. The clock trees, hold
# and port buffers add about 1.2 points after detailed placement (45.92% in
# run R04 to 47.13% in run R07 at the same cells), so a placed database may
# read up to 2.5 points below the routed band.
bands = {"placed": (48.5, 53.0), "final": (51.0, 53.0)}
low, high = bands[arguments.stage]
report(
    "utilization",
    low <= utilization <= high,
    f"{utilization:.2f}% of the core less the keep-out, allowed {low:.1f} to {high:.1f}% ({arguments.stage})",
)

# ============================================================================
# Keep-out
# ============================================================================

placement_cover = any(covers(box_of(b.getBBox()), keepout_in_core) for b in block.getBlockages())
report("keepout placement", placement_cover, "placement blockage over the keep-out")

obstructed = set()
for obstruction in block.getObstructions():
    if covers(box_of(obstruction.getBBox()), keepout):
        obstructed.add(obstruction.getBBox().getTechLayer().getName())
routing_layers = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
missing = [name for name in routing_layers if name not in obstructed]
report("keepout obstructions", not missing, "every routing layer" if not missing else f"missing on {' '.join(missing)}")

intruders = []
for inst in block.getInsts():
    if inst.isPlaced() and overlaps(box_of(inst.getBBox()), keepout):
        intruders.append(f"cell {inst.getName()}")
for row in block.getRows():
    if overlaps(box_of(row.getBBox()), keepout):
        intruders.append(f"row {row.getName()}")
for net in block.getNets():
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if overlaps(box_of(sbox), keepout):
                layer = sbox.getTechLayer() or sbox.getTechVia().getTopLayer()
                intruders.append(f"supply {net.getName()} on {layer.getName()}")
    for layer, shape_box in wire_shapes(net):
        if overlaps(shape_box, keepout):
            intruders.append(f"wire {net.getName()} on {layer.getName()}")
            break
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for pin_box in bpin.getBoxes():
            if overlaps(box_of(pin_box), keepout):
                intruders.append(f"pin {bterm.getName()}")
report(
    "keepout empty",
    not intruders,
    "no cell, row, wire or pin" if not intruders else f"{len(intruders)} objects, first {intruders[:5]}",
)

# ============================================================================
# Pin sides
# ============================================================================


def port_edge(bterm):
    boxes = [box_of(b) for pin in bterm.getBPins() for b in pin.getBoxes()]
    if not boxes:
        return None, None
    box = boxes[0]
    if box[0] <= die.xMin():
        return "west", box
    if box[2] >= die.xMax():
        return "east", box
    if box[3] >= die.yMax():
        return "north", box
    if box[1] <= die.yMin():
        return "south", box
    return "inside", box


def wanted_edge(name):
    if name.startswith("phase_"):
        return "west"
    if name.startswith("band_"):
        return "east"
    if name.startswith("reg_"):
        return "north"
    return "south"


misplaced = []
clock_box = None
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    edge, box = port_edge(bterm)
    if edge != wanted_edge(bterm.getName()):
        misplaced.append(f"{bterm.getName()} on {edge}")
    if bterm.getName() == "core_clk":
        clock_box = box
report(
    "pin sides",
    not misplaced,
    "phase west, band east, reg north, the rest south" if not misplaced else f"{len(misplaced)} ports, first {misplaced[:5]}",
)

# core_clk enters beside the keep-out, at most 10 um from its west side.
if clock_box is None:
    report("core_clk pin", False, "core_clk is not placed")
else:
    distance = min(abs(clock_box[2] - keepout[0]), abs(clock_box[0] - keepout[2]))
    report("core_clk pin", clock_box[1] <= die.yMin() and distance <= 10 * dbu, f"{microns(distance):.2f} um from the keep-out")

# ============================================================================
# Macros
# ============================================================================

# Both masters have every signal pin on one edge, so the placed pin edge
# shows the orientation: it must face a channel at least 4 um wide that holds
# no other macro and lies inside the core.
channel_minimum = 4 * dbu
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
macro_faults = []
for inst in macros:
    name = inst.getName()
    box = box_of(inst.getBBox())
    if inst.getOrient() not in ("R0", "MY"):
        macro_faults.append(f"{name} is {inst.getOrient()}")
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        macro_faults.append(f"{name} is {inst.getPlacementStatus()}")
    if not covers(box_of(core), box):
        macro_faults.append(f"{name} leaves the core")
    if overlaps(box, keepout):
        macro_faults.append(f"{name} enters the keep-out")
    for other in macros:
        if other is not inst and overlaps(box, box_of(other.getBBox())):
            macro_faults.append(f"{name} overlaps {other.getName()}")
    pins = [box_of(iterm.getBBox()) for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"]
    if all(pin[0] <= box[0] for pin in pins):
        channel = (box[0] - channel_minimum, box[1], box[0], box[3])
    elif all(pin[2] >= box[2] for pin in pins):
        channel = (box[2], box[1], box[2] + channel_minimum, box[3])
    else:
        macro_faults.append(f"{name} has pins off its west and east edges")
        continue
    if not covers(box_of(core), channel) or any(
        overlaps(channel, box_of(other.getBBox())) for other in macros if other is not inst
    ):
        macro_faults.append(f"{name} pins face no channel")
report(
    "macros",
    bool(macros) and not macro_faults,
    f"{len(macros)} macros, R0 or MY, pins on a channel" if not macro_faults else "; ".join(macro_faults[:6]),
)

# ============================================================================
# Supplies
# ============================================================================

# Every supply pin of every instance must sit on a supply net of its own type,
# and each supply net needs grid wiring and a block pin.
supply_faults = []
for inst in block.getInsts():
    for iterm in inst.getITerms():
        kind = iterm.getSigType()
        if kind not in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        if net is None:
            supply_faults.append(f"{inst.getName()}/{iterm.getMTerm().getName()} unconnected")
        elif net.getSigType() != kind:
            supply_faults.append(f"{inst.getName()}/{iterm.getMTerm().getName()} on {net.getName()}")
supply_nets = [net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")]
for kind in ("POWER", "GROUND"):
    if not any(net.getSigType() == kind for net in supply_nets):
        supply_faults.append(f"no {kind.lower()} net")
for net in supply_nets:
    if not net.getBTerms():
        supply_faults.append(f"{net.getName()} has no block pin")
    if not any(swire.getWires() for swire in net.getSWires()):
        supply_faults.append(f"{net.getName()} has no grid wiring")
report(
    "supplies",
    not supply_faults,
    f"{len(supply_nets)} supply nets, every supply pin connected" if not supply_faults
    else "; ".join(supply_faults[:6]) + (f" and {len(supply_faults) - 6} more" if len(supply_faults) > 6 else ""),
)

# ============================================================================
# SLVT share
# ============================================================================

# Filler carries no logic and comes in every flavour, so it is not counted.
slvt_limit = 28.0
cells = [inst for inst in block.getInsts()
         if not inst.getMaster().isBlock() and inst.getMaster().getType() != "CORE_SPACER"]
slvt = [inst for inst in cells if inst.getMaster().getName().endswith("_ASAP7_75t_SL")]
slvt_share = 100.0 * len(slvt) / len(cells) if cells else 100.0
report(
    "slvt share",
    bool(cells) and slvt_share <= slvt_limit,
    f"{slvt_share:.1f}% of {len(cells)} cells, at most {slvt_limit:.0f}%",
)

# ============================================================================
# Routing layers
# ============================================================================

top_layer = tech.findLayer(limits["routing"]["top_layer"])
top_level = top_layer.getRoutingLevel()
high_objects = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for pin_box in bpin.getBoxes():
            if pin_box.getTechLayer().getRoutingLevel() > top_level:
                high_objects.append(f"pin {bterm.getName()}")
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    for layer, shape_box in wire_shapes(net):
        if layer.getRoutingLevel() > top_level:
            high_objects.append(f"wire {net.getName()} on {layer.getName()}")
            break
flow_setting = "unset"
config = "flow/config.mk"
if os.path.exists(config):
    for line in open(config):
        setting = re.match(r"\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)", line)
        if setting:
            flow_setting = setting[1]
if flow_setting not in ("unset", top_layer.getName()):
    high_objects.append(f"flow/config.mk MAX_ROUTING_LAYER {flow_setting}")
report(
    "routing layers",
    not high_objects,
    f"signal pins and wires up to {top_layer.getName()}, flow setting {flow_setting}"
    if not high_objects
    else f"{len(high_objects)} above {top_layer.getName()}, first {high_objects[:5]}",
)

# ============================================================================
# Scan chains
# ============================================================================

scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
plain_flops = [
    inst.getName()
    for inst in block.getInsts()
    if inst.getMaster().isSequential()
    and not inst.getMaster().isBlock()
    and not inst.getMaster().getName().startswith(("SDF", "ICG"))
]
report(
    "scan flops",
    scan_flops and not plain_flops,
    f"{len(scan_flops)} scan flops, {len(plain_flops)} plain flops",
)


def single_input(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if len(inputs) == 1 and len(outputs) == 1 and not inst.getMaster().isSequential():
        return inputs[0], outputs[0]
    return None


def scan_loads(net):
    # Scan inputs and ports reached from a net through buffers and inverters
    loads = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith("SDF") and iterm.getMTerm().getName() == "SI":
            loads.append(inst)
        elif single_input(inst) and single_input(inst)[1].getNet() is not None:
            loads += scan_loads(single_input(inst)[1].getNet())
    loads += [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    return loads


clock_domain_memo = {}


def clock_domain(net):
    # Functional clock port behind a clock pin, through buffers, gates and the
    # root multiplexers; the scan clock and test_mode are left out
    if net is None:
        return None
    if net.getName() in clock_domain_memo:
        return clock_domain_memo[net.getName()]
    clock_domain_memo[net.getName()] = None
    domain = None
    for bterm in net.getBTerms():
        if bterm.getName() in ("core_clk", "reg_clk"):
            domain = bterm.getName()
    for iterm in net.getITerms():
        if iterm.isOutputSignal() and domain is None:
            for source in iterm.getInst().getITerms():
                if source.isInputSignal() and source.getMTerm().getName() not in ("ENA", "SE"):
                    domain = domain or clock_domain(source.getNet())
    clock_domain_memo[net.getName()] = domain
    return domain


def flop_domain(inst):
    return clock_domain(inst.findITerm("CLK").getNet())


def data_source(net):
    # Driver of a net through buffers and inverters: a flop, a port or logic
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            if inst.getMaster().isSequential():
                return inst
            through = single_input(inst)
            if through and through[0].getNet() is not None:
                return data_source(through[0].getNet())
            return None
    return None


asynchronous_ports = ("core_rst_n", "reg_rst_n")


def first_synchronizer_stage(inst):
    net = inst.findITerm("D").getNet()
    source = data_source(net) if net is not None else None
    if isinstance(source, odb.dbBTerm):
        return source.getName() in asynchronous_ports
    if isinstance(source, odb.dbInst) and source.getMaster().isSequential():
        return flop_domain(source) != flop_domain(inst)
    return False


stitched = [inst for inst in scan_flops if inst.findITerm("SI").getNet() is not None]
if not stitched and not arguments.require_chains:
    print("NOTE  scan chains           not stitched yet, nothing to trace")
else:
    chains = []
    chain_faults = []
    seen = set()
    for index in range(16):
        port = block.findBTerm(f"scan_in[{index}]")
        chain = []
        net = port.getNet() if port else None
        ending = None
        while net is not None:
            loads = scan_loads(net)
            flops = [load for load in loads if isinstance(load, odb.dbInst)]
            outputs = [load for load in loads if isinstance(load, odb.dbBTerm)]
            if outputs and not flops:
                # A functional output can share the last flop with scan_out
                names = [output.getName() for output in outputs]
                ending = f"scan_out[{index}]" if f"scan_out[{index}]" in names else names[0]
                break
            if len(flops) != 1 or flops[0].getName() in seen:
                chain_faults.append(f"chain {index} forks or loops after {len(chain)} flops")
                break
            flop = flops[0]
            seen.add(flop.getName())
            chain.append(flop)
            net = flop.findITerm("QN").getNet()
        if ending != f"scan_out[{index}]":
            chain_faults.append(f"chain {index} ends at {ending}")
        chains.append(chain)
        domains = {flop_domain(flop) for flop in chain}
        wanted = "reg_clk" if index == 15 else "core_clk"
        if domains - {wanted}:
            chain_faults.append(f"chain {index} holds {sorted(d or 'unclocked' for d in domains)}")
        if chain and first_synchronizer_stage(chain[-1]):
            chain_faults.append(f"chain {index} ends on synchronizer stage {chain[-1].getName()}")
    unchained = len(scan_flops) - len(seen)
    if unchained:
        chain_faults.append(f"{unchained} scan flops in no chain")
    core_lengths = [len(chain) for chain in chains[:15]]
    if core_lengths and max(core_lengths) - min(core_lengths) > 1:
        chain_faults.append(f"core chains from {min(core_lengths)} to {max(core_lengths)} flops")
    report(
        "scan chains",
        not chain_faults,
        f"16 chains, core {min(core_lengths)} to {max(core_lengths)}, reg_clk {len(chains[15])}"
        if not chain_faults
        else "; ".join(chain_faults[:6]),
    )

print(f"floorplan check: {len(failures)} failed" + (f" ({', '.join(failures)})" if failures else ""))
sys.exit(1 if failures else 0)
