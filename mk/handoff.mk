# -----------------------------------------------------------------------------
# handoff.mk : hand-off views of both levels and the pin tables
# -----------------------------------------------------------------------------

HANDOFF_DIR  := $(BUILD)/handoff
BANK_HANDOFF := $(HANDOFF_DIR)/xbar_bank
TILE_HANDOFF := $(HANDOFF_DIR)/xbar_tile

# This file is read before pnr.mk and route.mk, whose folder names are not yet
# set when the rules below are read, so the folders are named here again.
BANK_ROUTED  := $(BUILD)/xbar_bank
TILE_ROUTED  := $(BUILD)/xbar_tile
ROUTED_VIEWS := $(addprefix $(BANK_ROUTED)/views/xbar_bank_,ss.lib tt.lib ff.lib)

# Run names of the build folder's databases, for the manifests and pin tables
RUN          ?=
BANK_RUN     ?= $(RUN)
TILE_RUN     ?= $(RUN)

TILE_SUPPLY_PINS ?= M8 M9
EXTRACTION_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules

BANK_HANDOFF_ENV = DESIGN=xbar_bank TOP_LAYER=$(BANK_TOP_LAYER) DB_DIR=$(BANK_ROUTED)
TILE_HANDOFF_ENV = DESIGN=xbar_tile SDC_FILE=constraints/xbar_tile_func.sdc DB_DIR=$(TILE_ROUTED) \
                   $(join $(addprefix BLOCK_LIBS_,SS= TT= FF=),$(ROUTED_VIEWS))

handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef _ss.lib _tt.lib _ff.lib .v .spef \
                  _func.sdc _shift.sdc _func_resolved.sdc _shift_resolved.sdc _pins.csv)

.PHONY: handoff handoff-bank handoff-tile pin-tables clean-handoff

handoff:      handoff-bank handoff-tile
handoff-bank: $(BANK_HANDOFF)/manifest.txt
handoff-tile: $(TILE_HANDOFF)/manifest.txt

# -----------------------------------------------------------------------------
# Copies of the final views
# -----------------------------------------------------------------------------
# Copied rather than linked, so that a later run of a stage cannot change a
# view that was handed off.
define copy_view
	@mkdir -p $(@D)
	cp --reflink=auto $(1) $@
endef

# $(1) level folder, $(2) design
define handoff_copies
$(HANDOFF_DIR)/$(2)/$(2).gds: $$(call hashes,$(1)/final.gds)
	$$(call copy_view,$(1)/final.gds)
$(HANDOFF_DIR)/$(2)/$(2).v: $$(call hashes,$(1)/final.v)
	$$(call copy_view,$(1)/final.v)
$(HANDOFF_DIR)/$(2)/$(2).spef: $$(call hashes,$(1)/final.spef)
	$$(call copy_view,$(1)/final.spef)
$(HANDOFF_DIR)/$(2)/$(2)_func.sdc: $$(call hashes,constraints/$(2)_func.sdc)
	$$(call copy_view,constraints/$(2)_func.sdc)
$(HANDOFF_DIR)/$(2)/$(2)_shift.sdc: $$(call hashes,constraints/$(2)_shift.sdc)
	$$(call copy_view,constraints/$(2)_shift.sdc)
endef

$(eval $(call handoff_copies,$(BANK_ROUTED),xbar_bank))
$(eval $(call handoff_copies,$(TILE_ROUTED),xbar_tile))

# The partition's routed timing views, which the top's final stage read too
BANK_HANDOFF_LIBS := $(addprefix $(BANK_HANDOFF)/xbar_bank_,ss.lib tt.lib ff.lib)
$(BANK_HANDOFF_LIBS): $(BANK_HANDOFF)/%: $(call hashes,$(ROUTED_VIEWS))
	$(call copy_view,$(BANK_ROUTED)/views/$*)

# -----------------------------------------------------------------------------
# Abstracts
# -----------------------------------------------------------------------------
$(BANK_HANDOFF)/xbar_bank.lef: $(call hashes,$(BANK_ROUTED)/final.odb flow/abstract.tcl)
	$(call openroad_run,flow/abstract.tcl,lef,$(BANK_HANDOFF_ENV) VIEW=lef SOURCE=final)

$(TILE_HANDOFF)/xbar_tile.lef: $(call hashes,$(TILE_ROUTED)/final.odb flow/handoff.tcl)
	$(call openroad_run,flow/handoff.tcl,lef,$(TILE_HANDOFF_ENV) VIEW=lef SUPPLY_PIN_LAYERS="$(TILE_SUPPLY_PINS)")

# -----------------------------------------------------------------------------
# Timing views of the top
# -----------------------------------------------------------------------------
# One session a corner, so that each Liberty holds its own corner only
TILE_HANDOFF_LIBS := $(addprefix $(TILE_HANDOFF)/xbar_tile_,ss.lib tt.lib ff.lib)
$(TILE_HANDOFF_LIBS): $(TILE_HANDOFF)/xbar_tile_%.lib: $(call hashes,$(TILE_ROUTED)/final.odb \
    $(TILE_ROUTED)/final.spef flow/handoff.tcl flow/view_derate.tcl constraints/xbar_tile_func.sdc $(ROUTED_VIEWS))
	$(call openroad_run,flow/handoff.tcl,lib_$*,$(TILE_HANDOFF_ENV) VIEW=$*)

# -----------------------------------------------------------------------------
# Constraints with their reference registers resolved
# -----------------------------------------------------------------------------
BANK_RESOLVED := $(addprefix $(BANK_HANDOFF)/xbar_bank_,func_resolved.sdc shift_resolved.sdc)
$(BANK_RESOLVED): $(BANK_HANDOFF)/xbar_bank_%_resolved.sdc: $(call hashes,$(BANK_ROUTED)/final.odb \
    $(BANK_ROUTED)/final.spef flow/handoff.tcl constraints/xbar_bank_func.sdc constraints/xbar_bank_shift.sdc)
	$(call openroad_run,flow/handoff.tcl,sdc_$*,$(BANK_HANDOFF_ENV) VIEW=sdc MODE=$*)

TILE_RESOLVED := $(addprefix $(TILE_HANDOFF)/xbar_tile_,func_resolved.sdc shift_resolved.sdc)
$(TILE_RESOLVED): $(TILE_HANDOFF)/xbar_tile_%_resolved.sdc: $(call hashes,$(TILE_ROUTED)/final.odb \
    $(TILE_ROUTED)/final.spef flow/handoff.tcl constraints/xbar_tile_func.sdc constraints/xbar_tile_shift.sdc \
    $(ROUTED_VIEWS))
	$(call openroad_run,flow/handoff.tcl,sdc_$*,$(TILE_HANDOFF_ENV) VIEW=sdc MODE=$*)

# -----------------------------------------------------------------------------
# Pin order
# -----------------------------------------------------------------------------
# $(1) level, $(2) database, $(3) run name
define pin_table
	@mkdir -p $(@D)
	@LEVEL=$(1) DB=$(2) OUT=$@ SOURCE="$(if $(3),the routed database of run $(3),$(2))" \
	  openroad -no_init -no_splash -threads 1 -exit scripts/pin_table.tcl > $@.log 2>&1 \
	  || { tail -n 20 $@.log; rm -f $@; exit 1; }
	@tail -n 1 $@.log
	@rm -f $@.log
endef

$(BANK_HANDOFF)/xbar_bank_pins.csv doc/pins_xbar_bank.csv: $(call hashes,$(BANK_ROUTED)/final.odb scripts/pin_table.tcl)
	$(call pin_table,bank,$(BANK_ROUTED)/final.odb,$(BANK_RUN))

$(TILE_HANDOFF)/xbar_tile_pins.csv doc/pins_xbar_tile.csv: $(call hashes,$(TILE_ROUTED)/final.odb scripts/pin_table.tcl)
	$(call pin_table,tile,$(TILE_ROUTED)/final.odb,$(TILE_RUN))

pin-tables: doc/pins_xbar_bank.csv doc/pins_xbar_tile.csv

# -----------------------------------------------------------------------------
# Manifests
# -----------------------------------------------------------------------------
# Written on every run, so that the commit named is that of the checkout whose
# stamps the views matched.
define handoff_manifest
	@DESIGN=$(1) HANDOFF=$(@D) DB_DIR=$(2) RUN="$(3)" RULES=$(EXTRACTION_RULES) \
	  tclsh flow/handoff_manifest.tcl
endef

$(BANK_HANDOFF)/manifest.txt: $(call handoff_views,xbar_bank) FORCE
	$(call handoff_manifest,xbar_bank,$(BANK_ROUTED),$(BANK_RUN))

$(TILE_HANDOFF)/manifest.txt: $(call handoff_views,xbar_tile) FORCE
	$(call handoff_manifest,xbar_tile,$(TILE_ROUTED),$(TILE_RUN))

clean-handoff:
	rm -rf $(HANDOFF_DIR)
