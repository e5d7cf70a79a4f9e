#!/usr/bin/env bash
# ============================================================================
# views_check.sh   Read-back of every hand-off view
# ============================================================================

set -uo pipefail

usage="usage: views_check.sh [--cell NAME] [--design FILE] VIEWS_DIR DATABASE_DIR"
cell=menai_hre
design=design.json
while [[ ${1:-} == --* ]]; do
  case $1 in
    --cell)   cell=${2:?$usage}; shift 2 ;;
    --design) design=${2:?$usage}; shift 2 ;;
    *)        echo "$usage"; exit 1 ;;
  esac
done
views_dir=${1:?$usage}
database_dir=${2:?$usage}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
platform_dir=${PLATFORM_DIR:-$flow_home/platforms/asap7}
threads=${NUM_THREADS:-4}
mkdir -p "$views_dir/logs" "$views_dir/reports"

# Top ports of the RTL

# The kit cells and SRAMs that the wrappers instantiate are read as
# blackboxes, so that the RTL elaborates without the rest of the kit. The
# design file gives the RTL top, its files and its defines (the lane count).
ports=$views_dir/reports/rtl_ports.txt
lib_dir=$platform_dir/lib/NLDM
blackboxes=$(ls "$lib_dir"/asap7sc7p5t_{SEQ,INVBUF,AO}_LVT_SS_nldm_2*.lib* "$lib_dir"/fakeram7_128x64.lib "$lib_dir"/fakeram_256x64.lib)
if ! settings=$(python3 - "$design" 2>&1 <<'END_OF_SETTINGS'
import json
import re
import sys

try:
    with open(sys.argv[1]) as stream:
        design = json.load(stream)
    top = design["top"]
    files = design["files"]
    defines = design.get("defines", {})
except (OSError, ValueError, KeyError, TypeError) as error:
    sys.exit(f"{error!r}")
for name, value in defines.items():
    if not re.fullmatch(r"[A-Za-z_]\w*", name) or not re.fullmatch(r"[\w.']+", str(value)):
        sys.exit(f"define {name} = {value!r} cannot be passed")
print(top)
print(" ".join(f"-D {name}={value}" for name, value in defines.items()))
print(" ".join(files))
END_OF_SETTINGS
); then
  echo "views_check: $design could not be read: $settings"
  exit 1
fi
top=$(sed -n 1p <<< "$settings")
defines=$(sed -n 2p <<< "$settings")
rtl_files=$(sed -n 3p <<< "$settings")
rm -f "$ports"
if ! yosys -q -l "$views_dir/logs/check_ports.log" -p "plugin -i slang; read_liberty -lib $(echo $blackboxes);
    read_slang --top $top $defines $rtl_files; splitnets -ports $top; tee -q -o $ports portlist $top" > /dev/null; then
  tail -n 20 "$views_dir/logs/check_ports.log"
  echo "views_check: the RTL's port list could not be read"
  exit 1
fi

# Read-back by each consumer

# Every view is read once, and the check fails at the end if any read failed.
export PLATFORM_DIR=$platform_dir RESULTS_DIR=$database_dir REPORTS_DIR=$views_dir/reports
export VIEWS_DIR=$views_dir RTL_PORTS=$ports NUM_THREADS=$threads VIEW_CELL=$cell
export VIEW_CORNERS=${VIEW_CORNERS:-ss ff}
failed=""

klayout -b -rd gds="$views_dir/$cell.gds" -rd ports="$ports" -rd cell="$cell" \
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
