# -----------------------------------------------------------------------------
# gatesim.mk : bank write latency on the final netlists
# -----------------------------------------------------------------------------

GATESIM_DIR     := $(BUILD)/gatesim
GATESIM_THREADS ?= 4
GATESIM_TILE    ?= $(BUILD)/xbar_tile/final.v
GATESIM_BANK    ?= $(BUILD)/xbar_bank/final.v
GATESIM_BENCH   := model/xbar_ref_pkg.sv tb/xbar_tb_pkg.sv tb/xbar_tile_tb.sv
GATESIM_CASE    := tests/cases/gatesim_bank_stage.py

GATE_LATENCY = python3 scripts/gate_latency.py --cells $(PLATFORM_DIR)/verilog/stdcell \
               --models "$(MACRO_MODELS)" --bench "$(GATESIM_BENCH)" \
               --threads $(GATESIM_THREADS) --bank $(GATESIM_BANK)

.PHONY: gate-latency gate-latency-selftest clean-gatesim

# -----------------------------------------------------------------------------
# Latency run
# -----------------------------------------------------------------------------
# The top's netlist runs with the partition's final netlist in every bank.
# Neither netlist is a prerequisite, so that this target never starts the
# layout flow. A missing netlist fails in the script.
gate-latency:
	/usr/bin/time -f "gate-latency: %e s" \
	  $(GATE_LATENCY) --tile $(GATESIM_TILE) --out $(GATESIM_DIR)/latency

# -----------------------------------------------------------------------------
# Seen to fail
# -----------------------------------------------------------------------------
# A copy of the top with one extra write-bus stage in front of u_bank5 must
# fail on the spread across banks.
gate-latency-selftest:
	@test -f $(GATESIM_TILE) || { echo "GATE LATENCY FAIL: top netlist $(GATESIM_TILE) not found"; exit 1; }
	@rm -rf $(GATESIM_DIR)/selftest
	@mkdir -p $(GATESIM_DIR)/selftest
	python3 $(GATESIM_CASE) $(GATESIM_TILE) $(GATESIM_DIR)/selftest/xbar_tile.v
	@if $(GATE_LATENCY) --tile $(GATESIM_DIR)/selftest/xbar_tile.v --out $(GATESIM_DIR)/selftest/run \
	      > $(GATESIM_DIR)/selftest/run.log 2>&1; then \
	  cat $(GATESIM_DIR)/selftest/run.log; \
	  echo "gate-latency-selftest: FAIL, the check passed with an extra stage in front of u_bank5"; \
	  exit 1; \
	fi
	@sed -n '/^bank  /,$$p' $(GATESIM_DIR)/selftest/run.log
	@grep -q '^GATE LATENCY FAIL: spread of ' $(GATESIM_DIR)/selftest/run.log \
	  || { echo "gate-latency-selftest: FAIL, the check stopped for another reason"; exit 1; }
	@echo "gate-latency-selftest: PASS, the extra stage fails on the spread"

clean-gatesim:
	rm -rf $(GATESIM_DIR)
