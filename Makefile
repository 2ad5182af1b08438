SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:
.SECONDARY:

BUILD := build
PYTHON ?= python3
CORES ?= 4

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

signoff: ## rebuild every level to GDS and run sign-off on each, tile first
	$(MAKE) ksf_tile-final
	signoff run signoff/ksf_tile.toml -j $(CORES)
	$(MAKE) ksf_top-final
	signoff run signoff/ksf_top.toml -j $(CORES)
	$(MAKE) own-checks

FORCE:
.PHONY: help signoff FORCE

include $(sort $(wildcard mk/*.mk))
