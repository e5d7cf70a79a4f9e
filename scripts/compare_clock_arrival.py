#!/usr/bin/env python3
# ============================================================================
# compare_clock_arrival.py   Clock arrival of a grade against a release
# ============================================================================
"""Compare the clock arrival that the chip balances against, between two builds."""

import argparse
import json
import re
import sys

CLOCKS = ("core_clk", "reg_clk")
CORNERS = ("ss", "ff")


def clock_tree_paths(path):
    """Rising min and max clock tree path of each clock pin of a Liberty view, in ps."""
    text = open(path).read()
    found = {}
    for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = pin.group(1)
        depth = 0
        end = pin.end()
        for index in range(pin.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    end = index
                    break
        body = text[pin.end():end]
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            match = re.search(kind + r";\s*cell_rise\(scalar\)\s*\{\s*values\(\"([-0-9.eE+]+)\"\)", body)
            if match:
                found[(name, kind)] = float(match.group(1))
    return found


def arrivals(path):
    """Sign-off's mean clock arrival of each clock in func mode, in ps."""
    figures = json.load(open(path))["figures"]
    found = {}
    for clock in CLOCKS:
        for corner in CORNERS:
            key = f"clock_arrival_{clock}_func_{corner.upper()}_ns"
            if key in figures:
                found[(clock, corner)] = 1000.0 * figures[key]
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", nargs=3, metavar=("REPORT", "SS_LIB", "FF_LIB"), required=True,
                        help="sign-off report.json and Liberty views of the release")
    parser.add_argument("--grade", nargs=3, metavar=("REPORT", "SS_LIB", "FF_LIB"), required=True,
                        help="sign-off report.json and Liberty views of the grade")
    parser.add_argument("--tolerance-ps", type=float, default=10.0)
    arguments = parser.parse_args()

    failures = 0
    print(f"{'figure':<44} {'release':>9} {'grade':>9} {'change':>8}")

    def compare(label, release, grade):
        nonlocal failures
        if release is None or grade is None:
            print(f"FAIL  {label:<38} missing in {'the release' if release is None else 'the grade'}")
            failures += 1
            return
        change = grade - release
        verdict = "PASS" if abs(change) <= arguments.tolerance_ps else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict}  {label:<38} {release:9.1f} {grade:9.1f} {change:+8.1f}")

    release_arrivals = arrivals(arguments.release[0])
    grade_arrivals = arrivals(arguments.grade[0])
    for clock in CLOCKS:
        for corner in CORNERS:
            compare(f"mean arrival {clock} {corner}", release_arrivals.get((clock, corner)),
                    grade_arrivals.get((clock, corner)))

    for index, corner in enumerate(CORNERS, 1):
        release_paths = clock_tree_paths(arguments.release[index])
        grade_paths = clock_tree_paths(arguments.grade[index])
        for clock in CLOCKS:
            for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                compare(f"{kind.split('_')[0]} tree path {clock} {corner}", release_paths.get((clock, kind)),
                        grade_paths.get((clock, kind)))

    if failures:
        print(f"compare_clock_arrival: FAIL, {failures} figures beyond {arguments.tolerance_ps:g} ps or missing")
        return 1
    print(f"compare_clock_arrival: PASS, every figure within {arguments.tolerance_ps:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
