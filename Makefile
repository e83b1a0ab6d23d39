SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build/flow
FLOW_BUILD := $(abspath $(BUILD))
THREADS := 8
NUM_GEN ?= 4

# the platform's list, and DFFHQx4, which has no scan twin
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
# synthesis maps to RVT alone, so that LVT and SLVT are left to timing repair
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_L *_ASAP7_75t_SL

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(FLOW_BUILD) RESULTS_DIR=$(FLOW_BUILD)/results LOG_DIR=$(FLOW_BUILD)/logs \
  REPORTS_DIR=$(FLOW_BUILD)/reports OBJECTS_DIR=$(FLOW_BUILD)/objects \
  NUM_CORES=$(THREADS) NUM_GEN=$(NUM_GEN) RTL_FILES="$(RTL_FILES)"
OPENROAD = FLOW_BUILD=$(FLOW_BUILD) openroad -exit -no_init -threads $(THREADS)

# A stage runs again only when the content of its inputs or its settings has changed, and it records the
# hash of what it was built from beside its result. Its log is named after the result, or after a fourth
# argument where two results share a name.
define stage
	@mkdir -p $(FLOW_BUILD)/logs
	@hash=$$({ cat $(2); echo "$(NUM_GEN) $(DONT_USE) $(RTL_FILES)"; } | sha256sum | cut -c1-64); \
	if [ -f $(1) ] && [ "$$hash" = "$$(cat $(1).hash 2>/dev/null)" ]; then \
	  echo "$(notdir $(1)) is up to date"; \
	else \
	  rm -f $(1) $(1).hash; \
	  { $(3); } 2>&1 | tee $(FLOW_BUILD)/logs/$(or $(4),$(basename $(notdir $(1)))).log; \
	  test -f $(1); \
	  echo "$$hash" > $(1).hash; \
	fi
endef

RESULTS = $(FLOW_BUILD)/results
SETTINGS = $(FLOW_BUILD)/objects/vars.tcl

.PHONY: all synth settings floorplan pdn scan_swap global_place scan_stitch place early check_grid check_floorplan ci-flow ci clean model-check function xcheck scan-sim

all: gds views

# synthesis
synth:
	$(call stage,$(RESULTS)/1_synth.v,$(RTL_FILES) flow/config.mk constraints/cfr_func.sdc,$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys && cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v)

# the flow's settings for the Tcl stages, written by ORFS from flow/config.mk
settings:
	$(call stage,$(SETTINGS),flow/config.mk,$(ORFS) DONT_USE_CELLS="$(DONT_USE)" vars)

# floorplan, power grid and scan flops, with the outline, macros and pins of the table
PINS_MACROS = flow/pins_macros.tcl flow/pins_macros.tsv
floorplan: synth settings
	$(call stage,$(FLOW_BUILD)/2_1_floorplan.odb,$(RESULTS)/1_synth.v $(SETTINGS) flow/floorplan.tcl $(PINS_MACROS),$(OPENROAD) flow/floorplan.tcl)

pdn: floorplan
	$(call stage,$(FLOW_BUILD)/2_2_pdn.odb,$(FLOW_BUILD)/2_1_floorplan.odb $(SETTINGS) flow/pdn.tcl,$(OPENROAD) flow/pdn.tcl)

scan_swap: pdn
	$(call stage,$(FLOW_BUILD)/2_3_scan_swap.odb,$(FLOW_BUILD)/2_2_pdn.odb $(SETTINGS) flow/scan_swap.tcl,$(OPENROAD) flow/scan_swap.tcl)

# placement
global_place: scan_swap
	$(call stage,$(FLOW_BUILD)/3_1_global_place.odb,$(FLOW_BUILD)/2_3_scan_swap.odb $(SETTINGS) flow/load.tcl flow/global_place.tcl constraints/cfr_func.sdc,$(OPENROAD) flow/global_place.tcl)

# scan chains, stitched by location on the globally placed database
scan_stitch: global_place
	$(call stage,$(FLOW_BUILD)/3_2_scan_stitch.odb,$(FLOW_BUILD)/3_1_global_place.odb $(SETTINGS) flow/scan_stitch.tcl,$(OPENROAD) flow/scan_stitch.tcl)

place: scan_stitch
	$(call stage,$(FLOW_BUILD)/3_place.odb,$(FLOW_BUILD)/3_2_scan_stitch.odb $(SETTINGS) flow/load.tcl flow/place.tcl constraints/cfr_func.sdc,$(OPENROAD) flow/place.tcl)

# checks on the globally placed and stitched database, which CI builds
check_floorplan: scan_stitch
	CHECK_ODB=$(FLOW_BUILD)/3_2_scan_stitch.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_BUILD)/logs/check_floorplan.log

# The table of flow/pins_macros.tsv from a release's final DEF (or any database), as
#   make pins-macros TABLE_SOURCE=<build folder>/final.def TABLE_RELEASE="release 1.0 (commit 62c4f7a)"
.PHONY: pins-macros
pins-macros: settings
	test -f "$(TABLE_SOURCE)" && test -n "$(TABLE_RELEASE)"
	TABLE_SOURCE=$(abspath $(TABLE_SOURCE)) TABLE_RELEASE="$(TABLE_RELEASE)" TABLE_FILE=flow/pins_macros.tsv \
	  $(OPENROAD) scripts/pins_macros.tcl

# each supply net of the power grid whole, VDD and VSS side by side
check_grid: pdn
	@status=0; \
	pids=(); \
	for net in VDD VSS; do \
	  CHECK_ODB=$(FLOW_BUILD)/2_2_pdn.odb CHECK_NET=$$net $(OPENROAD) scripts/check_grid.tcl \
	    > $(FLOW_BUILD)/logs/check_grid_$$net.log 2>&1 & \
	  pids+=($$!); \
	done; \
	for pid in "$${pids[@]}"; do wait $$pid || status=1; done; \
	cat $(FLOW_BUILD)/logs/check_grid_VDD.log $(FLOW_BUILD)/logs/check_grid_VSS.log; \
	grep -q '^PASS  grid VDD' $(FLOW_BUILD)/logs/check_grid_VDD.log || status=1; \
	grep -q '^PASS  grid VSS' $(FLOW_BUILD)/logs/check_grid_VSS.log || status=1; \
	exit $$status

early: scan_stitch
	signoff run signoff/cfr.toml -j $(THREADS) --early $(FLOW_BUILD)/3_2_scan_stitch.odb --out $(FLOW_BUILD)/early

ci-flow: check_grid check_floorplan early

# model self-checks, and the committed cases equal those the model writes now
model-check:
	python3 model/cfr_numeric.py
	python3 model/check_growth.py
	python3 model/check_outside.py
	python3 model/check_wait.py
	python3 model/check_overlap.py
	python3 model/gen_cases.py
	git diff --exit-code --stat -- tests/cases

# testbench on the RTL, coverage and mutants
function:
	signoff run signoff/cfr.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# four-state simulation after reset
xcheck:
	FLOW_HOME=$(FLOW_HOME) bash scripts/xcheck.sh

# scan shift through every chain of the final netlist
SCAN_NETLIST ?= $(FLOW_BUILD)/final.v
scan-sim:
	FLOW_HOME=$(FLOW_HOME) bash scripts/scan_shift.sh $(SCAN_NETLIST) $(FLOW_BUILD)/reports/scan_chains.txt

ci: model-check function xcheck ci-flow

clean:
	rm -rf $(FLOW_BUILD)

# Own checks, of the targets that signoff does not judge and of the scan wiring that the RTL match leans on
# (scan_enable, scan_stitch_diff). Every one runs, and the target fails if any of them does.
.PHONY: own-checks
own-checks:
	@mkdir -p $(FLOW_BUILD)/logs
	@status=0; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory scan-sim || status=1; \
	for check in vt_mix utilization clock_skew leakage scan_enable; do \
	  CHECK_ODB=$(FLOW_BUILD)/final.odb CHECK_SPEF=$(FLOW_BUILD)/final.spef FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) scripts/$$check.tcl 2>&1 | \
	    tee $(FLOW_BUILD)/logs/$$check.log || status=1; \
	done; \
	CHECK_BEFORE=$(FLOW_BUILD)/3_1_global_place.odb CHECK_AFTER=$(FLOW_BUILD)/3_2_scan_stitch.odb \
	  $(OPENROAD) scripts/scan_stitch_diff.tcl 2>&1 | tee $(FLOW_BUILD)/logs/scan_stitch_diff.log || status=1; \
	exit $$status

# standard cells and macros by unit of a synthesized netlist
NETLIST ?= $(RESULTS)/1_synth.v
.PHONY: cell-count
cell-count:
	FLOW_HOME=$(FLOW_HOME) python3 scripts/cell_count.py $(NETLIST)

# re-solved peaks against booked pulses outside their cluster, a known miss
# that stays out of CI
.PHONY: overlap-check
overlap-check:
	python3 model/check_overlap.py

# largest number of outside pulses of one cluster, proven at NUM_GEN 3 and 4
.PHONY: outside-check
outside-check:
	python3 model/check_outside.py

# longest wait of a cluster for its frame, proven over every arrival sequence
.PHONY: wait-check
wait-check:
	python3 model/check_wait.py

# clock tree, routing, ECO round, Vt recovery and final database, after placement
.PHONY: cts global_route route eco vt final gds views signoff

cts: place
	$(call stage,$(FLOW_BUILD)/4_cts.odb,$(FLOW_BUILD)/3_place.odb $(SETTINGS) flow/load.tcl flow/cts.tcl flow/clone_gates.tcl flow/scan_reorder.tcl constraints/cfr_func.sdc,$(OPENROAD) flow/cts.tcl)

global_route: cts
	$(call stage,$(FLOW_BUILD)/5_1_global_route.odb,$(FLOW_BUILD)/4_cts.odb $(SETTINGS) flow/load.tcl flow/global_route.tcl constraints/cfr_func.sdc,$(OPENROAD) flow/global_route.tcl)

route: global_route
	$(call stage,$(FLOW_BUILD)/5_route.odb,$(FLOW_BUILD)/5_1_global_route.odb $(SETTINGS) flow/load.tcl flow/route.tcl constraints/cfr_func.sdc,$(OPENROAD) flow/route.tcl)

eco: route
	$(call stage,$(FLOW_BUILD)/5_eco.odb,$(FLOW_BUILD)/5_route.odb $(FLOW_BUILD)/5_route.spef $(SETTINGS) flow/load.tcl flow/eco.tcl constraints/cfr_func.sdc,$(OPENROAD) flow/eco.tcl)

# Vt recovery on the extracted ECO database, with TT leakage before and after
vt: eco
	$(call stage,$(FLOW_BUILD)/5_vt.odb,$(FLOW_BUILD)/5_eco.odb $(FLOW_BUILD)/5_eco.spef $(SETTINGS) flow/load.tcl flow/vt_recover.tcl constraints/cfr_func.sdc,$(OPENROAD) flow/vt_recover.tcl && CHECK_ODB=$(FLOW_BUILD)/5_eco.odb FLOW_HOME=$(FLOW_HOME) $(OPENROAD) scripts/leakage.tcl && CHECK_ODB=$(FLOW_BUILD)/5_vt.odb FLOW_HOME=$(FLOW_HOME) $(OPENROAD) scripts/leakage.tcl)

final: vt
	$(call stage,$(FLOW_BUILD)/final.odb,$(FLOW_BUILD)/5_vt.odb $(SETTINGS) flow/load.tcl flow/final.tcl constraints/cfr_func.sdc,$(OPENROAD) flow/final.tcl)

# GDS of the final DEF with the cells' layouts
gds: final
	$(call stage,$(FLOW_BUILD)/final.gds,$(FLOW_BUILD)/final.def $(SETTINGS) flow/gds.py,FLOW_HOME=$(FLOW_HOME) klayout -zz -rd def_file=$(FLOW_BUILD)/final.def -rd gds_file=$(FLOW_BUILD)/final.gds -rd vars_file=$(SETTINGS) -r flow/gds.py,final_gds)

# Hand-off views of the final database, each a stage of its own. The Liberty models are written one corner a
# session, because with several corners loaded the fast view gets the slow clock-to-output.
VIEWS = $(FLOW_BUILD)/views
FINAL = $(FLOW_BUILD)/final.odb $(SETTINGS)
LIBERTY_INPUTS = $(FINAL) $(FLOW_BUILD)/final.spef flow/views.tcl constraints/cfr_func.sdc
SDC_INPUTS = $(FINAL) $(FLOW_BUILD)/final.spef flow/views_sdc.tcl
views: final gds
	@mkdir -p $(VIEWS)
	$(call stage,$(VIEWS)/cfr_top.gds,$(FLOW_BUILD)/final.gds,cp $(FLOW_BUILD)/final.gds $(VIEWS)/cfr_top.gds,view_gds)
	$(call stage,$(VIEWS)/cfr_top.lef,$(FINAL) flow/abstract.tcl,VIEW=lef $(OPENROAD) flow/abstract.tcl,view_lef)
	$(call stage,$(VIEWS)/cfr_top.v,$(FINAL) flow/abstract.tcl,VIEW=netlist $(OPENROAD) flow/abstract.tcl,view_netlist)
	$(call stage,$(VIEWS)/cfr_top.spef,$(FLOW_BUILD)/final.spef,cp $(FLOW_BUILD)/final.spef $(VIEWS)/cfr_top.spef,view_spef)
	$(call stage,$(VIEWS)/cfr_top_ss.lib,$(LIBERTY_INPUTS),VIEW_CORNER=SS $(OPENROAD) flow/views.tcl)
	$(call stage,$(VIEWS)/cfr_top_tt.lib,$(LIBERTY_INPUTS),VIEW_CORNER=TT $(OPENROAD) flow/views.tcl)
	$(call stage,$(VIEWS)/cfr_top_ff.lib,$(LIBERTY_INPUTS),VIEW_CORNER=FF $(OPENROAD) flow/views.tcl)
	$(call stage,$(VIEWS)/cfr_top_func.sdc,$(SDC_INPUTS) constraints/cfr_func.sdc,VIEW_MODE=func $(OPENROAD) flow/views_sdc.tcl)
	$(call stage,$(VIEWS)/cfr_top_shift.sdc,$(SDC_INPUTS) constraints/cfr_shift.sdc,VIEW_MODE=shift $(OPENROAD) flow/views_sdc.tcl)
	$(call stage,$(VIEWS)/cfr_top_vt_mix.rpt,$(FINAL) scripts/checks.tcl scripts/vt_mix.tcl,CHECK_ODB=$(FLOW_BUILD)/final.odb VT_MIX_REPORT=$(VIEWS)/cfr_top_vt_mix.rpt $(OPENROAD) scripts/vt_mix.tcl,view_vt_mix)

# The Liberty models against the block's own timing at each corner, with the same constraints
.PHONY: views-check
views-check: views
	@mkdir -p $(VIEWS)/check
	rm -f $(VIEWS)/check/*.txt
	for corner in ss tt ff; do \
	  VIEW_CORNER=$$corner CHECK_ODB=$(FLOW_BUILD)/final.odb CHECK_SPEF=$(FLOW_BUILD)/final.spef \
	    CHECK_FIGURES=$(VIEWS)/check/$$corner.txt $(OPENROAD) scripts/views_check.tcl 2>&1 | \
	    tee $(FLOW_BUILD)/logs/views_check_$$corner.log; \
	done
	python3 scripts/views_check.py $(foreach corner,ss tt ff,$(VIEWS)/cfr_top_$(corner).lib $(VIEWS)/check/$(corner).txt) 2>&1 | \
	  tee $(FLOW_BUILD)/logs/views_check.log

# Every stage is brought up to date, then sign-off runs, and beside it the project's own checks, named as
# make targets in OWN_CHECKS, one after another on OWN_THREADS threads. Both always run, and the target fails
# if either does. The own checks' output is kept in logs/own_checks.log and printed after sign-off's.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run.
OWN_CHECKS ?= own-checks views-check
OWN_THREADS ?= 3
SIGNOFF_ARGS ?=
signoff: gds views
	@status=0; \
	( own=0; for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory THREADS=$(OWN_THREADS) $$check || own=1; \
	  done; exit $$own ) > $(FLOW_BUILD)/logs/own_checks.log 2>&1 & \
	signoff run signoff/cfr.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	wait $$! || status=1; \
	echo "== own checks: $(OWN_CHECKS)"; \
	cat $(FLOW_BUILD)/logs/own_checks.log; \
	exit $$status
