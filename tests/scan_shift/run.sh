#!/usr/bin/env bash
# ============================================================================
# run.sh   Scan shift simulation of a database or netlist
# ============================================================================

set -u -o pipefail

ROOT=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
HERE=$ROOT/tests/scan_shift
KIT=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
INPUT=build/flow/3_5_detail_place.odb
DESIGN=$ROOT/design.json
BUILD=""

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --design) [ $# -ge 2 ] || fail "--design needs a file"; DESIGN=$(realpath -m -s "$2"); shift 2 ;;
    --build)  [ $# -ge 2 ] || fail "--build needs a folder"; BUILD=$2; shift 2 ;;
    -*)       fail "unknown option $1" ;;
    *)        INPUT=$1; shift ;;
  esac
done

cd "$ROOT" || fail "cannot enter $ROOT"
[ -f "$INPUT" ] || fail "input $INPUT missing"
GIVEN=$INPUT
INPUT=$(realpath "$INPUT")

# Design file, its defines and lane count
# Every define must reach Icarus as one -D word, so a name or value that
# cannot is refused here rather than passed on changed.
SETTINGS=$(python3 - "$DESIGN" <<'PYTHON' 2>&1
import json, re, sys

path = sys.argv[1]
try:
    with open(path) as file:
        design = json.load(file)
    defines = design.get("defines", {})
except (OSError, ValueError, TypeError, AttributeError) as error:
    sys.exit(f"cannot read {path}: {error!r}")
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
PYTHON
) || fail "$SETTINGS"
LANES=$(sed -n 's/^lanes //p' <<< "$SETTINGS")
DEFINES=()
while read -r define; do
  DEFINES+=(-D "$define")
done < <(sed -n 's/^define //p' <<< "$SETTINGS")

# Build folder of the configuration and the input
# An input under build/ keeps its path there, because databases of one name
# (6_final.odb of flow/ and lp/) are checked side by side.
STEM=$(basename "$DESIGN" .json)
BUILD_ROOT=$(realpath -m "$ROOT/build")
case $INPUT in
  "$BUILD_ROOT"/*) KEY=${INPUT#"$BUILD_ROOT"/} ;;
  *)               KEY=$(basename "$INPUT") ;;
esac
BUILD=${BUILD:-$ROOT/build/scan_shift/$STEM/${KEY%.*}}

# Tools and kit models
for tool in python3 iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not on PATH"
done
KIT_FILES=(
  "$KIT/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$KIT/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$KIT/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$KIT/asap7sc7p5t_OA_RVT_TT_201020.v"
  "$KIT/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
)
for file in "${KIT_FILES[@]}"; do
  [ -f "$file" ] || fail "kit model $file missing"
done
ls "$ROOT"/rtl/models/*.sv > /dev/null 2>&1 || fail "no SRAM models in rtl/models"

rm -rf "$BUILD"
mkdir -p "$BUILD"
start=$(date +%s)

# Netlist
case $INPUT in
  *.odb)
    command -v openroad > /dev/null || fail "openroad not on PATH"
    SCAN_DATABASE=$INPUT SCAN_NETLIST=$BUILD/netlist.v \
      timeout 300 openroad -exit -no_init -threads 4 "$HERE/write_netlist.tcl" > "$BUILD/netlist.log" 2>&1 \
      || { tail -5 "$BUILD/netlist.log"; fail "netlist not written from $INPUT"; }
    ;;
  *.v)
    cp "$INPUT" "$BUILD/netlist.v" || fail "cannot copy $INPUT"
    ;;
  *)
    fail "$INPUT is neither a .odb database nor a .v netlist"
    ;;
esac
echo "SCAN netlist from $GIVEN"

# Lane count of the netlist against the design file
timeout 120 python3 "$HERE/count_lanes.py" "$BUILD/netlist.v" --lanes "$LANES" \
  || fail "lane count of the netlist"

# Chains and cell models
timeout 120 python3 "$HERE/trace_chains.py" "$BUILD/netlist.v" --include "$BUILD/chains.svh" --report "$BUILD/chains.txt" \
  || fail "scan chain trace"
timeout 120 python3 "$HERE/kit_wrappers.py" "$BUILD/netlist.v" --kit "$KIT" --models "$ROOT/rtl/models" --output "$BUILD/cells.v" \
  || fail "cell models incomplete"

# Build and run
# The kit's sequential file holds cells with edge-sensitive ifnone paths, which
# Icarus reports as unsupported and skips. No path delay is used here.
LIBRARIES=()
for file in "${KIT_FILES[@]}"; do
  LIBRARIES+=(-l "$file")
done
timeout 300 iverilog -g2012 "${DEFINES[@]}" -o "$BUILD/scan.vvp" -s menai_hre_scan_tb -I "$BUILD" \
  "$HERE/menai_hre_scan_tb.sv" "$BUILD/cells.v" "$BUILD/netlist.v" "$ROOT"/rtl/models/*.sv "${LIBRARIES[@]}" \
  > "$BUILD/compile.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$BUILD/compile.log"
[ $status -eq 0 ] || fail "iverilog exit $status"

timeout 300 vvp -n "$BUILD/scan.vvp" > "$BUILD/sim.log" 2>&1
status=$?
grep -v '\$finish called' "$BUILD/sim.log"
[ $status -eq 0 ] || fail "vvp exit $status"
echo "SCAN time $(( $(date +%s) - start )) s"
grep -q "^SCAN FAIL" "$BUILD/sim.log" && exit 1
grep -q "^SCAN PASS" "$BUILD/sim.log" || fail "no PASS line in the simulation log"
exit 0
