#!/usr/bin/env bash
# ============================================================================
# views_check.sh   Read-back of every hand-off view
# ============================================================================

set -uo pipefail

views_dir=${1:?usage: views_check.sh VIEWS_DIR DATABASE_DIR}
database_dir=${2:?usage: views_check.sh VIEWS_DIR DATABASE_DIR}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
platform_dir=${PLATFORM_DIR:-$flow_home/platforms/asap7}
threads=${NUM_THREADS:-4}
mkdir -p "$views_dir/logs" "$views_dir/reports"

# Top ports of the RTL

# The kit cells and SRAMs that the wrappers instantiate are read as
# blackboxes, so that the RTL elaborates without the rest of the kit.
ports=$views_dir/reports/rtl_ports.txt
lib_dir=$platform_dir/lib/NLDM
blackboxes=$(ls "$lib_dir"/asap7sc7p5t_{SEQ,INVBUF,AO}_LVT_SS_nldm_2*.lib* "$lib_dir"/fakeram7_128x64.lib "$lib_dir"/fakeram_256x64.lib)
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
rm -f "$ports"
if ! yosys -q -l "$views_dir/logs/check_ports.log" -p "plugin -i slang; read_liberty -lib $(echo $blackboxes);
    read_slang --top menai_hre $rtl_files; splitnets -ports menai_hre; tee -q -o $ports portlist menai_hre" > /dev/null; then
  tail -n 20 "$views_dir/logs/check_ports.log"
  echo "views_check: the RTL's port list could not be read"
  exit 1
fi

# Read-back by each consumer

# Every view is read once, and the check fails at the end if any read failed.
export PLATFORM_DIR=$platform_dir RESULTS_DIR=$database_dir REPORTS_DIR=$views_dir/reports
export VIEWS_DIR=$views_dir RTL_PORTS=$ports NUM_THREADS=$threads
export VIEW_CORNERS=${VIEW_CORNERS:-ss ff}
failed=""

klayout -b -rd gds="$views_dir/menai_hre.gds" -rd ports="$ports" \
  -r "$(dirname "$0")/views_check_gds.py" > "$views_dir/logs/check_gds.log" 2>&1 || failed="$failed gds"
grep '^views_check' "$views_dir/logs/check_gds.log"

for check in abstract netlist power liberty func shift; do
  VIEW_CHECK=$check openroad -exit -no_init -threads "$threads" "$(dirname "$0")/views_check.tcl" \
    > "$views_dir/logs/check_$check.log" 2>&1 || failed="$failed $check"
  grep '^views_check' "$views_dir/logs/check_$check.log" || tail -n 20 "$views_dir/logs/check_$check.log"
done

if [[ -n $failed ]]; then
  echo "views_check: failed:$failed"
  exit 1
fi
echo "views_check: every view read back"
