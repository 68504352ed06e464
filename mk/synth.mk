# -----------------------------------------------------------------------------
# synth.mk : Yosys synthesis of the bank and the tile
# -----------------------------------------------------------------------------

# abc maps for about 80% of the 963.8 ps period, which leaves clock-to-output,
# setup, uncertainty and the 5% derate to the registers.
ABC_DELAY_PS   ?= 770

# Smaller enable groups keep their feedback multiplexer, which is smaller than
# a clock gate and adds no clock-tree sink.
CLOCK_GATE_MIN ?= 4

SYNTH_SCRIPTS  := flow/synth.tcl flow/libs.tcl

.PHONY: synth synth-bank synth-tile clean-synth
synth: synth-bank synth-tile
synth-bank: $(BUILD)/xbar_bank/1_synth.v
synth-tile: $(BUILD)/xbar_tile/1_synth.v

# Settings stamp, rewritten only when a setting changes
$(BUILD)/%/1_synth.settings: FORCE
	@mkdir -p $(@D)
	@echo "ABC_DELAY_PS=$(ABC_DELAY_PS) CLOCK_GATE_MIN=$(CLOCK_GATE_MIN)" | cmp -s - $@ \
	  || echo "ABC_DELAY_PS=$(ABC_DELAY_PS) CLOCK_GATE_MIN=$(CLOCK_GATE_MIN)" > $@

# DESIGN, RTL files, black boxes
define synth_run
	@mkdir -p $(@D)
	DESIGN=$(1) RTL_FILES="$(2)" BLACKBOXES="$(3)" OUT_DIR=$(@D) THREADS=$(THREADS) \
	  ABC_DELAY_PS=$(ABC_DELAY_PS) CLOCK_GATE_MIN=$(CLOCK_GATE_MIN) \
	  /usr/bin/time -f "%e s, %M kB" -o $(@D)/1_synth.time \
	  yosys -q -c flow/synth.tcl -l $(@D)/1_synth.log > /dev/null \
	  || { tail -n 20 $(@D)/1_synth.log; exit 1; }
	@sed -n '1,11p' $(@D)/1_synth.stat
	@echo "run time       $$(cat $(@D)/1_synth.time)"
endef

$(BUILD)/xbar_bank/1_synth.v $(BUILD)/xbar_bank/1_synth.stat &: \
    $(call hashes,$(BANK_RTL) $(SYNTH_SCRIPTS)) $(BUILD)/xbar_bank/1_synth.settings
	$(call synth_run,xbar_bank,$(BANK_RTL),)

# The bank is hardened on its own, so the tile reads its RTL for the ports only.
$(BUILD)/xbar_tile/1_synth.v $(BUILD)/xbar_tile/1_synth.stat &: \
    $(call hashes,$(TILE_RTL) $(BANK_RTL) $(SYNTH_SCRIPTS)) $(BUILD)/xbar_tile/1_synth.settings
	$(call synth_run,xbar_tile,$(TILE_RTL) $(filter-out $(RTL_PACKAGES),$(BANK_RTL)),xbar_bank)

clean-synth:
	rm -rf $(addprefix $(BUILD)/,$(addsuffix /1_synth.*,xbar_bank xbar_tile))
