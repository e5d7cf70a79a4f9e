#!/usr/bin/env python3
# ============================================================================
# liberty_leakage.py   Block leakage into a timing model
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import tempfile
from decimal import Decimal

UNIT_SCALES = {"": 1.0, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}
REPORT_KEYS = ("corner", "database", "spef", "macros", "cells_w", "macros_w", "total_w")
TOKEN = re.compile(r'/\*.*?\*/|"(?:\\.|[^"\\])*"|[{};]', re.S)
COMMENT = re.compile(r'/\*.*?\*/|("(?:\\.|[^"\\])*")', re.S)


class LibertyError(Exception):
    pass


# ============================================================================
# Leakage report of the openroad session
# ============================================================================

def read_report(path):
    values = {}
    with open(path) as stream:
        for line in stream:
            words = line.split(None, 1)
            if len(words) == 2:
                values[words[0]] = words[1].strip()
    missing = [key for key in REPORT_KEYS if key not in values]
    if missing:
        raise LibertyError(f"{path} has no {', '.join(missing)}")
    for key in ("cells_w", "macros_w", "total_w"):
        try:
            values[key] = float(values[key])
        except ValueError:
            raise LibertyError(f"{path}: {key} {values[key]} is not a number")
    if not values["total_w"] > 0:
        raise LibertyError(f"{path}: total_w {values['total_w']} is not a leakage")
    return values


# ============================================================================
# Liberty structure
# ============================================================================

def scan(text):
    """Groups and attributes with their depth, outside strings and comments."""
    items = []
    stack = []
    start = 0
    for match in TOKEN.finditer(text):
        token = match.group()
        if token[0] in '/"':
            continue
        statement = COMMENT.sub(lambda quoted: quoted.group(1) or " ", text[start:match.start()]).strip()
        if token == "{":
            group = {"kind": "group", "depth": len(stack), "text": statement, "open": match.end(), "items": []}
            if stack:
                stack[-1]["items"].append(group)
            items.append(group)
            stack.append(group)
        elif token == "}":
            if not stack:
                raise LibertyError(f"unbalanced }} at offset {match.start()}")
            if statement:
                stack[-1]["items"].append({"kind": "attribute", "depth": len(stack), "text": statement})
            stack.pop()
        elif stack:
            stack[-1]["items"].append({"kind": "attribute", "depth": len(stack), "text": statement})
        start = match.end()
    if stack:
        raise LibertyError("a group is not closed at the end of the file")
    return items


def group_name(header, kind):
    match = re.fullmatch(kind + r'\s*\(\s*"?([^"()]*?)"?\s*\)', header)
    return match.group(1) if match else None


def attribute(group, name):
    values = []
    for item in group["items"]:
        match = re.match(name + r'\s*:\s*"?([^";]*?)"?\s*$', item["text"]) if item["kind"] == "attribute" else None
        if match:
            values.append(match.group(1))
    return values


def leakage_scale(library):
    units = attribute(library, "leakage_power_unit")
    if len(units) != 1:
        raise LibertyError(f"the library has {len(units)} leakage_power_unit attributes, not one")
    match = re.fullmatch(r"(1|10|100)\s*([munpf]?)W", units[0])
    if not match:
        raise LibertyError(f"leakage_power_unit {units[0]} is not understood")
    return int(match.group(1)) * UNIT_SCALES[match.group(2)], units[0]


# ============================================================================
# Read-back in OpenSTA
# ============================================================================

def read_back(liberty, library, cell, folder):
    netlist = os.path.join(folder, "leakage_probe.v")
    script = os.path.join(folder, "leakage_probe.tcl")
    identifier = cell if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", cell) else f"\\{cell} "
    with open(netlist, "w") as stream:
        stream.write(f"module leakage_probe ();\n  {identifier} probe ();\nendmodule\n")

    # One instance of the cell alone, so that its leakage is the design's.
    with open(script, "w") as stream:
        stream.write(f"read_liberty {{{liberty}}}\n"
                     f"read_verilog {{{netlist}}}\n"
                     "link_design leakage_probe\n"
                     f"puts \"read_back cell [get_name [get_lib_cells {{{library}/{cell}}}]]\"\n"
                     "puts \"read_back leakage_w [lindex [sta::design_power [sta::cmd_scene]] 2]\"\n")
    try:
        run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script],
                             capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as problem:
        raise LibertyError(f"OpenSTA could not be run: {problem}")
    output = run.stdout + run.stderr
    problems = [line for line in output.splitlines() if re.match(r"(\[?(Warning|Error|WARNING|ERROR))", line)]
    found = re.search(r"^read_back leakage_w (\S+)$", output, re.M)
    if run.returncode or problems or not found:
        detail = "; ".join(problems or output.strip().splitlines()[-1:] or ["no output"])
        raise LibertyError(f"OpenSTA read-back failed (exit {run.returncode}): {detail}")
    return float(found.group(1))


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Add the block's leakage to its Liberty timing model.")
    parser.add_argument("liberty", help="timing model with exactly one cell group")
    parser.add_argument("--report", required=True, help="report written by eco/liberty_leakage.tcl")
    parser.add_argument("--output", help="edited Liberty (default: in place)")
    arguments = parser.parse_args()
    output = arguments.output or arguments.liberty

    try:
        report = read_report(arguments.report)
        with open(arguments.liberty) as stream:
            text = stream.read()
        items = scan(text)

        # Library, cell and unit
        libraries = [item for item in items if item["depth"] == 0]
        if len(libraries) != 1 or group_name(libraries[0]["text"], "library") is None:
            raise LibertyError("the file does not hold exactly one library group")
        library = libraries[0]
        library_name = group_name(library["text"], "library")
        cells = [item for item in library["items"]
                 if item["kind"] == "group" and group_name(item["text"], "cell") is not None]
        if len(cells) != 1:
            raise LibertyError(f"library {library_name} has {len(cells)} cell groups, not one")
        cell = cells[0]
        cell_name = group_name(cell["text"], "cell")
        corner = report["corner"]
        if not library_name.lower().endswith("_" + corner.lower()):
            raise LibertyError(f"library {library_name} is not of corner {corner}, as the report is")
        for item in cell["items"]:
            if re.match(r"(cell_)?leakage_power\b", item["text"]):
                raise LibertyError(f"cell {cell_name} already has {item['text'].split()[0]}")
        scale, unit = leakage_scale(library)

        # Value and its comment
        value = Decimal(f"{report['total_w'] / scale:.6e}")
        voltage = attribute(library, "nom_voltage")
        temperature = attribute(library, "nom_temperature")
        condition = f"{corner.upper()}" + (f", {voltage[0]} V and {temperature[0]} C" if voltage and temperature else "")
        comment = (f"Leakage of the whole block at {condition} on {report['database']}, "
                   f"{report['cells_w'] * 1e3:.4f} mW in standard cells and "
                   f"{report['macros_w'] * 1e3:.4f} mW in {report['macros']} SRAMs taken from their typical views")
        if "*/" in comment:
            raise LibertyError("the database path would end the comment")
        line_end = text.index("\n", cell["open"]) + 1
        indent = re.match(r"[ \t]*", text[line_end:]).group()
        insert = f"{indent}/* {comment} */\n{indent}cell_leakage_power : {value:f} ;\n"
        edited = text[:line_end] + insert + text[line_end:]

        # Written beside the output and renamed once OpenSTA reads it back
        folder = os.path.dirname(os.path.abspath(output))
        with tempfile.TemporaryDirectory(dir=folder, prefix=".leakage_") as scratch:
            candidate = os.path.join(scratch, os.path.basename(output))
            with open(candidate, "w") as stream:
                stream.write(edited)
            read_watts = read_back(candidate, library_name, cell_name, scratch)
            if abs(read_watts - report["total_w"]) > 1e-5 * report["total_w"]:
                raise LibertyError(f"OpenSTA reads {read_watts:.6e} W back, {report['total_w']:.6e} W was written")
            os.replace(candidate, output)
    except (OSError, LibertyError) as problem:
        print(f"liberty_leakage FAIL: {problem}")
        return 1

    print(f"liberty_leakage PASS: {output} cell {cell_name} cell_leakage_power {value:f} ({unit}), "
          f"read back in OpenSTA as {read_watts:.6e} W")
    return 0


if __name__ == "__main__":
    sys.exit(main())
