#!/usr/bin/env python3
# ============================================================================
# guard_band.py   ECO against sign-off setup slack, endpoint by endpoint
# ============================================================================

import math
import sys


def read(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            endpoint, slack = line.rstrip("\n").split("\t")
            slacks[endpoint] = float(slack)
    if not slacks:
        sys.exit(f"guard_band: {path} holds no endpoint")
    return slacks


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: guard_band.py MODE ECO.tsv SIGNOFF.tsv")
    mode, eco_path, signoff_path = sys.argv[1:]
    eco = read(eco_path)
    signoff = read(signoff_path)
    if set(eco) != set(signoff):
        sys.exit(f"guard_band: the two sides time different endpoints ({len(eco)} and {len(signoff)})")

    timed = [name for name in eco if math.isfinite(eco[name]) and math.isfinite(signoff[name])]
    untimed = [name for name in eco if name not in timed]
    mixed = [name for name in untimed if math.isfinite(eco[name]) != math.isfinite(signoff[name])]
    eco_only = [name for name in mixed if math.isfinite(eco[name])]
    if len(timed) == 0:
        sys.exit("guard_band: no endpoint is timed on both sides")

    differences = {name: eco[name] - signoff[name] for name in timed}
    differing = [name for name in timed if abs(differences[name]) > 0.0005]
    optimistic = max(timed, key=lambda name: differences[name])
    pessimistic = min(timed, key=lambda name: differences[name])
    ports = [name for name in differing if "/" not in name]
    print(f"guard_band {mode} endpoints {len(eco)} timed_both {len(timed)} untimed_both {len(untimed) - len(mixed)}"
          f" eco_only {len(eco_only)} signoff_only {len(mixed) - len(eco_only)}")
    print(f"guard_band {mode} differing {len(differing)} (ports {len(ports)}, register or SRAM pins {len(differing) - len(ports)})")
    print(f"guard_band {mode} eco_optimistic_ps {differences[optimistic]:.3f} at {optimistic}")
    print(f"guard_band {mode} eco_pessimistic_ps {differences[pessimistic]:.3f} at {pessimistic}")
    worst = min(timed, key=lambda name: signoff[name])
    print(f"guard_band {mode} worst signoff_ps {signoff[worst]:.3f} eco_ps {eco[worst]:.3f} at {worst}")


if __name__ == "__main__":
    main()
