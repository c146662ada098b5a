# repair behind the tree, routing, fill and the final layout
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

# repair on two corners, with a hold margin against the routed wires
$(PNR_DIR)/%: export HOLD_SLACK_MARGIN := 10

# Capacity held back by layer. Over the SRAM rows only M5 to M7 are free and M5 is
# mostly straps, so those layers keep nearly all of theirs (runs/routing.rst).
$(PNR_DIR)/%: export ROUTE_LAYER_ADJUSTMENTS := M2 0.3 M3 0.3 M4 0.2 M5 0.1 M7 0.1

# fillers of all three thresholds, since the rows hold cells of each
$(PNR_DIR)/%: export FILL_CELLS := $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

.PHONY: route gds

route: $(PNR_DIR)/final.odb
gds: $(PNR_DIR)/final.gds

ROUTE_COMMON := $(PNR_COMMON) flow/route_setup.tcl flow/route.mk
$(PNR_DIR)/11_cts_repair.odb: flow/cts_repair.tcl $(ROUTE_COMMON) $(PNR_DIR)/10_clock_tree.odb
$(PNR_DIR)/12_global_route.odb: flow/global_route.tcl $(ROUTE_COMMON) $(PNR_DIR)/11_cts_repair.odb
$(PNR_DIR)/13_detail_route.odb: flow/detail_route.tcl $(ROUTE_COMMON) $(PNR_DIR)/12_global_route.odb
$(PNR_DIR)/14_fill.odb: flow/fill.tcl $(ROUTE_COMMON) $(PNR_DIR)/13_detail_route.odb
$(PNR_DIR)/final.odb: flow/finish.tcl $(ROUTE_COMMON) $(PNR_DIR)/14_fill.odb

# written by the last stage beside its database
$(PNR_DIR)/final.def $(PNR_DIR)/final.v: $(PNR_DIR)/final.odb
	test -s $@

# The cells come from the platform's GDS. The memories have none there and keep the
# pins of their LEF, which the merge allows for them alone.
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PNR_LEFS)
GDS_LIBRARIES := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(PNR_DIR)/final.gds: scripts/gds_merge.py flow/route.mk $(PNR_DIR)/final.def
	$(KLAYOUT_PYTHON) scripts/gds_merge.py --def $(PNR_DIR)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_LIBRARIES)) --abstract '^fakeram' \
		--out $@ > $(PNR_LOGS)/gds_merge.log 2>&1 || { cat $(PNR_LOGS)/gds_merge.log; exit 1; }
	cat $(PNR_LOGS)/gds_merge.log
