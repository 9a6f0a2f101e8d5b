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
include flow/handoff/handoff.mk
include signoff/signoff.mk

# CONTINUOUS INTEGRATION
# Each step is a make target; scripts/ci_steps.sh runs them all and prints the
# closing count.
CI_STEPS = bump-sources-check model-test bench-tile bench-top sim-x layout-ci equiv-tile early-tile early-top floorplan-check

.PHONY: ci bench-tile bench-top
ci:
	scripts/ci_steps.sh $(CI_STEPS)

# The function checks run alone in CI, so they take most of the machine.
CI_JOBS ?= 12
CI_FUNCTION = lock,design,bench,coverage,mutants

bench-tile:
	$(SIGNOFF) run signoff/kf_tile.toml --only $(CI_FUNCTION) -j $(CI_JOBS) --out $(BUILD)/ci/signoff/kf_tile

bench-top:
	$(SIGNOFF) run signoff/kf_top.toml --only $(CI_FUNCTION) -j $(CI_JOBS) --out $(BUILD)/ci/signoff/kf_top

# Every stage writes its DEF beside its database.
$(BUILD)/%.def: $(BUILD)/%.odb
	test -f $@
