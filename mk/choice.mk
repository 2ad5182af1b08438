# The feeder's choice is proved equal, register by register, to the loop over
# the tiles with a tile out of service skipped (tests/cases/feeder_choice/
# loop.patch), and the proof is seen to refuse the feeder with one comparison
# changed (a tie then goes to the higher index).
CHOICE_BUILD := $(BUILD)/feeder_choice
CHOICE_MODULES := $(addprefix rtl/,ksf_clock_gate.v ksf_feeder_ygroup.v ksf_feeder_predict.v \
  ksf_feeder_xread.v ksf_feeder_yread.v ksf_feeder_drift.v)
choice_proof = SUBMODULES="$(CHOICE_MODULES)" REFERENCE=$(CHOICE_BUILD)/loop/rtl/ksf_feeder.v CANDIDATE=$(1) \
  yosys -c scripts/choice_equiv.tcl > $(2) 2>&1

$(CHOICE_BUILD)/choice.proof: rtl/ksf_feeder.v $(CHOICE_MODULES) tests/cases/feeder_choice/loop.patch scripts/choice_equiv.tcl
	@rm -rf $(CHOICE_BUILD) && mkdir -p $(CHOICE_BUILD)/loop/rtl
	@cp -p rtl/ksf_feeder.v $(CHOICE_BUILD)/loop/rtl/
	@patch -p1 --no-backup-if-mismatch -s -d $(CHOICE_BUILD)/loop < tests/cases/feeder_choice/loop.patch
	@sed 's/count\[4\*j +: 4\] >= count/count[4*j +: 4] > count/' rtl/ksf_feeder.v > $(CHOICE_BUILD)/mutant.v
	@if cmp -s rtl/ksf_feeder.v $(CHOICE_BUILD)/mutant.v; then echo "the mutant changes no comparison"; exit 1; fi
	@echo "yosys feeder choice proof"
	@$(call choice_proof,rtl/ksf_feeder.v,$(CHOICE_BUILD)/proof.log) \
	  || { tail -n 20 $(CHOICE_BUILD)/proof.log; echo "the feeder choice proof failed, log in $(CHOICE_BUILD)/proof.log"; exit 1; }
	@grep -q '^ *Equivalence successfully proven' $(CHOICE_BUILD)/proof.log \
	  || { echo "no proof in $(CHOICE_BUILD)/proof.log"; exit 1; }
	@status=0; $(call choice_proof,$(CHOICE_BUILD)/mutant.v,$(CHOICE_BUILD)/mutant.log) || status=$$?; \
	  if ((status == 0)) || ! grep -q 'unproven \$$equiv cells in' $(CHOICE_BUILD)/mutant.log; then \
	    echo "the changed comparison was not refused (exit $$status), log in $(CHOICE_BUILD)/mutant.log"; exit 1; fi
	@{ grep -A2 '^Found [0-9]* \$$equiv cells' $(CHOICE_BUILD)/proof.log; echo "mutant:"; \
	  grep 'unproven \$$equiv cells in' $(CHOICE_BUILD)/mutant.log; } > $@
	@cat $@

feeder-choice: $(CHOICE_BUILD)/choice.proof ## prove the feeder's choice equal to the loop over the tiles, and see the proof refuse a changed comparison

.PHONY: feeder-choice
