# -----------------------------------------------------------------------------
# doc.mk : layout pictures and report excerpts for the documents
# -----------------------------------------------------------------------------

.PHONY: doc-pictures

# Reduced copies of the placement pictures that flow/report.tcl draws
doc-pictures: $(BUILD)/xbar_tile/placed.png $(BUILD)/xbar_bank/placed.png
	@mkdir -p doc/img
	convert $(BUILD)/xbar_tile/placed.png -resize 520x doc/img/xbar_tile_placed.png
	convert $(BUILD)/xbar_bank/placed.png -resize 520x doc/img/xbar_bank_placed.png
