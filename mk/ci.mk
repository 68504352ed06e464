# -----------------------------------------------------------------------------
# ci.mk : checks run on every landing
# -----------------------------------------------------------------------------

CI_OUT  := $(BUILD)/ci
CI_JOBS ?= 8

.PHONY: ci ci-function ci-early

ci: ci-function ci-flow ci-early

# Bench, design rules, coverage and mutants, on the RTL
ci-function:
	signoff run signoff/xbar_bank.toml -j $(CI_JOBS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/bank_function
	signoff run signoff/xbar_tile.toml -j $(CI_JOBS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/tile_function

# Constraints and taps before routing: the partition on its placed database, the top on its
# netlist with the placed partition's timing view, so that paths into the partitions are judged
ci-early: $(BUILD)/xbar_bank/4_gpl.odb $(BUILD)/xbar_tile/1_synth.v \
          $(addprefix $(BUILD)/xbar_bank/xbar_bank_,ss.lib tt.lib ff.lib)
	signoff run signoff/xbar_bank.toml -j $(CI_JOBS) -D build=$(BUILD) --early $(BUILD)/xbar_bank/4_gpl.odb --out $(CI_OUT)/bank_early
	signoff run signoff/xbar_tile.toml -j $(CI_JOBS) -D build=$(BUILD) -D bank_views=$(BUILD)/xbar_bank --early $(BUILD)/xbar_tile/1_synth.v \
	  --out $(CI_OUT)/tile_early
