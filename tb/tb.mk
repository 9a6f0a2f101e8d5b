# SIMULATION
# Each run is one list of plusargs, with commas for spaces. The clock period is added last, as sign-off does.
SIM_DIR ?= $(BUILD)/sim
SIM_PERIOD_NS ?= 0.998
SIM_RTL = $(sort $(wildcard rtl/*.v)) $(sort $(wildcard rtl/models/*.v))
SIM_VERILATOR = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Irtl -j $(THREADS)

TILE_RUNS = \
	+case=tile_workload,+verilator+rand+reset+2,+verilator+seed+11 \
	+case=tile_writes,+verilator+rand+reset+2,+verilator+seed+12 \
	+case=tile_window16,+verilator+rand+reset+2,+verilator+seed+13 \
	+case=tile_limits,+verilator+rand+reset+2,+verilator+seed+16 \
	+case=tile_reciprocal,+verilator+rand+reset+2,+verilator+seed+17 \
	+case=tile_saturation,+verilator+rand+reset+2,+verilator+seed+18 \
	+case=tile_window16,+test=reset,+verilator+rand+reset+2,+verilator+seed+14 \
	+case=tile_writes,+test=reset,+verilator+rand+reset+2,+verilator+seed+15

TOP_RUNS = \
	+case=workload,+verilator+rand+reset+2,+verilator+seed+21 \
	+case=slots,+verilator+rand+reset+2,+verilator+seed+22 \
	+case=window16,+verilator+rand+reset+2,+verilator+seed+23 \
	+case=time_weight,+verilator+rand+reset+2,+verilator+seed+24 \
	+case=shared_hits,+verilator+rand+reset+2,+verilator+seed+25 \
	+case=bx_start,+verilator+rand+reset+2,+verilator+seed+26 \
	+case=table_writes,+verilator+rand+reset+2,+verilator+seed+27 \
	+case=seed_delay_28,+verilator+rand+reset+2,+verilator+seed+28 \
	+case=seed_patterns,+test=reset_ring,+verilator+rand+reset+2,+verilator+seed+29 \
	+case=hit_burst,+test=reset_compute,+verilator+rand+reset+2,+verilator+seed+30 \
	+case=extra_hits,+test=reset_both,+verilator+rand+reset+2,+verilator+seed+31 \
	+case=slots,+test=reset_compute,+verilator+rand+reset+2,+verilator+seed+32

.PHONY: sim sim-tile sim-top sim-x

sim: sim-tile sim-top

$(SIM_DIR)/kf_tile/kf_tile_tb: tb/kf_tile_tb.sv $(SIM_RTL) rtl/kf_tile_schedule.vh
	mkdir -p $(SIM_DIR)/kf_tile
	$(SIM_VERILATOR) --top-module kf_tile_tb -Mdir $(SIM_DIR)/kf_tile -o kf_tile_tb tb/kf_tile_tb.sv $(SIM_RTL)

$(SIM_DIR)/kf_top/kf_top_tb: tb/kf_top_tb.sv $(SIM_RTL) rtl/kf_tile_schedule.vh
	mkdir -p $(SIM_DIR)/kf_top
	$(SIM_VERILATOR) --top-module kf_top_tb -Mdir $(SIM_DIR)/kf_top -o kf_top_tb tb/kf_top_tb.sv $(SIM_RTL)

# A run passes when its last line apart from the simulator's own closing lines is BENCH PASS.
define run_bench
	@failed=0; \
	for run in $(2); do \
		name=$$(echo $$run | tr ',' ' '); \
		log=$(SIM_DIR)/$(1)/$$(echo $$run | tr ',' '_' | tr -d '+=/.').log; \
		start=$$(date +%s%N); \
		$(SIM_DIR)/$(1)/$(1)_tb $$name +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
		milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		last=$$(grep -v '^- ' $$log | grep -v '^$$' | tail -n 1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
			printf 'PASS %6d ms  %s\n' $$milliseconds "$$name"; \
		else \
			printf 'FAIL %6d ms  %s  (%s)\n' $$milliseconds "$$name" $$log; failed=1; \
		fi; \
		grep '^FIGURE' $$log | sed 's/^/              /'; \
	done; \
	exit $$failed
endef

sim-tile: $(SIM_DIR)/kf_tile/kf_tile_tb
	$(call run_bench,kf_tile,$(TILE_RUNS))

sim-top: $(SIM_DIR)/kf_top/kf_top_tb
	$(call run_bench,kf_top,$(TOP_RUNS))

# Four-state reset check: its command stands with the other tool commands.
$(SIM_DIR)/kf_reset_x.f: tb/kf_reset_x_tb.sv $(SIM_RTL)
	mkdir -p $(SIM_DIR)
	( echo "+incdir+rtl"; for file in $(SIM_RTL) tb/kf_reset_x_tb.sv; do echo $$file; done ) > $@

sim-x: $(SIM_DIR)/kf_reset_x.f
	$(if $(SIM_X_RUN),,$(error SIM_X_RUN is not set in tools/tools.mk))
	$(SIM_X_RUN)
