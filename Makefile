# -----------------------------------------------------------------------------
# Makefile : Pokeweed-XBAR build from RTL to hand-off views
# -----------------------------------------------------------------------------

include mk/common.mk
include mk/rtl.mk
-include $(sort $(filter-out mk/common.mk mk/rtl.mk,$(wildcard mk/*.mk)))

.DEFAULT_GOAL := all

.PHONY: all help
all: synth

help:
	@echo "make synth-bank    synthesize xbar_bank     ($(BUILD)/xbar_bank/1_synth.v)"
	@echo "make synth-tile    synthesize xbar_tile     ($(BUILD)/xbar_tile/1_synth.v)"
	@echo "make synth         both levels"
	@echo "make signoff       both levels to GDS, sign-off of both and the own checks"
	@echo "make handoff       hand-off views of both levels in $(BUILD)/handoff"
	@echo "make pin-tables    pin order of both levels (doc/pins_*.csv)"
	@echo "Settings: BUILD=$(BUILD) THREADS=$(THREADS)"
