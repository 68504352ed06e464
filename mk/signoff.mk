# -----------------------------------------------------------------------------
# signoff.mk : whole sign-off runs of both levels
# -----------------------------------------------------------------------------

SIGNOFF_JOBS ?= 8
SIGNOFF_OUT  := $(BUILD)/signoff

.PHONY: signoff signoff-bank signoff-tile bump-sources

# The top reads the partition's own report, so the partition runs first and
# into the folder that the top's configuration names.
signoff-bank: $(BANK_DIR)/final.odb $(BANK_DIR)/final.gds
	signoff run signoff/xbar_bank.toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) --out $(SIGNOFF_OUT)/xbar_bank

signoff-tile: $(TILE_DIR)/final.odb $(TILE_DIR)/final.gds $(BANK_VIEWS)
	signoff run signoff/xbar_tile.toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) --out $(SIGNOFF_OUT)/xbar_tile

# Every level from a clean checkout to GDS, then sign-off and the own checks.
# Run with -k, so that one level's misses do not stop the rest.
signoff: signoff-bank signoff-tile

# Feed points of the top for the IR check, from the bump plan
bump-sources: $(TILE_DIR)/bumps.csv
	python3 scripts/bump_sources.py $< signoff/xbar_tile.bumps.toml
