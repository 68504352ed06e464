# -----------------------------------------------------------------------------
# targets.mk : own target checks, flat timing and IR drop
# -----------------------------------------------------------------------------

TARGETS_DIR     := $(BUILD)/targets
TARGETS_THREADS ?= 4
TARGETS_BANK_DB ?= $(BUILD)/xbar_bank/final.odb
TARGETS_TILE_DB ?= $(BUILD)/xbar_tile/final.odb

FLAT_DIR       := $(BUILD)/flat
FLAT_TOP_V     ?= $(BUILD)/xbar_tile/final.v
FLAT_TOP_SPEF  ?= $(BUILD)/xbar_tile/final.spef
FLAT_BANK_V    ?= $(BUILD)/xbar_bank/final.v
FLAT_BANK_SPEF ?= $(BUILD)/xbar_bank/final.spef
FLAT_RUNS      := ss_func tt_func ff_func ss_shift tt_shift ff_shift

IR_BANK_SIGNOFF ?= $(BUILD)/signoff/xbar_bank
IR_TILE_SIGNOFF ?= $(BUILD)/signoff/xbar_tile
IR_BANK_REPORT  ?= $(IR_BANK_SIGNOFF)/report.json
IR_TILE_REPORT  ?= $(IR_TILE_SIGNOFF)/report.json
IR_PINS_DIR     := $(BUILD)/ir_pins
IR_PINS_DB      ?= $(TARGETS_TILE_DB)
IR_PINS_REPORT  ?= $(IR_PINS_DIR)/ir_pins.json
IR_SOLVER       := $(IR_PINS_DIR)/ir_solve
# Allowed difference from sign-off's worst drop of each rail, with each
# partition's current at its centre node as sign-off puts it, in percent of the
# supply. Source boxes and via arrays are modelled a little differently: on
# run r22's top the analysis read +0.103 on VDD and -0.055 on VSS.
IR_TOLERANCE    ?= 0.15

TARGETS_TCL = openroad -no_init -no_splash -threads $(TARGETS_THREADS) -exit scripts/targets.tcl
FLAT_STA    = sta -no_init -no_splash -threads $(TARGETS_THREADS) -exit scripts/flat_timing.tcl

.PHONY: targets flat-timing ir-pins ir-split targets-selftest clean-targets

# -----------------------------------------------------------------------------
# Utilization, channels and SLVT
# -----------------------------------------------------------------------------
# Both levels run, and the target fails afterwards if either failed.
targets:
	@mkdir -p $(TARGETS_DIR)
	@status=0; \
	for level in bank tile; do \
	  database=$$([ $$level = bank ] && echo $(TARGETS_BANK_DB) || echo $(TARGETS_TILE_DB)); \
	  echo "openroad scripts/targets.tcl -> $(TARGETS_DIR)/$$level.log ($(TARGETS_THREADS) threads)"; \
	  LEVEL=$$level DB=$$database THREADS=$(TARGETS_THREADS) \
	    /usr/bin/time -f "targets $$level: %e s" $(TARGETS_TCL) > $(TARGETS_DIR)/$$level.log 2>&1 \
	    || status=1; \
	  grep -E "^(PASS|FAIL|note|targets)" $(TARGETS_DIR)/$$level.log || tail -n 20 $(TARGETS_DIR)/$$level.log; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Flat timing
# -----------------------------------------------------------------------------
# Each run keeps its exit code in status, so that all four run; flat-timing
# fails afterwards if any of them failed.
FLAT_INPUTS := $(FLAT_TOP_V) $(FLAT_TOP_SPEF) $(FLAT_BANK_V) $(FLAT_BANK_SPEF) \
               constraints/xbar_tile_func.sdc constraints/xbar_tile_shift.sdc \
               scripts/flat_timing.tcl flow/libs.tcl

$(FLAT_DIR)/%/status: $(call hashes,$(FLAT_INPUTS))
	@mkdir -p $(@D)
	@echo "sta scripts/flat_timing.tcl -> $(@D) ($(TARGETS_THREADS) threads)"
	@CORNER=$(word 1,$(subst _, ,$*)) MODE=$(word 2,$(subst _, ,$*)) OUT=$(@D) \
	  TOP_V=$(FLAT_TOP_V) TOP_SPEF=$(FLAT_TOP_SPEF) BANK_V=$(FLAT_BANK_V) BANK_SPEF=$(FLAT_BANK_SPEF) \
	  PLATFORM_DIR=$(PLATFORM_DIR) /usr/bin/time -f "%e s, %M kB" -o $(@D)/run.time \
	  $(FLAT_STA) > $(@D)/run.log 2>&1 && echo 0 > $@ || echo 1 > $@
	@echo "flat $*: $$(cat $(@D)/run.time), exit $$(cat $@)"

flat-timing: $(addsuffix /status,$(addprefix $(FLAT_DIR)/,$(FLAT_RUNS)))
	@status=0; \
	for run in $(FLAT_RUNS); do \
	  echo "--- $$run"; \
	  if [ -f $(FLAT_DIR)/$$run/summary.rpt ]; then cat $(FLAT_DIR)/$$run/summary.rpt; \
	  else grep -E "^(FAIL|flat_timing)" $(FLAT_DIR)/$$run/run.log || tail -n 20 $(FLAT_DIR)/$$run/run.log; fi; \
	  [ "$$(cat $(FLAT_DIR)/$$run/status)" = 0 ] || status=1; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# IR drop at the partitions' pins
# -----------------------------------------------------------------------------
# The database holds M8 and M9 at 3.4e-10 ohm a square, because
# flow/pdn_tile.tcl sets them before any Liberty gives the command its units.
# Sign-off's ir check takes 0.401 for both (its saved script), where the flow
# meant 0.336 and 0.356; the analysis takes sign-off's, so that its figures
# with the partitions at their centre nodes compare with sign-off's.
IR_LAYER_OHMS ?= M8=0.401 M9=0.401

IR_GRID = DB=$(1) OUT=$(2) THREADS=$(TARGETS_THREADS) \
          openroad -no_init -no_splash -threads $(TARGETS_THREADS) -exit scripts/ir_pins.tcl
IR_PINS = python3 scripts/ir_pins.py --grid $(1)/grid.txt --sources signoff/xbar_tile.bumps.toml \
          --limits signoff/xbar_tile.limits.toml --power $(IR_TILE_SIGNOFF)/power/instances.tsv \
          --partition $(IR_BANK_SIGNOFF) --signoff-report $(IR_TILE_REPORT) --solver $(IR_SOLVER) \
          $(addprefix --ohms ,$(IR_LAYER_OHMS)) --tolerance $(IR_TOLERANCE) --jobs $(TARGETS_THREADS) --out $(1)

$(IR_SOLVER): $(call hashes,scripts/ir_solve.cpp)
	@mkdir -p $(@D)
	@test -f /usr/include/eigen3/Eigen/Sparse || { echo "ir-pins: no Eigen (apt-get install libeigen3-dev)" >&2; exit 1; }
	g++ -O2 -std=c++17 -I/usr/include/eigen3 -o $@ scripts/ir_solve.cpp

ir-pins: $(IR_SOLVER)
	@mkdir -p $(IR_PINS_DIR)
	@echo "openroad scripts/ir_pins.tcl -> $(IR_PINS_DIR)/grid.txt ($(TARGETS_THREADS) threads)"
	@$(call IR_GRID,$(IR_PINS_DB),$(IR_PINS_DIR)/grid.txt) > $(IR_PINS_DIR)/grid.log 2>&1 \
	  || { tail -n 20 $(IR_PINS_DIR)/grid.log; exit 1; }
	$(call IR_PINS,$(IR_PINS_DIR))

# -----------------------------------------------------------------------------
# IR drop split
# -----------------------------------------------------------------------------
ir-split:
	python3 scripts/ir_split.py $(IR_BANK_REPORT) $(IR_PINS_REPORT) $(IR_TILE_REPORT)

# -----------------------------------------------------------------------------
# Seen to fail
# -----------------------------------------------------------------------------
# expect_failure: command, log name, line that the failure must print, check
define expect_failure
	@if $(1) > $(SELFTEST_DIR)/$(2).log 2>&1; then \
	  echo "FAIL  $(4) passed a bad input ($(2))"; exit 1; \
	elif grep -qF -- "$(3)" $(SELFTEST_DIR)/$(2).log; then \
	  echo "ok    $(4) refuses $(2): $$(grep -F -m1 -- "$(3)" $(SELFTEST_DIR)/$(2).log | cut -c1-110)"; \
	else echo "FAIL  $(4) stopped for another reason ($(2).log)"; exit 1; fi
endef

SELFTEST_DIR := $(TARGETS_DIR)/selftest
DAMAGE_TCL    = openroad -no_init -no_splash -threads $(TARGETS_THREADS) -exit tests/cases/targets_damage.tcl

# Damaged copies of both databases (half the rows, every cell SLVT, u_bank2
# moved 2.16 um north), a database of the wrong level, IR drops over their
# limits or without a figure, u_bank6 drawing twice its current, a missing
# SPEF, and the partition's SPEF read as the top's.
comma := ,
BANK_DAMAGED = LEVEL=bank DB=$(SELFTEST_DIR)/bank_damaged.odb $(TARGETS_TCL)
TILE_DAMAGED = LEVEL=tile DB=$(SELFTEST_DIR)/tile_damaged.odb $(TARGETS_TCL)
IR_CASE      = python3 scripts/ir_split.py $(addprefix tests/cases/targets_ir_,$(addsuffix .json,$(1)))
FLAT_CASE    = CORNER=SS MODE=func OUT=$(SELFTEST_DIR)/flat TOP_V=$(FLAT_TOP_V) TOP_SPEF=$(1) \
               BANK_V=$(FLAT_BANK_V) BANK_SPEF=$(FLAT_BANK_SPEF) $(FLAT_STA)

targets-selftest: $(IR_SOLVER)
	@rm -rf $(SELFTEST_DIR)
	@mkdir -p $(SELFTEST_DIR)/ir_pins
	@SOURCE_DB=$(TARGETS_BANK_DB) OUT_DB=$(SELFTEST_DIR)/bank_damaged.odb $(DAMAGE_TCL) \
	  > $(SELFTEST_DIR)/damage_bank.log 2>&1 || { tail -n 20 $(SELFTEST_DIR)/damage_bank.log; exit 1; }
	@SOURCE_DB=$(TARGETS_TILE_DB) OUT_DB=$(SELFTEST_DIR)/tile_damaged.odb $(DAMAGE_TCL) \
	  > $(SELFTEST_DIR)/damage_tile.log 2>&1 || { tail -n 20 $(SELFTEST_DIR)/damage_tile.log; exit 1; }
	$(call expect_failure,$(BANK_DAMAGED),bank_utilization,FAIL  partition utilization,targets.tcl)
	$(call expect_failure,$(BANK_DAMAGED),bank_slvt,FAIL  SLVT 100.0%,targets.tcl)
	$(call expect_failure,$(TILE_DAMAGED),tile_utilization,FAIL  top logic utilization,targets.tcl)
	$(call expect_failure,$(TILE_DAMAGED),tile_channel,14.04 um over x 4.32 to 102.60$(comma) limit 12.0 um,targets.tcl)
	$(call expect_failure,$(TILE_DAMAGED),tile_slvt,FAIL  SLVT 100.0%,targets.tcl)
	$(call expect_failure,LEVEL=tile DB=$(TARGETS_BANK_DB) $(TARGETS_TCL),wrong_level,not xbar_tile,targets.tcl)
	$(call expect_failure,LEVEL=bank DB=$(SELFTEST_DIR)/none.odb $(TARGETS_TCL),missing_database,cannot be read,targets.tcl)
	@$(call IR_CASE,bank pins tile) > $(SELFTEST_DIR)/ir_good.log || { cat $(SELFTEST_DIR)/ir_good.log; exit 1; }
	@echo "ok    ir_split.py passes 2.69% and 2.47% through the partitions' pins, 1.42% and 2.12% at the top's own cells"
	$(call expect_failure,$(call IR_CASE,bank pins_high tile),ir_pins_high,FAIL  top VDD at the partitions' pins,ir_split.py)
	$(call expect_failure,$(call IR_CASE,bank pins_high tile),ir_own_high,FAIL  top VSS own instances,ir_split.py)
	$(call expect_failure,$(call IR_CASE,bank_error pins tile),ir_no_figure,has no drop/VDD item,ir_split.py)
	$(call expect_failure,$(call IR_CASE,tile pins bank),ir_swapped,not of xbar_bank,ir_split.py)
	@$(call IR_GRID,$(IR_PINS_DB),$(SELFTEST_DIR)/ir_pins/grid.txt) > $(SELFTEST_DIR)/ir_grid.log 2>&1 \
	  || { tail -n 20 $(SELFTEST_DIR)/ir_grid.log; exit 1; }
	$(call expect_failure,$(call IR_PINS,$(SELFTEST_DIR)/ir_pins) --scale u_bank6=2,ir_pins_scaled,with each partition at its centre node,ir_pins.py)
	$(call expect_failure,$(call FLAT_CASE,$(SELFTEST_DIR)/none.spef),flat_missing_spef,none.spef' cannot be read,flat_timing.tcl)
	$(call expect_failure,$(call FLAT_CASE,$(FLAT_BANK_SPEF)),flat_wrong_spef,loaded drivers unannotated,flat_timing.tcl)

clean-targets:
	rm -rf $(TARGETS_DIR) $(FLAT_DIR)
