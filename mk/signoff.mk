# Release run: both levels rebuilt to GDS, signed off and checked by the project's own scripts, then the kit
# update's ECO of both levels, signed off and checked the same way, and release 2.0, built again from its RTL on
# the updated kit beside the ECO chain, with the sign-off of both levels. Releases 1.1 and 1.2, which release 2.0
# supersedes, keep a run of their own (make signoff-r12).

SIGNOFF_STEP_DIR := build/signoff_steps
SIGNOFF_JOBS ?= 6
LAYOUT_THREADS ?= 8
LANE_SIGNOFF_JOBS ?= 6
CAP_SIGNOFF_JOBS ?= 10
ECO_THREADS ?= 4
SIGNOFF_RECORD ?= --record

RELEASED_STEPS := cases-released lane-layout lane-views top-layout lane-signoff top-signoff reset-lane reset-top axi-reset \
	layout-sims targets-lane targets-top flat-timing cap-margin-lane cap-margin-top ir-total gds-merge-tests handoff-released
ECO_STEPS := kit-update eco-lane eco-lane-equiv eco-lane-signoff eco-top eco-top-signoff eco-checks eco-layout-sims \
	eco-timing handoff-updated
R11_STEPS := r11-sources r11-cases r11-eco-lane r11-equiv-lane r11-top-gds r11-lane-signoff r11-top-signoff r11-checks \
	r11-layout-sims r11-timing handoff-r11
R12_STEPS := r12-sources r12-eco-lane r12-equiv-lane r12-eco-top r12-equiv-top r12-lane-signoff r12-top-signoff \
	r12-checks r12-layout-sims r12-timing r12-power handoff-r12
# Release 2.0 keeps release 1.2's ports and pin order, so release 1.2's ECO databases are rebuilt as its reference
R20_REFERENCE_STEPS := r11-sources r11-eco-lane r12-sources r12-eco-lane r12-eco-top
R20_STEPS := $(R20_REFERENCE_STEPS) r20-sources r20-rtl-proof r20-lane-layout r20-top-layout r20-equiv-lane r20-equiv-top r20-lane-signoff \
	r20-top-signoff r20-checks r20-layout-sims r20-timing r20-power handoff-r20
SIGNOFF_STEPS := $(RELEASED_STEPS) $(ECO_STEPS) $(R20_STEPS)
SUPERSEDED_STEPS := $(RELEASED_STEPS) $(ECO_STEPS) $(R11_STEPS) $(R12_STEPS)
ALL_STEPS := $(sort $(SIGNOFF_STEPS) $(SUPERSEDED_STEPS))

.PHONY: signoff signoff-r12 signoff-steps signoff-r12-steps test-signoff-steps $(addprefix step-,$(ALL_STEPS))

# Run every step that its inputs allow, then judge them all. A step whose inputs failed counts as not run.
release_run = rm -rf $(SIGNOFF_STEP_DIR) && mkdir -p $(SIGNOFF_STEP_DIR) && \
	echo "Release run on $$(git rev-parse --short HEAD 2>/dev/null || echo 'an unversioned tree'), $$(nproc) cores" && \
	started=$$(date +%s); \
	$(MAKE) --no-print-directory --keep-going -j $(SIGNOFF_JOBS) $(1); \
	scripts/step_verdict --name $(2) --wall $$(( $$(date +%s) - started )) $(SIGNOFF_STEP_DIR) $(3)

signoff:
	@$(call release_run,signoff-steps,signoff,$(SIGNOFF_STEPS))

signoff-steps: $(addprefix step-,$(SIGNOFF_STEPS))

# Releases 1.0, the kit update, 1.1 and 1.2, as release run 03 signed them off
signoff-r12:
	@$(call release_run,signoff-r12-steps,signoff-r12,$(SUPERSEDED_STEPS))

signoff-r12-steps: $(addprefix step-,$(SUPERSEDED_STEPS))

step = scripts/run_step $(1) $(SIGNOFF_STEP_DIR) $(2)
sub_make = $(MAKE) --no-print-directory

# Layouts: the lane, its views, then the top on them
step-lane-layout:
	@$(call step,lane-layout,$(sub_make) THREADS=$(LAYOUT_THREADS) final-lane)

step-lane-views: step-lane-layout
	@$(call step,lane-views,$(sub_make) views-lane)

step-top-layout: step-lane-views
	@$(call step,top-layout,$(sub_make) THREADS=$(LAYOUT_THREADS) final-top)

# Sign-off of each level; the top's levels check reads the lane's run
step-lane-signoff: step-lane-layout step-cases-released
	@$(call step,lane-signoff,signoff run signoff/betio_lane.toml -j $(LANE_SIGNOFF_JOBS) $(SIGNOFF_RECORD) \
		--out $(LANE_SIGNOFF_DIR))

step-top-signoff: step-top-layout step-lane-signoff step-cases-released
	@$(call step,top-signoff,signoff run signoff/betio_cap.toml -j $(CAP_SIGNOFF_JOBS) $(SIGNOFF_RECORD) \
		--out $(CAP_SIGNOFF_DIR))

# The expectations that releases 1.0 to 1.2 were released with, which their bench runs read
step-cases-released:
	@$(call step,cases-released,$(sub_make) cases-released)

# Simulations of the RTL
step-reset-lane:
	@$(call step,reset-lane,$(sub_make) reset-xcheck-lane)

step-reset-top:
	@$(call step,reset-top,$(sub_make) reset-xcheck-top)

step-axi-reset: step-cases-released
	@$(call step,axi-reset,$(sub_make) axi-reset-check)

# Scan shift and four-state reset simulations of both levels' final netlists, one after another since they share
# the netlist files
step-layout-sims: step-top-layout
	@$(call step,layout-sims,$(sub_make) checks-sim-layouts)

# Targets of the final layouts
step-targets-lane: step-lane-layout
	@$(call step,targets-lane,$(sub_make) targets-lane-final)

step-targets-top: step-top-layout
	@$(call step,targets-top,$(sub_make) targets-top-final)

# Timing and IR across the levels, from the sign-off runs
step-flat-timing: step-lane-signoff step-top-signoff
	@$(call step,flat-timing,$(sub_make) flat-timing)

step-cap-margin-lane: step-lane-signoff
	@$(call step,cap-margin-lane,$(sub_make) cap-margin-lane)

step-cap-margin-top: step-lane-signoff step-top-signoff
	@$(call step,cap-margin-top,$(sub_make) cap-margin-top)

step-ir-total: step-lane-signoff step-top-signoff
	@$(call step,ir-total,$(sub_make) ir-total)

# The GDS merge and its flat comparison on broken layouts, the released top's among them
step-gds-merge-tests: step-top-layout
	@$(call step,gds-merge-tests,$(sub_make) test-gds-merge-final)

# Hand-off views of the released kit
step-handoff-released: step-top-layout
	@$(call step,handoff-released,$(sub_make) handoff-released)

# ----------------------------------------------------------------------------------------------------------------
# The kit update, closed by ECO on copies of the released databases, lane first. The lane's ECO and its sign-off
# run beside the released top's sign-off; the top's ECO sign-off waits for it, one top run at a time.

step-kit-update:
	@$(call step,kit-update,$(sub_make) kit-update)

step-eco-lane: step-lane-layout step-kit-update
	@$(call step,eco-lane,$(sub_make) THREADS=$(ECO_THREADS) eco-lane views-lane-eco)

step-eco-lane-equiv: step-eco-lane
	@$(call step,eco-lane-equiv,$(sub_make) THREADS=$(ECO_THREADS) equiv-lane-eco)

step-eco-lane-signoff: step-eco-lane step-lane-signoff step-cases-released
	@$(call step,eco-lane-signoff,signoff run signoff/betio_lane_eco.toml -j $(LANE_SIGNOFF_JOBS) $(SIGNOFF_RECORD) \
		--out $(ECO_LANE_SIGNOFF_DIR))

step-eco-top: step-top-layout step-eco-lane
	@$(call step,eco-top,$(sub_make) THREADS=$(ECO_THREADS) eco-top)

step-eco-top-signoff: step-eco-top step-eco-lane-signoff step-top-signoff step-cases-released
	@$(call step,eco-top-signoff,signoff run signoff/betio_cap_eco.toml -j $(CAP_SIGNOFF_JOBS) $(SIGNOFF_RECORD) \
		--out $(ECO_CAP_SIGNOFF_DIR))

# Macro places and banned cells with their tests on broken inputs, simulations, flat timing and IR on the
# updated layouts
step-eco-checks: step-eco-top
	@$(call step,eco-checks,$(sub_make) eco-checks test-eco-checks)

step-eco-layout-sims: step-eco-top
	@$(call step,eco-layout-sims,$(sub_make) eco-checks-sim)

step-eco-timing: step-eco-lane-signoff step-eco-top-signoff
	@$(call step,eco-timing,$(sub_make) eco-checks-timing)

step-handoff-updated: step-eco-top
	@$(call step,handoff-updated,$(sub_make) handoff-updated)

# ----------------------------------------------------------------------------------------------------------------
# Release 1.1, a functional ECO on the kit update's lane. The lane's ECO and its sign-off run beside the top's
# sign-offs, and the top's release 1.1 sign-off waits for the kit update's, one top run at a time.

step-r11-sources:
	@$(call step,r11-sources,$(sub_make) r11-sources r11-synth-lane)

step-r11-cases: step-r11-sources step-cases-released
	@$(call step,r11-cases,$(sub_make) r11-cases-released r11-cases)

step-r11-eco-lane: step-eco-lane step-r11-sources
	@$(call step,r11-eco-lane,$(sub_make) THREADS=$(ECO_THREADS) r11-eco-lane r11-views-lane)

step-r11-equiv-lane: step-r11-eco-lane
	@$(call step,r11-equiv-lane,$(sub_make) THREADS=$(ECO_THREADS) r11-equiv-lane)

step-r11-top-gds: step-r11-eco-lane step-eco-top
	@$(call step,r11-top-gds,$(sub_make) r11-top-gds)

step-r11-lane-signoff: step-r11-eco-lane step-eco-lane-signoff step-cases-released
	@$(call step,r11-lane-signoff,signoff run signoff/betio_lane_r11.toml \
		-j $(LANE_SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(R11_LANE_SIGNOFF_DIR))

step-r11-top-signoff: step-r11-top-gds step-r11-lane-signoff step-eco-top-signoff step-cases-released
	@$(call step,r11-top-signoff,signoff run signoff/betio_cap_r11.toml \
		-j $(CAP_SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(R11_CAP_SIGNOFF_DIR))

step-r11-checks: step-r11-eco-lane step-eco-top
	@$(call step,r11-checks,$(sub_make) r11-checks)

step-r11-layout-sims: step-r11-eco-lane step-eco-top
	@$(call step,r11-layout-sims,$(sub_make) r11-checks-sim)

step-r11-timing: step-r11-lane-signoff step-r11-top-signoff
	@$(call step,r11-timing,$(sub_make) r11-checks-timing)

step-handoff-r11: step-r11-top-gds
	@$(call step,handoff-r11,$(sub_make) handoff-r11)

# Release 1.2: the lane's ECO starts from release 1.1's lane, the top's from release 1.1's top on the new lane
step-r12-sources:
	@$(call step,r12-sources,$(sub_make) r12-sources r12-synth-lane r12-synth-top)

step-r12-eco-lane: step-r11-eco-lane step-r12-sources
	@$(call step,r12-eco-lane,$(sub_make) THREADS=$(ECO_THREADS) r12-eco-lane r12-views-lane)

step-r12-equiv-lane: step-r12-eco-lane
	@$(call step,r12-equiv-lane,$(sub_make) THREADS=$(ECO_THREADS) r12-equiv-lane)

step-r12-eco-top: step-r12-eco-lane step-eco-top
	@$(call step,r12-eco-top,$(sub_make) THREADS=$(ECO_THREADS) r12-eco-top)

step-r12-equiv-top: step-r12-eco-top
	@$(call step,r12-equiv-top,$(sub_make) THREADS=$(ECO_THREADS) r12-equiv-top)

step-r12-lane-signoff: step-r12-eco-lane step-r11-lane-signoff step-cases-released
	@$(call step,r12-lane-signoff,signoff run signoff/betio_lane_r12.toml \
		-j $(LANE_SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(R12_LANE_SIGNOFF_DIR))

step-r12-top-signoff: step-r12-eco-top step-r12-lane-signoff step-r11-top-signoff step-cases-released
	@$(call step,r12-top-signoff,signoff run signoff/betio_cap_r12.toml \
		-j $(CAP_SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(R12_CAP_SIGNOFF_DIR))

step-r12-checks: step-r12-eco-top
	@$(call step,r12-checks,$(sub_make) r12-checks)

step-r12-layout-sims: step-r12-eco-top
	@$(call step,r12-layout-sims,$(sub_make) r12-checks-sim)

step-r12-timing: step-r12-lane-signoff step-r12-top-signoff
	@$(call step,r12-timing,$(sub_make) r12-checks-timing)

step-r12-power: step-r11-lane-signoff step-r11-top-signoff step-r12-lane-signoff step-r12-top-signoff
	@$(call step,r12-power,$(sub_make) r12-power)

step-handoff-r12: step-r12-eco-top
	@$(call step,handoff-r12,$(sub_make) handoff-r12)

# ----------------------------------------------------------------------------------------------------------------
# Release 2.0, a new layout of both levels from its RTL under the updated kit, beside the kit update's ECOs. Its
# top sign-off waits for the kit update's, one top run at a time.

step-r20-sources: step-kit-update
	@$(call step,r20-sources,$(sub_make) r20-sources)

step-r20-rtl-proof: step-r20-sources step-r12-sources
	@$(call step,r20-rtl-proof,$(sub_make) r20-rtl-proof test-r20-rtl-proof)

step-r20-lane-layout: step-r20-sources
	@$(call step,r20-lane-layout,$(sub_make) THREADS=$(LAYOUT_THREADS) r20-lane r20-views-lane)

step-r20-top-layout: step-r20-lane-layout step-r12-eco-top
	@$(call step,r20-top-layout,$(sub_make) THREADS=$(LAYOUT_THREADS) r20-top)

step-r20-equiv-lane: step-r20-lane-layout
	@$(call step,r20-equiv-lane,$(sub_make) THREADS=$(ECO_THREADS) r20-equiv-lane)

step-r20-equiv-top: step-r20-top-layout
	@$(call step,r20-equiv-top,$(sub_make) THREADS=$(ECO_THREADS) r20-equiv-top)

step-r20-lane-signoff: step-r20-lane-layout step-r12-eco-lane
	@$(call step,r20-lane-signoff,signoff run signoff/betio_lane_r20.toml \
		-j $(LANE_SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(R20_LANE_SIGNOFF_DIR))

step-r20-top-signoff: step-r20-top-layout step-r20-lane-signoff step-eco-top-signoff
	@$(call step,r20-top-signoff,signoff run signoff/betio_cap_r20.toml \
		-j $(CAP_SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(R20_CAP_SIGNOFF_DIR))

step-r20-checks: step-r20-top-layout
	@$(call step,r20-checks,$(sub_make) r20-checks)

step-r20-layout-sims: step-r20-top-layout
	@$(call step,r20-layout-sims,$(sub_make) r20-checks-sim)

step-r20-timing: step-r20-lane-signoff step-r20-top-signoff
	@$(call step,r20-timing,$(sub_make) r20-checks-timing)

step-r20-power: step-r20-lane-signoff step-r20-top-signoff
	@$(call step,r20-power,$(sub_make) r20-power-parts)

step-handoff-r20: step-r20-top-layout
	@$(call step,handoff-r20,$(sub_make) handoff-r20)

# The step runner and verdict on passing, failing, missing and unreadable steps
test-signoff-steps:
	python3 tests/checks/step_verdict_test.py
