# Checks of every landing: sign-off's quick groups, the tile placed, the
# early sign-off of both levels, and the floorplan and scan targets

CI_OUT = build/signoff/ci

.PHONY: ci ci-function ci-tile-early ci-top-early ci-floorplan

ci: ci-function ci-tile-early ci-top-early ci-floorplan

# Bench, design, lock and coverage at both levels; mutants over all modules at the top
ci-function:
	signoff run signoff/mld_top.toml --only lock,design,bench,mutants,coverage -j 4 --out $(CI_OUT)/mld_top_function
	signoff run signoff/mld_tile.toml --only lock,design,bench,coverage -j 4 --out $(CI_OUT)/mld_tile_function

ci-tile-early: $(TILE_WORK)/placed.odb
	signoff run signoff/mld_tile.toml --early $(TILE_WORK)/placed.odb -j 4 --out $(CI_OUT)/mld_tile_early

# The top is synthesized on views of the placed tile here, so that CI does
# not wait for the tile's routing.
ci-top-early: $(TILE_WORK)/placed.odb
	$(MAKE) --no-print-directory TILE_VIEW_SOURCE=$(TILE_RESULTS)/3_place.odb $(TOP_WORK)/synth.v
	signoff run signoff/mld_top.toml --early $(TOP_WORK)/synth.v -j 4 --out $(CI_OUT)/mld_top_early

# The check must pass on the placed tile and fail on a damaged copy of it
ci-floorplan: $(TILE_WORK)/placed.odb
	LEVEL=mld_tile ODB=$(TILE_WORK)/placed.odb FLOW_CONFIG=flow/tile/config.mk \
	  openroad -exit -no_init scripts/check_floorplan.tcl
	ODB=$(TILE_WORK)/placed.odb BAD_ODB=$(TILE_WORK)/damaged.odb \
	  openroad -exit -no_init scripts/damage_floorplan.tcl
	! LEVEL=mld_tile ODB=$(TILE_WORK)/damaged.odb FLOW_CONFIG=flow/tile/config.mk \
	  openroad -exit -no_init scripts/check_floorplan.tcl > $(TILE_WORK)/damaged_check.log 2>&1
	grep -q "MISS  sram_orientation" $(TILE_WORK)/damaged_check.log
	grep -q "MISS  scan_chains" $(TILE_WORK)/damaged_check.log
	@echo "floorplan check: passes on the placed tile, fails on the damaged copy"
