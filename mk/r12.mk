# Release 1.2: SRAM clock gating, as an ECO on release 1.1's lane and top

# The patched copy: release 1.1's patches, then release 1.2's, on a copy of rtl/ and tb/
R12_DIR := build/r12
R12_SOURCE_DIR := $(R12_DIR)/src
R12_OWN_PATCHES := $(sort $(wildcard eco/r12/*.patch))
R12_PATCHES := $(R11_PATCHES) $(R12_OWN_PATCHES)
R12_SOURCES_DONE := $(R12_DIR)/sources.done

.PHONY: r12-sources r12-synth-lane r12-synth-top

r12-sources: $(R12_SOURCES_DONE)

$(R12_SOURCES_DONE): $(call content_stamp,r12_sources,$(R11_COPIED) $(R12_PATCHES),$(R12_PATCHES))
	@echo "Patched copy of the RTL and benches in $(R12_SOURCE_DIR)"
	@test -n "$(R12_OWN_PATCHES)" || { echo "No patches in eco/r12"; exit 1; }
	@rm -rf $(R12_SOURCE_DIR) $@
	@mkdir -p $(R12_SOURCE_DIR)
	@cp -r --parents $(R11_COPIED) $(R12_SOURCE_DIR)/
	@for patch in $(R12_PATCHES); do \
		echo "  $$patch"; \
		patch -p1 --no-backup-if-mismatch --forward --quiet -d $(R12_SOURCE_DIR) < $$patch || exit 1; \
	done
	@touch $@

# Both levels synthesized from the patched copy, as the reference of the equivalence checks only: the ECOs take
# none of these cells.
R12_LANE_SOURCES = $(call design_files,designs/betio_lane_r12.json)
R12_CAP_SOURCES = $(call design_files,designs/betio_cap_r12.json)
R12_SYNTH_DIR := $(R12_DIR)/synth
R12_LANE_NETLIST := $(R12_SYNTH_DIR)/betio_lane/betio_lane.v

r12-synth-lane: $(R12_LANE_NETLIST)

$(R12_LANE_NETLIST): $(R12_SOURCES_DONE) $(call content_stamp,r12_lane_synthesis,$(R11_COPIED) $(R12_PATCHES) $(LANE_SDC) tools/synth.tcl tools/tools.mk,$(LANE_LIBERTY) $(LANE_MARGINS) $(ASAP7_SYNTH_DONT_USE))
	@echo "Synthesis of the patched betio_lane"
	@mkdir -p $(@D)
	@$(call run_synthesis,betio_lane,$(@D),$(R12_LANE_SOURCES),$(LANE_SDC),$(LANE_LIBERTY),,$(LANE_MARGINS))
	@grep -E "^(cells|registers|area|worst slack)" $(@D)/synth_results.txt

R12_CAP_NETLIST := $(R12_SYNTH_DIR)/betio_cap/betio_cap.v

r12-synth-top: $(R12_CAP_NETLIST)

$(R12_CAP_NETLIST): $(R12_SOURCES_DONE) $(call content_stamp,r12_top_synthesis,$(R11_COPIED) $(R12_PATCHES) $(CAP_SDC) tools/synth.tcl tools/tools.mk,$(CAP_LIBERTY) $(ASAP7_SYNTH_DONT_USE))
	@echo "Synthesis of the patched betio_cap"
	@mkdir -p $(@D)
	@$(call run_synthesis,betio_cap,$(@D),$(R12_CAP_SOURCES),$(CAP_SDC),$(CAP_LIBERTY),betio_lane)
	@grep -E "^(cells|registers|area|worst slack)" $(@D)/synth_results.txt

# Checks on the release 1.2 layouts, whose sign-off folders are the release 1.2 configurations' runs
R12_LANE_SIGNOFF_DIR ?= $(R12_DIR)/so_lane
R12_CAP_SIGNOFF_DIR ?= $(R12_DIR)/so_cap

.PHONY: r12-checks r12-checks-sim r12-checks-timing r12-power r12-gate-mutants

# Every SRAM and lane in its released place, and no banned cell in either level
r12-checks:
	scripts/macro_placement $(LANE_RESULTS)/6_final.def $(R12_LANE_DIR)/6_final.def --macros $(LANE_MACRO_MASTERS)
	scripts/macro_placement $(TOP_RESULTS)/6_final.def $(R12_CAP_DIR)/6_final.def --macros $(CAP_MACRO_MASTERS)
	scripts/banned_cells --banned $(ECO_BANNED) $(R12_LANE_DIR)/6_final.v $(R12_CAP_DIR)/6_final.v

# The scan shift of all chains and the four-state reset simulation of both netlists. No flop or chain changes.
r12-checks-sim:
	$(MAKE) --no-print-directory checks-sim-layouts LANE_RESULTS=$(CURDIR)/$(R12_LANE_DIR) \
		TOP_RESULTS=$(R12_CAP_FLOW_RESULTS) CHECKS_SIM_DIR=$(R12_DIR)/checks_sim

r12-checks-timing:
	$(MAKE) --no-print-directory flat-timing ir-total LANE_SIGNOFF_DIR=$(R12_LANE_SIGNOFF_DIR) \
		CAP_SIGNOFF_DIR=$(R12_CAP_SIGNOFF_DIR) CHECKS_TIMING_DIR=$(R12_DIR)/checks_timing

# Workload power by part, release 1.1 against release 1.2, at both levels
r12-power:
	@for level in lane:$(R11_LANE_SIGNOFF_DIR):$(R12_LANE_SIGNOFF_DIR) top:$(R11_CAP_SIGNOFF_DIR):$(R12_CAP_SIGNOFF_DIR); do \
		set -- $$(echo $$level | tr : ' '); \
		echo "Release 1.1, $$1"; scripts/power_parts $$2 --level $$1 || exit 1; \
		echo "Release 1.2, $$1"; scripts/power_parts $$3 --level $$1 || exit 1; \
	done

# Each SRAM clock gate's enable tied to 0 and to 1 in a copy, on the level's benches: every tie to 0 must be
# caught and every tie to 1 pass (about 30 minutes at four threads)
r12-gate-mutants: $(CASES_RELEASED_DONE) $(R12_SOURCES_DONE)
	scripts/r12_gate_mutants --out $(R12_DIR)/gate_mutants --jobs $(THREADS)

# The ECOs of both levels, their views, equivalence and the tile's GDS
include mk/r12_eco.mk

# The gated wrappers against the ungated ones, and the seed-3 lane mutant's proof
include mk/r12_proofs.mk
