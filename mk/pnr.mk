# -----------------------------------------------------------------------------
# pnr.mk : floorplan, power grid, placement and abstract of both levels
# -----------------------------------------------------------------------------

BANK_DIR := $(BUILD)/xbar_bank
TILE_DIR := $(BUILD)/xbar_tile

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------
BANK_UTILIZATION  ?= 0.52
# Below the utilization that repair and hold cells reach, so that the placer
# spreads the band under the SRAM row into the channels: at 0.62 the band's
# middle reached 66% and held nine in ten of the router's markers.
BANK_DENSITY      ?= 0.56
BANK_TOP_LAYER    ?= M5
BANK_SUPPLY_LAYER ?= M5
BANK_SDC          ?= constraints/xbar_bank_func.sdc

# The top's logic needs a seventh of the rows that the outline gives it, and the
# placer spreads it below its target density; at 0.85 it settles near 52%.
TILE_UTILIZATION  ?= 0.55
TILE_DENSITY      ?= 0.85
TILE_TOP_LAYER    ?= M7
TILE_SUPPLY_LAYER ?= M9
TILE_SDC          ?= constraints/xbar_tile_func.sdc
# Clock wire RC of the top's estimates, per um (kohm, fF). The top's tree is
# trunk-bound: its trunk nets run 70 to 180 um on M5, where the routed
# extraction of run r11 gave 20 to 22 ohm/um and 0.08 to 0.12 fF/um, against
# the kit's M5 figures of 19.3 ohm/um and 0.172 fF/um. With the kit's figures
# the tree stage put the register arrival at 571 ps at SS and the routed
# extraction at 484, and the pclk chain, balanced at the tree stage, came out
# 160 ps behind clk at sign-off. The partition keeps the kit's M5 figures: its
# tree stage came within 15 ps of its routed arrival (run r10).
TILE_CLOCK_WIRE_RC ?= -resistance 0.0205 -capacitance 0.095

MACRO_HALO        ?= 1.08
SCAN_MIN_SHARE    ?= 1.0

BANK_ENV = DESIGN=xbar_bank SDC_FILE=$(BANK_SDC) TOP_LAYER=$(BANK_TOP_LAYER) \
           BANK_UTILIZATION=$(BANK_UTILIZATION) \
           PLACE_DENSITY=$(BANK_DENSITY)
TILE_ENV = DESIGN=xbar_tile SDC_FILE=$(TILE_SDC) TOP_LAYER=$(TILE_TOP_LAYER) \
           TILE_UTILIZATION=$(TILE_UTILIZATION) PLACE_DENSITY=$(TILE_DENSITY) \
           CLOCK_WIRE_RC="$(TILE_CLOCK_WIRE_RC)" \
           BANK_LEF=$(BANK_DIR)/xbar_bank.lef BLOCK_LIBS=$(BANK_DIR)/xbar_bank_ss.lib

BANK_CHECK_ENV = LEVEL=bank UTILIZATION=$(BANK_UTILIZATION) TOP_LAYER=$(BANK_TOP_LAYER) \
                 SUPPLY_LAYER=$(BANK_SUPPLY_LAYER) MACRO_HALO=$(MACRO_HALO) SCAN_MIN_SHARE=$(SCAN_MIN_SHARE)
TILE_CHECK_ENV = LEVEL=tile UTILIZATION=$(TILE_UTILIZATION) TOP_LAYER=$(TILE_TOP_LAYER) \
                 SUPPLY_LAYER=$(TILE_SUPPLY_LAYER) MACRO_HALO=$(MACRO_HALO) SCAN_MIN_SHARE=$(SCAN_MIN_SHARE)

PNR_COMMON := flow/libs.tcl

# Settings stamps, rewritten only when a setting changes
$(BANK_DIR)/pnr.settings: FORCE
	@mkdir -p $(@D)
	@echo "$(BANK_ENV)" | cmp -s - $@ || echo "$(BANK_ENV)" > $@
$(TILE_DIR)/pnr.settings: FORCE
	@mkdir -p $(@D)
	@echo "$(TILE_ENV)" | cmp -s - $@ || echo "$(TILE_ENV)" > $@

# -----------------------------------------------------------------------------
# OpenROAD run: script, log name, settings
# -----------------------------------------------------------------------------
# The scripts read the database of the stage before from RUN_DIR, so a stage
# runs in the folder of its target.
define openroad_run
	@mkdir -p $(@D)/logs
	@echo "openroad $(1) -> $(@D) ($(2), $(THREADS) threads)"
	@$(3) RUN_DIR=$(@D) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	  /usr/bin/time -f "%e s, %M kB" -o $(@D)/logs/$(2).time \
	  openroad -no_init -no_splash -threads $(THREADS) -exit $(1) > $(@D)/logs/$(2).log 2>&1 \
	  || { tail -n 40 $(@D)/logs/$(2).log; exit 1; }
	@echo "$(2): $$(cat $(@D)/logs/$(2).time)"
endef

define openroad_gui
	@mkdir -p $(@D)/logs
	@echo "openroad -gui $(1) -> $(@D) ($(2))"
	@$(3) RUN_DIR=$(@D) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) QT_QPA_PLATFORM=offscreen \
	  /usr/bin/time -f "%e s, %M kB" -o $(@D)/logs/$(2).time \
	  openroad -no_init -no_splash -threads $(THREADS) -gui -exit $(1) > $(@D)/logs/$(2).log 2>&1 \
	  || { tail -n 40 $(@D)/logs/$(2).log; exit 1; }
	@echo "$(2): $$(cat $(@D)/logs/$(2).time)"
endef

.PHONY: floorplan-bank place-bank abstract-bank check-bank
.PHONY: floorplan-tile place-tile check-tile ci-flow clean-pnr

# -----------------------------------------------------------------------------
# Partition
# -----------------------------------------------------------------------------
floorplan-bank: $(BANK_DIR)/3_pdn.odb
place-bank: $(BANK_DIR)/5_place.odb $(BANK_DIR)/5_place.rpt $(BANK_DIR)/placed.png
abstract-bank: $(BANK_DIR)/xbar_bank.lef $(BANK_DIR)/xbar_bank_ss.lib \
               $(BANK_DIR)/xbar_bank_ff.lib $(BANK_DIR)/xbar_bank_tt.lib

$(BANK_DIR)/2_floorplan.odb: $(call hashes,$(BANK_DIR)/1_synth.v flow/floorplan_bank.tcl \
    flow/m3_window.tcl flow/scan_replace.tcl $(PNR_COMMON)) $(BANK_DIR)/pnr.settings
	$(call openroad_run,flow/floorplan_bank.tcl,2_floorplan,$(BANK_ENV))

$(BANK_DIR)/3_pdn.odb: $(call hashes,$(BANK_DIR)/2_floorplan.odb flow/pdn_bank.tcl)
	$(call openroad_run,flow/pdn_bank.tcl,3_pdn,$(BANK_ENV))

$(BANK_DIR)/4_gpl.odb: $(call hashes,$(BANK_DIR)/3_pdn.odb flow/place.tcl flow/scan_stitch.tcl $(BANK_SDC)) \
    $(BANK_DIR)/pnr.settings
	$(call openroad_run,flow/place.tcl,4_gpl,$(BANK_ENV) PLACE_STEP=global)

$(BANK_DIR)/5_place.odb: $(call hashes,$(BANK_DIR)/4_gpl.odb)
	$(call openroad_run,flow/place.tcl,5_place,$(BANK_ENV) PLACE_STEP=detail)

$(BANK_DIR)/5_place.rpt $(BANK_DIR)/placed.png &: $(call hashes,$(BANK_DIR)/5_place.odb flow/report.tcl)
	$(call openroad_run,flow/report.tcl,5_report,$(BANK_ENV))
	$(call openroad_gui,flow/report.tcl,5_picture,$(BANK_ENV) PICTURE=1)

# One session a view, so that each Liberty holds its own corner only
$(BANK_DIR)/xbar_bank.lef: $(call hashes,$(BANK_DIR)/5_place.odb flow/abstract.tcl)
	$(call openroad_run,flow/abstract.tcl,abstract_lef,$(BANK_ENV) VIEW=lef)
$(BANK_DIR)/xbar_bank_%.lib: $(call hashes,$(BANK_DIR)/5_place.odb flow/abstract.tcl flow/view_derate.tcl \
    $(BANK_SDC))
	$(call openroad_run,flow/abstract.tcl,abstract_$*,$(BANK_ENV) VIEW=$*)

check-bank: $(BANK_DIR)/5_place.odb
	$(BANK_CHECK_ENV) CHECK_DB=$< CHECK_STAGE=placed \
	  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------
floorplan-tile: $(TILE_DIR)/3_pdn.odb
place-tile: $(TILE_DIR)/5_place.odb $(TILE_DIR)/5_place.rpt $(TILE_DIR)/placed.png

TILE_VIEWS := $(BANK_DIR)/xbar_bank.lef $(BANK_DIR)/xbar_bank_ss.lib

$(TILE_DIR)/2_floorplan.odb: $(call hashes,$(TILE_DIR)/1_synth.v flow/floorplan_tile.tcl \
    flow/m3_window.tcl flow/scan_replace.tcl $(PNR_COMMON) $(TILE_VIEWS)) $(TILE_DIR)/pnr.settings
	$(call openroad_run,flow/floorplan_tile.tcl,2_floorplan,$(TILE_ENV))

$(TILE_DIR)/3_pdn.odb $(TILE_DIR)/bumps.csv &: $(call hashes,$(TILE_DIR)/2_floorplan.odb flow/pdn_tile.tcl \
    flow/bumps.tcl)
	$(call openroad_run,flow/pdn_tile.tcl,3_pdn,$(TILE_ENV))

$(TILE_DIR)/4_gpl.odb: $(call hashes,$(TILE_DIR)/3_pdn.odb flow/place.tcl flow/scan_stitch.tcl $(TILE_SDC) $(TILE_VIEWS)) \
    $(TILE_DIR)/pnr.settings
	$(call openroad_run,flow/place.tcl,4_gpl,$(TILE_ENV) PLACE_STEP=global)

$(TILE_DIR)/5_place.odb: $(call hashes,$(TILE_DIR)/4_gpl.odb)
	$(call openroad_run,flow/place.tcl,5_place,$(TILE_ENV) PLACE_STEP=detail)

$(TILE_DIR)/5_place.rpt $(TILE_DIR)/placed.png &: $(call hashes,$(TILE_DIR)/5_place.odb flow/report.tcl)
	$(call openroad_run,flow/report.tcl,5_report,$(TILE_ENV))
	$(call openroad_gui,flow/report.tcl,5_picture,$(TILE_ENV) PICTURE=1)

check-tile: $(TILE_DIR)/5_place.odb
	$(TILE_CHECK_ENV) CHECK_DB=$< CHECK_STAGE=placed \
	  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl

# -----------------------------------------------------------------------------
# CI: the partition through global placement
# -----------------------------------------------------------------------------
# The global placement step fails on a constraint that matches nothing, an
# unconstrained endpoint or an unconnected supply pin. The floorplan check then
# runs as set. Two bad inputs must be refused: a constraint file with a port
# that does not exist, and a wrong layer limit given to the check.
BANK_CASE_DIR := $(BANK_DIR)/ci_case

ci-flow: $(BANK_DIR)/4_gpl.odb
	$(BANK_CHECK_ENV) CHECK_DB=$< CHECK_STAGE=global \
	  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl
	@mkdir -p $(BANK_CASE_DIR)
	@ln -sf $(abspath $(BANK_DIR)/3_pdn.odb) $(BANK_CASE_DIR)/3_pdn.odb
	@if $(BANK_ENV) SDC_FILE=tests/cases/xbar_bank_unmatched.sdc PLACE_STEP=global \
	  RUN_DIR=$(BANK_CASE_DIR) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/place.tcl \
	  > $(BANK_CASE_DIR)/unmatched_sdc.log 2>&1; then \
	  echo "FAIL  placement accepted a constraint that matches nothing"; exit 1; \
	elif grep -q "names an object that does not exist" $(BANK_CASE_DIR)/unmatched_sdc.log; then \
	  echo "ok    placement refuses a constraint that matches nothing"; \
	else echo "FAIL  placement stopped for another reason"; exit 1; fi
	@if $(BANK_CHECK_ENV) TOP_LAYER=M6 CHECK_DB=$< CHECK_STAGE=global \
	  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl \
	  > $(BANK_CASE_DIR)/wrong_layer.log 2>&1; then \
	  echo "FAIL  check_floorplan passed a wrong layer limit"; exit 1; \
	elif grep -q "top_layer is M6, the limits say M5" $(BANK_CASE_DIR)/wrong_layer.log; then \
	  echo "ok    check_floorplan refuses a wrong layer limit"; \
	else echo "FAIL  check_floorplan stopped for another reason"; exit 1; fi

clean-pnr:
	rm -rf $(addprefix $(BANK_DIR)/,2_* 3_* 4_* 5_* xbar_bank.lef xbar_bank_*.lib placed.png ci_case logs)
	rm -rf $(addprefix $(TILE_DIR)/,2_* 3_* 4_* 5_* bumps.csv placed.png logs)
