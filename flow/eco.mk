# METAL-ONLY FIX
# Release 1.4's function change stands as patches in eco/. They are applied
# to a copy of rtl/, tb/ and model/ under build/eco/src, which is synthesized
# and simulated there, so that the released sources still build release 1.3.
ECO_DIR        = $(BUILD)/eco
ECO_SRC        = $(ECO_DIR)/src
ECO_CASES      = $(ECO_DIR)/tests/cases
ECO_LAYOUT     = $(BUILD)/kf_top-eco2
ECO_RTL_PATCH  = eco/rtl.patch
ECO_TEST_PATCH ?= eco/test.patch
ECO_CHANGES    ?= eco/changes.txt
ECO_STAGE      ?= flow/top/eco_hit_quality.tcl

# Both patches, the change list and the stage script are required.
$(ECO_RTL_PATCH) $(ECO_TEST_PATCH) $(ECO_CHANGES) $(ECO_STAGE):
	@echo "eco: $@ is missing"; exit 1

# PATCHED COPY
# The copy is made anew whenever a patch or a released file behind it changes.
# A hunk that would need fuzz is refused, so a patch that no longer fits the
# released files stops the copy instead of landing a few lines off.
ECO_SOURCES = $(RTL_FILES) $(RTL_HEADERS) $(wildcard rtl/models/*.v) $(wildcard tb/*.sv) $(wildcard model/*.py) \
	tests/cases/README.rst
apply_patch = patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $(1)

$(ECO_SRC)/applied: $(ECO_RTL_PATCH) $(ECO_TEST_PATCH) $(ECO_SOURCES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests/cases
	cp -r rtl tb model $(ECO_SRC)/
	cp tests/cases/README.rst $(ECO_SRC)/tests/cases/
	$(call apply_patch,$(ECO_RTL_PATCH))
	$(call apply_patch,$(ECO_TEST_PATCH))
	touch $@

# The patched model writes the cases of the patched testbench.
$(ECO_CASES)/README.rst: $(ECO_SRC)/applied
	rm -rf $(ECO_CASES)
	mkdir -p $(ECO_CASES)
	$(PYTHON) $(ECO_SRC)/model/make_cases.py --output $(ECO_CASES)
	cp $(ECO_SRC)/tests/cases/README.rst $@

.PHONY: eco-copy eco-cases
eco-copy: $(ECO_SRC)/applied
eco-cases: $(ECO_CASES)/README.rst

# FOUR-STATE RESET CHECK
# The copy's files are listed once it exists, in the order of the released
# list. Its command stands with the other tool commands.
$(ECO_DIR)/sim/kf_reset_x.f: $(ECO_SRC)/applied
	mkdir -p $(@D)
	( echo "+incdir+$(ECO_SRC)/rtl"; ls $(ECO_SRC)/rtl/*.v | LC_ALL=C sort; ls $(ECO_SRC)/rtl/models/*.v | LC_ALL=C sort; \
	  echo $(ECO_SRC)/tb/kf_reset_x_tb.sv ) > $@

.PHONY: sim-x-eco
sim-x-eco: $(ECO_DIR)/sim/kf_reset_x.f
	$(if $(SIM_X_ECO_RUN),,$(error SIM_X_ECO_RUN is not set in tools/tools.mk))
	$(SIM_X_ECO_RUN)

# STAGE
# The stage opens the released top's routed database as make rebuilds it and
# rewires the spares of the change list. It reads no netlist: the patched
# copy's netlist is only the reference that the fixed top is proved against.
eco_env = ECO_START=$(TOP_LAYOUT)/final.odb ECO_CHANGES=$(ECO_CHANGES) ECO_CHAINS_IN=$(TOP_LAYOUT)/scan_chains.txt

$(ECO_LAYOUT)/final.odb: $(TOP_LAYOUT)/final.odb $(TOP_LAYOUT)/scan_chains.txt $(ECO_CHANGES) $(ECO_STAGE) \
		flow/common/held_route.tcl
	$(call run_logged,$(ECO_LAYOUT),eco,$(call layout_env,kf_top,$(ECO_LAYOUT),,$(TOP_SDC),$(TOP_LAYOUT_VIEWS)) $(eco_env) \
		$(pnr_run) -no_init -exit $(ECO_STAGE))

$(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/scan_chains.txt $(ECO_LAYOUT)/eco_changes.txt: $(ECO_LAYOUT)/final.odb
	@test -f $@

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.def $(TILE_LAYOUT)/final.gds flow/top/stream.py
	$(call stream_top,$(ECO_LAYOUT))

.PHONY: eco-layout
eco-layout: $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/scan_chains.txt $(ECO_LAYOUT)/eco_changes.txt \
	$(ECO_LAYOUT)/final.gds

# PICTURE
$(ECO_LAYOUT)/final.png: $(ECO_LAYOUT)/final.def flow/common/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_VIEW=density IMAGE_RESOLUTION=0.5 $(call layout_env,kf_top,$(ECO_LAYOUT),,) \
		DEF=$< IMAGE=$@ $(OPENROAD) -no_init -exit flow/common/image.tcl > $(ECO_LAYOUT)/logs/image.log 2>&1

.PHONY: doc-images-eco
doc-images-eco: $(ECO_LAYOUT)/final.png
	cp $< doc/images/kf_top_eco2.png
