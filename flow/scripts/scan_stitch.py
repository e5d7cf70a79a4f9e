# ============================================================================
# scan_stitch.py   Scan chains by clock, region and placement
# ============================================================================

import os
import re
import sys

import odb

results_dir = os.environ.get("RESULTS_DIR", "build/flow")
db = odb.dbDatabase.create()
odb.read_db(db, f"{results_dir}/3_2_global_place.odb")
block = db.getChip().getBlock()

chain_count = 16
core_chains = 15
asynchronous_ports = ("core_rst_n", "reg_rst_n")

# ============================================================================
# Clock of each flop
# ============================================================================

# A clock pin is traced back through buffers, regional gates and the root
# multiplexer to core_clk or reg_clk. The scan clock and the gate enables
# are not followed. The regional gate met on the way names the region.
trace_memo = {}


def trace_clock(net):
    if net is None:
        return None, "ungated"
    if net.getName() in trace_memo:
        return trace_memo[net.getName()]
    trace_memo[net.getName()] = (None, "ungated")
    result = (None, "ungated")
    for bterm in net.getBTerms():
        if bterm.getName() in ("core_clk", "reg_clk"):
            result = (bterm.getName(), "ungated")
    for iterm in net.getITerms():
        if result[0] is not None or not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        for source in inst.getITerms():
            if source.isInputSignal() and source.getMTerm().getName() not in ("ENA", "SE"):
                domain, region = trace_clock(source.getNet())
                if domain is not None:
                    gate = re.search(r"u_gate_(\w+)", inst.getName())
                    if inst.getMaster().getName().startswith("ICG") and gate:
                        region = gate[1]
                    result = (domain, region)
                    break
    trace_memo[net.getName()] = result
    return result


def single_input(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if len(inputs) == 1 and len(outputs) == 1 and not inst.getMaster().isSequential():
        return inputs[0]
    return None


def data_source(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            if inst.getMaster().isSequential():
                return inst
            through = single_input(inst)
            if through is not None and through.getNet() is not None:
                return data_source(through.getNet())
    return None


flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
domain_of = {}
region_of = {}
for flop in flops:
    domain_of[flop.getName()], region_of[flop.getName()] = trace_clock(flop.findITerm("CLK").getNet())


# A synchronizer's first stage takes its data from an asynchronous reset port
# or from a flop of the other clock.
def first_stage(flop):
    net = flop.findITerm("D").getNet()
    source = data_source(net) if net is not None else None
    if isinstance(source, odb.dbBTerm):
        return source.getName() in asynchronous_ports
    if isinstance(source, odb.dbInst):
        return domain_of.get(source.getName()) != domain_of[flop.getName()]
    return False


unclocked = [name for name, domain in domain_of.items() if domain is None]
if unclocked:
    sys.exit(f"{len(unclocked)} scan flops reach no functional clock, first {unclocked[:3]}")

# ============================================================================
# Order
# ============================================================================

# Regions are visited in a loop around the floorplan, and each region is swept
# in bands 5 um high, west to east and back, so that a chain runs between
# neighbours.
region_order = ["corr_a", "input", "weights", "array_i", "ungated", "array_q", "format", "counts_on", "counts_off", "dump", "corr_b"]
band_height = 5 * block.getDbUnitsPerMicron()


def sweep(group):
    def key(flop):
        x, y = flop.getLocation()
        band = y // band_height
        return (band, x if band % 2 == 0 else -x)

    return sorted(group, key=key)


core_flops = []
for region in region_order + sorted(set(region_of.values()) - set(region_order)):
    core_flops += sweep([f for f in flops if domain_of[f.getName()] == "core_clk" and region_of[f.getName()] == region])
register_flops = sweep([f for f in flops if domain_of[f.getName()] == "reg_clk"])

chains = []
for index in range(core_chains):
    start = index * len(core_flops) // core_chains
    end = (index + 1) * len(core_flops) // core_chains
    chains.append(core_flops[start:end])
chains.append(register_flops)

# A chain that would end on a synchronizer's first stage ends on its nearest
# earlier flop that is not one, and the first stage moves up a place.
for chain in chains:
    for position in range(len(chain) - 1, 0, -1):
        if not first_stage(chain[-1]):
            break
        chain[position], chain[position - 1] = chain[position - 1], chain[position]

# ============================================================================
# Stitch
# ============================================================================

# scan_out is tied low in the RTL, so each port leaves its tie net for the
# last flop's output. Tie cells left without a load are removed.
for index, chain in enumerate(chains):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    net = scan_in.getNet()
    if net is None:
        net = odb.dbNet.create(block, f"scan_in[{index}]")
        scan_in.connect(net)
    for flop in chain:
        flop.findITerm("SI").connect(net)
        net = flop.findITerm("QN").getNet()
        if net is None:
            net = odb.dbNet.create(block, f"{flop.getName()}_scan")
            flop.findITerm("QN").connect(net)
    scan_out = block.findBTerm(f"scan_out[{index}]")
    tie_net = scan_out.getNet()
    scan_out.disconnect()
    scan_out.connect(net)
    if tie_net is not None and not tie_net.getBTerms():
        loads = [iterm for iterm in tie_net.getITerms() if iterm.isInputSignal()]
        if not loads:
            for iterm in list(tie_net.getITerms()):
                odb.dbInst.destroy(iterm.getInst())
            odb.dbNet.destroy(tie_net)

# A tie cell whose net now reaches nothing else is removed too, wherever
# synthesis put it.
for inst in list(block.getInsts()):
    if not inst.getMaster().getName().startswith("TIE"):
        continue
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
    if all(len(iterm.getNet().getITerms()) == 1 and not iterm.getNet().getBTerms() for iterm in outputs):
        for iterm in outputs:
            odb.dbNet.destroy(iterm.getNet())
        odb.dbInst.destroy(inst)

lengths = [len(chain) for chain in chains]
print(f"scan_chains {len(chains)} core_lengths {min(lengths[:core_chains])} to {max(lengths[:core_chains])} reg_clk_length {lengths[-1]}")
print(f"scan_regions {' '.join(f'{region}:{list(region_of.values()).count(region)}' for region in region_order)}")
odb.write_db(db, f"{results_dir}/3_3_scan_chains.odb")
