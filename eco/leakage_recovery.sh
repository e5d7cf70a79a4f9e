#!/bin/bash
# ============================================================================
# leakage_recovery.sh   Threshold recovery ECO on the released database
# ============================================================================

set -euo pipefail
: "${LP_START:?LP_START names the start database}"
: "${LP_DIR:?LP_DIR names the build folder}"
: "${LP_FLOOR_PS:?LP_FLOOR_PS gives the setup floor}"
threads=${NUM_THREADS:-4}
logs=$LP_DIR/logs
mkdir -p "$logs"
export LP_START LP_FLOOR_PS
export LP_CHUNK=${LP_CHUNK:-5000}
export LP_TABLE=$LP_DIR/leakage_ss.tcl LP_SPEF=$LP_DIR/start.spef LP_SWAPS=$LP_DIR/swaps.tsv
platform_dir=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}

# Liberty figures and parasitics of the start
python3 eco/leakage_table.py --libs "$platform_dir/lib/NLDM" --corner SS --output "$LP_TABLE"
ECO_INPUT=$LP_START ECO_SPEF=$LP_SPEF NUM_THREADS=$threads \
    openroad -exit -no_init -threads "$threads" flow/scripts/eco_extract.tcl > "$logs/extract.log" 2>&1

# A floor given as worst+BAND is the start's own worst func slack at SS, or 0
# if that is negative, plus the band.
if [[ $LP_FLOOR_PS == worst+* ]]; then
    LP_FLOOR_BAND_PS=${LP_FLOOR_PS#worst+} LP_FLOOR_PS=0 LP_MODE=func LP_CORNER=ss NUM_THREADS=$threads \
        openroad -exit -no_init -threads "$threads" eco/lp_floor.tcl > "$logs/floor.log" 2>&1 \
        || { tail -n 20 "$logs/floor.log"; exit 1; }
    LP_FLOOR_PS=$(awk '/^lp floor / { print $NF }' "$logs/floor.log")
    [[ -n $LP_FLOOR_PS ]] || { echo "lp: no floor in $logs/floor.log"; exit 1; }
    grep '^lp floor ' "$logs/floor.log"
    export LP_FLOOR_PS
fi

# Swaps, timed in func mode at SS
: > "$LP_SWAPS"
LP_MODE=func LP_CORNER=ss NUM_THREADS=$threads \
    openroad -exit -no_init -threads "$threads" eco/lp_recover.tcl > "$logs/recover.log" 2>&1 \
    || { tail -n 20 "$logs/recover.log"; exit 1; }
grep '^lp ' "$logs/recover.log"

# Every mode and corner judges the swaps; a swap that breaks a bound there
# goes back, and the checks run again until none does.
for cycle in 1 2 3 4 5; do
    pids=()
    for check in func:ss shift:ss func:ff shift:ff; do
        mode=${check%:*}
        corner=${check#*:}
        LP_MODE=$mode LP_CORNER=$corner LP_REVERTS=$LP_DIR/reverts_${mode}_${corner}.txt NUM_THREADS=2 \
            openroad -exit -no_init -threads 2 eco/lp_check.tcl > "$logs/check_${cycle}_${mode}_${corner}.log" 2>&1 &
        pids+=($!)
    done
    failed=0
    for pid in "${pids[@]}"; do
        wait "$pid" || failed=1
    done
    grep -h '^lp check' "$logs"/check_${cycle}_*.log
    cat "$LP_DIR"/reverts_*.txt | sort -u > "$LP_DIR/reverts.txt"
    if [[ ! -s $LP_DIR/reverts.txt ]]; then
        [[ $failed == 0 ]] || { echo "lp: a check failed with nothing to revert"; exit 1; }
        echo "lp: every mode and corner within its bounds after cycle $cycle"
        break
    fi
    echo "lp: cycle $cycle reverts $(wc -l < "$LP_DIR/reverts.txt") swaps"
    awk -F '\t' 'NR == FNR { reverted[$1] = 1; next } !($1 in reverted)' "$LP_DIR/reverts.txt" "$LP_SWAPS" > "$LP_SWAPS.new"
    mv "$LP_SWAPS.new" "$LP_SWAPS"
    if [[ $cycle == 5 ]]; then
        echo "lp: the checks did not settle in five cycles"
        exit 1
    fi
done

# Database and summary
LP_MODE=func LP_CORNER=ss LP_OUTPUT=$LP_DIR NUM_THREADS=$threads \
    openroad -exit -no_init -threads "$threads" eco/lp_apply.tcl > "$logs/apply.log" 2>&1 \
    || { tail -n 20 "$logs/apply.log"; exit 1; }
grep '^lp' "$logs/apply.log"
