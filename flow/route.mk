# repair behind the tree, routing, fill and the final layout
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

# Repair on two corners. The hold margin covers the largest optimism of the global-route
# estimate against sign-off's extraction at FF, 3.5 ps at the ends that R8's repair left
# within 5 ps of its aim (runs/hold.rst).
$(PNR_DIR)/%: export HOLD_SLACK_MARGIN := 5

# the library's delay cells, barred with every cell of 0.67 drive, serve hold repair alone
$(PNR_DIR)/%: export HOLD_DELAY_CELLS := $(foreach size,1 2 3 4,HB$(size)xp67_ASAP7_75t_R)

# Hold mending on the extracted routes. Sign-off's extraction read R8's ends at FF up to
# 4.05 ps worse than the flow's own, so ends under 4 ps are mended (runs/hold.rst).
$(PNR_DIR)/%: export HOLD_MEND_MARGIN := 4

# Setup is mended there too when the worst setup slack at SS lies under 5 ps, since sign-off read
# R11's worst setup 4.6 ps worse than the flow's final report (runs/signoff.rst).
$(PNR_DIR)/%: export SETUP_MEND_MARGIN := 5
$(PNR_DIR)/%: export MEND_FROM := 14_clock_balance
$(PNR_DIR)/%: export ECO_HOOKS := $(ECO_HOOKS)

# Capacity held back by layer. Over the SRAM rows only M5 to M7 are free and M5 is
# mostly straps, so those layers keep nearly all of theirs (runs/routing.rst).
$(PNR_DIR)/%: export ROUTE_LAYER_ADJUSTMENTS := M2 0.3 M3 0.3 M4 0.2 M5 0.1 M7 0.1

# SRAM clock pins balanced against the flops on extracted wires, with buffer chains of
# about 30 ps a stage and 45 ps for the last, which drives the SRAM
$(PNR_DIR)/%: export CLOCK_BALANCE_BUFFER := BUFx4_ASAP7_75t_L
$(PNR_DIR)/%: export CLOCK_BALANCE_GOAL := 45
$(PNR_DIR)/%: export CLOCK_BALANCE_AIM := 30
$(PNR_DIR)/%: export CLOCK_BALANCE_LAST_PS := 45
$(PNR_DIR)/%: export CLOCK_BALANCE_STAGE_PS := 30
$(PNR_DIR)/%: export CLOCK_BALANCE_ROUNDS := 2

# fillers of all three thresholds, since the rows hold cells of each
$(PNR_DIR)/%: export FILL_CELLS := $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
$(PNR_DIR)/%: export FILL_FROM := 15_hold_mend

.PHONY: route gds

route: $(PNR_DIR)/final.odb
gds: $(PNR_DIR)/final.gds

ROUTE_COMMON := $(PNR_COMMON) $(call stamped,flow/route_setup.tcl flow/route.mk)
$(PNR_DIR)/11_cts_repair.odb: $(call stamped,flow/cts_repair.tcl) $(ROUTE_COMMON) $(PNR_DIR)/10_clock_tree.odb
$(PNR_DIR)/12_global_route.odb: $(call stamped,flow/global_route.tcl) $(ROUTE_COMMON) $(PNR_DIR)/11_cts_repair.odb
$(PNR_DIR)/13_detail_route.odb: $(call stamped,flow/detail_route.tcl) $(ROUTE_COMMON) $(PNR_DIR)/12_global_route.odb
$(PNR_DIR)/14_clock_balance.odb: $(call stamped,flow/clock_balance.tcl) $(ROUTE_COMMON) $(PNR_DIR)/13_detail_route.odb
$(PNR_DIR)/15_hold_mend.odb: $(call stamped,flow/hold_mend.tcl $(ECO_HOOKS)) $(ROUTE_COMMON) $(PNR_DIR)/14_clock_balance.odb
$(PNR_DIR)/16_fill.odb: $(call stamped,flow/fill.tcl) $(ROUTE_COMMON) $(PNR_DIR)/15_hold_mend.odb
$(PNR_DIR)/final.odb: $(call stamped,flow/finish.tcl) $(ROUTE_COMMON) $(PNR_DIR)/16_fill.odb

# written by the last stage beside its database
$(PNR_DIR)/final.def $(PNR_DIR)/final.v: $(PNR_DIR)/final.odb
	test -s $@

# The cells come from the platform's GDS. The memories have no layout there and stay empty
# cells, which assembly fills with their own layout. Drawn from their LEF, their pins and
# stripes would read as metal of the block (runs/signoff.rst).
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PNR_LEFS)
GDS_LIBRARIES := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_MEMORIES := --empty '^fakeram'

$(PNR_DIR)/final.gds: $(call stamped,scripts/gds_merge.py flow/route.mk) $(PNR_DIR)/final.def
	$(KLAYOUT_PYTHON) scripts/gds_merge.py --def $(PNR_DIR)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_LIBRARIES)) $(GDS_MEMORIES) \
		--out $@ > $(PNR_LOGS)/gds_merge.log 2>&1 || { cat $(PNR_LOGS)/gds_merge.log; exit 1; }
	cat $(PNR_LOGS)/gds_merge.log

# supply sources of the drop analysis, from the straps of the final layout
BUMP_SOURCES = $(PYTHON) scripts/bump_sources.py --def $(PNR_DIR)/final.def --pitch 50 --pad 16 --step 2

.PHONY: bump-sources check-bump-sources

bump-sources: $(PNR_DIR)/final.def
	$(BUMP_SOURCES) --out signoff/bumps.toml

check-bump-sources: $(PNR_DIR)/final.def
	$(BUMP_SOURCES) --out $(PNR_REPORTS)/bumps.toml
	cmp -s $(PNR_REPORTS)/bumps.toml signoff/bumps.toml \
		|| { echo "signoff/bumps.toml is not the straps' own: run make bump-sources"; exit 1; }

# threshold flavours of the final cells
.PHONY: check-cells check-cells-bad

check-cells: $(PNR_DIR)/final.def
	$(PYTHON) scripts/check_cells.py --def $< | tee $(PNR_REPORTS)/check_cells.txt

# a copy with every RVT cell turned SLVT, which the check must refuse
$(PNR_DIR)/bad/final.def: $(PNR_DIR)/final.def
	mkdir -p $(dir $@)
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
		inside && $$1 == "-" { sub(/_ASAP7_75t_R /, "_ASAP7_75t_SL ") } { print }' $< > $@

check-cells-bad: $(PNR_DIR)/bad/final.def
	status=0; $(PYTHON) scripts/check_cells.py --def $< > $(PNR_REPORTS)/check_cells_bad.txt || status=$$?; \
	cat $(PNR_REPORTS)/check_cells_bad.txt; \
	test $$status -eq 1 && grep -q '^FAIL SLVT share' $(PNR_REPORTS)/check_cells_bad.txt

# constant inputs on logic cells, and logic that nothing reads
CHECK_CONSTANTS = $(PYTHON) scripts/check_constants.py $(addprefix --lef ,$(PNR_LEFS))

.PHONY: check-constants check-constants-bad

check-constants: $(PNR_DIR)/final.def $(call stamped,scripts/check_constants.py)
	$(CHECK_CONSTANTS) --def $< | tee $(PNR_REPORTS)/constants.txt

# a copy with a tie cell on an inverter and a cell whose only load is cut, which must fail
check-constants-bad: $(PNR_DIR)/final.def $(call stamped,scripts/check_constants.py)
	mkdir -p $(PNR_DIR)/bad
	$(CHECK_CONSTANTS) --def $< --plant $(PNR_DIR)/bad/constants.def
	status=0; $(CHECK_CONSTANTS) --def $(PNR_DIR)/bad/constants.def > $(PNR_REPORTS)/constants_bad.txt || status=$$?; \
	tail -4 $(PNR_REPORTS)/constants_bad.txt; \
	test $$status -eq 1 && grep -q '^FAIL 1 constant inputs on logic cells, 1 logic cells' $(PNR_REPORTS)/constants_bad.txt
