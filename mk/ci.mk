ci: ## run the landing checks: bench, tile placement, early sign-off, floorplan check
	.ci/run

.PHONY: ci
