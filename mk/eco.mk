# Kit update and its ECO at both levels

# The kit update: banned cells, layer RC and extraction rules, written from the kit at build time
KIT_UPDATE_DIR := build/kit_update
KIT_RULES := $(ASAP7_DIR)/rcx_patterns.rules
KIT_UPDATE_FILES := $(KIT_UPDATE_DIR)/banned_cells.txt $(KIT_UPDATE_DIR)/setRC.tcl $(KIT_UPDATE_DIR)/rcx_patterns.rules
ECO_BANNED := $(CURDIR)/$(KIT_UPDATE_DIR)/banned_cells.txt
ECO_LAYER_RC := $(CURDIR)/$(KIT_UPDATE_DIR)/setRC.tcl
ECO_RULES := $(CURDIR)/$(KIT_UPDATE_DIR)/rcx_patterns.rules

ECO_DIR := build/eco
ECO_FILL_CELLS := $(foreach threshold,R L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(threshold)))
ECO_CHECKS_DIR := $(ECO_DIR)/checks

.PHONY: kit-update eco-lane views-lane-eco equiv-lane-eco eco-top eco-checks test-kit-update test-eco-checks

kit-update: $(KIT_UPDATE_FILES)

$(KIT_UPDATE_FILES) &: scripts/kit_update
	scripts/kit_update --liberty $(ASAP7_SLOW_CELLS) --layer-rc $(ASAP7_DIR)/setRC.tcl --rules $(KIT_RULES) \
		--out $(KIT_UPDATE_DIR)

# One ECO session on a copy of a level's released database, then the flow's final report and GDS merge on its
# result, as a variant of the level's own flow: $(call eco_flow,LEVEL,DESIGN_CONFIG,FLOW_ARGS)
eco_flow = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(2) \
	WORK_HOME=$(CURDIR)/$(ECO_DIR)/$(1)/flow FLOW_VARIANT=eco NUM_CORES=$(THREADS) \
	DONT_USE_CELLS='$(ASAP7_DONT_USE)' RCX_RULES=$(ECO_RULES) $(3) $(PNR_MAKE_ARGS)
eco_results = $(CURDIR)/$(ECO_DIR)/$(1)/flow/results/asap7/$(1)/eco

# Final files of each level, as the hand-off takes them
eco_final = $(foreach suffix,odb def gds v sdc spef,$(ECO_DIR)/$(1)/6_final.$(suffix))
eco_copy_final = for suffix in odb def gds v spef; do cp $(call eco_results,$(1))/6_final.$$suffix $(ECO_DIR)/$(1)/; done; \
	cp $(call eco_results,$(1))/6_1_fill.sdc $(ECO_DIR)/$(1)/6_final.sdc; \
	klayout -zz -r eco/gds_fixed_time.py -rd gds=$(ECO_DIR)/$(1)/6_final.gds

# ----------------------------------------------------------------------------------------------------------------
# Lane

ECO_LANE_DIR := $(ECO_DIR)/betio_lane
ECO_LANE_RESULTS = $(call eco_results,betio_lane)
ECO_LANE_FINAL := $(call eco_final,betio_lane)
ECO_LANE_VIEWS_DIR := $(ECO_LANE_DIR)/views
ECO_LANE_VIEWS := $(call lane_view_files,$(ECO_LANE_VIEWS_DIR))

eco-lane: $(ECO_LANE_FINAL)
	@cat $(ECO_LANE_DIR)/reports/eco_summary.txt

$(ECO_LANE_DIR)/start.odb: $(LANE_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	cp $< $@

$(ECO_LANE_RESULTS)/6_1_fill.odb: $(ECO_LANE_DIR)/start.odb $(KIT_UPDATE_FILES) eco/eco.tcl mk/eco.mk
	@echo "ECO of the lane under the kit update"
	@ECO_START=$< ECO_RESULTS=$(@D) ECO_REPORTS=$(ECO_LANE_DIR)/reports ECO_THREADS=$(THREADS) \
	ECO_SLOW_LIBERTY='$(LANE_LIBERTY)' ECO_FAST_LIBERTY='$(call view_cells,FF)' ECO_SDC='$(LANE_SDC)' \
	ECO_LAYER_RC=$(ECO_LAYER_RC) ECO_KIT_RULES=$(KIT_RULES) ECO_RULES=$(ECO_RULES) ECO_BANNED=$(ECO_BANNED) \
	ECO_DONT_USE='$(ASAP7_DONT_USE)' ECO_FILL_CELLS='$(ECO_FILL_CELLS)' ECO_MIN_LAYER=M2 ECO_MAX_LAYER=M6 \
	ECO_MIN_CLOCK_LAYER=M4 ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=-0.01 PLATFORM_DIR=$(ASAP7_DIR) \
	$(call run_layout,eco/eco.tcl,$(ECO_LANE_DIR)/eco.log)
	@grep -E "^(Slack|Capacitance|Banned|Cells)" $(ECO_LANE_DIR)/reports/eco_summary.txt

$(ECO_LANE_FINAL) &: $(ECO_LANE_RESULTS)/6_1_fill.odb eco/gds_fixed_time.py
	@echo "Final report and GDS of the lane's ECO"
	@$(call eco_flow,betio_lane,flow/betio_lane/config.mk,LAYER_PARASITICS_FILE=$(ECO_LAYER_RC)) \
		do-6_report do-gds > $(ECO_LANE_DIR)/final.log 2>&1 || { tail -20 $(ECO_LANE_DIR)/final.log; exit 1; }
	@$(call eco_copy_final,betio_lane)
	cp $(LANE_RESULTS)/scan_chains.txt $(ECO_LANE_RESULTS)/

# Views of the updated lane, one session for each corner, from constraints without input drivers
views-lane-eco: $(ECO_LANE_VIEWS)
	@$(call view_summary,$(ECO_LANE_VIEWS_DIR))
	@echo "Lane views under the kit update in $(ECO_LANE_VIEWS_DIR)"

$(ECO_LANE_VIEWS_DIR)/betio_lane_views.sdc: $(LANE_SDC)
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	@! grep -q set_driving_cell $@

$(ECO_LANE_VIEWS_DIR)/betio_lane_%.lib: $(ECO_LANE_FINAL) $(ECO_LANE_VIEWS_DIR)/betio_lane_views.sdc flow/betio_lane/views.tcl
	@echo "Timing view of the updated lane, corner $(call view_corner,$*)"
	@VIEW_DB=$(ECO_LANE_DIR)/6_final.odb VIEW_SPEF=$(ECO_LANE_DIR)/6_final.spef \
	VIEW_SDC=$(ECO_LANE_VIEWS_DIR)/betio_lane_views.sdc VIEW_LIB=$@ PLATFORM_DIR=$(ASAP7_DIR) \
	VIEW_LIBERTY='$(call view_cells,$(call view_corner,$*))' \
	$(call run_layout,flow/betio_lane/views.tcl,$(@D)/betio_lane_$*.log)

$(ECO_LANE_VIEWS_DIR)/betio_lane.lef: $(ECO_LANE_FINAL) $(ECO_LANE_VIEWS_DIR)/betio_lane_views.sdc flow/betio_lane/views.tcl
	@echo "Abstract of the updated lane"
	@VIEW_DB=$(ECO_LANE_DIR)/6_final.odb VIEW_SDC=$(ECO_LANE_VIEWS_DIR)/betio_lane_views.sdc VIEW_LEF=$@ \
	PLATFORM_DIR=$(ASAP7_DIR) VIEW_LIBERTY='$(call view_cells,SS)' \
	$(call run_layout,flow/betio_lane/views.tcl,$(@D)/betio_lane_lef.log)

# The updated lane against the RTL, compared as the routed lane is: scan_en held low, scan outputs left out
equiv-lane-eco: $(ECO_LANE_FINAL)
	@mkdir -p $(ECO_LANE_DIR)/equiv
	@$(call write_layout_netlist,$(ECO_LANE_DIR)/6_final.odb,$(ECO_LANE_DIR)/equiv/betio_lane_eco.v,scan_out)
	@$(call run_equivalence,betio_lane,$(ECO_LANE_DIR)/equiv/run,$(ECO_LANE_DIR)/equiv/betio_lane_eco.v,$(LANE_SOURCES),$(LANE_LIBERTY),$(LANE_DIR)/synth/stages,scan_en=0,scan_out)

# ----------------------------------------------------------------------------------------------------------------
# Top, on the updated lane's views and GDS

ECO_CAP_DIR := $(ECO_DIR)/betio_cap
ECO_CAP_RESULTS = $(call eco_results,betio_cap)
ECO_CAP_FINAL := $(call eco_final,betio_cap)
ECO_CAP_LIBERTY = $(ASAP7_SLOW_CELLS) $(foreach macro,$(CAP_MACROS),$(ASAP7_LIB_DIR)/$(macro).lib) \
	$(ECO_LANE_VIEWS_DIR)/betio_lane_slow.lib
ECO_CAP_FAST_LIBERTY = $(subst _SS_,_FF_,$(ASAP7_SLOW_CELLS)) $(foreach macro,$(CAP_MACROS),$(ASAP7_LIB_DIR)/$(macro).lib) \
	$(ECO_LANE_VIEWS_DIR)/betio_lane_fast.lib

eco-top: $(ECO_CAP_FINAL)
	@$(MAKE) --no-print-directory $(ECO_CAP_GDS_MERGE_REPORT)
	@cat $(ECO_CAP_DIR)/reports/eco_summary.txt

$(ECO_CAP_DIR)/start.odb: $(TOP_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	cp $< $@

# The top's layer RC adds the resistance of its M8 and M9 straps to the updated values
$(ECO_CAP_DIR)/layer_rc.tcl: flow/betio_cap/layer_rc.tcl $(KIT_UPDATE_DIR)/setRC.tcl
	@mkdir -p $(@D)
	printf 'source %s\nsource %s\n' $(CURDIR)/flow/betio_cap/layer_rc.tcl $(ECO_LAYER_RC) > $@

$(ECO_CAP_RESULTS)/6_1_fill.odb: $(ECO_CAP_DIR)/start.odb $(KIT_UPDATE_FILES) $(ECO_CAP_DIR)/layer_rc.tcl $(ECO_LANE_VIEWS) eco/eco.tcl mk/eco.mk
	@echo "ECO of the top under the kit update"
	@ECO_START=$< ECO_RESULTS=$(@D) ECO_REPORTS=$(ECO_CAP_DIR)/reports ECO_THREADS=$(THREADS) \
	ECO_SLOW_LIBERTY='$(ECO_CAP_LIBERTY)' ECO_FAST_LIBERTY='$(ECO_CAP_FAST_LIBERTY)' \
	ECO_SDC='$(CAP_SDC) constraints/betio_cap_flow.sdc' ECO_LAYER_RC=$(CURDIR)/$(ECO_CAP_DIR)/layer_rc.tcl \
	ECO_KIT_RULES=$(KIT_RULES) ECO_RULES=$(ECO_RULES) ECO_BANNED=$(ECO_BANNED) ECO_DONT_USE='$(ASAP7_DONT_USE)' \
	ECO_FILL_CELLS='$(ECO_FILL_CELLS)' ECO_MIN_LAYER=M2 ECO_MAX_LAYER=M7 ECO_MIN_CLOCK_LAYER=M4 \
	ECO_ROUTE_SETTINGS=flow/betio_cap/global_route_pre.tcl ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=-0.01 \
	PLATFORM_DIR=$(ASAP7_DIR) \
	$(call run_layout,eco/eco.tcl,$(ECO_CAP_DIR)/eco.log)
	@grep -E "^(Slack|Capacitance|Banned|Cells)" $(ECO_CAP_DIR)/reports/eco_summary.txt

$(ECO_CAP_FINAL) &: $(ECO_CAP_RESULTS)/6_1_fill.odb eco/gds_fixed_time.py
	@echo "Final report and GDS of the top's ECO"
	@$(call eco_flow,betio_cap,flow/betio_cap/config.mk,LAYER_PARASITICS_FILE=$(CURDIR)/$(ECO_CAP_DIR)/layer_rc.tcl \
		LANE_VIEWS=$(CURDIR)/$(ECO_LANE_VIEWS_DIR) LANE_GDS=$(CURDIR)/$(ECO_LANE_DIR)/6_final.gds) \
		do-6_report do-gds > $(ECO_CAP_DIR)/final.log 2>&1 || { tail -20 $(ECO_CAP_DIR)/final.log; exit 1; }
	@$(call eco_copy_final,betio_cap)
	cp $(TOP_RESULTS)/scan_chains.txt $(ECO_CAP_RESULTS)/

# ----------------------------------------------------------------------------------------------------------------
# Checks of both ECO layouts: every SRAM and lane instance where the released DEF has it, and no banned cell in
# either final netlist

LANE_MACRO_MASTERS := $(foreach macro,$(LANE_MACROS),$(macro))
CAP_MACRO_MASTERS := $(foreach macro,$(CAP_MACROS),$(macro)) betio_lane

.PHONY: macro-placement-lane-eco macro-placement-top-eco banned-cells-eco eco-checks-sim eco-checks-timing

eco-checks: macro-placement-lane-eco macro-placement-top-eco banned-cells-eco

macro-placement-lane-eco: $(ECO_LANE_FINAL)
	scripts/macro_placement $(LANE_RESULTS)/6_final.def $(ECO_LANE_DIR)/6_final.def --macros $(LANE_MACRO_MASTERS)

macro-placement-top-eco: $(ECO_CAP_FINAL)
	scripts/macro_placement $(TOP_RESULTS)/6_final.def $(ECO_CAP_DIR)/6_final.def --macros $(CAP_MACRO_MASTERS)

banned-cells-eco: $(ECO_LANE_FINAL) $(ECO_CAP_FINAL)
	scripts/banned_cells --banned $(ECO_BANNED) $(ECO_LANE_DIR)/6_final.v $(ECO_CAP_DIR)/6_final.v

# The three scripts on broken inputs: the kit's files, the lane's ECO layout and its netlist. The kit update's
# test needs no layout, so CI can run it alone.
test-kit-update:
	python3 tests/checks/kit_update_test.py --layer-rc $(ASAP7_DIR)/setRC.tcl --rules $(KIT_RULES) \
		--out $(ECO_CHECKS_DIR)/kit_update_tests

test-eco-checks: test-kit-update $(ECO_LANE_FINAL)
	python3 tests/checks/macro_placement_test.py --released $(LANE_RESULTS)/6_final.def \
		--changed $(ECO_LANE_DIR)/6_final.def --macros $(LANE_MACRO_MASTERS) --master $(lastword $(LANE_MACROS)) \
		--out $(ECO_CHECKS_DIR)/macro_placement_tests
	python3 tests/checks/banned_cells_test.py --banned $(ECO_BANNED) --out $(ECO_CHECKS_DIR)/banned_cells_tests \
		$(ECO_LANE_DIR)/6_final.v

# The scan shift and reset simulations, flat timing and the IR sum on the ECO layouts, through the released checks' own
# targets. The ECO keeps every flop and chain, so the released chain lists hold. The sign-off folders are the
# ECO configurations' runs: signoff run signoff/betio_lane_eco.toml --out build/eco/so_lane, and the top's with
# at least the slack and ir checks, --out build/eco/so_cap.
ECO_LANE_SIGNOFF_DIR ?= $(ECO_DIR)/so_lane
ECO_CAP_SIGNOFF_DIR ?= $(ECO_DIR)/so_cap

eco-checks-sim: $(ECO_LANE_FINAL) $(ECO_CAP_FINAL)
	$(MAKE) --no-print-directory checks-sim-layouts LANE_RESULTS=$(ECO_LANE_RESULTS) \
		TOP_RESULTS=$(ECO_CAP_RESULTS) CHECKS_SIM_DIR=$(ECO_DIR)/checks_sim

eco-checks-timing:
	$(MAKE) --no-print-directory flat-timing ir-total LANE_SIGNOFF_DIR=$(ECO_LANE_SIGNOFF_DIR) \
		CAP_SIGNOFF_DIR=$(ECO_CAP_SIGNOFF_DIR) CHECKS_TIMING_DIR=$(ECO_DIR)/checks_timing
