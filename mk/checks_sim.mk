# Scan shift and reset simulations

CHECKS_SIM_DIR := build/checks_sim
CHECKS_NETLIST_DIR := $(CHECKS_SIM_DIR)/netlists

# Layout stage of each level's scan netlist. The top runs on its placed database until it is routed:
# make scan-flush-top CAP_SCAN_STAGE=3_place
LANE_SCAN_STAGE ?= 6_final
CAP_SCAN_STAGE ?= 6_final

# The layout's netlist with the scan ports that stitching connected: $(call scan_netlist,DATABASE,NETLIST)
scan_netlist = test -f $(1) || { echo "No layout database $(1)"; exit 1; }; \
	mkdir -p $(dir $(2)); $(call write_layout_netlist,$(1),$(2),)

LANE_SCAN_NETLIST = $(CHECKS_NETLIST_DIR)/betio_lane_$(LANE_SCAN_STAGE).v
CAP_SCAN_NETLIST = $(CHECKS_NETLIST_DIR)/betio_cap_$(CAP_SCAN_STAGE).v

.PHONY: checks-sim checks-sim-layouts scan-flush-lane scan-flush-top reset-xcheck-lane reset-xcheck-top \
	reset-xcheck-lane-netlist reset-xcheck-top-netlist axi-reset-check test-checks-sim

checks-sim: checks-sim-layouts reset-xcheck-lane reset-xcheck-top axi-reset-check

# The checks on the layouts' netlists, which the kit update also runs on its own results. They run one after
# another, since each writes the netlists that the others read.
.NOTPARALLEL: checks-sim-layouts
checks-sim-layouts: scan-flush-lane scan-flush-top reset-xcheck-lane-netlist reset-xcheck-top-netlist

scan-flush-lane:
	@$(call scan_netlist,$(LANE_RESULTS)/$(LANE_SCAN_STAGE).odb,$(LANE_SCAN_NETLIST))
	scripts/scan_flush lane --netlist $(LANE_SCAN_NETLIST) --chains $(LANE_RESULTS)/scan_chains.txt \
		--out $(CHECKS_SIM_DIR)/scan_lane

# The lane's netlist stands for every lane instance of the top
scan-flush-top:
	@$(call scan_netlist,$(LANE_RESULTS)/$(LANE_SCAN_STAGE).odb,$(LANE_SCAN_NETLIST))
	@$(call scan_netlist,$(TOP_RESULTS)/$(CAP_SCAN_STAGE).odb,$(CAP_SCAN_NETLIST))
	scripts/scan_flush cap --netlist $(CAP_SCAN_NETLIST) --chains $(TOP_RESULTS)/scan_chains.txt \
		--lane-netlist $(LANE_SCAN_NETLIST) --lane-chains $(LANE_RESULTS)/scan_chains.txt \
		--out $(CHECKS_SIM_DIR)/scan_cap

reset-xcheck-lane:
	scripts/reset_xcheck lane --out $(CHECKS_SIM_DIR)/reset_lane

reset-xcheck-top:
	scripts/reset_xcheck cap --out $(CHECKS_SIM_DIR)/reset_cap

# The same reset and traffic on the layouts' netlists, from the same databases as the scan shift simulation
reset-xcheck-lane-netlist:
	@$(call scan_netlist,$(LANE_RESULTS)/$(LANE_SCAN_STAGE).odb,$(LANE_SCAN_NETLIST))
	scripts/reset_xcheck lane --netlist $(LANE_SCAN_NETLIST) --out $(CHECKS_SIM_DIR)/reset_lane_netlist

reset-xcheck-top-netlist:
	@$(call scan_netlist,$(LANE_RESULTS)/$(LANE_SCAN_STAGE).odb,$(LANE_SCAN_NETLIST))
	@$(call scan_netlist,$(TOP_RESULTS)/$(CAP_SCAN_STAGE).odb,$(CAP_SCAN_NETLIST))
	scripts/reset_xcheck cap --netlist $(CAP_SCAN_NETLIST) --lane-netlist $(LANE_SCAN_NETLIST) \
		--out $(CHECKS_SIM_DIR)/reset_cap_netlist

# The top bench's core_reset_axi run with a checker bound to the core reset, which the bench itself cannot see
axi-reset-check: $(CASES_RELEASED_DONE)
	scripts/axi_reset_check --out $(CHECKS_SIM_DIR)/axi_reset

# Both checks on broken copies: chains cut or crossed in netlists, a reset removed from the RTL or cut in the lane's
# netlist. The top's cases run on the placed top, which CI builds.
test-checks-sim: $(CASES_RELEASED_DONE)
	@$(call scan_netlist,$(LANE_RESULTS)/$(LANE_SCAN_STAGE).odb,$(LANE_SCAN_NETLIST))
	@$(call scan_netlist,$(TOP_RESULTS)/3_place.odb,$(CHECKS_NETLIST_DIR)/betio_cap_3_place.v)
	python3 tests/checks/scan_flush_test.py --lane-netlist $(LANE_SCAN_NETLIST) \
		--lane-chains $(LANE_RESULTS)/scan_chains.txt --cap-netlist $(CHECKS_NETLIST_DIR)/betio_cap_3_place.v \
		--cap-chains $(TOP_RESULTS)/scan_chains.txt --out $(CHECKS_SIM_DIR)/scan_tests
	python3 tests/checks/reset_xcheck_test.py --lane-netlist $(LANE_SCAN_NETLIST) \
		--cap-netlist $(CHECKS_NETLIST_DIR)/betio_cap_3_place.v --out $(CHECKS_SIM_DIR)/reset_tests
	python3 tests/checks/axi_reset_check_test.py --out $(CHECKS_SIM_DIR)/axi_reset_tests
