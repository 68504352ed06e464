# -----------------------------------------------------------------------------
# bench.mk : tile testbench build and reset width check
# -----------------------------------------------------------------------------

BENCH_OUT     := $(BUILD)/bench
BENCH_THREADS ?= 4
BENCH_SOURCES := $(TILE_SIM_RTL) model/xbar_ref_pkg.sv tb/xbar_tb_pkg.sv tb/xbar_tile_tb.sv
BENCH_BINARY  := $(BENCH_OUT)/obj/xbar_tile_tb

.PHONY: reset-width-selftest

# The C++ is compiled without optimization. The bench runs for about a second,
# and an optimized build of the tile takes many minutes.
$(BENCH_BINARY): $(call hashes,$(BENCH_SOURCES))
	@mkdir -p $(BENCH_OUT)
	verilator --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps --top-module xbar_tile_tb \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
	  --output-split 20000 --output-split-cfuncs 2000 -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 \
	  --Mdir $(@D) -o $(@F) $(BENCH_SOURCES) > $(BENCH_OUT)/build.log 2>&1 \
	  || { tail -30 $(BENCH_OUT)/build.log; echo "bench build failed, see $(BENCH_OUT)/build.log"; exit 1; }

# -----------------------------------------------------------------------------
# Seen to fail
# -----------------------------------------------------------------------------
# The resets run passes with its two-edge rst_n pulse, and must stop on the
# reset width check when that pulse is one edge long.
RESET_WIDTH_OUT  := $(BENCH_OUT)/reset_width
RESET_WIDTH_CASE := tests/cases/reset_one_edge.plusargs

reset-width-selftest: $(BENCH_BINARY)
	@rm -rf $(RESET_WIDTH_OUT)
	@mkdir -p $(RESET_WIDTH_OUT)
	timeout 300 $(BENCH_BINARY) +test=resets > $(RESET_WIDTH_OUT)/two_edges.log 2>&1 \
	  || { tail -20 $(RESET_WIDTH_OUT)/two_edges.log; echo "reset-width-selftest: FAIL, the two-edge run crashed or timed out"; exit 1; }
	@grep -q '^BENCH PASS$$' $(RESET_WIDTH_OUT)/two_edges.log \
	  || { grep '^BENCH FAIL' $(RESET_WIDTH_OUT)/two_edges.log; echo "reset-width-selftest: FAIL, the two-edge run did not pass"; exit 1; }
	@! grep -q 'rst_n low for' $(RESET_WIDTH_OUT)/two_edges.log \
	  || { echo "reset-width-selftest: FAIL, the check flagged the two-edge pulse"; exit 1; }
	@test -s $(RESET_WIDTH_CASE) || { echo "reset-width-selftest: FAIL, $(RESET_WIDTH_CASE) not found"; exit 1; }
	timeout 300 $(BENCH_BINARY) $$(grep -v '^#' $(RESET_WIDTH_CASE)) > $(RESET_WIDTH_OUT)/one_edge.log 2>&1 \
	  || { tail -20 $(RESET_WIDTH_OUT)/one_edge.log; echo "reset-width-selftest: FAIL, the one-edge run crashed or timed out"; exit 1; }
	@grep '^BENCH FAIL' $(RESET_WIDTH_OUT)/one_edge.log || true
	@grep -q '^BENCH FAIL edge [0-9]*: rst_n low for 1 edge(s), shorter than the minimum of 2$$' $(RESET_WIDTH_OUT)/one_edge.log \
	  || { echo "reset-width-selftest: FAIL, the one-edge run did not report the reset width"; exit 1; }
	@echo "reset-width-selftest: PASS, the two-edge pulse passes and the one-edge pulse fails on its width"
