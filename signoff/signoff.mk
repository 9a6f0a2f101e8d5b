SIGNOFF = signoff
SIGNOFF_JOBS = $(THREADS)

# EARLY CHECKS
# Constraints are judged on the placed tile when the layout flow names its DEF
# in KF_TILE_EARLY, else on the synthesized netlists.
KF_TILE_EARLY ?= $(KF_TILE_NETLIST)
KF_TOP_EARLY ?= $(KF_TOP_NETLIST)

.PHONY: signoff-ci early-tile early-top
signoff-ci:
	$(SIGNOFF) run signoff/kf_tile.toml --only lock,design,bench -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/kf_top.toml --only lock,design,bench -j $(SIGNOFF_JOBS)

early-tile: $(KF_TILE_EARLY)
	$(SIGNOFF) run signoff/kf_tile.toml --early $(KF_TILE_EARLY) -j $(SIGNOFF_JOBS)

# The top's layout reads the held tile views; its early run times the
# delivered ones.
early-top: $(KF_TOP_EARLY) $(TILE_VIEW_FILES)
	$(SIGNOFF) run signoff/kf_top.toml --early $(KF_TOP_EARLY) -j $(SIGNOFF_JOBS)

# SUPPLY SOURCES
# The top's static IR is fed at its bumps. Their points in the configuration
# are generated from the bump plan, and a top run stops while they are stale.
TOP_CONFIGS = signoff/kf_top.toml signoff/kf_top-eco2.toml
BUMP_SOURCES = $(PYTHON) scripts/bump_sources.py $(BUMP_PLAN)

.PHONY: bump-sources bump-sources-check
bump-sources:
	for config in $(TOP_CONFIGS); do $(BUMP_SOURCES) $$config || exit 1; done

bump-sources-check:
	for config in $(TOP_CONFIGS); do $(BUMP_SOURCES) $$config --check || exit 1; done

# CHANGE LIST NETS
# The fixed top's configuration bounds the nets routed again by the nets of
# the change list. The bound is generated from the list, and a run of that
# configuration stops while it is stale.
ECO_GOALS = $(PYTHON) scripts/change_list_nets.py $(ECO_CHANGES) signoff/kf_top-eco2.toml

.PHONY: eco-goals eco-goals-check
eco-goals: $(ECO_CHANGES)
	$(ECO_GOALS)

eco-goals-check: $(ECO_CHANGES)
	$(ECO_GOALS) --check

# FULL SIGN-OFF
# The top's check of its levels needs a passing tile run on the same GDS, so
# the tile is signed off first. The top runs in a make of its own, which sees
# the tile's new views and synthesizes the top against them.
# The fixed top's inputs are built beside the top's run, and its run beside
# the released top's own checks. The two top runs never overlap: one takes
# up to 31 GB. The side makes build nothing that the main one builds, and
# their output follows when they end.
# SIGNOFF_FLAGS=--release gives the whole runs the release bars as well.
SIGNOFF_FLAGS ?=
KF_TILE_VIEW_FILES = $(addprefix $(KF_TILE_VIEWS)/,kf_tile.lef kf_tile_slow.lib kf_tile_typical.lib kf_tile_fast.lib)
TOP_SIGNOFF_INPUTS = $(KF_TOP_NETLIST) $(BUILD)/kf_top/final.def $(BUILD)/kf_top/final.gds $(BUILD)/kf_tile/final.gds \
	$(KF_TILE_VIEW_FILES)
ECO_INPUTS = $(KF_TOP_ECO_NETLIST) $(ECO_CASES)/README.rst $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.gds

.PHONY: signoff signoff-tile signoff-top
signoff:
	@status=0; \
	$(MAKE) signoff-tile || status=1; \
	$(MAKE) $(TOP_SIGNOFF_INPUTS) || status=1; \
	$(MAKE) $(ECO_INPUTS) > $(BUILD)/eco_inputs.log 2>&1 & inputs=$$!; \
	$(MAKE) signoff-top || status=1; \
	wait $$inputs || status=1; \
	cat $(BUILD)/eco_inputs.log; \
	$(MAKE) signoff-eco > $(BUILD)/signoff_eco.log 2>&1 & eco=$$!; \
	$(MAKE) -k own-checks || status=1; \
	wait $$eco || status=1; \
	cat $(BUILD)/signoff_eco.log; \
	$(MAKE) -k own-checks-eco || status=1; \
	exit $$status

signoff-tile: $(KF_TILE_NETLIST) $(BUILD)/kf_tile/final.def $(BUILD)/kf_tile/final.gds
	$(SIGNOFF) run signoff/kf_tile.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)

signoff-top: bump-sources-check $(TOP_SIGNOFF_INPUTS)
	$(SIGNOFF) run signoff/kf_top.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)

# The fix on the released top, with its own configuration: the patched RTL
# and testbench, the rewired layout and the frozen table against the
# released top's routed DEF.
ECO_SIGNOFF_INPUTS = bump-sources-check eco-goals-check $(KF_TOP_ECO_NETLIST) $(ECO_CASES)/README.rst \
	$(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.gds $(BUILD)/kf_top/final.def $(BUILD)/kf_tile/final.gds $(KF_TILE_VIEW_FILES)

.PHONY: signoff-eco
signoff-eco: $(ECO_SIGNOFF_INPUTS)
	$(SIGNOFF) run signoff/kf_top-eco2.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)

# RELEASE
# The release bars on the closed layouts: the same runs with nothing open.
.PHONY: signoff-release
signoff-release: bump-sources-check $(KF_TILE_NETLIST) $(BUILD)/kf_tile/final.def $(BUILD)/kf_tile/final.gds \
		$(KF_TOP_NETLIST) $(BUILD)/kf_top/final.def $(BUILD)/kf_top/final.gds $(KF_TILE_VIEW_FILES)
	$(SIGNOFF) run signoff/kf_tile.toml --release -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/kf_top.toml --release -j $(SIGNOFF_JOBS)
	$(MAKE) signoff-eco SIGNOFF_FLAGS=--release

# OWN CHECKS
# What the sign-off command does not measure is checked on the outputs of its
# whole runs: the final netlists and parasitics under build/signoff/LEVEL.
# Each script writes its figures to build/figures/NAME.txt.
SIGNOFF_OUT = $(BUILD)/signoff
OWN_CHECKS = $(BUILD)/signoff-own
FIGURES = $(BUILD)/figures
SIGNOFF_SCRIPTS = signoff/scripts

FINAL_TILE_NETLIST ?= $(SIGNOFF_OUT)/kf_tile/layout/final.v
FINAL_TOP_NETLIST ?= $(SIGNOFF_OUT)/kf_top/layout/final.v
FINAL_TILE_DEF ?= $(SIGNOFF_OUT)/kf_tile/layout/final.def
FINAL_TOP_DEF ?= $(SIGNOFF_OUT)/kf_top/layout/final.def
FINAL_TILE_SPEF ?= $(SIGNOFF_OUT)/kf_tile/parasitics/CORNER.spef
FINAL_TOP_SPEF ?= $(SIGNOFF_OUT)/kf_top/parasitics/CORNER.spef
FINAL_TILE_CHAINS ?= $(BUILD)/kf_tile/scan_chains.txt
FINAL_TOP_CHAINS ?= $(BUILD)/kf_top/scan_chains.txt
FINAL_TOP_CHANGES ?=

# The flat timing and the model comparison run in OpenSTA, which times every
# cell by its tables as sign-off does. The router's timer adds delay where a
# gate's inputs switch together (tools/README.rst), and read the tile 50 ps
# worse than sign-off in the functional mode. The clock figures stay with the
# router, whose clock arrivals match OpenSTA's within 0.2 ps.
FLAT_STA ?= sta
CLOCK_STA ?= $(PNR_TOOL)

.PHONY: own-checks flat-timing model-flat clock-figures floorplan-final scan-shift
own-checks: flat-timing model-flat clock-figures floorplan-final scan-shift

# FLAT TIMING
# One run per mode and corner (func_SS, shift_FF, ...), each in both views:
# the flat netlists with every tile's parasitics, and the top with the tile's
# Liberty view.
TIMING_RUNS = func_SS func_FF shift_SS shift_FF
CLOCK_RUNS = func_SS func_FF
view_corner = $(if $(filter SS,$(1)),slow,fast)

FLAT_INPUTS = $(FINAL_TILE_NETLIST) $(FINAL_TOP_NETLIST) \
	$(foreach corner,SS FF,$(subst CORNER,$(corner),$(FINAL_TILE_SPEF) $(FINAL_TOP_SPEF))) \
	$(KF_TILE_VIEWS)/kf_tile_slow.lib $(KF_TILE_VIEWS)/kf_tile_fast.lib \
	constraints/kf_top.sdc constraints/kf_top_func.sdc constraints/kf_top_shift.sdc $(TOP_DUTY_SDC) \
	$(SIGNOFF_SCRIPTS)/load_design.tcl

# run folder, script, view, timer
define own_timing
	@mkdir -p $(1)
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) REPORT_DIR=$(1) VIEW=$(3) \
	MODE=$(firstword $(subst _, ,$(notdir $(1)))) CORNER=$(lastword $(subst _, ,$(notdir $(1)))) \
	SDC="constraints/kf_top_$(firstword $(subst _, ,$(notdir $(1)))).sdc $(TOP_DUTY_SDC)" \
	TOP_NETLIST=$(FINAL_TOP_NETLIST) TILE_NETLIST=$(FINAL_TILE_NETLIST) \
	TOP_SPEF=$(subst CORNER,$(lastword $(subst _, ,$(notdir $(1)))),$(FINAL_TOP_SPEF)) \
	TILE_SPEF=$(subst CORNER,$(lastword $(subst _, ,$(notdir $(1)))),$(FINAL_TILE_SPEF)) \
	TILE_LIB=$(KF_TILE_VIEWS)/kf_tile_$(call view_corner,$(lastword $(subst _, ,$(notdir $(1))))).lib \
	$(4) -no_init -exit $(2) > $(1)/$(3)_$(basename $(notdir $(2))).log 2>&1 \
	|| { tail -n 20 $(1)/$(3)_$(basename $(notdir $(2))).log; exit 1; }
endef

$(OWN_CHECKS)/%/flat.txt: $(FLAT_INPUTS) $(SIGNOFF_SCRIPTS)/flat_timing.tcl
	rm -f $@
	$(call own_timing,$(@D),$(SIGNOFF_SCRIPTS)/flat_timing.tcl,flat,$(FLAT_STA))

$(OWN_CHECKS)/%/model.txt: $(FLAT_INPUTS) $(SIGNOFF_SCRIPTS)/flat_timing.tcl
	rm -f $@
	$(call own_timing,$(@D),$(SIGNOFF_SCRIPTS)/flat_timing.tcl,model,$(FLAT_STA))

$(OWN_CHECKS)/%/clocks.txt: $(FLAT_INPUTS) $(SIGNOFF_SCRIPTS)/clock_tree.tcl
	rm -f $@
	$(call own_timing,$(@D),$(SIGNOFF_SCRIPTS)/clock_tree.tcl,flat,$(CLOCK_STA))

flat-timing: $(foreach run,$(TIMING_RUNS),$(OWN_CHECKS)/$(run)/flat.txt)
	tclsh $(SIGNOFF_SCRIPTS)/judge.tcl flat_timing $(FIGURES)/flat_timing.txt $(addprefix $(OWN_CHECKS)/,$(TIMING_RUNS))

model-flat: $(foreach run,$(TIMING_RUNS),$(OWN_CHECKS)/$(run)/flat.txt $(OWN_CHECKS)/$(run)/model.txt)
	tclsh $(SIGNOFF_SCRIPTS)/judge.tcl model_flat $(FIGURES)/model_flat.txt $(addprefix $(OWN_CHECKS)/,$(TIMING_RUNS))

# CLOCK TREE
clock-figures: $(foreach run,$(CLOCK_RUNS),$(OWN_CHECKS)/$(run)/clocks.txt)
	tclsh $(SIGNOFF_SCRIPTS)/judge.tcl clock_tree $(FIGURES)/clock_tree.txt $(addprefix $(OWN_CHECKS)/,$(CLOCK_RUNS))

# FLOORPLAN
# The layout flow's floorplan and scan check, run again on the final layouts.
# The tile's run writes the chain lengths that the top's run reads.
floorplan_env = FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) BLOCK_VIEWS=$(KF_TILE_VIEWS) \
	CHECK_DIR=$(OWN_CHECKS)/floorplan RESULTS=$(OWN_CHECKS)/floorplan

# level, DEF, change list
define own_floorplan
	@mkdir -p $(OWN_CHECKS)/floorplan
	$(floorplan_env) DESIGN=$(1) DEF=$(2) SPARE_CHANGES=$(3) $(OPENROAD) -no_init -exit flow/check_floorplan.tcl \
		> $(OWN_CHECKS)/floorplan/$(1).log 2>&1; \
	status=$$?; \
	tclsh $(SIGNOFF_SCRIPTS)/floorplan_figures.tcl $(1) $(OWN_CHECKS)/floorplan/$(1).log $(FIGURES)/floorplan_$(1).txt \
		&& [ $$status -eq 0 ]
endef

# The tile keeps the pins and size of release 1.2, so its new LEF must give
# the same pin table.
TILE_PINS_RELEASED = tests/cases/kf_tile_pins_release_1_2.txt

floorplan-final: $(FINAL_TILE_DEF) $(FINAL_TOP_DEF) $(KF_TILE_VIEWS)/kf_tile.lef flow/check_floorplan.tcl \
		scripts/lef_pins.py $(TILE_PINS_RELEASED) $(FINAL_TOP_CHANGES)
	$(PYTHON) scripts/lef_pins.py $(KF_TILE_VIEWS)/kf_tile.lef --against $(TILE_PINS_RELEASED)
	$(call own_floorplan,kf_tile,$(FINAL_TILE_DEF),)
	$(call own_floorplan,kf_top,$(FINAL_TOP_DEF),$(FINAL_TOP_CHANGES))

# SCAN SHIFT
# The kit's cell models exist for RVT only; the threshold flavours share
# their function, so the netlists are simulated with every cell mapped to its
# RVT twin. The kit's flop models update at once, so with a clock tree and no
# delays a flop sampled after its neighbour's edge would take the new value.
# Own models of the flops and clock gates take the place of the kit's.
SCAN_SIM = iverilog -g2005 -gno-specify
CELL_MODELS = $(addprefix $(PLATFORM_DIR)/verilog/stdcell/, \
	asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
	asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v) $(SIGNOFF_SCRIPTS)/scan_cells.v
SRAM_MODELS = rtl/models/fakeram7_256x32.v rtl/models/fakeram7_64x28.v
SCAN_BENCH = $(SIGNOFF_SCRIPTS)/scan_shift_check.v

$(OWN_CHECKS)/scan/kf_tile_rvt.v: $(FINAL_TILE_NETLIST)
	@mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $< > $@

$(OWN_CHECKS)/scan/kf_top_rvt.v: $(FINAL_TOP_NETLIST)
	@mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $< > $@

# level, testbench, netlists, chain lengths
define own_scan
	$(SCAN_SIM) -o $(OWN_CHECKS)/scan/$(1).vvp -s $(basename $(notdir $(2))) $(SCAN_BENCH) $(2) $(3) $(CELL_MODELS) \
		> $(OWN_CHECKS)/scan/$(1)_build.log 2>&1 || { tail -n 20 $(OWN_CHECKS)/scan/$(1)_build.log; exit 1; }
	vvp -n $(OWN_CHECKS)/scan/$(1).vvp +lengths=$(4) +figures=$(FIGURES)/scan_$(1).txt +level=$(1) \
		> $(OWN_CHECKS)/scan/$(1).log 2>&1; \
	grep -v '^SCAN chain' $(OWN_CHECKS)/scan/$(1).log | tail -n 20; \
	grep -q '^SCAN $(1) PASS' $(OWN_CHECKS)/scan/$(1).log
endef

scan-shift: $(OWN_CHECKS)/scan/kf_tile_rvt.v $(OWN_CHECKS)/scan/kf_top_rvt.v $(SCAN_BENCH) $(SRAM_MODELS) \
		$(SIGNOFF_SCRIPTS)/scan_cells.v $(SIGNOFF_SCRIPTS)/scan_tile_tb.v $(SIGNOFF_SCRIPTS)/scan_top_tb.v \
		$(FINAL_TILE_CHAINS) $(FINAL_TOP_CHAINS)
	@mkdir -p $(FIGURES)
	$(call own_scan,kf_tile,$(SIGNOFF_SCRIPTS)/scan_tile_tb.v,$(OWN_CHECKS)/scan/kf_tile_rvt.v,$(FINAL_TILE_CHAINS))
	$(call own_scan,kf_top,$(SIGNOFF_SCRIPTS)/scan_top_tb.v,$(OWN_CHECKS)/scan/kf_top_rvt.v $(OWN_CHECKS)/scan/kf_tile_rvt.v $(SRAM_MODELS),$(FINAL_TOP_CHAINS))

# OWN CHECKS OF THE FIXED TOP
# The same scripts on the final netlist and parasitics of the fixed top's
# sign-off run, with the tile of the tile's run, the chain lengths that the
# stage wrote and the change list, in folders of their own.
ECO_SIGNOFF_OUT = $(SIGNOFF_OUT)/kf_top-eco2
ECO_OWN_CHECKS = OWN_CHECKS=$(BUILD)/signoff-own-eco2 FIGURES=$(BUILD)/figures-eco2 \
	FINAL_TOP_NETLIST=$(ECO_SIGNOFF_OUT)/layout/final.v FINAL_TOP_DEF=$(ECO_SIGNOFF_OUT)/layout/final.def \
	FINAL_TOP_SPEF=$(ECO_SIGNOFF_OUT)/parasitics/CORNER.spef FINAL_TOP_CHAINS=$(ECO_LAYOUT)/scan_chains.txt \
	FINAL_TOP_CHANGES=$(ECO_CHANGES)

.PHONY: own-checks-eco
own-checks-eco:
	$(MAKE) -k own-checks $(ECO_OWN_CHECKS)

# The floorplan check on the fixed top with a spoiled change list, which
# names each pin on the net that it had before the fix. It passes only where
# the check fails the change list. The tile's run writes the chain lengths
# that the top's run reads.
ECO_BAD_DIR = $(BUILD)/floorplan-bad-eco
ECO_BAD_DEF ?= $(ECO_LAYOUT)/final.def
ECO_BAD_TILE_DEF ?= $(TILE_LAYOUT)/final.def
eco_bad_env = FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) BLOCK_VIEWS=$(KF_TILE_VIEWS) \
	CHECK_DIR=$(ECO_BAD_DIR) RESULTS=$(ECO_BAD_DIR)

.PHONY: floorplan-check-eco-bad
floorplan-check-eco-bad: $(ECO_BAD_DEF) $(ECO_BAD_TILE_DEF) $(ECO_CHANGES) flow/check_floorplan.tcl
	@mkdir -p $(ECO_BAD_DIR)
	awk -F '#' '{ split($$1, fields, " "); if (length(fields) == 0) next; split($$2, before, /[ ,]+/); \
		net = before[1] == "" ? before[2] : before[1]; \
		if (length(fields) != 3 || net == "") { print FILENAME ":" NR ": no net before the fix" > "/dev/stderr"; exit 1 } \
		print fields[1], fields[2], net }' $(ECO_CHANGES) > $(ECO_BAD_DIR)/changes_before.txt
	$(eco_bad_env) DESIGN=kf_tile DEF=$(ECO_BAD_TILE_DEF) SPARE_CHANGES= $(OPENROAD) -no_init -exit flow/check_floorplan.tcl \
		> $(ECO_BAD_DIR)/kf_tile.log 2>&1 || { tail -n 20 $(ECO_BAD_DIR)/kf_tile.log; exit 1; }
	$(eco_bad_env) DESIGN=kf_top DEF=$(ECO_BAD_DEF) SPARE_CHANGES=$(ECO_BAD_DIR)/changes_before.txt \
		$(OPENROAD) -no_init -exit flow/check_floorplan.tcl > $(ECO_BAD_DIR)/kf_top.log 2>&1; \
	status=$$?; \
	grep -E '^FAIL |^CHECK ' $(ECO_BAD_DIR)/kf_top.log; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL spare_changes:' $(ECO_BAD_DIR)/kf_top.log; then \
		echo "floorplan-check-eco-bad: the check did not fail the spoiled change list"; exit 1; \
	fi
