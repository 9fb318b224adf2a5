# Functional ECO of the routed top

ECO_NAME ?= instance_block
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_SOURCES := $(BUILD_DIR)/eco/$(ECO_NAME)
ECO_LEVEL := lnk_top_eco
ECO_RESULTS := $(BUILD_DIR)/$(ECO_LEVEL)
ECO_RTL_FILES = $(patsubst $(RTL_DIR)/%,$(ECO_SOURCES)/rtl/%,$(RTL_FILES))

# Patched copy of the RTL, the bench and the reference model
$(ECO_SOURCES)/patched.stamp: $(ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*) $(wildcard model/*.py) FORCE
	$(call stamp,$^,)
$(ECO_SOURCES)/patched: $(ECO_SOURCES)/patched.stamp
	@echo "eco: applying $(notdir $(ECO_PATCHES)) to a copy in $(ECO_SOURCES)"
	@rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb $(ECO_SOURCES)/model
	@cp -r rtl tb model $(ECO_SOURCES)/
	@rm -f $(ECO_SOURCES)/tb/pending
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_SOURCES) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

# Synthesis of the patched RTL by the frozen script and settings of the top
$(ECO_RESULTS)/1_synth.stamp: $(ECO_SOURCES)/patched $(SETTINGS_DIR)/kit.tcl $(call sdc_of,lnk_top) $(TOOLS_DIR)/synth.tcl \
    $$(MACRO_LIBS_lnk_top) FORCE
	$(call stamp,$(filter-out $(ECO_SOURCES)/patched,$^) $(ECO_RTL_FILES),$(TOOL_VERSIONS) $(call settings_section,lnk_top,Synthesis))
$(ECO_RESULTS)/1_synth.v: $(ECO_RESULTS)/1_synth.stamp
	@echo "flow: $(ECO_LEVEL) 1_synth"
	@mkdir -p $(@D)/logs
	@$(call stage_env,lnk_top) RTL_DIR=$(ECO_SOURCES)/rtl FLOW_RESULTS=$(ECO_RESULTS) FLOW_NETLIST=$@ \
	  $(SYNTH_RUN) > $(@D)/logs/1_synth.log 2>&1 \
	  || (tail -20 $(@D)/logs/1_synth.log; echo "flow: $(ECO_LEVEL) 1_synth failed"; exit 1)

.PHONY: eco-sources eco-synth
eco-sources: $(ECO_SOURCES)/patched
eco-synth: $(ECO_RESULTS)/1_synth.v

# Patch of the frozen synthesized netlist from the ECO's terms, with its two proofs: the frozen
# netlist with the new registers alone differs from the patched RTL's netlist exactly at the
# registers that the patch reaches, and the patched frozen netlist equals it
ECO_TERMS := eco/$(ECO_NAME)/terms.txt
ECO_PATCH_DIR := $(ECO_RESULTS)/patch
ECO_PATCH_ENV = FLOW_SETTINGS=$(SETTINGS_DIR) FLOW_DIR=$(FLOW_DIR) FLOW_THREADS=$(FLOW_THREADS) \
  FLOW_MACRO_LEFS='$(MACRO_LEFS_lnk_top)' FLOW_MACRO_LIBS='$(MACRO_LIBS_lnk_top)' \
  ECO_FROZEN_NETLIST=$(BUILD_DIR)/lnk_top/1_synth.v ECO_OUT=$(ECO_PATCH_DIR)
ECO_EQUIV_LIBS = $(call setting,lnk_top,slow_libs) $(MACRO_LIBS_lnk_top)
$(ECO_RESULTS)/patch.stamp: $(BUILD_DIR)/lnk_top/1_synth.v $(ECO_RESULTS)/1_synth.v $(ECO_TERMS) \
    $(TOOLS_DIR)/eco_patch.tcl $(TOOLS_DIR)/eco_equiv_job.yaml $(FLOW_DIR)/eco_compare.py $(FLOW_DIR)/eco_apply.tcl \
    $(FLOW_DIR)/backend_procs.tcl $(SETTINGS_DIR)/kit.tcl $(SETTINGS_DIR)/lnk_top.tcl FORCE
	$(call stamp,$^,$(TOOL_VERSIONS))
$(ECO_RESULTS)/patch.json $(ECO_RESULTS)/patch.tcl &: $(ECO_RESULTS)/patch.stamp
	@echo "flow: $(ECO_LEVEL) patch"
	@rm -rf $(ECO_PATCH_DIR)
	@mkdir -p $(ECO_PATCH_DIR) $(ECO_RESULTS)/logs
	@$(ECO_PATCH_ENV) $(PNR_RUN) $(TOOLS_DIR)/eco_patch.tcl > $(ECO_RESULTS)/logs/patch_frozen.log 2>&1 \
	  || (tail -20 $(ECO_RESULTS)/logs/patch_frozen.log; echo "flow: $(ECO_LEVEL) patch failed"; exit 1)
	@python3 $(FLOW_DIR)/eco_compare.py --frozen $(ECO_PATCH_DIR)/frozen.v --terms $(ECO_TERMS) \
	  --registers $(ECO_PATCH_DIR)/register_cells.txt --outputs $(ECO_PATCH_DIR)/output_pins.txt \
	  --json $(ECO_PATCH_DIR)/patch.json --tcl $(ECO_PATCH_DIR)/patch.tcl
	@$(ECO_PATCH_ENV) FLOW_ECO_PATCH=$(ECO_PATCH_DIR)/patch.tcl ECO_NETLIST=$(ECO_PATCH_DIR)/patched.v \
	  $(PNR_RUN) $(TOOLS_DIR)/eco_patch.tcl > $(ECO_RESULTS)/logs/patch_apply.log 2>&1 \
	  || (tail -20 $(ECO_RESULTS)/logs/patch_apply.log; echo "flow: $(ECO_LEVEL) patch failed"; exit 1)
	@$(ECO_PATCH_ENV) FLOW_ECO_PATCH=$(ECO_PATCH_DIR)/patch.tcl ECO_NETLIST=$(ECO_PATCH_DIR)/beside.v ECO_KEEP_PINS=1 \
	  $(PNR_RUN) $(TOOLS_DIR)/eco_patch.tcl > $(ECO_RESULTS)/logs/patch_beside.log 2>&1 \
	  || (tail -20 $(ECO_RESULTS)/logs/patch_beside.log; echo "flow: $(ECO_LEVEL) patch failed"; exit 1)
	@echo "eco: registers whose next state differs, from the frozen netlist with the new registers alone"
	@($(call run_eco_equiv,$(ECO_RESULTS)/1_synth.v,$(ECO_PATCH_DIR)/beside.v,$(ECO_PATCH_DIR)/find,lnk_top,$(ECO_EQUIV_LIBS),$(call setting,lnk_top,clock_ports))); \
	  status=$$?; if [ $$status -ne 1 ]; then echo "eco: FAIL, the search for differences gave exit $$status"; exit 1; fi
	@python3 $(FLOW_DIR)/eco_compare.py --frozen - --terms - --registers - --outputs - --tcl - \
	  --json $(ECO_PATCH_DIR)/patch.json --find-report $(ECO_PATCH_DIR)/find/report.json
	@echo "eco: the patched frozen netlist against the patched RTL's"
	@($(call run_eco_equiv,$(ECO_RESULTS)/1_synth.v,$(ECO_PATCH_DIR)/patched.v,$(ECO_PATCH_DIR)/proof,lnk_top,$(ECO_EQUIV_LIBS),$(call setting,lnk_top,clock_ports))) \
	  || { echo "eco: FAIL, the patch does not make the frozen netlist equal to the patched RTL's"; exit 1; }
	@cp $(ECO_PATCH_DIR)/patch.json $(ECO_PATCH_DIR)/patch.tcl $(ECO_RESULTS)/

# The patch on release 1.1's routed top: new and freed cells, scan, clock, placement, routing, fill
ECO_START_DB ?= $(BUILD_DIR)/lnk_top/6_final.odb
ECO_STAGE_ENV = $(call stage_env,lnk_top) FLOW_RESULTS=$(ECO_RESULTS) FLOW_REPORTS=$(ECO_RESULTS)/reports \
  FLOW_SLOW_MACRO_LIBS='$(FLOW_SLOW_MACRO_LIBS_lnk_top)' FLOW_FAST_MACRO_LIBS='$(FLOW_FAST_MACRO_LIBS_lnk_top)' \
  FLOW_SHIFT_SDC=constraints/lnk_top.shift.sdc
$(ECO_RESULTS)/5_4_eco.stamp: $(ECO_START_DB) $(ECO_RESULTS)/patch.json $(FLOW_DIR)/functional_eco.tcl \
    $(BACKEND_COMMON) $(lnk_top_COMMON) $(SETTINGS_DIR)/lnk_top_backend.tcl constraints/lnk_top.shift.sdc \
    $(ECO_REPAIR_HOOK) FORCE
	$(call stamp,$^,$(TOOL_VERSIONS))
$(ECO_RESULTS)/5_4_eco.odb: $(ECO_RESULTS)/5_4_eco.stamp
	@echo "flow: $(ECO_LEVEL) 5_4_eco"
	@mkdir -p $(ECO_RESULTS)/logs $(ECO_RESULTS)/reports
	@$(ECO_STAGE_ENV) FLOW_INPUT_DB=$(ECO_START_DB) FLOW_ECO_PATCH=$(ECO_RESULTS)/patch.tcl FLOW_ECO_HOOK=$(ECO_REPAIR_HOOK) \
	  $(PNR_RUN) $(FLOW_DIR)/functional_eco.tcl > $(ECO_RESULTS)/logs/5_4_eco.log 2>&1 \
	  || (tail -20 $(ECO_RESULTS)/logs/5_4_eco.log; echo "flow: $(ECO_LEVEL) 5_4_eco failed"; exit 1)
	@grep -h "^eco: [0-9]* \(cells\|pins\|gates\|nets\|fill\|start\|registers\)" $(ECO_RESULTS)/logs/5_4_eco.log | cut -c1-200

# Final database, netlist, parasitics, GDS and views of the patched top, as for the frozen one
$(ECO_RESULTS)/6_final.stamp: $(ECO_RESULTS)/5_4_eco.odb $(FLOW_DIR)/finish.tcl $(BACKEND_COMMON) FORCE
	$(call stamp,$^,$(TOOL_VERSIONS))
$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.spef &: \
    $(ECO_RESULTS)/6_final.stamp
	@echo "flow: $(ECO_LEVEL) 6_final"
	@$(ECO_STAGE_ENV) FLOW_INPUT_DB=$(ECO_RESULTS)/5_4_eco.odb $(PNR_RUN) $(FLOW_DIR)/finish.tcl \
	  > $(ECO_RESULTS)/logs/6_final.log 2>&1 \
	  || (tail -20 $(ECO_RESULTS)/logs/6_final.log; echo "flow: $(ECO_LEVEL) 6_final failed"; exit 1)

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

# Views of the patched top, each corner in a session of its own, from the sign-off extraction
# The flow's own extraction spreads a long wire's capacitance along it, where the sign-off
# extraction puts most of it at the far end, so the ring's wires across the die read up to 22 ps
# faster there. Flat timing and the hand-off SPEF read the sign-off extraction, so the views do too.
ECO_SIGNOFF_SPEF = $(SIGNOFF_OUT)/$(ECO_LEVEL)/parasitics
define eco_views
$(ECO_RESULTS)/views_$(1).stamp: $(ECO_RESULTS)/6_final.odb $(ECO_SIGNOFF_SPEF)/$(4).spef $(FLOW_DIR)/views.tcl \
    $(BACKEND_COMMON) $(lnk_top_COMMON) $(SETTINGS_DIR)/lnk_top_backend.tcl FORCE
	$$(call stamp,$$^,$$(TOOL_VERSIONS))
$(2) &: $(ECO_RESULTS)/views_$(1).stamp
	@echo "flow: $(ECO_LEVEL) views_$(1)"
	@mkdir -p $(ECO_RESULTS)/abstract
	@$$(ECO_STAGE_ENV) FLOW_CORNERS=$(3) FLOW_TYPICAL_MACRO_LIBS='$$(FLOW_TYPICAL_MACRO_LIBS_lnk_top)' \
	  FLOW_VIEW_SPEF=$(ECO_SIGNOFF_SPEF)/$(4).spef FLOW_INPUT_DB=$(ECO_RESULTS)/6_final.odb \
	  $$(PNR_RUN) $(FLOW_DIR)/views.tcl > $(ECO_RESULTS)/logs/views_$(1).log 2>&1 \
	  || (tail -20 $(ECO_RESULTS)/logs/views_$(1).log; echo "flow: $(ECO_LEVEL) views_$(1) failed"; exit 1)
endef
$(eval $(call eco_views,ss,$(ECO_RESULTS)/abstract/lnk_top_ss.lib $(ECO_RESULTS)/abstract/lnk_top.lef,slow,SS))
$(eval $(call eco_views,ff,$(ECO_RESULTS)/abstract/lnk_top_ff.lib,fast,FF))
$(eval $(call eco_views,tt,$(ECO_RESULTS)/abstract/lnk_top_tt.lib,typical,TT))
ECO_VIEWS = $(ECO_RESULTS)/abstract/lnk_top_ss.lib $(ECO_RESULTS)/abstract/lnk_top_ff.lib \
  $(ECO_RESULTS)/abstract/lnk_top_tt.lib $(ECO_RESULTS)/abstract/lnk_top.lef

$(ECO_RESULTS)/route.png: $(ECO_RESULTS)/6_final.def $(FLOW_DIR)/picture.tcl
	@echo "flow: $(ECO_LEVEL) routed picture"
	@FLOW_SETTINGS=$(SETTINGS_DIR) FLOW_LEVEL=lnk_top FLOW_DEF=$(ECO_RESULTS)/6_final.def \
	  FLOW_MACRO_LEFS='$(call backend_setting,lnk_top,view_lefs) $(MACRO_LEFS_lnk_top)' \
	  FLOW_IMAGE=$@ $(IMAGE_RUN) $(FLOW_DIR)/picture.tcl > $(ECO_RESULTS)/logs/route_picture.log 2>&1

# Picture of the patched region, the new cells highlighted
$(ECO_RESULTS)/eco_region.png: $(ECO_RESULTS)/6_final.def $(FLOW_DIR)/eco_picture.tcl
	@echo "flow: $(ECO_LEVEL) picture of the patched region"
	@FLOW_SETTINGS=$(SETTINGS_DIR) FLOW_LEVEL=lnk_top FLOW_DEF=$(ECO_RESULTS)/6_final.def \
	  FLOW_MACRO_LEFS='$(call backend_setting,lnk_top,view_lefs) $(MACRO_LEFS_lnk_top)' \
	  FLOW_IMAGE=$@ $(IMAGE_GUI_RUN) $(FLOW_DIR)/eco_picture.tcl > $(ECO_RESULTS)/logs/eco_picture.log 2>&1

.PHONY: eco-patch eco-route eco eco-views signoff-lnk_top_eco eco-checks eco-reroutes-selftest eco-bench eco-abstract-compare ci-eco
eco-patch: $(ECO_RESULTS)/patch.json
eco-route: $(ECO_RESULTS)/5_4_eco.odb
eco: $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/route.png
	@cat $(ECO_RESULTS)/reports/6_final.figures.txt
eco-views: $(ECO_VIEWS)

# Sign-off of the patched top; its views follow, since they read its extraction
signoff-lnk_top_eco: eco
	signoff run signoff/$(ECO_LEVEL).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(ECO_LEVEL)

# The project's checks on the patched top, with the frozen lane in all eight places
ECO_CHECKS_DIR ?= $(BUILD_DIR)/checks_eco
ECO_SIM_DIR ?= $(BUILD_DIR)/sim_eco
ECO_SCAN_DIR ?= $(SCAN_DIR)/$(ECO_LEVEL)
ECO_CHECK_VARS = CHECKS_DIR=$(ECO_CHECKS_DIR) FLAT_TOP_NETLIST=$(SIGNOFF_OUT)/$(ECO_LEVEL)/layout/final.v \
  FLAT_TOP_SPEF_SS=$(SIGNOFF_OUT)/$(ECO_LEVEL)/parasitics/SS.spef FLAT_TOP_SPEF_FF=$(SIGNOFF_OUT)/$(ECO_LEVEL)/parasitics/FF.spef \
  CELL_MIX_TOP_DEF=$(ECO_RESULTS)/6_final.def BUFFER_COUNT_NETLIST=$(ECO_RESULTS)/6_final.v \
  BUFFER_COUNT_STAGES='$(BUFFER_COUNT_STAGES) eco=$(ECO_RESULTS)/5_4_eco.def' \
  PIN_ORDER_DEF=$(ECO_RESULTS)/6_final.def PIN_ORDER_CSV=$(ECO_CHECKS_DIR)/pin_order.csv \
  PIN_ORDER_RST=$(ECO_CHECKS_DIR)/pin_order.rst
ECO_XPROP_SOURCES = $(ECO_SOURCES)/rtl/lnk_pkg.sv $(filter-out %/lnk_pkg.sv,$(ECO_RTL_FILES)) $(SIM_CELL_MODELS) \
  $(ECO_SOURCES)/tb/fakeram_256x128.sv $(ECO_SOURCES)/tb/lnk_xprop_tb.sv

eco-checks: $(SCAN_DIR)/cells.v
	@status=0; \
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) checks || status=1; \
	echo "scan shift: $(ECO_LEVEL), final netlist, lanes from the final netlist"; \
	python3 checks/scan_shift.py $(SCAN_SHIFT_ARGS) --top lnk_top --scan-clock scan_clk \
	  --netlist $(ECO_RESULTS)/6_final.v --netlist $(BUILD_DIR)/lnk_lane/6_final.v --out $(ECO_SCAN_DIR) || status=1; \
	$(MAKE) --no-print-directory SIM_DIR=$(ECO_SIM_DIR) XPROP_SOURCES='$(ECO_XPROP_SOURCES)' xprop || status=1; \
	mkdir -p $(ECO_CHECKS_DIR); \
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) pin-order || status=1; \
	if cmp -s $(ECO_CHECKS_DIR)/pin_order.csv $(PIN_ORDER_CSV); then \
	  echo "pin order: the patched top keeps the frozen top's PHY-side pin order"; \
	else \
	  echo "pin order: FAIL, the patched top's pin order differs from $(PIN_ORDER_CSV)"; status=1; \
	fi; \
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) BUFFER_COUNT_OUT=$(ECO_CHECKS_DIR)/buffer_count \
	  BUFFER_COUNT_LANE_OUT=$(ECO_CHECKS_DIR)/buffer_count_lane buffer-count || status=1; \
	python3 checks/eco_reroutes.py --start $(ECO_START_DB:.odb=.def) --final $(ECO_RESULTS)/6_final.def \
	  --report $(ECO_CHECKS_DIR)/eco_reroutes.tsv | grep -v "pins unchanged:" || status=1; \
	exit $$status

# The reroute count on a layout without nets, which it must refuse
eco-reroutes-selftest:
	@mkdir -p $(CI_OUT)
	@output=$$(python3 checks/eco_reroutes.py --start tests/cases/eco_reroutes/no_nets.def \
	    --final tests/cases/eco_reroutes/no_nets.def --report $(CI_OUT)/eco_reroutes.tsv 2>&1); result=$$?; \
	if [ $$result -ne 0 ] && echo "$$output" | grep -q "holds no nets"; then \
	  echo "eco reroutes selftest: no_nets.def refused as expected"; \
	else \
	  echo "eco reroutes selftest: FAIL, exit $$result on a layout without nets"; exit 1; \
	fi

# The patched bench, its new runs too, with the receive latency monitors
ECO_NEW_RUNS := block_traffic block_edge block_window block_reset_core block_reset_ring block_readback
ECO_BENCH_RUNS ?= $(TOP_BENCH_RUNS) $(ECO_NEW_RUNS)
eco-bench: $(ECO_SOURCES)/patched
	@$(MAKE) --no-print-directory TOP_BENCH_DIR=$(BUILD_DIR)/bench_top_eco \
	  TOP_RTL='$(ECO_SOURCES)/rtl/lnk_pkg.sv $(filter-out %/lnk_pkg.sv,$(ECO_RTL_FILES))' \
	  TOP_BENCH_SOURCES='$(addprefix $(ECO_SOURCES)/,$(TOP_BENCH_SOURCES))' TOP_BENCH_RUNS='$(ECO_BENCH_RUNS)' bench-top

# The patched top's abstract against flat timing of the patched top with its lanes
eco-abstract-compare:
	@$(MAKE) --no-print-directory $(ECO_CHECK_VARS) COMPARE_VIEW_DIR=$(ECO_RESULTS)/abstract \
	  COMPARE_DIR=$(ECO_CHECKS_DIR)/abstract_compare abstract-compare

# What CI runs of the ECO: its patches, the lock, and the patched design and bench
ci-eco: $(ECO_SOURCES)/patched
	signoff run signoff/$(ECO_LEVEL).toml --only lock,design,bench --out $(CI_OUT)/$(ECO_LEVEL).bench
