# ============================================================================
# scan_swap.py   Replace every plain flop by its scan twin
# ============================================================================

import os
import re
import sys

import odb

results_dir = os.environ.get("RESULTS_DIR", "build/flow")
db = odb.dbDatabase.create()
odb.read_db(db, f"{results_dir}/2_2_power_grid.odb")
block = db.getChip().getBlock()

# Scan enable net

scan_enable_port = block.findBTerm("scan_en")
scan_enable = scan_enable_port.getNet()
if scan_enable is None:
    scan_enable = odb.dbNet.create(block, "scan_en")
    scan_enable_port.connect(scan_enable)

# Swap

# scan_replace stops on this kit, so each DFFHQNx<n> is rebuilt as SDFHx<n> of
# the same flavour under its own name. CLK, D, QN and the supplies keep their
# nets, SE joins scan_en, and SI stays open until the chains are stitched
# after placement. Both cells give QN, so the logic sees no inversion.
plain_flop = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")
swapped = 0
for inst in list(block.getInsts()):
    match = plain_flop.match(inst.getMaster().getName())
    if match is None:
        continue
    scan_master = db.findMaster(f"SDFHx{match[1]}_ASAP7_75t_{match[2]}")
    if scan_master is None:
        sys.exit(f"no scan twin for {inst.getMaster().getName()}")
    name = inst.getName()
    connections = {
        iterm.getMTerm().getName(): iterm.getNet()
        for iterm in inst.getITerms()
        if iterm.getNet() is not None
    }
    inst.rename(f"{name}_plain")
    scan_flop = odb.dbInst.create(block, scan_master, name)
    odb.dbInst.destroy(inst)
    for pin, net in connections.items():
        scan_flop.findITerm(pin).connect(net)
    scan_flop.findITerm("SE").connect(scan_enable)
    swapped += 1

remaining = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF"))
print(f"scan_flops_swapped {swapped} plain_flops_left {remaining}")
odb.write_db(db, f"{results_dir}/2_3_scan.odb")
if remaining:
    sys.exit("plain flops left without a scan twin")
