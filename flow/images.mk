# pictures of both routed layouts, memories coloured by group and the late change's added cells in red
LAYOUT_IMAGE = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) MACRO_NAMES="fakeram_256x64 fakeram7_256x32" \
	LAYOUT_WIDTH=650 $(OPENROAD) -no_init -exit scripts/layout_image.tcl

.PHONY: layout-image eco-layout-image

layout-image: doc/layout.png
eco-layout-image: doc/layout_eco.png

doc/layout.png: $(PNR_DIR)/final.def $(call stamped,scripts/layout_image.tcl)
	LAYOUT_DEF=$< LAYOUT_PNG=$(abspath $@) $(LAYOUT_IMAGE) > $(PNR_LOGS)/layout_image.log 2>&1
	test -s $@

# the cells of the changed layout that the closure layout lacks, fillers aside
doc/layout_eco.png: $(ECO_PNR)/final.def $(PNR_DIR)/final.def $(call stamped,scripts/layout_image.tcl)
	awk '/^END COMPONENTS/ { inside = 0 } inside && $$1 == "-" && $$3 !~ /^FILLER/ { \
		if (NR == FNR) base[$$2] = 1; else if (!($$2 in base)) print $$2 } /^COMPONENTS/ { inside = 1 }' \
		$(PNR_DIR)/final.def $< > $(ECO_PNR)/reports/eco_added.txt
	LAYOUT_DEF=$< LAYOUT_MARK=$(ECO_PNR)/reports/eco_added.txt LAYOUT_PNG=$(abspath $@) $(LAYOUT_IMAGE) \
		> $(ECO_PNR)/logs/layout_image.log 2>&1
	test -s $@
