# HAND-OFF VIEWS
# make handoff builds what chip integration takes, from the routed levels:
#   build/handoff/kf_tile: GDS, LEF abstract, Liberty at SS, TT and FF,
#                          netlist, SPEF, and the SDC of each mode and corner
#   build/handoff/kf_top:  GDS with the tiles and cells merged, netlist with
#                          the tile as a macro, the tile's netlist, SPEF, and
#                          the SDC of each mode and corner
#   build/handoff/kf_top-eco2: the same views of the fixed top
# and build/handoff/manifest.txt, which names the commit and gives each file's
# size and SHA-256 sum.
HANDOFF = $(BUILD)/handoff
HANDOFF_TILE = $(HANDOFF)/kf_tile
HANDOFF_TOP = $(HANDOFF)/kf_top
HANDOFF_MODES = func shift

# The layout flow writes the tile's parasitics for its timing views; the top's
# are extracted the same way, by OpenROAD with the kit's rules.
$(TOP_LAYOUT)/final.spef: $(TOP_LAYOUT)/final.def $(TILE_VIEW_FILES) flow/common/extract.tcl
	$(call run_logged,$(TOP_LAYOUT),extract,$(call layout_env,kf_top,$(TOP_LAYOUT),,) $(OPENROAD) -no_init -exit flow/common/extract.tcl)

# The stages write their netlists beside their databases.
$(TILE_LAYOUT)/11_fill.v $(TOP_LAYOUT)/final.v: %.v: %.odb
	@test -f $@

# file, source
define handoff_copy
	@mkdir -p $(dir $(1))
	cp $(2) $(1)
	@test -s $(1)
endef

# Views that the layout flow has written already.
$(HANDOFF_TILE)/kf_tile.gds: $(TILE_LAYOUT)/final.gds
	$(call handoff_copy,$@,$<)

$(HANDOFF_TILE)/kf_tile.lef: $(TILE_VIEWS)/kf_tile.lef
	$(call handoff_copy,$@,$<)

$(HANDOFF_TILE)/kf_tile_%.lib: $(TILE_VIEWS)/kf_tile_%.lib
	$(call handoff_copy,$@,$<)

$(HANDOFF_TILE)/kf_tile.v $(HANDOFF_TOP)/kf_tile.v: $(TILE_LAYOUT)/11_fill.v
	$(call handoff_copy,$@,$<)

$(HANDOFF_TILE)/kf_tile.spef: $(TILE_LAYOUT)/final.spef
	$(call handoff_copy,$@,$<)

$(HANDOFF_TOP)/kf_top.gds: $(TOP_LAYOUT)/final.gds
	$(call handoff_copy,$@,$<)

$(HANDOFF_TOP)/kf_top.v: $(TOP_LAYOUT)/final.v
	$(call handoff_copy,$@,$<)

$(HANDOFF_TOP)/kf_top.spef: $(TOP_LAYOUT)/final.spef
	$(call handoff_copy,$@,$<)

# CONSTRAINTS
# Each mode's constraints, read on the routed and extracted level at one
# corner and written out as plain SDC (flow/handoff/constraints.tcl), one file
# for each mode and corner (kf_top_func_slow.sdc).
# The port budgets refer to the register nearest the mean clock arrival at the
# corner. The router's timer finds it by another search than OpenSTA's and
# named another register than sign-off at SS in TR25, so the files are written
# in OpenROAD, as sign-off times the level, from the routed DEF, since OpenROAD
# does not read the router's database.
# level, layout folder, constraints prefix, mode_corner, output, files read after the mode's
define handoff_constraints
	@mkdir -p $(dir $(5))
	$(call run_logged,$(2),handoff_$(4),$(call layout_env,$(1),$(2),,$(3)) \
		HANDOFF_MODE=$(word 1,$(subst _, ,$(4))) HANDOFF_CORNER=$(word 2,$(subst _, ,$(4))) HANDOFF_SDC=$(5) \
		HANDOFF_EXTRA_SDC="$(6)" \
		$(OPENROAD) -no_init -exit flow/handoff/constraints.tcl)
	@test -s $(5)
endef

$(HANDOFF_TILE)/kf_tile_%.sdc: $(TILE_LAYOUT)/final.def $(TILE_LAYOUT)/final.spef $(TILE_VIEW_FILES) \
		$(addprefix $(TILE_SDC),.sdc _func.sdc _shift.sdc) flow/common/setup.tcl flow/handoff/constraints.tcl
	$(call handoff_constraints,kf_tile,$(TILE_LAYOUT),$(TILE_SDC),$*,$@)

$(HANDOFF_TOP)/kf_top_%.sdc: $(TOP_LAYOUT)/final.def $(TOP_LAYOUT)/final.spef $(TILE_VIEW_FILES) \
		$(addprefix $(TOP_SDC),.sdc _func.sdc _shift.sdc) $(TOP_DUTY_SDC) flow/common/setup.tcl flow/handoff/constraints.tcl
	$(call handoff_constraints,kf_top,$(TOP_LAYOUT),$(TOP_SDC),$*,$@,$(TOP_DUTY_SDC))

# THE FIXED TOP
# Release 1.4's top, the metal-only fix of the released one, beside it in a
# folder of its own, with the views made the same way from its routed
# database.
HANDOFF_ECO = $(HANDOFF)/kf_top-eco2

$(ECO_LAYOUT)/final.spef: $(ECO_LAYOUT)/final.def $(TILE_VIEW_FILES) flow/common/extract.tcl
	$(call run_logged,$(ECO_LAYOUT),extract,$(call layout_env,kf_top,$(ECO_LAYOUT),,) $(OPENROAD) -no_init -exit flow/common/extract.tcl)

$(HANDOFF_ECO)/kf_top-eco2.gds: $(ECO_LAYOUT)/final.gds
	$(call handoff_copy,$@,$<)

$(HANDOFF_ECO)/kf_top-eco2.v: $(ECO_LAYOUT)/final.v
	$(call handoff_copy,$@,$<)

$(HANDOFF_ECO)/kf_top-eco2.spef: $(ECO_LAYOUT)/final.spef
	$(call handoff_copy,$@,$<)

$(HANDOFF_ECO)/kf_tile.v: $(TILE_LAYOUT)/11_fill.v
	$(call handoff_copy,$@,$<)

$(HANDOFF_ECO)/kf_top-eco2_%.sdc: $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.spef $(TILE_VIEW_FILES) \
		$(addprefix $(TOP_SDC),.sdc _func.sdc _shift.sdc) $(TOP_DUTY_SDC) flow/common/setup.tcl flow/handoff/constraints.tcl
	$(call handoff_constraints,kf_top,$(ECO_LAYOUT),$(TOP_SDC),$*,$@,$(TOP_DUTY_SDC))

handoff_sdc = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(1)_$(mode)_$(corner).sdc))

HANDOFF_FILES = \
	$(addprefix $(HANDOFF_TILE)/,kf_tile.gds kf_tile.lef $(foreach corner,$(VIEW_CORNERS),kf_tile_$(corner).lib) \
		kf_tile.v kf_tile.spef $(call handoff_sdc,kf_tile)) \
	$(addprefix $(HANDOFF_TOP)/,kf_top.gds kf_top.v kf_tile.v kf_top.spef $(call handoff_sdc,kf_top)) \
	$(addprefix $(HANDOFF_ECO)/,kf_top-eco2.gds kf_top-eco2.v kf_tile.v kf_top-eco2.spef $(call handoff_sdc,kf_top-eco2))

# The manifest is written last, so a hand-off folder without one is
# incomplete.
$(HANDOFF)/manifest.txt: $(HANDOFF_FILES)
	@rm -f $@
	{ echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- || echo ' with uncommitted changes')"; \
	  cd $(HANDOFF) && for file in $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES)); do \
	    echo "$$(sha256sum $$file | cut -d' ' -f1) $$(stat -c %s $$file) $$file"; done; } > $@.partial
	mv $@.partial $@
	@cat $@

.PHONY: handoff
handoff: $(HANDOFF)/manifest.txt

# READ-BACK
# Each level timed in OpenSTA from its hand-off views alone, at SS, TT and FF
# in both modes, and set beside the slacks in the report of the level's sign-off
# run, which must have judged the same layout. A slack more than the tolerance
# (ps) away from sign-off's fails.
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
READBACK_TOLERANCE = 1.0
READBACK_RUNS = $(foreach level,kf_tile kf_top kf_top-eco2,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,SS TT FF,$(level)_$(mode)_$(corner))))

$(HANDOFF)/readback/%.txt: $(HANDOFF)/manifest.txt flow/handoff/readback.tcl
	@mkdir -p $(@D)
	HANDOFF_DIR=$(HANDOFF) PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(word 1,$(subst _, ,$*))_$(word 2,$(subst _, ,$*)) \
		MODE=$(word 3,$(subst _, ,$*)) CORNER=$(word 4,$(subst _, ,$*)) \
		$(FLAT_STA) -no_init -exit flow/handoff/readback.tcl > $(@D)/$*.log 2>&1 \
		|| { tail -n 20 $(@D)/$*.log; exit 1; }
	grep '^READBACK' $(@D)/$*.log > $@

.PHONY: handoff-readback
handoff-readback: $(foreach run,$(READBACK_RUNS),$(HANDOFF)/readback/$(run).txt) flow/handoff/compare.tcl
	tclsh flow/handoff/compare.tcl $(HANDOFF_SIGNOFF) $(READBACK_TOLERANCE) \
		"kf_tile $(TILE_LAYOUT)/final.def kf_top $(TOP_LAYOUT)/final.def kf_top-eco2 $(ECO_LAYOUT)/final.def" $(filter %.txt,$^)
