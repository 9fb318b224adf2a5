# Layout of the functional ECO: a script on the frozen top's routed database, in metal alone

ECO_START_DB := $(BUILD_DIR)/lnk_top/6_final.odb
ECO_START_SPEF_DIR = $(SIGNOFF_OUT)/lnk_top/parasitics
# Each flag takes the nearest leaf of the core clock's tree (with a scan link left), not the patch's
# one leaf: eight flags on the leaf of rx_addr_drop spread its wire over 75 um, and its slew at the
# typical corner rose to 61.4 ps against sign-off's 60 ps limit for clock pins
ECO_SPARE_OPTIONS ?= --leaf-reach 0
ECO_STAGE_FILES := $(BACKEND_COMMON) $(SETTINGS_DIR)/lnk_top_backend.tcl $(FLOW_DIR)/metal_eco.tcl $(FLOW_DIR)/eco_dump.tcl \
  $(FLOW_DIR)/eco_spares.py $(FLOW_DIR)/eco_parasitics.tcl $(FLOW_DIR)/finish.tcl

# The stage's environment: the top's settings, with the ECO's folder for its results
eco_stage_env = $(call stage_env,lnk_top) FLOW_RESULTS=$(ECO_RESULTS) FLOW_REPORTS=$(ECO_RESULTS)/reports \
  FLOW_SLOW_MACRO_LIBS='$(FLOW_SLOW_MACRO_LIBS_lnk_top)' FLOW_FAST_MACRO_LIBS='$(FLOW_FAST_MACRO_LIBS_lnk_top)' \
  FLOW_SHIFT_SDC=$(wildcard constraints/lnk_top.shift.sdc)

# The start must be the taped-out top: its final DEF and the views of both levels equal the release
# hashes, or the stage does not run (design review DR-19)
ECO_START_HASHES ?= $(RELEASE_HASHES)
ECO_START_BUILD ?= $(BUILD_DIR)
eco_start_check = python3 checks/release_hashes.py --expect $(ECO_START_HASHES) --build $(1) $(addprefix --file ,$(RELEASE_FILES))

$(ECO_RESULTS)/start.txt: $(ECO_START_DB) $(ECO_START_HASHES) FORCE
	@mkdir -p $(@D)
	@$(call eco_start_check,$(ECO_START_BUILD)) > $@.new 2>&1 \
	  || { cat $@.new; echo "eco: FAIL, the start is not release 1.3.1's routed top; the ECO does not run"; rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
	@tail -1 $@

# The ECO stage on the start
$(ECO_RESULTS)/5_5_metal_eco.stamp: $(ECO_RESULTS)/start.txt $(ECO_START_DB) $(ECO_RESULTS)/patch.json $(ECO_STAGE_FILES) \
    $(ECO_START_SPEF_DIR)/SS.spef $(ECO_START_SPEF_DIR)/FF.spef $$(FLOW_SLOW_MACRO_LIBS_lnk_top) $$(FLOW_FAST_MACRO_LIBS_lnk_top) FORCE
	$(call stamp,$^,$(TOOL_VERSIONS) $(ECO_SPARE_OPTIONS))
$(ECO_RESULTS)/5_5_metal_eco.odb: $(ECO_RESULTS)/5_5_metal_eco.stamp
	@echo "flow: $(ECO_LEVEL) 5_5_metal_eco"
	@mkdir -p $(ECO_RESULTS)/logs $(ECO_RESULTS)/reports
	@$(eco_stage_env) FLOW_INPUT_DB=$(ECO_START_DB) ECO_PATCH_JSON=$(ECO_RESULTS)/patch.json \
	  ECO_SPEF_DIR=$(ECO_START_SPEF_DIR) ECO_SPARE_OPTIONS='$(ECO_SPARE_OPTIONS)' \
	  $(PNR_RUN) $(FLOW_DIR)/metal_eco.tcl > $(ECO_RESULTS)/logs/5_5_metal_eco.log 2>&1 \
	  || (grep -E '^(Error|eco: FAIL)' $(ECO_RESULTS)/logs/5_5_metal_eco.log; tail -5 $(ECO_RESULTS)/logs/5_5_metal_eco.log; \
	      echo "flow: $(ECO_LEVEL) 5_5_metal_eco failed"; exit 1)
	@grep -E '^eco: (start|global_route|detailed_route|all|[0-9]+ spares)' $(ECO_RESULTS)/logs/5_5_metal_eco.log
	@grep -E '^eco: [0-9]+ inverter pairs for hold' $(ECO_RESULTS)/logs/5_5_metal_eco.log
$(ECO_RESULTS)/spares_used.json $(ECO_RESULTS)/eco_nets.txt: $(ECO_RESULTS)/5_5_metal_eco.odb

# Final database, netlist and extraction of the ECO'd top, by the frozen top's final stage
$(ECO_RESULTS)/6_final.stamp: $(ECO_RESULTS)/5_5_metal_eco.odb $(ECO_STAGE_FILES) FORCE
	$(call stamp,$^,$(TOOL_VERSIONS))
$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.spef &: $(ECO_RESULTS)/6_final.stamp
	@echo "flow: $(ECO_LEVEL) 6_final"
	@$(eco_stage_env) FLOW_INPUT_DB=$(ECO_RESULTS)/5_5_metal_eco.odb $(PNR_RUN) $(FLOW_DIR)/finish.tcl \
	  > $(ECO_RESULTS)/logs/6_final.log 2>&1 || (tail -20 $(ECO_RESULTS)/logs/6_final.log; echo "flow: $(ECO_LEVEL) 6_final failed"; exit 1)
	@grep -E '^6_final (slow|fast|shift_slow|shift_fast):' $(ECO_RESULTS)/logs/6_final.log || true

# GDS of the ECO'd top, merged as the frozen top's
$(ECO_RESULTS)/6_final_gds.stamp: $(ECO_RESULTS)/6_final.def $(FLOW_DIR)/gds.py $(MACRO_GDS_lnk_top) FORCE
	$(call stamp,$^,$(TOOL_VERSIONS))
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final_gds.stamp
	@echo "flow: $(ECO_LEVEL) 6_final.gds"
	@python3 $(FLOW_DIR)/gds.py --def $(ECO_RESULTS)/6_final.def --tech $(KLAYOUT_TECH) --top lnk_top \
	  $(addprefix --lef ,$(call backend_setting,lnk_top,tech_lef) $(call backend_setting,lnk_top,cell_lefs) \
	    $(call backend_setting,lnk_top,view_lefs) $(MACRO_LEFS_lnk_top)) \
	  $(addprefix --gds ,$(call backend_setting,lnk_top,cell_gds) $(MACRO_GDS_lnk_top)) \
	  $(addprefix --black-box ,$(call backend_setting,lnk_top,black_box_masters)) \
	  --out $@ > $(ECO_RESULTS)/logs/6_final_gds.log 2>&1 \
	  || (tail -5 $(ECO_RESULTS)/logs/6_final_gds.log; echo "flow: $(ECO_LEVEL) 6_final.gds failed"; exit 1)
	@tail -1 $(ECO_RESULTS)/logs/6_final_gds.log

# Views of the ECO'd top from its own sign-off extraction, one corner a session
define eco_view
$(ECO_RESULTS)/views_$(1).stamp: $(ECO_RESULTS)/6_final.odb $(SIGNOFF_OUT)/$(ECO_LEVEL)/parasitics/$(2).spef \
    $(BACKEND_COMMON) $(FLOW_DIR)/views.tcl FORCE
	$$(call stamp,$$^,$$(TOOL_VERSIONS))
$(ECO_RESULTS)/abstract/lnk_top_$(1).lib: $(ECO_RESULTS)/views_$(1).stamp
	@echo "flow: $(ECO_LEVEL) views $(1)"
	@$$(eco_stage_env) FLOW_INPUT_DB=$(ECO_RESULTS)/6_final.odb FLOW_CORNERS=$(3) \
	  FLOW_VIEW_SPEF=$(SIGNOFF_OUT)/$(ECO_LEVEL)/parasitics/$(2).spef \
	  $(if $(filter tt,$(1)),FLOW_TYPICAL_MACRO_LIBS='$$(FLOW_TYPICAL_MACRO_LIBS_lnk_top)') \
	  $$(PNR_RUN) $(FLOW_DIR)/views.tcl > $(ECO_RESULTS)/logs/views_$(1).log 2>&1 \
	  || (tail -20 $(ECO_RESULTS)/logs/views_$(1).log; echo "flow: $(ECO_LEVEL) views $(1) failed"; exit 1)
endef
$(eval $(call eco_view,ss,SS,slow))
$(eval $(call eco_view,ff,FF,fast))
$(eval $(call eco_view,tt,TT,typical))
$(ECO_RESULTS)/abstract/lnk_top.lef: $(ECO_RESULTS)/abstract/lnk_top_ss.lib
$(SIGNOFF_OUT)/$(ECO_LEVEL)/parasitics/%.spef:
	@echo "flow: $(ECO_LEVEL) views need $@, which make signoff-$(ECO_LEVEL) writes"; exit 1

# Picture of the ECO'd top with its used spares
$(ECO_RESULTS)/spares_used.png: $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/spares_used.json $(FLOW_DIR)/eco_picture.tcl
	@echo "flow: $(ECO_LEVEL) picture of the used spares"
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["used"]))' $(ECO_RESULTS)/spares_used.json \
	  > $(ECO_RESULTS)/spares_used.txt
	@FLOW_SETTINGS=$(SETTINGS_DIR) FLOW_LEVEL=lnk_top FLOW_DEF=$(ECO_RESULTS)/6_final.def ECO_USED_LIST=$(ECO_RESULTS)/spares_used.txt \
	  FLOW_MACRO_LEFS='$(call backend_setting,lnk_top,view_lefs) $(MACRO_LEFS_lnk_top)' \
	  FLOW_IMAGE=$@ $(IMAGE_GUI_RUN) $(FLOW_DIR)/eco_picture.tcl > $(ECO_RESULTS)/logs/spares_used_picture.log 2>&1 \
	  || (tail -5 $(ECO_RESULTS)/logs/spares_used_picture.log; echo "flow: $(ECO_LEVEL) picture failed"; exit 1)

# Every path through a used spare, on the ECO'd top's own sign-off extraction
.PHONY: eco-spare-paths
eco-spare-paths: $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/spares_used.json $(FLOW_DIR)/eco_spare_paths.tcl
	@[ -f $(SIGNOFF_OUT)/$(ECO_LEVEL)/parasitics/SS.spef ] || { echo "eco spare paths: FAIL no sign-off extraction, which make signoff-$(ECO_LEVEL) writes"; exit 1; }
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["used"]))' $(ECO_RESULTS)/spares_used.json \
	  > $(ECO_RESULTS)/spares_used.txt
	@$(eco_stage_env) FLOW_INPUT_DB=$(ECO_RESULTS)/6_final.odb ECO_SPEF_DIR=$(SIGNOFF_OUT)/$(ECO_LEVEL)/parasitics \
	  ECO_USED_LIST=$(ECO_RESULTS)/spares_used.txt ECO_SPARE_PATHS=runs/eco_drop_flags_spare_paths.tsv \
	  $(PNR_RUN) $(FLOW_DIR)/eco_spare_paths.tcl > $(ECO_RESULTS)/logs/spare_paths.log 2>&1 \
	  || (tail -5 $(ECO_RESULTS)/logs/spare_paths.log; echo "eco spare paths: FAIL"; exit 1)
	@grep '^eco spare paths:' $(ECO_RESULTS)/logs/spare_paths.log

# Tables of the used spares and of each cluster's spares left, for the run record
.PHONY: eco-tables
eco-tables: $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/spares_used.json $(FLOW_DIR)/eco_tables.py
	python3 $(FLOW_DIR)/eco_tables.py --used $(ECO_RESULTS)/spares_used.json --def $(ECO_RESULTS)/6_final.def \
	  --used-csv runs/eco_drop_flags_spares.csv --clusters-csv runs/eco_drop_flags_clusters.csv

.PHONY: eco eco-layout eco-views eco-picture eco-start-selftest
eco-layout: $(ECO_RESULTS)/5_5_metal_eco.odb
eco: $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.spef
eco-views: $(ECO_RESULTS)/abstract/lnk_top_ss.lib $(ECO_RESULTS)/abstract/lnk_top_ff.lib $(ECO_RESULTS)/abstract/lnk_top_tt.lib \
  $(ECO_RESULTS)/abstract/lnk_top.lef
# Rings round the used spares, coloured by use, drawn over the picture
$(ECO_RESULTS)/spares_used_marked.png: $(ECO_RESULTS)/spares_used.png $(FLOW_DIR)/eco_markers.py
	@size=$$(identify -format '%w %h' $<) && set -- $$size && \
	python3 $(FLOW_DIR)/eco_markers.py --boxes $<.boxes --used $(ECO_RESULTS)/spares_used.json --width $$1 --height $$2 \
	  > $(ECO_RESULTS)/spares_used_markers.txt && \
	eval convert $< $$(tr '\n' ' ' < $(ECO_RESULTS)/spares_used_markers.txt) $@
eco-picture: $(ECO_RESULTS)/spares_used_marked.png
	@mkdir -p doc/images
	convert $< -resize 1600x doc/images/lnk_top_eco_spares.png

# The start check on a copy of the build whose top has one cell moved by one site, which it must refuse
ECO_START_SELFTEST_DIR = $(CI_OUT)/eco_start_selftest
eco-start-selftest: $(ECO_START_DB)
	@rm -rf $(ECO_START_SELFTEST_DIR)
	@for file in $(RELEASE_FILES); do \
	  mkdir -p $(ECO_START_SELFTEST_DIR)/$$(dirname $$file); \
	  [ -f $(BUILD_DIR)/$$file ] || { echo "eco start selftest: FAIL no $(BUILD_DIR)/$$file"; exit 1; }; \
	  ln -s $(abspath $(BUILD_DIR))/$$file $(ECO_START_SELFTEST_DIR)/$$file; \
	done
	@rm $(ECO_START_SELFTEST_DIR)/lnk_top/6_final.def
	@awk 'BEGIN { moved = 0 } !moved && /^    - .* \+ PLACED \( [0-9]+ [0-9]+ \)/ { \
	    match($$0, /\( [0-9]+ /); x = substr($$0, RSTART + 2, RLENGTH - 3); \
	    sub(/\( [0-9]+ /, "( " (x + 54) " "); moved = 1; print "eco start selftest: moved " $$2 > "/dev/stderr" } { print }' \
	  $(BUILD_DIR)/lnk_top/6_final.def > $(ECO_START_SELFTEST_DIR)/lnk_top/6_final.def
	@output=$$($(MAKE) --no-print-directory ECO_START_BUILD=$(ECO_START_SELFTEST_DIR) $(ECO_RESULTS)/start.txt 2>&1); result=$$?; \
	if [ $$result -ne 0 ] && echo "$$output" | grep -q "lnk_top/6_final.def" && echo "$$output" | grep -q "the ECO does not run"; then \
	  echo "$$output" | grep -E "lnk_top/6_final.def|does not run"; \
	  echo "eco start selftest: PASS, the ECO stage stops on a start with one cell moved"; \
	else \
	  echo "$$output"; echo "eco start selftest: FAIL, exit $$result on a start with one cell moved"; exit 1; \
	fi
