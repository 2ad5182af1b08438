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

# The tile's sign-off runs beside the top's flow, and the top's sign-off starts
# once its final database and the tile's verdict exist. RELEASE=1 applies the
# release bars, and RECORD=1 writes the figures to runs/signoff.csv after a
# change that moves them. Every step runs, and the target fails at the end if
# one failed.
SIGNOFF_FLAGS = -j $(CORES) $(if $(filter 1,$(RELEASE)),--release) $(if $(filter 1,$(RECORD)),--record)

signoff: ## rebuild every level to GDS, sign off the tile beside the top's flow, then the top and the own checks
	$(MAKE) ksf_tile-final
	mkdir -p $(BUILD)/signoff
	signoff run signoff/ksf_tile.toml $(SIGNOFF_FLAGS) > $(BUILD)/signoff/ksf_tile.log 2>&1 & tile=$$!; \
	if $(MAKE) ksf_top-final; then top=0; else top=1; fi; \
	if wait $$tile; then tile=0; else tile=1; fi; \
	tail -n 1 $(BUILD)/signoff/ksf_tile.log; \
	if ((top == 0)); then \
	  if signoff run signoff/ksf_top.toml $(SIGNOFF_FLAGS) > $(BUILD)/signoff/ksf_top.log 2>&1; then top=0; else top=1; fi; \
	  tail -n 1 $(BUILD)/signoff/ksf_top.log; \
	fi; \
	if $(MAKE) own-checks; then own=0; else own=1; fi; \
	echo "tile sign-off $$tile, top flow and its sign-off $$top, own checks $$own (0 passed)"; \
	((tile + top + own == 0))

FORCE:
.PHONY: help signoff FORCE

include $(sort $(wildcard mk/*.mk))
