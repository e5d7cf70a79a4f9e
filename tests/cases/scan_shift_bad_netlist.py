# ============================================================================
# scan_shift_bad_netlist.py   Netlist copy with one broken scan chain
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--fault", choices=("swap", "enable"), required=True)
parser.add_argument("--chain", type=int, default=3)
arguments = parser.parse_args()

with open(arguments.netlist) as file:
    text = file.read()

# Scan flops with their statement spans
flop_pattern = re.compile(r"^ (SDF\w+) (\\\S+ |\S+) \((.*?)\);", re.M | re.S)
flops = {}
by_scan_input = {}
for match in flop_pattern.finditer(text):
    pins = dict(re.findall(r"\.(\w+)\((\\\S+ |[^()\s]*)\)", match[3]))
    name = match[2].strip()
    flops[name] = (match, pins)
    by_scan_input.setdefault(pins["SI"].strip(), []).append(name)

# Chain order, as far as flops join directly
order = []
net = f"scan_in[{arguments.chain}]"
while len(by_scan_input.get(net, [])) == 1 and len(order) < 40:
    name = by_scan_input[net][0]
    order.append(name)
    net = flops[name][1]["QN"].strip()
if len(order) < 21:
    sys.exit(f"chain {arguments.chain}: only {len(order)} directly joined flops found")

edits = {}
if arguments.fault == "swap":
    # Flops 10 and 20 trade their scan inputs
    first, second = order[10], order[20]
    first_input, second_input = flops[first][1]["SI"], flops[second][1]["SI"]
    edits[first] = (f".SI({first_input})", f".SI({second_input})")
    edits[second] = (f".SI({second_input})", f".SI({first_input})")
    print(f"swapped the scan inputs of {first} and {second}")
else:
    # Flop 10 loses its scan enable
    flop = order[10]
    enable = flops[flop][1]["SE"]
    edits[flop] = (f".SE({enable})", ".SE(1'b0)")
    print(f"tied the scan enable of {flop} low")

pieces = []
position = 0
for name in sorted(edits, key=lambda name: flops[name][0].start()):
    match = flops[name][0]
    old, new = edits[name]
    statement = match[0]
    if statement.count(old) != 1:
        sys.exit(f"{name}: {old} not found once")
    pieces += [text[position : match.start()], statement.replace(old, new)]
    position = match.end()
pieces.append(text[position:])

with open(arguments.output, "w") as file:
    file.write("".join(pieces))
