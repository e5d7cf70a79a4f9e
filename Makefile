# ============================================================================
# Makefile   Menai-HRE synthesis, flow stages and checks
# ============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -c
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
MAKEFLAGS     += --no-builtin-rules

FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3
THREADS    = 4

# A speed grade (GRADE=g1125) or the derivative L16 (GRADE=l16) builds in a
# folder of its own with the settings of its file in flow/, so that no build
# reruns or overwrites another's stages. The file may name its own design
# file, whose defines set the lane count.
GRADE ?=
DESIGN_FILE = design.json
ifneq ($(GRADE),)
include flow/$(GRADE).mk
BUILD = build/$(GRADE)
else
BUILD = build
endif

RELEASE_FLOW = build/flow
FLOW   = $(BUILD)/flow
STAMPS = $(BUILD)/stamps
STAMP  = $(PYTHON) flow/stamp.py

RTL_FILES   = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
DEFINES     = $(shell $(PYTHON) -c 'import json; print(" ".join(f"-D{name}={value}" for name, value in json.load(open("$(DESIGN_FILE)")).get("defines", {}).items()))')
SDC_FILES   = constraints/clocks.tcl constraints/func.sdc constraints/shift.sdc
TOOLS       = $(shell yosys -V) $(shell openroad -version)

.PHONY: all synth floorplan power_grid scan gates global_place scan_chains repair detail_place place
.PHONY: cts balance cts_repair shift_hold global_route detail_route eco final gds views
.PHONY: lp gds_lp views_lp views_leakage
.PHONY: check ci check-bench check-bench-l16 check-flow check-floorplan check-early check-grade signoff clean FORCE

all: gds views views_lp g1125_views l16_views

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The platform sets DONT_USE_CELLS itself, so the list is given on the command
# line. DFFHQx4 has no scan twin, so flops map to DFFHQN for the scan swap.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS_WORK      = $(CURDIR)/$(BUILD)/orfs
ORFS_RESULTS   = $(ORFS_WORK)/results/asap7/menai_hre/base
ORFS_REPORTS   = $(ORFS_WORK)/reports/asap7/menai_hre/base
ORFS           = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=flow/config.mk WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=base \
                 NUM_CORES=$(THREADS) "DONT_USE_CELLS=$(SYNTH_DONT_USE)" $(GRADE_SYNTH)

synth: $(FLOW)/1_synth.v

$(STAMPS)/1_synth.key: FORCE
	@$(STAMP) $@ $(RTL_FILES) flow/config.mk $(wildcard flow/synth/*) \
	    --setting "$(SYNTH_DONT_USE) threads=$(THREADS) flow=$(FLOW_HOME)$(if $(GRADE), $(GRADE_SYNTH))" \
	    --setting "$(TOOLS)"

# Yosys's abc can hang with a long TMPDIR, so the run takes /tmp.
$(FLOW)/1_synth.v $(FLOW)/1_synth.odb &: $(STAMPS)/1_synth.key
	rm -f $(FLOW)/1_synth.v $(FLOW)/1_synth.odb
	mkdir -p $(FLOW)/logs $(FLOW)/reports
	$(ORFS) clean_synth > $(FLOW)/logs/1_synth.log 2>&1
	TMPDIR=/tmp $(GRADE_ENV) $(ORFS) synth >> $(FLOW)/logs/1_synth.log 2>&1 || { tail -n 40 $(FLOW)/logs/1_synth.log; exit 1; }
	cp $(ORFS_REPORTS)/synth_stat.txt $(FLOW)/reports/synth_stat.txt
	cp $(ORFS_RESULTS)/1_synth.odb $(FLOW)/1_synth.odb
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW)/1_synth.v

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------

STAGE_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RESULTS_DIR=$(FLOW) \
            REPORTS_DIR=$(FLOW)/reports LOG_DIR=$(FLOW)/logs SYNTH_NETLIST=$(FLOW)/1_synth.v \
            FUNC_SDC=constraints/func.sdc SHIFT_SDC=constraints/shift.sdc \
            NUM_THREADS=$(THREADS) ASAP7_USE_VT="LVT RVT SLVT"
ifneq ($(GRADE),)
STAGE_ENV += $(GRADE_ENV) $(GRADE_FLOW_ENV)
endif
OPENROAD  = openroad -exit -no_init -threads $(THREADS)

# Detailed routing is half of the run and scales with threads, so it takes
# more than the other stages.
ROUTE_THREADS  = 8
ROUTE_OPENROAD = NUM_THREADS=$(ROUTE_THREADS) openroad -exit -no_init -threads $(ROUTE_THREADS)

# A stage's key holds its own script and the shared helpers, so an edit of
# one stage reruns the flow from that stage on.
HELPERS = flow/scripts/load_design.tcl

# stage name, input result, script, command
define stage
$(STAMPS)/$(1).key: FORCE | $(2)
	@$(STAMP) $$@ $(2) $(3) $(HELPERS) $(SDC_FILES) flow/config.mk $(GRADE_FILES) \
	    --setting '$(STAGE_ENV) $(4)' --setting "$(TOOLS)"

$(FLOW)/$(1).odb: $(STAMPS)/$(1).key
	rm -f $$@
	mkdir -p $(FLOW)/logs $(FLOW)/reports
	$(STAGE_ENV) $(4) > $(FLOW)/logs/$(1).log 2>&1 || { tail -n 40 $(FLOW)/logs/$(1).log; exit 1; }
	test -f $$@
endef

$(eval $(call stage,2_1_floorplan,$(FLOW)/1_synth.v,flow/scripts/floorplan.tcl,$(OPENROAD) flow/scripts/floorplan.tcl))
$(eval $(call stage,2_2_power_grid,$(FLOW)/2_1_floorplan.odb,flow/scripts/power_grid.tcl,$(OPENROAD) flow/scripts/power_grid.tcl))
$(eval $(call stage,2_3_scan,$(FLOW)/2_2_power_grid.odb,flow/scripts/scan_swap.py,$(OPENROAD) -python flow/scripts/scan_swap.py))
$(eval $(call stage,3_1_gates,$(FLOW)/2_3_scan.odb,flow/scripts/gate_place.tcl,$(OPENROAD) flow/scripts/gate_place.tcl))
$(eval $(call stage,3_2_global_place,$(FLOW)/3_1_gates.odb,flow/scripts/global_place.tcl,$(OPENROAD) flow/scripts/global_place.tcl))
$(eval $(call stage,3_3_scan_chains,$(FLOW)/3_2_global_place.odb,flow/scripts/scan_stitch.py,$(OPENROAD) -python flow/scripts/scan_stitch.py))
$(eval $(call stage,3_4_repair,$(FLOW)/3_3_scan_chains.odb,flow/scripts/repair.tcl,$(OPENROAD) flow/scripts/repair.tcl))
$(eval $(call stage,3_5_detail_place,$(FLOW)/3_4_repair.odb,flow/scripts/detail_place.tcl,$(OPENROAD) flow/scripts/detail_place.tcl))
$(eval $(call stage,4_1_cts,$(FLOW)/3_5_detail_place.odb,flow/scripts/clock_tree.tcl,$(OPENROAD) flow/scripts/clock_tree.tcl))
$(eval $(call stage,4_2_balance,$(FLOW)/4_1_cts.odb,flow/scripts/clock_balance.tcl flow/scripts/clock_upsize.tcl,$(GRADE_BALANCE_ENV) $(OPENROAD) flow/scripts/clock_balance.tcl))
$(eval $(call stage,4_3_cts_repair,$(FLOW)/4_2_balance.odb,flow/scripts/cts_repair.tcl,$(OPENROAD) flow/scripts/cts_repair.tcl))
$(eval $(call stage,4_4_shift_hold,$(FLOW)/4_3_cts_repair.odb,flow/scripts/shift_hold.tcl,$(OPENROAD) flow/scripts/shift_hold.tcl))
$(eval $(call stage,5_1_global_route,$(FLOW)/4_4_shift_hold.odb,flow/scripts/global_route.tcl flow/scripts/clock_upsize.tcl,$(OPENROAD) flow/scripts/global_route.tcl))
$(eval $(call stage,5_2_detail_route,$(FLOW)/5_1_global_route.odb,flow/scripts/detail_route.tcl,$(ROUTE_OPENROAD) flow/scripts/detail_route.tcl))

# A configuration that levels its clock regions again on the routed tree
# (CLOCK_ROUTE_BALANCE) runs that step before the ECO stage, so that the ECO
# repairs what the pads move. The ECO stage reads its input as ECO_DATABASE.
ifneq ($(CLOCK_ROUTE_BALANCE),)
$(eval $(call stage,5_2_clock_balance,$(FLOW)/5_2_detail_route.odb,flow/scripts/clock_route_balance.tcl flow/scripts/clock_route_timing.tcl flow/scripts/eco_extract.tcl,$(GRADE_CLOCK_ROUTE_ENV) $(ROUTE_OPENROAD) flow/scripts/clock_route_balance.tcl))
ECO_INPUT = $(FLOW)/5_2_clock_balance.odb
GRADE_ECO_ENV += ECO_DATABASE=$(ECO_INPUT)
else
ECO_INPUT = $(FLOW)/5_2_detail_route.odb
endif
$(eval $(call stage,5_3_eco,$(ECO_INPUT),flow/scripts/eco.sh flow/scripts/eco.tcl flow/scripts/eco_extract.tcl flow/scripts/eco_misses.tcl,$(GRADE_ECO_ENV) NUM_THREADS=$(ROUTE_THREADS) flow/scripts/eco.sh))
$(eval $(call stage,6_final,$(FLOW)/5_3_eco.odb,flow/scripts/fill.tcl,$(OPENROAD) flow/scripts/fill.tcl))

# The DEF and netlist come with the final database.
$(FLOW)/6_final.def $(FLOW)/6_final.v: $(FLOW)/6_final.odb
	test -f $@

$(FLOW)/6_final.gds: $(FLOW)/6_final.def flow/scripts/stream_gds.sh
	rm -f $@
	flow/scripts/stream_gds.sh $(FLOW)/6_final.def $@ > $(FLOW)/logs/6_gds.log 2>&1 || { tail -n 40 $(FLOW)/logs/6_gds.log; exit 1; }

# Hand-off views

# The views are written from the final database into VIEWS_DIR, each timing
# model and each mode's constraints in an openroad session of its own, and
# every view is then read back by the tool that consumes it. VIEW_SOURCE is
# the folder of the database, so that the views of a copy can be built
# elsewhere. The key stands beside the views for the same reason.
# The database keeps the RTL top menai_hre for sign-off, and VIEW_CELL is
# the name that every view carries, in its file names and inside it.
VIEW_SOURCE  ?= $(FLOW)
VIEWS_DIR    ?= $(FLOW)
VIEW_CELL    ?= menai_hre
VIEW_CORNERS ?= ss ff
VIEW_MODES    = func shift
VIEW_LOGS     = $(VIEWS_DIR)/logs
VIEW_SCRIPTS  = flow/scripts/views.tcl flow/scripts/views_liberty.tcl flow/scripts/views_sdc.tcl \
                flow/scripts/views_check.sh flow/scripts/views_check.tcl flow/scripts/views_check_gds.py \
                flow/scripts/rename_gds.py
VIEW_INPUTS   = $(VIEW_SOURCE)/6_final.odb $(VIEW_SOURCE)/6_final.gds $(VIEW_SCRIPTS) $(HELPERS) \
                $(SDC_FILES) $(RTL_FILES) $(DESIGN_FILE)
VIEW_ENV      = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RESULTS_DIR=$(VIEW_SOURCE) \
                REPORTS_DIR=$(VIEWS_DIR)/reports VIEWS_DIR=$(VIEWS_DIR) NUM_THREADS=$(THREADS) \
                FUNC_SDC=constraints/func.sdc SHIFT_SDC=constraints/shift.sdc VIEW_CORNERS="$(VIEW_CORNERS)" \
                VIEW_CELL=$(VIEW_CELL)
ifneq ($(GRADE),)
VIEW_ENV     += $(GRADE_ENV)
endif
VIEWS         = $(addprefix $(VIEWS_DIR)/$(VIEW_CELL),.gds .lef .v _power.v .spef) \
                $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(VIEW_CELL)_$(corner).lib) \
                $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(VIEW_CELL)_$(mode).sdc)

$(VIEWS_DIR)/6_views.key: FORCE | $(VIEW_SOURCE)/6_final.odb $(VIEW_SOURCE)/6_final.gds
	@$(STAMP) $@ $(VIEW_INPUTS) --setting '$(VIEW_ENV) $(OPENROAD)' --setting "$(TOOLS)"

$(VIEWS) &: $(VIEWS_DIR)/6_views.key
	rm -f $(VIEWS)
	mkdir -p $(VIEW_LOGS)
ifeq ($(VIEW_CELL),menai_hre)
	cp $(VIEW_SOURCE)/6_final.gds $(VIEWS_DIR)/menai_hre.gds
else
	$(PYTHON) flow/scripts/rename_gds.py --cell menai_hre --name $(VIEW_CELL) \
	    $(VIEW_SOURCE)/6_final.gds $(VIEWS_DIR)/$(VIEW_CELL).gds
endif
	$(VIEW_ENV) $(OPENROAD) flow/scripts/views.tcl > $(VIEW_LOGS)/6_views.log 2>&1 || { tail -n 40 $(VIEW_LOGS)/6_views.log; exit 1; }
	for corner in $(VIEW_CORNERS); do \
	    log=$(VIEW_LOGS)/6_views_$$corner.log; \
	    $(VIEW_ENV) VIEW_CORNER=$$corner $(OPENROAD) flow/scripts/views_liberty.tcl > $$log 2>&1 || { tail -n 40 $$log; exit 1; }; \
	done
	for mode in $(VIEW_MODES); do \
	    log=$(VIEW_LOGS)/6_views_$$mode.log; \
	    $(VIEW_ENV) VIEW_MODE=$$mode $(OPENROAD) flow/scripts/views_sdc.tcl > $$log 2>&1 || { tail -n 40 $$log; exit 1; }; \
	done
	$(VIEW_ENV) flow/scripts/views_check.sh --cell $(VIEW_CELL) --design $(DESIGN_FILE) $(VIEWS_DIR) $(VIEW_SOURCE) \
	    | tee $(VIEW_LOGS)/6_views_check.log

# write_timing_model gives no leakage, so each Liberty view of VIEWS_DIR gets
# the block's leakage at its corner from the database in VIEW_SOURCE. A
# model that has it already is left as it is.
LEAKAGE_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FUNC_SDC=constraints/func.sdc NUM_THREADS=$(THREADS) \
              $(GRADE_ENV)

views_leakage: $(VIEWS)
	for corner in $(VIEW_CORNERS); do \
	    lib=$(VIEWS_DIR)/$(VIEW_CELL)_$$corner.lib; \
	    if grep -q cell_leakage_power $$lib; then continue; fi; \
	    report=$(VIEWS_DIR)/reports/leakage_$$corner.txt; \
	    log=$(VIEW_LOGS)/6_views_leakage_$$corner.log; \
	    $(LEAKAGE_ENV) VIEW_CORNER=$$corner LEAKAGE_DATABASE=$(VIEW_SOURCE)/6_final.odb \
	        LEAKAGE_SPEF=$(VIEWS_DIR)/$(VIEW_CELL).spef LEAKAGE_REPORT=$$report \
	        $(OPENROAD) eco/liberty_leakage.tcl > $$log 2>&1 || { tail -n 40 $$log; exit 1; }; \
	    $(PYTHON) eco/liberty_leakage.py --report $$report $$lib || exit 1; \
	done

# ----------------------------------------------------------------------------
# Release 1.1: leakage recovery ECO
# ----------------------------------------------------------------------------

# The ECO starts from the frozen flow's final database and swaps threshold
# flavours only, so the frozen stages above stay as released. The setup floor
# is release 1.0's worst slack of 13.2 ps plus the 5.1 ps guard band derived
# in section 14.3 of the specification.
LP_START    ?= $(FLOW)/6_final.odb
LP           = $(BUILD)/lp
LP_FLOOR_PS ?= 18.3
LP_SCRIPTS   = eco/leakage_recovery.sh eco/leakage_table.py eco/lp_session.tcl eco/lp_procs.tcl \
               eco/lp_recover.tcl eco/lp_check.tcl eco/lp_apply.tcl eco/lp_floor.tcl scripts/clock_network.tcl \
               flow/scripts/eco_extract.tcl
LP_ENV       = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FUNC_SDC=constraints/func.sdc \
               SHIFT_SDC=constraints/shift.sdc NUM_THREADS=$(THREADS) LP_START=$(LP_START) \
               LP_DIR=$(LP) LP_FLOOR_PS=$(LP_FLOOR_PS)
ifneq ($(GRADE),)
LP_ENV      += $(GRADE_ENV) $(GRADE_FLOW_ENV)
endif
ifneq ($(GRADE_LP_ENV),)
LP_ENV      += $(GRADE_LP_ENV)
endif

$(STAMPS)/lp.key: FORCE | $(LP_START)
	@$(STAMP) $@ $(LP_START) $(LP_SCRIPTS) $(HELPERS) $(SDC_FILES) --setting '$(LP_ENV)' --setting "$(TOOLS)"

$(LP)/6_final.odb $(LP)/6_final.def $(LP)/6_final.v &: $(STAMPS)/lp.key
	rm -f $(LP)/6_final.odb $(LP)/6_final.def $(LP)/6_final.v
	mkdir -p $(LP)/logs
	$(LP_ENV) eco/leakage_recovery.sh | tee $(LP)/logs/leakage_recovery.log

$(LP)/6_final.gds: $(LP)/6_final.def flow/scripts/stream_gds.sh
	rm -f $@
	flow/scripts/stream_gds.sh $(LP)/6_final.def $@ > $(LP)/logs/6_gds.log 2>&1 || { tail -n 40 $(LP)/logs/6_gds.log; exit 1; }

# The views of 1.1 come from the same rules as 1.0's, and the abstract must
# equal that of the database it recovers, LEF_REFERENCE (release 1.0's for
# 1.1 and the grade).
LEF_REFERENCE ?= $(RELEASE_FLOW)/menai_hre.lef

lp:      $(LP)/6_final.odb
gds_lp:  $(LP)/6_final.gds
views_lp: $(LP)/6_final.gds views
	$(MAKE) --no-print-directory views views_leakage VIEW_SOURCE=$(LP) VIEWS_DIR=$(LP)
	$(PYTHON) eco/compare_lef.py --cell $(VIEW_CELL) $(LEF_REFERENCE) $(LP)/$(VIEW_CELL).lef | tee $(LP)/logs/6_views_lef.log

# ----------------------------------------------------------------------------
# Speed grade 1125 MHz (release 1.2)
# ----------------------------------------------------------------------------

# The grade's floorplan must equal release 1.0's in outline, keep-out, pins
# and M7 straps before anything is placed, since the chip places all its
# instances in one footprint and feeds them at the same points. A
# configuration names its reference by FLOORPLAN_REFERENCE: a database, or
# a text reference written by compare_floorplan.py --write.
FLOORPLAN_REFERENCE ?=
ifneq ($(FLOORPLAN_REFERENCE),)
$(FLOW)/2_2_floorplan_check.txt: $(FLOW)/2_2_power_grid.odb flow/scripts/compare_floorplan.py $(filter %.txt,$(FLOORPLAN_REFERENCE))
	rm -f $@
	$(OPENROAD) -python flow/scripts/compare_floorplan.py $< $(FLOORPLAN_REFERENCE) > $@.log 2>&1 \
	    || { cat $@.log; exit 1; }
	mv $@.log $@

$(STAMPS)/2_3_scan.key: | $(FLOW)/2_2_floorplan_check.txt
endif

.PHONY: g1125 g1125_lp g1125_views signoff_1_0 signoff_1_1 signoff_g1125 signoff_g1125_lp clock_arrival_g1125

# The grade needs only release 1.0's grid before it starts, so both flows can
# run side by side. Its abstracts are compared with release 1.0's once both
# exist.
g1125: power_grid
	$(MAKE) --no-print-directory GRADE=g1125 gds views

g1125_lp: g1125
	$(MAKE) --no-print-directory GRADE=g1125 gds_lp

g1125_views: g1125_lp views
	$(MAKE) --no-print-directory GRADE=g1125 views_lp
	$(PYTHON) eco/compare_lef.py $(RELEASE_FLOW)/menai_hre.lef build/g1125/flow/menai_hre.lef \
	    | tee build/g1125/flow/logs/6_views_lef.log

floorplan:    $(FLOW)/2_1_floorplan.odb
power_grid:   $(FLOW)/2_2_power_grid.odb
scan:         $(FLOW)/2_3_scan.odb
gates:        $(FLOW)/3_1_gates.odb
global_place: $(FLOW)/3_2_global_place.odb
scan_chains:  $(FLOW)/3_3_scan_chains.odb
repair:       $(FLOW)/3_4_repair.odb
detail_place: $(FLOW)/3_5_detail_place.odb
place:        detail_place
cts:          $(FLOW)/4_1_cts.odb
balance:      $(FLOW)/4_2_balance.odb
cts_repair:   $(FLOW)/4_3_cts_repair.odb
shift_hold:   $(FLOW)/4_4_shift_hold.odb
global_route: $(FLOW)/5_1_global_route.odb
detail_route: $(FLOW)/5_2_detail_route.odb
eco:          $(FLOW)/5_3_eco.odb
final:        $(FLOW)/6_final.odb
gds:          $(FLOW)/6_final.gds
views:        $(VIEWS)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every piece runs, and the check fails at the end if any of them failed.
check:
	@failed=""; \
	for piece in check-bench check-bench-l16 check-own check-flow check-floorplan check-scan check-early check-grade; do \
	    $(MAKE) --no-print-directory $$piece || failed="$$failed $$piece"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

ci: check

check-bench:
	signoff run signoff/menai_hre.toml --only lock,design,bench,coverage,mutants

check-bench-l16:
	signoff run signoff/menai_hre_l16.toml --only lock,design,bench,coverage,mutants

# Four-state reset simulation, the count-hold and gate-term unit tests, for
# the block and the derivative L16
check-own:
	tests/fourstate/run.sh --design design.json
	tests/unit/count_hold/run.sh --design design.json
	tests/unit/gate_terms/run.sh --design design.json
	tests/fourstate/run.sh --design design_l16.json
	tests/unit/count_hold/run.sh --design design_l16.json
	tests/unit/gate_terms/run.sh --design design_l16.json

# The flow runs through detailed placement, so that the floorplan check sees
# legal cells with their supplies connected and the early check sees the
# stitched scan ports.
check-flow: $(FLOW)/3_5_detail_place.odb

check-floorplan: $(FLOW)/3_5_detail_place.odb
	$(OPENROAD) -python scripts/check_floorplan.py --stage placed $(FLOW)/3_5_detail_place.odb

check-scan: $(FLOW)/3_5_detail_place.odb
	tests/scan_shift/run.sh --design $(DESIGN_FILE) $(FLOW)/3_5_detail_place.odb

check-early: $(FLOW)/3_5_detail_place.odb
	signoff run signoff/menai_hre.toml --early $(FLOW)/3_5_detail_place.odb

# The grade's configurations and constraints, read on release 1.0's placement
check-grade: $(FLOW)/3_5_detail_place.odb
	scripts/check_grade_constraints.sh $(FLOW)/3_5_detail_place.odb

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Rebuilds every release to GDS, runs the whole sign-off of each and then the
# project's own scripts on its final database.
# Each configuration is signed off as soon as its database exists, so that
# 'make -j4 -k signoff' runs them side by side. Every piece of a recipe runs,
# and the recipe fails at the end if any of them failed. The clock report
# reads the slow-corner parasitics that sign-off extracted. The grade's first
# release run records its figures with G1125_SIGNOFF_FLAGS=--record.
G1125_SIGNOFF_FLAGS ?=
G1125            = build/g1125
G1125_PERIOD_PS  = 888
SIGNOFF_OUT      = build/signoff/menai_hre
SIGNOFF_LP       = build/signoff/menai_hre_lp
SIGNOFF_G1125    = build/signoff/menai_hre_g1125
SIGNOFF_G1125_LP = build/signoff/menai_hre_g1125_lp

signoff: signoff_1_0 signoff_1_1 signoff_g1125 signoff_g1125_lp clock_arrival_g1125 signoff_l16 signoff_l16_lp

# The chip balances its clock against the port registers' mean arrival and
# the views' clock tree paths, so the grade keeps them within 10 ps of 1.1's.
clock_arrival_g1125: signoff_1_1 signoff_g1125_lp
	mkdir -p build/power
	$(PYTHON) scripts/compare_clock_arrival.py \
	    --release $(SIGNOFF_LP)/report.json $(LP)/menai_hre_ss.lib $(LP)/menai_hre_ff.lib \
	    --grade $(SIGNOFF_G1125_LP)/report.json $(G1125)/lp/menai_hre_ss.lib $(G1125)/lp/menai_hre_ff.lib \
	    | tee build/power/clock_arrival_g1125.txt

signoff_1_0: gds views
	@failed=""; \
	signoff run signoff/menai_hre.toml || failed="$$failed signoff"; \
	tests/scan_shift/run.sh $(FLOW)/6_final.odb || failed="$$failed scan_shift"; \
	tests/fourstate/run.sh || failed="$$failed fourstate"; \
	tests/unit/gate_terms/run.sh || failed="$$failed gate_terms"; \
	scripts/clock_report.sh $(FLOW)/6_final.odb $(SIGNOFF_OUT)/parasitics/SS.spef || failed="$$failed clock_report"; \
	$(OPENROAD) -python scripts/check_floorplan.py --stage final $(FLOW)/6_final.odb || failed="$$failed floorplan"; \
	scripts/power_report --odb $(FLOW)/6_final.odb --parasitics $(SIGNOFF_OUT)/parasitics \
	    --out build/power/menai_hre.txt --build build/power/menai_hre || failed="$$failed power"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

signoff_1_1: views_lp
	@failed=""; \
	signoff run signoff/menai_hre_lp.toml || failed="$$failed signoff_lp"; \
	tests/scan_shift/run.sh $(LP)/6_final.odb || failed="$$failed scan_shift_lp"; \
	REPORTS_DIR=$(LP)/reports scripts/clock_report.sh $(LP)/6_final.odb $(SIGNOFF_LP)/parasitics/SS.spef || failed="$$failed clock_report_lp"; \
	$(OPENROAD) -python scripts/check_floorplan.py --stage final $(LP)/6_final.odb || failed="$$failed floorplan_lp"; \
	scripts/power_report --odb $(LP)/6_final.odb --parasitics $(SIGNOFF_LP)/parasitics \
	    --out build/power/menai_hre_lp.txt --build build/power/menai_hre_lp || failed="$$failed power_lp"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# The grade's sessions take core_clk at its period.
signoff_g1125: g1125 views
	@failed=""; \
	export CORE_CLK_PERIOD_PS=$(G1125_PERIOD_PS); \
	$(PYTHON) eco/compare_lef.py $(RELEASE_FLOW)/menai_hre.lef $(G1125)/flow/menai_hre.lef || failed="$$failed lef_g1125"; \
	signoff run signoff/menai_hre_g1125.toml $(G1125_SIGNOFF_FLAGS) || failed="$$failed signoff_g1125"; \
	tests/scan_shift/run.sh $(G1125)/flow/6_final.odb || failed="$$failed scan_shift_g1125"; \
	REPORTS_DIR=$(G1125)/flow/reports scripts/clock_report.sh $(G1125)/flow/6_final.odb $(SIGNOFF_G1125)/parasitics/SS.spef \
	    || failed="$$failed clock_report_g1125"; \
	$(OPENROAD) -python scripts/check_floorplan.py --stage final $(G1125)/flow/6_final.odb || failed="$$failed floorplan_g1125"; \
	scripts/power_report --period-ps $(G1125_PERIOD_PS) --odb $(G1125)/flow/6_final.odb --parasitics $(SIGNOFF_G1125)/parasitics \
	    --out build/power/menai_hre_g1125.txt --build build/power/menai_hre_g1125 || failed="$$failed power_g1125"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

signoff_g1125_lp: g1125_views
	@failed=""; \
	export CORE_CLK_PERIOD_PS=$(G1125_PERIOD_PS); \
	signoff run signoff/menai_hre_g1125_lp.toml $(G1125_SIGNOFF_FLAGS) || failed="$$failed signoff_g1125_lp"; \
	tests/scan_shift/run.sh $(G1125)/lp/6_final.odb || failed="$$failed scan_shift_g1125_lp"; \
	REPORTS_DIR=$(G1125)/lp/reports scripts/clock_report.sh $(G1125)/lp/6_final.odb $(SIGNOFF_G1125_LP)/parasitics/SS.spef \
	    || failed="$$failed clock_report_g1125_lp"; \
	$(OPENROAD) -python scripts/check_floorplan.py --stage final $(G1125)/lp/6_final.odb || failed="$$failed floorplan_g1125_lp"; \
	scripts/power_report --period-ps $(G1125_PERIOD_PS) --odb $(G1125)/lp/6_final.odb --parasitics $(SIGNOFF_G1125_LP)/parasitics \
	    --out build/power/menai_hre_g1125_lp.txt --build build/power/menai_hre_g1125_lp || failed="$$failed power_g1125_lp"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# ----------------------------------------------------------------------------
# Derivative L16
# ----------------------------------------------------------------------------

# The derivative builds in build/l16 from its own design file, with its
# views under the cell name menai_hre_l16. Its recovery runs on its own final
# database with the floor of flow/l16.mk, into build/l16/lp, and is held to
# its targets against that database's reports of the same build. The first
# release run of the derivative records its figures with
# L16_SIGNOFF_FLAGS=--record.
.PHONY: l16 l16_lp l16_views signoff_l16 signoff_l16_lp
L16_SIGNOFF_FLAGS ?=
L16            = build/l16
SIGNOFF_L16    = build/signoff/menai_hre_l16
SIGNOFF_L16_LP = build/signoff/menai_hre_l16_lp

l16:
	$(MAKE) --no-print-directory GRADE=l16 gds views views_leakage

l16_lp: l16
	$(MAKE) --no-print-directory GRADE=l16 gds_lp

l16_views: l16_lp
	$(MAKE) --no-print-directory GRADE=l16 views_lp

signoff_l16: l16
	@failed=""; \
	signoff run signoff/menai_hre_l16.toml $(L16_SIGNOFF_FLAGS) || failed="$$failed signoff_l16"; \
	tests/scan_shift/run.sh --design design_l16.json $(L16)/flow/6_final.odb || failed="$$failed scan_shift_l16"; \
	tests/fourstate/run.sh --design design_l16.json || failed="$$failed fourstate_l16"; \
	tests/unit/gate_terms/run.sh --design design_l16.json || failed="$$failed gate_terms_l16"; \
	REPORTS_DIR=$(L16)/flow/reports scripts/clock_report.sh $(L16)/flow/6_final.odb $(SIGNOFF_L16)/parasitics/SS.spef \
	    || failed="$$failed clock_report_l16"; \
	$(OPENROAD) -python scripts/check_floorplan.py --stage final $(L16)/flow/6_final.odb \
	    | tee $(L16)/flow/reports/floorplan_final.txt || failed="$$failed floorplan_l16"; \
	scripts/power_report --design design_l16.json --odb $(L16)/flow/6_final.odb --parasitics $(SIGNOFF_L16)/parasitics \
	    --out build/power/menai_hre_l16.txt --build build/power/menai_hre_l16 || failed="$$failed power_l16"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

signoff_l16_lp: l16_views signoff_l16
	@failed=""; \
	signoff run signoff/menai_hre_l16_lp.toml $(L16_SIGNOFF_FLAGS) || failed="$$failed signoff_l16_lp"; \
	tests/scan_shift/run.sh --design design_l16.json $(L16)/lp/6_final.odb || failed="$$failed scan_shift_l16_lp"; \
	REPORTS_DIR=$(L16)/lp/reports scripts/clock_report.sh $(L16)/lp/6_final.odb $(SIGNOFF_L16_LP)/parasitics/SS.spef \
	    || failed="$$failed clock_report_l16_lp"; \
	$(OPENROAD) -python scripts/check_floorplan.py --stage final $(L16)/lp/6_final.odb \
	    | tee $(L16)/lp/reports/floorplan_final.txt || failed="$$failed floorplan_l16_lp"; \
	scripts/power_report --design design_l16.json --odb $(L16)/lp/6_final.odb --parasitics $(SIGNOFF_L16_LP)/parasitics \
	    --out build/power/menai_hre_l16_lp.txt --build build/power/menai_hre_l16_lp || failed="$$failed power_l16_lp"; \
	$(PYTHON) scripts/compare_recovery.py \
	    --start build/power/menai_hre_l16.txt $(L16)/flow/reports/floorplan_final.txt $(L16)/flow/reports \
	    --recovered build/power/menai_hre_l16_lp.txt $(L16)/lp/reports/floorplan_final.txt $(L16)/lp/reports \
	    | tee build/power/compare_recovery_l16.txt || failed="$$failed recovery_targets_l16"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

clean:
	rm -rf $(FLOW) $(STAMPS) $(ORFS_WORK)

FORCE:
