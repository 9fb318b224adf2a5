# Tool commands of the flow

TOOLS_DIR ?= tools
FLOW_THREADS ?= 8

# Synthesis, by the project's script
SYNTH_RUN = gatesyn $(TOOLS_DIR)/synth.tcl

# Place and route, running the flow's OpenROAD scripts
PNR_RUN = laypnr -threads $(FLOW_THREADS) -no_splash -exit

# Pictures of a layout, from its DEF
IMAGE_RUN = QT_QPA_PLATFORM=offscreen openroad -threads $(FLOW_THREADS) -no_splash -exit

# Versions that go into every stage stamp
TOOL_VERSIONS := $(shell gatesyn --version 2>/dev/null; laypnr --version 2>/dev/null | head -1; \
                   eqcheck --version 2>/dev/null | head -1)

# Equivalence of a placed netlist with the RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one level below. Scan outputs are tied in the RTL and leave both sides.
# Where the reference holds an x (an out-of-range read, a full case), any value may stand for it.
# $(1) level, $(2) netlist without scan outputs, $(3) synthesis stages, $(4) folder,
# $(5) top module, $(6) RTL sources, $(7) Liberty files, $(8) clock ports, $(9) black boxes
define run_equiv
	@rm -rf $(4)
	@mkdir -p $(4)/in
	@cp $(2) $(4)/in/netlist.v
	@cp -r $(3) $(4)/in/stages
	@echo "equivalence: reference of $(5)"
	@gatesyn ref --top $(5) $(addprefix --lib ,$(7)) -y $(RTL_DIR) $(addprefix --blackbox ,$(9)) \
	  --remove-port scan_out --findings $(4)/in/reference.findings -o $(4)/in/reference.v $(6) \
	  > $(4)/reference.log 2>&1
	@golden_x=free; \
	  grep -qE '^(x|undriven|full_case|parallel_case) ' $(4)/in/reference.findings && golden_x=dont_care; \
	  sed -e 's|@TOP@|$(5)|' -e "s|@GOLDEN_X@|$$golden_x|" -e "s|@LIBERTY@|$(foreach lib,$(realpath $(7)),'$(lib)',)|" -e 's|,]|]|' \
	  -e 's|@CLOCKS@|$(subst $(space),$(comma) ,$(strip $(8)))|' -e 's|@THREADS@|$(FLOW_THREADS)|' \
	  $(TOOLS_DIR)/equiv_job.yaml > $(4)/job.yaml
	@echo "equivalence: $(notdir $(2)) against the RTL"
	@cd "$$(readlink -f $(4))" && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -h "Verdict" eqcheck.out; exit $$status
endef

comma := ,
empty :=
space := $(empty) $(empty)

# Routed repair of the top by the router's own loop, in place of the flow's repair and reroute
ECO_HOOK_lnk_top = $(TOOLS_DIR)/eco_hook.tcl

# Repair settings of a level, sourced by every stage once its database is open
REPAIR_HOOK_lnk_top = $(TOOLS_DIR)/repair_hook.tcl

# Timing settings of a level's views, sourced before the timing model is written
VIEWS_HOOK_lnk_top = $(TOOLS_DIR)/views_hook.tcl

# Two netlists compared register by register, for the functional ECO; the exit status is the
# checker's own: 0 equal, 1 a difference, anything else no answer
# $(1) golden netlist, $(2) candidate netlist, $(3) folder, $(4) top module, $(5) Liberty files,
# $(6) clock ports, $(7) threads
define run_eco_equiv
rm -rf $(3); mkdir -p $(3)/in; cp $(1) $(3)/in/golden.v; cp $(2) $(3)/in/candidate.v; \
sed -e 's|@TOP@|$(4)|' -e "s|@LIBERTY@|$(foreach lib,$(realpath $(5)),'$(lib)',)|" -e 's|,]|]|' \
  -e 's|@CLOCKS@|$(subst $(space),$(comma) ,$(strip $(6)))|' -e 's|@THREADS@|$(7)|' \
  $(TOOLS_DIR)/eco_equiv_job.yaml > $(3)/job.yaml; \
cd "$$(readlink -f $(3))" && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
grep -h "Verdict" eqcheck.out; exit $$status
endef

# Pictures that highlight cells, which needs the viewer's own window, drawn off screen
IMAGE_GUI_RUN = QT_QPA_PLATFORM=offscreen openroad -gui -threads $(FLOW_THREADS) -no_splash -exit
