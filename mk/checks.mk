CHECKS_BUILD ?= $(BUILD)/checks
CHECK_TILE_NETLIST ?= $(BUILD)/ksf_tile/final.v
CHECK_TOP_NETLIST ?= $(BUILD)/ksf_top/final.v
CHECK_TILE_DB ?= $(BUILD)/ksf_tile/final.odb
CHECK_TOP_DB ?= $(BUILD)/ksf_top/final.odb
CHECK_TILE_STITCHED ?= $(BUILD)/ksf_tile/7_scan_chains.odb
CHECK_TOP_STITCHED ?= $(BUILD)/ksf_top/7_scan_chains.odb
# CORNER is replaced by slow or fast
CHECK_TILE_SPEF ?= $(BUILD)/ksf_tile/final_CORNER.spef
CHECK_TOP_SPEF ?= $(BUILD)/ksf_top/final_CORNER.spef
OPENROAD ?= openroad
STA ?= sta
KLAYOUT ?= klayout

check-scan: ## shift a pattern through every scan chain of both final netlists
	$(PYTHON) scripts/check_scan.py --netlist $(CHECK_TILE_NETLIST) --top ksf_tile --chains 0-5 \
	  --clocks core_clk --resets core_rst_n --work $(CHECKS_BUILD)/scan/ksf_tile
	$(PYTHON) scripts/check_scan.py --netlist $(CHECK_TOP_NETLIST) --top ksf_top --chains 24-33 \
	  --clocks core_clk apb_clk --resets core_rst_n apb_rst_n --black-box $(CHECK_TILE_NETLIST) --work $(CHECKS_BUILD)/scan/ksf_top

check-xprop: ## no unknown control output after reset, final netlists of the top and the tiles
	$(PYTHON) scripts/check_xprop.py --netlists $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) --work $(CHECKS_BUILD)/xprop

# one flat session of both levels for each mode and corner
CHECK_SESSIONS := $(foreach mode,func shift,$(foreach corner,slow fast,$(CHECKS_BUILD)/timing/$(mode)_$(corner).rpt))
define check_session
$(CHECKS_BUILD)/timing/$(1)_$(2).rpt: $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) $(subst CORNER,$(2),$(CHECK_TOP_SPEF) $(CHECK_TILE_SPEF)) \
  constraints/ksf_top.$(1).sdc scripts/check_flat_timing.tcl
	@mkdir -p $$(@D)
	@echo "sta $(1) $(2)"
	@MODE=$(1) CORNER=$(2) TOP_NETLIST=$(CHECK_TOP_NETLIST) TILE_NETLIST=$(CHECK_TILE_NETLIST) \
	  TOP_SPEF=$(subst CORNER,$(2),$(CHECK_TOP_SPEF)) TILE_SPEF=$(subst CORNER,$(2),$(CHECK_TILE_SPEF)) \
	  SDC=constraints/ksf_top.$(1).sdc REPORT_DIR=$$(@D) \
	  $(STA) -no_init -no_splash -exit scripts/check_flat_timing.tcl > $$@.log 2>&1 || true
	@grep -q '^session done$$$$' $$@.log || { tail -n 20 $$@.log; echo "sta $(1) $(2) failed, log in $$@.log"; exit 1; }
	@mv $$@.log $$@
endef
$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call check_session,$(mode),$(corner)))))

check-flat-timing: $(CHECK_SESSIONS) ## setup and hold across both levels, flat, in every mode at the slow and fast corners
	$(PYTHON) scripts/check_flat_slack.py $^

check-clock-tree: $(CHECK_SESSIONS) ## clock insertion and skew over every register of both levels
	$(PYTHON) scripts/check_clock_tree.py $^

check-utilization: ## utilization of each level after scan stitching
	TILE_DB=$(CHECK_TILE_STITCHED) TOP_DB=$(CHECK_TOP_STITCHED) TILE_FINAL_DB=$(CHECK_TILE_DB) TOP_FINAL_DB=$(CHECK_TOP_DB) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_utilization.tcl

check-tile-nets: ## routed length of every net between neighbouring tiles
	TOP_DB=$(CHECK_TOP_DB) $(OPENROAD) -python -no_splash -exit scripts/check_tile_nets.py

check-channels: ## channels between the tiles and the outline's aspect ratio
	TOP_DB=$(CHECK_TOP_DB) $(OPENROAD) -python -no_splash -exit scripts/check_channels.py

# Antennas on the GDS, with the metal and gates inside the SRAMs and the tile.
# The kit's antenna deck counts a net as protected wherever a diode, or a
# driver's diffusion, joins it, even where only a higher metal does; the copy
# written here at run time counts a diode only from the layer that joins it to
# the gate, layer by layer as the wafer is built. scripts/check_antennas.py
# judges the deck's report: a cumulative ratio over ANTENNA_STAND fails, as
# does any marker of another antenna rule. The deck takes over half an hour
# on the top, so this stands beside the own checks, not among them.
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DIR ?= $(CHECKS_BUILD)/antenna
ANTENNA_THREADS ?= 4
ANTENNA_STAND ?= 220
ANTENNA_LEFS_ksf_tile := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
ANTENNA_LEFS_ksf_top := $(ANTENNA_LEFS_ksf_tile) $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  $(BUILD)/ksf_tile/ksf_tile.lef

$(ANTENNA_DIR)/strict.drc: $(ANTENNA_DECKS)/antenna.drc mk/checks.mk
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@.new
	@# each of the three edits must have taken
	@test $$(grep -c "put('has_diode', 0)" $@.new) = 1 && test $$(grep -c '"d" => diode, var =>' $@.new) = 1 \
	  && test $$(grep -c 'area(d) > 0.16 ? 0 : area(#{var})' $@.new) = 1 && test $$(grep -c "^script_dir = '" $@.new) = 1 \
	  || { echo "the kit's antenna deck no longer takes the strict edits"; exit 1; }
	@mv $@.new $@

# level, GDS, DEF
define antenna_level
check-antennas-$(1): $(ANTENNA_DIR)/strict.drc
	@mkdir -p $(ANTENNA_DIR)/$(1)
	@echo "klayout strict antenna deck on $(2)"
	@test -f $(2) && test -f $(3) || { echo "$(2) or $(3) is missing"; exit 1; }
	@rm -f $(ANTENNA_DIR)/$(1)/antenna.lyrdb $(ANTENNA_DIR)/$(1)/antenna.rpt
	$(KLAYOUT) -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(2)) -rd topcell=$(1) -rd report=$(abspath $(ANTENNA_DIR))/$(1)/antenna.lyrdb \
	  -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_DIR)/$(1)/antenna.log 2>&1 || { tail -n 20 $(ANTENNA_DIR)/$(1)/antenna.log; exit 1; }
	$(PYTHON) scripts/check_antennas.py --report $(ANTENNA_DIR)/$(1)/antenna.lyrdb --log $(ANTENNA_DIR)/$(1)/antenna.log \
	  --def $(3) --lef $(ANTENNA_LEFS_$(1)) --stand $(ANTENNA_STAND) | tee $(ANTENNA_DIR)/$(1)/antenna.rpt
endef
$(eval $(call antenna_level,ksf_tile,$(BUILD)/ksf_tile/final.gds,$(BUILD)/ksf_tile/final.def))
$(eval $(call antenna_level,ksf_top,$(BUILD)/ksf_top/final.gds,$(BUILD)/ksf_top/final.def))

check-antennas: check-antennas-ksf_tile check-antennas-ksf_top ## strict antenna deck on both levels' GDS, a diode counted from the metal that joins it

# the report path is taken from the layout's folder unless absolute

# the check itself on four small layouts (tests/cases/antenna/make_cases.py):
# a short and a long wire on a gate, and the long one with a diode joined on
# Metal2 and on Metal3 only; the long wire and the Metal3 diode must fail
ANTENNA_CASES := short:PASS long:FAIL diode:PASS diode_m3:FAIL
check-antenna-cases: $(ANTENNA_DIR)/strict.drc ## the strict antenna check passes and fails its four test layouts as written
	@mkdir -p $(ANTENNA_DIR)/cases
	$(PYTHON_EXE) tests/cases/antenna/make_cases.py $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds $(ANTENNA_DIR)/cases
	@wrong=0; for entry in $(ANTENNA_CASES); do \
	  name=$${entry%%:*}; expected=$${entry##*:}; rm -f $(ANTENNA_DIR)/cases/$$name.lyrdb; \
	  $(KLAYOUT) -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(ANTENNA_DIR))/cases/$$name.gds -rd topcell=$$name \
	    -rd report=$(abspath $(ANTENNA_DIR))/cases/$$name.lyrdb -rd threads=1 > $(ANTENNA_DIR)/cases/$$name.log 2>&1 || { echo "klayout failed on $$name"; exit 1; }; \
	  if $(PYTHON) scripts/check_antennas.py --report $(ANTENNA_DIR)/cases/$$name.lyrdb --log $(ANTENNA_DIR)/cases/$$name.log \
	    > $(ANTENNA_DIR)/cases/$$name.rpt; then got=PASS; else got=FAIL; fi; \
	  echo "$$name: $$got, expected $$expected"; \
	  [[ $$got == $$expected ]] || wrong=1; \
	done; ((wrong == 0))

own-checks: ## the project's own checks on the final databases, beside sign-off
	$(MAKE) -k check-scan check-xprop check-flat-timing check-clock-tree check-utilization check-tile-nets check-channels

.PHONY: check-scan check-xprop check-flat-timing check-clock-tree check-utilization check-tile-nets check-channels own-checks \
  check-antennas check-antennas-ksf_tile check-antennas-ksf_top check-antenna-cases
