# Tile GDS with each cell defined once

# The flow's GDS merge reads the kit's cells and then the lane's GDS into one layout, and each cell that both hold
# gets the lane's shapes added to its own: every standard cell of the lane and the vias that both levels name stand
# twice in one definition. scripts/gds_merge writes the tile's GDS again with one copy of each, once it has seen
# that the copies are equal to each other and to the kit's cell, and that the flattened layout is unchanged.
GDS_MERGE_KIT := $(foreach vt,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_MERGE_STAMP := $(call content_stamp,gds_merge,scripts/gds_merge scripts/gds_compare,$(GDS_MERGE_KIT))

# $(call gds_merge,FLOW_GDS,LANE_GDS,OUTPUT,REPORT)
gds_merge = scripts/gds_merge $(1) --lane $(2) --kit $(GDS_MERGE_KIT) --out $(3) --report $(4) -j $(THREADS)

# A rule that writes OUTPUT from the GDS that the flow merged with the lane's, and its counts to REPORT:
# $(eval $(call gds_merge_rule,FLOW_GDS,LANE_GDS,OUTPUT,REPORT))
define gds_merge_rule
$(4): $(1) $(2) $(GDS_MERGE_STAMP)
	@mkdir -p $$(@D)
	@echo "GDS merge of $(3)"
	@$$(call gds_merge,$(1),$(2),$(3),$$@)
endef

.PHONY: gds-merge-top gds-merge-eco-top test-gds-merge test-gds-merge-final

# The released top on the lane's routed GDS; final-top runs it after the flow
LANE_GDS ?= $(LANE_RESULTS)/6_final.gds
TOP_GDS_MERGE_REPORT := $(TOP_REPORTS)/6_gds_merge.txt
$(eval $(call gds_merge_rule,$(TOP_RESULTS)/6_1_merged.gds,$(LANE_GDS),$(TOP_RESULTS)/6_final.gds,$(TOP_GDS_MERGE_REPORT)))

gds-merge-top: $(TOP_GDS_MERGE_REPORT)
	@cat $<

# The kit update's top on the updated lane's GDS; eco-top runs it after the ECO's final stage
ECO_CAP_GDS_MERGE_REPORT := $(ECO_CAP_DIR)/reports/gds_merge.txt
$(eval $(call gds_merge_rule,$(ECO_CAP_RESULTS)/6_1_merged.gds,$(ECO_LANE_DIR)/6_final.gds,$(ECO_CAP_DIR)/6_final.gds,$(ECO_CAP_GDS_MERGE_REPORT)))

gds-merge-eco-top: $(ECO_CAP_GDS_MERGE_REPORT)
	@cat $<

# The merge and the flat comparison on small broken layouts, and on the released top once it is merged
GDS_MERGE_TEST_DIR ?= build/gds_merge/tests

test-gds-merge:
	python3 tests/checks/gds_merge_test.py --out $(GDS_MERGE_TEST_DIR)/small

test-gds-merge-final: $(TOP_GDS_MERGE_REPORT)
	python3 tests/checks/gds_merge_test.py --out $(GDS_MERGE_TEST_DIR)/final --tile $(TOP_RESULTS)/6_1_merged.gds \
		--lane $(LANE_GDS) --merged $(TOP_RESULTS)/6_final.gds
