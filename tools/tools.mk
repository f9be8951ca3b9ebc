SYNTHESIS = gatesyn
LAYOUT = laypnr
EQUIVALENCE = eqcheck
FLOW_THREADS = 8
EQUIVALENCE_THREADS = 8
EQUIVALENCE_WALL_S = 3600

TOOL_VERSIONS := $(shell $(SYNTHESIS) --version 2>&1; $(LAYOUT) -version 2>&1; $(EQUIVALENCE) --version 2>&1)

# on failure the end of the log is shown
show_log = { tail -40 $(1); echo "failed, see $(1)"; exit 1; }

# synthesis: netlist, cell counts, and the stages that guide the equivalence check
run_synthesis = $(SYNTHESIS) tools/synth.tcl $(FLOW_DIR) constraints/func.sdc $(SYNTHESIS_FILES) \
	> $(FLOW_DIR)/logs/1_synth.log 2>&1 || $(call show_log,$(FLOW_DIR)/logs/1_synth.log)

# layout stage $(2) by script $(1)
run_layout = FLOW_DIR=$(FLOW_DIR) $(LAYOUT) -threads $(FLOW_THREADS) -no_splash -no_init -exit $(1) \
	> $(FLOW_DIR)/logs/$(2).log 2>&1 || $(call show_log,$(FLOW_DIR)/logs/$(2).log)

# clock report of the final stage, one session a corner
run_clock_report = CLOCK_STAGE=11_final FLOW_DIR=$(FLOW_DIR) $(LAYOUT) -threads $(FLOW_THREADS) -no_splash -no_init -exit \
	scripts/clock_report.tcl

# hold buffers of the final stage by kind of endpoint, at FF in one session
run_hold_buffers = CLOCK_STAGE=11_final FLOW_DIR=$(FLOW_DIR) $(LAYOUT) -threads $(FLOW_THREADS) -no_splash -no_init -exit \
	scripts/hold_buffers.tcl

# room of stage $(1) at the frozen outline
run_room_report = ROOM_STAGE=$(1) FLOW_DIR=$(FLOW_DIR) $(LAYOUT) -threads $(FLOW_THREADS) -no_splash -no_init -exit \
	scripts/room_report.tcl

# equivalence of the placed netlist with the RTL, in the build folder's real path
run_equivalence = EQUIVALENCE_THREADS=$(EQUIVALENCE_THREADS) EQUIVALENCE_WALL_S=$(EQUIVALENCE_WALL_S) \
	tools/equivalence.sh $(FLOW_DIR) $(FLOW_DIR)/6_place.v $(SYNTHESIS_FILES) \
	|| $(call show_log,$(FLOW_DIR)/equivalence/*.log)
