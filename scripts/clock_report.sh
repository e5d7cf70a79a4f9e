#!/bin/sh
# ============================================================================
# clock_report.sh   Clock report at the slow and fast corners
# ============================================================================

# Usage: scripts/clock_report.sh [database [spef]]
# REPORTS_DIR moves the reports, which go to build/flow/reports by default.

cd "$(dirname "$0")/.." || exit 1
database=${1:-build/flow/6_final.odb}
spef=${2:-}
reports_dir=${REPORTS_DIR:-build/flow/reports}
mkdir -p "$reports_dir" || exit 1

# A path inside the project is printed from its root, any other path by its
# file name, so that no output names a folder of the machine.
root=$(pwd -P)
shown_path() {
  absolute=$(realpath -m "$1")
  for link in *; do
    [ -L "$link" ] || continue
    target=$(realpath -m "$link")
    case $absolute in
      "$target"/*) echo "$link/${absolute#"$target"/}"; return ;;
    esac
  done
  case $absolute in
    "$root"/*) echo "${absolute#"$root"/}" ;;
    *)         basename "$absolute" ;;
  esac
}

status=0
for corner in ss ff; do
  report=$reports_dir/clock_report_$corner.rpt
  log=$reports_dir/clock_report_$corner.log
  rm -f "$report"
  CORNER=$corner ODB=$database SPEF=$spef REPORT=$report \
    openroad -exit -no_init -threads 1 scripts/clock_report.tcl > "$log" 2>&1 || status=1

  # A run that ends before writing its report has failed, whatever it returned.
  if [ -f "$report" ]; then
    cat "$report"
  else
    echo "clock report at $corner: no report written, see $(shown_path "$log")"
    status=1
  fi
  echo
done

if [ $status -ne 0 ]; then
  echo "clock report failed at one corner or both"
fi
exit $status
