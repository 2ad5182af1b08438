ROUTE_CORNERS ?= slow fast
KLAYOUT ?= klayout
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTER := RM_IHPSG13_2P_256x32_c2_bm_bist

# level, log name, corners, script, input database, output database
route_run = mkdir -p $(PNR_BUILD)/$(1)/logs && echo "openroad $(1) $(2)" && start=$$(date +%s) && \
  LEVEL=$(1) BUILD_DIR=$(PNR_BUILD) THREADS=$(PNR_THREADS) SETTINGS_OVERRIDE=$(PNR_SETTINGS_OVERRIDE) SDC=$(PNR_CONSTRAINTS)/$(1).$(PNR_MODE).sdc \
  CORNERS="$(3)" INPUT=$(5) OUTPUT=$(6) \
  $(OPENROAD) -no_init -no_splash -exit $(PNR_FLOW)/$(4).tcl > $(PNR_BUILD)/$(1)/logs/$(2).log 2>&1 \
  || { tail -n 20 $(PNR_BUILD)/$(1)/logs/$(2).log; echo "openroad $(1) $(2) failed, log in $(PNR_BUILD)/$(1)/logs/$(2).log"; exit 1; } ; \
  echo "$(2) $$(( $$(date +%s) - start )) s" >> $(PNR_BUILD)/$(1)/logs/times.txt

# Stages after placement restart when the content of what they read changes: their
# script, the common loader, the level's settings and constraints, and the corners.
# level, stage, previous stage, script, output database, further settings it reads
define route_stage
$(PNR_BUILD)/$(1)/$(2).inputs.sha256: FORCE
	$$(call content_stamp,$(PNR_FLOW)/$(4).tcl $(PNR_FLOW)/load.tcl $(PNR_FLOW)/settings_$(1).tcl $(6) $(PNR_CONSTRAINTS)/$(1).$(PNR_MODE).sdc $(PNR_SETTINGS_OVERRIDE),$(ROUTE_CORNERS))

$(PNR_BUILD)/$(1)/$(5).odb: $(PNR_BUILD)/$(1)/$(3).odb $(PNR_BUILD)/$(1)/$(2).inputs.sha256
	@$$(call route_run,$(1),$(2),$(ROUTE_CORNERS),$(4),$(PNR_BUILD)/$(1)/$(3).odb,$(PNR_BUILD)/$(1)/$(5).odb)
endef

$(eval $(call route_stage,ksf_tile,10_cts,9_detail_place,cts,10_cts,$(PNR_FLOW)/clock_leaves.tcl))
$(eval $(call route_stage,ksf_tile,11_global_route,10_cts,global_route,11_global_route))
$(eval $(call route_stage,ksf_tile,12_detail_route,11_global_route,detail_route,12_detail_route))
$(eval $(call route_stage,ksf_tile,13_fill,12_eco,fill,final))

# Post-route repair reads the shift constraints and its own settings as well.
# level, previous stage
define eco_stage
$(PNR_BUILD)/$(1)/12_eco.inputs.sha256: FORCE
	$$(call content_stamp,$(PNR_FLOW)/eco.tcl $(PNR_FLOW)/settings_eco.tcl $(PNR_FLOW)/clock_leaves.tcl $(PNR_FLOW)/load.tcl $(PNR_FLOW)/settings_$(1).tcl \
	  $(PNR_CONSTRAINTS)/$(1).func.sdc $(PNR_CONSTRAINTS)/$(1).shift.sdc $(PNR_SETTINGS_OVERRIDE),$(ROUTE_CORNERS))

$(PNR_BUILD)/$(1)/12_eco.odb: $(PNR_BUILD)/$(1)/$(2).odb $(PNR_BUILD)/$(1)/12_eco.inputs.sha256
	@$$(call route_run,$(1),12_eco,$(ROUTE_CORNERS),eco,$(PNR_BUILD)/$(1)/$(2).odb,$(PNR_BUILD)/$(1)/12_eco.odb)
endef
$(eval $(call eco_stage,ksf_tile,12_detail_route))
$(eval $(call eco_stage,ksf_top,12_clock))

$(eval $(call route_stage,ksf_top,10_cts,9_detail_place,cts_top,10_cts,$(PNR_FLOW)/settings_top_route.tcl $(PNR_FLOW)/clock_leaves.tcl $(PNR_FLOW)/clock_pads.tcl))
$(eval $(call route_stage,ksf_top,11_global_route,10_cts,global_route_top,11_global_route,$(PNR_FLOW)/settings_top_route.tcl))
$(eval $(call route_stage,ksf_top,12_detail_route,11_global_route,detail_route,12_detail_route))
# the top's routed clock measured, and its early branches delayed
$(eval $(call route_stage,ksf_top,12_clock,12_detail_route,eco_clock,12_clock,$(PNR_FLOW)/settings_top_route.tcl $(PNR_FLOW)/clock_pads.tcl $(PNR_FLOW)/extract.tcl))
# the top's ties that stand far from their loads, moved and routed again
$(eval $(call route_stage,ksf_top,12_ties,12_eco,eco_ties,12_ties))
# the top's register clock pins over the slew goal at typical, each group given
# a buffer; measured at typ alone, so the stage has its own rule
$(PNR_BUILD)/ksf_top/12_slew.inputs.sha256: FORCE
	$(call content_stamp,$(PNR_FLOW)/clock_slew.tcl $(PNR_FLOW)/load.tcl $(PNR_FLOW)/settings_ksf_top.tcl $(PNR_FLOW)/settings_top_route.tcl \
	  $(PNR_FLOW)/clock_pads.tcl $(PNR_FLOW)/eco_common.tcl $(PNR_FLOW)/extract.tcl $(PNR_CONSTRAINTS)/ksf_top.$(PNR_MODE).sdc $(PNR_SETTINGS_OVERRIDE),typ)

$(PNR_BUILD)/ksf_top/12_slew.odb: $(PNR_BUILD)/ksf_top/12_ties.odb $(PNR_BUILD)/ksf_top/12_slew.inputs.sha256 $(PNR_BUILD)/ksf_tile/ksf_tile_typ.lib
	@$(call route_run,ksf_top,12_slew,typ,clock_slew,$(PNR_BUILD)/ksf_top/12_ties.odb,$(PNR_BUILD)/ksf_top/12_slew.odb)
# the top's pins over their Liberty slew limit at slow, each net's given a buffer
# beside them; measured at slow alone, so the stage has its own rule
$(PNR_BUILD)/ksf_top/12_pin_slew.inputs.sha256: FORCE
	$(call content_stamp,$(PNR_FLOW)/pin_slew.tcl $(PNR_FLOW)/load.tcl $(PNR_FLOW)/settings_ksf_top.tcl $(PNR_FLOW)/settings_top_route.tcl \
	  $(PNR_FLOW)/extract.tcl $(PNR_CONSTRAINTS)/ksf_top.$(PNR_MODE).sdc $(PNR_SETTINGS_OVERRIDE),slow)

$(PNR_BUILD)/ksf_top/12_pin_slew.odb: $(PNR_BUILD)/ksf_top/12_slew.odb $(PNR_BUILD)/ksf_top/12_pin_slew.inputs.sha256 $(PNR_BUILD)/ksf_tile/ksf_tile_slow.lib
	@$(call route_run,ksf_top,12_pin_slew,slow,pin_slew,$(PNR_BUILD)/ksf_top/12_slew.odb,$(PNR_BUILD)/ksf_top/12_pin_slew.odb)
$(eval $(call route_stage,ksf_top,13_fill,12_pin_slew,fill,final))

# the top's clock tree and hold repair read the tile's fast view as well
$(PNR_BUILD)/ksf_top/10_cts.odb: $(PNR_BUILD)/ksf_tile/ksf_tile_fast.lib

# GDS from the final DEF and the cells', SRAMs' and tile's own GDS
ROUTE_LEFS_ksf_tile := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
ROUTE_GDS_ksf_tile := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
ROUTE_LEFS_ksf_top := $(ROUTE_LEFS_ksf_tile) $(SRAM_DIR)/lef/$(SRAM_MASTER).lef $(PNR_BUILD)/ksf_tile/ksf_tile.lef
ROUTE_GDS_ksf_top := $(ROUTE_GDS_ksf_tile) $(SRAM_DIR)/gds/$(SRAM_MASTER).gds $(PNR_BUILD)/ksf_tile/ksf_tile.gds
$(PNR_BUILD)/ksf_top/final.gds: $(PNR_BUILD)/ksf_tile/ksf_tile.gds

# The layout script and the kit's layer files count by content, so that a new
# checkout beside a kept build folder writes no GDS again, and with it no tile
# views and no top.
$(PNR_BUILD)/%/gds.inputs.sha256: FORCE
	$(call content_stamp,$(PNR_FLOW)/gds.py $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map,gds)

$(PNR_BUILD)/%/final.gds: $(PNR_BUILD)/%/final.odb $(PNR_BUILD)/%/gds.inputs.sha256
	@echo "klayout $* gds" && start=$$(date +%s) && \
	  $(KLAYOUT) -zz -r $(PNR_FLOW)/gds.py -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd design=$(PNR_BUILD)/$*/final.def -rd top=$* -rd lefs="$(ROUTE_LEFS_$*)" -rd gds="$(ROUTE_GDS_$*)" \
	  -rd out=$@ > $(PNR_BUILD)/$*/logs/gds.log 2>&1 \
	  || { tail -n 20 $(PNR_BUILD)/$*/logs/gds.log; echo "klayout $* gds failed, log in $(PNR_BUILD)/$*/logs/gds.log"; exit 1; } ; \
	  echo "gds $$(( $$(date +%s) - start )) s" >> $(PNR_BUILD)/$*/logs/times.txt

# Tile views for the top, one openroad session for each corner. A change of
# TILE_VIEWS rewrites the choice stamp, so the views are built again.
$(PNR_BUILD)/ksf_tile/views.choice: FORCE
	$(call content_stamp,/dev/null,$(TILE_VIEWS))
$(PNR_BUILD)/ksf_tile/ksf_tile.lef: $(PNR_BUILD)/ksf_tile/views.choice
$(PNR_BUILD)/ksf_tile/ksf_tile_typ.lib $(PNR_BUILD)/ksf_tile/ksf_tile_fast.lib $(PNR_BUILD)/ksf_tile/ksf_tile.gds: \
  $(PNR_BUILD)/ksf_tile/ksf_tile.lef

ifeq ($(TILE_VIEWS),final)
$(PNR_BUILD)/ksf_tile/views.inputs.sha256: FORCE
	$(call content_stamp,$(PNR_FLOW)/views.tcl $(PNR_FLOW)/load.tcl $(PNR_FLOW)/settings_ksf_tile.tcl $(PNR_CONSTRAINTS)/ksf_tile.$(PNR_MODE).sdc $(PNR_SETTINGS_OVERRIDE),views)

$(PNR_BUILD)/ksf_tile/ksf_tile.lef: $(PNR_BUILD)/ksf_tile/final.odb $(PNR_BUILD)/ksf_tile/final.gds \
  $(PNR_BUILD)/ksf_tile/views.inputs.sha256
	@$(call route_run,ksf_tile,views_slow,slow,views,$(PNR_BUILD)/ksf_tile/final.odb,)
	@$(call route_run,ksf_tile,views_typ,typ,views,$(PNR_BUILD)/ksf_tile/final.odb,)
	@$(call route_run,ksf_tile,views_fast,fast,views,$(PNR_BUILD)/ksf_tile/final.odb,)
	cp $(PNR_BUILD)/ksf_tile/final.gds $(PNR_BUILD)/ksf_tile/ksf_tile.gds
endif

.PHONY: ksf_tile-cts ksf_tile-route ksf_tile-eco ksf_tile-final ksf_tile-views ksf_top-cts ksf_top-route ksf_top-eco ksf_top-final
ksf_tile-cts: $(PNR_BUILD)/ksf_tile/10_cts.odb ## tile clock tree, setup and hold repair at slow and fast
ksf_tile-route: $(PNR_BUILD)/ksf_tile/12_detail_route.odb ## tile global and detailed routing, antenna repair
ksf_tile-eco: $(PNR_BUILD)/ksf_tile/12_eco.odb ## tile post-route repair of slew, capacitance, setup and hold on extracted values
ksf_top-eco: $(PNR_BUILD)/ksf_top/12_eco.odb ## top post-route repair of slew, capacitance, setup and hold on extracted values
ksf_tile-final: $(PNR_BUILD)/ksf_tile/final.odb $(PNR_BUILD)/ksf_tile/final.gds ## tile fill, final database, netlist, SPEF and GDS
ksf_tile-views: $(PNR_BUILD)/ksf_tile/ksf_tile.lef $(PNR_BUILD)/ksf_tile/ksf_tile_typ.lib ## tile LEF, GDS and Liberty per corner for the top
ksf_top-cts: $(PNR_BUILD)/ksf_top/10_cts.odb ## top clock tree on the tile views, setup and hold repair
ksf_top-route: $(PNR_BUILD)/ksf_top/12_detail_route.odb ## top global and detailed routing, antenna repair
ksf_top-final: $(PNR_BUILD)/ksf_top/final.odb $(PNR_BUILD)/ksf_top/final.gds ## top fill, final database, netlist, SPEF and GDS
