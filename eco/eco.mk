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

# The ECO's feeder decides its choice from all pairs of counts with the pop
# selected last. It is proved equal, register by register, to the release's
# feeder with the loop over the tiles skipping a tile out of service
# (tests/cases/feeder_choice/loop.patch), and the proof is seen to refuse the
# ECO's feeder with one comparison changed (a tie then goes to the higher
# index).
ECO_CHOICE := $(ECO_BUILD)/choice
ECO_FEEDER_MODULES := $(addprefix $(ECO_SRC)/rtl/,ksf_clock_gate.v ksf_feeder_ygroup.v ksf_feeder_predict.v \
  ksf_feeder_xread.v ksf_feeder_yread.v ksf_feeder_drift.v)
choice_proof = SUBMODULES="$(ECO_FEEDER_MODULES)" REFERENCE=$(ECO_CHOICE)/loop/rtl/ksf_feeder.v CANDIDATE=$(1) \
  yosys -c flow/eco/choice_equiv.tcl > $(2) 2>&1

$(ECO_BUILD)/choice.proof: $(ECO_SRC)/patched tests/cases/feeder_choice/loop.patch flow/eco/choice_equiv.tcl
	@rm -rf $(ECO_CHOICE) && mkdir -p $(ECO_CHOICE)/loop/rtl
	@cp -p rtl/ksf_feeder.v $(ECO_CHOICE)/loop/rtl/
	@patch -p1 --no-backup-if-mismatch -s -d $(ECO_CHOICE)/loop < tests/cases/feeder_choice/loop.patch
	@sed 's/count\[4\*j +: 4\] >= count/count[4*j +: 4] > count/' $(ECO_SRC)/rtl/ksf_feeder.v > $(ECO_CHOICE)/mutant.v
	@if cmp -s $(ECO_SRC)/rtl/ksf_feeder.v $(ECO_CHOICE)/mutant.v; then echo "the mutant changes no comparison"; exit 1; fi
	@echo "yosys feeder choice proof"
	@$(call choice_proof,$(ECO_SRC)/rtl/ksf_feeder.v,$(ECO_CHOICE)/proof.log) \
	  || { tail -n 20 $(ECO_CHOICE)/proof.log; echo "the feeder choice proof failed, log in $(ECO_CHOICE)/proof.log"; exit 1; }
	@grep -q '^ *Equivalence successfully proven' $(ECO_CHOICE)/proof.log \
	  || { echo "no proof in $(ECO_CHOICE)/proof.log"; exit 1; }
	@status=0; $(call choice_proof,$(ECO_CHOICE)/mutant.v,$(ECO_CHOICE)/mutant.log) || status=$$?; \
	  if ((status == 0)) || ! grep -q 'unproven \$$equiv cells in' $(ECO_CHOICE)/mutant.log; then \
	    echo "the changed comparison was not refused (exit $$status), log in $(ECO_CHOICE)/mutant.log"; exit 1; fi
	@{ grep -A2 '^Found [0-9]* \$$equiv cells' $(ECO_CHOICE)/proof.log; echo "mutant:"; \
	  grep 'unproven \$$equiv cells in' $(ECO_CHOICE)/mutant.log; } > $@
	@cat $@

eco-choice: $(ECO_BUILD)/choice.proof ## prove the ECO's feeder choice equal to the loop over the tiles, and see the proof refuse a changed comparison

.PHONY: eco-choice
