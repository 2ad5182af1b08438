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

own-checks: ## the project's own checks on the final databases, beside sign-off
	$(MAKE) -k check-scan check-xprop check-flat-timing check-clock-tree check-utilization check-tile-nets check-channels

.PHONY: check-scan check-xprop check-flat-timing check-clock-tree check-utilization check-tile-nets check-channels own-checks
