#!/bin/bash
# ============================================================================
# eco.sh   Routed-database timing ECO in both modes
# ============================================================================

set -euo pipefail
openroad=(openroad -exit -no_init -threads "${NUM_THREADS:-8}")
results=${RESULTS_DIR:-build/flow}
database=$results/5_2_detail_route.odb

# Modes are repaired in turn, each until a round finds nothing, and the
# turns repeat until both modes are clean without a repair.
for cycle in 1 2 3; do
    repaired=0
    for mode in func shift; do
        for round in 1 2 3; do
            ECO_INPUT=$database ECO_SPEF=$results/5_3_eco.spef "${openroad[@]}" flow/scripts/eco_extract.tcl
            output=$results/5_3_eco_${cycle}_${mode}_${round}.odb
            ECO_MODE=$mode ECO_INPUT=$database ECO_SPEF=$results/5_3_eco.spef ECO_OUTPUT=$output \
                ECO_STATUS=$results/5_3_eco.status "${openroad[@]}" flow/scripts/eco.tcl
            if [[ $(cat "$results/5_3_eco.status") == clean ]]; then
                break
            fi
            if [[ $round == 3 ]]; then
                echo "eco: $mode mode still fails after three rounds"
                exit 1
            fi
            database=$output
            repaired=1
        done
    done
    if [[ $repaired == 0 ]]; then
        cp "$database" "$results/5_3_eco.odb"
        echo "eco: both modes clean after cycle $cycle"
        exit 0
    fi
done
echo "eco: the modes did not settle in three cycles"
exit 1
