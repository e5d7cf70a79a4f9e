#!/usr/bin/env bash
# ============================================================================
# run.sh   Build and run the count hold unit test
# ============================================================================

set -u -o pipefail

ROOT=$(cd "$(dirname "${BASH_SOURCE[0]}")/../../.." && pwd)
HERE=$ROOT/tests/unit/count_hold
BUILD=${BUILD:-$ROOT/build/own_checks/count_hold}
PATCH=""

fail() {
  echo "COUNT_HOLD FAIL: $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --patch) [ $# -ge 2 ] || fail "--patch needs a file"; PATCH=$(realpath "$2"); shift 2 ;;
    --build) [ $# -ge 2 ] || fail "--build needs a folder"; BUILD=$2; shift 2 ;;
    *)       fail "unknown option $1" ;;
  esac
done

command -v verilator > /dev/null || fail "verilator not on PATH"

# RTL copy, with the patch applied when one is given
rm -rf "$BUILD"
mkdir -p "$BUILD/rtl"
for file in sync_2ff.sv register_port_reg.sv register_port_core.sv; do
  cp "$ROOT/rtl/$file" "$BUILD/rtl/$file" || fail "rtl/$file missing"
done
if [ -n "$PATCH" ]; then
  patch -p1 -d "$BUILD" < "$PATCH" > "$BUILD/patch.log" 2>&1 || { cat "$BUILD/patch.log"; fail "patch $PATCH does not apply"; }
  echo "COUNT_HOLD applied $PATCH"
fi

# Build
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 2 --top-module count_hold_tb --Mdir "$BUILD/obj" \
  "$BUILD/rtl/sync_2ff.sv" "$BUILD/rtl/register_port_reg.sv" "$BUILD/rtl/register_port_core.sv" \
  "$HERE/count_hold_tb.sv" > "$BUILD/build.log" 2>&1 || { tail -n 40 "$BUILD/build.log"; fail "verilator build failed"; }

# Run
timeout 120 "$BUILD/obj/Vcount_hold_tb" > "$BUILD/sim.log" 2>&1
status=$?
cat "$BUILD/sim.log"
[ $status -eq 0 ] || fail "simulation exit $status"
grep -q "^COUNT_HOLD FAIL" "$BUILD/sim.log" && exit 1
grep -q "^COUNT_HOLD PASS" "$BUILD/sim.log" || fail "no PASS line in the simulation log"
exit 0
