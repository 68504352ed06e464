# -----------------------------------------------------------------------------
# route.mk : clock tree, routing and final views of the partition
# -----------------------------------------------------------------------------

ROUTE_DIR := $(BUILD)/xbar_bank
ROUTE_SDC ?= constraints/xbar_bank_func.sdc
ROUTE_ENV  = DESIGN=xbar_bank SDC_FILE=$(ROUTE_SDC) TOP_LAYER=M5
ROUTE_COMMON := flow/libs.tcl flow/stage_timing.tcl

.PHONY: cts-bank route-bank final-bank clean-route

cts-bank:   $(ROUTE_DIR)/6_cts.odb
route-bank: $(ROUTE_DIR)/8_route.odb
final-bank: $(ROUTE_DIR)/final.odb $(ROUTE_DIR)/final.gds

# -----------------------------------------------------------------------------
# OpenROAD and KLayout runs
# -----------------------------------------------------------------------------
# openroad_run comes from pnr.mk, which is included before this file.

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
$(ROUTE_DIR)/6_cts.odb: $(call hashes,$(ROUTE_DIR)/5_place.odb flow/cts.tcl $(ROUTE_COMMON) $(ROUTE_SDC))
	$(call openroad_run,flow/cts.tcl,6_cts,$(ROUTE_ENV))

$(ROUTE_DIR)/7_grt.odb: $(call hashes,$(ROUTE_DIR)/6_cts.odb flow/route.tcl $(ROUTE_COMMON))
	$(call openroad_run,flow/route.tcl,7_grt,$(ROUTE_ENV) ROUTE_STEP=global)

$(ROUTE_DIR)/8_route.odb: $(call hashes,$(ROUTE_DIR)/7_grt.odb flow/route.tcl)
	$(call openroad_run,flow/route.tcl,8_route,$(ROUTE_ENV) ROUTE_STEP=detail)

$(ROUTE_DIR)/final.odb $(ROUTE_DIR)/final.def $(ROUTE_DIR)/final.v &: \
    $(call hashes,$(ROUTE_DIR)/8_route.odb flow/final.tcl $(ROUTE_COMMON))
	$(call openroad_run,flow/final.tcl,final,$(ROUTE_ENV))

# The LEF paths are given to KLayout whole, since a technology file's paths
# count from the DEF's folder and a wrong one drops the vias with a warning only.
$(ROUTE_DIR)/final.gds: $(call hashes,$(ROUTE_DIR)/final.def flow/gds.py)
	@mkdir -p $(@D)/logs
	@echo "klayout flow/gds.py -> $@"
	@/usr/bin/time -f "%e s, %M kB" -o $(@D)/logs/gds.time \
	  klayout -zz -rd platform_dir=$(PLATFORM_DIR) -rd design=xbar_bank \
	  -rd def_file=$(ROUTE_DIR)/final.def -rd out_file=$@ \
	  -r flow/gds.py > $(@D)/logs/gds.log 2>&1 \
	  || { tail -n 40 $(@D)/logs/gds.log; rm -f $@; exit 1; }
	@echo "gds: $$(cat $(@D)/logs/gds.time)"

clean-route:
	rm -rf $(addprefix $(ROUTE_DIR)/,6_* 7_* 8_* final.*)
