# Project checks on the ECO'd top

# Every figure of the ECO'd top goes here, apart from the frozen top's
ECO_CHECKS_DIR ?= $(BUILD_DIR)/checks_eco
ECO_CHECK_START = $(BUILD_DIR)/lnk_top/6_final.def
ECO_USED_SPARES = $(ECO_RESULTS)/spares_used.json
ECO_TECH_LEF ?= $(CHECKS_PLATFORM)/lef/asap7_tech_1x_201209.lef
ECO_FROZEN_PIN_ORDER = $(PIN_ORDER_CSV)
ECO_FROZEN_CHAINS = $(SCAN_DIR)/lnk_top/chains.txt

# Target on the repeaters off the top's clock trees, set in release 1.1
ECO_REPEATER_LIMIT := 23300

# The flat checks read the ECO's sign-off netlist and extraction, with the frozen lane in all eight places
ECO_CHECK_VARS = CHECKS_DIR=$(ECO_CHECKS_DIR) FLAT_TOP_NETLIST=$(SIGNOFF_OUT)/$(ECO_LEVEL)/layout/final.v \
  FLAT_TOP_SPEF_SS=$(SIGNOFF_OUT)/$(ECO_LEVEL)/parasitics/SS.spef \
  FLAT_TOP_SPEF_FF=$(SIGNOFF_OUT)/$(ECO_LEVEL)/parasitics/FF.spef CELL_MIX_TOP_DEF=$(ECO_RESULTS)/6_final.def
ECO_XPROP_SOURCES = $(ECO_SOURCES)/rtl/lnk_pkg.sv $(filter-out %/lnk_pkg.sv,$(ECO_RTL_FILES)) $(SIM_CELL_MODELS) \
  $(ECO_SOURCES)/tb/fakeram_256x128.sv $(ECO_SOURCES)/tb/lnk_xprop_tb.sv

# The spare check comes first, since the scan shift check counts the used spare flops that it lists
ECO_CHECKS := eco-spare-check eco-flat-checks eco-scan-shift eco-xprop eco-pin-order eco-buffer-count \
  eco-reroutes eco-layers eco-abstract-compare

.PHONY: eco-checks $(ECO_CHECKS) eco-layers-selftest

# Every check, each run even when an earlier one fails
eco-checks:
	@status=0; \
	for target in $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || { echo "eco checks: $$target failed"; status=1; }; \
	done; \
	exit $$status

# Used spares listed, and every other spare as it was placed
eco-spare-check:
	@$(call spare_check_run,lnk_top,$(ECO_RESULTS)/6_final.def,$(CHECKS_BUILD)/lnk_top/3_5_place_detail.def,$(ECO_CHECKS_DIR)/spares.json,--used $(ECO_USED_SPARES))

# Flat timing of all eight lane placements, the per-lane sheet and the cell mix
eco-flat-checks:
	@$(MAKE) --no-print-directory $(ECO_CHECK_VARS) checks

# Flush every chain, and hold each chain's length to the frozen top's
# The flags join the chains, so the chains must together be longer by exactly the used spare flops,
# which the spare check lists.
eco-scan-shift: $$(SCAN_DIR)/cells.v
	@echo "scan shift: $(ECO_LEVEL), final netlist, lanes from the $(call scan_stage,lnk_lane) netlist"
	@python3 checks/scan_shift.py $(SCAN_SHIFT_ARGS) --top lnk_top --scan-clock scan_clk \
	  --netlist $(ECO_RESULTS)/6_final.v --netlist $(call scan_netlist,lnk_lane) --out $(ECO_CHECKS_DIR)/scan_shift
	@for file in $(ECO_FROZEN_CHAINS) $(ECO_CHECKS_DIR)/spares.json; do \
	  [ -f $$file ] || { echo "scan shift: FAIL no $$file, which make scan-shift-lnk_top or eco-spare-check writes"; exit 1; }; \
	done; \
	flops=$$(grep -c '"master": "SDFH' $(ECO_CHECKS_DIR)/spares.json); \
	awk -v flops=$$flops -v table=$(ECO_CHECKS_DIR)/scan_chains.csv ' \
	  FNR == 1 { next }; \
	  NR == FNR { frozen[$$1 " " $$2] = $$3; next }; \
	  { key = $$1 " " $$2; seen[key] = 1; known = key in frozen; before = known ? frozen[key] : 0; \
	    added = $$3 - before; total += added; \
	    if (!known) { print "scan shift: FAIL chain " $$1 " -> " $$2 " is not in the frozen top"; faults++ } \
	    else if (added < 0) { print "scan shift: FAIL chain " $$1 " -> " $$2 " lost " (-added) " flops"; faults++ } \
	    else if (added > 0) print "scan shift: chain " $$1 " -> " $$2 ": " before " flops in the frozen top, " $$3 " now"; \
	    rows[++count] = $$1 "," $$2 "," (known ? before : "") "," $$3 "," added }; \
	  END { for (key in frozen) if (!(key in seen)) { print "scan shift: FAIL chain " key " of the frozen top is gone"; faults++ } \
	    print "input,output,frozen_flops,flops,added" > table; for (row = 1; row <= count; row++) print rows[row] > table; \
	    if (flops == 0) { print "scan shift: FAIL the spare check lists no used spare flop"; faults++ } \
	    if (total != flops) { print "scan shift: FAIL the chains gained " total " flops, the used spare flops are " flops; faults++ } \
	    if (faults) exit 1; \
	    print "scan shift: PASS, " count " chains, " total " more flops than in the frozen top, table " table }' \
	  $(ECO_FROZEN_CHAINS) $(ECO_CHECKS_DIR)/scan_shift/chains.txt

# No control output unknown after reset, with the patched RTL
eco-xprop: $(ECO_SOURCES)/patched
	@$(MAKE) --no-print-directory SIM_DIR=$(ECO_CHECKS_DIR)/xprop XPROP_SOURCES='$(ECO_XPROP_SOURCES)' xprop

# PHY-side pin order, which must be the frozen top's
eco-pin-order:
	@mkdir -p $(ECO_CHECKS_DIR)
	@[ -f $(ECO_FROZEN_PIN_ORDER) ] || { echo "pin order: FAIL no $(ECO_FROZEN_PIN_ORDER) of the frozen top, which make pin-order writes"; exit 1; }
	@$(MAKE) --no-print-directory PIN_ORDER_DEF=$(ECO_RESULTS)/6_final.def PIN_ORDER_CSV=$(ECO_CHECKS_DIR)/pin_order.csv \
	  PIN_ORDER_RST=$(ECO_CHECKS_DIR)/pin_order.rst pin-order
	@if cmp -s $(ECO_CHECKS_DIR)/pin_order.csv $(ECO_FROZEN_PIN_ORDER); then \
	  echo "pin order: PASS, the ECO'd top keeps the frozen top's PHY-side pin order"; \
	else \
	  echo "pin order: FAIL, $(ECO_CHECKS_DIR)/pin_order.csv differs from $(ECO_FROZEN_PIN_ORDER)"; \
	  diff $(ECO_FROZEN_PIN_ORDER) $(ECO_CHECKS_DIR)/pin_order.csv | head -5; exit 1; \
	fi

# Repeaters off the clock trees; the count leaves every cell named as a spare out, used ones too
eco-buffer-count:
	@python3 checks/buffer_count.py --level top --netlist $(ECO_RESULTS)/6_final.v \
	  $(addprefix --lef ,$(CELL_MIX_LEFS)) $(addprefix --stage ,$(BUFFER_COUNT_STAGES)) \
	  --last-stage routed --out $(ECO_CHECKS_DIR)/buffer_count
	@awk -F, -v limit=$(ECO_REPEATER_LIMIT) 'NR > 1 && $$1 != "clock tree" { total += $$5 } \
	  END { if (total > limit) { print "buffer count: FAIL " total " repeaters off the clock trees, limit " limit; exit 1 } \
	    print "buffer count: PASS, " total " repeaters off the clock trees, limit " limit }' \
	  $(ECO_CHECKS_DIR)/buffer_count/buffer_count.csv

# Nets that the ECO rerouted, with and without a change of their pins
eco-reroutes:
	@mkdir -p $(ECO_CHECKS_DIR)
	@python3 checks/eco_reroutes.py --start $(ECO_CHECK_START) --final $(ECO_RESULTS)/6_final.def \
	  --used $(ECO_USED_SPARES) --report $(ECO_CHECKS_DIR)/eco_reroutes.tsv

# Metal and via layers whose wiring the ECO changed, and those it left as they were
eco-layers:
	@python3 checks/eco_layers.py --start $(ECO_CHECK_START) --final $(ECO_RESULTS)/6_final.def \
	  --lef $(ECO_TECH_LEF) --json $(ECO_CHECKS_DIR)/eco_layers.json

# The ECO'd top's abstract against flat timing of the ECO'd top with its lanes
eco-abstract-compare:
	@$(MAKE) --no-print-directory $(ECO_CHECK_VARS) COMPARE_VIEW_DIR=$(ECO_RESULTS)/abstract \
	  COMPARE_DIR=$(ECO_CHECKS_DIR)/abstract_compare abstract-compare

# Each case names its outcome and the lines that the comparison must print
ECO_LAYER_CASES := tests/cases/eco_layers
eco-layers-selftest:
	@status=0; cases=0; \
	for case in $(ECO_LAYER_CASES)/*/; do \
	  name=$$(basename $$case); cases=$$((cases + 1)); \
	  expect=$$(sed -n 's/^expect: //p' $$case/case.txt); \
	  output=$$(python3 checks/eco_layers.py --start $(ECO_LAYER_CASES)/start.def --final $$case/final.def \
	    --lef $(ECO_TECH_LEF) 2>&1); result=$$?; \
	  if [ "$$expect" = accept ] && [ $$result -eq 0 ]; then outcome=accepted; \
	  elif [ "$$expect" = refuse ] && [ $$result -ne 0 ]; then outcome=refused; \
	  else echo "eco layers selftest: FAIL $$name exit $$result, expected to $$expect"; echo "$$output" | tail -3; status=1; continue; fi; \
	  missed=$$(sed -n 's/^print: //p' $$case/case.txt | while IFS= read -r pattern; do \
	    echo "$$output" | grep -qE -- "$$pattern" || echo "$$pattern"; done); \
	  if [ -n "$$missed" ]; then echo "eco layers selftest: FAIL $$name printed no /$$missed/"; status=1; continue; fi; \
	  echo "eco layers selftest: $$name $$outcome as expected"; \
	done; \
	if [ $$cases -eq 0 ]; then echo "eco layers selftest: FAIL no case found"; status=1; fi; \
	if [ $$status -eq 0 ]; then echo "eco layers selftest: PASS, $$cases cases"; fi; \
	exit $$status
