# Timing, IR and target checks of the routed levels

CHECKS_TIMING_DIR := build/checks_timing
TIMER ?= sta
TIMING_THREADS ?= 2

# Sign-off runs of both levels, whose netlists, parasitics, layouts and reports the checks read
LANE_SIGNOFF_DIR ?= build/signoff/betio_lane
CAP_SIGNOFF_DIR ?= build/signoff/betio_cap
signoff_spef = $(foreach corner,SS FF,--$(1)-spef $(corner)=$(2)/parasitics/$(corner).spef)

TIMING_ARGS = --timer $(TIMER) --threads $(TIMING_THREADS)
LANE_TIMING_ARGS = --lane-netlist $(LANE_SIGNOFF_DIR)/layout/final.v $(call signoff_spef,lane,$(LANE_SIGNOFF_DIR))

.PHONY: flat-timing flat-timing-placed cap-margin-lane cap-margin-top ir-total targets-lane-final targets-top-final \
	test-timing-checks test-checks-final

# Both levels flat, in both modes at SS and FF
flat-timing:
	scripts/flat_timing $(TIMING_ARGS) $(LANE_TIMING_ARGS) --top-netlist $(CAP_SIGNOFF_DIR)/layout/final.v \
		$(call signoff_spef,top,$(CAP_SIGNOFF_DIR)) --out $(CHECKS_TIMING_DIR)/flat

# Development run on the placed top, whose own wires have no parasitics yet. It always ends incomplete.
CAP_PLACED_NETLIST := $(CHECKS_TIMING_DIR)/placed/betio_cap.v

$(CAP_PLACED_NETLIST): $(TOP_RESULTS)/3_place.odb
	@mkdir -p $(@D)
	@$(call write_layout_netlist,$<,$@,)

flat-timing-placed: $(CAP_PLACED_NETLIST)
	scripts/flat_timing $(TIMING_ARGS) $(LANE_TIMING_ARGS) --top-netlist $(CAP_PLACED_NETLIST) --no-top-parasitics \
		--out $(CHECKS_TIMING_DIR)/flat_placed

# Setup at SS with 8% more capacitance on every signal wire, the lane alone and the top flat
cap-margin-lane:
	scripts/cap_margin $(TIMING_ARGS) --lane-netlist $(LANE_SIGNOFF_DIR)/layout/final.v \
		--lane-spef $(LANE_SIGNOFF_DIR)/parasitics/SS.spef --lane-def $(LANE_SIGNOFF_DIR)/layout/final.def \
		--out $(CHECKS_TIMING_DIR)/cap_margin_lane

cap-margin-top:
	scripts/cap_margin $(TIMING_ARGS) --lane-netlist $(LANE_SIGNOFF_DIR)/layout/final.v \
		--lane-spef $(LANE_SIGNOFF_DIR)/parasitics/SS.spef --lane-def $(LANE_SIGNOFF_DIR)/layout/final.def \
		--top-netlist $(CAP_SIGNOFF_DIR)/layout/final.v --top-spef $(CAP_SIGNOFF_DIR)/parasitics/SS.spef \
		--top-def $(CAP_SIGNOFF_DIR)/layout/final.def --out $(CHECKS_TIMING_DIR)/cap_margin_top

# Static IR drop of the lane and the top together
ir-total:
	scripts/ir_total $(LANE_SIGNOFF_DIR)/report.json $(CAP_SIGNOFF_DIR)/report.json

# Floorplan, pin and Vt targets on the final layouts
targets-lane-final: $(LANE_RESULTS)/6_final.def
	scripts/check_targets lane $<

targets-top-final: $(TOP_RESULTS)/6_final.def
	scripts/check_targets cap --set LANE_VIEWS=$(LANE_VIEWS) $<

# The checks' own failure tests: broken reports and parasitics, and broken copies of the final lane
test-timing-checks:
	python3 tests/checks/timing_checks_test.py --out $(CHECKS_TIMING_DIR)/tests

test-checks-final: $(LANE_RESULTS)/6_final.def
	python3 tests/checks/check_targets_test.py --lane $< --threads $(TIMING_THREADS) \
		--out $(CHECKS_TIMING_DIR)/targets_tests
