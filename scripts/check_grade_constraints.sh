#!/usr/bin/env bash
# ============================================================================
# check_grade_constraints.sh   Speed grade constraints and configurations
# ============================================================================
set -u

cd "$(dirname "$0")/.."
if [ $# -lt 1 ]; then
    echo "usage: scripts/check_grade_constraints.sh DATABASE [SDC ...]"
    exit 2
fi
database=$1
shift
if [ $# -gt 0 ]; then
    sdc_files=("$@")
else
    sdc_files=(constraints/func.sdc constraints/shift.sdc)
fi
configurations=(signoff/menai_hre_g1125.toml signoff/menai_hre_g1125_lp.toml)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
logs=$(mktemp -d /tmp/check_grade_constraints.XXXXXX)
failed=0

fail() {
    echo "GRADE FAIL: $*"
    failed=1
}

for tool in signoff openroad python3 timeout; do
    command -v "$tool" >/dev/null || { echo "GRADE FAIL: missing tool $tool"; exit 1; }
done

# Period of the grade and of its modes
# Every mode of both configurations must hand clocks.tcl the design file's
# period, since sign-off times the SDC at the first and runs the bench at the
# second.
period=$(python3 - "${configurations[@]}" <<'EOF'
import json
import sys
import tomllib

with open("design_g1125.json") as file:
    clocks = {clock["port"]: clock for clock in json.load(file)["clocks"]}
period = round(clocks["core_clk"]["period_ns"] * 1000)
if round(clocks["core_clk"]["target_ns"] * 1000) != period:
    print("GRADE FAIL: design_g1125.json: core_clk target_ns differs from period_ns", file=sys.stderr)
    sys.exit(1)
for path in sys.argv[1:]:
    with open(path, "rb") as file:
        modes = tomllib.load(file).get("mode", [])
    if not modes:
        print(f"GRADE FAIL: {path}: no [[mode]]", file=sys.stderr)
        sys.exit(1)
    for mode in modes:
        value = mode.get("vars", {}).get("CORE_CLK_PERIOD_PS")
        if value != str(period):
            print(f"GRADE FAIL: {path}: mode {mode.get('name')} sets CORE_CLK_PERIOD_PS {value!r}, "
                  f"design_g1125.json {period} ps", file=sys.stderr)
            sys.exit(1)
print(period)
EOF
) || { echo "GRADE FAIL: grade period not read"; exit 1; }
echo "GRADE period $period ps in design_g1125.json and every mode of ${configurations[*]}"

# Configurations
for configuration in "${configurations[@]}"; do
    if signoff validate "$configuration" >"$logs/validate.log" 2>&1; then
        echo "GRADE validate $configuration: $(tail -n 1 "$logs/validate.log")"
    else
        cat "$logs/validate.log"
        fail "signoff validate $configuration"
    fi
done

# Constraints on the placed database
if [ ! -f "$database" ]; then
    echo "GRADE FAIL: database $database does not exist"
    rm -rf "$logs"
    exit 1
fi
for sdc in "${sdc_files[@]}"; do
    log="$logs/$(basename "$sdc" .sdc).log"
    ODB=$database SDC=$sdc GRADE_PERIOD_PS=$period CORE_CLK_PERIOD_PS=$period \
        timeout 600 openroad -exit -no_init -threads 1 scripts/check_grade_constraints.tcl >"$log" 2>&1
    status=$?
    warnings=$(sed -n '/^GRADE sdc begin/,/^GRADE sdc end/p' "$log" | grep -E '^\[(WARNING|ERROR)')
    if [ -n "$warnings" ]; then
        echo "$warnings"
        fail "$sdc: $(echo "$warnings" | wc -l) warnings while the SDC was read"
    fi
    if ! grep -q '^GRADE sdc end' "$log"; then
        fail "$sdc: the session did not finish reading the SDC"
    fi
    if [ $status -ne 0 ]; then
        grep -E '^GRADE FAIL' "$log" || tail -n 5 "$log"
        fail "$sdc: session exit $status, see $log"
    else
        grep -E '^GRADE core_clk period' "$log" || fail "$sdc: no period line, see $log"
    fi
done

if [ $failed -ne 0 ]; then
    echo "GRADE CONSTRAINTS FAIL, logs in $logs"
    exit 1
fi
rm -rf "$logs"
echo "GRADE CONSTRAINTS PASS"
