ECO_BUILD := $(BUILD)/ksf_top_eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

# the release's runs and the ECO's one by one, then the grouped runs of
# designs/ksf_top_eco.json, each several tests in one simulation
ECO_BENCH_GROUPS ?= core_reset,apb_reset tile_off_single,tile_off_rate,tile_off_change,tile_off_all,tile_off_commit,tile_off_reset
ECO_BENCH_RUNS ?= $(BENCH_RUNS) tile_off_single tile_off_rate tile_off_change tile_off_all tile_off_commit tile_off_reset \
  $(ECO_BENCH_GROUPS)

# The ECO's RTL and bench are the release's files with the patches of eco/
# applied, in a copy that is made again only when their content changes.
$(ECO_BUILD)/src.inputs.sha256: FORCE
	$(call content_stamp,$(wildcard rtl/*.v) tb/ksf_tb.sv $(ECO_PATCHES),patch -p1)

$(ECO_SRC)/patched: $(ECO_BUILD)/src.inputs.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp -p rtl/*.v $(ECO_SRC)/rtl/
	cp -p tb/ksf_tb.sv $(ECO_SRC)/tb/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch; done
	touch $@

$(BENCH_BUILD)/ksf_eco_tb/Vksf_tb: $(ECO_SRC)/patched
	mkdir -p $(BENCH_BUILD)
	$(BENCH_VERILATOR) --top-module ksf_tb -Mdir $(BENCH_BUILD)/ksf_eco_tb $(ECO_SRC)/tb/ksf_tb.sv $(ECO_SRC)/rtl/*.v \
	  $(BENCH_MODELS) > $(BENCH_BUILD)/ksf_eco_tb.build.log 2>&1 || (tail -n 30 $(BENCH_BUILD)/ksf_eco_tb.build.log; false)

eco-src: $(ECO_SRC)/patched ## the ECO's RTL and bench: the release's files with the patches of eco/ applied, in build/ksf_top_eco/src

eco-bench: $(BENCH_BUILD)/ksf_eco_tb/Vksf_tb ## build the ECO's testbench on its RTL and run the release's runs and the ECO's own
	@status=0; \
	cd $(BENCH_ROOT); \
	for run in $(ECO_BENCH_RUNS); do \
	  $< +test=$$run $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD) > $(BENCH_BUILD)/eco_$$run.log 2>&1 || status=1; \
	  $(call bench_verdict,$(BENCH_BUILD)/eco_$$run.log,$$run); \
	done; \
	exit $$status

.PHONY: eco-src eco-bench

# the ECO's RTL synthesized with the release's script and settings
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(call design_files,ksf_top))

# The stamp covers the patched RTL by content, so a change of the bench's
# patch alone synthesizes nothing, and an equal netlist keeps its date.
$(ECO_BUILD)/synth.inputs.sha256: FORCE | $(ECO_SRC)/patched
	$(call content_stamp,$(ECO_RTL) flow/synth/ksf_top.tcl $(SYNTH_SCRIPTS) $(CELL_LIB) $(SRAM_LIB),abc $(ABC_DELAY_PS) $(SYNTH_TOOL))

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.inputs.sha256
	@if [ -f $@ ]; then cp -p $@ $@.previous; fi
	LEVEL=ksf_top SYNTH_OUT=$(@D) ABC_DELAY_PS=$(ABC_DELAY_PS) RTL_FILES="$(ECO_RTL)" \
	  yosys -q -l $(@D)/synth.log -c flow/synth/synth.tcl > /dev/null
	@if [ -f $@.previous ] && cmp -s $@ $@.previous; then mv $@.previous $@; touch -r $@ $<; echo "$@ unchanged"; else rm -f $@.previous; fi
	@tail -n 3 $(@D)/synth.stat

eco-synth: $(ECO_BUILD)/synth.v ## synthesize the ECO's RTL with the release's script and settings

.PHONY: eco-synth
