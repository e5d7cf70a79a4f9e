#!/usr/bin/env python3
# ============================================================================
# stage_timing.py   Worst setup path of each flow stage
# ============================================================================
"""Print the worst setup slack of every stage and the path that sets it."""

import argparse
import pathlib
import re
import sys

STAGES = [
    "3_2_global_place", "3_4_repair", "3_5_detail_place", "4_1_cts", "4_2_balance",
    "4_3_cts_repair", "5_1_global_route",
]


def unit(name):
    """Unit of a pin, a port or a register, as the path class."""
    name = re.sub(r"\$_.*$", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    parts = name.split("/")
    return "/".join(parts[:-1]) + "/" + re.sub(r"\[\*\]$", "", parts[-1]) if len(parts) > 1 else name


def worst_path(path):
    text = path.read_text()
    worst = None
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        kind = re.search(r"^Path Type: (\w+)", block, re.M)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (start and end and kind and slack) or kind.group(1) != "max":
            continue
        corner = re.search(r"^Corner: (\w+)", block, re.M)
        if corner and corner.group(1) != "ss":
            continue
        figure = float(slack.group(1))
        if worst is None or figure < worst[0]:
            worst = (figure, start.group(1), end.group(1))
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", help="reports folder of a flow build")
    parser.add_argument("--eco-log", help="log of the ECO stage, for the routed and repaired figures")
    arguments = parser.parse_args()

    folder = pathlib.Path(arguments.reports)
    rows = []
    failed = False
    for stage in STAGES:
        report = folder / f"{stage}.timing.rpt"
        if not report.is_file():
            print(f"stage_timing: {report} is missing", file=sys.stderr)
            failed = True
            continue
        worst = worst_path(report)
        if worst is None:
            print(f"stage_timing: no setup path in {report}", file=sys.stderr)
            failed = True
            continue
        rows.append((stage, *worst))

    if arguments.eco_log:
        lines = re.findall(r"eco mode func corner ss setup_wns_ps (-?\d+\.\d+)", pathlib.Path(arguments.eco_log).read_text())
        if len(lines) < 2:
            print(f"stage_timing: no func setup figures in {arguments.eco_log}", file=sys.stderr)
            failed = True
        else:
            rows.append(("5_2_detail_route", float(lines[0]), "-", "-"))
            rows.append(("5_3_eco", float(lines[-1]), "-", "-"))

    print(f"{'stage':<18} {'wns_ps':>8}  {'start class':<44} end class")
    for stage, slack, start, end in rows:
        print(f"{stage:<18} {slack:8.1f}  {unit(start):<44} {unit(end)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
