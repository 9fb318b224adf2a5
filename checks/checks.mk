# Project checks beside sign-off

CHECKS_DIR ?= build/checks
CHECKS_BUILD ?= build
CHECKS_THREADS ?= 4
SIGNOFF_OUT ?= build/signoff
CHECKS_PLATFORM ?= $(FLOW_HOME)/platforms/asap7

# Final netlists and extracted parasitics of both levels, from their sign-off runs
FLAT_TOP_NETLIST ?= $(SIGNOFF_OUT)/lnk_top/layout/final.v
FLAT_LANE_NETLIST ?= $(SIGNOFF_OUT)/lnk_lane/layout/final.v
FLAT_TOP_SPEF_SS ?= $(SIGNOFF_OUT)/lnk_top/parasitics/SS.spef
FLAT_TOP_SPEF_FF ?= $(SIGNOFF_OUT)/lnk_top/parasitics/FF.spef
FLAT_LANE_SPEF_SS ?= $(SIGNOFF_OUT)/lnk_lane/parasitics/SS.spef
FLAT_LANE_SPEF_FF ?= $(SIGNOFF_OUT)/lnk_lane/parasitics/FF.spef

# Cells of every threshold flavor at each corner, in the releases that the flow reads;
# the SRAM has a typical view only
CHECKS_CELL_GROUPS := AO:211120 INVBUF:220122 OA:211120 SIMPLE:211120 SEQ:220123
CHECKS_FLAVORS := RVT LVT SLVT
checks_libs = $(foreach vt,$(CHECKS_FLAVORS),$(foreach group,$(CHECKS_CELL_GROUPS),\
  $(wildcard $(CHECKS_PLATFORM)/lib/NLDM/asap7sc7p5t_$(subst :,_$(vt)_$(1)_nldm_,$(group)).lib*))) \
  $(CHECKS_PLATFORM)/lib/NLDM/fakeram_256x128.lib

# Layouts and views for the cell mix
CELL_MIX_LANE_FLOORPLAN_DEF ?= $(CHECKS_BUILD)/lnk_lane/3_1_scan_swap.def
CELL_MIX_LANE_DEF ?= $(CHECKS_BUILD)/lnk_lane/6_final.def
CELL_MIX_TOP_DEF ?= $(CHECKS_BUILD)/lnk_top/6_final.def
CELL_MIX_LEFS ?= $(foreach vt,R L SL,$(CHECKS_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(CHECKS_PLATFORM)/lef/fakeram_256x128.lef $(CHECKS_BUILD)/lnk_lane/abstract/lnk_lane.lef

FLAT_RUNS := func_SS func_FF shift_SS shift_FF

.PHONY: checks flat-timing lane-sheet cell-mix checks-selftest $(addprefix flat-,$(FLAT_RUNS))

# Flat timing, one mode and corner a session
$(addprefix flat-,$(FLAT_RUNS)): flat-%:
	@mkdir -p $(CHECKS_DIR)/flat/$*
	@CHECKS_MODE=$(firstword $(subst _, ,$*)) CHECKS_CORNER=$(lastword $(subst _, ,$*)) \
	  CHECKS_OUT=$(CHECKS_DIR)/flat/$* \
	  CHECKS_LIBS='$(strip $(call checks_libs,$(lastword $(subst _, ,$*))))' \
	  CHECKS_TOP_NETLIST=$(FLAT_TOP_NETLIST) CHECKS_LANE_NETLIST=$(FLAT_LANE_NETLIST) \
	  CHECKS_TOP_SPEF=$(FLAT_TOP_SPEF_$(lastword $(subst _, ,$*))) \
	  CHECKS_LANE_SPEF=$(FLAT_LANE_SPEF_$(lastword $(subst _, ,$*))) \
	  CHECKS_SDC=constraints/lnk_top.$(firstword $(subst _, ,$*)).sdc \
	  sta -no_splash -threads $(CHECKS_THREADS) -exit checks/flat_timing.tcl \
	  > $(CHECKS_DIR)/flat/$*.log 2>&1; status=$$?; \
	  grep -h "^flat timing" $(CHECKS_DIR)/flat/$*.log; \
	  if [ $$status -ne 0 ]; then grep -h "^Error" $(CHECKS_DIR)/flat/$*.log; fi; exit $$status

flat-timing: $(addprefix flat-,$(FLAT_RUNS))

# Per-lane sheet from the flat reports
lane-sheet:
	@python3 checks/lane_sheet.py --reports $(CHECKS_DIR)/flat \
	  --rst $(CHECKS_DIR)/lane_sheet.rst --csv $(CHECKS_DIR)/lane_sheet.csv

# Threshold mix, utilization and lane channels
cell-mix:
	@python3 checks/cell_mix.py --lane-netlist $(FLAT_LANE_NETLIST) --top-netlist $(FLAT_TOP_NETLIST) \
	  --lane-floorplan-def $(CELL_MIX_LANE_FLOORPLAN_DEF) --lane-def $(CELL_MIX_LANE_DEF) \
	  --top-def $(CELL_MIX_TOP_DEF) $(addprefix --lef ,$(CELL_MIX_LEFS)) --report $(CHECKS_DIR)/cell_mix.csv

# Insertion and skew of every clock from the flat runs' clock arrivals, for the integration notes
.PHONY: clock-summary
clock-summary:
	@python3 checks/clock_summary.py $(foreach run,$(FLAT_RUNS),$(run)=$(CHECKS_DIR)/flat/$(run)/clock_arrival.csv)

# Every check, each run even when an earlier one fails
checks:
	@status=0; \
	for target in flat-timing lane-sheet cell-mix; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# Each check on its own bad inputs, which it must refuse
checks-selftest:
	@python3 checks/selftest.py --cases tests/cases --work $(CHECKS_DIR)/selftest \
	  --libs '$(strip $(call checks_libs,SS))' $(addprefix --lef ,$(filter-out %/lnk_lane.lef,$(CELL_MIX_LEFS)))

# Repeaters of the routed top and lane by net class and origin
# A repeater takes the label of the first of these layouts that holds it, and "routed" when none does.
BUFFER_COUNT_NETLIST ?= $(CHECKS_BUILD)/lnk_top/6_final.v
BUFFER_COUNT_OUT ?= $(CHECKS_DIR)/buffer_count
BUFFER_COUNT_STAGES ?= before_repair=$(CHECKS_BUILD)/lnk_top/3_3_scan_stitch.def \
  placement=$(CHECKS_BUILD)/lnk_top/3_5_place_detail.def clock_tree=$(CHECKS_BUILD)/lnk_top/4_cts.def \
  global_route=$(CHECKS_BUILD)/lnk_top/5_1_grt.def
BUFFER_COUNT_LANE_NETLIST ?= $(CHECKS_BUILD)/lnk_lane/6_final.v
BUFFER_COUNT_LANE_OUT ?= $(CHECKS_DIR)/buffer_count_lane
BUFFER_COUNT_LANE_STAGES ?= before_repair=$(CHECKS_BUILD)/lnk_lane/3_3_scan_stitch.def \
  placement=$(CHECKS_BUILD)/lnk_lane/3_5_place_detail.def clock_tree=$(CHECKS_BUILD)/lnk_lane/4_cts.def \
  global_route=$(CHECKS_BUILD)/lnk_lane/5_1_grt.def
BUFFER_COUNT_LANE_LEFS ?= $(foreach vt,R L SL,$(CHECKS_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: buffer-count buffer-count-selftest

# Count both levels, each even when the other fails
buffer-count:
	@status=0; \
	python3 checks/buffer_count.py --level top --netlist $(BUFFER_COUNT_NETLIST) \
	  $(addprefix --lef ,$(CELL_MIX_LEFS)) $(addprefix --stage ,$(BUFFER_COUNT_STAGES)) \
	  --last-stage routed --out $(BUFFER_COUNT_OUT) || status=1; \
	python3 checks/buffer_count.py --level lane --netlist $(BUFFER_COUNT_LANE_NETLIST) \
	  $(addprefix --lef ,$(BUFFER_COUNT_LANE_LEFS)) $(addprefix --stage ,$(BUFFER_COUNT_LANE_STAGES)) \
	  --last-stage routed --out $(BUFFER_COUNT_LANE_OUT) || status=1; \
	exit $$status

# Each case names its outcome and the lines that the count must print, and its level when not the top
buffer-count-selftest:
	@mkdir -p $(CHECKS_DIR)/buffer_count_selftest
	@status=0; cases=0; \
	for netlist in tests/cases/buffer_count/*.v; do \
	  [ -f $$netlist ] || continue; \
	  cases=$$((cases + 1)); \
	  name=$$(basename $$netlist .v); \
	  log=$(CHECKS_DIR)/buffer_count_selftest/$$name.log; \
	  level=$$(sed -n 's|^// level: *||p' $$netlist); \
	  [ -n "$$level" ] || level=top; \
	  if [ "$$level" != top ] && [ "$$level" != lane ]; then \
	    echo "buffer count selftest: FAIL $$name names no single level of top or lane"; status=1; continue; \
	  fi; \
	  python3 checks/buffer_count.py --level $$level --netlist $$netlist \
	    $(addprefix --lef ,$(filter-out %/lnk_lane.lef,$(CELL_MIX_LEFS))) \
	    --out $(CHECKS_DIR)/buffer_count_selftest/$$name > $$log 2>&1 && outcome=accepted || outcome=refused; \
	  expected=$$(sed -n 's|^// expect \([a-z]*\): .*|\1|p' $$netlist | sort -u); \
	  if [ "$$expected" != accepted ] && [ "$$expected" != refused ]; then \
	    echo "buffer count selftest: FAIL $$name names no single outcome"; status=1; continue; \
	  fi; \
	  if [ $$outcome != $$expected ]; then \
	    echo "buffer count selftest: FAIL $$name $$outcome, expected $$expected (see $$log)"; status=1; continue; \
	  fi; \
	  if sed -n 's|^// expect [a-z]*: ||p' $$netlist | while IFS= read -r pattern; do \
	       grep -qE -- "$$pattern" $$log || { echo "buffer count selftest: FAIL $$name printed no /$$pattern/"; exit 1; }; \
	     done; then \
	    echo "buffer count selftest: $$name $$outcome as expected"; \
	  else \
	    status=1; \
	  fi; \
	done; \
	if [ $$cases -eq 0 ]; then echo "buffer count selftest: FAIL no case found"; status=1; fi; \
	if [ $$status -eq 0 ]; then echo "buffer count selftest: PASS, $$cases cases"; fi; \
	exit $$status

# Spare clusters of both levels, each final layout against its placed one
# The mix, the level's reach and the top's control band come from the grid that the layout stage
# wrote, so the check judges what the flow was asked to place.
SPARE_LEFS_lnk_lane = $(BUFFER_COUNT_LANE_LEFS)
SPARE_LEFS_lnk_top = $(CELL_MIX_LEFS)
SPARE_BANDS_lnk_top := control
SPARE_OPTIONS = python3 -c 'import json, sys; grid = json.load(open(sys.argv[1])); \
  print("--reach %s" % grid["reach_um"], *("--band %s:%s:%s" % (band["name"], ",".join(map(str, band["box"])), \
  band["reach_um"]) for band in grid["bands"]))'

# $(1) level, $(2) layout, $(3) placed layout or nothing, $(4) figures, $(5) more options or nothing
define spare_check_run
grid=$(CHECKS_BUILD)/$(1)/spares.json; \
if [ ! -f $$grid ]; then echo "spare check: FAIL $(1): no spare grid $$grid"; exit 1; fi; \
options=$$($(SPARE_OPTIONS) $$grid) || { echo "spare check: FAIL $(1): cannot read $$grid"; exit 1; }; \
for band in $(SPARE_BANDS_$(1)); do \
  case " $$options" in *" --band $$band:"*) ;; \
  *) echo "spare check: FAIL $(1): $$grid has no band $$band"; exit 1;; esac; \
done; \
echo "spare check: $(1), $(2)$(if $(3), against $(3))"; \
python3 checks/spare_check.py --def $(2) $(if $(3),--start $(3)) --mix $$grid $$options \
  $(addprefix --lef ,$(SPARE_LEFS_$(1))) --json $(4) $(5)
endef

.PHONY: spare-check $(addprefix spare-check-,$(LEVELS)) ci-spare-check
$(addprefix spare-check-,$(LEVELS)): spare-check-%:
	@$(call spare_check_run,$*,$(CHECKS_BUILD)/$*/6_final.def,$(CHECKS_BUILD)/$*/3_5_place_detail.def,$(CHECKS_DIR)/spares_$*.json)

# Check both levels, each even when the other fails
spare-check:
	@status=0; \
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory spare-check-$$level || status=1; \
	done; \
	exit $$status

# The placed lane of CI's flow run, which has no earlier layout to match
ci-spare-check: $(BUILD_DIR)/lnk_lane/3_4_place_resize.odb
	@mkdir -p $(CI_OUT)
	@$(call spare_check_run,lnk_lane,$(BUILD_DIR)/lnk_lane/3_4_place_resize.def,,$(CI_OUT)/spares_lnk_lane.json)

# Both levels as make rebuilds them, against the final layouts and views of release 1.3
# GDS streams carry the date on which they were written, so they are left out.
.PHONY: release-hashes release-hashes-write release-hashes-selftest
RELEASE_HASHES ?= runs/release_1_6.sha256
RELEASE_FILES := $(foreach level,$(LEVELS),$(level)/6_final.def $(level)/abstract/$(level).lef \
  $(foreach corner,ss tt ff,$(level)/abstract/$(level)_$(corner).lib))
RELEASE_RUN ?= $(HANDOFF_RUN)
RELEASE_COMMIT ?= $(HANDOFF_COMMIT)

release-hashes:
	@python3 checks/release_hashes.py --expect $(RELEASE_HASHES) --build $(CHECKS_BUILD) $(addprefix --file ,$(RELEASE_FILES))

# Write the list from the build of a recorded run
release-hashes-write:
	@python3 checks/release_hashes.py --write $(RELEASE_HASHES) --build $(CHECKS_BUILD) $(addprefix --file ,$(RELEASE_FILES)) \
	  --run '$(RELEASE_RUN)' $(if $(RELEASE_COMMIT),--commit $(RELEASE_COMMIT))

# Each case lists hashes of the small build in its folder and names the line that the check must print
RELEASE_CASES := tests/cases/release_hashes
RELEASE_CASE_FILES := level/6_final.def level/level_ss.lib
release_hashes_case = python3 checks/release_hashes.py --build $(RELEASE_CASES)/build $(addprefix --file ,$(RELEASE_CASE_FILES))

release-hashes-selftest:
	@mkdir -p $(CHECKS_DIR)/release_hashes_selftest
	@status=0; \
	for case in $(RELEASE_CASES)/*.sha256; do \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  output=$$($(release_hashes_case) --expect $$case 2>&1); result=$$?; \
	  if [ "$$expect" = PASS ] && [ $$result -eq 0 ]; then \
	    echo "release hashes selftest: $$(basename $$case) accepted as expected"; \
	  elif [ "$$expect" != PASS ] && [ $$result -ne 0 ] && echo "$$output" | grep -qF -- "$$expect"; then \
	    echo "release hashes selftest: $$(basename $$case) refused as expected"; \
	  else \
	    echo "release hashes selftest: FAIL $$(basename $$case) exit $$result, expected '$$expect'"; status=1; \
	  fi; \
	done; \
	output=$$($(release_hashes_case) --expect $(RELEASE_CASES)/absent.sha256 2>&1); result=$$?; \
	if [ $$result -ne 0 ] && echo "$$output" | grep -qF "FAIL, no list"; then \
	  echo "release hashes selftest: a missing list refused as expected"; \
	else \
	  echo "release hashes selftest: FAIL a missing list gave exit $$result"; status=1; \
	fi; \
	written=$(CHECKS_DIR)/release_hashes_selftest/written.sha256; rm -f $$written; \
	if $(release_hashes_case) --write $$written --run selftest > /dev/null && \
	   $(release_hashes_case) --expect $$written > /dev/null; then \
	  echo "release hashes selftest: a written list accepted as expected"; \
	else \
	  echo "release hashes selftest: FAIL a list written from the case build was not accepted"; status=1; \
	fi; \
	exit $$status
