# LAYOUT
OPENROAD ?= openroad

TILE_NETLIST ?= $(BUILD)/kf_tile/synth/kf_tile.v
TOP_NETLIST  ?= $(BUILD)/kf_top/synth/kf_top.v
TILE_SDC     ?= constraints/kf_tile
TOP_SDC      ?= constraints/kf_top
# The ring clock's duty-cycle bound, read after each mode's file wherever the
# routed top is timed, and not by the released top's layout stages
TOP_DUTY_SDC ?= constraints/kf_top_ring_duty.sdc
TILE_LAYOUT  ?= $(BUILD)/kf_tile
TOP_LAYOUT   ?= $(BUILD)/kf_top
TILE_VIEWS    = $(TILE_LAYOUT)/views

# The top's layout TR30 was made with tile views written with scan_en held at
# 0. Views that carry the checks on scan_en move its timing-driven placement,
# so its stages, and the metal-only fix on it, keep views written that way,
# and make rebuilds the released layout. Sign-off, the hand-off and the own
# checks time it with the delivered views.
TOP_LAYOUT_VIEWS = $(TILE_LAYOUT)/views-held

LAYOUT_COMMON = $(PNR_TIMER_SETUP) flow/common/setup.tcl flow/common/netlist.tcl flow/common/floorplan.tcl flow/common/scan.tcl flow/common/spares.tcl
VIEW_CORNERS  = slow typical fast

# design, results, netlist, constraints, and the tile's views where not the delivered ones
layout_env = FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	DESIGN=$(1) RESULTS=$(2) NETLIST=$(3) FUNC_SDC=$(4)_func.sdc SHIFT_SDC=$(4)_shift.sdc BLOCK_VIEWS=$(or $(5),$(TILE_VIEWS)) \
	TILE_CHAINS=$(TILE_LAYOUT)/scan_chains.txt

# Layout sessions source the router's timer settings.
pnr_run = TIMER_SETUP=$(PNR_TIMER_SETUP) $(PNR_TOOL)

# results, stage, command; the log and the stage's run time go to results/logs
define run_logged
	@mkdir -p $(1)/logs
	@echo "layout $(2)"
	@start=$$(date +%s); \
	if $(3) > $(1)/logs/$(2).log 2>&1; then \
		echo "$(2) $$(( $$(date +%s) - start )) s" >> $(1)/logs/stage_times; \
	else \
		tail -n 30 $(1)/logs/$(2).log; exit 1; \
	fi
endef

tile_stage = $(call run_logged,$(TILE_LAYOUT),$(1),$(call layout_env,kf_tile,$(TILE_LAYOUT),$(TILE_NETLIST),$(TILE_SDC)) $(pnr_run) -no_init -exit $(2))
top_stage  = $(call run_logged,$(TOP_LAYOUT),$(1),$(call layout_env,kf_top,$(TOP_LAYOUT),$(TOP_NETLIST),$(TOP_SDC),$(TOP_LAYOUT_VIEWS)) $(pnr_run) -no_init -exit $(2))

# TILE
$(TILE_LAYOUT)/1_floorplan.odb: $(TILE_NETLIST) $(addprefix $(TILE_SDC),.sdc _func.sdc _shift.sdc) flow/tile/floorplan.tcl flow/tile/settings.tcl $(LAYOUT_COMMON)
	$(call tile_stage,1_floorplan,flow/tile/floorplan.tcl)

$(TILE_LAYOUT)/2_power.odb: $(TILE_LAYOUT)/1_floorplan.odb flow/tile/power.tcl
	$(call tile_stage,2_power,flow/tile/power.tcl)

$(TILE_LAYOUT)/3_scan_swap.odb: $(TILE_LAYOUT)/2_power.odb flow/common/scan_swap.tcl
	$(call tile_stage,3_scan_swap,flow/common/scan_swap.tcl)

$(TILE_LAYOUT)/4_global_place.odb: $(TILE_LAYOUT)/3_scan_swap.odb flow/common/global_place.tcl
	$(call tile_stage,4_global_place,flow/common/global_place.tcl)

$(TILE_LAYOUT)/5_scan_stitch.odb: $(TILE_LAYOUT)/4_global_place.odb flow/tile/scan_stitch.tcl
	$(call tile_stage,5_scan_stitch,flow/tile/scan_stitch.tcl)

# The stitched netlist is the last one of the flow that CI runs; it is the
# one proved against the RTL.
KF_TILE_EQUIV_NETLIST = $(TILE_LAYOUT)/5_scan_stitch.v
equiv-tile: $(TILE_LAYOUT)/5_scan_stitch.odb

$(TILE_LAYOUT)/6_detail_place.odb: $(TILE_LAYOUT)/5_scan_stitch.odb flow/common/detail_place.tcl
	$(call tile_stage,6_detail_place,flow/common/detail_place.tcl)

$(TILE_LAYOUT)/7_clock_tree.odb: $(TILE_LAYOUT)/6_detail_place.odb flow/common/clock_tree.tcl
	$(call tile_stage,7_clock_tree,flow/common/clock_tree.tcl)

$(TILE_LAYOUT)/8_global_route.odb: $(TILE_LAYOUT)/7_clock_tree.odb flow/common/global_route.tcl
	$(call tile_stage,8_global_route,flow/common/global_route.tcl)

$(TILE_LAYOUT)/9_detail_route.odb: $(TILE_LAYOUT)/8_global_route.odb flow/tile/detail_route.tcl
	$(call tile_stage,9_detail_route,flow/tile/detail_route.tcl)

$(TILE_LAYOUT)/10_eco.odb: $(TILE_LAYOUT)/9_detail_route.odb flow/common/eco.tcl
	$(call tile_stage,10_eco,flow/common/eco.tcl)

# The fill stage writes the final database and DEF too.
$(TILE_LAYOUT)/11_fill.odb: $(TILE_LAYOUT)/10_eco.odb flow/tile/fill.tcl
	$(call tile_stage,11_fill,flow/tile/fill.tcl)

$(TILE_LAYOUT)/final.odb $(TILE_LAYOUT)/final.def: $(TILE_LAYOUT)/11_fill.odb
	@test -f $@

# STREAM
# The cells stay instances of the kit's own layouts.
CELL_FLAVOURS = L R SL
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,$(CELL_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
CELL_GDS = $(foreach flavour,$(CELL_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
KLAYOUT ?= klayout

$(TILE_LAYOUT)/final.gds: $(TILE_LAYOUT)/final.def flow/common/gds.py
	$(call run_logged,$(TILE_LAYOUT),gds,$(KLAYOUT) -zz -r flow/common/gds.py -rd in_def=$< -rd out_gds=$@ \
		-rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(CELL_LEFS)" -rd cells="$(CELL_GDS)")

# The router's extraction made the tile's clock-to-output arcs about 15 ps
# slower than OpenROAD's, which the flat timing and sign-off use, so the views
# take OpenROAD's.
$(TILE_LAYOUT)/final.spef: $(TILE_LAYOUT)/final.def flow/common/extract.tcl
	$(call run_logged,$(TILE_LAYOUT),extract,$(call layout_env,kf_tile,$(TILE_LAYOUT),,) $(OPENROAD) -no_init -exit flow/common/extract.tcl)

# Each corner's timing view is written in a session of its own, so that no
# corner takes another's delays.
$(TILE_VIEWS)/kf_tile_%.lib: $(TILE_LAYOUT)/final.odb $(TILE_LAYOUT)/final.spef flow/tile/views.tcl
	@mkdir -p $(@D)
	$(call run_logged,$(TILE_LAYOUT),views_$*,$(call layout_env,kf_tile,$(TILE_LAYOUT),$(TILE_NETLIST),$(TILE_SDC)) \
		VIEW_SCAN_EN=free VIEW_CORNER=$* $(pnr_run) -no_init -exit flow/tile/views.tcl)

$(TOP_LAYOUT_VIEWS)/kf_tile_%.lib: $(TILE_LAYOUT)/final.odb $(TILE_LAYOUT)/final.spef flow/tile/views.tcl
	@mkdir -p $(@D)
	$(call run_logged,$(TILE_LAYOUT),views_held_$*,$(call layout_env,kf_tile,$(TILE_LAYOUT),$(TILE_NETLIST),$(TILE_SDC),$(TOP_LAYOUT_VIEWS)) \
		VIEW_SCAN_EN=held VIEW_CORNER=$* $(pnr_run) -no_init -exit flow/tile/views.tcl)

$(TOP_LAYOUT_VIEWS)/kf_tile.lef: $(TILE_VIEWS)/kf_tile.lef
	@mkdir -p $(@D)
	cp $< $@

# The abstract is written before the timing model in the same session, so
# it takes the model's time stamp; otherwise every later make would find it
# stale and lay out the top again.
$(TILE_VIEWS)/kf_tile.lef: $(TILE_VIEWS)/kf_tile_slow.lib
	@test -f $@ && touch -r $< $@

# The slow corner's view is written first, with the abstract.
$(TILE_VIEWS)/kf_tile_typical.lib $(TILE_VIEWS)/kf_tile_fast.lib: $(TILE_VIEWS)/kf_tile_slow.lib

TILE_VIEW_FILES = $(TILE_VIEWS)/kf_tile.lef $(foreach corner,$(VIEW_CORNERS),$(TILE_VIEWS)/kf_tile_$(corner).lib)
TOP_LAYOUT_VIEW_FILES = $(TOP_LAYOUT_VIEWS)/kf_tile.lef $(foreach corner,$(VIEW_CORNERS),$(TOP_LAYOUT_VIEWS)/kf_tile_$(corner).lib)

# TOP
# The power stage and sign-off's supply sources both read the bump plan.
BUMP_PLAN = flow/top/bump_plan.tcl

$(TOP_LAYOUT)/1_floorplan.odb: $(TOP_NETLIST) $(addprefix $(TOP_SDC),.sdc _func.sdc _shift.sdc) $(TOP_LAYOUT_VIEW_FILES) flow/top/floorplan.tcl flow/top/settings.tcl flow/top/query.tcl $(LAYOUT_COMMON)
	$(call top_stage,1_floorplan,flow/top/floorplan.tcl)

$(TOP_LAYOUT)/2_power.odb: $(TOP_LAYOUT)/1_floorplan.odb flow/top/power.tcl $(BUMP_PLAN)
	$(call top_stage,2_power,flow/top/power.tcl)

$(TOP_LAYOUT)/3_scan_swap.odb: $(TOP_LAYOUT)/2_power.odb flow/common/scan_swap.tcl
	$(call top_stage,3_scan_swap,flow/common/scan_swap.tcl)

$(TOP_LAYOUT)/4_global_place.odb: $(TOP_LAYOUT)/3_scan_swap.odb flow/common/global_place.tcl
	$(call top_stage,4_global_place,flow/common/global_place.tcl)

$(TOP_LAYOUT)/5_scan_stitch.odb: $(TOP_LAYOUT)/4_global_place.odb flow/top/scan_stitch.tcl $(TILE_LAYOUT)/scan_chains.txt
	$(call top_stage,5_scan_stitch,flow/top/scan_stitch.tcl)

$(TOP_LAYOUT)/6_detail_place.odb: $(TOP_LAYOUT)/5_scan_stitch.odb flow/common/detail_place.tcl
	$(call top_stage,6_detail_place,flow/common/detail_place.tcl)

$(TOP_LAYOUT)/7_clock_tree.odb: $(TOP_LAYOUT)/6_detail_place.odb flow/top/clock_tree.tcl flow/top/clock.tcl
	$(call top_stage,7_clock_tree,flow/top/clock_tree.tcl)

$(TOP_LAYOUT)/8_repair_timing.odb: $(TOP_LAYOUT)/7_clock_tree.odb flow/top/repair_timing.tcl
	$(call top_stage,8_repair_timing,flow/top/repair_timing.tcl)

$(TOP_LAYOUT)/9_global_route.odb: $(TOP_LAYOUT)/8_repair_timing.odb flow/top/global_route.tcl
	$(call top_stage,9_global_route,flow/top/global_route.tcl)

$(TOP_LAYOUT)/10_detail_route.odb: $(TOP_LAYOUT)/9_global_route.odb flow/top/detail_route.tcl
	$(call top_stage,10_detail_route,flow/top/detail_route.tcl)

$(TOP_LAYOUT)/11_eco.odb: $(TOP_LAYOUT)/10_detail_route.odb flow/common/eco.tcl
	$(call top_stage,11_eco,flow/common/eco.tcl)

$(TOP_LAYOUT)/final.odb: $(TOP_LAYOUT)/11_eco.odb flow/top/finish.tcl
	$(call top_stage,final,flow/top/finish.tcl)

# The top's GDS is streamed from its DEF with the cells' and the tile's GDS.
# The fakeram macros have a LEF only, so their cells stay empty.
TOP_STREAM_LEFS = $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef \
	$(TILE_VIEWS)/kf_tile.lef

# layout folder
define stream_top
	$(call run_logged,$(1),stream,$(KLAYOUT) -zz -r flow/top/stream.py \
		-rd def_file=$(1)/final.def -rd lef_files="$(strip $(TOP_STREAM_LEFS))" \
		-rd cell_gds="$(CELL_GDS)" -rd block_gds=$(TILE_LAYOUT)/final.gds -rd allow_empty='fakeram7_.*' \
		-rd layer_tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd out_file=$(1)/final.gds)
endef

$(TOP_LAYOUT)/final.gds: $(TOP_LAYOUT)/final.def $(TILE_LAYOUT)/final.gds flow/top/stream.py
	$(call stream_top,$(TOP_LAYOUT))

# PICTURES AND CHECKS
# The router's own database format is not read by the open tools, so they
# take the DEF of each stage.
%/6_detail_place.png: %/6_detail_place.odb flow/common/image.tcl
	QT_QPA_PLATFORM=offscreen $(call layout_env,$(notdir $*),$*,,) \
		DEF=$*/6_detail_place.def IMAGE=$@ $(OPENROAD) -no_init -exit flow/common/image.tcl > $*/logs/image.log 2>&1

# The README's pictures: the routed tile with its wires, and the block's
# tiles, memories and placement density.
$(TILE_LAYOUT)/final.png: $(TILE_LAYOUT)/final.def flow/common/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_VIEW=routing IMAGE_RESOLUTION=0.2 $(call layout_env,kf_tile,$(TILE_LAYOUT),,) \
		DEF=$< IMAGE=$@ $(OPENROAD) -no_init -exit flow/common/image.tcl > $(TILE_LAYOUT)/logs/image.log 2>&1

$(TOP_LAYOUT)/final.png: $(TOP_LAYOUT)/final.def flow/common/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_VIEW=density IMAGE_RESOLUTION=0.5 $(call layout_env,kf_top,$(TOP_LAYOUT),,) \
		DEF=$< IMAGE=$@ $(OPENROAD) -no_init -exit flow/common/image.tcl > $(TOP_LAYOUT)/logs/image.log 2>&1

.PHONY: doc-images
doc-images: $(TILE_LAYOUT)/final.png $(TOP_LAYOUT)/final.png
	cp $(TILE_LAYOUT)/final.png doc/images/kf_tile.png
	cp $(TOP_LAYOUT)/final.png doc/images/kf_top.png

# CHECKS
# A stage fails its checks on an SDC command that matches nothing (read in
# the router's strict mode), an untimed endpoint, a supply pin off the grid
# and a macro out of place. CI runs them on the tile's stitched global
# placement, the stage that the equivalence proof takes.
CHECK_SCRIPTS = flow/common/check_constraints.tcl flow/common/flow_checks.tcl

# results, design, netlist, constraints, stage, views
define run_checks
$(call run_logged,$(1),constraints_$(5),$(call layout_env,$(2),$(1),$(3),$(4),$(6)) CHECK_STAGE=$(5) $(pnr_run) $(PNR_STRICT) -no_init -exit flow/common/check_constraints.tcl)
$(call run_logged,$(1),flow_checks_$(5),$(call layout_env,$(2),$(1),$(3),$(4),$(6)) CHECK_STAGE=$(5) $(pnr_run) -no_init -exit flow/common/flow_checks.tcl)
endef

$(TILE_LAYOUT)/%.checks: $(TILE_LAYOUT)/%.odb $(addprefix $(TILE_SDC),.sdc _func.sdc _shift.sdc) $(CHECK_SCRIPTS)
	$(call run_checks,$(TILE_LAYOUT),kf_tile,$(TILE_NETLIST),$(TILE_SDC),$*)
	@touch $@

$(TOP_LAYOUT)/%.checks: $(TOP_LAYOUT)/%.odb $(addprefix $(TOP_SDC),.sdc _func.sdc _shift.sdc) $(CHECK_SCRIPTS)
	$(call run_checks,$(TOP_LAYOUT),kf_top,$(TOP_NETLIST),$(TOP_SDC),$*,$(TOP_LAYOUT_VIEWS))
	@touch $@

check_env = FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) BLOCK_VIEWS=$(TILE_VIEWS) CHECK_DIR=$(TILE_LAYOUT)

.PHONY: tile-place tile-route tile-final tile-views top-place layout layout-images layout-ci layout-flow-checks floorplan-check layout-check
tile-place: $(TILE_LAYOUT)/6_detail_place.odb
tile-views: $(TILE_VIEW_FILES)
tile-route: $(TILE_LAYOUT)/8_global_route.odb
tile-final: $(TILE_LAYOUT)/final.def $(TILE_LAYOUT)/final.gds
top-place: $(TOP_LAYOUT)/6_detail_place.odb
top-route: $(TOP_LAYOUT)/10_detail_route.odb
top-final: $(TOP_LAYOUT)/final.gds
layout: tile-place top-place
layout-images: $(TILE_LAYOUT)/6_detail_place.png $(TOP_LAYOUT)/6_detail_place.png
layout-ci: $(TILE_LAYOUT)/5_scan_stitch.checks
layout-flow-checks: layout-ci $(TILE_LAYOUT)/6_detail_place.checks $(TOP_LAYOUT)/6_detail_place.checks
layout-check: layout-flow-checks floorplan-check

# The tile's run writes the traced chain lengths that the top's run reads.
floorplan-check: $(TILE_LAYOUT)/6_detail_place.odb $(TOP_LAYOUT)/6_detail_place.odb
	$(check_env) DESIGN=kf_tile RESULTS=$(TILE_LAYOUT) DEF=$(TILE_LAYOUT)/6_detail_place.def $(OPENROAD) -no_init -exit flow/check_floorplan.tcl
	$(check_env) DESIGN=kf_top RESULTS=$(TOP_LAYOUT) DEF=$(TOP_LAYOUT)/6_detail_place.def $(OPENROAD) -no_init -exit flow/check_floorplan.tcl

# The floorplan check on two spoiled copies of the placed tile: one with an
# island of spare cells taken out, one with a spare input moved off its tie.
# It passes only where the check fails both, on the spare items concerned.
SPARE_BAD_SOURCE ?= $(TILE_LAYOUT)/6_detail_place.def
SPARE_BAD_DIR = $(BUILD)/floorplan-bad
SPARE_BAD_CASES = no_island:spare_islands off_tie:spare_gates

.PHONY: floorplan-check-bad
floorplan-check-bad: $(SPARE_BAD_SOURCE) scripts/spare_bad_defs.py flow/check_floorplan.tcl
	@mkdir -p $(SPARE_BAD_DIR)
	$(PYTHON) scripts/spare_bad_defs.py $(SPARE_BAD_SOURCE) $(SPARE_BAD_DIR)
	@for case in $(SPARE_BAD_CASES); do \
		name=$${case%%:*}; item=$${case#*:}; \
		$(check_env) CHECK_DIR=$(SPARE_BAD_DIR) DESIGN=kf_tile RESULTS=$(SPARE_BAD_DIR) DEF=$(SPARE_BAD_DIR)/$$name.def \
			$(OPENROAD) -no_init -exit flow/check_floorplan.tcl > $(SPARE_BAD_DIR)/$$name.log 2>&1; \
		status=$$?; \
		echo "$$name.def: exit $$status"; \
		grep -E '^FAIL spare_|^CHECK ' $(SPARE_BAD_DIR)/$$name.log; \
		if [ $$status -eq 0 ] || ! grep -q "^FAIL $$item:" $(SPARE_BAD_DIR)/$$name.log; then \
			echo "floorplan-check-bad: the check did not fail $$item on $$name.def"; exit 1; \
		fi; \
	done

# SPARE FLOP HOLD
# The FF hold slack of a used spare flop, fed from each hold class through
# none to all of its island's delay cells, on scratch copies of the final
# layouts. Nothing is written back.
SPARE_HOLD = $(BUILD)/spare_hold

.PHONY: spare-hold
spare-hold: $(TILE_LAYOUT)/final.odb $(TILE_LAYOUT)/final.spef $(TOP_LAYOUT)/final.odb $(TOP_LAYOUT)/final.spef scripts/spare_hold.tcl
	@mkdir -p $(SPARE_HOLD)
	$(call layout_env,kf_tile,$(TILE_LAYOUT),$(TILE_NETLIST),$(TILE_SDC)) STAGE=final SPEF=$(TILE_LAYOUT)/final.spef \
		SPARE_REACH=20 SPARE_PORTS="hin_data* tin_data* ring_in_data*" \
		$(pnr_run) -no_init -exit scripts/spare_hold.tcl > $(SPARE_HOLD)/kf_tile.log 2>&1
	$(call layout_env,kf_top,$(TOP_LAYOUT),$(TOP_NETLIST),$(TOP_SDC)) STAGE=final SPEF=$(TOP_LAYOUT)/final.spef \
		SPARE_REACH=40 SPARE_PORTS="hit_* seed*" SPARE_BLOCK_PINS="u_tile7/tout_data* u_tile0/hout_data*" \
		$(pnr_run) -no_init -exit scripts/spare_hold.tcl > $(SPARE_HOLD)/kf_top.log 2>&1
	@grep -h "^SPARE HOLD" $(SPARE_HOLD)/kf_tile.log $(SPARE_HOLD)/kf_top.log

# SPARE REACH
# How far the nearest to the fourth spare island stands from any point of the
# rows, and the islands around the units that fixes are most likely to touch.
.PHONY: spare-reach
spare-reach: $(TILE_LAYOUT)/final.def $(TOP_LAYOUT)/final.def scripts/spare_reach.py
	$(PYTHON) scripts/spare_reach.py $(TILE_LAYOUT)/final.def --step 0.5 --units u_core.bank u_core.station
	$(PYTHON) scripts/spare_reach.py $(TOP_LAYOUT)/final.def --step 2 --units u_merge u_ring_node u_feeder

# The integration notes' pin table, from the block's routed DEF. RUN names the
# layout in the run table that the DEF comes from.
.PHONY: doc-pins
doc-pins: $(TOP_LAYOUT)/final.def scripts/pin_table.py
	@test -n "$(RUN)" || { echo "make doc-pins RUN=<layout run>"; exit 1; }
	$(PYTHON) scripts/pin_table.py $< $(RUN) doc/pin_table.rst
