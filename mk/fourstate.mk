# -----------------------------------------------------------------------------
# fourstate.mk : four-state reset check of the tile in Icarus
# -----------------------------------------------------------------------------

# FOURSTATE_VERILOG names netlists (the tile and the bank). Left empty, the
# check runs on FOURSTATE_RTL.
FOURSTATE_OUT     := $(BUILD)/fourstate
FOURSTATE_MODELS  := $(filter-out rtl/macros/sram_probe_pkg.sv,$(MACRO_MODELS))
FOURSTATE_RTL     ?= $(filter-out $(MACRO_MODELS),$(TILE_SIM_RTL))
FOURSTATE_VERILOG ?=
FOURSTATE_THREADS ?= 4

.PHONY: fourstate fourstate-selftest

ifeq ($(strip $(FOURSTATE_VERILOG)),)
fourstate:
	THREADS=$(FOURSTATE_THREADS) scripts/fourstate.sh --out $(FOURSTATE_OUT)/run \
	  --models "$(FOURSTATE_MODELS)" --rtl "$(FOURSTATE_RTL)"
else
fourstate: $(FOURSTATE_OUT)/cells/done
	THREADS=$(FOURSTATE_THREADS) scripts/fourstate.sh --out $(FOURSTATE_OUT)/netlist \
	  --models "$(FOURSTATE_MODELS)" --verilog "$(FOURSTATE_VERILOG) $(FOURSTATE_CELLS)"
endif

# -----------------------------------------------------------------------------
# Cell models for netlists
# -----------------------------------------------------------------------------
# The kit ships RVT models only. LVT and SLVT copies are made by renaming the
# cell suffix, which leaves the logic unchanged.
CELL_MODEL_DIR  := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS_RVT := $(notdir $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v))
FOURSTATE_CELLS := $(foreach vt,RVT LVT SLVT,\
                     $(addprefix $(FOURSTATE_OUT)/cells/,$(subst _RVT_,_$(vt)_,$(CELL_MODELS_RVT)))) \
                   $(FOURSTATE_OUT)/cells/physical_only.v

$(FOURSTATE_OUT)/cells/done:
	@test -n "$(CELL_MODELS_RVT)" || { echo "FOURSTATE FAIL: no cell models in $(CELL_MODEL_DIR)"; exit 1; }
	@mkdir -p $(@D)
	for file in $(CELL_MODELS_RVT); do \
	  cp $(CELL_MODEL_DIR)/$$file $(@D)/$$file; \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(CELL_MODEL_DIR)/$$file > $(@D)/$${file/_RVT_/_LVT_}; \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(CELL_MODEL_DIR)/$$file > $(@D)/$${file/_RVT_/_SLVT_}; \
	done
	printf '// Tap cells of the final netlists, which have no model in the kit\nmodule TAPCELL_ASAP7_75t_R;\nendmodule\n' \
	  > $(@D)/physical_only.v
	touch $@

# -----------------------------------------------------------------------------
# Seen to fail
# -----------------------------------------------------------------------------
# A copy of in_port.sv without the reset of its credit queue must fail on
# row_credit.
SELFTEST_OUT   := $(FOURSTATE_OUT)/selftest
SELFTEST_PATCH := tests/cases/fourstate_credit_reset.patch
SELFTEST_RTL   := $(patsubst rtl/in_port.sv,$(SELFTEST_OUT)/in_port.sv,$(FOURSTATE_RTL))

fourstate-selftest:
	@rm -rf $(SELFTEST_OUT)
	@mkdir -p $(SELFTEST_OUT)
	cp rtl/in_port.sv $(SELFTEST_OUT)/in_port.sv
	patch --quiet --forward $(SELFTEST_OUT)/in_port.sv $(SELFTEST_PATCH)
	@if THREADS=$(FOURSTATE_THREADS) scripts/fourstate.sh --out $(SELFTEST_OUT)/run \
	      --models "$(FOURSTATE_MODELS)" --rtl "$(SELFTEST_RTL)" > $(SELFTEST_OUT)/run.log 2>&1; then \
	  cat $(SELFTEST_OUT)/run.log; \
	  echo "fourstate-selftest: FAIL, the check passed on the patched in_port.sv"; \
	  exit 1; \
	fi
	@grep '^FOURSTATE' $(SELFTEST_OUT)/run.log
	@grep -q '^FOURSTATE FAIL: row_credit ' $(SELFTEST_OUT)/run.log \
	  || { echo "fourstate-selftest: FAIL, the check did not stop on row_credit"; exit 1; }
	@echo "fourstate-selftest: PASS, the patched in_port.sv fails on row_credit"
