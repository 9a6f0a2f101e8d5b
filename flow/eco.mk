# FUNCTIONAL ECO
# Release 1.2 adds the minimum track quality to the released top as an ECO.
# The RTL and test changes are patches in eco/, applied to a copy of rtl/,
# tb/ and model/ under build/eco/src. The patched RTL is synthesized with the
# released script, and the ECO stage cuts the two new modules out of that
# netlist and adds them to the released top's routed database.
ECO_DIR     = $(BUILD)/eco
ECO_SRC     = $(ECO_DIR)/src
ECO_CASES   = $(ECO_DIR)/tests/cases
ECO_LAYOUT  = $(BUILD)/kf_top-eco1
ECO_PATCHES = eco/rtl.patch eco/test.patch
ECO_MODULES = kf_quality_filter kf_quality_register

# The copy is made anew whenever a patch or a released file behind it changes.
$(ECO_SRC)/applied: $(ECO_PATCHES) $(RTL_FILES) $(RTL_HEADERS) $(wildcard rtl/models/*.v) $(wildcard tb/*.sv) \
		$(wildcard model/*.py) tests/cases/README.rst
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests/cases
	cp -r rtl tb model $(ECO_SRC)/
	cp tests/cases/README.rst $(ECO_SRC)/tests/cases/
	patch -p1 -s -d $(ECO_SRC) < eco/rtl.patch
	patch -p1 -s -d $(ECO_SRC) < eco/test.patch
	touch $@

$(ECO_CASES)/README.rst: $(ECO_SRC)/applied
	rm -rf $(ECO_CASES)
	mkdir -p $(ECO_CASES)
	$(PYTHON) $(ECO_SRC)/model/make_cases.py --output $(ECO_CASES)
	cp $(ECO_SRC)/tests/cases/README.rst $@

.PHONY: eco-copy eco-cases
eco-copy: $(ECO_SRC)/applied
eco-cases: $(ECO_CASES)/README.rst

# The patch: the cells of the two new modules and their borders.
$(ECO_DIR)/patch.tcl: $(KF_TOP_ECO_NETLIST) scripts/eco_patch.py
	$(PYTHON) scripts/eco_patch.py $< kf_top $(ECO_MODULES) --output $@

# ECO STAGE
eco_env = ECO_START=$(TOP_LAYOUT)/final.odb ECO_PATCH=$(ECO_DIR)/patch.tcl ECO_CHAINS_IN=$(TOP_LAYOUT)/scan_chains.txt

$(ECO_LAYOUT)/final.odb: $(TOP_LAYOUT)/final.odb $(TOP_LAYOUT)/scan_chains.txt $(ECO_DIR)/patch.tcl flow/top/eco_quality.tcl
	$(call run_logged,$(ECO_LAYOUT),eco,$(call layout_env,kf_top,$(ECO_LAYOUT),$(KF_TOP_ECO_NETLIST),$(TOP_SDC)) $(eco_env) \
		$(pnr_run) -no_init -exit flow/top/eco_quality.tcl)

$(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/scan_chains.txt $(ECO_LAYOUT)/eco_changes.txt: $(ECO_LAYOUT)/final.odb
	@test -f $@

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.def $(TILE_LAYOUT)/final.gds flow/top/stream.py
	$(call run_logged,$(ECO_LAYOUT),stream,$(KLAYOUT) -zz -r flow/top/stream.py \
		-rd def_file=$(ECO_LAYOUT)/final.def -rd lef_files="$(strip $(TOP_STREAM_LEFS))" \
		-rd cell_gds="$(CELL_GDS)" -rd block_gds=$(TILE_LAYOUT)/final.gds -rd allow_empty='fakeram7_.*' \
		-rd layer_tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd out_file=$@)

$(ECO_LAYOUT)/final.png: $(ECO_LAYOUT)/final.def flow/common/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_VIEW=density IMAGE_RESOLUTION=0.5 $(call layout_env,kf_top,$(ECO_LAYOUT),,) \
		DEF=$< IMAGE=$@ $(OPENROAD) -no_init -exit flow/common/image.tcl > $(ECO_LAYOUT)/logs/image.log 2>&1

.PHONY: eco-layout
eco-layout: $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.gds

# The README's picture of release 1.2's block.
.PHONY: doc-images-eco
doc-images-eco: $(ECO_LAYOUT)/final.png
	cp $< doc/images/kf_top_eco1.png
