SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:
.SECONDARY:

BUILD := build
PYTHON ?= python3
CORES ?= 8

# A content stamp is rewritten only when the hash of what it covers changes, so
# a target that depends on it is remade for new content and never for a new date.
# $(call content_stamp,FILES,TEXT): the recipe of a stamp file.
define content_stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call design_files,LEVEL): the RTL files that designs/LEVEL.json lists
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

help: ## list the main targets
	@grep -h -E '^[A-Za-z0-9_.%-]+:.*## ' $(MAKEFILE_LIST) | sort -u | awk -F ':.*## ' '{ printf "%-22s %s\n", $$1, $$2 }'

# The tile's sign-off runs beside the top's flow: the released top, built from
# its own files, and the ECO on it. The ECO top's sign-off starts once its final
# database and the tile's verdict exist. RELEASE=1 applies the release bars,
# and RECORD=1 writes the figures to runs/signoff.csv after a change that moves
# them. Every step runs, and the target fails at the end if one failed.
SIGNOFF_FLAGS = -j $(CORES) $(if $(filter 1,$(RELEASE)),--release) $(if $(filter 1,$(RECORD)),--record)
ECO_CHECKS = CHECKS_BUILD=$(BUILD)/checks_eco CHECK_TOP_NETLIST=$(BUILD)/ksf_top_eco/final.v CHECK_TOP_DB=$(BUILD)/ksf_top_eco/final.odb \
  CHECK_TOP_SPEF=$(BUILD)/ksf_top_eco/final_CORNER.spef

signoff: ## rebuild every level to GDS with the ECO, sign off the tile beside the top's flow, then the ECO top and the own checks
	$(MAKE) ksf_tile-final
	mkdir -p $(BUILD)/signoff
	signoff run signoff/ksf_tile.toml $(SIGNOFF_FLAGS) > $(BUILD)/signoff/ksf_tile.log 2>&1 & tile=$$!; \
	if $(MAKE) eco-final; then top=0; else top=1; fi; \
	if wait $$tile; then tile=0; else tile=1; fi; \
	tail -n 1 $(BUILD)/signoff/ksf_tile.log; \
	if ((top == 0)); then \
	  if signoff run signoff/ksf_top_eco.toml $(SIGNOFF_FLAGS) > $(BUILD)/signoff/ksf_top_eco.log 2>&1; then top=0; else top=1; fi; \
	  tail -n 1 $(BUILD)/signoff/ksf_top_eco.log; \
	fi; \
	if $(MAKE) own-checks $(ECO_CHECKS); then own=0; else own=1; fi; \
	echo "tile sign-off $$tile, top flow with the ECO and its sign-off $$top, own checks $$own (0 passed)"; \
	((tile + top + own == 0))

eco-own-checks: ## the project's own checks on the tile and the ECO top
	$(MAKE) own-checks $(ECO_CHECKS)

FORCE:
.PHONY: help signoff eco-own-checks FORCE

include $(sort $(wildcard mk/*.mk))
