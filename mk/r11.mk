# Release 1.1: late error lists, as a functional ECO on the kit update's lane

# The patched copy of the RTL and the benches. The released files stay as they are, and every patch in eco/r11
# applies to a copy of rtl/ and tb/.
R11_DIR := build/r11
R11_SOURCE_DIR := $(R11_DIR)/src
R11_PATCHES := $(sort $(wildcard eco/r11/*.patch))
R11_COPIED := $(sort $(wildcard rtl/*/*.sv tb/*.sv))
R11_SOURCES_DONE := $(R11_DIR)/sources.done

.PHONY: r11-sources

r11-sources: $(R11_SOURCES_DONE)

$(R11_SOURCES_DONE): $(call content_stamp,r11_sources,$(R11_COPIED) $(R11_PATCHES),)
	@echo "Patched copy of the RTL and benches in $(R11_SOURCE_DIR)"
	@test -n "$(R11_PATCHES)" || { echo "No patches in eco/r11"; exit 1; }
	@rm -rf $(R11_SOURCE_DIR) $@
	@mkdir -p $(R11_SOURCE_DIR)
	@cp -r --parents $(R11_COPIED) $(R11_SOURCE_DIR)/
	@for patch in $(R11_PATCHES); do \
		echo "  $$patch"; \
		patch -p1 --no-backup-if-mismatch --forward --quiet -d $(R11_SOURCE_DIR) < $$patch || exit 1; \
	done
	@touch $@

# The patched lane synthesized as the ECO's reference. Synthesis here only gives sign-off's equivalence check a
# netlist of the new RTL: the ECO's layout takes none of its cells.
R11_LANE_SOURCES = $(call design_files,designs/betio_lane_r11.json)
R11_SYNTH_DIR := $(R11_DIR)/synth
R11_LANE_NETLIST := $(R11_SYNTH_DIR)/betio_lane.v

.PHONY: r11-synth-lane

r11-synth-lane: $(R11_LANE_NETLIST)

$(R11_LANE_NETLIST): $(R11_SOURCES_DONE) $(call content_stamp,r11_lane_synthesis,$(R11_COPIED) $(R11_PATCHES) $(LANE_SDC) tools/synth.tcl tools/tools.mk,$(LANE_LIBERTY) $(LANE_MARGINS) $(ASAP7_SYNTH_DONT_USE))
	@echo "Synthesis of the patched betio_lane"
	@mkdir -p $(@D)
	@$(call run_synthesis,betio_lane,$(@D),$(R11_LANE_SOURCES),$(LANE_SDC),$(LANE_LIBERTY),,$(LANE_MARGINS))
	@grep -E "^(cells|registers|area|worst slack)" $(@D)/synth_results.txt

# Checks on the release 1.1 layouts: the lane's ECO result and the kit update's top, which release 1.1 keeps.
# The sign-off folders are the release 1.1 configurations' runs.
R11_LANE_RESULTS := $(CURDIR)/$(R11_DIR)/betio_lane
R11_LANE_SIGNOFF_DIR ?= $(R11_DIR)/so_lane
R11_CAP_SIGNOFF_DIR ?= $(R11_DIR)/so_cap

.PHONY: r11-checks r11-checks-sim r11-checks-timing

# Every SRAM and lane in its released place, and no banned cell in either level
r11-checks:
	scripts/macro_placement $(LANE_RESULTS)/6_final.def $(R11_LANE_RESULTS)/6_final.def --macros $(LANE_MACRO_MASTERS)
	scripts/macro_placement $(TOP_RESULTS)/6_final.def $(ECO_CAP_DIR)/6_final.def --macros $(CAP_MACRO_MASTERS)
	scripts/banned_cells --banned $(ECO_BANNED) $(R11_LANE_RESULTS)/6_final.v $(ECO_CAP_DIR)/6_final.v

# The scan shift of all chains and the four-state reset simulation of both netlists, with the lane's new chain list
r11-checks-sim:
	$(MAKE) --no-print-directory checks-sim-layouts LANE_RESULTS=$(R11_LANE_RESULTS) \
		TOP_RESULTS=$(ECO_CAP_RESULTS) CHECKS_SIM_DIR=$(R11_DIR)/checks_sim

r11-checks-timing:
	$(MAKE) --no-print-directory flat-timing ir-total LANE_SIGNOFF_DIR=$(R11_LANE_SIGNOFF_DIR) \
		CAP_SIGNOFF_DIR=$(R11_CAP_SIGNOFF_DIR) CHECKS_TIMING_DIR=$(R11_DIR)/checks_timing

# The late-list cases on the released and the patched RTL
include mk/r11_tests.mk

# The ECO of the updated lane, its views and equivalence, and the tile's GDS on it
include mk/r11_eco.mk
