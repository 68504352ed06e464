# -----------------------------------------------------------------------------
# doc.mk : layout pictures and report excerpts for the documents
# -----------------------------------------------------------------------------

.PHONY: doc-pictures routed-pictures

# Reduced copies of the placement pictures that flow/report.tcl draws
doc-pictures: $(BUILD)/xbar_tile/placed.png $(BUILD)/xbar_bank/placed.png
	@mkdir -p doc/img
	convert $(BUILD)/xbar_tile/placed.png -resize 520x doc/img/xbar_tile_placed.png
	convert $(BUILD)/xbar_bank/placed.png -resize 520x doc/img/xbar_bank_placed.png

# Routed layouts of both levels, for the README and the run records
define routed_picture
	@mkdir -p doc/img
	@DB=$(1) OUT=$(2) WIDTH=$(3) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(THREADS) -gui -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1 \
	  || { tail -n 20 $(BUILD)/picture.log; exit 1; }
	@echo "picture $(2)"
endef

routed-pictures: $(BUILD)/xbar_tile/final.odb $(BUILD)/xbar_bank/final.odb
	$(call routed_picture,$(BUILD)/xbar_tile/final.odb,doc/img/xbar_tile_routed.png,640)
	$(call routed_picture,$(BUILD)/xbar_bank/final.odb,doc/img/xbar_bank_routed.png,640)
