KF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
KF_BUILD ?= $(KF_ROOT)/build/kf
KF_PYTHON ?= python3
KF_MULTS ?= 6 8 10
KF_VECTORS := $(KF_ROOT)/tests/cases/kf/roads.hex

KF_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KF_SOURCES := \
	$(KF_ROOT)/tb/ksf_kf_pipe_tb.v \
	$(KF_ROOT)/rtl/ksf_kf_pipe.v \
	$(KF_ROOT)/rtl/ksf_mul16.v \
	$(KF_ROOT)/rtl/ksf_recip.v \
	$(KF_ROOT)/rtl/ksf_kf_norm.v \
	$(KF_ROOT)/rtl/ksf_kf_scale.v \
	$(KF_ROOT)/rtl/ksf_clock_gate.v \
	$(KF_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KF_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
KF_VERILATOR = verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style

.PHONY: kf-unit kf-icarus kf-vectors

kf-vectors:
	$(KF_PYTHON) $(KF_ROOT)/model/gen_kf_vectors.py --out $(KF_ROOT)/tests/cases/kf

# every supported MULTS must give BENCH PASS as its last line, with no assertion failed
kf-unit: kf-vectors
	@mkdir -p $(KF_BUILD)
	@status=0; \
	for mults in $(KF_MULTS); do \
	  log=$(KF_BUILD)/mults$$mults.log; \
	  $(KF_VERILATOR) --top-module ksf_kf_pipe_tb -GMULTS=$$mults -Mdir $(KF_BUILD)/mults$$mults $(KF_SOURCES) > $(KF_BUILD)/mults$$mults.build.log 2>&1 \
	    || { tail -n 30 $(KF_BUILD)/mults$$mults.build.log; status=1; continue; }; \
	  $(KF_BUILD)/mults$$mults/Vksf_kf_pipe_tb +vectors=$(KF_VECTORS) > $$log 2>&1 || status=1; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  echo "kf-unit MULTS=$$mults: $$last $$(grep '^FIGURE' $$log)"; \
	  if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then status=1; fi; \
	done; \
	exit $$status

# the same bench under Icarus
kf-icarus: kf-vectors
	@mkdir -p $(KF_BUILD)
	@status=0; \
	for mults in $(KF_MULTS); do \
	  log=$(KF_BUILD)/icarus$$mults.log; \
	  iverilog -g2012 -P ksf_kf_pipe_tb.MULTS=$$mults -s ksf_kf_pipe_tb -o $(KF_BUILD)/icarus$$mults.vvp $(KF_SOURCES) > $(KF_BUILD)/icarus$$mults.build.log 2>&1 \
	    || { tail -n 30 $(KF_BUILD)/icarus$$mults.build.log; status=1; continue; }; \
	  vvp -n $(KF_BUILD)/icarus$$mults.vvp +vectors=$(KF_VECTORS) > $$log 2>&1 || status=1; \
	  last=$$(grep -v '^- \|\$$finish called' $$log | tail -n 1); \
	  echo "kf-icarus MULTS=$$mults: $$last $$(grep '^FIGURE' $$log)"; \
	  if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|ERROR\|Assertion failed\|assertion' $$log; then status=1; fi; \
	done; \
	exit $$status
