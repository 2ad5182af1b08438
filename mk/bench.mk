BENCH_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BENCH_BUILD ?= $(BENCH_ROOT)/build/bench
BENCH_PERIOD ?= 7.5
BENCH_ARGS ?=
BENCH_RUNS ?= workload single_muon stalls ring_full core_reset apb_reset empty_crossings hit_groups illegal arith_limits commit random \
  tile_off_single tile_off_rate tile_off_change tile_off_all tile_off_commit tile_off_reset \
  apb_cut apb_cut+period_ns=30 apb_cut+apb_period_ns=100 seed_commit
BENCH_TILE_RUNS ?= tile_stream tile_backpressure tile_core_reset tile_hit_groups tile_commit

BENCH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS := \
	$(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
BENCH_RTL = $(wildcard $(BENCH_ROOT)/rtl/*.v)
BENCH_TILE_RTL = $(addprefix $(BENCH_ROOT)/rtl/,ksf_tile.v ksf_tile_link.v ksf_road_buffer.v ksf_kf_pipe.v ksf_kf_norm.v ksf_kf_scale.v ksf_mul16.v ksf_recip.v ksf_clock_gate.v ksf_reset_sync.v)
BENCH_VERILATOR = verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style

# a run passes when its last own line is BENCH PASS and nothing failed or crashed
define bench_verdict
last=$$(grep -v '^- ' $(1) | tail -n 1 || true); \
echo "$(2): $$last"; \
if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(1); then status=1; fi
endef

.PHONY: bench tile-bench reset-skew

$(BENCH_BUILD)/ksf_tb/Vksf_tb: $(BENCH_ROOT)/tb/ksf_tb.sv $(BENCH_RTL)
	mkdir -p $(BENCH_BUILD)
	$(BENCH_VERILATOR) --top-module ksf_tb -Mdir $(BENCH_BUILD)/ksf_tb $^ $(BENCH_MODELS) > $(BENCH_BUILD)/ksf_tb.build.log 2>&1 || (tail -n 30 $(BENCH_BUILD)/ksf_tb.build.log; false)

$(BENCH_BUILD)/ksf_reset_skew_tb/Vksf_reset_skew_tb: $(BENCH_ROOT)/tb/ksf_reset_skew_tb.sv $(BENCH_ROOT)/tb/ksf_tb.sv $(BENCH_RTL)
	mkdir -p $(BENCH_BUILD)
	$(BENCH_VERILATOR) --top-module ksf_reset_skew_tb -Mdir $(BENCH_BUILD)/ksf_reset_skew_tb $^ $(BENCH_MODELS) > $(BENCH_BUILD)/ksf_reset_skew_tb.build.log 2>&1 || (tail -n 30 $(BENCH_BUILD)/ksf_reset_skew_tb.build.log; false)

$(BENCH_BUILD)/ksf_tile_tb/Vksf_tile_tb: $(BENCH_ROOT)/tb/ksf_tile_tb.sv $(BENCH_TILE_RTL)
	mkdir -p $(BENCH_BUILD)
	$(BENCH_VERILATOR) --top-module ksf_tile_tb -Mdir $(BENCH_BUILD)/ksf_tile_tb $^ $(BENCH_MODELS) > $(BENCH_BUILD)/ksf_tile_tb.build.log 2>&1 || (tail -n 30 $(BENCH_BUILD)/ksf_tile_tb.build.log; false)

bench: $(BENCH_BUILD)/ksf_tb/Vksf_tb ## build the top-level testbench and run every case
	@status=0; \
	cd $(BENCH_ROOT); \
	for run in $(BENCH_RUNS); do \
	  $< +test=$$run $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD) > $(BENCH_BUILD)/$$run.log 2>&1 || status=1; \
	  $(call bench_verdict,$(BENCH_BUILD)/$$run.log,$$run); \
	done; \
	exit $$status

tile-bench: $(BENCH_BUILD)/ksf_tile_tb/Vksf_tile_tb ## build the tile testbench and run every tile case
	@status=0; \
	cd $(BENCH_ROOT); \
	for run in $(BENCH_TILE_RUNS); do \
	  $< +test=$$run $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD) > $(BENCH_BUILD)/$$run.log 2>&1 || status=1; \
	  $(call bench_verdict,$(BENCH_BUILD)/$$run.log,$$run); \
	done; \
	exit $$status

# the skewed release must keep the rate of the plain single_muon run
reset-skew: $(BENCH_BUILD)/ksf_tb/Vksf_tb $(BENCH_BUILD)/ksf_reset_skew_tb/Vksf_reset_skew_tb ## run single_muon with the reset synchronizers released apart
	@status=0; \
	cd $(BENCH_ROOT); \
	$(BENCH_BUILD)/ksf_tb/Vksf_tb +test=single_muon $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD) > $(BENCH_BUILD)/single_muon.log 2>&1 || status=1; \
	$(call bench_verdict,$(BENCH_BUILD)/single_muon.log,single_muon); \
	plain=$$(awk '$$1 == "FIGURE" && $$2 == "cycles_per_seed_single" { print $$3 }' $(BENCH_BUILD)/single_muon.log || true); \
	if [ -z "$$plain" ]; then echo "reset-skew: no figure from the plain run"; exit 1; fi; \
	limit=$$(awk -v plain=$$plain 'BEGIN { printf "%.3f", plain * 1.01 }'); \
	$(BENCH_BUILD)/ksf_reset_skew_tb/Vksf_reset_skew_tb +test=single_muon +require_all_tiles +max_cycles_per_seed=$$limit $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD) > $(BENCH_BUILD)/reset_skew.log 2>&1 || status=1; \
	$(call bench_verdict,$(BENCH_BUILD)/reset_skew.log,reset_skew); \
	grep '^FIGURE' $(BENCH_BUILD)/single_muon.log $(BENCH_BUILD)/reset_skew.log; \
	exit $$status
