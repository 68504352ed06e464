# -----------------------------------------------------------------------------
# scan.mk : scan chain stitching and shift flush of both levels
# -----------------------------------------------------------------------------

SCAN_DIR      := $(BUILD)/scan
SCAN_THREADS  ?= 4
SCAN_BANK_DB  ?= $(BUILD)/xbar_bank/5_place.odb
SCAN_TILE_DB  ?= $(BUILD)/xbar_tile/5_place.odb
SCAN_BANK     := $(SCAN_DIR)/bank
SCAN_TILE     := $(SCAN_DIR)/tile
SCAN_SELFTEST := $(SCAN_DIR)/selftest
SCAN_BUFFERS  := $(SCAN_DIR)/buffers

# Final netlists and the chain tables that placement wrote
SCAN_FINAL_BANK        ?= $(BUILD)/xbar_bank/final.v
SCAN_FINAL_BANK_CHAINS ?= $(BUILD)/xbar_bank/scan_chains.rpt
SCAN_FINAL_TILE        ?= $(BUILD)/xbar_tile/final.v
SCAN_FINAL_TILE_CHAINS ?= $(BUILD)/xbar_tile/scan_chains.rpt

SCAN_FLUSH = python3 scripts/scan_flush.py --cells $(PLATFORM_DIR)/verilog/stdcell \
             --models "$(MACRO_MODELS)" --bench tb/scan_flush_tb.sv --threads $(SCAN_THREADS)

.PHONY: scan-stitch scan-flush-bank scan-flush-tile scan-flush-selftest clean-scan \
        scan-flush-bank-final scan-flush-tile-final scan-flush-buffers

# -----------------------------------------------------------------------------
# Stitched copies of the placed databases
# -----------------------------------------------------------------------------
# Each level is stitched on a copy, legalized and written as a netlist without
# supply pins. The chain table of each level is scan_chains.rpt.
define scan_stitch
	@rm -rf $(@D)
	@mkdir -p $(@D)
	cp $(1) $(@D)/5_place.odb
	@if [ -f $(dir $(1))scan_chains.rpt ]; then cp $(dir $(1))scan_chains.rpt $(@D)/; fi
	@echo "openroad scripts/scan_flush.tcl -> $(@D) ($(SCAN_THREADS) threads)"
	@RUN_DIR=$(@D) DESIGN=$(2) THREADS=$(SCAN_THREADS) \
	  /usr/bin/time -f "%e s, %M kB" -o $(@D)/stitch.time \
	  openroad -no_init -no_splash -threads $(SCAN_THREADS) -exit scripts/scan_flush.tcl \
	  > $(@D)/stitch.log 2>&1 || { tail -n 30 $(@D)/stitch.log; exit 1; }
	@grep "^scan_stitch:" $(@D)/stitch.log
	@echo "stitch: $$(cat $(@D)/stitch.time)"
endef

$(SCAN_BANK)/xbar_bank.v $(SCAN_BANK)/scan_chains.rpt $(SCAN_BANK)/5_scan.odb &: \
    $(call hashes,$(SCAN_BANK_DB) flow/scan_stitch.tcl scripts/scan_flush.tcl)
	$(call scan_stitch,$(SCAN_BANK_DB),xbar_bank)

$(SCAN_TILE)/xbar_tile.v $(SCAN_TILE)/scan_chains.rpt &: \
    $(call hashes,$(SCAN_TILE_DB) flow/scan_stitch.tcl scripts/scan_flush.tcl)
	$(call scan_stitch,$(SCAN_TILE_DB),xbar_tile)

scan-stitch: $(SCAN_BANK)/xbar_bank.v $(SCAN_TILE)/xbar_tile.v

# -----------------------------------------------------------------------------
# Shift flush
# -----------------------------------------------------------------------------
# The top runs with the partition's own stitched netlist in every bank.
scan-flush-bank: $(SCAN_BANK)/xbar_bank.v $(SCAN_BANK)/scan_chains.rpt
	/usr/bin/time -f "scan-flush-bank: %e s" \
	  $(SCAN_FLUSH) --design xbar_bank --netlist $(SCAN_BANK)/xbar_bank.v \
	  --report $(SCAN_BANK)/scan_chains.rpt --out $(SCAN_BANK)/flush

scan-flush-tile: $(SCAN_TILE)/xbar_tile.v $(SCAN_TILE)/scan_chains.rpt \
    $(SCAN_BANK)/xbar_bank.v $(SCAN_BANK)/scan_chains.rpt
	/usr/bin/time -f "scan-flush-tile: %e s" \
	  $(SCAN_FLUSH) --design xbar_tile --netlist $(SCAN_TILE)/xbar_tile.v \
	  --report $(SCAN_TILE)/scan_chains.rpt --block xbar_bank \
	  --block-netlist $(SCAN_BANK)/xbar_bank.v --block-report $(SCAN_BANK)/scan_chains.rpt \
	  --out $(SCAN_TILE)/flush

# -----------------------------------------------------------------------------
# Shift flush of the final netlists
# -----------------------------------------------------------------------------
# Clock tree and hold repair keep the chain order but can put buffers on scan
# links, which the order check follows. The inputs are not prerequisites, so
# that these targets never start the layout flow.
define scan_need
	@for file in $(1); do \
	  test -f $$file || { echo "SCAN FLUSH FAIL: $$file not found"; exit 1; }; \
	done
endef

scan-flush-bank-final:
	$(call scan_need,$(SCAN_FINAL_BANK) $(SCAN_FINAL_BANK_CHAINS))
	/usr/bin/time -f "scan-flush-bank-final: %e s" \
	  $(SCAN_FLUSH) --design xbar_bank --netlist $(SCAN_FINAL_BANK) \
	  --report $(SCAN_FINAL_BANK_CHAINS) --out $(SCAN_DIR)/final_bank

scan-flush-tile-final:
	$(call scan_need,$(SCAN_FINAL_TILE) $(SCAN_FINAL_TILE_CHAINS) $(SCAN_FINAL_BANK) $(SCAN_FINAL_BANK_CHAINS))
	/usr/bin/time -f "scan-flush-tile-final: %e s" \
	  $(SCAN_FLUSH) --design xbar_tile --netlist $(SCAN_FINAL_TILE) \
	  --report $(SCAN_FINAL_TILE_CHAINS) --block xbar_bank \
	  --block-netlist $(SCAN_FINAL_BANK) --block-report $(SCAN_FINAL_BANK_CHAINS) \
	  --out $(SCAN_DIR)/final_tile

# A copy of the final partition with a buffer, a hold buffer and an inverter
# pair added on three links of chain 0 must pass.
SCAN_BUFFERS_DB     ?= $(BUILD)/xbar_bank/final.odb
SCAN_BUFFERS_CHAINS ?= $(SCAN_FINAL_BANK_CHAINS)

scan-flush-buffers:
	$(call scan_need,$(SCAN_BUFFERS_DB) $(SCAN_BUFFERS_CHAINS))
	@rm -rf $(SCAN_BUFFERS)
	@mkdir -p $(SCAN_BUFFERS)
	cp $(SCAN_BUFFERS_DB) $(SCAN_BUFFERS)/input.odb
	cp $(SCAN_BUFFERS_CHAINS) $(SCAN_BUFFERS)/scan_chains.rpt
	RUN_DIR=$(SCAN_BUFFERS) DESIGN=xbar_bank \
	  openroad -no_init -no_splash -threads $(SCAN_THREADS) -exit tests/cases/scan_link_buffers.tcl \
	  > $(SCAN_BUFFERS)/buffers.log 2>&1 || { tail -n 30 $(SCAN_BUFFERS)/buffers.log; exit 1; }
	@grep "^scan_link_buffers:" $(SCAN_BUFFERS)/buffers.log
	$(SCAN_FLUSH) --design xbar_bank --netlist $(SCAN_BUFFERS)/xbar_bank.v \
	  --report $(SCAN_BUFFERS)/scan_chains.rpt --out $(SCAN_BUFFERS)/flush

# -----------------------------------------------------------------------------
# Seen to fail
# -----------------------------------------------------------------------------
# A copy of the stitched partition with chain 1 cut after 600 flops must fail
# on chain 1 and pass on chain 0.
scan-flush-selftest: $(SCAN_BANK)/5_scan.odb $(SCAN_BANK)/scan_chains.rpt
	@rm -rf $(SCAN_SELFTEST)
	@mkdir -p $(SCAN_SELFTEST)
	cp $(SCAN_BANK)/5_scan.odb $(SCAN_BANK)/scan_chains.rpt $(SCAN_SELFTEST)/
	RUN_DIR=$(SCAN_SELFTEST) DESIGN=xbar_bank \
	  openroad -no_init -no_splash -threads $(SCAN_THREADS) -exit tests/cases/scan_cut_link.tcl \
	  > $(SCAN_SELFTEST)/cut.log 2>&1 || { tail -n 30 $(SCAN_SELFTEST)/cut.log; exit 1; }
	@grep "^scan_cut_link:" $(SCAN_SELFTEST)/cut.log
	@if $(SCAN_FLUSH) --design xbar_bank --netlist $(SCAN_SELFTEST)/xbar_bank.v \
	  --report $(SCAN_SELFTEST)/scan_chains.rpt --out $(SCAN_SELFTEST)/flush \
	  > $(SCAN_SELFTEST)/flush.log 2>&1; then \
	  echo "FAIL  scan flush passed a cut chain"; exit 1; \
	elif grep -q "^SCAN FLUSH FAIL chain 1:" $(SCAN_SELFTEST)/flush.log \
	  && grep -q "^SCAN FLUSH PASS chain 0:" $(SCAN_SELFTEST)/flush.log; then \
	  grep "^SCAN FLUSH" $(SCAN_SELFTEST)/flush.log; \
	  echo "ok    scan flush fails the cut chain and passes the other"; \
	else \
	  tail -n 20 $(SCAN_SELFTEST)/flush.log; \
	  echo "FAIL  scan flush stopped for another reason"; exit 1; \
	fi

clean-scan:
	rm -rf $(SCAN_DIR)
