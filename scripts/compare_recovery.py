#!/usr/bin/env python3
# ============================================================================
# compare_recovery.py   Leakage recovery targets against its start database
# ============================================================================
"""Holds a leakage recovery to its targets against the database that it
started from, each figure taken from reports of the same build:

  standard-cell leakage of the sustained workload at SS (scripts/power_report)
  at most --max-share of the start's,
  SLVT share (scripts/check_floorplan.py) below the start's,
  every region row of scripts/clock_report at SS and FF equal to the start's.

Usage: compare_recovery.py --start POWER FLOORPLAN CLOCK_DIR
                           --recovered POWER FLOORPLAN CLOCK_DIR [--max-share 0.60]
"""

import argparse
import os
import re
import sys

SECTION = "1.1 func, sustained workload at SS"
LEAKAGE_ROW = re.compile(r"^standard cells\s+\d+\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s*$")
SLVT_LINE = re.compile(r"^PASS\s+slvt share\s+([0-9.]+)% of (\d+) cells|^FAIL\s+slvt share\s+([0-9.]+)% of (\d+) cells")
REGION_HEADER = re.compile(r"^region\s+driver\s+sinks")


def fail(message):
    print(f"compare_recovery: {message}")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        return handle.read().splitlines()


def workload_leakage(path):
    lines = read(path)
    if SECTION not in lines:
        fail(f"{path} has no section '{SECTION}'")
    for line in lines[lines.index(SECTION):]:
        match = LEAKAGE_ROW.match(line)
        if match:
            return float(match.group(1))
    fail(f"{path} has no standard cells row in '{SECTION}'")


def slvt_share(path):
    for line in read(path):
        match = SLVT_LINE.match(line)
        if match:
            return float(match.group(1) or match.group(3))
    fail(f"{path} has no slvt share line")


def region_rows(directory, corner):
    path = os.path.join(directory, f"clock_report_{corner}.rpt")
    lines = read(path)
    headers = [number for number, line in enumerate(lines) if REGION_HEADER.match(line)]
    if len(headers) != 1:
        fail(f"{path} has {len(headers)} region tables, not 1")
    rows = []
    for line in lines[headers[0] + 2:]:
        if line.startswith("---"):
            break
        if line.strip():
            rows.append(line.split())
    if not rows:
        fail(f"{path} lists no region")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", nargs=3, required=True, metavar=("POWER", "FLOORPLAN", "CLOCK_DIR"))
    parser.add_argument("--recovered", nargs=3, required=True, metavar=("POWER", "FLOORPLAN", "CLOCK_DIR"))
    parser.add_argument("--max-share", type=float, default=0.60)
    args = parser.parse_args()

    failures = []

    start_leakage = workload_leakage(args.start[0])
    recovered_leakage = workload_leakage(args.recovered[0])
    if start_leakage <= 0.0:
        fail(f"start leakage {start_leakage} mW is not positive")
    share = recovered_leakage / start_leakage
    passed = share <= args.max_share
    print(f"{'PASS' if passed else 'FAIL'}  cell leakage SS   {recovered_leakage:.3f} of {start_leakage:.3f} mW, "
          f"{100.0 * share:.1f}%, at most {100.0 * args.max_share:.0f}%")
    if not passed:
        failures.append("leakage")

    start_slvt = slvt_share(args.start[1])
    recovered_slvt = slvt_share(args.recovered[1])
    passed = recovered_slvt < start_slvt
    print(f"{'PASS' if passed else 'FAIL'}  slvt share        {recovered_slvt:.1f}% against {start_slvt:.1f}% at the start")
    if not passed:
        failures.append("slvt")

    for corner in ("ss", "ff"):
        start_rows = region_rows(args.start[2], corner)
        recovered_rows = region_rows(args.recovered[2], corner)
        differing = [row[0] for row, other in zip(start_rows, recovered_rows) if row != other]
        if len(start_rows) != len(recovered_rows):
            differing.append(f"{len(recovered_rows)} rows against {len(start_rows)}")
        passed = not differing
        detail = f"{len(start_rows)} regions equal" if passed else "differ: " + ", ".join(differing)
        print(f"{'PASS' if passed else 'FAIL'}  clock regions {corner}  {detail}")
        if not passed:
            failures.append(f"clock_{corner}")

    print("compare_recovery: " + ("PASS" if not failures else f"FAIL ({', '.join(failures)})"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
