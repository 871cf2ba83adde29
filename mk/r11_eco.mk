# Release 1.1 ECO of the updated lane, its views and equivalence, and the tile GDS on the new lane

# The ECO starts from the kit update's lane, which make eco-lane builds. Its results are read by content, so that
# a new checkout neither redoes the kit update nor this ECO.
R11_LANE_DIR := $(R11_DIR)/betio_lane
R11_LANE_FLOW_RESULTS = $(CURDIR)/$(R11_LANE_DIR)/flow/results/asap7/betio_lane/r11
R11_LANE_FINAL := $(foreach suffix,odb def gds v sdc spef,$(R11_LANE_DIR)/6_final.$(suffix)) $(R11_LANE_DIR)/scan_chains.txt
R11_LANE_VIEWS_DIR := $(R11_LANE_DIR)/views
R11_LANE_VIEWS := $(call lane_view_files,$(R11_LANE_VIEWS_DIR))
R11_ECO_START := $(ECO_LANE_DIR)/6_final.odb
R11_ECO_CHAINS := $(ECO_LANE_RESULTS)/scan_chains.txt

.PHONY: r11-eco-lane r11-views-lane r11-equiv-lane r11-top-gds r11-picture-top

# A stamp whose input is missing names the step that makes it
$(STAMP_DIR)/missing-input-of-r11_%:
	@echo "An input of $* is missing: make eco-lane (and eco-top for the tile) first"
	@exit 1

r11-eco-lane: $(R11_LANE_FINAL)
	@cat $(R11_LANE_DIR)/reports/eco_summary.txt

R11_ECO_SETTINGS := $(LANE_LIBERTY) $(call view_cells,FF) $(ASAP7_DONT_USE) $(ECO_FILL_CELLS) M2 M6 M4 10 -0.01

$(R11_LANE_FLOW_RESULTS)/6_1_fill.odb: $(call content_stamp,r11_eco_lane,$(R11_ECO_START) $(R11_ECO_CHAINS) \
		$(KIT_UPDATE_FILES) $(LANE_SDC) eco/r11_lane.tcl,$(R11_ECO_SETTINGS))
	@echo "Release 1.1 ECO of the updated lane"
	@mkdir -p $(R11_LANE_DIR)/reports
	cp $(R11_ECO_START) $(R11_LANE_DIR)/start.odb
	@ECO_START=$(R11_LANE_DIR)/start.odb ECO_CHAINS=$(R11_ECO_CHAINS) ECO_RESULTS=$(@D) \
	ECO_REPORTS=$(R11_LANE_DIR)/reports ECO_THREADS=$(THREADS) \
	ECO_SLOW_LIBERTY='$(LANE_LIBERTY)' ECO_FAST_LIBERTY='$(call view_cells,FF)' ECO_SDC='$(LANE_SDC)' \
	ECO_LAYER_RC=$(ECO_LAYER_RC) ECO_RULES=$(ECO_RULES) ECO_BANNED=$(ECO_BANNED) \
	ECO_DONT_USE='$(ASAP7_DONT_USE)' ECO_FILL_CELLS='$(ECO_FILL_CELLS)' ECO_MIN_LAYER=M2 ECO_MAX_LAYER=M6 \
	ECO_MIN_CLOCK_LAYER=M4 ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=-0.01 PLATFORM_DIR=$(ASAP7_DIR) \
	$(call run_layout,eco/r11_lane.tcl,$(R11_LANE_DIR)/eco.log)
	@grep -E "^(Slack|Scan|Cells)" $(R11_LANE_DIR)/reports/eco_summary.txt

# The flow's final report and GDS merge on the ECO's result, as a variant of the lane's flow
$(R11_LANE_FINAL) &: $(R11_LANE_FLOW_RESULTS)/6_1_fill.odb $(call content_stamp,r11_lane_final,eco/gds_fixed_time.py,)
	@echo "Final report and GDS of the release 1.1 lane"
	@$(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/betio_lane/config.mk \
		WORK_HOME=$(CURDIR)/$(R11_LANE_DIR)/flow FLOW_VARIANT=r11 NUM_CORES=$(THREADS) \
		DONT_USE_CELLS='$(ASAP7_DONT_USE)' RCX_RULES=$(ECO_RULES) LAYER_PARASITICS_FILE=$(ECO_LAYER_RC) \
		$(PNR_MAKE_ARGS) do-6_report do-gds > $(R11_LANE_DIR)/final.log 2>&1 \
		|| { tail -20 $(R11_LANE_DIR)/final.log; exit 1; }
	for suffix in odb def gds v spef; do cp $(R11_LANE_FLOW_RESULTS)/6_final.$$suffix $(R11_LANE_DIR)/; done
	cp $(R11_LANE_FLOW_RESULTS)/6_1_fill.sdc $(R11_LANE_DIR)/6_final.sdc
	cp $(R11_LANE_FLOW_RESULTS)/scan_chains.txt $(R11_LANE_DIR)/
	klayout -zz -r eco/gds_fixed_time.py -rd gds=$(R11_LANE_DIR)/6_final.gds

# Views of the release 1.1 lane under the kit update, one session for each corner, from constraints without input
# drivers
r11-views-lane: $(R11_LANE_VIEWS)
	@$(call view_summary,$(R11_LANE_VIEWS_DIR))
	@echo "Release 1.1 lane views in $(R11_LANE_VIEWS_DIR)"

$(R11_LANE_VIEWS_DIR)/betio_lane_views.sdc: $(call content_stamp,r11_views_sdc,$(LANE_SDC),)
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $(LANE_SDC) > $@
	@! grep -q set_driving_cell $@

R11_VIEWS_STAMP := $(call content_stamp,r11_views,flow/betio_lane/views.tcl,$(call view_cells,SS))

$(R11_LANE_VIEWS_DIR)/betio_lane_%.lib: $(R11_LANE_FINAL) $(R11_LANE_VIEWS_DIR)/betio_lane_views.sdc $(R11_VIEWS_STAMP)
	@echo "Timing view of the release 1.1 lane, corner $(call view_corner,$*)"
	@VIEW_DB=$(R11_LANE_DIR)/6_final.odb VIEW_SPEF=$(R11_LANE_DIR)/6_final.spef \
	VIEW_SDC=$(R11_LANE_VIEWS_DIR)/betio_lane_views.sdc VIEW_LIB=$@ PLATFORM_DIR=$(ASAP7_DIR) \
	VIEW_LIBERTY='$(call view_cells,$(call view_corner,$*))' \
	$(call run_layout,flow/betio_lane/views.tcl,$(@D)/betio_lane_$*.log)

$(R11_LANE_VIEWS_DIR)/betio_lane.lef: $(R11_LANE_FINAL) $(R11_LANE_VIEWS_DIR)/betio_lane_views.sdc $(R11_VIEWS_STAMP)
	@echo "Abstract of the release 1.1 lane"
	@VIEW_DB=$(R11_LANE_DIR)/6_final.odb VIEW_SDC=$(R11_LANE_VIEWS_DIR)/betio_lane_views.sdc VIEW_LEF=$@ \
	PLATFORM_DIR=$(ASAP7_DIR) VIEW_LIBERTY='$(call view_cells,SS)' \
	$(call run_layout,flow/betio_lane/views.tcl,$(@D)/betio_lane_lef.log)

# The new lane against the patched RTL, compared as the updated lane is: scan_en held low, scan outputs left out.
# Against the released RTL the same netlist must differ with a difference shown, which the first mode cannot
# give, since the RTL may start in any state there. That run starts both from the reset, with each register
# that no reset sets powering up alike on both sides, and the same settings prove the patched RTL equal first.
R11_EQUIV_DIR := $(R11_LANE_DIR)/equiv
R11_EQUIV_NETLIST := $(R11_EQUIV_DIR)/betio_lane_r11.v
R11_FROM_RESET := EQUIV_MODE=reset EQUIV_RESET=rst_n=0 EQUIV_RESET_CYCLES=3 EQUIV_UNSET=coupled

r11-equiv-lane: $(R11_LANE_FINAL) $(R11_LANE_NETLIST)
	@mkdir -p $(R11_EQUIV_DIR)
	@$(call write_layout_netlist,$(R11_LANE_DIR)/6_final.odb,$(R11_EQUIV_NETLIST),scan_out)
	@echo "The release 1.1 lane against the patched RTL"
	@$(call run_equivalence,betio_lane,$(R11_EQUIV_DIR)/patched,$(R11_EQUIV_NETLIST),$(R11_LANE_SOURCES),$(LANE_LIBERTY),$(R11_SYNTH_DIR)/stages,scan_en=0,scan_out)
	@echo "The same, from the reset"
	@$(R11_FROM_RESET) $(call run_equivalence,betio_lane,$(R11_EQUIV_DIR)/patched_reset,$(R11_EQUIV_NETLIST),$(R11_LANE_SOURCES),$(LANE_LIBERTY),$(R11_SYNTH_DIR)/stages,scan_en=0,scan_out)
	@echo "The release 1.1 lane against the released RTL, from the reset, which must differ"
	@EQUIV_EXPECT=different $(R11_FROM_RESET) $(call run_equivalence,betio_lane,$(R11_EQUIV_DIR)/released_reset,$(R11_EQUIV_NETLIST),$(LANE_SOURCES),$(LANE_LIBERTY),$(LANE_DIR)/synth/stages,scan_en=0,scan_out)

# The tile of release 1.1: the kit update's top, whose netlist and layout stay as they are, with the new lane's
# GDS merged in by the flow and then written again with each cell once (mk/gds_merge.mk).
R11_CAP_DIR := $(R11_DIR)/betio_cap
R11_CAP_FLOW_RESULTS = $(CURDIR)/$(R11_CAP_DIR)/flow/results/asap7/betio_cap/r11
R11_CAP_GDS_REPORT := $(R11_CAP_DIR)/reports/gds_merge.txt

r11-top-gds: $(R11_CAP_GDS_REPORT)
	@cat $<

# The tile's DEF is written again from the kit update's database, and sign-off's [frozen] check compares it
# with the kit update's DEF. The flow streams the DEF from its own results folder, against which its layer file
# finds the LEF views. Only the merge step runs, so the log folder that the earlier steps would make is made here.
$(R11_CAP_FLOW_RESULTS)/6_1_merged.gds: $(R11_LANE_FINAL) $(R11_LANE_VIEWS) \
		$(call content_stamp,r11_top_gds,$(ECO_CAP_DIR)/6_final.def $(ECO_CAP_DIR)/6_final.odb eco/r11_tile_def.tcl flow/betio_cap/config.mk,)
	@echo "GDS of the release 1.1 tile"
	@mkdir -p $(@D) $(R11_CAP_DIR)/reports $(R11_CAP_DIR)/flow/logs/asap7/betio_cap/r11
	@TILE_DB=$(ECO_CAP_DIR)/6_final.odb TILE_DEF=$(R11_CAP_DIR)/6_final.def \
	$(call run_layout,eco/r11_tile_def.tcl,$(R11_CAP_DIR)/tile_def.log)
	cp $(R11_CAP_DIR)/6_final.def $(@D)/6_final.def
	@$(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/betio_cap/config.mk \
		WORK_HOME=$(CURDIR)/$(R11_CAP_DIR)/flow FLOW_VARIANT=r11 NUM_CORES=$(THREADS) \
		LANE_VIEWS=$(CURDIR)/$(R11_LANE_VIEWS_DIR) LANE_GDS=$(CURDIR)/$(R11_LANE_DIR)/6_final.gds $(PNR_MAKE_ARGS) \
		do-gds > $(R11_CAP_DIR)/gds.log 2>&1 || { tail -20 $(R11_CAP_DIR)/gds.log; exit 1; }

$(eval $(call gds_merge_rule,$(R11_CAP_FLOW_RESULTS)/6_1_merged.gds,$(R11_LANE_DIR)/6_final.gds,$(R11_CAP_DIR)/6_final.gds,$(R11_CAP_GDS_REPORT)))

# The routed picture of the release 1.1 tile
r11-picture-top: $(R11_CAP_FLOW_RESULTS)/6_1_merged.gds $(R11_LANE_VIEWS_DIR)/betio_lane.lef
	$(call routed_picture,$(R11_CAP_DIR)/6_final.def,$(R11_LANE_VIEWS_DIR)/betio_lane.lef,$(R11_CAP_DIR)/betio_cap_routed.png,$(R11_CAP_DIR)/picture_routed.log)
	@echo "Picture: $(R11_CAP_DIR)/betio_cap_routed.png"
