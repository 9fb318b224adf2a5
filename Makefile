# Kuldiga-LNK

SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all sim model signoff signoff-lnk_lane signoff-lnk_top ci ci-bench ci-early \
  ci-early-checks ci-flow
all: sim

# Sign-off of each level, the lane first; each run empties its own folder
# The top's views read its sign-off extraction, so the folder is named before the flow is read.
SIGNOFF_OUT ?= build/signoff
# --record for the run whose figures go into runs/signoff.csv
SIGNOFF_FLAGS ?=
SIGNOFF_RELEASE_OUT ?= build/signoff_release

include tools/tools.mk
include flow/flow.mk
include flow/backend.mk
include tb/bench.mk
include checks/checks.mk
include flow/handoff.mk
-include checks/scan.mk
-include tools/sim.mk
-include formal/model.mk

# Benches of both levels
sim: bench-lane bench-top

signoff-lnk_lane: backend-lnk_lane
	signoff run signoff/lnk_lane.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/lnk_lane

signoff-lnk_top: backend-lnk_top
	signoff run signoff/lnk_top.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/lnk_top

# Both levels from the sources to GDS and views, the sign-off runs and the project's own checks
# The lane's sign-off runs beside the top's layout, which needs only the lane's views, so that one
# sign-off run goes at a time. The top's views follow its sign-off run, whose extraction they read.
# Every step runs even when an earlier one fails, and the target fails if any failed.
SIGNOFF_CHECKS := checks scan-shift xprop pin-order buffer-count spare-check release-hashes abstract-compare
signoff:
	@status=0; \
	$(MAKE) backend-lnk_lane || status=1; \
	$(MAKE) -j2 signoff-lnk_lane backend-lnk_top || status=1; \
	$(MAKE) signoff-lnk_top || status=1; \
	$(MAKE) views-lnk_top || status=1; \
	for target in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || { echo "signoff: $$target failed"; status=1; }; \
	done; \
	exit $$status

# The release bars at both levels, on the layouts that make signoff built,
# against the figures that its recorded run wrote into runs/signoff.csv
.PHONY: signoff-release
signoff-release:
	@status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --release --out $(SIGNOFF_RELEASE_OUT)/$$level || status=1; \
	done; \
	exit $$status

# Continuous integration: the sources' checks and benches (the top's also with its receive
# latency monitors), the ECO's patched design and bench, the lane through global placement with
# its equivalence, floorplan and spare targets, early sign-off of both levels, and the project's
# checks on their own bad inputs
CI_OUT ?= build/ci

ci-bench:
	signoff run signoff/lnk_lane.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/lnk_lane.bench
	signoff run signoff/lnk_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/lnk_top.bench

ci-flow: ci-lane-place ci-equiv ci-floorplan ci-spare-check

# The top's early check reads only its synthesized netlist, for which the placed lane's abstract
# serves, so CI routes no lane
ci-early:
	$(MAKE) LANE_VIEW_STAGE=placed ci-early-checks

ci-early-checks: $(BUILD_DIR)/lnk_lane/3_5_place_detail.odb $(BUILD_DIR)/lnk_top/1_synth.v
	signoff run signoff/lnk_lane.toml --early $(BUILD_DIR)/lnk_lane/3_5_place_detail.def --out $(CI_OUT)/lnk_lane.early
	signoff run signoff/lnk_top.toml --early $(BUILD_DIR)/lnk_top/1_synth.v --out $(CI_OUT)/lnk_top.early

CI_SELFTESTS := checks-selftest release-hashes-selftest scan-shift-selftest xprop-selftest pin-order-selftest \
  buffer-count-selftest
ci: ci-bench bench-top ci-flow ci-early xprop $(CI_SELFTESTS)

# Pictures for the README, made from the routed layouts
.PHONY: images
images: $(BUILD_DIR)/lnk_top/route.png $(BUILD_DIR)/lnk_top/spares.png $(BUILD_DIR)/lnk_lane/route.png
	@mkdir -p doc/images
	convert $(BUILD_DIR)/lnk_top/route.png -resize 1200x doc/images/lnk_top.png
	convert $(BUILD_DIR)/lnk_top/spares.png -resize 1200x doc/images/lnk_top_spares.png
	convert $(BUILD_DIR)/lnk_lane/route.png -resize 300x doc/images/lnk_lane.png
