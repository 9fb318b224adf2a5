# Functional ECO of the routed top, made in metal alone

ECO_NAME ?= drop_flags
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_SOURCES := $(BUILD_DIR)/eco/$(ECO_NAME)
ECO_LEVEL := lnk_top_eco
ECO_RESULTS := $(BUILD_DIR)/$(ECO_LEVEL)
ECO_RTL_FILES = $(patsubst $(RTL_DIR)/%,$(ECO_SOURCES)/rtl/%,$(RTL_FILES))

# Patch a copy of the RTL, the bench and the reference model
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

# Synthesize the patched RTL by the frozen script and settings of the top
$(ECO_RESULTS)/1_synth.stamp: $(ECO_SOURCES)/patched $(SETTINGS_DIR)/kit.tcl $(call sdc_of,lnk_top) $(TOOLS_DIR)/synth.tcl \
    $$(MACRO_LIBS_lnk_top) FORCE
	$(call stamp,$(filter-out $(ECO_SOURCES)/patched,$^) $(ECO_RTL_FILES),$(TOOL_VERSIONS) $(call settings_section,lnk_top,Synthesis))
$(ECO_RESULTS)/1_synth.v: $(ECO_RESULTS)/1_synth.stamp
	@echo "flow: $(ECO_LEVEL) 1_synth"
	@mkdir -p $(@D)/logs
	@$(call stage_env,lnk_top) RTL_DIR=$(ECO_SOURCES)/rtl FLOW_RESULTS=$(ECO_RESULTS) FLOW_REPORTS=$(ECO_RESULTS)/reports \
	  FLOW_NETLIST=$@ $(SYNTH_RUN) > $(@D)/logs/1_synth.log 2>&1 \
	  || (tail -20 $(@D)/logs/1_synth.log; echo "flow: $(ECO_LEVEL) 1_synth failed"; exit 1)

# Patch the frozen synthesized netlist from the terms, with two proofs against the patched RTL's
# netlist: the frozen netlist with the new cells alone beside it differs exactly at the registers
# that the terms reach, and with the terms applied it is equal
ECO_TERMS := eco/$(ECO_NAME)/terms.txt
ECO_PATCH_DIR := $(ECO_RESULTS)/patch
ECO_FROZEN_NETLIST := $(BUILD_DIR)/lnk_top/1_synth.v
ECO_EQUIV_THREADS ?= 4
ECO_EQUIV_LIBS = $(call setting,lnk_top,slow_libs) $(MACRO_LIBS_lnk_top)
ECO_PATCH_ENV = FLOW_SETTINGS=$(SETTINGS_DIR) FLOW_DIR=$(FLOW_DIR) FLOW_THREADS=$(FLOW_THREADS) \
  FLOW_MACRO_LEFS='$(MACRO_LEFS_lnk_top)' FLOW_MACRO_LIBS='$(MACRO_LIBS_lnk_top)' \
  ECO_FROZEN_NETLIST=$(ECO_FROZEN_NETLIST) ECO_OUT=$(ECO_PATCH_DIR)
ECO_SPARE_ARGS = --spare-cells '$(call setting,lnk_top,spare_cells)' --spare-tie $(call setting,lnk_top,spare_tie_key) \
  --scan-flop-map '$(call setting,lnk_top,scan_flop_map)'

# Run the netlist patch script, $(1) the log's name, $(2) its own variables
define eco_patch_step
	@$(ECO_PATCH_ENV) $(2) $(PNR_RUN) $(TOOLS_DIR)/eco_patch.tcl > $(ECO_RESULTS)/logs/patch_$(1).log 2>&1 \
	  || (tail -20 $(ECO_RESULTS)/logs/patch_$(1).log; echo "flow: $(ECO_LEVEL) patch $(1) failed"; exit 1)
endef

# Compare the patched RTL's netlist with a patched frozen one, $(1) candidate, $(2) folder
eco_equiv = $(call run_eco_equiv,$(ECO_RESULTS)/1_synth.v,$(1),$(2),lnk_top,$(ECO_EQUIV_LIBS),$(call setting,lnk_top,clock_ports),$(ECO_EQUIV_THREADS))

$(ECO_RESULTS)/patch.stamp: $(ECO_FROZEN_NETLIST) $(ECO_RESULTS)/1_synth.v $(ECO_TERMS) $(TOOLS_DIR)/eco_patch.tcl \
    $(TOOLS_DIR)/eco_equiv_job.yaml $(FLOW_DIR)/eco_compare.py $(SETTINGS_DIR)/kit.tcl $(SETTINGS_DIR)/lnk_top.tcl \
    $$(MACRO_LIBS_lnk_top) $$(MACRO_LEFS_lnk_top) FORCE
	$(call stamp,$^,$(TOOL_VERSIONS))
$(ECO_RESULTS)/patch.json: $(ECO_RESULTS)/patch.stamp
	@echo "flow: $(ECO_LEVEL) patch"
	@rm -rf $(ECO_PATCH_DIR)
	@mkdir -p $(ECO_PATCH_DIR) $(ECO_RESULTS)/logs
	$(call eco_patch_step,frozen,)
	@python3 $(FLOW_DIR)/eco_compare.py patch --frozen $(ECO_PATCH_DIR)/frozen.v --terms $(ECO_TERMS) \
	  --sinks $(ECO_PATCH_DIR)/sink_cells.txt --cell-pins $(ECO_PATCH_DIR)/cell_pins.txt $(ECO_SPARE_ARGS) \
	  --json $(ECO_PATCH_DIR)/patch.json --tcl $(ECO_PATCH_DIR)/patch.tcl
	$(call eco_patch_step,apply,ECO_PATCH=$(ECO_PATCH_DIR)/patch.tcl ECO_NETLIST=$(ECO_PATCH_DIR)/patched.v)
	$(call eco_patch_step,beside,ECO_PATCH=$(ECO_PATCH_DIR)/patch.tcl ECO_NETLIST=$(ECO_PATCH_DIR)/beside.v ECO_KEEP_PINS=1)
	@echo "eco: registers whose next state differs, from the frozen netlist with the new cells beside it"
	@($(call eco_equiv,$(ECO_PATCH_DIR)/beside.v,$(ECO_PATCH_DIR)/find)); status=$$?; \
	  if [ $$status -ne 1 ]; then echo "eco: FAIL, the search for differences gave exit $$status"; exit 1; fi
	@python3 $(FLOW_DIR)/eco_compare.py find --report $(ECO_PATCH_DIR)/find/report.json --json $(ECO_PATCH_DIR)/patch.json
	@echo "eco: the patched frozen netlist against the patched RTL's"
	@($(call eco_equiv,$(ECO_PATCH_DIR)/patched.v,$(ECO_PATCH_DIR)/proof)) \
	  || { echo "eco: FAIL, the terms do not make the frozen netlist equal to the patched RTL's"; exit 1; }
	@python3 $(FLOW_DIR)/eco_compare.py proof --report $(ECO_PATCH_DIR)/proof/report.json --json $(ECO_PATCH_DIR)/patch.json
	@cp $(ECO_PATCH_DIR)/patch.json $@

# Run the terms check on its own small case, and on a copy of it with a gate outside the spare
# masters, which it must refuse
ECO_COMPARE_CASES := tests/cases/eco_compare
ECO_COMPARE_SELFTEST = python3 $(FLOW_DIR)/eco_compare.py patch --frozen $(ECO_COMPARE_CASES)/frozen.v \
  --sinks $(ECO_COMPARE_CASES)/sink_cells.txt --cell-pins $(ECO_COMPARE_CASES)/cell_pins.txt $(ECO_SPARE_ARGS) \
  --json $(CI_OUT)/eco_compare/patch.json --tcl $(CI_OUT)/eco_compare/patch.tcl
eco-compare-selftest:
	@mkdir -p $(CI_OUT)/eco_compare
	@output=$$($(ECO_COMPARE_SELFTEST) --terms $(ECO_COMPARE_CASES)/terms.txt 2>&1); result=$$?; \
	if [ $$result -eq 0 ] && echo "$$output" | grep -q "patch reaches: out_reg\$$_DFF_P_ (D)"; then \
	  echo "eco compare selftest: terms.txt taken, reaching out_reg"; \
	else \
	  echo "$$output"; echo "eco compare selftest: FAIL, exit $$result on terms in spare masters"; exit 1; \
	fi
	@output=$$($(ECO_COMPARE_SELFTEST) --terms $(ECO_COMPARE_CASES)/bad_master.txt 2>&1); result=$$?; \
	if [ $$result -ne 0 ] && echo "$$output" | grep -q "AND3x1_ASAP7_75t_R, which is not a spare logic master"; then \
	  echo "eco compare selftest: bad_master.txt refused as expected"; \
	else \
	  echo "$$output"; echo "eco compare selftest: FAIL, exit $$result on a gate outside the spare masters"; exit 1; \
	fi

.PHONY: eco-sources eco-synth eco-patch eco-compare-selftest
eco-sources: $(ECO_SOURCES)/patched
eco-synth: $(ECO_RESULTS)/1_synth.v
eco-patch: $(ECO_RESULTS)/patch.json
