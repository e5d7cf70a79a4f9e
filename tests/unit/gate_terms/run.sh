#!/usr/bin/env bash
# ============================================================================
# run.sh   Build and run the gate enable unit test
# ============================================================================

set -u -o pipefail

ROOT=$(cd "$(dirname "${BASH_SOURCE[0]}")/../../.." && pwd)
HERE=$ROOT/tests/unit/gate_terms
DESIGN=$ROOT/design.json
BUILD=""
PATCH=""
TESTS=""

fail() {
  echo "GATE_TERMS FAIL: $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --design) [ $# -ge 2 ] || fail "--design needs a file"; DESIGN=$(realpath -m -s "$2"); shift 2 ;;
    --patch)  [ $# -ge 2 ] || fail "--patch needs a file"; PATCH=$(realpath "$2"); shift 2 ;;
    --build)  [ $# -ge 2 ] || fail "--build needs a folder"; BUILD=$2; shift 2 ;;
    --test)   [ $# -ge 2 ] || fail "--test needs a plusarg list"; TESTS="$TESTS$2"$'\n'; shift 2 ;;
    *)        fail "unknown option $1" ;;
  esac
done

command -v verilator > /dev/null || fail "verilator not on PATH"

# Design file, its RTL files, bench runs, defines and lane count
# The bench's defines join those of the design, and a name set to two values
# is refused. Every define must reach Verilator as one +define+ word.
SETTINGS=$(python3 - "$DESIGN" <<'PYTHON' 2>&1
import json, re, sys

path = sys.argv[1]
try:
    with open(path) as file:
        design = json.load(file)
    files = design["files"]
    runs = design["bench"]["plusargs"]
    defines = dict(design.get("defines", {}))
    for name, value in design["bench"].get("defines", {}).items():
        if name in defines and defines[name] != value:
            sys.exit(f"{path}: define {name} is {defines[name]!r} for the design and {value!r} for the bench")
        defines[name] = value
except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
    sys.exit(f"cannot read {path}: {error!r}")
if not isinstance(files, list) or not files or not all(isinstance(name, str) for name in files):
    sys.exit(f"{path}: files is not a list of file names")
if not isinstance(runs, list) or not all(isinstance(run, str) and "\n" not in run for run in runs):
    sys.exit(f"{path}: bench plusargs is not a list of runs")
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
for run in runs:
    print(f"run {run}")
PYTHON
) || fail "$SETTINGS"
LANES=$(sed -n 's/^lanes //p' <<< "$SETTINGS")
mapfile -t RTL_FILES < <(sed -n 's/^file //p' <<< "$SETTINGS")
DEFINES=()
while read -r define; do
  DEFINES+=("+define+$define")
done < <(sed -n 's/^define //p' <<< "$SETTINGS")
STEM=$(basename "$DESIGN" .json)
BUILD=${BUILD:-$ROOT/build/own_checks/$STEM/gate_terms}

# Runs of the bench, those of the design file unless given
if [ -z "$TESTS" ]; then
  TESTS=$(sed -n 's/^run //p' <<< "$SETTINGS")
fi

# RTL copy, with the patch applied when one is given
rm -rf "$BUILD"
mkdir -p "$BUILD"
cp -r "$ROOT/rtl" "$BUILD/rtl" || fail "cannot copy rtl"
if [ -n "$PATCH" ]; then
  patch -p1 -d "$BUILD" < "$PATCH" > "$BUILD/patch.log" 2>&1 || { cat "$BUILD/patch.log"; fail "patch $PATCH does not apply"; }
  echo "GATE_TERMS applied $(basename "$PATCH")"
fi

SOURCES=("$HERE/kit_cells.sv" "$BUILD"/rtl/models/*.sv)
for file in "${RTL_FILES[@]}"; do
  [ -f "$BUILD/$file" ] || fail "$file of $(basename "$DESIGN") missing"
  SOURCES+=("$BUILD/$file")
done
SOURCES+=("$ROOT/tb/menai_hre_tb.sv" "$HERE/gate_terms_check.sv")

# Build
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 "${DEFINES[@]}" \
  --top-module menai_hre_tb --Mdir "$BUILD/obj" "${SOURCES[@]}" > "$BUILD/build.log" 2>&1 \
  || { tail -n 40 "$BUILD/build.log"; fail "verilator build failed"; }

# Runs, from the root because the bench reads tests/cases
status=0
index=0
while IFS= read -r plusargs; do
  [ -n "$plusargs" ] || continue
  index=$((index + 1))
  log=$BUILD/run_$index.log
  # The plusargs are split into words on purpose.
  # shellcheck disable=SC2086
  (cd "$ROOT" && timeout 300 "$BUILD/obj/Vmenai_hre_tb" $plusargs "+expected_lanes=$LANES") > "$log" 2>&1
  code=$?
  echo "run $plusargs"
  grep -E "^(GATE_TERMS|BENCH)" "$log" | sed 's/^/  /'
  if [ $code -ne 0 ]; then
    echo "  simulation exit $code"
    status=1
  elif ! grep -q "^BENCH PASS" "$log" || ! grep -q "^GATE_TERMS PASS" "$log"; then
    status=1
  fi
done <<< "$TESTS"

[ $index -gt 0 ] || fail "no run given"
if [ $status -ne 0 ]; then
  echo "GATE_TERMS FAIL: one run or more failed"
  exit 1
fi
echo "GATE_TERMS PASS: $index runs"
exit 0
