# Release 1.2 ECOs: the lane on release 1.1's lane, then the top on release 1.1's top with the new lane's views

R12_ECO_SCRIPT := eco/r12_gating.tcl
R12_GATE_SETTINGS := ECO_GATE_MASTER=ICGx8DC_ASAP7_75t_SL ECO_GATE_FLAVORS='ICGx8DC_ASAP7_75t_SL ICGx8DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_R' \
	ECO_LEAF_MASTER='BUFx12f_ASAP7_75t_*'

# ----------------------------------------------------------------------------------------------------------------
# Lane

R12_LANE_DIR := $(R12_DIR)/betio_lane
R12_LANE_FLOW_RESULTS = $(CURDIR)/$(R12_LANE_DIR)/flow/results/asap7/betio_lane/r12
R12_LANE_FINAL := $(foreach suffix,odb def gds v sdc spef,$(R12_LANE_DIR)/6_final.$(suffix)) $(R12_LANE_DIR)/scan_chains.txt
R12_LANE_VIEWS_DIR := $(R12_LANE_DIR)/views
R12_LANE_VIEWS := $(call lane_view_files,$(R12_LANE_VIEWS_DIR))
R12_LANE_START := $(R11_LANE_DIR)/6_final.odb

.PHONY: r12-eco-lane r12-views-lane r12-equiv-lane r12-eco-top r12-equiv-top r12-top-gds r12-picture-top

$(STAMP_DIR)/missing-input-of-r12_%:
	@echo "An input of $* is missing: make r11-eco-lane and r11-views-lane (and eco-top for the top) first"
	@exit 1

r12-eco-lane: $(R12_LANE_FINAL)
	@cat $(R12_LANE_DIR)/reports/eco_summary.txt

R12_LANE_SETTINGS := $(LANE_LIBERTY) $(call view_cells,FF) $(ASAP7_DONT_USE) $(ECO_FILL_CELLS) $(R12_GATE_SETTINGS) M2 M6 M4 10 -0.01 6

$(R12_LANE_FLOW_RESULTS)/6_1_fill.odb: $(call content_stamp,r12_eco_lane,$(R12_LANE_START) $(KIT_UPDATE_FILES) \
		$(LANE_SDC) $(R12_ECO_SCRIPT),$(R12_LANE_SETTINGS))
	@echo "Release 1.2 ECO of the lane"
	@mkdir -p $(R12_LANE_DIR)/reports
	cp $(R12_LANE_START) $(R12_LANE_DIR)/start.odb
	@ECO_START=$(R12_LANE_DIR)/start.odb ECO_RESULTS=$(@D) ECO_REPORTS=$(R12_LANE_DIR)/reports ECO_THREADS=$(THREADS) \
	ECO_SLOW_LIBERTY='$(LANE_LIBERTY)' ECO_FAST_LIBERTY='$(call view_cells,FF)' ECO_SDC='$(LANE_SDC)' \
	ECO_LAYER_RC=$(ECO_LAYER_RC) ECO_RULES=$(ECO_RULES) ECO_BANNED=$(ECO_BANNED) \
	ECO_DONT_USE='$(ASAP7_DONT_USE)' ECO_FILL_CELLS='$(ECO_FILL_CELLS)' ECO_MIN_LAYER=M2 ECO_MAX_LAYER=M6 \
	ECO_MIN_CLOCK_LAYER=M4 ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=-0.01 ECO_GATES=6 $(R12_GATE_SETTINGS) \
	PLATFORM_DIR=$(ASAP7_DIR) $(call run_layout,$(R12_ECO_SCRIPT),$(R12_LANE_DIR)/eco.log)
	@grep -E "^(Slack|Tree|Clock|Cells|Gates)" $(R12_LANE_DIR)/reports/eco_summary.txt

# The flow's final report and GDS merge on the ECO's result, as a variant of the lane's flow
$(R12_LANE_FINAL) &: $(R12_LANE_FLOW_RESULTS)/6_1_fill.odb $(call content_stamp,r12_lane_final,eco/gds_fixed_time.py $(R11_LANE_DIR)/scan_chains.txt,)
	@echo "Final report and GDS of the release 1.2 lane"
	@$(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/betio_lane/config.mk \
		WORK_HOME=$(CURDIR)/$(R12_LANE_DIR)/flow FLOW_VARIANT=r12 NUM_CORES=$(THREADS) \
		DONT_USE_CELLS='$(ASAP7_DONT_USE)' RCX_RULES=$(ECO_RULES) LAYER_PARASITICS_FILE=$(ECO_LAYER_RC) \
		$(PNR_MAKE_ARGS) do-6_report do-gds > $(R12_LANE_DIR)/final.log 2>&1 \
		|| { tail -20 $(R12_LANE_DIR)/final.log; exit 1; }
	for suffix in odb def gds v spef; do cp $(R12_LANE_FLOW_RESULTS)/6_final.$$suffix $(R12_LANE_DIR)/; done
	cp $(R12_LANE_FLOW_RESULTS)/6_1_fill.sdc $(R12_LANE_DIR)/6_final.sdc
	cp $(R11_LANE_DIR)/scan_chains.txt $(R12_LANE_DIR)/
	cp $(R11_LANE_DIR)/scan_chains.txt $(R12_LANE_FLOW_RESULTS)/
	klayout -zz -r eco/gds_fixed_time.py -rd gds=$(R12_LANE_DIR)/6_final.gds

# Views of the release 1.2 lane, one session for each corner, from constraints without input drivers
r12-views-lane: $(R12_LANE_VIEWS)
	@$(call view_summary,$(R12_LANE_VIEWS_DIR))
	@echo "Release 1.2 lane views in $(R12_LANE_VIEWS_DIR)"

$(R12_LANE_VIEWS_DIR)/betio_lane_views.sdc: $(call content_stamp,r12_views_sdc,$(LANE_SDC),)
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $(LANE_SDC) > $@
	@! grep -q set_driving_cell $@

R12_VIEWS_STAMP := $(call content_stamp,r12_views,flow/betio_lane/views.tcl,$(call view_cells,SS))

$(R12_LANE_VIEWS_DIR)/betio_lane_%.lib: $(R12_LANE_FINAL) $(R12_LANE_VIEWS_DIR)/betio_lane_views.sdc $(R12_VIEWS_STAMP)
	@echo "Timing view of the release 1.2 lane, corner $(call view_corner,$*)"
	@VIEW_DB=$(R12_LANE_DIR)/6_final.odb VIEW_SPEF=$(R12_LANE_DIR)/6_final.spef \
	VIEW_SDC=$(R12_LANE_VIEWS_DIR)/betio_lane_views.sdc VIEW_LIB=$@ PLATFORM_DIR=$(ASAP7_DIR) \
	VIEW_LIBERTY='$(call view_cells,$(call view_corner,$*))' \
	$(call run_layout,flow/betio_lane/views.tcl,$(@D)/betio_lane_$*.log)

$(R12_LANE_VIEWS_DIR)/betio_lane.lef: $(R12_LANE_FINAL) $(R12_LANE_VIEWS_DIR)/betio_lane_views.sdc $(R12_VIEWS_STAMP)
	@echo "Abstract of the release 1.2 lane"
	@VIEW_DB=$(R12_LANE_DIR)/6_final.odb VIEW_SDC=$(R12_LANE_VIEWS_DIR)/betio_lane_views.sdc VIEW_LEF=$@ \
	PLATFORM_DIR=$(ASAP7_DIR) VIEW_LIBERTY='$(call view_cells,SS)' \
	$(call run_layout,flow/betio_lane/views.tcl,$(@D)/betio_lane_lef.log)

# The new lane against the patched RTL, compared as the earlier lanes are: scan_en held low, scan outputs left out
R12_LANE_EQUIV_DIR := $(R12_LANE_DIR)/equiv
R12_LANE_EQUIV_NETLIST := $(R12_LANE_EQUIV_DIR)/betio_lane_r12.v

r12-equiv-lane: $(R12_LANE_FINAL) $(R12_LANE_NETLIST)
	@mkdir -p $(R12_LANE_EQUIV_DIR)
	@$(call write_layout_netlist,$(R12_LANE_DIR)/6_final.odb,$(R12_LANE_EQUIV_NETLIST),scan_out)
	@echo "The release 1.2 lane against the patched RTL"
	@$(call run_equivalence,betio_lane,$(R12_LANE_EQUIV_DIR)/patched,$(R12_LANE_EQUIV_NETLIST),$(R12_LANE_SOURCES),$(LANE_LIBERTY),$(R12_SYNTH_DIR)/betio_lane/stages,scan_en=0,scan_out)

# ----------------------------------------------------------------------------------------------------------------
# Top, on release 1.1's top (the kit update's, which release 1.1 keeps) and the release 1.2 lane's views

R12_CAP_DIR := $(R12_DIR)/betio_cap
R12_CAP_FLOW_RESULTS = $(CURDIR)/$(R12_CAP_DIR)/flow/results/asap7/betio_cap/r12
R12_CAP_FINAL := $(foreach suffix,odb def v sdc spef,$(R12_CAP_DIR)/6_final.$(suffix)) $(R12_CAP_DIR)/scan_chains.txt
R12_CAP_START := $(ECO_CAP_DIR)/6_final.odb
R12_CAP_LIBERTY = $(ASAP7_SLOW_CELLS) $(foreach macro,$(CAP_MACROS),$(ASAP7_LIB_DIR)/$(macro).lib) \
	$(R12_LANE_VIEWS_DIR)/betio_lane_slow.lib
R12_CAP_FAST_LIBERTY = $(subst _SS_,_FF_,$(ASAP7_SLOW_CELLS)) $(foreach macro,$(CAP_MACROS),$(ASAP7_LIB_DIR)/$(macro).lib) \
	$(R12_LANE_VIEWS_DIR)/betio_lane_fast.lib
R12_CAP_GDS_REPORT := $(R12_CAP_DIR)/reports/gds_merge.txt
R12_CAP_SETTINGS := $(R12_CAP_LIBERTY) $(R12_CAP_FAST_LIBERTY) $(ASAP7_DONT_USE) $(ECO_FILL_CELLS) $(R12_GATE_SETTINGS) M2 M7 M4 0 -0.01 8

r12-eco-top: $(R12_CAP_FINAL) $(R12_CAP_GDS_REPORT)
	@cat $(R12_CAP_DIR)/reports/eco_summary.txt $(R12_CAP_GDS_REPORT)

r12-top-gds: $(R12_CAP_GDS_REPORT)
	@cat $<

$(R12_CAP_FLOW_RESULTS)/6_1_fill.odb: $(R12_LANE_VIEWS) $(ECO_CAP_DIR)/layer_rc.tcl \
		$(call content_stamp,r12_eco_top,$(R12_CAP_START) $(R12_LANE_VIEWS) $(KIT_UPDATE_FILES) $(CAP_SDC) \
		constraints/betio_cap_flow.sdc flow/betio_cap/global_route_pre.tcl $(R12_ECO_SCRIPT),$(R12_CAP_SETTINGS))
	@echo "Release 1.2 ECO of the top"
	@mkdir -p $(R12_CAP_DIR)/reports
	cp $(R12_CAP_START) $(R12_CAP_DIR)/start.odb
	@ECO_START=$(R12_CAP_DIR)/start.odb ECO_RESULTS=$(@D) ECO_REPORTS=$(R12_CAP_DIR)/reports ECO_THREADS=$(THREADS) \
	ECO_SLOW_LIBERTY='$(R12_CAP_LIBERTY)' ECO_FAST_LIBERTY='$(R12_CAP_FAST_LIBERTY)' \
	ECO_SDC='$(CAP_SDC) constraints/betio_cap_flow.sdc' ECO_LAYER_RC=$(CURDIR)/$(ECO_CAP_DIR)/layer_rc.tcl \
	ECO_RULES=$(ECO_RULES) ECO_BANNED=$(ECO_BANNED) ECO_DONT_USE='$(ASAP7_DONT_USE)' \
	ECO_FILL_CELLS='$(ECO_FILL_CELLS)' ECO_MIN_LAYER=M2 ECO_MAX_LAYER=M7 ECO_MIN_CLOCK_LAYER=M4 \
	ECO_ROUTE_SETTINGS=flow/betio_cap/global_route_pre.tcl ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=-0.01 \
	ECO_GATES=8 $(R12_GATE_SETTINGS) PLATFORM_DIR=$(ASAP7_DIR) \
	$(call run_layout,$(R12_ECO_SCRIPT),$(R12_CAP_DIR)/eco.log)
	@grep -E "^(Slack|Tree|Clock|Cells|Gates)" $(R12_CAP_DIR)/reports/eco_summary.txt

# The flow's final report and GDS on the ECO's result, as a variant of the top's flow with the new lane's views
# and GDS. The tile GDS is then written again with each cell once (mk/gds_merge.mk).
$(R12_CAP_FINAL) $(R12_CAP_FLOW_RESULTS)/6_1_merged.gds &: $(R12_CAP_FLOW_RESULTS)/6_1_fill.odb $(R12_LANE_FINAL) \
		$(call content_stamp,r12_top_final,$(ECO_CAP_RESULTS)/scan_chains.txt flow/betio_cap/config.mk,)
	@echo "Final report and GDS of the release 1.2 top"
	@$(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/betio_cap/config.mk \
		WORK_HOME=$(CURDIR)/$(R12_CAP_DIR)/flow FLOW_VARIANT=r12 NUM_CORES=$(THREADS) \
		DONT_USE_CELLS='$(ASAP7_DONT_USE)' RCX_RULES=$(ECO_RULES) \
		LAYER_PARASITICS_FILE=$(CURDIR)/$(ECO_CAP_DIR)/layer_rc.tcl \
		LANE_VIEWS=$(CURDIR)/$(R12_LANE_VIEWS_DIR) LANE_GDS=$(CURDIR)/$(R12_LANE_DIR)/6_final.gds $(PNR_MAKE_ARGS) \
		do-6_report do-gds > $(R12_CAP_DIR)/final.log 2>&1 || { tail -20 $(R12_CAP_DIR)/final.log; exit 1; }
	for suffix in odb def v spef; do cp $(R12_CAP_FLOW_RESULTS)/6_final.$$suffix $(R12_CAP_DIR)/; done
	cp $(R12_CAP_FLOW_RESULTS)/6_1_fill.sdc $(R12_CAP_DIR)/6_final.sdc
	cp $(ECO_CAP_RESULTS)/scan_chains.txt $(R12_CAP_DIR)/
	cp $(ECO_CAP_RESULTS)/scan_chains.txt $(R12_CAP_FLOW_RESULTS)/

$(eval $(call gds_merge_rule,$(R12_CAP_FLOW_RESULTS)/6_1_merged.gds,$(R12_LANE_DIR)/6_final.gds,$(R12_CAP_DIR)/6_final.gds,$(R12_CAP_GDS_REPORT)))

# The new top against the patched RTL, with the lane a black box given by its view: scan_en held low, scan
# outputs left out
R12_CAP_EQUIV_DIR := $(R12_CAP_DIR)/equiv
R12_CAP_EQUIV_NETLIST := $(R12_CAP_EQUIV_DIR)/betio_cap_r12.v
R12_CAP_EQUIV_SOURCES = $(filter-out $(R12_SOURCE_DIR)/rtl/lane/%,$(R12_CAP_SOURCES))

# The checker runs in its own folder and takes no path through a link, so the lane's view is named by its real path
R12_CAP_EQUIV_LIBERTY = $(filter-out %/betio_lane_slow.lib,$(R12_CAP_LIBERTY)) $(realpath $(R12_LANE_VIEWS_DIR)/betio_lane_slow.lib)

r12-equiv-top: $(R12_CAP_FINAL) $(R12_CAP_NETLIST)
	@mkdir -p $(R12_CAP_EQUIV_DIR)
	@$(call write_layout_netlist,$(R12_CAP_DIR)/6_final.odb,$(R12_CAP_EQUIV_NETLIST),scan_out)
	@echo "The release 1.2 top against the patched RTL"
	@EQUIV_CLOCKS='clk axi_clk' $(call run_equivalence,betio_cap,$(R12_CAP_EQUIV_DIR)/patched,$(R12_CAP_EQUIV_NETLIST),$(R12_CAP_EQUIV_SOURCES),$(R12_CAP_EQUIV_LIBERTY),$(R12_SYNTH_DIR)/betio_cap/stages,scan_en=0,scan_out)

# The routed picture of the release 1.2 tile, the one in doc/
r12-picture-top: $(R12_CAP_FINAL) $(R12_LANE_VIEWS_DIR)/betio_lane.lef
	$(call routed_picture,$(R12_CAP_DIR)/6_final.def,$(R12_LANE_VIEWS_DIR)/betio_lane.lef,$(R12_CAP_DIR)/betio_cap_routed.png,$(R12_CAP_DIR)/picture_routed.log)
