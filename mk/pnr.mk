PNR_THREADS ?= 8
PNR_BUILD ?= $(or $(BUILD),build)
PNR_CONSTRAINTS ?= constraints
PNR_MODE ?= func
PNR_FLOW := flow/pnr
OPENROAD ?= openroad

# a level's own settings override, else the common one
level_override = $(or $(PNR_SETTINGS_OVERRIDE_$(1)),$(PNR_SETTINGS_OVERRIDE))

# level, stage, input database, script
pnr_run = mkdir -p $(PNR_BUILD)/$(1)/logs && echo "openroad $(1) $(2)" && \
  LEVEL=$(1) BUILD_DIR=$(PNR_BUILD) THREADS=$(PNR_THREADS) SETTINGS_OVERRIDE=$(call level_override,$(1)) SDC=$(PNR_CONSTRAINTS)/$(1).$(PNR_MODE).sdc \
  INPUT=$(3) OUTPUT=$(PNR_BUILD)/$(1)/$(2).odb \
  $(OPENROAD) -no_init -no_splash -exit $(PNR_FLOW)/$(4).tcl > $(PNR_BUILD)/$(1)/logs/$(2).log 2>&1 \
  || { tail -n 20 $(PNR_BUILD)/$(1)/logs/$(2).log; echo "openroad $(1) $(2) failed, log in $(PNR_BUILD)/$(1)/logs/$(2).log"; exit 1; }

# A stage restarts when the content of what it reads changes: its script, the common
# loader and sizes, the level's settings and constraints. Generated inputs (the
# previous database, the netlist, the tile's views) count by date, since they are
# only rewritten when their own inputs' content changed.
# level, stage, previous stage, script
define pnr_stage
$(PNR_BUILD)/$(1)/$(2).inputs.sha256: FORCE
	$$(call content_stamp,$(PNR_FLOW)/$(4).tcl $(PNR_FLOW)/load.tcl $(PNR_FLOW)/sizes.tcl $(PNR_FLOW)/settings_$(1).tcl $(PNR_CONSTRAINTS)/$(1).$(PNR_MODE).sdc $(call level_override,$(1)),$(PNR_MODE))

$(PNR_BUILD)/$(1)/$(2).odb: $(if $(3),$(PNR_BUILD)/$(1)/$(3).odb) $(PNR_BUILD)/$(1)/$(2).inputs.sha256
	@$(call pnr_run,$(1),$(2),$(if $(3),$(PNR_BUILD)/$(1)/$(3).odb),$(4))
endef

$(eval $(call pnr_stage,ksf_tile,1_floorplan,,floorplan))
$(eval $(call pnr_stage,ksf_tile,3_pins,1_floorplan,pins))
$(eval $(call pnr_stage,ksf_tile,4_scan_replace,3_pins,scan))
$(eval $(call pnr_stage,ksf_tile,5_pdn,4_scan_replace,pdn_tile))
$(eval $(call pnr_stage,ksf_tile,6_global_place,5_pdn,place))
$(eval $(call pnr_stage,ksf_tile,7_scan_chains,6_global_place,scan_chains))
$(eval $(call pnr_stage,ksf_tile,8_repair,7_scan_chains,repair))
$(eval $(call pnr_stage,ksf_tile,9_detail_place,8_repair,detail_place))

$(eval $(call pnr_stage,ksf_top,1_floorplan,,floorplan))
$(eval $(call pnr_stage,ksf_top,2_macros,1_floorplan,macros))
$(eval $(call pnr_stage,ksf_top,3_pins,2_macros,pins))
$(eval $(call pnr_stage,ksf_top,4_scan_replace,3_pins,scan))
$(eval $(call pnr_stage,ksf_top,5_pdn,4_scan_replace,pdn_top))
$(eval $(call pnr_stage,ksf_top,6_global_place,5_pdn,place_top))
$(eval $(call pnr_stage,ksf_top,7_scan_chains,6_global_place,scan_chains))
$(eval $(call pnr_stage,ksf_top,8_repair,7_scan_chains,repair))
$(eval $(call pnr_stage,ksf_top,9_detail_place,8_repair,detail_place_top))

# each floorplan takes its size from its own netlist; the top's also from the tile's abstract
$(PNR_BUILD)/ksf_tile/1_floorplan.odb: $(PNR_BUILD)/ksf_tile/synth.v
$(PNR_BUILD)/ksf_top/1_floorplan.odb: $(PNR_BUILD)/ksf_top/synth.v \
  $(PNR_BUILD)/ksf_tile/ksf_tile.lef $(PNR_BUILD)/ksf_tile/ksf_tile_slow.lib

# The top is built on the routed tile's views (mk/route.mk), or with TILE_VIEWS=place on
# the placement abstract, which lets the top's placement go ahead without routing the tile.
TILE_VIEWS ?= final
ifeq ($(TILE_VIEWS),place)
$(PNR_BUILD)/ksf_tile/abstract.inputs.sha256: FORCE
	$(call content_stamp,$(PNR_FLOW)/abstract.tcl $(PNR_FLOW)/load.tcl $(PNR_FLOW)/settings_ksf_tile.tcl $(PNR_CONSTRAINTS)/ksf_tile.$(PNR_MODE).sdc $(PNR_SETTINGS_OVERRIDE),$(PNR_MODE))

$(PNR_BUILD)/ksf_tile/ksf_tile.lef: $(PNR_BUILD)/ksf_tile/9_detail_place.odb $(PNR_BUILD)/ksf_tile/abstract.inputs.sha256
	@$(call pnr_run,ksf_tile,abstract,$<,abstract)
endif
$(PNR_BUILD)/ksf_tile/ksf_tile_slow.lib: $(PNR_BUILD)/ksf_tile/ksf_tile.lef

$(PNR_BUILD)/%/place_report.inputs.sha256: FORCE
	$(call content_stamp,$(PNR_FLOW)/place_report.tcl $(PNR_FLOW)/load.tcl $(PNR_FLOW)/settings_$*.tcl $(PNR_CONSTRAINTS)/$*.$(PNR_MODE).sdc $(call level_override,$*),$(PNR_MODE))

$(PNR_BUILD)/%/reports/place.rpt: $(PNR_BUILD)/%/9_detail_place.odb $(PNR_BUILD)/%/place_report.inputs.sha256
	@$(call pnr_run,$*,place_report,$<,place_report)
	@cat $@

.PHONY: ksf_tile-floorplan ksf_tile-pins ksf_tile-scan ksf_tile-pdn ksf_tile-place ksf_tile-abstract \
  ksf_top-floorplan ksf_top-macros ksf_top-pins ksf_top-scan ksf_top-pdn ksf_top-place pnr check-floorplan
ksf_tile-floorplan: $(PNR_BUILD)/ksf_tile/1_floorplan.odb ## tile outline from both netlists, rows and tracks
ksf_tile-pins: $(PNR_BUILD)/ksf_tile/3_pins.odb ## tile pins, chain pins at matching offsets
ksf_tile-scan: $(PNR_BUILD)/ksf_tile/4_scan_replace.odb ## tile flip-flops replaced by scan flip-flops
ksf_tile-pdn: $(PNR_BUILD)/ksf_tile/5_pdn.odb ## tile power grid, Metal5 supply pins
ksf_tile-place: $(PNR_BUILD)/ksf_tile/reports/place.rpt ## tile through global placement, chains and report
ksf_tile-abstract: $(PNR_BUILD)/ksf_tile/ksf_tile.lef ## tile LEF and slow timing model for the top
ksf_top-floorplan: $(PNR_BUILD)/ksf_top/1_floorplan.odb ## top die from both netlists
ksf_top-macros: $(PNR_BUILD)/ksf_top/2_macros.odb ## tiles and SRAM rows placed, channels blocked
ksf_top-pins: $(PNR_BUILD)/ksf_top/3_pins.odb ## top pins, hits and tracks in bit order
ksf_top-scan: $(PNR_BUILD)/ksf_top/4_scan_replace.odb ## top flip-flops replaced by scan flip-flops
ksf_top-pdn: $(PNR_BUILD)/ksf_top/5_pdn.odb ## top mesh, tile and SRAM grids
ksf_top-place: $(PNR_BUILD)/ksf_top/reports/place.rpt ## top through global placement, chains and report
pnr: ksf_tile-place ksf_top-place ## both levels through global placement

# floorplan and scan targets on the placed databases of both levels
check-floorplan: $(PNR_BUILD)/ksf_tile/reports/place.rpt $(PNR_BUILD)/ksf_top/reports/place.rpt ## hold both placed levels to the floorplan and scan targets
	@BUILD_DIR=$(PNR_BUILD) SETTINGS_OVERRIDE=$(PNR_SETTINGS_OVERRIDE) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl
