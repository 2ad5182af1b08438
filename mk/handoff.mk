# mk/pnr.mk is read after this file, so the names that these rules need while
# they are read are set here with its defaults
PNR_BUILD ?= $(or $(BUILD),build)
PNR_CONSTRAINTS ?= constraints
PNR_FLOW ?= flow/pnr

HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
STA ?= sta
KLAYOUT ?= klayout
PIN_TABLE_STAGE ?= final

# The views are made from the final database and layout alone. The netlist and
# the SPEF are those that the fill stage writes beside final.odb in the same
# session, so a copy older than final.odb stops the target.
# level, file
handoff_fresh = test ! $(PNR_BUILD)/$(1)/final.odb -nt $(2) || { echo "$(2) is older than $(PNR_BUILD)/$(1)/final.odb"; exit 1; }

# level, log name, command
handoff_run = mkdir -p $(PNR_BUILD)/$(1)/logs && echo "$(2)" && \
  $(3) > $(PNR_BUILD)/$(1)/logs/$(2).log 2>&1 \
  || { tail -n 20 $(PNR_BUILD)/$(1)/logs/$(2).log; echo "$(2) failed, log in $(PNR_BUILD)/$(1)/logs/$(2).log"; exit 1; }

# A view that does not read back is removed with the level's sums, so that the
# next run writes it again. Each view that reads gets a stamp of its sum.
# level, log name, command, view
handoff_read = mkdir -p $(PNR_BUILD)/$(1)/logs && echo "$(2)" && \
  $(3) > $(PNR_BUILD)/$(1)/logs/$(2).log 2>&1 && grep -q '^read back$$' $(PNR_BUILD)/$(1)/logs/$(2).log \
  || { tail -n 20 $(PNR_BUILD)/$(1)/logs/$(2).log; rm -f $(4) $(PNR_BUILD)/$(1)/handoff/SHA256SUMS; echo "$(4) does not read back and is removed, log in $(PNR_BUILD)/$(1)/logs/$(2).log"; exit 1; }

# level, view (lef or liberty), corner
handoff_views = LEVEL=$(1) BUILD_DIR=$(PNR_BUILD) THREADS=$(PNR_THREADS) SETTINGS_OVERRIDE=$(PNR_SETTINGS_OVERRIDE) \
  SDC=$(PNR_CONSTRAINTS)/$(1).func.sdc CORNERS=$(3) INPUT=$(PNR_BUILD)/$(1)/final.odb \
  HANDOFF_DIR=$(PNR_BUILD)/$(1)/handoff HANDOFF_VIEW=$(2) \
  $(OPENROAD) -no_init -no_splash -exit $(PNR_FLOW)/handoff_views.tcl

# level, role (liberty or constraints), corner, mode
handoff_timing = LEVEL=$(1) HANDOFF_READ=$(2) CORNER=$(3) MODE=$(4) HANDOFF_DIR=$(PNR_BUILD)/$(1)/handoff \
  TILE_VIEWS_DIR=$(PNR_BUILD)/ksf_tile $(STA) -no_init -no_splash -exit $(PNR_FLOW)/handoff_read_timing.tcl

handoff_spef_name = $(if $(filter typ,$(1)),typical,$(1))

# level, corner
define handoff_corner
$(PNR_BUILD)/$(1)/handoff/$(1)_$(2).spef: $(PNR_BUILD)/$(1)/final.odb
	@mkdir -p $$(@D)
	@$$(call handoff_fresh,$(1),$(PNR_BUILD)/$(1)/final_$(call handoff_spef_name,$(2)).spef)
	cp $(PNR_BUILD)/$(1)/final_$(call handoff_spef_name,$(2)).spef $$@

$(PNR_BUILD)/$(1)/handoff/$(1)_$(2).lib: $(PNR_BUILD)/$(1)/final.odb $(PNR_BUILD)/$(1)/handoff/$(1)_$(2).spef \
  $(PNR_BUILD)/$(1)/handoff.inputs.sha256 $(if $(filter ksf_top,$(1)),$(PNR_BUILD)/ksf_tile/ksf_tile_$(2).lib)
	@$$(call handoff_run,$(1),handoff_$(2),$$(call handoff_views,$(1),liberty,$(2)))

$(PNR_BUILD)/$(1)/handoff.read/$(1)_$(2).lib.sha256: $(PNR_BUILD)/$(1)/handoff/$(1)_$(2).lib \
  $(PNR_BUILD)/$(1)/handoff/$(1).v $(PNR_BUILD)/$(1)/handoff/$(1)_$(2).spef $(PNR_FLOW)/handoff_read_timing.tcl \
  $(if $(filter ksf_top,$(1)),$(PNR_BUILD)/ksf_tile/ksf_tile_$(2).lib)
	@$$(call handoff_read,$(1),handoff_read_$(2),$$(call handoff_timing,$(1),liberty,$(2),func),$$<)
	@mkdir -p $$(@D) && sha256sum $$< > $$@
endef

# level, mode
define handoff_mode
$(PNR_BUILD)/$(1)/handoff/$(1).$(2).sdc: $(PNR_CONSTRAINTS)/$(1).$(2).sdc
	@mkdir -p $$(@D)
	cp $$< $$@

$(PNR_BUILD)/$(1)/handoff.read/$(1).$(2).sdc.sha256: $(PNR_BUILD)/$(1)/handoff/$(1).$(2).sdc \
  $(PNR_BUILD)/$(1)/handoff/$(1).v $(PNR_BUILD)/$(1)/handoff/$(1)_slow.spef $(PNR_FLOW)/handoff_read_timing.tcl \
  $(if $(filter ksf_top,$(1)),$(PNR_BUILD)/ksf_tile/ksf_tile_slow.lib)
	@$$(call handoff_read,$(1),handoff_read_$(2),$$(call handoff_timing,$(1),constraints,slow,$(2)),$$<)
	@mkdir -p $$(@D) && sha256sum $$< > $$@
endef

# level
define handoff_level
$(PNR_BUILD)/$(1)/handoff.inputs.sha256: FORCE
	$$(call content_stamp,$(PNR_FLOW)/handoff_views.tcl $(PNR_FLOW)/load.tcl $(PNR_FLOW)/settings_$(1).tcl $(PNR_CONSTRAINTS)/$(1).func.sdc $(PNR_SETTINGS_OVERRIDE),handoff)

$(PNR_BUILD)/$(1)/handoff/$(1).lef: $(PNR_BUILD)/$(1)/final.odb $(PNR_BUILD)/$(1)/handoff.inputs.sha256 \
  $(if $(filter ksf_top,$(1)),$(PNR_BUILD)/ksf_tile/ksf_tile.lef)
	@mkdir -p $$(@D)
	@$$(call handoff_run,$(1),handoff_lef,$$(call handoff_views,$(1),lef,slow))

$(PNR_BUILD)/$(1)/handoff.read/$(1).lef.sha256: $(PNR_BUILD)/$(1)/handoff/$(1).lef $(PNR_FLOW)/handoff_read_lef.tcl
	@$$(call handoff_read,$(1),handoff_read_lef,LEVEL=$(1) HANDOFF_LEF=$$< HANDOFF_SOURCE=$(PNR_BUILD)/$(1)/final.odb \
	  $(OPENROAD) -no_init -no_splash -exit $(PNR_FLOW)/handoff_read_lef.tcl,$$<)
	@mkdir -p $$(@D) && sha256sum $$< > $$@

$(PNR_BUILD)/$(1)/handoff/$(1).gds: $(PNR_BUILD)/$(1)/final.gds
	@mkdir -p $$(@D)
	@$$(call handoff_fresh,$(1),$$<)
	cp $$< $$@

$(PNR_BUILD)/$(1)/handoff.read/$(1).gds.sha256: $(PNR_BUILD)/$(1)/handoff/$(1).gds $(PNR_BUILD)/$(1)/handoff/$(1).lef \
  $(PNR_FLOW)/handoff_read_gds.py
	@$$(call handoff_read,$(1),handoff_read_gds,$(KLAYOUT) -zz -r $(PNR_FLOW)/handoff_read_gds.py -rd gds=$$< \
	  -rd lef=$(PNR_BUILD)/$(1)/handoff/$(1).lef -rd top=$(1),$$<)
	@mkdir -p $$(@D) && sha256sum $$< > $$@

$(PNR_BUILD)/$(1)/handoff/$(1).v: $(PNR_BUILD)/$(1)/final.odb
	@mkdir -p $$(@D)
	@$$(call handoff_fresh,$(1),$(PNR_BUILD)/$(1)/final.v)
	cp $(PNR_BUILD)/$(1)/final.v $$@

$(PNR_BUILD)/$(1)/handoff/$(1)_pins.csv: $(PNR_BUILD)/$(1)/final.odb scripts/pin_table.tcl
	@mkdir -p $$(@D)
	@$$(call handoff_run,$(1),handoff_pins,PIN_TABLE_INPUT=$$< PIN_TABLE=$$@ $(OPENROAD) -no_init -no_splash -exit scripts/pin_table.tcl)

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(1),$(corner))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(1),$(mode))))

# every view read back, in the order in which they are written, then their sums
# and the sources they came from
$(PNR_BUILD)/$(1)/handoff/SHA256SUMS: $(PNR_BUILD)/$(1)/handoff.read/$(1).lef.sha256 $(PNR_BUILD)/$(1)/handoff.read/$(1).gds.sha256 \
  $(foreach corner,$(HANDOFF_CORNERS),$(PNR_BUILD)/$(1)/handoff.read/$(1)_$(corner).lib.sha256) \
  $(foreach mode,$(HANDOFF_MODES),$(PNR_BUILD)/$(1)/handoff.read/$(1).$(mode).sdc.sha256) \
  $(PNR_BUILD)/$(1)/handoff/$(1)_pins.csv
	{ echo "$(1) from $(PNR_BUILD)/$(1)/final.odb and final.gds"; \
	  sha256sum $(PNR_BUILD)/$(1)/final.odb $(PNR_BUILD)/$(1)/final.gds; \
	  echo "commit $$$$(git rev-parse --short HEAD 2>/dev/null || echo unknown)$$$$(git diff-index --quiet HEAD -- 2>/dev/null || echo ', with local changes')"; \
	} > $(PNR_BUILD)/$(1)/handoff/SOURCES
	cd $(PNR_BUILD)/$(1)/handoff && sha256sum $(1).gds $(1).lef $(1).v \
	  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
	  $(foreach mode,$(HANDOFF_MODES),$(1).$(mode).sdc) $(1)_pins.csv SOURCES > SHA256SUMS.new
	mv $$@.new $$@
endef
$(eval $(call handoff_level,ksf_tile))
$(eval $(call handoff_level,ksf_top))

.PHONY: handoff ksf_tile-handoff ksf_top-handoff pin-tables
ksf_tile-handoff: $(PNR_BUILD)/ksf_tile/handoff/SHA256SUMS ## tile hand-off views from its final database, each read back
ksf_top-handoff: $(PNR_BUILD)/ksf_top/handoff/SHA256SUMS ## top hand-off views from its final database, each read back
handoff: ksf_tile-handoff ksf_top-handoff ## GDS, LEF, Liberty, netlist, SPEF, SDC and pin table of both levels into build/LEVEL/handoff

pin-tables: ## doc/pins_ksf_tile.csv and doc/pins_ksf_top.csv from each level's final database (PIN_TABLE_STAGE)
	for level in ksf_tile ksf_top; do \
	  PIN_TABLE_INPUT=$(PNR_BUILD)/$$level/$(PIN_TABLE_STAGE).odb PIN_TABLE=doc/pins_$$level.csv \
	    $(OPENROAD) -no_init -no_splash -exit scripts/pin_table.tcl; \
	done
