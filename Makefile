include tools/tools.mk

# a stage that fails leaves no database for the next to take
.DELETE_ON_ERROR:

FLOW_DIR = build/flow
SIGNOFF_JOBS = 5
STAMPS = $(FLOW_DIR)/stamps
export FLOW_DIR

# RTL as design.json lists it; kit cells and macros come from their libraries
DESIGN_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)
SYNTHESIS_FILES ?= $(filter-out rtl/cell_models/% rtl/macro_models/%,$(DESIGN_FILES))

COMMON_INPUTS = flow/settings.tcl tools/tools.mk
LAYOUT_INPUTS = $(COMMON_INPUTS) flow/common.tcl constraints/func.sdc $(wildcard tools/hooks/*.tcl)
SYNTH_INPUTS = $(COMMON_INPUTS) $(SYNTHESIS_FILES) constraints/func.sdc tools/synth.tcl
FLOORPLAN_INPUTS = $(LAYOUT_INPUTS) $(FLOW_DIR)/1_synth.v flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/power_grid.tcl
SCAN_SWAP_INPUTS = $(LAYOUT_INPUTS) $(FLOW_DIR)/2_floorplan.odb flow/scan_swap.tcl
GLOBAL_PLACE_INPUTS = $(LAYOUT_INPUTS) $(FLOW_DIR)/3_scan_swap.odb flow/global_place.tcl
SCAN_STITCH_INPUTS = $(LAYOUT_INPUTS) $(FLOW_DIR)/4_global_place.odb flow/scan_stitch.tcl
PLACE_INPUTS = $(LAYOUT_INPUTS) $(FLOW_DIR)/5_scan_stitch.odb flow/place.tcl
CTS_INPUTS = $(LAYOUT_INPUTS) $(FLOW_DIR)/6_place.odb flow/corners.tcl flow/cts.tcl
GLOBAL_ROUTE_INPUTS = $(LAYOUT_INPUTS) $(FLOW_DIR)/7_cts.odb flow/corners.tcl flow/route.tcl flow/finish.tcl
ROUTE_INPUTS = $(LAYOUT_INPUTS) $(FLOW_DIR)/8_global_route.odb flow/corners.tcl flow/route.tcl
ECO_INPUTS = $(LAYOUT_INPUTS) $(FLOW_DIR)/9_route.odb flow/corners.tcl flow/eco.tcl
FINISH_INPUTS = $(LAYOUT_INPUTS) $(FLOW_DIR)/10_eco.odb flow/corners.tcl flow/finish.tcl
VIEWS_INPUTS = $(LAYOUT_INPUTS) $(FLOW_DIR)/11_final.odb flow/views.tcl $(wildcard constraints/*.sdc)
EQUIVALENCE_INPUTS = $(COMMON_INPUTS) $(SYNTHESIS_FILES) $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/6_place.v tools/equivalence.sh

.PHONY: all synth floorplan place cts global-route route eco finish views port-budgets clock-report hold-buffers room layout-picture check-floorplan check-final \
	scan-shift equivalence model bench early signoff ci FORCE
all: views

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/6_place.odb
cts: $(FLOW_DIR)/7_cts.odb
global-route: $(FLOW_DIR)/8_global_route.odb
route: $(FLOW_DIR)/9_route.odb
eco: $(FLOW_DIR)/10_eco.odb
finish: $(FLOW_DIR)/11_final.odb

# A stage reruns when the sum of its inputs' contents changes: each stamp is rewritten only then, and make
# judges the stage by the stamp's date.
$(STAMPS)/%: FORCE
	@mkdir -p $(STAMPS) $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@TOOL_VERSIONS="$(TOOL_VERSIONS)" scripts/stamp $@ $($(subst -,_,$*)_INPUTS)

$(FLOW_DIR)/1_synth.v: $(STAMPS)/SYNTH
	@test -n "$(SYNTHESIS_FILES)" || { echo "design.json names no RTL"; exit 1; }
	$(run_synthesis)

$(FLOW_DIR)/2_floorplan.odb: $(STAMPS)/FLOORPLAN
	$(call run_layout,flow/floorplan.tcl,2_floorplan)

$(FLOW_DIR)/3_scan_swap.odb: $(STAMPS)/SCAN_SWAP
	$(call run_layout,flow/scan_swap.tcl,3_scan_swap)

$(FLOW_DIR)/4_global_place.odb: $(STAMPS)/GLOBAL_PLACE
	$(call run_layout,flow/global_place.tcl,4_global_place)

$(FLOW_DIR)/5_scan_stitch.odb: $(STAMPS)/SCAN_STITCH
	$(call run_layout,flow/scan_stitch.tcl,5_scan_stitch)

$(FLOW_DIR)/6_place.odb: $(STAMPS)/PLACE
	$(call run_layout,flow/place.tcl,6_place)

$(STAMPS)/FLOORPLAN: $(FLOW_DIR)/1_synth.v
$(STAMPS)/SCAN_SWAP: $(FLOW_DIR)/2_floorplan.odb
$(STAMPS)/GLOBAL_PLACE: $(FLOW_DIR)/3_scan_swap.odb
$(STAMPS)/SCAN_STITCH: $(FLOW_DIR)/4_global_place.odb
$(STAMPS)/PLACE: $(FLOW_DIR)/5_scan_stitch.odb
$(STAMPS)/CTS: $(FLOW_DIR)/6_place.odb
$(STAMPS)/GLOBAL_ROUTE: $(FLOW_DIR)/7_cts.odb
$(STAMPS)/ROUTE: $(FLOW_DIR)/8_global_route.odb
$(STAMPS)/ECO: $(FLOW_DIR)/9_route.odb
$(STAMPS)/FINISH: $(FLOW_DIR)/10_eco.odb
$(STAMPS)/VIEWS: $(FLOW_DIR)/11_final.odb
$(STAMPS)/EQUIVALENCE: $(FLOW_DIR)/6_place.odb

$(FLOW_DIR)/7_cts.odb: $(STAMPS)/CTS
	$(call run_layout,flow/cts.tcl,7_cts)

$(FLOW_DIR)/8_global_route.odb: $(STAMPS)/GLOBAL_ROUTE
	ROUTE_STEP=global $(call run_layout,flow/route.tcl,8_global_route)

$(FLOW_DIR)/9_route.odb: $(STAMPS)/ROUTE
	ROUTE_STEP=detailed $(call run_layout,flow/route.tcl,9_route)

$(FLOW_DIR)/10_eco.odb: $(STAMPS)/ECO
	$(call run_layout,flow/eco.tcl,10_eco)

$(FLOW_DIR)/11_final.odb: $(STAMPS)/FINISH
	$(call run_layout,flow/finish.tcl,11_final)

# hand-off views: abstract, timing models and parasitics per corner, netlist and constraints by mode
VIEWS_DIR = $(FLOW_DIR)/views
views: $(VIEWS_DIR)/teb_bridge.lef $(FLOW_DIR)/11_final.gds

$(VIEWS_DIR)/teb_bridge.lef: $(STAMPS)/VIEWS
	$(call run_layout,flow/views.tcl,12_views)

$(VIEWS_DIR)/teb_bridge.v $(VIEWS_DIR)/teb_bridge_func.sdc $(VIEWS_DIR)/teb_bridge_shift.sdc \
  $(foreach corner,SS TT FF,$(VIEWS_DIR)/teb_bridge_$(corner).lib $(VIEWS_DIR)/teb_bridge_$(corner).spef \
  $(FLOW_DIR)/reports/12_views_clocks_$(corner).txt): $(VIEWS_DIR)/teb_bridge.lef

# port timing of the SS and FF timing models against the port budgets; fails on a miss
port-budgets: $(VIEWS_DIR)/teb_bridge.lef
	python3 scripts/port_budgets.py $(VIEWS_DIR) $(FLOW_DIR)/reports

$(FLOW_DIR)/1_synth_stages: $(FLOW_DIR)/1_synth.v
$(FLOW_DIR)/2_floorplan.def: $(FLOW_DIR)/2_floorplan.odb
$(FLOW_DIR)/3_scan_swap.def: $(FLOW_DIR)/3_scan_swap.odb
$(FLOW_DIR)/4_global_place.def: $(FLOW_DIR)/4_global_place.odb
$(FLOW_DIR)/5_scan_stitch.def $(FLOW_DIR)/5_scan_chains.tsv: $(FLOW_DIR)/5_scan_stitch.odb
$(FLOW_DIR)/6_place.def $(FLOW_DIR)/6_place.v: $(FLOW_DIR)/6_place.odb
$(FLOW_DIR)/7_cts.def $(FLOW_DIR)/7_scan_chains.tsv: $(FLOW_DIR)/7_cts.odb
$(FLOW_DIR)/8_global_route.def: $(FLOW_DIR)/8_global_route.odb
$(FLOW_DIR)/9_route.def: $(FLOW_DIR)/9_route.odb
$(FLOW_DIR)/10_eco.def: $(FLOW_DIR)/10_eco.odb
$(FLOW_DIR)/11_final.def $(FLOW_DIR)/11_final.gds $(FLOW_DIR)/11_final.v: $(FLOW_DIR)/11_final.odb

# clock targets of the routed design at SS, TT and FF; fails on a miss
clock-report: $(FLOW_DIR)/11_final.odb
	$(run_clock_report)

# hold buffers of the final layout by the endpoints they delay; fails when one reaches none
hold-buffers: $(FLOW_DIR)/11_final.odb
	$(run_hold_buffers)

# free row area and horizontal gcell edges at the frozen outline, placed and at global route
room: $(FLOW_DIR)/6_place.odb $(FLOW_DIR)/8_global_route.odb
	$(call run_room_report,6_place)
	$(call run_room_report,8_global_route)

# the README's picture, doc/layout.png, drawn from the final layout
layout-picture: $(FLOW_DIR)/11_final.odb
	QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init -exit scripts/layout_picture.tcl

# own check of the placed design against the floorplan and scan targets, and the same of the final one
check-floorplan: $(FLOW_DIR)/6_place.odb
	openroad -no_splash -no_init -threads $(FLOW_THREADS) -exit scripts/check_floorplan.tcl

check-final: $(FLOW_DIR)/11_final.odb
	CHECK_DEF=$(FLOW_DIR)/11_final.def openroad -no_splash -no_init -threads $(FLOW_THREADS) -exit scripts/check_floorplan.tcl

# scan shift through every chain; SCAN_NETLIST=$(FLOW_DIR)/6_place.v SCAN_LISTING=$(FLOW_DIR)/5_scan_chains.tsv
# runs the placed netlist, whose chains the clock stage stitches again
SCAN_NETLIST ?= $(FLOW_DIR)/11_final.v
SCAN_LISTING ?= $(FLOW_DIR)/7_scan_chains.tsv
scan-shift: $(SCAN_NETLIST) $(SCAN_LISTING)
	tests/scan_shift/run.sh --listing $(SCAN_LISTING) $(SCAN_NETLIST)

equivalence: $(FLOW_DIR)/equivalence/passed

$(FLOW_DIR)/equivalence/passed: $(STAMPS)/EQUIVALENCE
	$(run_equivalence)
	touch $@

model:
	bash model/run.sh

bench:
	signoff run signoff/teb_bridge.toml --only design,bench --out build/signoff/bench

early: $(FLOW_DIR)/6_place.odb
	signoff run signoff/teb_bridge.toml --early $(FLOW_DIR)/6_place.def --out build/signoff/early

# the whole sign-off of the final layout with the project's own checks; every part runs, and any failure
# fails the target
signoff: views
	@failed=0; \
	$(MAKE) clock-report || failed=1; \
	$(MAKE) check-final || failed=1; \
	$(MAKE) scan-shift || failed=1; \
	$(MAKE) port-budgets || failed=1; \
	bash tests/run_own.sh || failed=1; \
	bash tools/four_state.sh --netlist $(FLOW_DIR)/1_synth.v || failed=1; \
	signoff run signoff/teb_bridge.toml -j $(SIGNOFF_JOBS) --out build/signoff/full || failed=1; \
	exit $$failed

ci:
	bash .ci/run
