# ============================================================================
# region_areas.py   Cell area of each region at the target density
# ============================================================================

import argparse
import collections
import re
import sys

import odb

parser = argparse.ArgumentParser(description="Region table of a database, by instance name.")
parser.add_argument("database", help="database to count (.odb)")
parser.add_argument("--density", type=float, default=0.52, help="target utilization")
arguments = parser.parse_args()

database = odb.dbDatabase.create()
if odb.read_db(database, arguments.database) is None:
    sys.exit(f"region_areas: cannot read {arguments.database}")
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()

# Regions by instance name

lane_pattern = re.compile(r"^u_covariance/g_lane\\?\[(\d+)\\?\]")
lanes = 1 + max((int(found.group(1)) for inst in block.getInsts()
                 if (found := lane_pattern.match(inst.getName()))), default=-1)
if lanes < 2:
    sys.exit("region_areas: no correlator lanes in the database")
patterns = [
    ("u_input_stage/", "input"), ("u_array_i/", "array_i"), ("u_array_q/", "array_q"),
    ("u_output_formatter/", "format"), ("u_weight_store/", "weights"),
    ("u_register_port", "register port and control"), ("u_control_sequencer/", "register port and control"),
    ("u_covariance/u_dump/", "dump"), ("u_covariance/u_bank", "dump"),
    ("u_covariance/u_counts_off/", "counts_off"), ("u_covariance/u_counts_on/", "counts_on"),
    ("u_covariance/", "covariance control"),
]


def region_of(inst):
    name = inst.getName()
    if inst.getMaster().getName().startswith("TAPCELL"):
        return "taps"
    found = lane_pattern.match(name)
    if found:
        return "corr_a" if int(found.group(1)) < lanes // 2 else "corr_b"
    for prefix, region in patterns:
        if name.startswith(prefix):
            return region
    return "other"


# Count

cells = collections.Counter()
flops = collections.Counter()
macros = collections.Counter()
cell_area = collections.Counter()
macro_area = collections.Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    region = region_of(inst)
    area = master.getWidth() * master.getHeight() / units / units
    if master.isBlock():
        macros[region] += 1
        macro_area[region] += area
        continue
    cells[region] += 1
    cell_area[region] += area
    if master.getName().startswith(("SDF", "DFF")):
        flops[region] += 1

order = ["input", "array_i", "array_q", "format", "weights", "register port and control", "dump",
         "counts_off", "counts_on", "corr_a", "corr_b", "covariance control", "other", "taps"]
print(f"lanes {lanes}, density {arguments.density:.2f}")
print(f"{'region':<27} {'flops':>6} {'macros':>6} {'cells':>7} {'cell_um2':>10} {'at_density_um2':>14}")
for region in order + ["total"]:
    if region == "total":
        row = [sum(flops.values()), sum(macros.values()), sum(cells.values()),
               sum(cell_area.values()), sum(cell_area.values()) + sum(macro_area.values())]
    else:
        row = [flops[region], macros[region], cells[region], cell_area[region],
               cell_area[region] + macro_area[region]]
    print(f"{region:<27} {row[0]:>6} {row[1]:>6} {row[2]:>7} {row[3]:>10.1f} {row[4] / arguments.density:>14.1f}")
