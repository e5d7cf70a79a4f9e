#!/usr/bin/env bash
# ============================================================================
# run.sh   Build and run the count hold unit test
# ============================================================================

set -u -o pipefail

ROOT=$(cd "$(dirname "${BASH_SOURCE[0]}")/../../.." && pwd)
HERE=$ROOT/tests/unit/count_hold
DESIGN=$ROOT/design.json
BUILD=""
PATCH=""
UNITS=(rtl/sync_2ff.sv rtl/register_port_reg.sv rtl/register_port_core.sv)

fail() {
  echo "COUNT_HOLD FAIL: $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --design) [ $# -ge 2 ] || fail "--design needs a file"; DESIGN=$(realpath -m -s "$2"); shift 2 ;;
    --patch)  [ $# -ge 2 ] || fail "--patch needs a file"; PATCH=$(realpath "$2"); shift 2 ;;
    --build)  [ $# -ge 2 ] || fail "--build needs a folder"; BUILD=$2; shift 2 ;;
    *)        fail "unknown option $1" ;;
  esac
done

command -v verilator > /dev/null || fail "verilator not on PATH"

# Design file, its RTL files, defines and lane count
# Every define must reach Verilator as one +define+ word, so a name or value
# that cannot is refused here rather than passed on changed.
SETTINGS=$(python3 - "$DESIGN" <<'PYTHON' 2>&1
import json, re, sys

path = sys.argv[1]
try:
    with open(path) as file:
        design = json.load(file)
    files = design["files"]
    defines = design.get("defines", {})
except (OSError, ValueError, KeyError, TypeError) as error:
    sys.exit(f"cannot read {path}: {error!r}")
if not isinstance(files, list) or not files or not all(isinstance(name, str) for name in files):
    sys.exit(f"{path}: files is not a list of file names")
if not isinstance(defines, dict):
    sys.exit(f"{path}: defines is not a table")
for name, value in defines.items():
    if isinstance(value, bool) or not isinstance(value, (str, int)) \
            or not re.fullmatch(r"[A-Za-z_]\w*", name) or not re.fullmatch(r"[\w.']+", str(value)):
        sys.exit(f"{path}: define {name} = {value!r} cannot be passed")
lanes = str(defines.get("MENAI_HRE_LANES", 8))
if not re.fullmatch(r"[1-9]\d*", lanes) or int(lanes) > 255:
    sys.exit(f"{path}: MENAI_HRE_LANES = {lanes} is not a lane count")
print(f"lanes {lanes}")
for name, value in defines.items():
    print(f"define {name}={value}")
for name in files:
    print(f"file {name}")
PYTHON
) || fail "$SETTINGS"
LANES=$(sed -n 's/^lanes //p' <<< "$SETTINGS")
DEFINES=()
while read -r define; do
  DEFINES+=("+define+$define")
done < <(sed -n 's/^define //p' <<< "$SETTINGS")
for file in "${UNITS[@]}"; do
  grep -qxF "file $file" <<< "$SETTINGS" || fail "$file is not in $(basename "$DESIGN")"
done
STEM=$(basename "$DESIGN" .json)
BUILD=${BUILD:-$ROOT/build/own_checks/$STEM/count_hold}

# RTL copy, with the patch applied when one is given
rm -rf "$BUILD"
mkdir -p "$BUILD/rtl"
for file in "${UNITS[@]}"; do
  cp "$ROOT/$file" "$BUILD/$file" || fail "$file missing"
done
if [ -n "$PATCH" ]; then
  patch -p1 -d "$BUILD" < "$PATCH" > "$BUILD/patch.log" 2>&1 || { cat "$BUILD/patch.log"; fail "patch $PATCH does not apply"; }
  echo "COUNT_HOLD applied $PATCH"
fi

# Build
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 2 "${DEFINES[@]}" --top-module count_hold_tb --Mdir "$BUILD/obj" \
  "$BUILD/rtl/sync_2ff.sv" "$BUILD/rtl/register_port_reg.sv" "$BUILD/rtl/register_port_core.sv" \
  "$HERE/count_hold_tb.sv" > "$BUILD/build.log" 2>&1 || { tail -n 40 "$BUILD/build.log"; fail "verilator build failed"; }

# Run
timeout 120 "$BUILD/obj/Vcount_hold_tb" "+expected_lanes=$LANES" > "$BUILD/sim.log" 2>&1
status=$?
cat "$BUILD/sim.log"
[ $status -eq 0 ] || fail "simulation exit $status"
grep -q "^COUNT_HOLD FAIL" "$BUILD/sim.log" && exit 1
grep -q "^COUNT_HOLD PASS" "$BUILD/sim.log" || fail "no PASS line in the simulation log"
exit 0
