# Hand-off views and their checks

HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_RUN ?=
HANDOFF_COMMIT ?=
HANDOFF_SDC_DIR ?= constraints
PIN_ORDER_DEF ?= $(BUILD_DIR)/lnk_top/6_final.def
PIN_ORDER_LANE_LEF ?= $(BUILD_DIR)/lnk_lane/abstract/lnk_lane.lef
PIN_ORDER_CSV ?= $(BUILD_DIR)/pin_order.csv
PIN_ORDER_RST ?= doc/pin_order.rst
PIN_ORDER_RUN ?= $(HANDOFF_RUN)
LANE_SHEET_CSV ?= $(CHECKS_DIR)/lane_sheet.csv
COMPARE_DIR ?= $(CHECKS_DIR)/abstract_compare
COMPARE_TOLERANCE ?= 5.0
COMPARE_PARENT_DERATE ?= 1
COMPARE_ABSTRACT_DIR = abstract$(if $(filter 1,$(COMPARE_PARENT_DERATE)),_derated)
COMPARE_VIEW_DIR ?= $(BUILD_DIR)/lnk_top/abstract

.PHONY: handoff pin-order pin-order-selftest abstract-compare abstract-compare-table

# Copy the views of both levels with a manifest; nothing is built here, and a missing view fails
# The kit has one set of extraction rules, so both timing corners read the same parasitics and
# one SPEF a level, named for that nominal RC corner, is handed off.
# HANDOFF_PREVIOUS names the manifest of the release before, and the manifest then marks each file
# that changed from it.
HANDOFF_PREVIOUS ?=
HANDOFF_BUILD_lnk_lane ?= lnk_lane
HANDOFF_BUILD_lnk_top ?= lnk_top
HANDOFF_LANE_SHEET ?= $(LANE_SHEET_CSV)
HANDOFF_PIN_ORDER ?= $(PIN_ORDER_CSV)
handoff:
	@for level in $(foreach level,$(LEVELS),$(HANDOFF_BUILD_$(level))); do \
	  cmp -s $(SIGNOFF_OUT)/$$level/parasitics/SS.spef $(SIGNOFF_OUT)/$$level/parasitics/FF.spef \
	    || { echo "handoff: the SS and FF parasitics of $$level differ, so one SPEF cannot serve both"; exit 1; }; \
	done
	@python3 $(FLOW_DIR)/handoff.py --out $(HANDOFF_DIR) --run '$(HANDOFF_RUN)' $(if $(HANDOFF_COMMIT),--commit $(HANDOFF_COMMIT)) \
	  $(if $(HANDOFF_PREVIOUS),--previous $(HANDOFF_PREVIOUS)) \
	  $(foreach level,$(LEVELS), \
	    --view $(level)/$(level).gds=$(BUILD_DIR)/$(HANDOFF_BUILD_$(level))/6_final.gds \
	    --view $(level)/$(level).lef=$(BUILD_DIR)/$(HANDOFF_BUILD_$(level))/abstract/$(level).lef \
	    $(foreach corner,ss tt ff,--view $(level)/$(level)_$(corner).lib=$(BUILD_DIR)/$(HANDOFF_BUILD_$(level))/abstract/$(level)_$(corner).lib) \
	    --view $(level)/$(level).v=$(SIGNOFF_OUT)/$(HANDOFF_BUILD_$(level))/layout/final.v \
	    --view $(level)/$(level)_nominal_rc.spef=$(SIGNOFF_OUT)/$(HANDOFF_BUILD_$(level))/parasitics/SS.spef \
	    $(foreach mode,func shift,--view $(level)/$(level).$(mode).sdc=$(HANDOFF_SDC_DIR)/$(level).$(mode).sdc)) \
	  --view pin_order.csv=$(HANDOFF_PIN_ORDER) --view lane_sheet.csv=$(HANDOFF_LANE_SHEET)

# PHY-side pin order from the routed top
pin-order:
	@python3 $(FLOW_DIR)/pin_order.py --def $(PIN_ORDER_DEF) --lane-lef $(PIN_ORDER_LANE_LEF) \
	  --csv $(PIN_ORDER_CSV) --rst $(PIN_ORDER_RST) $(if $(PIN_ORDER_RUN),--run '$(PIN_ORDER_RUN)')

# Each bad layout must be refused with its expected message, and the clean one accepted
pin-order-selftest:
	@status=0; \
	for case in tests/cases/pin_order/*/; do \
	  expect=$$(sed -n 's/^expect: //p' $$case/case.txt); \
	  output=$$(python3 $(FLOW_DIR)/pin_order.py --def $$case/top.def --lanes 3 2>&1); result=$$?; \
	  if [ "$$expect" = accept ] && [ $$result -eq 0 ]; then \
	    echo "pin order selftest: $$(basename $$case) accepted as expected"; \
	  elif [ "$$expect" != accept ] && [ $$result -ne 0 ] && echo "$$output" | grep -Eq "$$expect"; then \
	    echo "pin order selftest: $$(basename $$case) refused as expected"; \
	  else \
	    echo "pin order selftest: FAIL $$(basename $$case) exit $$result, expected /$$expect/"; \
	    echo "$$output" | tail -3; status=1; \
	  fi; \
	done; \
	exit $$status

# Top abstract against flat timing of the same port paths, each model and corner a session
COMPARE_RUNS := flat_SS flat_FF abstract_SS abstract_FF
compare_folder = $(if $(filter flat,$(firstword $(subst _, ,$*))),flat,$(COMPARE_ABSTRACT_DIR))

$(addprefix abstract-compare-,$(COMPARE_RUNS)): abstract-compare-%:
	@mkdir -p $(COMPARE_DIR)/$(compare_folder)
	@COMPARE_MODEL=$(firstword $(subst _, ,$*)) COMPARE_CORNER=$(lastword $(subst _, ,$*)) \
	  COMPARE_OUT=$(COMPARE_DIR)/$(compare_folder) COMPARE_SDC=checks/abstract_compare.sdc \
	  COMPARE_PARENT_DERATE=$(COMPARE_PARENT_DERATE) \
	  COMPARE_LIBS='$(strip $(call checks_libs,$(lastword $(subst _, ,$*))))' \
	  COMPARE_TOP_NETLIST=$(FLAT_TOP_NETLIST) COMPARE_LANE_NETLIST=$(FLAT_LANE_NETLIST) \
	  COMPARE_TOP_SPEF=$(FLAT_TOP_SPEF_$(lastword $(subst _, ,$*))) \
	  COMPARE_LANE_SPEF=$(FLAT_LANE_SPEF_$(lastword $(subst _, ,$*))) \
	  COMPARE_ABSTRACT=$(COMPARE_VIEW_DIR)/lnk_top_$(shell echo $(lastword $(subst _, ,$*)) | tr A-Z a-z).lib \
	  sta -no_splash -threads $(CHECKS_THREADS) -exit checks/abstract_compare.tcl \
	  > $(COMPARE_DIR)/$(compare_folder)_$(lastword $(subst _, ,$*)).log 2>&1; status=$$?; \
	  grep -h "^abstract compare" $(COMPARE_DIR)/$(compare_folder)_$(lastword $(subst _, ,$*)).log; \
	  if [ $$status -ne 0 ]; then grep -h "^Error" $(COMPARE_DIR)/$(compare_folder)_$(lastword $(subst _, ,$*)).log; fi; \
	  exit $$status

abstract-compare: $(addprefix abstract-compare-,$(COMPARE_RUNS))
	@$(MAKE) --no-print-directory abstract-compare-table

abstract-compare-table:
	@python3 checks/abstract_compare.py --reports $(COMPARE_DIR) --abstract $(COMPARE_ABSTRACT_DIR) \
	  --tolerance $(COMPARE_TOLERANCE) \
	  --csv $(COMPARE_DIR)/$(COMPARE_ABSTRACT_DIR).csv --rst $(COMPARE_DIR)/$(COMPARE_ABSTRACT_DIR).rst
