# Kuldiga-LNK

SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all sim model views signoff signoff-lnk_lane signoff-lnk_top ci ci-bench ci-early ci-early-checks ci-flow
all: sim

include tools/tools.mk
include flow/flow.mk
include flow/backend.mk
include tb/bench.mk
include checks/checks.mk
include flow/handoff.mk
-include checks/scan.mk
-include tools/sim.mk
-include formal/model.mk
include flow/functional_eco.mk

# Benches of both levels
sim: bench-lane bench-top

# Sign-off of each level, the lane first; each run empties its own folder
SIGNOFF_OUT ?= build/signoff
# --record for the run whose figures go into runs/signoff.csv
SIGNOFF_FLAGS ?=
SIGNOFF_RELEASE_OUT ?= build/signoff_release

signoff-lnk_lane: backend-lnk_lane
	signoff run signoff/lnk_lane.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/lnk_lane

signoff-lnk_top: backend-lnk_top
	signoff run signoff/lnk_top.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/lnk_top

# Every level from the sources to GDS, the sign-off runs and the project's own checks: flat
# timing with the per-lane sheet and the cell mix, the scan shift simulation, the four-state
# simulation, the PHY-side pin order and the repeater count. The lane's sign-off runs beside the
# top's layout, which needs only the lane's views. The functional ECO patches the routed top
# beside the top's sign-off run, and the frozen levels' checks run beside the patched top's sign-off,
# so that one sign-off run goes at a time. The patched top's views, checks and bench follow.
# The own checks run even when a sign-off run fails, and the target fails if any failed.
signoff:
	@status=0; \
	$(MAKE) backend-lnk_lane || status=1; \
	$(MAKE) -j2 signoff-lnk_lane backend-lnk_top || status=1; \
	$(MAKE) -j2 signoff-lnk_top eco || status=1; \
	$(MAKE) -j2 signoff-lnk_top_eco frozen-checks || status=1; \
	for target in eco-views eco-checks eco-bench eco-abstract-compare; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# The project's checks of the frozen levels, each run even when an earlier one fails
.PHONY: frozen-checks
frozen-checks:
	@status=0; \
	for target in checks scan-shift xprop pin-order buffer-count release-hashes; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# The release bars at both levels, on the layouts that make signoff built, against the figures
# that its recorded run wrote into runs/signoff.csv
.PHONY: signoff-release
signoff-release:
	@status=0; \
	for level in $(LEVELS) $(ECO_LEVEL); do \
	  signoff run signoff/$$level.toml --release --out $(SIGNOFF_RELEASE_OUT)/$$level || status=1; \
	done; \
	exit $$status

# Continuous integration: the sources' checks and benches (the top's also with its receive
# latency monitors), the lane through global placement with its equivalence and floorplan
# targets, early sign-off of both levels, and the project's checks on their own bad inputs
CI_OUT ?= build/ci

ci-bench:
	signoff run signoff/lnk_lane.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/lnk_lane.bench
	signoff run signoff/lnk_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/lnk_top.bench

ci-flow: ci-lane-place ci-equiv ci-floorplan

# The top's early check reads only its synthesized netlist, for which the placed lane's abstract
# serves, so CI routes no lane
ci-early:
	$(MAKE) LANE_VIEW_STAGE=placed ci-early-checks

ci-early-checks: $(BUILD_DIR)/lnk_lane/3_5_place_detail.odb $(BUILD_DIR)/lnk_top/1_synth.v
	signoff run signoff/lnk_lane.toml --early $(BUILD_DIR)/lnk_lane/3_5_place_detail.def --out $(CI_OUT)/lnk_lane.early
	signoff run signoff/lnk_top.toml --early $(BUILD_DIR)/lnk_top/1_synth.v --out $(CI_OUT)/lnk_top.early

ci: ci-bench bench-top ci-eco eco-bench ci-flow ci-early checks-selftest release-hashes-selftest eco-reroutes-selftest scan-shift-selftest xprop xprop-selftest pin-order-selftest buffer-count-selftest

# Pictures for the README, made from the routed layouts: the patched top, its patched region and the lane
.PHONY: images
images: $(ECO_RESULTS)/route.png $(ECO_RESULTS)/eco_region.png $(BUILD_DIR)/lnk_lane/route.png
	@mkdir -p doc/images
	convert $(ECO_RESULTS)/route.png -resize 1200x doc/images/lnk_top.png
	convert $(ECO_RESULTS)/eco_region.png -resize 1200x doc/images/lnk_top_eco_region.png
	convert $(BUILD_DIR)/lnk_lane/route.png -resize 300x doc/images/lnk_lane.png
