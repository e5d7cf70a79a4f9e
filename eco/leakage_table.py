#!/usr/bin/env python3
# ============================================================================
# leakage_table.py   Leakage and delay of each kit cell at one corner
# ============================================================================
"""Writes a Tcl file with two dicts, ::lp_leakage (pW) and ::lp_delay (ps),
for every cell of the kit's Liberty files of one corner. The delay is the
mean of every cell_rise and cell_fall table at its middle entry (40 ps input
slew, 11.52 fF load), which is where the ECO compares flavours."""

import argparse
import glob
import gzip
import os
import re
import sys

CELL = re.compile(r"^  cell \((\S+)\) \{", re.M)
LEAKAGE = re.compile(r"leakage_power \(\) \{(.*?)\}", re.S)
VALUE = re.compile(r"value : ([-0-9.eE+]+);")
TABLE = re.compile(r"cell_(?:rise|fall) \([^)]*\) \{.*?values \((.*?)\);", re.S)
ROW = re.compile(r'"([^"]*)"')


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def middle(values):
    rows = [[float(number) for number in row.split(",")] for row in ROW.findall(values)]
    if not rows:
        raise ValueError("empty table")
    row = rows[min(3, len(rows) - 1)]
    return row[min(3, len(row) - 1)]


def cells(text, path):
    starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
    for number, (start, name) in enumerate(starts):
        end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
        body = text[start:end]

        # The group without a condition is the cell's mean leakage.
        plain = []
        conditional = []
        for group in LEAKAGE.findall(body):
            if "related_pg_pin : VSS" in group:
                continue
            value = VALUE.search(group)
            if value is None:
                raise ValueError(f"{path}: {name}: leakage group without a value")
            (conditional if "when" in group else plain).append(float(value.group(1)))
        if plain:
            leakage = plain[0]
        elif conditional:
            leakage = sum(conditional) / len(conditional)
        else:
            raise ValueError(f"{path}: {name}: no leakage")

        delays = [middle(values) for values in TABLE.findall(body)]
        delay = sum(delays) / len(delays) if delays else 0.0
        yield name, leakage, delay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--libs", required=True, help="folder of the kit's NLDM Liberty files")
    parser.add_argument("--corner", required=True, choices=["SS", "TT", "FF"])
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    leakage = {}
    delay = {}
    files = 0
    for flavour in ("RVT", "LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            pattern = os.path.join(options.libs, f"asap7sc7p5t_{group}_{flavour}_{options.corner}_nldm_*")
            paths = [path for path in glob.glob(pattern) if "250407" not in path]
            if len(paths) != 1:
                sys.exit(f"leakage_table: {len(paths)} files match {pattern}")
            files += 1
            for name, cell_leakage, cell_delay in cells(read(paths[0]), paths[0]):
                leakage[name] = cell_leakage
                delay[name] = cell_delay

    if files != 15 or len(leakage) < 500:
        sys.exit(f"leakage_table: {files} files and {len(leakage)} cells read")

    with open(options.output, "w") as handle:
        handle.write(f"# Written by eco/leakage_table.py from {files} Liberty files of the {options.corner} corner\n")
        handle.write("set ::lp_leakage [dict create]\nset ::lp_delay [dict create]\n")
        for name in sorted(leakage):
            handle.write(f"dict set ::lp_leakage {name} {leakage[name]:.3f}\n")
            handle.write(f"dict set ::lp_delay {name} {delay[name]:.4f}\n")
    print(f"leakage_table: {len(leakage)} cells from {files} files")


if __name__ == "__main__":
    main()
