# place and route, from the floorplan to a trial clock tree
PNR_DIR := build/pnr
PNR_REPORTS := $(PNR_DIR)/reports
PNR_LOGS := $(PNR_DIR)/logs
OPENROAD ?= openroad

PNR_LEFS := $(addprefix $(PLATFORM_DIR)/lef/, asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram7_256x32.lef)

# every stage runs on eight threads
$(PNR_DIR)/%: export NUM_CORES := 8
$(PNR_DIR)/%: export DESIGN_NAME := $(TOP)
$(PNR_DIR)/%: export PLATFORM_DIR := $(PLATFORM_DIR)
$(PNR_DIR)/%: export SYNTH_NETLIST_FILES := $(SYN_NETLIST)
$(PNR_DIR)/%: export SDC_FILE := $(FUNC_SDC)
$(PNR_DIR)/%: export RESULTS_DIR := $(PNR_DIR)
$(PNR_DIR)/%: export REPORTS_DIR := $(PNR_REPORTS)
$(PNR_DIR)/%: export SCRIPTS_DIR := scripts
$(PNR_DIR)/%: export MACRO_NAMES := fakeram_256x64 fakeram7_256x32
$(PNR_DIR)/%: export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR*

# floorplan
$(PNR_DIR)/%: export PLACE_SITE := asap7sc7p5t
$(PNR_DIR)/%: export DIE_AREA := 0 0 306.396 205.470
$(PNR_DIR)/%: export CORE_AREA := 1.998 1.890 304.398 203.580
$(PNR_DIR)/%: export MIN_ROUTING_LAYER := M2
$(PNR_DIR)/%: export MIN_CLK_ROUTING_LAYER := M4
$(PNR_DIR)/%: export MAX_ROUTING_LAYER := M7

# macros, pins and taps
$(PNR_DIR)/%: export MACRO_PLACE_CHANNEL := 8 8
$(PNR_DIR)/%: export MACRO_PIN_GAP := 12
$(PNR_DIR)/%: export MACRO_STACK_GAP := 0.5
$(PNR_DIR)/%: export MACRO_SLIVER := 14
$(PNR_DIR)/%: export MACRO_ROWS_HALO_X := 1
$(PNR_DIR)/%: export MACRO_ROWS_HALO_Y := 1
$(PNR_DIR)/%: export PIN_TRACKS := 8
$(PNR_DIR)/%: export TAP_CELL_NAME := TAPCELL_ASAP7_75t_L
$(PNR_DIR)/%: export TAPCELL_DISTANCE := 25

# scan and placement
$(PNR_DIR)/%: export SCAN_CHAINS := 16
$(PNR_DIR)/%: export SCAN_BAND := 10
$(PNR_DIR)/%: export PLACE_DENSITY := 0.55
# The census gradient has no register until the late change reads it, so the west and east
# neighbours of the left window's centre (window_left bits 56 to 63 and 136 to 143) stand in for it.
$(PNR_DIR)/%: export LATE_CHANGE_REGISTERS := ^u_agg\.(.*\.)?[a-z_]*p2[a-z_]*\[|^u_census\.window_left\[(5[6-9]|6[0-3]|13[6-9]|14[0-3])\]
$(PNR_DIR)/%: export LATE_CHANGE_PADDING := 24
$(PNR_DIR)/%: export LATE_CHANGE_BIN := 5
$(PNR_DIR)/%: export SETUP_SLACK_MARGIN := 0
$(PNR_DIR)/%: export REPORT_PATHS := 10

# trial clock tree
$(PNR_DIR)/%: export CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_L
$(PNR_DIR)/%: export CTS_BUF_LIST := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
$(PNR_DIR)/%: export CTS_MAX_SKEW := 45
$(PNR_DIR)/%: export CTS_SRAM_TRIES := 8
$(PNR_DIR)/%: export CTS_SRAM_TOLERANCE := 8
$(PNR_DIR)/%: export CTS_SRAM_DELAY_BUFFERS := 4
$(PNR_DIR)/%: export CLOCK_INSERTION_LIMIT := 380
$(PNR_DIR)/%: export CLOCK_SKEW_LIMIT := 60

.PHONY: pnr floorplan place cts check-floorplan check-floorplan-bad pnr-clean

floorplan: $(PNR_DIR)/5_taps.odb
place: $(PNR_DIR)/9_detail_place.odb
cts pnr: $(PNR_DIR)/10_clock_tree.odb $(PNR_LOGS)/clock_report.log

# each stage reads the checkpoint of the one before
PNR_COMMON := $(call stamped,flow/setup.tcl flow/flow.mk)
$(PNR_DIR)/1_floorplan.odb: $(call stamped,flow/floorplan.tcl) $(PNR_COMMON) $(SYN_NETLIST) $(call stamped,$(FUNC_SDC))
$(PNR_DIR)/2_macros.odb: $(call stamped,flow/macros.tcl) $(PNR_COMMON) $(PNR_DIR)/1_floorplan.odb
$(PNR_DIR)/3_pins.odb: $(call stamped,flow/pins.tcl) $(PNR_COMMON) $(PNR_DIR)/2_macros.odb
$(PNR_DIR)/4_power.odb: $(call stamped,flow/power.tcl) $(PNR_COMMON) $(PNR_DIR)/3_pins.odb
$(PNR_DIR)/5_taps.odb: $(call stamped,flow/taps.tcl) $(PNR_COMMON) $(PNR_DIR)/4_power.odb
$(PNR_DIR)/6_scan_swap.odb: $(call stamped,flow/scan_swap.tcl) $(PNR_COMMON) $(PNR_DIR)/5_taps.odb
$(PNR_DIR)/7_global_place.odb: $(call stamped,flow/global_place.tcl) $(PNR_COMMON) $(PNR_DIR)/6_scan_swap.odb
$(PNR_DIR)/8_scan_stitch.odb: $(call stamped,flow/scan_stitch.tcl flow/scan_chains.tcl) $(PNR_COMMON) $(PNR_DIR)/7_global_place.odb
$(PNR_DIR)/9_detail_place.odb: $(call stamped,flow/detail_place.tcl) $(PNR_COMMON) $(PNR_DIR)/8_scan_stitch.odb
$(PNR_DIR)/10_clock_tree.odb: $(call stamped,flow/clock_tree.tcl flow/scan_chains.tcl) $(PNR_COMMON) $(PNR_DIR)/9_detail_place.odb

$(PNR_DIR)/%.odb:
	mkdir -p $(PNR_LOGS) $(PNR_REPORTS)
	$(ROUTER_RUN) $(call source,$<) > $(PNR_LOGS)/$*.log 2>&1 \
		|| { tail -20 $(PNR_LOGS)/$*.log; exit 1; }
	test -s $@

# insertion and skew of the tree, against the limits
$(PNR_LOGS)/clock_report.log: $(call stamped,scripts/clock_report.tcl) $(PNR_COMMON) $(PNR_DIR)/10_clock_tree.odb
	CLOCK_STAGE=10_clock_tree $(ROUTER_RUN) $(call source,$<) > $@.part 2>&1 || { cat $(PNR_REPORTS)/clock_report.txt; exit 1; }
	mv $@.part $@
	cat $(PNR_REPORTS)/clock_report.txt

# written by the stages beside their checkpoints
$(PNR_DIR)/place.def: $(PNR_DIR)/9_detail_place.odb
	test -s $@

$(PNR_DIR)/cts.def: $(PNR_DIR)/10_clock_tree.odb
	test -s $@

# floorplan and scan against the plan
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py $(addprefix --lef ,$(PNR_LEFS)) --netlist $(SYN_NETLIST) \
	--settings flow/flow.mk

check-floorplan: $(PNR_DIR)/place.def
	$(CHECK_FLOORPLAN) --def $< | tee $(PNR_REPORTS)/check_floorplan.txt

# A spoiled copy of the placed layout, with one macro turned R90 and one input pin moved to
# the east edge, which the check must refuse.
$(PNR_DIR)/bad/place.def: $(PNR_DIR)/place.def
	mkdir -p $(dir $@)
	awk '/^COMPONENTS/ { components = 1 } /^END COMPONENTS/ { components = 0 } \
		components && !turned && $$3 == "fakeram_256x64" { sub(/\) (N|S|FN|FS) ;/, ") W ;"); turned = 1 } \
		/^PINS/ { pins = 1 } /^END PINS/ { pins = 0 } \
		pins && /^ *- in_valid / { moving = 1 } \
		moving && /PLACED|FIXED/ { match($$0, /\( *-?[0-9]+ +-?[0-9]+ *\)/); \
			split(substr($$0, RSTART + 1, RLENGTH - 2), at, " "); \
			$$0 = substr($$0, 1, RSTART - 1) "( " die_x " " at[2] " )" substr($$0, RSTART + RLENGTH); moving = 0 } \
		/^DIEAREA/ { die_x = $$7 } { print }' $< > $@

check-floorplan-bad: $(PNR_DIR)/bad/place.def
	status=0; $(CHECK_FLOORPLAN) --def $< > $(PNR_REPORTS)/check_floorplan_bad.txt || status=$$?; \
	cat $(PNR_REPORTS)/check_floorplan_bad.txt; \
	test $$status -eq 1 && grep -q 'orientation W' $(PNR_REPORTS)/check_floorplan_bad.txt \
		&& grep -q 'in_valid is not on the west edge' $(PNR_REPORTS)/check_floorplan_bad.txt

pnr-clean:
	rm -rf $(PNR_DIR)
