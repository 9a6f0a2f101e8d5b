# TOOL COMMANDS
SYNTH_TOOL = gatesyn
PNR_TOOL = laypnr
SIM_TOOL = poppy
EQUIV_TOOL = eqcheck

# Settings of the router's timer that every layout session sources.
PNR_TIMER_SETUP = tools/timer.tcl

# Every team tool must be on PATH before any build step runs.
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do \
	    command -v $$tool > /dev/null || { echo "tools: $$tool is not installed on this machine"; exit 1; }; \
	done

# LIBRARIES
# Synthesis maps to the slow corner in all three Vt flavours. The gzipped
# Liberty files are unpacked into the build folder, where the equivalence
# job finds them too.
ASAP7_NLDM = $(PLATFORM_DIR)/lib/NLDM
LIB_BUILD = $(BUILD)/lib
VT_FLAVOURS = LVT RVT SLVT

slow_libs = $(foreach vt,$(VT_FLAVOURS), \
    $(LIB_BUILD)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib \
    $(LIB_BUILD)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib \
    $(LIB_BUILD)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib \
    $(LIB_BUILD)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib \
    $(LIB_BUILD)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SYNTH_LIBS = $(strip $(slow_libs))
SRAM_LIBS = $(ASAP7_NLDM)/fakeram7_256x32.lib $(ASAP7_NLDM)/fakeram7_64x28.lib

$(LIB_BUILD)/%.lib: $(ASAP7_NLDM)/%.lib.gz
	mkdir -p $(@D)
	gunzip -c $< > $@.tmp
	mv $@.tmp $@

$(LIB_BUILD)/%.lib: $(ASAP7_NLDM)/%.lib
	mkdir -p $(@D)
	cp $< $@

# SYNTHESIS
# Flops without a scan twin of the same output polarity are barred (DFFHQx4,
# DFFLQx4, the set-reset flop, latches), beside the kit's own bars.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*
SYNTH_THREADS = $(THREADS)
SYNTH_LEAK_PRICE = 0.3
SYNTH_SLVT_MAX_PCT = 25

RTL_FILES = $(filter-out rtl/models/%,$(wildcard rtl/*.v))
RTL_HEADERS = $(wildcard rtl/*.vh)

KF_TILE_NETLIST = $(BUILD)/kf_tile/synth/kf_tile.v
KF_TOP_NETLIST = $(BUILD)/kf_top/synth/kf_top.v

# The top is synthesized against the tile's slow timing view, so the tile is
# laid out first. A view that make looked for before the tile's layout would
# leave the top timed against a black box, with another netlist.
KF_TILE_VIEWS = $(BUILD)/kf_tile/views
KF_TILE_SLOW_LIB = $(KF_TILE_VIEWS)/kf_tile_slow.lib

synth_env = SYNTH_OUT=$(@D) SYNTH_FILES="$(RTL_FILES)" SYNTH_LIBS="$(SYNTH_LIBS)" \
    SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(SYNTH_THREADS) \
    SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_SLVT_MAX_PCT=$(SYNTH_SLVT_MAX_PCT)

run_synth = $(SYNTH_TOOL) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }

.PHONY: synth-tile synth-top
synth-tile: $(KF_TILE_NETLIST)
synth-top: $(KF_TOP_NETLIST)

$(KF_TILE_NETLIST): tools/synth.tcl constraints/kf_tile.sdc $(RTL_FILES) $(RTL_HEADERS) $(SYNTH_LIBS)
	mkdir -p $(@D)
	$(synth_env) SYNTH_TOP=kf_tile SYNTH_SDC=constraints/kf_tile.sdc $(run_synth)

$(KF_TOP_NETLIST): tools/synth.tcl constraints/kf_top.sdc $(RTL_FILES) $(RTL_HEADERS) $(SYNTH_LIBS) $(KF_TILE_SLOW_LIB)
	mkdir -p $(@D)
	$(synth_env) SYNTH_TOP=kf_top SYNTH_SDC=constraints/kf_top.sdc SYNTH_BLACKBOXES=kf_tile \
	    SYNTH_MACRO_LIBS="$(SRAM_LIBS) $(KF_TILE_SLOW_LIB)" $(run_synth)

# EQUIVALENCE
# The tile's last netlist of the CI flow (after scan stitching and global
# placement) is proved against the RTL with scan_en held at 0. The layout flow
# sets KF_TILE_EQUIV_NETLIST to that netlist and adds it to the prerequisites
# of equiv-tile; until then the synthesized netlist stands in.
# The checker refuses paths through links and inputs in its working folder, so
# it runs in the real tile folder with its inputs one folder below.
KF_TILE_EQUIV_NETLIST ?= $(KF_TILE_NETLIST)

tile_real = $(realpath $(BUILD))/kf_tile

.PHONY: equiv-tile
equiv-tile: $(KF_TILE_NETLIST) tools/eqcheck/kf_tile.yaml tools/remove_ports.py
	test -f $(KF_TILE_EQUIV_NETLIST)
	rm -rf $(tile_real)/equiv
	mkdir -p $(tile_real)/equiv
	$(SYNTH_TOOL) ref --top kf_tile -I rtl $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	    --findings $(tile_real)/equiv/ref.findings -o $(tile_real)/equiv/ref.v $(RTL_FILES)
	$(PYTHON) tools/remove_ports.py scan_out < $(KF_TILE_EQUIV_NETLIST) > $(tile_real)/equiv/net.v
	cd $(tile_real) && $(EQUIV_TOOL) --config $(CURDIR)/tools/eqcheck/kf_tile.yaml

# The same proof on the signed-off tile: the final netlist of the last whole
# sign-off run (build/signoff/kf_tile/layout/final.v), with the clock tree,
# hold buffers and ECO cells of the routed layout. It writes the same folder as
# equiv-tile, so build/kf_tile/equiv holds whichever ran last.
SIGNED_TILE_NETLIST = $(BUILD)/signoff/kf_tile/layout/final.v

.PHONY: equiv-tile-final
equiv-tile-final:
	test -f $(SIGNED_TILE_NETLIST)
	$(MAKE) equiv-tile KF_TILE_EQUIV_NETLIST=$(SIGNED_TILE_NETLIST)

# The top is proved the same way, with the tiles and the SRAMs as macros of
# their Liberty views, compared at their pins, as synthesis sees them. The
# tile's view replaces the text of kf_tile in the reference.
# The job turns the control rule off, because the checker gives no answer for
# free registers beside two clocks (clk and ring_clk) under it. Pulses on
# clocks and resets, and the crossings between the clocks, go unchecked here.
KF_TOP_EQUIV_NETLIST ?= $(KF_TOP_NETLIST)
EQUIV_MACRO_LIBS = $(LIB_BUILD)/fakeram7_256x32.lib $(LIB_BUILD)/fakeram7_64x28.lib $(KF_TILE_SLOW_LIB)

top_real = $(realpath $(BUILD))/kf_top

# run folder, RTL files, netlist
define top_equiv_inputs
	test -f $(3)
	rm -rf $(1)/equiv
	mkdir -p $(1)/equiv
	$(SYNTH_TOOL) ref --top kf_top -I rtl $(addprefix --lib ,$(SYNTH_LIBS) $(EQUIV_MACRO_LIBS)) --blackbox kf_tile \
	    --remove-port scan_out --findings $(1)/equiv/ref.findings -o $(1)/equiv/ref.v $(2)
	$(PYTHON) tools/remove_ports.py scan_out < $(3) > $(1)/equiv/net.v
endef

.PHONY: equiv-top
equiv-top: $(KF_TOP_NETLIST) $(EQUIV_MACRO_LIBS) tools/eqcheck/kf_top.yaml tools/remove_ports.py
	$(call top_equiv_inputs,$(top_real),$(RTL_FILES),$(KF_TOP_EQUIV_NETLIST))
	cd $(top_real) && $(EQUIV_TOOL) --config $(CURDIR)/tools/eqcheck/kf_top.yaml

# The signed-off top: the final netlist of the last whole sign-off run.
SIGNED_TOP_NETLIST ?= $(BUILD)/signoff/kf_top/layout/final.v

.PHONY: equiv-top-final
equiv-top-final:
	test -f $(SIGNED_TOP_NETLIST)
	$(MAKE) equiv-top KF_TOP_EQUIV_NETLIST=$(SIGNED_TOP_NETLIST)

# LAYOUT CHECKS
# In strict mode the router stops with an error at any message of something
# dropped or guessed, such as an SDC command whose object list matches nothing
# (STA-0366 and the like, which are warnings otherwise).
PNR_STRICT = --no-guess

# FOUR-STATE RESET CHECK
SIM_X_RUN = $(SIM_TOOL) sim -f $(BUILD)/sim/kf_reset_x.f --top kf_reset_x_tb --seed 1

# METAL-ONLY FIX
# The patched copy of release 1.4 (flow/eco.mk) is synthesized with the
# released script and settings. That file is read after this one, so the
# copy's paths are written out here. Headers still come from rtl/, which the
# patches leave alone.
KF_TOP_ECO_NETLIST = $(BUILD)/eco/synth/kf_top.v
ECO_RTL_FILES = $(addprefix $(BUILD)/eco/src/,$(RTL_FILES))

$(KF_TOP_ECO_NETLIST): tools/synth.tcl constraints/kf_top.sdc $(BUILD)/eco/src/applied $(SYNTH_LIBS) $(KF_TILE_SLOW_LIB)
	mkdir -p $(@D)
	$(synth_env) SYNTH_FILES="$(ECO_RTL_FILES)" SYNTH_TOP=kf_top SYNTH_SDC=constraints/kf_top.sdc SYNTH_BLACKBOXES=kf_tile \
	    SYNTH_MACRO_LIBS="$(SRAM_LIBS) $(KF_TILE_SLOW_LIB)" $(run_synth)

.PHONY: synth-eco
synth-eco: $(KF_TOP_ECO_NETLIST)

# The fixed top of the last whole sign-off run of its configuration, proved
# against the patched RTL with scan_en at 0, as the released top is. The job
# runs without synthesis stages as hints: the fixed netlist is the released
# one with spares rewired, and with the released synthesis's stages the
# checker paired registers wrongly and gave no answer (exit 2).
SIGNED_ECO_NETLIST ?= $(BUILD)/signoff/kf_top-eco2/layout/final.v
eco_fixed = $(realpath $(BUILD))/eco_fixed
eco_released = $(realpath $(BUILD))/eco_released

.PHONY: equiv-top-eco equiv-top-eco-released
equiv-top-eco: $(BUILD)/eco/src/applied $(EQUIV_MACRO_LIBS) tools/eqcheck/kf_top.yaml tools/remove_ports.py
	rm -rf $(eco_fixed)
	$(call top_equiv_inputs,$(eco_fixed),$(ECO_RTL_FILES),$(SIGNED_ECO_NETLIST))
	cd $(eco_fixed) && $(EQUIV_TOOL) --config $(CURDIR)/tools/eqcheck/kf_top.yaml

# The same job against the released RTL must find a difference, or the fix
# did not reach the netlist. Only exit 1 with the verdict NOT-EQUIVALENT
# passes: no answer (2), a refused input or a crash is no result.
equiv-top-eco-released: $(EQUIV_MACRO_LIBS) tools/eqcheck/kf_top.yaml tools/remove_ports.py
	rm -rf $(eco_released)
	$(call top_equiv_inputs,$(eco_released),$(RTL_FILES),$(SIGNED_ECO_NETLIST))
	cd $(eco_released) && { $(EQUIV_TOOL) --config $(CURDIR)/tools/eqcheck/kf_top.yaml > equiv/run.log 2>&1; \
	    status=$$?; grep 'Verdict' equiv/run.log; \
	    if [ $$status -ne 1 ] || ! grep -q 'Verdict: NOT-EQUIVALENT' equiv/run.log; then \
	        echo "ECO EQUIV FAIL: exit $$status, where 1 (not equivalent) is expected"; exit 1; fi; \
	    echo "ECO EQUIV PASS: the fixed top differs from the released RTL"; }

# FOUR-STATE RESET CHECK OF THE PATCHED COPY
SIM_X_ECO_RUN = $(SIM_TOOL) sim -f $(BUILD)/eco/sim/kf_reset_x.f --top kf_reset_x_tb --seed 1
