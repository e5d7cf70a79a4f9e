# ============================================================================
# count_lanes.py   Correlator lanes of a gate-level netlist
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--lanes", type=int, required=True)
arguments = parser.parse_args()

# Cells below u_covariance/g_lane[k], by lane
# Declarations share the names of the lane's nets, so only lines that start
# with a cell master are counted.
declaration = ("wire", "input", "output", "inout", "assign", "module")
instance_pattern = re.compile(r"^\s*(\w+)\s+\\?u_covariance[/.]g_lane\[(\d+)\]", re.M)
cells = {}
scan_flops = {}
with open(arguments.netlist) as file:
    for master, lane in instance_pattern.findall(file.read()):
        if master in declaration:
            continue
        lane = int(lane)
        cells[lane] = cells.get(lane, 0) + 1
        if master.startswith("SDF"):
            scan_flops[lane] = scan_flops.get(lane, 0) + 1

lanes = sorted(cells)
expected = list(range(arguments.lanes))
if not lanes:
    print(f"SCAN FAIL: lanes: no cell below u_covariance/g_lane in the netlist, {arguments.lanes} lanes expected")
    sys.exit(1)
flops = sorted(scan_flops.get(lane, 0) for lane in lanes)
each = f"{flops[0]}" if flops[0] == flops[-1] else f"{flops[0]} to {flops[-1]}"
print(f"SCAN lanes: {len(lanes)} correlator lanes in the netlist (u_covariance/g_lane[{lanes[0]}] to [{lanes[-1]}]), "
      f"{each} scan flops each, {arguments.lanes} expected")
if lanes != expected:
    print(f"SCAN FAIL: lanes: the netlist holds lanes {' '.join(str(lane) for lane in lanes)}, "
          f"the design file sets {arguments.lanes}")
    sys.exit(1)
