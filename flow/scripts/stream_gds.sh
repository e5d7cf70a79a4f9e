#!/usr/bin/env bash
# ============================================================================
# stream_gds.sh   Final DEF to GDS with KLayout
# ============================================================================

set -euo pipefail

flow_home=${FLOW_HOME:-/opt/orfs/flow}
platform_dir=${PLATFORM_DIR:-$flow_home/platforms/asap7}
tech_lef=$platform_dir/lef/asap7_tech_1x_201209.lef
design=menai_hre

work_dir=$(mktemp -d "${TMPDIR:-/tmp}/stream_gds.XXXXXX")
trap 'rm -rf "$work_dir"' EXIT

# Top cell, layers and vias of a GDS

# A DEF streams with only a warning when KLayout misses the LEF that defines
# its vias, so the GDS must hold the top cell alone at the top, shapes on M1
# to M7 and V1 to V6, and a cell with shapes for every via that the DEF's
# routing names.
check_gds() {
  cat > "$work_dir/check_gds.py" <<'END_OF_CHECK'
import re
import sys
import pya

via_names = set()
with open(tech_lef) as lef:
    for line in lef:
        match = re.match(r"VIA\s+(\S+)", line)
        if match:
            via_names.add(match[1])
used = set()
section = None
with open(def_file) as design_def:
    for line in design_def:
        words = line.split()
        if not words:
            continue
        if words[0] in ("VIAS", "NETS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "VIAS" and words[0] == "-":
            via_names.add(words[1])
        elif section in ("NETS", "SPECIALNETS"):
            used.update(word for word in words if word in via_names)

layout = pya.Layout()
layout.read(gds_file)
tops = [cell.name for cell in layout.top_cells()]
failures = []
if tops != [design]:
    failures.append(f"top cells {tops}, expected {design} alone")
else:
    top = layout.cell(design)
    layers = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70,
              "V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65}
    for name, number in layers.items():
        index = layout.find_layer(number, 0)
        count = 0
        if index is not None:
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end() and count < 1000:
                count += 1
                shapes.next()
        print(f"gds_layer {name} {number}/0 {'1000+' if count >= 1000 else count} shapes")
        if count == 0:
            failures.append(f"no shapes on {name}")

missing = sorted(name for name in used
                 if not layout.has_cell(f"VIA_{name}") or layout.cell(f"VIA_{name}").is_empty())
print(f"gds_vias {len(used)} named in the DEF, {len(missing)} without a cell")
if missing:
    failures.append(f"vias without a cell: {' '.join(missing[:10])}")

for failure in failures:
    print(f"stream_gds: {failure}")
print(f"gds_check {'fail' if failures else 'pass'}")
sys.exit(1 if failures else 0)
END_OF_CHECK
  klayout -b -rd gds_file="$1" -rd def_file="$2" -rd design="$design" -rd tech_lef="$tech_lef" \
    -r "$work_dir/check_gds.py"
}

if [[ ${1:-} == --check ]]; then
  check_gds "${2:?usage: stream_gds.sh --check GDS DEF}" "${3:?usage: stream_gds.sh --check GDS DEF}"
  exit
fi

def_file=$(realpath "${1:?usage: stream_gds.sh DEF GDS}")
gds_file=$(realpath -m "${2:?usage: stream_gds.sh DEF GDS}")

# Run-time technology file

# KLayout takes the .lyt's LEF paths from the DEF's folder, so the copy is
# made against the DEF's real folder. Its layer properties are the
# platform's .lyp, named by its full path.
lef_files=("$tech_lef")
for flavour in L R SL; do
  lef_files+=("$platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef")
done
lef_files+=("$platform_dir/lef/fakeram7_128x64.lef" "$platform_dir/lef/fakeram_256x64.lef")
python3 "$flow_home/util/generate_klayout_tech.py" \
  --template "$platform_dir/KLayout/asap7.lyt" \
  --output "$work_dir/asap7.lyt" \
  --lef-files "${lef_files[@]}" \
  --reference-dir "$(dirname "$def_file")"
sed -i -e "s|<base-path>.*</base-path>|<base-path>$platform_dir/KLayout</base-path>|" \
  -e "s|<layer-properties_file>.*</layer-properties_file>|<layer-properties_file>$platform_dir/KLayout/asap7.lyp</layer-properties_file>|" \
  "$work_dir/asap7.lyt"

# Stream

# The fakeram macros have no layout, so their cells stay empty.
gds_files=""
for flavour in L R SL; do
  gds_files+=" $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds"
done
rm -f "$gds_file"
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
  -rd design_name="$design" \
  -rd in_def="$def_file" \
  -rd in_files="$gds_files" \
  -rd seal_file="" \
  -rd out_file="$gds_file" \
  -rd tech_file="$work_dir/asap7.lyt" \
  -rd layer_map="" \
  -r "$flow_home/util/def2stream.py"

check_gds "$gds_file" "$def_file"
