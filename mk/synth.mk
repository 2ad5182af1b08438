ABC_DELAY_PS := 7500
CELL_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
SYNTH_TOOL = $(shell yosys -V)
SYNTH_SCRIPTS := flow/synth/synth.tcl flow/synth/abc.script $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# The stamp covers the RTL that designs/LEVEL.json lists, by name and content,
# and not the rest of that file, which holds the bench.
$(BUILD)/%/synth.inputs.sha256: FORCE
	$(call content_stamp,$(call design_files,$*) flow/synth/$*.tcl $(SYNTH_SCRIPTS) $(CELL_LIB) $(SRAM_LIB),abc $(ABC_DELAY_PS) $(SYNTH_TOOL))

# A netlist equal to the one before keeps its date, and the stamp takes that
# date, so the stages after it count by date and start again only for a new netlist.
$(BUILD)/%/synth.v: $(BUILD)/%/synth.inputs.sha256
	@if [ -f $@ ]; then cp -p $@ $@.previous; fi
	LEVEL=$* SYNTH_OUT=$(@D) ABC_DELAY_PS=$(ABC_DELAY_PS) RTL_FILES="$(call design_files,$*)" \
	  yosys -q -l $(@D)/synth.log -c flow/synth/synth.tcl > /dev/null
	@if [ -f $@.previous ] && cmp -s $@ $@.previous; then mv $@.previous $@; touch -r $@ $<; echo "$@ unchanged"; else rm -f $@.previous; fi
	@tail -n 3 $(@D)/synth.stat

$(BUILD)/%/synth.timing: $(BUILD)/%/synth.v constraints/%.func.sdc flow/synth/timing.tcl
	LEVEL=$* SYNTH_OUT=$(@D) sta -no_init -exit flow/synth/timing.tcl > $@.tmp
	@mv $@.tmp $@
	@grep '^worst\|^tns' $@

ksf_tile-synth: $(BUILD)/ksf_tile/synth.v ## synthesize the tile (build/ksf_tile/synth.v, synth.stat)
ksf_top-synth: $(BUILD)/ksf_top/synth.v ## synthesize the top with the tile as a black box
synth: ksf_tile-synth ksf_top-synth ## synthesize both levels
%-synth-timing: $(BUILD)/%/synth.timing ## LEVEL-synth-timing: worst paths of a synthesized level, ideal clocks, slow corner
	@true

.PHONY: ksf_tile-synth ksf_top-synth synth
