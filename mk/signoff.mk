# -----------------------------------------------------------------------------
# signoff.mk : whole sign-off runs of both levels
# -----------------------------------------------------------------------------

SIGNOFF_JOBS ?= 8
SIGNOFF_OUT  := $(BUILD)/signoff

.PHONY: signoff signoff-bank signoff-tile own-checks bump-sources

# The top reads the partition's own report, so the partition runs first and
# into the folder that the top's configuration names.
signoff-bank: $(BANK_DIR)/final.odb $(BANK_DIR)/final.gds
	signoff run signoff/xbar_bank.toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) --out $(SIGNOFF_OUT)/xbar_bank

signoff-tile: $(TILE_DIR)/final.odb $(TILE_DIR)/final.gds $(BANK_VIEWS)
	signoff run signoff/xbar_tile.toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) --out $(SIGNOFF_OUT)/xbar_tile

# Own checks on the final databases and both levels' reports. Each runs
# whatever the others gave, and the target fails if any of them failed.
FINAL_NETLISTS := $(BUILD)/xbar_tile/final.v $(BUILD)/xbar_bank/final.v
OWN_CHECKS     := flat-timing scan-flush-bank-final scan-flush-tile-final gate-latency targets ir-pins ir-split

own-checks: $(TILE_DIR)/final.odb $(BANK_DIR)/final.odb
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  echo "=== make $$check"; \
	  $(MAKE) --no-print-directory $$check BUILD=$(BUILD) || { status=1; echo "=== $$check FAILED"; }; \
	done; \
	echo "=== make fourstate (final netlists)"; \
	$(MAKE) --no-print-directory fourstate BUILD=$(BUILD) FOURSTATE_VERILOG="$(FINAL_NETLISTS)" \
	  || { status=1; echo "=== fourstate FAILED"; }; \
	exit $$status

# Every level from a clean checkout to GDS, then sign-off and the own checks.
# The partition's sign-off runs beside the top's routing, and the top's after
# it, since the top reads the partition's report. Each step runs whatever the
# one before gave, and the target fails at the end if any step failed.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory -j2 signoff-bank final-tile BUILD=$(BUILD) || status=1; \
	$(MAKE) --no-print-directory signoff-tile BUILD=$(BUILD) || status=1; \
	$(MAKE) --no-print-directory own-checks BUILD=$(BUILD) || status=1; \
	exit $$status

# Feed points of the top for the IR check, from the bump plan
bump-sources: $(TILE_DIR)/bumps.csv
	python3 scripts/bump_sources.py $< signoff/xbar_tile.bumps.toml
