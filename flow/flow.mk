# Physical flow to placement

FLOW_DIR ?= flow
TOOLS_DIR ?= tools
SETTINGS_DIR := $(FLOW_DIR)/settings
BUILD_DIR ?= build
RTL_DIR ?= rtl
SDC_HELPER_DIR ?= /opt/signoff
LEVELS := lnk_lane lnk_top

.DELETE_ON_ERROR:
.PHONY: FORCE

# The top's macro views are chosen once every makefile is read
.SECONDEXPANSION:

# Query a setting of a level
setting = $(shell tclsh $(SETTINGS_DIR)/query.tcl $(1) $(2))

# Hash of one stage's section of a level's settings
settings_section = $(firstword $(shell sed -n '/^\# $(2)$$/,/^\# /p' $(SETTINGS_DIR)/$(1).tcl | sha256sum))

# Constraints of the functional mode, with a scratch file until the level's own exists
sdc_of = $(firstword $(wildcard constraints/$(1).func.sdc) $(BUILD_DIR)/scratch/$(1).func.sdc)

RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
RTL_PACKAGES = $(sort $(wildcard $(RTL_DIR)/*_pkg.sv))

# Views of the hardened lane and of the SRAM, read by the top
# The top reads the routed lane's views where the stages after placement are present, else the
# placed lane's abstract; make LANE_VIEW_STAGE=placed starts the top before the lane is routed.
LANE_ABSTRACT := $(BUILD_DIR)/lnk_lane/abstract/placed/lnk_lane.lef $(BUILD_DIR)/lnk_lane/abstract/placed/lnk_lane.lib
LANE_ROUTED_VIEWS := $(BUILD_DIR)/lnk_lane/abstract/lnk_lane.lef $(BUILD_DIR)/lnk_lane/abstract/lnk_lane_ss.lib
LANE_VIEW_STAGE ?= $(if $(filter %$(FLOW_DIR)/backend.mk,$(MAKEFILE_LIST)),routed,placed)
LANE_TOP_VIEWS = $(if $(filter routed,$(LANE_VIEW_STAGE)),$(LANE_ROUTED_VIEWS),$(LANE_ABSTRACT))
SRAM_LEF := $(call setting,lnk_top,sram_lef)
SRAM_LIB := $(call setting,lnk_top,sram_lib)
MACRO_LEFS_lnk_top = $(firstword $(LANE_TOP_VIEWS)) $(SRAM_LEF)
MACRO_LIBS_lnk_top = $(lastword $(LANE_TOP_VIEWS)) $(SRAM_LIB)
PIN_INPUTS_lnk_top := $(BUILD_DIR)/lnk_lane/pins.json

# The floorplan check reads the lane after global placement, as CI does, and the top once it is
# legal, because its keep-outs hold only for legal cells
CHECK_STAGE_lnk_lane := 3_4_place_resize
CHECK_STAGE_lnk_top := 3_5_place_detail

# Write a stamp of the inputs, touched only when their content or the words change
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$(1)) > $@.new
	@echo '$(2)' >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "flow: $(@F) changed"; fi
endef

# Environment of a level's stages
stage_env = FLOW_SETTINGS=$(SETTINGS_DIR) FLOW_LEVEL=$(1) FLOW_DIR=$(FLOW_DIR) \
  FLOW_RESULTS=$(BUILD_DIR)/$(1) FLOW_REPORTS=$(BUILD_DIR)/$(1)/reports \
  FLOW_SDC=$(call sdc_of,$(1)) FLOW_SDC_DIR=$(SDC_HELPER_DIR) RTL_DIR=$(RTL_DIR) FLOW_THREADS=$(FLOW_THREADS) \
  FLOW_NETLIST=$(BUILD_DIR)/$(1)/1_synth.v FLOW_MACRO_LEFS='$(MACRO_LEFS_$(1))' FLOW_MACRO_LIBS='$(MACRO_LIBS_$(1))' \
  FLOW_REPAIR_HOOK='$(REPAIR_HOOK_$(1))'

# Run one stage script in the router, with its log
# $(1) level, $(2) stage, $(3) script, $(4) input database
define run_stage
	@echo "flow: $(1) $(2)"
	@mkdir -p $(BUILD_DIR)/$(1)/logs $(BUILD_DIR)/$(1)/reports
	@$(call stage_env,$(1)) FLOW_INPUT_DB=$(4) $(PNR_RUN) $(3) > $(BUILD_DIR)/$(1)/logs/$(2).log 2>&1 \
	  || (tail -20 $(BUILD_DIR)/$(1)/logs/$(2).log; echo "flow: $(1) $(2) failed"; exit 1)
endef

# Synthesis and floorplan of one level
define level_start
$(1)_COMMON = $(SETTINGS_DIR)/kit.tcl $(SETTINGS_DIR)/$(1).tcl $(FLOW_DIR)/open.tcl $(FLOW_DIR)/repair_procs.tcl $$(call sdc_of,$(1)) $$(REPAIR_HOOK_$(1))

$(BUILD_DIR)/$(1)/1_synth.stamp: $$(RTL_FILES) $(SETTINGS_DIR)/kit.tcl $$(call sdc_of,$(1)) $(TOOLS_DIR)/synth.tcl \
    $$$$(MACRO_LIBS_$(1)) FORCE
	$$(call stamp,$$^,$$(TOOL_VERSIONS) $$(call settings_section,$(1),Synthesis))
$(BUILD_DIR)/$(1)/1_synth.v $(BUILD_DIR)/$(1)/wrappers.tcl &: $(BUILD_DIR)/$(1)/1_synth.stamp
	@echo "flow: $(1) 1_synth"
	@mkdir -p $$(@D)/logs
	@$$(call stage_env,$(1)) $$(SYNTH_RUN) > $$(@D)/logs/1_synth.log 2>&1 \
	  || (tail -20 $$(@D)/logs/1_synth.log; echo "flow: $(1) 1_synth failed"; exit 1)
	@grep -h "FLOW-040" $$(@D)/logs/1_synth.log || true

$(BUILD_DIR)/$(1)/2_floorplan.stamp: $(BUILD_DIR)/$(1)/1_synth.v $(BUILD_DIR)/$(1)/wrappers.tcl $$($(1)_COMMON) $(FLOW_DIR)/floorplan.py \
    $(FLOW_DIR)/pins.py $(FLOW_DIR)/design_data.py $(FLOW_DIR)/floorplan.tcl $$(wildcard $(FLOW_DIR)/$(1)/*.tcl) \
    $$$$(MACRO_LEFS_$(1)) $$(PIN_INPUTS_$(1)) FORCE
	$$(call stamp,$$^,$$(TOOL_VERSIONS))
$(BUILD_DIR)/$(1)/2_floorplan.odb: $(BUILD_DIR)/$(1)/2_floorplan.stamp
	@mkdir -p $$(@D)/logs
	@python3 $(FLOW_DIR)/floorplan.py --level $(1) --netlist $$(@D)/1_synth.v \
	  $$(addprefix --macro-lef ,$$(MACRO_LEFS_$(1))) --tcl $$(@D)/floorplan_data.tcl --json $$(@D)/floorplan.json
	@python3 $(FLOW_DIR)/pins.py --level $(1) --netlist $$(@D)/1_synth.v --floorplan $$(@D)/floorplan.json \
	  $$(addprefix --lane-pins ,$$(PIN_INPUTS_$(1))) --tcl $$(@D)/pins.tcl --json $$(@D)/pins.json
	$$(call run_stage,$(1),2_floorplan,$(FLOW_DIR)/floorplan.tcl,)
endef

# Spare grid of one level
define spare_grid
$(BUILD_DIR)/$(1)/spares_data.tcl $(BUILD_DIR)/$(1)/spares.json &: $(BUILD_DIR)/$(1)/2_floorplan.odb $(FLOW_DIR)/spare_grid.py \
    $(SETTINGS_DIR)/kit.tcl $(SETTINGS_DIR)/$(1).tcl
	@python3 $(FLOW_DIR)/spare_grid.py --level $(1) --floorplan $(BUILD_DIR)/$(1)/floorplan.json \
	  --tcl $(BUILD_DIR)/$(1)/spares_data.tcl --json $(BUILD_DIR)/$(1)/spares.json
$(BUILD_DIR)/$(1)/3_1_spares.stamp: $(BUILD_DIR)/$(1)/spares_data.tcl
endef

# One router stage on the database of another
# $(1) level, $(2) stage, $(3) script, $(4) input stage, $(5) outputs in place of the database
define router_stage
$(BUILD_DIR)/$(1)/$(2).stamp: $(BUILD_DIR)/$(1)/$(4).odb $(BUILD_DIR)/$(1)/wrappers.tcl $$($(1)_COMMON) $(3) FORCE
	$$(call stamp,$$^,$$(TOOL_VERSIONS))
$(or $(5),$(BUILD_DIR)/$(1)/$(2).odb) &: $(BUILD_DIR)/$(1)/$(2).stamp
	$$(call run_stage,$(1),$(2),$(3),$(BUILD_DIR)/$(1)/$(4).odb)
endef

# Checks, picture and equivalence of one level
define level_end
$(BUILD_DIR)/$(1)/place.png: $(BUILD_DIR)/$(1)/3_5_place_detail.odb $(FLOW_DIR)/picture.tcl $(SETTINGS_DIR)/$(1).tcl
	@echo "flow: $(1) picture"
	@FLOW_SETTINGS=$(SETTINGS_DIR) FLOW_LEVEL=$(1) FLOW_MACRO_LEFS='$$(MACRO_LEFS_$(1))' \
	  FLOW_DEF=$(BUILD_DIR)/$(1)/3_5_place_detail.def \
	  FLOW_IMAGE=$$@ $$(IMAGE_RUN) $(FLOW_DIR)/picture.tcl > $(BUILD_DIR)/$(1)/logs/picture.log 2>&1

.PHONY: synth-$(1) floorplan-$(1) place-$(1) place-check-$(1) floorplan-check-$(1) equiv-$(1)
synth-$(1): $(BUILD_DIR)/$(1)/1_synth.v
floorplan-$(1): $(BUILD_DIR)/$(1)/2_floorplan.odb
place-$(1): $(BUILD_DIR)/$(1)/reports/place_figures.txt $(BUILD_DIR)/$(1)/place.png
	@cat $(BUILD_DIR)/$(1)/reports/place_figures.txt

place-check-$(1): $(BUILD_DIR)/$(1)/3_4_place_resize.odb
	$$(call run_stage,$(1),place_check,$(FLOW_DIR)/place_check.tcl,$(BUILD_DIR)/$(1)/3_4_place_resize.odb)
	@tail -1 $(BUILD_DIR)/$(1)/logs/place_check.log

floorplan-check-$(1): $(BUILD_DIR)/$(1)/$(CHECK_STAGE_$(1)).odb
	@python3 $(FLOW_DIR)/check_floorplan.py --level $(1) --def $(BUILD_DIR)/$(1)/$(CHECK_STAGE_$(1)).def \
	  --floorplan $(BUILD_DIR)/$(1)/floorplan.json --pins $(BUILD_DIR)/$(1)/pins.json \
	  $$(addprefix --macro-lef ,$$(MACRO_LEFS_$(1)))

equiv-$(1): $(BUILD_DIR)/$(1)/3_4_place_resize.odb
	@echo "flow: $(1) equivalence"
	$$(call run_equiv,$(1),$(BUILD_DIR)/$(1)/3_4_place_resize.noscan.v,$(BUILD_DIR)/$(1)/stages,$(BUILD_DIR)/$(1)/equiv,$$(call setting,$(1),top_module),$$(RTL_PACKAGES) $(RTL_DIR)/$$(call setting,$(1),top_module).sv,$$(call setting,$(1),slow_libs) $$(MACRO_LIBS_$(1)),$$(call setting,$(1),clock_ports),$$(call setting,$(1),blackbox_modules))
endef

$(foreach level,$(LEVELS),$(eval $(call level_start,$(level))))

# Spare grid of each level, from its floorplan
$(foreach level,$(LEVELS),$(eval $(call spare_grid,$(level))))

# Scan swap, spare clusters, first placement, scan chains, timing-driven placement with repair, detailed placement
$(foreach level,$(LEVELS),$(eval $(call router_stage,$(level),3_1_scan_swap,$(FLOW_DIR)/scan_swap.tcl,2_floorplan)))
$(foreach level,$(LEVELS),$(eval $(call router_stage,$(level),3_1_spares,$(FLOW_DIR)/spares.tcl,3_1_scan_swap)))
$(foreach level,$(LEVELS),$(eval $(call router_stage,$(level),3_2_place_global,$(FLOW_DIR)/place_global.tcl,3_1_spares)))
$(foreach level,$(LEVELS),$(eval $(call router_stage,$(level),3_3_scan_stitch,$(FLOW_DIR)/scan_stitch.tcl,3_2_place_global)))
$(foreach level,$(LEVELS),$(eval $(call router_stage,$(level),3_4_place_resize,$(FLOW_DIR)/place_resize.tcl,3_3_scan_stitch)))
$(foreach level,$(LEVELS),$(eval $(call router_stage,$(level),3_5_place_detail,$(FLOW_DIR)/place_detail.tcl,3_4_place_resize)))

# Placed figures
$(foreach level,$(LEVELS),$(eval $(call router_stage,$(level),place_report,$(FLOW_DIR)/place_report.tcl,3_5_place_detail,$(BUILD_DIR)/$(level)/reports/place_figures.txt)))

# Abstract of the placed lane for the top
$(eval $(call router_stage,lnk_lane,abstract,$(FLOW_DIR)/abstract.tcl,3_5_place_detail,$(LANE_ABSTRACT)))

$(foreach level,$(LEVELS),$(eval $(call level_end,$(level))))

.PHONY: abstract-lnk_lane flow-lnk_lane flow-lnk_top
abstract-lnk_lane: $(LANE_ABSTRACT)
flow-lnk_lane: place-lnk_lane abstract-lnk_lane
flow-lnk_top: place-lnk_top

# Continuous integration: the lane through global placement, its equivalence and its floorplan
.PHONY: ci-lane-place ci-equiv ci-floorplan
ci-lane-place: place-check-lnk_lane
ci-equiv: equiv-lnk_lane
ci-floorplan: floorplan-check-lnk_lane
