#!/bin/bash
# ============================================================================
# eco.sh   Routed-database ECO in func and then shift mode
# ============================================================================

set -euo pipefail
openroad=(openroad -exit -no_init -threads "${NUM_THREADS:-8}")
results=${RESULTS_DIR:-build/flow}

ECO_MODE=func ECO_INPUT=$results/5_2_detail_route.odb ECO_OUTPUT=$results/5_3_eco_func.odb \
    "${openroad[@]}" flow/scripts/eco.tcl
ECO_MODE=shift ECO_INPUT=$results/5_3_eco_func.odb ECO_OUTPUT=$results/5_3_eco_shift.odb \
    "${openroad[@]}" flow/scripts/eco.tcl

# A last func session checks that the shift repairs left that mode clean.
ECO_MODE=func ECO_INPUT=$results/5_3_eco_shift.odb ECO_OUTPUT=$results/5_3_eco.odb \
    "${openroad[@]}" flow/scripts/eco.tcl
