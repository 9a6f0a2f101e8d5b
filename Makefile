BUILD ?= build
PYTHON ?= python3
THREADS ?= 4

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

.PHONY: all
all: cases sim

# CI judges the constraints on the placed databases.
KF_TILE_EARLY = $(BUILD)/kf_tile/5_scan_stitch.def
KF_TOP_EARLY = $(BUILD)/kf_top/6_detail_place.def

include tools/tools.mk
include model/model.mk
include tb/tb.mk
include flow/flow.mk
include flow/eco.mk
include flow/handoff/handoff.mk
include signoff/signoff.mk

# CONTINUOUS INTEGRATION
# Each step is a make target; scripts/ci_steps.sh runs them side by side and
# prints the closing count. A step after a colon is a prerequisite. The top's
# function checks take longest, so they start first, beside the tile's and the
# layout steps. top-place builds the tile through its views and the top
# through detailed placement, which early-top and floorplan-check then share.
CI_STEPS = bump-sources-check model-test sim-x bench-top layout-ci bench-tile top-place:layout-ci early-tile:layout-ci \
	equiv-tile:layout-ci early-top:top-place floorplan-check:top-place

# CI_JOBS processors for the whole run, shared by CI_LANES steps at a time
# (one fewer than the processors unless set). The steps of CI_LEAD keep their
# priority, and the others take what they leave idle.
CI_JOBS ?= 12
CI_LANES ?=
CI_LEAD = bench-top

.PHONY: ci bench-tile bench-top bench-eco
ci:
	CI_JOBS=$(CI_JOBS) CI_LANES=$(CI_LANES) CI_LEAD="$(CI_LEAD)" scripts/ci_steps.sh $(CI_STEPS)

CI_FUNCTION = lock,design,bench,coverage,mutants

bench-tile:
	$(SIGNOFF) run signoff/kf_tile.toml --only $(CI_FUNCTION) -j $(CI_JOBS) --out $(BUILD)/ci/signoff/kf_tile

bench-top:
	$(SIGNOFF) run signoff/kf_top.toml --only $(CI_FUNCTION) -j $(CI_JOBS) --out $(BUILD)/ci/signoff/kf_top

# The fixed top's lock, design and bench checks on the patched copy. They
# took 521 s at CI_JOBS=4, which the CI run's 20 minute aim has no room for,
# so the step is run by hand, and make signoff runs them with the rest.
bench-eco: $(ECO_CASES)/README.rst
	$(SIGNOFF) run signoff/kf_top-eco2.toml --only lock,design,bench -j $(CI_JOBS) --out $(BUILD)/ci/signoff/kf_top-eco2

# Every stage writes its DEF beside its database.
$(BUILD)/%.def: $(BUILD)/%.odb
	test -f $@
