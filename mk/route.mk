# -----------------------------------------------------------------------------
# route.mk : clock tree, routing, final views and GDS of both levels
# -----------------------------------------------------------------------------

ROUTE_COMMON := flow/libs.tcl flow/stage_timing.tcl flow/clock_split.tcl flow/clock_slew.tcl
VIEW_DIR     := $(BANK_DIR)/views
EARLY_DIR    := $(BANK_DIR)/early_views

# The top builds its tree and routes against early views of the partition,
# written from its globally routed database, so that it need not wait for the
# partition's detailed route. Its ECO and final stages use the routed views,
# and the ECO balances the levels again against the routed insertion delay.
# The top's port registers more than this many ps earlier than the mean
# register arrival at SS get a delay buffer after the tree (port_skew.tcl). A
# BUFx4 on one register's clock pin adds 20 to 38 ps, so they land near the mean.
PORT_SKEW_MARGIN ?= 25

BANK_VIEWS   := $(addprefix $(VIEW_DIR)/xbar_bank_,ss.lib tt.lib ff.lib)
EARLY_VIEWS  := $(addprefix $(EARLY_DIR)/xbar_bank_,ss.lib ff.lib)
BANK_ROUTE_ENV = DESIGN=xbar_bank SDC_FILE=$(BANK_SDC) TOP_LAYER=$(BANK_TOP_LAYER)
TILE_ROUTE_ENV = DESIGN=xbar_tile SDC_FILE=$(TILE_SDC) TOP_LAYER=$(TILE_TOP_LAYER) \
                 CLOCK_WIRE_RC="$(TILE_CLOCK_WIRE_RC)" \
                 BLOCK_LIBS_SS=$(EARLY_DIR)/xbar_bank_ss.lib BLOCK_LIBS_FF=$(EARLY_DIR)/xbar_bank_ff.lib \
                 BANK_INSERTION=$(EARLY_DIR)/xbar_bank_ss.insertion PORT_SKEW_MARGIN=$(PORT_SKEW_MARGIN)
TILE_FINAL_ENV = DESIGN=xbar_tile SDC_FILE=$(TILE_SDC) TOP_LAYER=$(TILE_TOP_LAYER) \
                 CLOCK_WIRE_RC="$(TILE_CLOCK_WIRE_RC)" \
                 BLOCK_LIBS_SS=$(VIEW_DIR)/xbar_bank_ss.lib BLOCK_LIBS_FF=$(VIEW_DIR)/xbar_bank_ff.lib \
                 BANK_INSERTION=$(VIEW_DIR)/xbar_bank_ss.insertion \
                 BANK_INSERTION_FF=$(VIEW_DIR)/xbar_bank_ff.insertion PORT_SKEW_MARGIN=$(PORT_SKEW_MARGIN)

.PHONY: cts-bank route-bank eco-bank final-bank views-bank cts-tile route-tile eco-tile final-tile clean-route

cts-bank:   $(BANK_DIR)/6_cts.odb
route-bank: $(BANK_DIR)/8_route.odb
eco-bank:   $(BANK_DIR)/9_eco.odb
final-bank: $(BANK_DIR)/final.odb $(BANK_DIR)/final.gds
views-bank: $(BANK_VIEWS)
cts-tile:   $(TILE_DIR)/6_cts.odb
route-tile: $(TILE_DIR)/8_route.odb
eco-tile:   $(TILE_DIR)/9_eco.odb
final-tile: $(TILE_DIR)/final.odb $(TILE_DIR)/final.gds

# -----------------------------------------------------------------------------
# Stages of one level
# -----------------------------------------------------------------------------
# $(1) folder; $(2) environment and $(3) extra inputs of the tree and route
# stages; $(4) and $(5) the same for the ECO and final stages
define route_stages
$(1)/6_cts.odb $(1)/6_cts.insertion &: $$(call hashes,$(1)/5_place.odb flow/cts.tcl flow/clock_feed.tcl \
    $$(ROUTE_COMMON) $(3))
	$$(call openroad_run,flow/cts.tcl,6_cts,$(2))

$(1)/7_grt.odb: $$(call hashes,$(1)/6_cts.odb flow/route.tcl $$(ROUTE_COMMON) $(3))
	$$(call openroad_run,flow/route.tcl,7_grt_clock,$(2) ROUTE_STEP=global)
	$$(call openroad_run,flow/route.tcl,7_grt,$(2) ROUTE_STEP=repair)

$(1)/8_route.odb: $$(call hashes,$(1)/7_grt.odb flow/route.tcl)
	$$(call openroad_run,flow/route.tcl,8_route,$(2) ROUTE_STEP=detail)

$(1)/9_eco.odb: $$(call hashes,$(1)/8_route.odb flow/eco_route.tcl flow/eco_resize.tcl flow/eco.tcl flow/eco_apply.tcl \
    flow/clock_feed.tcl $$(ROUTE_COMMON) $(5))
	$$(call openroad_run,flow/eco_resize.tcl,9_eco_resize,$(4) ECO_RESIZE_FIND=1)
	$$(call openroad_run,flow/eco_route.tcl,9_eco_route,$(4))
	$$(call openroad_run,flow/eco.tcl,9_eco,$(4))
	$$(call openroad_run,flow/eco_apply.tcl,9_eco_apply,$(4))

$(1)/final.odb $(1)/final.def $(1)/final.v $(1)/final.spef $(1)/final.insertion &: \
    $$(call hashes,$(1)/9_eco.odb flow/final.tcl $$(ROUTE_COMMON) $(5))
	$$(call openroad_run,flow/final.tcl,final,$(4))
endef

$(eval $(call route_stages,$(BANK_DIR),$(BANK_ROUTE_ENV),$(BANK_SDC),$(BANK_ROUTE_ENV),$(BANK_SDC)))
$(eval $(call route_stages,$(TILE_DIR),$(TILE_ROUTE_ENV),$(TILE_SDC) $(EARLY_VIEWS) flow/port_skew.tcl,$(TILE_FINAL_ENV),$(TILE_SDC) $(BANK_VIEWS) flow/port_skew.tcl))

# -----------------------------------------------------------------------------
# Early views of the partition
# -----------------------------------------------------------------------------
$(EARLY_VIEWS): $(EARLY_DIR)/xbar_bank_%.lib: $(call hashes,$(BANK_DIR)/7_grt.odb flow/abstract.tcl \
    flow/view_derate.tcl $(BANK_SDC))
	@mkdir -p $(@D)
	$(call openroad_run,flow/abstract.tcl,early_$*,$(BANK_ENV) VIEW=$* SOURCE=7_grt DB_DIR=$(BANK_DIR))

# -----------------------------------------------------------------------------
# Views of the routed partition
# -----------------------------------------------------------------------------
# One session a corner, so that each Liberty holds its own corner only
$(BANK_VIEWS): $(VIEW_DIR)/xbar_bank_%.lib: $(call hashes,$(BANK_DIR)/final.odb $(BANK_DIR)/final.spef flow/abstract.tcl \
    flow/view_derate.tcl $(BANK_SDC))
	@mkdir -p $(@D)
	$(call openroad_run,flow/abstract.tcl,views_$*,$(BANK_ENV) VIEW=$* SOURCE=final DB_DIR=$(BANK_DIR))

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------
# The LEF paths are given to KLayout whole, since a technology file's paths
# count from the DEF's folder and a wrong one drops the vias with a warning only.
define stream_gds
	@mkdir -p $(@D)/logs
	@echo "klayout flow/gds.py -> $@"
	@/usr/bin/time -f "%e s, %M kB" -o $(@D)/logs/gds.time \
	  klayout -zz -rd platform_dir=$(PLATFORM_DIR) -rd design=$(1) \
	  -rd def_file=$(@D)/final.def -rd out_file=$@ $(2) \
	  -r flow/gds.py > $(@D)/logs/gds.log 2>&1 \
	  || { tail -n 40 $(@D)/logs/gds.log; rm -f $@; exit 1; }
	@echo "gds: $$(cat $(@D)/logs/gds.time)"
endef

$(BANK_DIR)/final.gds: $(call hashes,$(BANK_DIR)/final.def flow/gds.py)
	$(call stream_gds,xbar_bank,)

$(TILE_DIR)/final.gds: $(call hashes,$(TILE_DIR)/final.def flow/gds.py $(BANK_DIR)/final.gds $(BANK_DIR)/xbar_bank.lef)
	$(call stream_gds,xbar_tile,-rd block_lefs=$(BANK_DIR)/xbar_bank.lef -rd block_gds=$(BANK_DIR)/final.gds)

clean-route:
	rm -rf $(addprefix $(BANK_DIR)/,6_* 7_* 8_* 9_* final.* views early_views)
	rm -rf $(addprefix $(TILE_DIR)/,6_* 7_* 8_* 9_* final.*)
