# Betio-CAP build

include tools/tools.mk
include flow/common/asap7.mk
include formal/model.mk
include mk/checks_sim.mk
include mk/mutants.mk

BUILD := build/flow
THREADS := 4

PHONY_LANE = lane synth-lane floorplan-lane place-lane cts-lane final-lane early-lane design-lane clean-lane \
	equiv-lane equiv-lane-synth equiv-lane-placed equiv-lane-routed views-lane targets-lane test-checks
.PHONY: all $(PHONY_LANE) top synth-top early-top floorplan-top place-top

all: lane

# A stage is redone when the content of its inputs changes, not their dates, so that a new checkout reuses the
# build folder. $(call content_stamp,NAME,FILES,SETTINGS) names a file whose date changes only with them.
STAMP_DIR := build/stamps
content_stamp = $(shell mkdir -p $(STAMP_DIR) && new=$(STAMP_DIR)/$(1).$$$$$$$$ && cat $(2) > $$new && echo '$(3)' >> $$new && \
	sha1sum < $$new > $$new.sum && rm $$new && { cmp -s $$new.sum $(STAMP_DIR)/$(1) && rm $$new.sum || mv $$new.sum $(STAMP_DIR)/$(1); } \
	&& echo $(STAMP_DIR)/$(1) || { rm -f $$new $$new.sum; echo $(STAMP_DIR)/missing-input-of-$(1); })

# Source lists come from the design descriptions
design_files = $(shell python3 -c 'import glob, json, sys; d = json.load(open(sys.argv[1])); print(" ".join(f for p in d["files"] for f in sorted(glob.glob(p))))' $(1))

# ----------------------------------------------------------------------------------------------------------------
# Lane partition

LANE_DIR := $(BUILD)/betio_lane
LANE_SOURCES ?= $(call design_files,designs/betio_lane.json)
LANE_SDC := constraints/betio_lane.sdc
LANE_NETLIST := $(LANE_DIR)/synth/betio_lane.v
LANE_RESULTS := $(CURDIR)/$(LANE_DIR)/results/asap7/betio_lane/base
LANE_LIBERTY := $(ASAP7_SLOW_CELLS) $(foreach macro,$(LANE_MACROS),$(ASAP7_LIB_DIR)/$(macro).lib)

# The syndrome and Chien trees are wire-bound and must keep 60 ps after placement, so synthesis builds them
# with 80 ps in hand (picoseconds per instance pattern).
LANE_MARGINS := 80:u_syndrome.* 80:u_chien.*

# The flow's own stages run one at a time under a parallel make, since its rules are not safe side by side.
LANE_LAYOUT = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/betio_lane/config.mk WORK_HOME=$(CURDIR)/$(LANE_DIR) \
	NUM_CORES=$(THREADS) DONT_USE_CELLS='$(ASAP7_DONT_USE)' $(LANE_LAYOUT_ARGS) $(PNR_MAKE_ARGS) \
	-o $(LANE_RESULTS)/1_2_yosys.v -o $(LANE_RESULTS)/1_2_yosys.sdc

lane: place-lane

synth-lane: $(LANE_NETLIST)

$(LANE_NETLIST): $(call content_stamp,lane_synthesis,$(LANE_SOURCES) $(LANE_SDC) tools/synth.tcl tools/tools.mk,$(LANE_LIBERTY) $(LANE_MARGINS) $(ASAP7_SYNTH_DONT_USE))
	@echo "Synthesis of betio_lane"
	@test -n "$(LANE_SOURCES)" || { echo "No lane sources in designs/betio_lane.json"; exit 1; }
	@mkdir -p $(LANE_DIR)/synth
	@$(call run_synthesis,betio_lane,$(LANE_DIR)/synth,$(LANE_SOURCES),$(LANE_SDC),$(LANE_LIBERTY),,$(LANE_MARGINS))
	@grep -E "^(cells|registers|area|worst slack)" $(LANE_DIR)/synth/synth_results.txt

# Start the layout afresh from each new netlist or layout setting. The layout steps are told not to remake the
# netlist copy, so that they leave synthesis to the rule above.
LANE_LAYOUT_FILES := $(filter-out flow/betio_lane/views.tcl,$(wildcard flow/betio_lane/* flow/common/*.tcl))

$(LANE_RESULTS)/1_2_yosys.v: $(LANE_NETLIST) $(call content_stamp,lane_layout,$(LANE_LAYOUT_FILES) $(LANE_SDC))
	rm -rf $(LANE_DIR)/results $(LANE_DIR)/logs $(LANE_DIR)/reports $(LANE_DIR)/objects
	@mkdir -p $(LANE_RESULTS)
	cp $< $@
	cp $(LANE_SDC) $(LANE_RESULTS)/1_2_yosys.sdc

floorplan-lane: $(LANE_RESULTS)/1_2_yosys.v
	$(LANE_LAYOUT) floorplan

place-lane: $(LANE_RESULTS)/1_2_yosys.v
	$(LANE_LAYOUT) place
	@cat $(CURDIR)/$(LANE_DIR)/reports/asap7/betio_lane/base/placed_figures.txt

cts-lane: $(LANE_RESULTS)/1_2_yosys.v
	$(LANE_LAYOUT) cts

# Clock tree, routing, fill and GDS of the lane with the flow's stock settings past placement
final-lane: $(LANE_RESULTS)/1_2_yosys.v
	$(LANE_LAYOUT) finish

$(LANE_RESULTS)/3_place.odb $(LANE_RESULTS)/3_place.def: $(LANE_RESULTS)/1_2_yosys.v
	$(LANE_LAYOUT) place

# Equivalence with the RTL: the synthesized netlist, and the placed one with its scan chains stitched. The
# placed one is compared with scan_en held low and without the scan outputs, which the RTL ties low.
LANE_EQUIV_DIR := $(LANE_DIR)/equiv

equiv-lane: equiv-lane-synth equiv-lane-placed

equiv-lane-synth: $(LANE_NETLIST)
	@$(call run_equivalence,betio_lane,$(LANE_EQUIV_DIR)/synth,$(LANE_NETLIST),$(LANE_SOURCES),$(LANE_LIBERTY),$(LANE_DIR)/synth/stages)

equiv-lane-placed: $(LANE_RESULTS)/3_place.odb
	@mkdir -p $(LANE_EQUIV_DIR)
	@$(call write_layout_netlist,$<,$(LANE_EQUIV_DIR)/betio_lane_placed.v,scan_out)
	@$(call run_equivalence,betio_lane,$(LANE_EQUIV_DIR)/placed,$(LANE_EQUIV_DIR)/betio_lane_placed.v,$(LANE_SOURCES),$(LANE_LIBERTY),$(LANE_DIR)/synth/stages,scan_en=0,scan_out)

equiv-lane-routed: $(LANE_RESULTS)/6_final.odb
	@mkdir -p $(LANE_EQUIV_DIR)
	@$(call write_layout_netlist,$<,$(LANE_EQUIV_DIR)/betio_lane_routed.v,scan_out)
	@$(call run_equivalence,betio_lane,$(LANE_EQUIV_DIR)/routed,$(LANE_EQUIV_DIR)/betio_lane_routed.v,$(LANE_SOURCES),$(LANE_LIBERTY),$(LANE_DIR)/synth/stages,scan_en=0,scan_out)

# Abstract and timing views of the lane for the top, one session for each corner. views-lane takes them from
# the routed lane, with its clock tree propagated and its extracted wires, so that the clock pin carries the
# tree's insertion delay. views-lane-placed takes them from the placed lane, with ideal clocks and wires
# estimated from placement, as estimates for a top placed before the lane is routed.
LANE_VIEWS_DIR ?= $(LANE_DIR)/views
LANE_PLACED_VIEWS_DIR ?= $(LANE_DIR)/views_placed
LANE_VIEW_CORNERS := slow:SS typ:TT fast:FF
lane_view_files = $(1)/betio_lane.lef $(foreach corner,$(LANE_VIEW_CORNERS),$(1)/betio_lane_$(firstword $(subst :, ,$(corner))).lib)
view_cells = $(subst _SS_,_$(1)_,$(ASAP7_SLOW_CELLS)) $(foreach macro,$(LANE_MACROS),$(ASAP7_LIB_DIR)/$(macro).lib)
view_corner = $(lastword $(subst :, ,$(filter $(1):%,$(LANE_VIEW_CORNERS))))
view_summary = for corner in $(foreach corner,$(LANE_VIEW_CORNERS),$(firstword $(subst :, ,$(corner)))); do \
	grep -h -E "^(worst slack max [-0-9.]+ min|view )" $(1)/betio_lane_$$corner.log | sed "s/^/View $$corner: /"; done

.PHONY: views-lane-placed

views-lane: $(call lane_view_files,$(LANE_VIEWS_DIR))
	@$(call view_summary,$(LANE_VIEWS_DIR))
	@echo "Lane views from the routed lane in $(LANE_VIEWS_DIR)"

views-lane-placed: $(call lane_view_files,$(LANE_PLACED_VIEWS_DIR))
	@$(call view_summary,$(LANE_PLACED_VIEWS_DIR))
	@echo "Lane views from placement (estimates) in $(LANE_PLACED_VIEWS_DIR)"

$(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.spef &: $(LANE_RESULTS)/1_2_yosys.v
	$(LANE_LAYOUT) finish

$(LANE_VIEWS_DIR)/betio_lane_views.sdc $(LANE_PLACED_VIEWS_DIR)/betio_lane_views.sdc: $(LANE_SDC)
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	@! grep -q set_driving_cell $@

$(LANE_VIEWS_DIR)/betio_lane_%.lib: $(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.spef $(LANE_VIEWS_DIR)/betio_lane_views.sdc flow/betio_lane/views.tcl
	@echo "Timing view of the routed lane, corner $(call view_corner,$*)"
	@VIEW_DB=$< VIEW_SPEF=$(word 2,$^) VIEW_SDC=$(word 3,$^) VIEW_LIB=$@ PLATFORM_DIR=$(ASAP7_DIR) \
	VIEW_LIBERTY='$(call view_cells,$(call view_corner,$*))' \
	$(call run_layout,flow/betio_lane/views.tcl,$(@D)/betio_lane_$*.log)

$(LANE_VIEWS_DIR)/betio_lane.lef: $(LANE_RESULTS)/6_final.odb $(LANE_VIEWS_DIR)/betio_lane_views.sdc flow/betio_lane/views.tcl
	@echo "Abstract of the routed lane"
	@VIEW_DB=$< VIEW_SDC=$(word 2,$^) VIEW_LEF=$@ PLATFORM_DIR=$(ASAP7_DIR) VIEW_LIBERTY='$(call view_cells,SS)' \
	$(call run_layout,flow/betio_lane/views.tcl,$(@D)/betio_lane_lef.log)

$(LANE_PLACED_VIEWS_DIR)/betio_lane_%.lib: $(LANE_RESULTS)/3_place.odb $(LANE_PLACED_VIEWS_DIR)/betio_lane_views.sdc flow/betio_lane/views.tcl
	@echo "Timing view of the placed lane, corner $(call view_corner,$*)"
	@VIEW_DB=$< VIEW_SDC=$(word 2,$^) VIEW_LIB=$@ PLATFORM_DIR=$(ASAP7_DIR) \
	VIEW_LIBERTY='$(call view_cells,$(call view_corner,$*))' \
	$(call run_layout,flow/betio_lane/views.tcl,$(@D)/betio_lane_$*.log)

$(LANE_PLACED_VIEWS_DIR)/betio_lane.lef: $(LANE_RESULTS)/3_place.odb $(LANE_PLACED_VIEWS_DIR)/betio_lane_views.sdc flow/betio_lane/views.tcl
	@echo "Abstract of the placed lane"
	@VIEW_DB=$< VIEW_SDC=$(word 2,$^) VIEW_LEF=$@ PLATFORM_DIR=$(ASAP7_DIR) VIEW_LIBERTY='$(call view_cells,SS)' \
	$(call run_layout,flow/betio_lane/views.tcl,$(@D)/betio_lane_lef.log)

# Floorplan and scan targets of the placed lane, and the check's own failure tests on broken copies of it
targets-lane: $(LANE_RESULTS)/3_place.def
	scripts/check_targets lane $<

test-checks: $(LANE_RESULTS)/3_place.def
	python3 tests/checks/check_targets_test.py --lane $< --out $(BUILD)/checks

early-lane: place-lane
	signoff run signoff/betio_lane.toml -j $(THREADS) --early $(LANE_RESULTS)/3_place.def --out $(BUILD)/early_lane

design-lane: $(CASES_RELEASED_DONE)
	signoff run signoff/betio_lane.toml -j $(THREADS) --only lock,design --out $(BUILD)/so_lane

clean-lane:
	rm -rf $(LANE_DIR)

# ----------------------------------------------------------------------------------------------------------------
# Top level. The lanes stay hardened blocks in its netlist and enter its layout as their abstract.

CAP_DIR := $(BUILD)/betio_cap
CAP_SOURCES ?= $(call design_files,designs/betio_cap.json)
CAP_SDC := constraints/betio_cap.sdc
CAP_NETLIST := $(CAP_DIR)/synth/betio_cap.v
CAP_LIBERTY := $(ASAP7_SLOW_CELLS) $(foreach macro,$(CAP_MACROS),$(ASAP7_LIB_DIR)/$(macro).lib)

top: synth-top

synth-top: $(CAP_NETLIST)

$(CAP_NETLIST): $(call content_stamp,top_synthesis,$(CAP_SOURCES) $(CAP_SDC) tools/synth.tcl tools/tools.mk,$(CAP_LIBERTY) $(ASAP7_SYNTH_DONT_USE))
	@echo "Synthesis of betio_cap"
	@mkdir -p $(CAP_DIR)/synth
	@$(call run_synthesis,betio_cap,$(CAP_DIR)/synth,$(CAP_SOURCES),$(CAP_SDC),$(CAP_LIBERTY),betio_lane)
	@grep -E "^(cells|registers|area|worst slack)" $(CAP_DIR)/synth/synth_results.txt

early-top: $(CAP_NETLIST)
	signoff run signoff/betio_cap.toml -j $(THREADS) --early $(CAP_NETLIST) --out $(BUILD)/early_cap

TOP_DIR := $(CAP_DIR)
include flow/betio_cap/betio_cap.mk

# Checks of the final layouts, which name both levels' results
include mk/checks_timing.mk

# The kit update's ECO of both levels, each tile GDS with its cells defined once, and the hand-off views of both kits
include mk/eco.mk
include mk/gds_merge.mk
include mk/handoff.mk
include mk/r11.mk
include mk/r12.mk
include mk/r20.mk
include mk/gate_duty.mk
include mk/r20_proofs.mk
include mk/r20_savings.mk
include mk/r20_gate_mutants.mk
include mk/r20_mutant_proofs.mk
include mk/power.mk

include mk/signoff.mk

# ----------------------------------------------------------------------------------------------------------------
# Continuous integration: the function checks of both levels, the model's self-tests and the proofs, the flow of
# both levels through placement with targets and early sign-off for releases 2.0 and 1.0, release 2.0's lane
# equivalence, and the own checks' tests on broken inputs. Each step reports its time, and
# `make --keep-going ci` runs every step that does not wait on a failed one.

CI_DIR := build/ci

# The benches and the mutants check run on every landing, and coverage has joined them since the RTL froze.
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

# The layout steps and the other steps run in two makes side by side, which share the job slots. A make starts a
# step whose prerequisite has just ended only after it has started every other step that is ready, so in one
# make the top's layouts waited for every function check to start. The patched copies and the kit update are
# built first, once.
CI_LAYOUT_STEPS := ci-flow-lane ci-flow-lane-r20 ci-flow-top ci-flow-top-r20 ci-early-top-r20 ci-targets-top-r20 \
	ci-early-lane-r20 ci-equiv-lane ci-targets-lane ci-early-lane ci-early-top ci-targets-top ci-check-tests \
	ci-check-sim
CI_OTHER_STEPS := ci-function-top-r20 ci-function-top ci-function-lane-r20 ci-function-lane ci-r20-gate-proofs \
	ci-r20-proofs ci-mutant-proofs ci-r20-mutant-proofs ci-model ci-wrapper-proofs ci-timing-checks
CI_STEPS := $(CI_LAYOUT_STEPS) $(CI_OTHER_STEPS)

CI_SOURCES := $(R12_SOURCES_DONE) $(R20_SOURCES_DONE) $(KIT_UPDATE_FILES)

# In a CI run, the checks of placed layouts wait until the release 2.0 top is placed, because each top flow waits
# on the one before it and a check that was ready first would take its job slot. A failed flow therefore leaves
# them unrun.
CI_PLACED_CHECKS := ci-early-lane-r20 ci-equiv-lane ci-targets-lane ci-early-lane ci-early-top ci-targets-top \
	ci-check-tests ci-check-sim
CI_HOLD_CHECKS ?=
$(CI_PLACED_CHECKS): | $(CI_HOLD_CHECKS)

.PHONY: ci ci-steps ci-layout-steps ci-other-steps ci-superseded check-tools $(CI_STEPS) ci-function-lane-r11 \
	ci-function-top-r11 ci-function-lane-r12 ci-function-top-r12

# The function checks of releases 1.1 and 1.2, which release 2.0 supersedes. Release 2.0's copy holds both
# changes and release 1.1's late-list cases, so its own function checks cover them, and these would take CI past
# its 20 minutes.
ci-superseded: ci-function-lane-r11 ci-function-top-r11 ci-function-lane-r12 ci-function-top-r12

# Steps run side by side, so each writes its own log and shows its end only when it fails.
empty :=
space := $(empty) $(empty)
ci_log = $(CI_DIR)/logs/$(subst $(space),_,$(1)).log
ci_step = start=$$(date +%s); mkdir -p $(CI_DIR)/logs; echo "CI step $(1): started"; \
	if ( $(2) ) > $(call ci_log,$(1)) 2>&1; then echo "CI step $(1): passed in $$(( $$(date +%s) - start )) s"; \
	else echo "CI step $(1): FAILED after $$(( $$(date +%s) - start )) s, log $(call ci_log,$(1))"; \
	tail -20 $(call ci_log,$(1)) | sed 's/^/  /'; exit 1; fi

ci: ci-layout-steps ci-other-steps

ci-layout-steps: $(CI_SOURCES)
	@$(MAKE) --no-print-directory CI_HOLD_CHECKS=ci-flow-top-r20 $(CI_LAYOUT_STEPS)

ci-other-steps: $(CI_SOURCES)
	@$(MAKE) --no-print-directory $(CI_OTHER_STEPS)

# The synthesis, layout and equivalence programs that the tools layer names
check-tools:
	@for program in $(TOOL_PROGRAMS); do command -v $$program > /dev/null || { echo "$$program is not installed"; exit 1; }; done

ci-steps:
	@echo $(CI_STEPS)

ci-function-lane: $(CASES_RELEASED_DONE)
	@$(call ci_step,lane function,signoff run signoff/betio_lane.toml -j $(THREADS) --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/function_lane)

ci-function-top: $(CASES_RELEASED_DONE)
	@$(call ci_step,top function,signoff run signoff/betio_cap.toml -j $(THREADS) --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/function_cap)

# Release 1.1's patched copy of the RTL and benches, with the late-list cases. Its configurations name the kit
# update's extraction rules, which sign-off wants to find even for the function checks.
ci-function-lane-r11: $(CASES_RELEASED_DONE) $(R11_SOURCES_DONE) $(KIT_UPDATE_FILES)
	@$(call ci_step,lane function release 1.1,signoff run signoff/betio_lane_r11.toml -j $(THREADS) --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/function_lane_r11)

ci-function-top-r11: $(CASES_RELEASED_DONE) $(R11_SOURCES_DONE) $(KIT_UPDATE_FILES)
	@$(call ci_step,top function release 1.1,signoff run signoff/betio_cap_r11.toml -j $(THREADS) --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/function_cap_r11)

# Release 1.2's patched copy, with the SRAM clock gates, and the proofs of the gated wrappers against the ungated
ci-function-lane-r12: $(CASES_RELEASED_DONE) $(R12_SOURCES_DONE) $(KIT_UPDATE_FILES)
	@$(call ci_step,lane function release 1.2,signoff run signoff/betio_lane_r12.toml -j $(THREADS) --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/function_lane_r12)

ci-function-top-r12: $(CASES_RELEASED_DONE) $(R12_SOURCES_DONE) $(KIT_UPDATE_FILES)
	@$(call ci_step,top function release 1.2,signoff run signoff/betio_cap_r12.toml -j $(THREADS) --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/function_cap_r12)

# Release 2.0's patched copy with the register clock gates
ci-function-lane-r20: $(R20_SOURCES_DONE) $(KIT_UPDATE_FILES)
	@$(call ci_step,lane function release 2.0,signoff run signoff/betio_lane_r20.toml -j $(THREADS) --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/function_lane_r20)

ci-function-top-r20: $(R20_SOURCES_DONE) $(KIT_UPDATE_FILES)
	@$(call ci_step,top function release 2.0,signoff run signoff/betio_cap_r20.toml -j $(THREADS) --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/function_cap_r20)

# Release 2.0's lane placed under the updated kit, with its early sign-off, equivalence and targets
ci-flow-lane-r20: $(R20_SOURCES_DONE) $(KIT_UPDATE_FILES)
	@$(call ci_step,lane flow release 2.0,$(MAKE) --no-print-directory r20-place-lane)

ci-early-lane-r20: ci-flow-lane-r20
	@$(call ci_step,lane early sign-off release 2.0,signoff run signoff/betio_lane_r20.toml -j $(THREADS) --early $(R20_LANE_RESULTS)/3_place.def --out $(CI_DIR)/early_lane_r20)

ci-equiv-lane: ci-flow-lane-r20
	@$(call ci_step,lane equivalence release 2.0,$(r20_make) equiv-lane)

ci-targets-lane: ci-flow-lane-r20
	@$(call ci_step,lane targets release 2.0,scripts/check_targets lane $(R20_LANE_RESULTS)/3_place.def && $(r20_make) test-pin-order)

# The release 2.0 top is placed on the lane's views from placement, in a folder of its own so that the release's
# own top layout never continues from it. Its north pins keep release 1.2's order, and CI builds no release 1.2
# top, so it takes the order from the release 1.0 top that CI places. The kit update and releases 1.1 and 1.2
# keep release 1.0's pins, and their sign-offs' frozen checks judge that. The frozen check of release 2.0 against
# release 1.2's routed DEF runs only in the release run, because early sign-off does not judge it.
R20_LANE_PLACED_VIEWS_DIR := $(R20_LANE_DIR)/views_placed
CI_R20_CAP_DIR := $(R20_FLOW)/betio_cap_ci
CI_R20_CAP_DEF := $(CI_R20_CAP_DIR)/results/asap7/betio_cap/base/3_place.def

ci-flow-top-r20: private R20_PIN_ORDER_REFERENCE = $(TOP_DIR)/results/asap7/betio_cap/base/3_place.def
ci-flow-top-r20: ci-flow-lane-r20 ci-flow-top
	@$(call ci_step,top flow release 2.0,$(r20_make) views-lane-placed && \
		$(r20_make) TOP_DIR=$(CI_R20_CAP_DIR) LANE_VIEWS=$(CURDIR)/$(R20_LANE_PLACED_VIEWS_DIR) place-top)

ci-targets-top-r20: ci-flow-top-r20
	@$(call ci_step,top targets release 2.0,scripts/check_targets cap --set LANE_VIEWS=$(CURDIR)/$(R20_LANE_PLACED_VIEWS_DIR) $(CI_R20_CAP_DEF))

ci-early-top-r20: ci-flow-top-r20
	@$(call ci_step,top early sign-off release 2.0,signoff run signoff/betio_cap_r20.toml -j $(THREADS) -D lane_views=$(R20_LANE_PLACED_VIEWS_DIR) --early $(CI_R20_CAP_DEF) --out $(CI_DIR)/early_cap_r20)

ci-r20-proofs: $(R20_SOURCES_DONE) $(R12_SOURCES_DONE)
	@$(call ci_step,release 2.0 RTL proofs,$(MAKE) --no-print-directory r20-rtl-proof test-r20-rtl-proof)

ci-r20-gate-proofs: $(R20_SOURCES_DONE) $(R12_SOURCES_DONE)
	@$(call ci_step,release 2.0 gate proofs,$(MAKE) --no-print-directory r20-gate-proofs test-r20-gate-mutants)

ci-r20-mutant-proofs: $(R20_SOURCES_DONE)
	@$(call ci_step,release 2.0 mutant proofs,$(MAKE) --no-print-directory r20-mutant-proofs test-r20-mutant-proofs \
		r20-builder-bench test-r20-builder-bench)

ci-wrapper-proofs: $(R12_SOURCES_DONE)
	@$(call ci_step,SRAM wrapper proofs,$(MAKE) --no-print-directory r12-wrapper-proofs test-r12-wrapper-proofs)

ci-model:
	@$(call ci_step,model self-tests,python3 model/test_model.py)

ci-mutant-proofs:
	@$(call ci_step,mutant proofs,$(MAKE) --no-print-directory test-mutant-proofs mutant-proofs)

ci-flow-lane:
	@$(call ci_step,lane flow,$(MAKE) --no-print-directory place-lane)

ci-check-tests: ci-flow-lane ci-flow-top
	@$(call ci_step,targets check on broken inputs,python3 tests/checks/check_targets_test.py --lane $(LANE_RESULTS)/3_place.def --cap $(TOP_RESULTS)/3_place.def --set LANE_VIEWS=$(CI_LANE_VIEWS) --out $(CI_DIR)/checks)

ci-early-lane: ci-flow-lane
	@$(call ci_step,lane early sign-off,signoff run signoff/betio_lane.toml -j $(THREADS) --early $(LANE_RESULTS)/3_place.def --out $(CI_DIR)/early_lane)

# CI routes neither level, so the top is placed with the lane's views from placement.
CI_LANE_VIEWS := $(CURDIR)/$(LANE_PLACED_VIEWS_DIR)

ci-flow-top: ci-flow-lane
	@$(call ci_step,top flow,$(MAKE) --no-print-directory views-lane-placed && \
		$(MAKE) --no-print-directory LANE_VIEWS=$(CI_LANE_VIEWS) place-top)

ci-targets-top: ci-flow-top
	@$(call ci_step,top targets,scripts/check_targets cap --set LANE_VIEWS=$(CI_LANE_VIEWS) $(TOP_RESULTS)/3_place.def)

ci-early-top: ci-flow-top
	@$(call ci_step,top early sign-off,signoff run signoff/betio_cap.toml -j $(THREADS) -D lane_views=$(LANE_PLACED_VIEWS_DIR) --early $(TOP_RESULTS)/3_place.def --out $(CI_DIR)/early_cap)

# The scan shift, reset and AXI reset checks on broken copies, on the placed layouts that CI builds
ci-check-sim: ci-flow-lane ci-flow-top
	@$(call ci_step,simulation checks on broken inputs,$(MAKE) --no-print-directory LANE_SCAN_STAGE=3_place test-checks-sim)

ci-timing-checks:
	@$(call ci_step,timing IR and GDS checks on broken inputs,$(MAKE) --no-print-directory test-timing-checks test-signoff-steps \
		test-kit-update test-gds-merge test-power-parts)
