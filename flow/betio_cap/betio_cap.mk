# Capture tile top level layout, with the lanes as hardened blocks

TOP_DIR ?= build/flow_top
TOP_NETLIST ?= $(CAP_NETLIST)
TOP_SDC ?= $(CAP_SDC)
TOP_RESULTS := $(CURDIR)/$(TOP_DIR)/results/asap7/betio_cap/base
TOP_REPORTS := $(CURDIR)/$(TOP_DIR)/reports/asap7/betio_cap/base
TOP_LOGS := $(CURDIR)/$(TOP_DIR)/logs/asap7/betio_cap/base

# The lane partition enters as its abstract and timing views
LANE_VIEWS ?= $(CURDIR)/build/flow/betio_lane/views
LANE_VIEW_FILES := $(LANE_VIEWS)/betio_lane.lef $(LANE_VIEWS)/betio_lane_slow.lib $(LANE_VIEWS)/betio_lane_fast.lib

# The flow's own stages run one at a time under a parallel make, since its rules are not safe side by side.
TOP_LAYOUT = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/betio_cap/config.mk WORK_HOME=$(CURDIR)/$(TOP_DIR) \
	TOP_NETLIST_FILE=$(abspath $(TOP_NETLIST)) TOP_SDC_FILE=$(abspath $(TOP_SDC)) LANE_VIEWS=$(LANE_VIEWS) \
	NUM_CORES=$(THREADS) DONT_USE_CELLS='$(ASAP7_DONT_USE)' $(TOP_LAYOUT_ARGS) $(PNR_MAKE_ARGS) \
	-o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: floorplan-top place-top cts-top grt-top route-top final-top supply-points-top early-placed-top congestion-top picture-top \
	picture-top-routed clean-top

$(LANE_VIEW_FILES):
	@echo "Missing lane view $@: build the lane's views first (views-lane), or point LANE_VIEWS at them"
	@exit 1

# Start the layout afresh from each new netlist, lane view or layout setting. The layout steps are told not to
# remake the netlist copy, so that they leave synthesis to its own rule.
TOP_LAYOUT_FILES := $(filter-out %/congestion.tcl %/picture.tcl %/picture_routed.tcl %/supply_points.tcl %/views.tcl,$(wildcard flow/betio_cap/*.tcl flow/betio_cap/config.mk flow/common/*.tcl)) \
	constraints/betio_cap_flow.sdc

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) $(LANE_VIEW_FILES) $(call content_stamp,top_layout_$(subst /,_,$(TOP_DIR)),$(TOP_SDC) $(TOP_LAYOUT_FILES))
	rm -rf $(TOP_DIR)/results $(TOP_DIR)/logs $(TOP_DIR)/reports $(TOP_DIR)/objects
	@mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $@
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc

floorplan-top: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_LAYOUT) floorplan

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_LAYOUT) floorplan

place-top: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_LAYOUT) place
	@for log in $(TOP_LOGS)/[23]_*.log; do printf "%-28s %s\n" $$(basename $$log .log) "$$(grep -o 'Elapsed time: [0-9:.]*' $$log)"; done
	@cat $(TOP_REPORTS)/placed_figures.txt

$(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.def: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_LAYOUT) place

cts-top: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_LAYOUT) cts

# Global routing with its repair, and detailed routing, each from the saved database of the stage before
grt-top: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_LAYOUT) grt
	@grep -E "GRT-9038|GRT-0096|Total" $(TOP_LOGS)/5_1_grt.log | tail -4

route-top: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_LAYOUT) route

# Clock tree, routing, hold repair on the routed layout, fill cells, GDS and extraction, then the GDS merged
# again with each cell once (mk/gds_merge.mk)
final-top: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_LAYOUT) finish
	@$(MAKE) --no-print-directory $(TOP_GDS_MERGE_REPORT)

# Global routing of the placed top, for its overflow
congestion-top: $(TOP_RESULTS)/3_place.odb
	RESULTS_DIR=$(TOP_RESULTS) REPORTS_DIR=$(TOP_REPORTS) TOP_FLOW_DIR=$(CURDIR)/flow/betio_cap $(PNR_TOOL_EXE) -exit flow/betio_cap/congestion.tcl \
		> $(TOP_LOGS)/congestion.log 2>&1 || { tail -20 $(TOP_LOGS)/congestion.log; exit 1; }
	@grep -E "^Total|GRT-9010" $(TOP_REPORTS)/congestion.txt

# A small picture of the placed top
picture-top: $(TOP_RESULTS)/3_place.def
	LEF_FILES='$(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ASAP7_DIR)/lef/fakeram_256x128.lef $(LANE_VIEWS)/betio_lane.lef' \
	DEF_FILE=$< IMAGE_FILE=$(CURDIR)/$(TOP_DIR)/betio_cap_placed.png QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit flow/betio_cap/picture.tcl > $(TOP_LOGS)/picture.log 2>&1 \
	|| { tail -20 $(TOP_LOGS)/picture.log; exit 1; }
	@echo "Picture: $(TOP_DIR)/betio_cap_placed.png"

# A small picture of the routed top with the lanes and tracker SRAMs marked and labelled: DEF, lane LEF, picture
# and log. The labels and highlights need the GUI, which runs offscreen here.
routed_picture = LEF_FILES='$(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ASAP7_DIR)/lef/fakeram_256x128.lef $(2)' \
	DEF_FILE=$(1) IMAGE_FILE=$(CURDIR)/$(3) QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -gui -exit flow/betio_cap/picture_routed.tcl > $(4) 2>&1 \
	|| { tail -20 $(4); exit 1; }

picture-top-routed: $(TOP_RESULTS)/6_final.def
	$(call routed_picture,$<,$(LANE_VIEWS)/betio_lane.lef,$(TOP_DIR)/betio_cap_routed.png,$(TOP_LOGS)/picture_routed.log)
	@echo "Picture: $(TOP_DIR)/betio_cap_routed.png"

# Feed points of the top's supplies under the chip's bumps, for the sign-off configuration's [power] table
supply-points-top: $(TOP_RESULTS)/2_floorplan.odb
	LAYOUT_DB=$< SUPPLY_POINTS=$(TOP_DIR)/supply_points.toml $(call run_layout,flow/betio_cap/supply_points.tcl,$(TOP_LOGS)/supply_points.log)
	@cat $(TOP_LOGS)/supply_points.log | grep "^Supply points"
	@echo "Feed points: $(TOP_DIR)/supply_points.toml"

early-placed-top: $(TOP_RESULTS)/3_place.def
	signoff run signoff/betio_cap.toml --early $< --out $(TOP_DIR)/early

clean-top:
	rm -rf $(TOP_DIR)/results $(TOP_DIR)/reports $(TOP_DIR)/logs $(TOP_DIR)/objects $(TOP_DIR)/early
