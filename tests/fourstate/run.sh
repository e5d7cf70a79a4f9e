#!/usr/bin/env bash
# ============================================================================
# run.sh   Build and run the four-state reset simulation
# ============================================================================

set -u -o pipefail

ROOT=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
HERE=$ROOT/tests/fourstate
BUILD=${BUILD:-$ROOT/build/own_checks/fourstate}
KIT=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
PATCH=""

fail() {
  echo "FOURSTATE FAIL: $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --patch) [ $# -ge 2 ] || fail "--patch needs a file"; PATCH=$(realpath "$2"); shift 2 ;;
    --build) [ $# -ge 2 ] || fail "--build needs a folder"; BUILD=$2; shift 2 ;;
    *)       fail "unknown option $1" ;;
  esac
done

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

RTL_FILES=$(cd "$ROOT" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read design.json"
SOURCES=("$HERE/menai_hre_fourstate_tb.sv" "$HERE/kit_cells_lvt.sv" "$BUILD"/rtl/models/*.sv)
for file in $RTL_FILES; do
  SOURCES+=("$BUILD/$file")
done
LIBRARIES=()
for file in "${KIT_FILES[@]}"; do
  LIBRARIES+=(-l "$file")
done

# Build and run
# The kit's sequential file holds cells with edge-sensitive ifnone paths, which Icarus
# reports as unsupported and skips. None of them is used here.
iverilog -g2012 -o "$BUILD/fourstate.vvp" -s menai_hre_fourstate_tb "${SOURCES[@]}" "${LIBRARIES[@]}" \
  > "$BUILD/compile.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$BUILD/compile.log"
[ $status -eq 0 ] || fail "iverilog exit $status"

timeout 300 vvp -n "$BUILD/fourstate.vvp" > "$BUILD/sim.log" 2>&1
status=$?
cat "$BUILD/sim.log"
[ $status -eq 0 ] || fail "vvp exit $status"
grep -q "^FOURSTATE FAIL" "$BUILD/sim.log" && exit 1
grep -q "^FOURSTATE PASS" "$BUILD/sim.log" || fail "no PASS line in the simulation log"
exit 0
