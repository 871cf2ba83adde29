# Hand-off views of both levels, for the released kit, the kit update and releases 1.1, 1.2 and 2.0

$(if $(TOP_RESULTS),,$(error mk/handoff.mk needs the top's layout variables: include it after flow/betio_cap/betio_cap.mk))

HANDOFF_DIR := build/handoff
HANDOFF_KITS := released updated r11 r12 r20
HANDOFF_LEVELS := betio_lane betio_cap
HANDOFF_CORNERS := SS TT FF

# Routed layouts and extraction rules of the released kit
HANDOFF_released_RULES := $(ASAP7_DIR)/rcx_patterns.rules
HANDOFF_released_betio_lane_ODB := $(LANE_RESULTS)/6_final.odb
HANDOFF_released_betio_lane_DEF := $(LANE_RESULTS)/6_final.def
HANDOFF_released_betio_lane_GDS := $(LANE_RESULTS)/6_final.gds
HANDOFF_released_betio_cap_ODB := $(TOP_RESULTS)/6_final.odb
HANDOFF_released_betio_cap_DEF := $(TOP_RESULTS)/6_final.def
HANDOFF_released_betio_cap_GDS := $(TOP_RESULTS)/6_final.gds

# The kit update's layouts come from its ECO, and its extraction rules from the kit update itself
HANDOFF_updated_RULES ?= build/kit_update/rcx_patterns.rules
HANDOFF_updated_betio_lane_ODB ?= build/eco/betio_lane/6_final.odb
HANDOFF_updated_betio_lane_DEF ?= build/eco/betio_lane/6_final.def
HANDOFF_updated_betio_lane_GDS ?= build/eco/betio_lane/6_final.gds
HANDOFF_updated_betio_cap_ODB ?= build/eco/betio_cap/6_final.odb
HANDOFF_updated_betio_cap_DEF ?= build/eco/betio_cap/6_final.def
HANDOFF_updated_betio_cap_GDS ?= build/eco/betio_cap/6_final.gds

# Release 1.1 keeps the kit update's rules and top, with the lane of its ECO and the tile GDS on that lane
HANDOFF_r11_RULES ?= build/kit_update/rcx_patterns.rules
HANDOFF_r11_betio_lane_ODB ?= build/r11/betio_lane/6_final.odb
HANDOFF_r11_betio_lane_DEF ?= build/r11/betio_lane/6_final.def
HANDOFF_r11_betio_lane_GDS ?= build/r11/betio_lane/6_final.gds
HANDOFF_r11_betio_cap_ODB ?= build/eco/betio_cap/6_final.odb
HANDOFF_r11_betio_cap_DEF ?= build/eco/betio_cap/6_final.def
HANDOFF_r11_betio_cap_GDS ?= build/r11/betio_cap/6_final.gds

# Release 1.2 keeps the kit update's rules, with both levels from its ECOs
HANDOFF_r12_RULES ?= build/kit_update/rcx_patterns.rules
HANDOFF_r12_betio_lane_ODB ?= build/r12/betio_lane/6_final.odb
HANDOFF_r12_betio_lane_DEF ?= build/r12/betio_lane/6_final.def
HANDOFF_r12_betio_lane_GDS ?= build/r12/betio_lane/6_final.gds
HANDOFF_r12_betio_cap_ODB ?= build/r12/betio_cap/6_final.odb
HANDOFF_r12_betio_cap_DEF ?= build/r12/betio_cap/6_final.def
HANDOFF_r12_betio_cap_GDS ?= build/r12/betio_cap/6_final.gds

# Release 2.0 is a layout of its own under the kit update's rules
HANDOFF_r20_RULES ?= build/kit_update/rcx_patterns.rules
HANDOFF_r20_betio_lane_ODB ?= build/r20/flow/betio_lane/results/asap7/betio_lane/base/6_final.odb
HANDOFF_r20_betio_lane_DEF ?= build/r20/flow/betio_lane/results/asap7/betio_lane/base/6_final.def
HANDOFF_r20_betio_lane_GDS ?= build/r20/flow/betio_lane/results/asap7/betio_lane/base/6_final.gds
HANDOFF_r20_betio_cap_ODB ?= build/r20/flow/betio_cap/results/asap7/betio_cap/base/6_final.odb
HANDOFF_r20_betio_cap_DEF ?= build/r20/flow/betio_cap/results/asap7/betio_cap/base/6_final.def
HANDOFF_r20_betio_cap_GDS ?= build/r20/flow/betio_cap/results/asap7/betio_cap/base/6_final.gds

# The tile's GDS is merged again with the lane's GDS of its kit, so that each cell stands once in it however the
# layout's GDS was made, and the lane's is copied: $(call handoff_gds,GDS,LANE_GDS,OUTPUT,REPORT)
HANDOFF_released_betio_cap_GDS_LANE := $(HANDOFF_released_betio_lane_GDS)
HANDOFF_updated_betio_cap_GDS_LANE ?= $(HANDOFF_updated_betio_lane_GDS)
HANDOFF_r11_betio_cap_GDS_LANE ?= $(HANDOFF_r11_betio_lane_GDS)
HANDOFF_r12_betio_cap_GDS_LANE ?= $(HANDOFF_r12_betio_lane_GDS)
HANDOFF_r20_betio_cap_GDS_LANE ?= $(HANDOFF_r20_betio_lane_GDS)
handoff_gds = $(if $(2),$(call gds_merge,$(1),$(2),$(3),$(4)),cp $(1) $(3))

# Constraint files of each mode, as the sign-off configurations list them (LEVEL:MODE=FILE,FILE)
HANDOFF_MODE_FILES := $(shell python3 -c 'import sys, tomllib; \
	print(" ".join("%s:%s=%s" % (path.split("/")[-1][:-5], mode["name"], ",".join(mode["sdc"])) \
	for path in sys.argv[1:] for mode in tomllib.load(open(path, "rb"))["mode"]))' \
	signoff/betio_lane.toml signoff/betio_cap.toml)
handoff_comma := ,
handoff_modes = $(foreach entry,$(filter $(1):%,$(HANDOFF_MODE_FILES)),$(firstword $(subst =, ,$(patsubst $(1):%,%,$(entry)))))
handoff_mode_files = $(subst $(handoff_comma), ,$(patsubst $(1):$(2)=%,%,$(filter $(1):$(2)=%,$(HANDOFF_MODE_FILES))))
handoff_level_files = $(sort $(foreach mode,$(call handoff_modes,$(1)),$(call handoff_mode_files,$(1),$(mode))))

# Timing views are written from the main constraints without their input drivers, as the lane's views are
HANDOFF_betio_lane_SDC := $(LANE_SDC)
HANDOFF_betio_cap_SDC := $(CAP_SDC)
HANDOFF_betio_lane_VIEWS := flow/betio_lane/views.tcl
HANDOFF_betio_cap_VIEWS := flow/betio_cap/views.tcl

# Liberty of one corner: the cells, the level's SRAMs (typical only), and at the top the lane's own view of
# that corner and kit: $(call handoff_liberty,KIT,LEVEL,CORNER)
HANDOFF_betio_lane_MACROS = $(foreach macro,$(LANE_MACROS),$(ASAP7_LIB_DIR)/$(macro).lib)
HANDOFF_betio_cap_MACROS = $(foreach macro,$(CAP_MACROS),$(ASAP7_LIB_DIR)/$(macro).lib)
handoff_lane_view = $(if $(filter betio_cap,$(2)),$(HANDOFF_DIR)/$(1)/betio_lane/betio_lane_$(3).lib)
handoff_liberty = $(subst _SS_,_$(3)_,$(ASAP7_SLOW_CELLS)) $(HANDOFF_$(2)_MACROS) $(call handoff_lane_view,$(1),$(2),$(3))

# Every file of one level and kit: $(call handoff_files,KIT,LEVEL)
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(2)/$(2),.gds .v .lef .pins \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
	$(foreach mode,$(call handoff_modes,$(2)),_$(mode).sdc))

# Rules of one level and kit: $(call handoff_rules,KIT,LEVEL,FOLDER,WORK_FOLDER)
define handoff_rules
.PHONY: handoff-$(1)-$(2)
handoff-$(1)-$(2): $(call handoff_files,$(1),$(2))

$(3)/$(2).gds: $(HANDOFF_$(1)_$(2)_GDS) $(HANDOFF_$(1)_$(2)_GDS_LANE) $(if $(HANDOFF_$(1)_$(2)_GDS_LANE),$(GDS_MERGE_STAMP))
	@mkdir -p $(4)
	$$(call handoff_gds,$$<,$(HANDOFF_$(1)_$(2)_GDS_LANE),$$@,$(4)/$(2)_gds_merge.txt)

$(3)/$(2).v: $(HANDOFF_$(1)_$(2)_ODB)
	@mkdir -p $(4)
	@$$(call write_layout_netlist,$$<,$(4)/$(2).v,)
	@cp $(4)/$(2).v $$@
	@grep -h "^Netlist" $(4)/$(2).v.log

$(3)/$(2).pins: $(HANDOFF_$(1)_$(2)_DEF) scripts/pin_order
	@mkdir -p $(3)
	@scripts/pin_order $$< -o $$@

$(foreach corner,$(HANDOFF_CORNERS),$(3)/$(2)_$(corner).spef) &: $(HANDOFF_$(1)_$(2)_ODB) $(HANDOFF_$(1)_RULES) scripts/handoff_spef.tcl
	@mkdir -p $(4)
	@echo "Parasitics of $(2), $(1) kit"
	@SPEF_DB=$(HANDOFF_$(1)_$(2)_ODB) SPEF_RULES=$(HANDOFF_$(1)_RULES) \
	SPEF_FILES='$(foreach corner,$(HANDOFF_CORNERS),$(3)/$(2)_$(corner).spef)' \
	$$(call run_layout,scripts/handoff_spef.tcl,$(4)/$(2)_spef.log)
	@awk '/^\*D_NET/ { nets++; total += $$$$3 } END { printf "Parasitics of $(2), $(1) kit: %d nets, %.3f pF\n", nets, total }' \
		$(3)/$(2)_SS.spef

$(4)/$(2)_views.sdc: $(HANDOFF_$(2)_SDC)
	@mkdir -p $(4)
	sed '/^[[:space:]]*set_driving_cell/d' $$< > $$@
	@! grep -q set_driving_cell $$@

$(foreach corner,$(HANDOFF_CORNERS),$(3)/$(2)_$(corner).lib): $(3)/$(2)_%.lib: $(HANDOFF_$(1)_$(2)_ODB) $(3)/$(2)_%.spef \
		$(4)/$(2)_views.sdc $(HANDOFF_$(2)_VIEWS) $(call handoff_lane_view,$(1),$(2),%)
	@echo "Timing view of $(2) at $$*, $(1) kit"
	@VIEW_DB=$(HANDOFF_$(1)_$(2)_ODB) VIEW_SPEF=$(3)/$(2)_$$*.spef VIEW_SDC=$(4)/$(2)_views.sdc VIEW_LIB=$$@ \
	PLATFORM_DIR=$(ASAP7_DIR) VIEW_LIBERTY='$$(call handoff_liberty,$(1),$(2),$$*)' \
	$$(call run_layout,$(HANDOFF_$(2)_VIEWS),$(4)/$(2)_$$*.log)

$(3)/$(2).lef: $(HANDOFF_$(1)_$(2)_ODB) $(4)/$(2)_views.sdc $(HANDOFF_$(2)_VIEWS) $(call handoff_lane_view,$(1),$(2),SS)
	@echo "Abstract of $(2), $(1) kit"
	@VIEW_DB=$(HANDOFF_$(1)_$(2)_ODB) VIEW_SDC=$(4)/$(2)_views.sdc VIEW_LEF=$$@ PLATFORM_DIR=$(ASAP7_DIR) \
	VIEW_LIBERTY='$(call handoff_liberty,$(1),$(2),SS)' $$(call run_layout,$(HANDOFF_$(2)_VIEWS),$(4)/$(2)_lef.log)

# Each mode's constraints are written as the timer holds them, then read back alone, and must give the same
# worst slack at every corner and the same slack at every port.
$(foreach mode,$(call handoff_modes,$(2)),$(3)/$(2)_$(mode).sdc): $(3)/$(2)_%.sdc: $(HANDOFF_$(1)_$(2)_ODB) \
		$(foreach corner,$(HANDOFF_CORNERS),$(3)/$(2)_$(corner).spef $(call handoff_lane_view,$(1),$(2),$(corner))) \
		$(call handoff_level_files,$(2)) scripts/handoff_sdc.tcl
	@echo "Constraints of $(2), mode $$*, $(1) kit"
	@$$(call handoff_sdc_session,$(1),$(2),$(3),$$(call handoff_mode_files,$(2),$$*),$(4)/$(2)_$$*.sdc,$(4)/$(2)_$$*_sdc.log)
	@$$(call handoff_sdc_session,$(1),$(2),$(3),$(4)/$(2)_$$*.sdc,,$(4)/$(2)_$$*_sdc_check.log)
	@grep -E "^(worst|port) slack" $(4)/$(2)_$$*_sdc.log > $(4)/$(2)_$$*_sdc.slack || true
	@grep -E "^(worst|port) slack" $(4)/$(2)_$$*_sdc_check.log > $(4)/$(2)_$$*_sdc_check.slack || true
	@grep -q "^worst slack" $(4)/$(2)_$$*_sdc.slack || { echo "No slack from the constraints of mode $$*"; exit 1; }
	@cmp -s $(4)/$(2)_$$*_sdc.slack $(4)/$(2)_$$*_sdc_check.slack || { echo "The written constraints of mode $$* time \
		differently:"; diff $(4)/$(2)_$$*_sdc.slack $(4)/$(2)_$$*_sdc_check.slack | head -20; exit 1; }
	@grep "^worst slack" $(4)/$(2)_$$*_sdc.slack | sed "s/^/Mode $$* of $(2), $(1) kit: /"
	@echo "Mode $$* of $(2), $(1) kit: $$$$(grep -c '^port slack' $(4)/$(2)_$$*_sdc.slack) ports time the same"
	@cp $(4)/$(2)_$$*.sdc $$@
endef

# One timing session on a mode's constraints, which writes them when OUTPUT is given:
# $(call handoff_sdc_session,KIT,LEVEL,FOLDER,SDC_FILES,OUTPUT,LOG)
handoff_sdc_session = SDC_DB=$(HANDOFF_$(1)_$(2)_ODB) SDC_CORNERS='$(HANDOFF_CORNERS)' SDC_MODE=$* \
	$(foreach corner,$(HANDOFF_CORNERS),SDC_SPEF_$(corner)=$(3)/$(2)_$(corner).spef \
	SDC_LIBERTY_$(corner)='$(call handoff_liberty,$(1),$(2),$(corner))') \
	SDC_FILES='$(4)' $(if $(5),SDC_OUT=$(5)) $(call run_layout,scripts/handoff_sdc.tcl,$(6))

$(foreach kit,$(HANDOFF_KITS),$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(kit),$(level),$(HANDOFF_DIR)/$(kit)/$(level),$(HANDOFF_DIR)/$(kit)/$(level)/work))))

# Figures of each kit's timing views and constraints
handoff_summary = for level in $(HANDOFF_LEVELS); do for corner in $(HANDOFF_CORNERS); do \
	grep -h -E "^(view |mean clock|port paths)" $(HANDOFF_DIR)/$(1)/$$level/work/$${level}_$$corner.log \
	| sed "s/^/$$level $$corner: /"; done; done

.PHONY: handoff handoff-released handoff-updated handoff-r11 handoff-r12 handoff-r20 test-pin-order

handoff: handoff-released handoff-updated handoff-r11 handoff-r12 handoff-r20

handoff-released: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,released,$(level)))
	@$(call handoff_summary,released)
	@echo "Hand-off views of the released kit in $(HANDOFF_DIR)/released"

handoff-updated: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,updated,$(level)))
	@$(call handoff_summary,updated)
	@echo "Hand-off views of the kit update in $(HANDOFF_DIR)/updated"

handoff-r11: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,r11,$(level)))
	@$(call handoff_summary,r11)
	@echo "Hand-off views of release 1.1 in $(HANDOFF_DIR)/r11"

handoff-r12: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,r12,$(level)))
	@$(call handoff_summary,r12)
	@echo "Hand-off views of release 1.2 in $(HANDOFF_DIR)/r12"

handoff-r20: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,r20,$(level)))
	@$(call handoff_summary,r20)
	@echo "Hand-off views of release 2.0 in $(HANDOFF_DIR)/r20"

# The pin order writer on good and broken DEF files, with the placed lane's DEF as the real one
test-pin-order: $(LANE_RESULTS)/3_place.def
	python3 tests/checks/pin_order_test.py --def $< --out $(HANDOFF_DIR)/tests
