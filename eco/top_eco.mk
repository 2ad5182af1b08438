# The ECO's stages start from the release's final top in build/ksf_top, which
# make builds from the release's own files, and work in build/ksf_top_eco. The
# flow's scripts find a level's folder under BUILD_DIR, so that folder holds
# links to the ECO's folder as the top and to the release's tile.
ECO_LEVELS := $(ECO_BUILD)/levels
ECO_PYTHON := $(BUILD)/eco-venv/bin/python
ECO_LOGIC = $(ECO_PYTHON) flow/eco/eco_logic.py --liberty $(CELL_LIB) \
  --black-box $(SRAM_LIB) --black-box $(PNR_BUILD)/ksf_tile/ksf_tile_slow.lib --hold scan_en=0 --hold test_mode=0 \
  --ignore 'scan_out*'

$(ECO_PYTHON):
	python3 -m venv $(BUILD)/eco-venv
	$(BUILD)/eco-venv/bin/pip install -q python-sat

$(ECO_LEVELS)/ksf_top:
	mkdir -p $(ECO_LEVELS)
	ln -sfn ../../ksf_tile $(ECO_LEVELS)/ksf_tile
	ln -sfn .. $(ECO_LEVELS)/ksf_top

# level folder, log name, script, input database, output database, more environment
eco_run = mkdir -p $(ECO_BUILD)/logs && echo "openroad ksf_top_eco $(1)" && start=$$(date +%s) && \
  LEVEL=ksf_top BUILD_DIR=$(ECO_LEVELS) THREADS=$(PNR_THREADS) SETTINGS_OVERRIDE= SDC=$(PNR_CONSTRAINTS)/ksf_top.func.sdc \
  CORNERS="$(ROUTE_CORNERS)" INPUT=$(3) OUTPUT=$(4) $(5) \
  $(OPENROAD) -no_init -no_splash -exit $(PNR_FLOW)/$(2).tcl > $(ECO_BUILD)/logs/$(1).log 2>&1 \
  || { tail -n 20 $(ECO_BUILD)/logs/$(1).log; echo "openroad ksf_top_eco $(1) failed, log in $(ECO_BUILD)/logs/$(1).log"; exit 1; } ; \
  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(ECO_BUILD)/logs/times.txt

# the patch: changed registers found by equivalence, cones cut at nets equal to the release's
$(ECO_BUILD)/patch.inputs.sha256: FORCE
	$(call content_stamp,flow/eco/eco_logic.py flow/synth/synth.tcl $(CELL_LIB),$(SYNTH_TOOL))

$(ECO_BUILD)/patch.json: $(PNR_BUILD)/ksf_top/final.odb $(ECO_BUILD)/synth.v $(ECO_BUILD)/patch.inputs.sha256 | $(ECO_PYTHON)
	@echo "eco diff" && start=$$(date +%s) && mkdir -p $(ECO_BUILD)/logs && \
	  $(ECO_LOGIC) diff --base $(PNR_BUILD)/ksf_top/final.v --new $(ECO_BUILD)/synth.v --out $@.tmp \
	  --report $(ECO_BUILD)/patch.rpt > $(ECO_BUILD)/logs/diff.log 2>&1 \
	  || { tail -n 20 $(ECO_BUILD)/logs/diff.log; echo "eco diff failed, log in $(ECO_BUILD)/logs/diff.log"; exit 1; } ; \
	  echo "diff $$(( $$(date +%s) - start )) s" >> $(ECO_BUILD)/logs/times.txt
	@mv $@.tmp $@

# stage, script, previous database, further inputs of its content stamp,
# more environment, further prerequisites
define eco_stage
$(ECO_BUILD)/$(1).inputs.sha256: FORCE | $(4)
	$$(call content_stamp,$(PNR_FLOW)/$(2).tcl $(PNR_FLOW)/eco_common.tcl $(PNR_FLOW)/load.tcl $(PNR_FLOW)/settings_ksf_top.tcl \
	  $(PNR_FLOW)/settings_eco.tcl $(PNR_FLOW)/settings_top_route.tcl $(PNR_FLOW)/clock_pads.tcl $(PNR_FLOW)/eco.tcl $(PNR_FLOW)/eco_clock.tcl \
	  $(PNR_CONSTRAINTS)/ksf_top.func.sdc $(4),$(ROUTE_CORNERS))

$(ECO_BUILD)/$(1).odb: $(3) $(6) $(ECO_BUILD)/$(1).inputs.sha256 | $(ECO_LEVELS)/ksf_top
	@$$(call eco_run,$(1),$(2),$(3),$(ECO_BUILD)/$(1).odb,$(5))
endef

$(eval $(call eco_stage,1_patch,eco_patch,$(PNR_BUILD)/ksf_top/final.odb,$(ECO_BUILD)/patch.json,PATCH=$(ECO_BUILD)/patch.json))

# The patched netlist is proved equal to the ECO's synthesized netlist before
# anything is placed.
$(ECO_BUILD)/1_patch.proof: $(ECO_BUILD)/1_patch.odb $(ECO_BUILD)/synth.v | $(ECO_PYTHON)
	@echo "eco proof" && start=$$(date +%s) && \
	  $(ECO_LOGIC) prove --netlist $(ECO_BUILD)/1_patch.v --new $(ECO_BUILD)/synth.v > $@.log 2>&1 \
	  || { tail -n 20 $@.log; echo "eco proof failed, log in $@.log"; exit 1; } ; \
	  echo "proof $$(( $$(date +%s) - start )) s" >> $(ECO_BUILD)/logs/times.txt
	@mv $@.log $@

# The proof is seen to fail once: the patched netlist with one patch cell
# changed to a cell of the same pins and another function must be refused.
$(ECO_BUILD)/1_patch.mutant: $(ECO_BUILD)/1_patch.proof | $(ECO_PYTHON)
	@echo "eco proof of a changed cell" && \
	  $(ECO_LOGIC) mutate --netlist $(ECO_BUILD)/1_patch.v --out $(ECO_BUILD)/1_patch.mutant.v > $@.log 2>&1 && \
	  status=0 && { $(ECO_LOGIC) prove --netlist $(ECO_BUILD)/1_patch.mutant.v --new $(ECO_BUILD)/synth.v >> $@.log 2>&1 || status=$$?; } && \
	  if ((status != 1)) || ! grep -q '^PROOF FAILED' $@.log; then \
	    tail -n 20 $@.log; echo "the changed cell was not refused (exit $$status), log in $@.log"; exit 1; fi
	@mv $@.log $@

$(eval $(call eco_stage,2_place,eco_place,$(ECO_BUILD)/1_patch.odb,,,$(ECO_BUILD)/1_patch.proof $(ECO_BUILD)/1_patch.mutant))
$(eval $(call eco_stage,3_route,eco_route,$(ECO_BUILD)/2_place.odb))
$(eval $(call eco_stage,4_repair,eco_repair,$(ECO_BUILD)/3_route.odb))
$(eval $(call eco_stage,final,fill,$(ECO_BUILD)/4_repair.odb))

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb $(ECO_BUILD)/gds.inputs.sha256 $(PNR_BUILD)/ksf_tile/ksf_tile.gds
	@echo "klayout ksf_top_eco gds" && start=$$(date +%s) && \
	  $(KLAYOUT) -zz -r $(PNR_FLOW)/gds.py -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd design=$(ECO_BUILD)/final.def -rd top=ksf_top -rd lefs="$(ROUTE_LEFS_ksf_top)" -rd gds="$(ROUTE_GDS_ksf_top)" \
	  -rd out=$@ > $(ECO_BUILD)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(ECO_BUILD)/logs/gds.log; echo "klayout ksf_top_eco gds failed, log in $(ECO_BUILD)/logs/gds.log"; exit 1; } ; \
	  echo "gds $$(( $$(date +%s) - start )) s" >> $(ECO_BUILD)/logs/times.txt

eco-patch: $(ECO_BUILD)/1_patch.proof $(ECO_BUILD)/1_patch.mutant ## the ECO's patch on the release's final top, proved equal to the ECO's netlist
eco-final: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.gds ## the ECO placed, routed, repaired and filled, to GDS

.PHONY: eco-patch eco-final

# The ECO top's views are made by the hand-off rules with the ECO's level
# folder as the build folder. The final database and layout and the tile's
# views are taken as made (make -o), so that no rule of the release's flow
# runs in that folder.
ECO_TAKEN = $(ECO_LEVELS)/ksf_top/final.odb $(ECO_LEVELS)/ksf_top/final.gds $(ECO_LEVELS)/ksf_tile/ksf_tile.lef \
  $(foreach corner,slow typ fast,$(ECO_LEVELS)/ksf_tile/ksf_tile_$(corner).lib)

eco-handoff: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.gds | $(ECO_LEVELS)/ksf_top ## the ECO top's GDS, LEF, Liberty, netlist, SPEF, SDC and pin table into build/ksf_top_eco/handoff, each read back
	$(MAKE) PNR_BUILD=$(ECO_LEVELS) $(addprefix -o ,$(ECO_TAKEN)) $(ECO_LEVELS)/ksf_top/handoff/SHA256SUMS

.PHONY: eco-handoff

# runs/ksf_top_eco_cells.png is written by this target from the ECO top: its
# new and repair cells in red, grown by 8 um, over the released cells in grey
runs/ksf_top_eco_cells.png: build/ksf_top_eco/final.odb build/ksf_top_eco/4_repair.eco scripts/eco_boxes.tcl scripts/layout_picture.py
	PICTURE_DB=$< PICTURE_ECO=build/ksf_top_eco/4_repair.eco PICTURE_GROW=8 PICTURE_BOXES=build/ksf_top_eco/eco.boxes \
	  openroad -exit -no_init scripts/eco_boxes.tcl > build/ksf_top_eco/picture.log 2>&1 \
	  || { tail -n 5 build/ksf_top_eco/picture.log; exit 1; }
	@tail -n 1 build/ksf_top_eco/picture.log
	$(PYTHON_EXE) scripts/layout_picture.py build/ksf_top_eco/eco.boxes $@ $(PICTURE_WIDTH)

eco-picture: runs/ksf_top_eco_cells.png ## picture of the ECO top with its new cells marked
.PHONY: eco-picture
