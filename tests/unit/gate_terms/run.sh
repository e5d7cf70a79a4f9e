#!/usr/bin/env bash
# ============================================================================
# run.sh   Build and run the gate enable unit test
# ============================================================================

set -u -o pipefail

ROOT=$(cd "$(dirname "${BASH_SOURCE[0]}")/../../.." && pwd)
HERE=$ROOT/tests/unit/gate_terms
BUILD=${BUILD:-$ROOT/build/own_checks/gate_terms}
PATCH=""
TESTS=""

fail() {
  echo "GATE_TERMS FAIL: $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --patch) [ $# -ge 2 ] || fail "--patch needs a file"; PATCH=$(realpath "$2"); shift 2 ;;
    --build) [ $# -ge 2 ] || fail "--build needs a folder"; BUILD=$2; shift 2 ;;
    --test)  [ $# -ge 2 ] || fail "--test needs a plusarg list"; TESTS="$TESTS$2"$'\n'; shift 2 ;;
    *)       fail "unknown option $1" ;;
  esac
done

command -v verilator > /dev/null || fail "verilator not on PATH"

# Runs of the bench, those of design.json unless given
if [ -z "$TESTS" ]; then
  TESTS=$(cd "$ROOT" && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))') \
    || fail "cannot read design.json"
fi

# RTL copy, with the patch applied when one is given
rm -rf "$BUILD"
mkdir -p "$BUILD"
cp -r "$ROOT/rtl" "$BUILD/rtl" || fail "cannot copy rtl"
if [ -n "$PATCH" ]; then
  patch -p1 -d "$BUILD" < "$PATCH" > "$BUILD/patch.log" 2>&1 || { cat "$BUILD/patch.log"; fail "patch $PATCH does not apply"; }
  echo "GATE_TERMS applied $(basename "$PATCH")"
fi

RTL_FILES=$(cd "$ROOT" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read design.json"
SOURCES=("$HERE/kit_cells.sv" "$BUILD"/rtl/models/*.sv)
for file in $RTL_FILES; do
  SOURCES+=("$BUILD/$file")
done
SOURCES+=("$ROOT/tb/menai_hre_tb.sv" "$HERE/gate_terms_check.sv")

# Build
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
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
  (cd "$ROOT" && timeout 300 "$BUILD/obj/Vmenai_hre_tb" $plusargs) > "$log" 2>&1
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
