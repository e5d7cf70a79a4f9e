# ============================================================================
# trace_chains.py   Scan chains traced through a gate-level netlist
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--chains", type=int, default=16)
parser.add_argument("--include", required=True)
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

# ============================================================================
# Netlist
# ============================================================================


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


with open(arguments.netlist) as file:
    source = file.read()
source = re.sub(r"//[^\n]*", "", source)
body = source[source.find(";") + 1 :]

instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
assign_pattern = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)

# Statements end at a semicolon outside escaped names.
statements = []
current = []
position = 0
while position < len(body):
    character = body[position]
    if character == "\\":
        end = position
        while end < len(body) and not body[end].isspace():
            end += 1
        current.append(body[position:end])
        position = end
        continue
    if character == ";":
        statements.append("".join(current))
        current = []
    else:
        current.append(character)
    position += 1

cells = {}
loads = {}
drivers = {}
aliases = []
for statement in statements:
    text = statement.strip()
    if not text or text.split()[0] in ("wire", "input", "output", "inout", "endmodule", "module"):
        continue
    match = assign_pattern.match(text)
    if match:
        aliases.append((net_name(match[1]), net_name(match[2])))
        continue
    match = instance_pattern.match(text)
    if not match:
        continue
    master, name = match[1], net_name(match[2])
    pins = {pin: net_name(net) for pin, net in pin_pattern.findall(match[3]) if net.strip()}
    cells[name] = (master, pins)
    for pin, net in pins.items():
        loads.setdefault(net, []).append((name, pin))

flops = sorted(name for name, (master, _) in cells.items() if master.startswith("SDF"))

# ============================================================================
# Scan path through one net
# ============================================================================

# From a net, buffers, inverters and assigns are followed to every scan input
# and scan_out port they reach. Other cells end the path, since functional
# logic hangs on the same flop outputs.


def endpoints(net, inversions, seen):
    if net in seen:
        return []
    seen.add(net)
    found = []
    if re.fullmatch(r"scan_out\[\d+\]", net):
        found.append(("port", net, inversions))
    for target, origin in aliases:
        if origin == net:
            found += endpoints(target, inversions, seen)
    for name, pin in loads.get(net, []):
        master, pins = cells[name]
        if master.startswith("SDF") and pin == "SI":
            found.append(("flop", name, inversions))
        elif master.startswith("BUF") and pin == "A" and "Y" in pins:
            found += endpoints(pins["Y"], inversions, seen)
        elif master.startswith("INV") and pin == "A" and "Y" in pins:
            found += endpoints(pins["Y"], inversions + 1, seen)
    return found


# ============================================================================
# Chains
# ============================================================================

problems = []
lengths = []
inversion_counts = []
on_chain = {}
for index in range(arguments.chains):
    net = f"scan_in[{index}]"
    chain = []
    inversions = 0
    while True:
        found = endpoints(net, 0, set())
        if len(found) != 1:
            where = chain[-1] if chain else f"scan_in[{index}]"
            listed = ", ".join(f"{kind} {name}" for kind, name, _ in found[:3]) or "nothing"
            problems.append(f"chain {index}: after {where} the scan path reaches {len(found)} ends ({listed})")
            chain = None
            break
        kind, name, hop = found[0]
        inversions += hop
        if kind == "port":
            if name != f"scan_out[{index}]":
                problems.append(f"chain {index}: ends on {name}")
                chain = None
            break
        if name in on_chain:
            problems.append(f"chain {index}: {name} met again, already in chain {on_chain[name]}")
            chain = None
            break
        on_chain[name] = index
        chain.append(name)
        inversions += 1
        net = cells[name][1].get("QN")
        if net is None:
            problems.append(f"chain {index}: {name} has no QN net")
            chain = None
            break
    lengths.append(len(chain) if chain else 0)
    inversion_counts.append(inversions if chain else 0)

# Every scan flop belongs to exactly one chain.
off_chain = [name for name in flops if name not in on_chain]
if off_chain:
    problems.append(f"{len(off_chain)} of {len(flops)} scan flops on no chain, first {off_chain[:3]}")

# ============================================================================
# Results
# ============================================================================

with open(arguments.include, "w") as file:
    file.write("// Generated by tests/scan_shift/trace_chains.py from the netlist under test\n")
    for index in range(arguments.chains):
        file.write(f"chain_length[{index}] = {lengths[index]};\n")
        file.write(f"chain_invert[{index}] = {inversion_counts[index] % 2};\n")

with open(arguments.report, "w") as file:
    file.write(f"{'chain':<7}{'flops':>7}{'inversions':>12}  first and last flop\n")
    for index in range(arguments.chains):
        members = [name for name, owner in on_chain.items() if owner == index]
        ends = f"{members[0]}  {members[-1]}" if members and lengths[index] else "-"
        file.write(f"{index:<7}{lengths[index]:>7}{inversion_counts[index]:>12}  {ends}\n")

for problem in problems:
    print(f"SCAN FAIL: trace: {problem}")
traced = sum(1 for length in lengths if length)
print(f"SCAN trace: {traced} of {arguments.chains} chains traced, {len(on_chain)} of {len(flops)} scan flops, lengths {min(lengths)} to {max(lengths)}")
print(f"SCAN trace lengths: {' '.join(str(length) for length in lengths)}")
sys.exit(1 if problems else 0)
