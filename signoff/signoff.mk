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

early-top: $(KF_TOP_EARLY)
	$(SIGNOFF) run signoff/kf_top.toml --early $(KF_TOP_EARLY) -j $(SIGNOFF_JOBS)

# FULL SIGN-OFF
# The top's check of its levels needs a passing tile run on the same GDS, so
# the tile is signed off first. The top runs in a make of its own, which sees
# the tile's new views and synthesizes the top against them.
KF_TILE_VIEW_FILES = $(addprefix $(KF_TILE_VIEWS)/,kf_tile.lef kf_tile_slow.lib kf_tile_typical.lib kf_tile_fast.lib)

.PHONY: signoff signoff-tile signoff-top
signoff:
	$(MAKE) signoff-tile
	$(MAKE) signoff-top

signoff-tile: $(KF_TILE_NETLIST) $(BUILD)/kf_tile/final.def $(BUILD)/kf_tile/final.gds
	$(SIGNOFF) run signoff/kf_tile.toml -j $(SIGNOFF_JOBS)

signoff-top: $(KF_TOP_NETLIST) $(BUILD)/kf_top/final.def $(BUILD)/kf_top/final.gds $(BUILD)/kf_tile/final.gds $(KF_TILE_VIEW_FILES)
	$(SIGNOFF) run signoff/kf_top.toml -j $(SIGNOFF_JOBS)
