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
	@echo "Settings: BUILD=$(BUILD) THREADS=$(THREADS)"
