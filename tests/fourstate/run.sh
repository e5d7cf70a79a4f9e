#!/usr/bin/env bash
# ============================================================================
# run.sh   Build and run the four-state reset simulation
# ============================================================================

set -u -o pipefail

ROOT=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
HERE=$ROOT/tests/fourstate
KIT=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
DESIGN=$ROOT/design.json
BUILD=""
PATCH=""

fail() {
  echo "FOURSTATE FAIL: $*"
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

# Design file, its RTL files, defines and lane count
# Every define must reach Icarus as one -D word, so a name or value that
# cannot is refused here rather than passed on changed.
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
mapfile -t RTL_FILES < <(sed -n 's/^file //p' <<< "$SETTINGS")
DEFINES=()
while read -r define; do
  DEFINES+=(-D "$define")
done < <(sed -n 's/^define //p' <<< "$SETTINGS")
STEM=$(basename "$DESIGN" .json)
BUILD=${BUILD:-$ROOT/build/own_checks/$STEM/fourstate}

# Tools and kit models
command -v iverilog > /dev/null || fail "iverilog not on PATH"
command -v vvp > /dev/null || fail "vvp not on PATH"
KIT_FILES=(
  "$KIT/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$KIT/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$KIT/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
)
for file in "${KIT_FILES[@]}"; do
  [ -f "$file" ] || fail "kit model $file missing"
done

# RTL copy, with the patch applied when one is given
rm -rf "$BUILD"
mkdir -p "$BUILD"
cp -r "$ROOT/rtl" "$BUILD/rtl" || fail "cannot copy rtl"
if [ -n "$PATCH" ]; then
  patch -p1 -d "$BUILD" < "$PATCH" > "$BUILD/patch.log" 2>&1 || { cat "$BUILD/patch.log"; fail "patch $PATCH does not apply"; }
  echo "FOURSTATE applied $PATCH"
fi

SOURCES=("$HERE/menai_hre_fourstate_tb.sv" "$HERE/kit_cells_lvt.sv" "$BUILD"/rtl/models/*.sv)
for file in "${RTL_FILES[@]}"; do
  [ -f "$BUILD/$file" ] || fail "$file of $(basename "$DESIGN") missing"
  SOURCES+=("$BUILD/$file")
done
LIBRARIES=()
for file in "${KIT_FILES[@]}"; do
  LIBRARIES+=(-l "$file")
done

# Build and run
# The kit's sequential file holds cells with edge-sensitive ifnone paths, which Icarus
# reports as unsupported and skips. None of them is used here.
iverilog -g2012 "${DEFINES[@]}" -o "$BUILD/fourstate.vvp" -s menai_hre_fourstate_tb "${SOURCES[@]}" "${LIBRARIES[@]}" \
  > "$BUILD/compile.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$BUILD/compile.log"
[ $status -eq 0 ] || fail "iverilog exit $status"

timeout 300 vvp -n "$BUILD/fourstate.vvp" "+expected_lanes=$LANES" > "$BUILD/sim.log" 2>&1
status=$?
cat "$BUILD/sim.log"
[ $status -eq 0 ] || fail "vvp exit $status"
grep -q "^FOURSTATE FAIL" "$BUILD/sim.log" && exit 1
grep -q "^FOURSTATE PASS" "$BUILD/sim.log" || fail "no PASS line in the simulation log"
exit 0
