#!/bin/bash
# ============================================================================
# eco.sh   Routed-database timing ECO in both modes
# ============================================================================

set -euo pipefail
openroad=(openroad -exit -no_init -threads "${NUM_THREADS:-8}")
results=${RESULTS_DIR:-build/flow}
database=${ECO_DATABASE:-$results/5_2_detail_route.odb}

# A failing mode stops the stage with no final database. ECO_FIRST_PASS=1
# is for the first full pass of a new configuration only, and no released
# configuration sets it. It keeps the last round's database, which holds
# every repair made, logs the misses left in both modes by class and lets
# the flow go on to fill and GDS.
give_up() {
    echo "eco: $1"
    if [[ ${ECO_FIRST_PASS:-0} != 1 ]]; then
        exit 1
    fi
    cp "$database" "$results/5_3_eco.odb"
    ECO_INPUT=$database ECO_SPEF=$results/5_3_eco.spef "${openroad[@]}" flow/scripts/eco_extract.tcl
    for mode in func shift; do
        ECO_MODE=$mode ECO_INPUT=$database ECO_SPEF=$results/5_3_eco.spef "${openroad[@]}" flow/scripts/eco_misses.tcl \
            | grep '^eco_miss'
    done
    echo "eco: first pass, kept $(basename "$database") with the misses above"
    exit 0
}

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
            database=$output
            if [[ $round == 3 ]]; then
                give_up "$mode mode still fails after three rounds"
            fi
            repaired=1
        done
    done
    if [[ $repaired == 0 ]]; then
        cp "$database" "$results/5_3_eco.odb"
        echo "eco: both modes clean after cycle $cycle"
        exit 0
    fi
done
give_up "the modes did not settle in three cycles"
