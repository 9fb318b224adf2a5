# Physical flow of both levels from the placed design to GDS and abstract views

BACKEND_COMMON = $(SETTINGS_DIR)/kit.tcl $(FLOW_DIR)/open_corners.tcl $(FLOW_DIR)/backend_procs.tcl $(FLOW_DIR)/repair_procs.tcl
KLAYOUT_TECH = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

# Query a setting of a level's stages after placement
backend_setting = $(shell echo 'source $(SETTINGS_DIR)/kit.tcl; source $(SETTINGS_DIR)/$(1).tcl; \
  source $(SETTINGS_DIR)/$(1)_backend.tcl; puts [set $(2)]' | tclsh)

# Macro views of the top at each corner; the SRAM has a typical view only
FLOW_SLOW_MACRO_LIBS_lnk_top = $(BUILD_DIR)/lnk_lane/abstract/lnk_lane_ss.lib $(call setting,lnk_top,sram_lib)
FLOW_TYPICAL_MACRO_LIBS_lnk_top = $(BUILD_DIR)/lnk_lane/abstract/lnk_lane_tt.lib $(call setting,lnk_top,sram_lib)
FLOW_FAST_MACRO_LIBS_lnk_top = $(BUILD_DIR)/lnk_lane/abstract/lnk_lane_ff.lib $(call setting,lnk_top,sram_lib)
MACRO_GDS_lnk_top = $(BUILD_DIR)/lnk_lane/6_final.gds

# Levels whose views read their own sign-off extraction in SIGNOFF_OUT, and so follow their sign-off run
SIGNOFF_VIEW_LEVELS := lnk_top

# Stages of one level from the clock tree to the final database
define backend_level
$(eval $(call router_stage,$(1),4_cts,$(FLOW_DIR)/cts.tcl,3_5_place_detail))
$(eval $(call router_stage,$(1),5_1_grt,$(FLOW_DIR)/route_global.tcl,4_cts))
$(eval $(call router_stage,$(1),5_2_route,$(FLOW_DIR)/route_detail.tcl,5_1_grt))
$(eval $(call router_stage,$(1),5_3_fill,$(FLOW_DIR)/fill.tcl,5_2_route))
$(eval $(call router_stage,$(1),5_4_eco,$(FLOW_DIR)/eco.tcl,5_3_fill))
$(eval $(call router_stage,$(1),6_final,$(FLOW_DIR)/finish.tcl,5_4_eco,$(BUILD_DIR)/$(1)/6_final.odb \
  $(BUILD_DIR)/$(1)/6_final.def $(BUILD_DIR)/$(1)/6_final.v $(BUILD_DIR)/$(1)/6_final.spef))

$(foreach stage,4_cts 5_1_grt 5_2_route 5_3_fill 5_4_eco 6_final,$(BUILD_DIR)/$(1)/$(stage).stamp): \
  $(BACKEND_COMMON) $(SETTINGS_DIR)/$(1)_backend.tcl $$(FLOW_SLOW_MACRO_LIBS_$(1)) $$(FLOW_FAST_MACRO_LIBS_$(1)) \
  $$(wildcard constraints/$(1).shift.sdc) $$(wildcard $(FLOW_DIR)/clock/$(1)_*.tcl)
$(foreach stage,4_cts 5_1_grt 5_2_route 5_3_fill 5_4_eco 6_final,$(BUILD_DIR)/$(1)/$(stage).odb) \
  $(BUILD_DIR)/$(1)/6_final.def $(BUILD_DIR)/$(1)/6_final.v $(BUILD_DIR)/$(1)/6_final.spef: \
  private export FLOW_SLOW_MACRO_LIBS = $$(FLOW_SLOW_MACRO_LIBS_$(1))
$(foreach stage,4_cts 5_1_grt 5_2_route 5_3_fill 5_4_eco 6_final,$(BUILD_DIR)/$(1)/$(stage).odb) \
  $(BUILD_DIR)/$(1)/6_final.def $(BUILD_DIR)/$(1)/6_final.v $(BUILD_DIR)/$(1)/6_final.spef: \
  private export FLOW_FAST_MACRO_LIBS = $$(FLOW_FAST_MACRO_LIBS_$(1))
$(foreach stage,4_cts 5_1_grt 5_2_route 5_3_fill 5_4_eco 6_final,$(BUILD_DIR)/$(1)/$(stage).odb) \
  $(BUILD_DIR)/$(1)/6_final.def $(BUILD_DIR)/$(1)/6_final.v $(BUILD_DIR)/$(1)/6_final.spef: \
  private export FLOW_SHIFT_SDC = $$(wildcard constraints/$(1).shift.sdc)
$(BUILD_DIR)/$(1)/5_4_eco.stamp: $$(ECO_HOOK_$(1))
$(BUILD_DIR)/$(1)/5_4_eco.odb: private export FLOW_ECO_HOOK = $$(ECO_HOOK_$(1))

# GDS from the final DEF and the cell layouts
$(BUILD_DIR)/$(1)/6_final_gds.stamp: $(BUILD_DIR)/$(1)/6_final.def $(FLOW_DIR)/gds.py $$(MACRO_GDS_$(1)) FORCE
	$$(call stamp,$$^,$$(TOOL_VERSIONS))
$(BUILD_DIR)/$(1)/6_final.gds: $(BUILD_DIR)/$(1)/6_final_gds.stamp
	@echo "flow: $(1) 6_final.gds"
	@python3 $(FLOW_DIR)/gds.py --def $(BUILD_DIR)/$(1)/6_final.def --tech $(KLAYOUT_TECH) --top $(1) \
	  $$(addprefix --lef ,$$(call backend_setting,$(1),tech_lef) $$(call backend_setting,$(1),cell_lefs) \
	    $$(call backend_setting,$(1),view_lefs) $$(MACRO_LEFS_$(1))) \
	  $$(addprefix --gds ,$$(call backend_setting,$(1),cell_gds) $$(MACRO_GDS_$(1))) \
	  $$(addprefix --black-box ,$$(call backend_setting,$(1),black_box_masters)) \
	  --out $$@ > $(BUILD_DIR)/$(1)/logs/6_final_gds.log 2>&1 \
	  || (tail -5 $(BUILD_DIR)/$(1)/logs/6_final_gds.log; echo "flow: $(1) 6_final.gds failed"; exit 1)
	@tail -1 $(BUILD_DIR)/$(1)/logs/6_final_gds.log

# Views of the routed level, each corner in a session of its own
$(eval $(call router_stage,$(1),views_ss,$(FLOW_DIR)/views.tcl,6_final,$(BUILD_DIR)/$(1)/abstract/$(1)_ss.lib \
  $(BUILD_DIR)/$(1)/abstract/$(1).lef))
$(eval $(call router_stage,$(1),views_ff,$(FLOW_DIR)/views.tcl,6_final,$(BUILD_DIR)/$(1)/abstract/$(1)_ff.lib))
$(eval $(call router_stage,$(1),views_tt,$(FLOW_DIR)/views.tcl,6_final,$(BUILD_DIR)/$(1)/abstract/$(1)_tt.lib))
$(BUILD_DIR)/$(1)/views_ss.stamp $(BUILD_DIR)/$(1)/views_ff.stamp $(BUILD_DIR)/$(1)/views_tt.stamp: $(BACKEND_COMMON) \
  $(SETTINGS_DIR)/$(1)_backend.tcl $(BUILD_DIR)/$(1)/6_final.spef $$(VIEWS_HOOK_$(1))
$(BUILD_DIR)/$(1)/abstract/$(1)_ss.lib $(BUILD_DIR)/$(1)/abstract/$(1).lef $(BUILD_DIR)/$(1)/abstract/$(1)_ff.lib \
  $(BUILD_DIR)/$(1)/abstract/$(1)_tt.lib: private export FLOW_VIEWS_HOOK = $$(VIEWS_HOOK_$(1))
$(BUILD_DIR)/$(1)/abstract/$(1)_ss.lib $(BUILD_DIR)/$(1)/abstract/$(1).lef: private export FLOW_CORNERS = slow
$(BUILD_DIR)/$(1)/abstract/$(1)_ff.lib: private export FLOW_CORNERS = fast
$(BUILD_DIR)/$(1)/abstract/$(1)_tt.lib: private export FLOW_CORNERS = typical
$(BUILD_DIR)/$(1)/abstract/$(1)_tt.lib: private export FLOW_TYPICAL_MACRO_LIBS = $$(FLOW_TYPICAL_MACRO_LIBS_$(1))
$(BUILD_DIR)/$(1)/abstract/$(1)_ss.lib $(BUILD_DIR)/$(1)/abstract/$(1).lef $(BUILD_DIR)/$(1)/abstract/$(1)_ff.lib: \
  private export FLOW_SLOW_MACRO_LIBS = $$(FLOW_SLOW_MACRO_LIBS_$(1))
$(BUILD_DIR)/$(1)/abstract/$(1)_ss.lib $(BUILD_DIR)/$(1)/abstract/$(1).lef $(BUILD_DIR)/$(1)/abstract/$(1)_ff.lib: \
  private export FLOW_FAST_MACRO_LIBS = $$(FLOW_FAST_MACRO_LIBS_$(1))

# Picture of the routed layout
$(BUILD_DIR)/$(1)/route.png: $(BUILD_DIR)/$(1)/6_final.def $(FLOW_DIR)/picture.tcl
	@echo "flow: $(1) routed picture"
	@FLOW_SETTINGS=$(SETTINGS_DIR) FLOW_LEVEL=$(1) FLOW_DEF=$(BUILD_DIR)/$(1)/6_final.def \
	  FLOW_MACRO_LEFS='$$(call backend_setting,$(1),view_lefs) $$(MACRO_LEFS_$(1))' \
	  FLOW_IMAGE=$$@ $$(IMAGE_RUN) $(FLOW_DIR)/picture.tcl > $(BUILD_DIR)/$(1)/logs/route_picture.log 2>&1

.PHONY: cts-$(1) grt-$(1) route-$(1) final-$(1) gds-$(1) views-$(1) backend-$(1)
cts-$(1): $(BUILD_DIR)/$(1)/4_cts.odb
grt-$(1): $(BUILD_DIR)/$(1)/5_1_grt.odb
route-$(1): $(BUILD_DIR)/$(1)/5_2_route.odb
final-$(1): $(BUILD_DIR)/$(1)/6_final.odb
gds-$(1): $(BUILD_DIR)/$(1)/6_final.gds
views-$(1): $(BUILD_DIR)/$(1)/abstract/$(1)_ss.lib $(BUILD_DIR)/$(1)/abstract/$(1)_ff.lib $(BUILD_DIR)/$(1)/abstract/$(1)_tt.lib \
  $(BUILD_DIR)/$(1)/abstract/$(1).lef
backend-$(1): gds-$(1) $(if $(filter $(1),$(SIGNOFF_VIEW_LEVELS)),,views-$(1)) $(BUILD_DIR)/$(1)/route.png
	@cat $(BUILD_DIR)/$(1)/reports/6_final.figures.txt
endef

$(foreach level,$(LEVELS),$(eval $(call backend_level,$(level))))

# Views of a level from its sign-off extraction, one corner a session
# The router's extraction spreads a long wire's capacitance along it, where the sign-off extraction
# puts most of it at the far end, so the top's ring wires across the die read up to 22 ps faster
# there. Flat timing and the hand-off SPEF read the sign-off extraction, so these views do too.
define signoff_views
$(BUILD_DIR)/$(1)/views_ss.stamp: $(SIGNOFF_OUT)/$(1)/parasitics/SS.spef
$(BUILD_DIR)/$(1)/views_ff.stamp: $(SIGNOFF_OUT)/$(1)/parasitics/FF.spef
$(BUILD_DIR)/$(1)/views_tt.stamp: $(SIGNOFF_OUT)/$(1)/parasitics/TT.spef
$(BUILD_DIR)/$(1)/abstract/$(1)_ss.lib $(BUILD_DIR)/$(1)/abstract/$(1).lef: \
  private export FLOW_VIEW_SPEF = $(SIGNOFF_OUT)/$(1)/parasitics/SS.spef
$(BUILD_DIR)/$(1)/abstract/$(1)_ff.lib: private export FLOW_VIEW_SPEF = $(SIGNOFF_OUT)/$(1)/parasitics/FF.spef
$(BUILD_DIR)/$(1)/abstract/$(1)_tt.lib: private export FLOW_VIEW_SPEF = $(SIGNOFF_OUT)/$(1)/parasitics/TT.spef
$(SIGNOFF_OUT)/$(1)/parasitics/%.spef:
	@echo "flow: $(1) views need $$@, which make signoff-$(1) writes"; exit 1
endef

$(foreach level,$(SIGNOFF_VIEW_LEVELS),$(eval $(call signoff_views,$(level))))

# Picture of the top's spare clusters, highlighted over its cells
$(BUILD_DIR)/lnk_top/spares.png: $(BUILD_DIR)/lnk_top/6_final.def $(FLOW_DIR)/spare_picture.tcl
	@echo "flow: lnk_top spare picture"
	@FLOW_SETTINGS=$(SETTINGS_DIR) FLOW_LEVEL=lnk_top FLOW_DEF=$(BUILD_DIR)/lnk_top/6_final.def \
	  FLOW_MACRO_LEFS='$(call backend_setting,lnk_top,view_lefs) $(MACRO_LEFS_lnk_top)' \
	  FLOW_IMAGE=$@ $(IMAGE_GUI_RUN) $(FLOW_DIR)/spare_picture.tcl > $(BUILD_DIR)/lnk_top/logs/spare_picture.log 2>&1

