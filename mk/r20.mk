# Release 2.0: register clock gating, a new implementation of both levels on the updated kit

# The patched copy: release 1.2's patches, then release 2.0's clock gates and its repair, on a copy of rtl/ and tb/
R20_DIR := build/r20
R20_SOURCE_DIR := $(R20_DIR)/src
R20_GATING_PATCHES := $(addprefix eco/r20/,lane_fec_gating.patch lane_pcs_gating.patch top_gating.patch)
R20_REPAIR_PATCHES := $(wildcard eco/r20/lane_repair.patch eco/r20/top_repair.patch eco/r20/lane_lag_hold.patch)
R20_OWN_PATCHES := $(R20_GATING_PATCHES) $(R20_REPAIR_PATCHES)
R20_PATCHES := $(R12_PATCHES) $(R20_OWN_PATCHES)
R20_SOURCES_DONE := $(R20_DIR)/sources.done

.PHONY: r20-sources

r20-sources: $(R20_SOURCES_DONE)

$(R20_SOURCES_DONE): $(call content_stamp,r20_sources,$(R11_COPIED) $(R20_PATCHES),$(R20_PATCHES))
	@echo "Patched copy of the RTL and benches in $(R20_SOURCE_DIR)"
	@test -n "$(R20_OWN_PATCHES)" || { echo "No patches in eco/r20"; exit 1; }
	@rm -rf $(R20_SOURCE_DIR) $@
	@mkdir -p $(R20_SOURCE_DIR)
	@cp -r --parents $(R11_COPIED) $(R20_SOURCE_DIR)/
	@for patch in $(R20_PATCHES); do \
		echo "  $$patch"; \
		patch -p1 --no-backup-if-mismatch --forward --quiet -d $(R20_SOURCE_DIR) < $$patch || exit 1; \
	done
	@touch $@

# ----------------------------------------------------------------------------------------------------------------
# Layout of both levels from synthesis on, under the updated kit. The release 1.0 rules run again in a make of
# their own, with their own build and stamp folders, the patched sources, the banned cells added to every
# don't-use list, and the updated layer RC and extraction rules at every step.
R20_FLOW := $(R20_DIR)/flow
R20_LANE_DIR := $(R20_FLOW)/betio_lane
R20_CAP_DIR := $(R20_FLOW)/betio_cap
R20_LANE_RESULTS := $(CURDIR)/$(R20_LANE_DIR)/results/asap7/betio_lane/base
R20_CAP_RESULTS := $(CURDIR)/$(R20_CAP_DIR)/results/asap7/betio_cap/base
R20_LANE_VIEWS_DIR := $(R20_LANE_DIR)/views
R20_LANE_SOURCES = $(call design_files,designs/betio_lane_r20.json)
R20_CAP_SOURCES = $(call design_files,designs/betio_cap_r20.json)
R20_CAP_LAYER_RC := $(CURDIR)/flow/betio_cap/layer_rc_updated.tcl

# Settings that only release 2.0's layouts take: scan chains that keep each clock gate's registers together, and
# clock gates placed by their registers and sized for their load ahead of the clock tree
R20_FLOW_SETTINGS := SCAN_GROUP_BY_GATE=1 CLOCK_GATE_SIZING=1

# The top's north pins keep release 1.2's order on the new outline
R20_PIN_ORDER_REFERENCE := build/r12/betio_cap/6_final.def

r20_make = $(MAKE) --no-print-directory BUILD=$(R20_FLOW) STAMP_DIR=$(R20_DIR)/stamps \
	LANE_SOURCES='$(R20_LANE_SOURCES)' CAP_SOURCES='$(R20_CAP_SOURCES)' \
	ASAP7_DONT_USE="$(ASAP7_DONT_USE) $$(tr "\n" " " < $(ECO_BANNED))" \
	LANE_LAYOUT_ARGS='RCX_RULES=$(ECO_RULES) LAYER_PARASITICS_FILE=$(ECO_LAYER_RC) $(R20_FLOW_SETTINGS)' \
	TOP_LAYOUT_ARGS='RCX_RULES=$(ECO_RULES) LAYER_PARASITICS_FILE=$(R20_CAP_LAYER_RC) KIT_LAYER_RC=$(ECO_LAYER_RC) \
		$(R20_FLOW_SETTINGS) PIN_ORDER_REFERENCE=$(CURDIR)/$(R20_PIN_ORDER_REFERENCE)' \
	LANE_VIEWS=$(CURDIR)/$(R20_LANE_VIEWS_DIR) LANE_GDS=$(R20_LANE_RESULTS)/6_final.gds

.PHONY: r20-synth-lane r20-place-lane r20-lane r20-views-lane r20-synth-top r20-place-top r20-grt-top r20-top

r20-synth-lane: $(R20_SOURCES_DONE) $(KIT_UPDATE_FILES)
	@$(r20_make) synth-lane

r20-place-lane: $(R20_SOURCES_DONE) $(KIT_UPDATE_FILES)
	@$(r20_make) place-lane

r20-lane: $(R20_SOURCES_DONE) $(KIT_UPDATE_FILES)
	@$(r20_make) final-lane

r20-views-lane: r20-lane
	@$(r20_make) views-lane

# The top takes the lane's views and GDS as they stand (make r20-views-lane first). Calling the lane's flow again
# would write its GDS anew, with a new date inside, which the lane's sign-off run has not judged.
r20-synth-top: $(R20_SOURCES_DONE) $(KIT_UPDATE_FILES)
	@$(r20_make) synth-top

r20-place-top: $(R20_PIN_ORDER_REFERENCE)
	@$(r20_make) place-top

r20-grt-top: $(R20_PIN_ORDER_REFERENCE)
	@$(r20_make) grt-top

r20-top: $(R20_PIN_ORDER_REFERENCE)
	@$(r20_make) final-top

# ----------------------------------------------------------------------------------------------------------------
# Equivalence of each level's routed netlist with its own patched RTL, scan held off and the scan outputs left out
R20_EQUIV_DIR := $(R20_DIR)/equiv
R20_LANE_EQUIV_NETLIST := $(R20_EQUIV_DIR)/betio_lane_r20.v
R20_CAP_EQUIV_NETLIST := $(R20_EQUIV_DIR)/betio_cap_r20.v
R20_CAP_EQUIV_SOURCES = $(filter-out $(R20_SOURCE_DIR)/rtl/lane/%,$(R20_CAP_SOURCES))

# The checker runs in its own folder and takes no path through a link, so the lane's view is named by its real path
R20_CAP_EQUIV_LIBERTY = $(CAP_LIBERTY) $(realpath $(R20_LANE_VIEWS_DIR)/betio_lane_slow.lib)

.PHONY: r20-equiv-lane r20-equiv-top

r20-equiv-lane: $(R20_LANE_RESULTS)/6_final.odb
	@mkdir -p $(R20_EQUIV_DIR)
	@$(call write_layout_netlist,$<,$(R20_LANE_EQUIV_NETLIST),scan_out)
	@echo "The release 2.0 lane against its RTL"
	@$(call run_equivalence,betio_lane,$(R20_EQUIV_DIR)/lane,$(R20_LANE_EQUIV_NETLIST),$(R20_LANE_SOURCES),$(LANE_LIBERTY),$(R20_LANE_DIR)/synth/stages,scan_en=0,scan_out)

r20-equiv-top: $(R20_CAP_RESULTS)/6_final.odb
	@mkdir -p $(R20_EQUIV_DIR)
	@$(call write_layout_netlist,$<,$(R20_CAP_EQUIV_NETLIST),scan_out)
	@echo "The release 2.0 top against its RTL"
	@EQUIV_CLOCKS='clk axi_clk' $(call run_equivalence,betio_cap,$(R20_EQUIV_DIR)/top,$(R20_CAP_EQUIV_NETLIST),$(R20_CAP_EQUIV_SOURCES),$(R20_CAP_EQUIV_LIBERTY),$(R20_CAP_DIR)/synth/stages,scan_en=0,scan_out)

# ----------------------------------------------------------------------------------------------------------------
# Checks on the release 2.0 layouts, whose sign-off folders are the release 2.0 configurations' runs
R20_LANE_SIGNOFF_DIR ?= $(R20_DIR)/so_lane
R20_CAP_SIGNOFF_DIR ?= $(R20_DIR)/so_cap

.PHONY: r20-checks r20-checks-sim r20-checks-timing r20-power

# Targets of both layouts, with the macro rules relative to the new outlines, and no banned cell in either level
r20-checks:
	scripts/check_targets lane $(R20_LANE_RESULTS)/6_final.def
	scripts/check_targets cap --set LANE_VIEWS=$(CURDIR)/$(R20_LANE_VIEWS_DIR) $(R20_CAP_RESULTS)/6_final.def
	scripts/banned_cells --banned $(ECO_BANNED) $(R20_LANE_RESULTS)/6_final.v $(R20_CAP_RESULTS)/6_final.v

# The scan shift of all chains and the four-state reset simulation of both netlists
r20-checks-sim:
	$(MAKE) --no-print-directory checks-sim-layouts LANE_RESULTS=$(R20_LANE_RESULTS) TOP_RESULTS=$(R20_CAP_RESULTS) \
		CHECKS_SIM_DIR=$(R20_DIR)/checks_sim

r20-checks-timing:
	$(MAKE) --no-print-directory flat-timing ir-total LANE_SIGNOFF_DIR=$(R20_LANE_SIGNOFF_DIR) \
		CAP_SIGNOFF_DIR=$(R20_CAP_SIGNOFF_DIR) CHECKS_TIMING_DIR=$(R20_DIR)/checks_timing

# Workload power by part, release 1.2 against release 2.0, at both levels
r20-power:
	@for level in lane:$(R12_LANE_SIGNOFF_DIR):$(R20_LANE_SIGNOFF_DIR) top:$(R12_CAP_SIGNOFF_DIR):$(R20_CAP_SIGNOFF_DIR); do \
		set -- $$(echo $$level | tr : ' '); \
		echo "Release 1.2, $$1"; scripts/power_parts $$2 --level $$1 || exit 1; \
		echo "Release 2.0, $$1"; scripts/power_parts $$3 --level $$1 || exit 1; \
	done

# Feed points of the release 2.0 top under the chip's bumps, for its sign-off configuration's [power] table
.PHONY: r20-supply-points-top
r20-supply-points-top:
	@$(r20_make) supply-points-top

# Workload power by part of release 2.0 alone, for the release run, which signs off no release 1.2 to compare with
.PHONY: r20-power-parts
r20-power-parts:
	scripts/power_parts $(R20_LANE_SIGNOFF_DIR) --level lane
	scripts/power_parts $(R20_CAP_SIGNOFF_DIR) --level top

# The routed picture of the release 2.0 tile, the one in doc/
.PHONY: r20-picture-top
r20-picture-top:
	$(call routed_picture,$(R20_CAP_RESULTS)/6_final.def,$(CURDIR)/$(R20_LANE_VIEWS_DIR)/betio_lane.lef,$(R20_CAP_DIR)/betio_cap_routed.png,$(R20_CAP_DIR)/picture_routed.log)
	@echo "Picture: $(R20_CAP_DIR)/betio_cap_routed.png"
