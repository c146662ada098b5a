# The late change is made as an ECO on the routed database. The frozen sources stay as they are: a
# copy of them takes the patch, is synthesized, and the routed database takes on that netlist.
ECO_PATCH := eco/grad_threshold.patch
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_SYN_DIR := $(ECO_DIR)/syn
ECO_NETLIST := $(ECO_SYN_DIR)/$(TOP).v
ECO_PNR := $(PNR_DIR)/eco
CLOCK_ROUTED_DIR := $(PNR_DIR)/clock_routed
ECO_CLOCK_ROUTED_DIR := $(ECO_PNR)/clock_routed
ECO_SOURCES := $(sort $(wildcard rtl/*.sv model/*.py tb/*.sv tb/models/*.sv)) model/README.rst tb/README.rst \
	tests/cases/README.rst tests/gatesim/reset_x_tb.sv design.json
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

.PHONY: eco eco-gds eco-checks eco-equiv eco-report eco-report-bad eco-constants eco-constants-bad eco-handoff \
	eco-signoff clock-routed clock-routed-bad eco-clock-routed

eco: $(ECO_PNR)/final.odb
eco-gds: $(ECO_PNR)/final.gds

# patched copy of the sources, with its cases generated anew and the design file pointing at it
$(ECO_SRC)/patched: $(call stamped,$(ECO_PATCH) $(ECO_SOURCES) flow/eco.mk scripts/eco_design.py)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb tests design.json $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	cd $(ECO_SRC) && $(PYTHON) model/make_cases.py > make_cases.log 2>&1 || { cat make_cases.log; exit 1; }
	$(PYTHON) scripts/eco_design.py --source $(ECO_SRC) --out $(ECO_DIR)/design.json
	touch $@

$(ECO_DIR)/design.json: $(ECO_SRC)/patched
	test -s $@

# synthesis of the copy, by the synthesis rule itself, which owns the netlist in that call
ifneq ($(SYN_DIR),$(ECO_SYN_DIR))
$(ECO_NETLIST): $(ECO_SRC)/patched $(call stamped,$(FUNC_SDC) tools/synth.tcl tools/tools.mk)
	$(MAKE) --no-print-directory synth SYN_DIR=$(ECO_SYN_DIR) RTL_FILES="$(ECO_RTL)"
endif

# the stages run with the layout's own settings, in a folder of their own
$(ECO_PNR)/%: export RESULTS_DIR := $(ECO_PNR)
$(ECO_PNR)/%: export REPORTS_DIR := $(ECO_PNR)/reports
$(ECO_PNR)/%: export ECO_BASE := $(ECO_PNR)/eco_base.odb
$(ECO_PNR)/%: export ECO_BASE_CHAINS := $(PNR_REPORTS)/scan_chains.txt
$(ECO_PNR)/%: export ECO_CHAINS := $(ECO_PNR)/chains.tsv
$(ECO_PNR)/%: export ECO_SYNTH := $(ECO_NETLIST)
$(ECO_PNR)/%: export ECO_SCAN_NETLIST := $(ECO_PNR)/scan.v
$(ECO_PNR)/%: export ECO_NEW_FLOPS := $(ECO_PNR)/new_flops.txt
$(ECO_PNR)/%: export ECO_HOOKS := $(ECO_HOOKS)
$(ECO_PNR)/%: export MEND_FROM := 13_detail_route
$(ECO_PNR)/%: export FILL_FROM := 15_hold_mend

$(ECO_PNR)/eco_base.odb: $(PNR_DIR)/final.odb
	mkdir -p $(ECO_PNR)/logs $(ECO_PNR)/reports
	cp $< $@

$(ECO_PNR)/chains.tsv: $(call stamped,flow/eco_chains.tcl) $(PNR_COMMON) $(ECO_PNR)/eco_base.odb
	$(ROUTER_RUN) $(call source,$<) > $(ECO_PNR)/logs/chains.log 2>&1 || { tail -20 $(ECO_PNR)/logs/chains.log; exit 1; }
	test -s $@

$(ECO_PNR)/scan.v: $(call stamped,flow/eco_netlist.tcl) $(PNR_COMMON) $(ECO_NETLIST) $(ECO_PNR)/chains.tsv
	$(ROUTER_RUN) $(call source,$<) > $(ECO_PNR)/logs/netlist.log 2>&1 || { tail -20 $(ECO_PNR)/logs/netlist.log; exit 1; }
	test -s $@

$(ECO_PNR)/eco_global_route.odb: $(call stamped,flow/eco.tcl $(ECO_HOOKS)) $(ROUTE_COMMON) $(ECO_PNR)/scan.v $(ECO_PNR)/eco_base.odb
$(ECO_PNR)/13_detail_route.odb: $(call stamped,flow/eco_route.tcl) $(ROUTE_COMMON) $(ECO_PNR)/eco_global_route.odb
$(ECO_PNR)/15_hold_mend.odb: $(call stamped,flow/hold_mend.tcl $(ECO_HOOKS)) $(ROUTE_COMMON) $(ECO_PNR)/13_detail_route.odb
$(ECO_PNR)/16_fill.odb: $(call stamped,flow/fill.tcl) $(ROUTE_COMMON) $(ECO_PNR)/15_hold_mend.odb
$(ECO_PNR)/final.odb: $(call stamped,flow/finish.tcl) $(ROUTE_COMMON) $(ECO_PNR)/16_fill.odb

$(ECO_PNR)/%.odb:
	$(ROUTER_RUN) $(call source,$<) > $(ECO_PNR)/logs/$*.log 2>&1 || { tail -20 $(ECO_PNR)/logs/$*.log; exit 1; }
	test -s $@

$(ECO_PNR)/final.def $(ECO_PNR)/final.v: $(ECO_PNR)/final.odb
	test -s $@

$(ECO_PNR)/final.gds: $(call stamped,scripts/gds_merge.py flow/route.mk) $(ECO_PNR)/final.def
	$(KLAYOUT_PYTHON) scripts/gds_merge.py --def $(ECO_PNR)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_LIBRARIES)) $(GDS_MEMORIES) \
		--out $@ > $(ECO_PNR)/logs/gds_merge.log 2>&1 || { cat $(ECO_PNR)/logs/gds_merge.log; exit 1; }
	cat $(ECO_PNR)/logs/gds_merge.log

# Insertion and skew of each routed tree on its extracted wires. The frozen layout's report may
# stand with a limit missed, which signoff/pending must list; the changed layout's may not.
CLOCK_ROUTED_RUN = NUM_CORES=4 $(ROUTER_RUN) scripts/clock_report.tcl

$(CLOCK_ROUTED_DIR)/clock_sinks.tsv: $(call stamped,scripts/clock_report.tcl) $(PNR_COMMON) $(PNR_DIR)/final.odb
	mkdir -p $(dir $@)
	REPORTS_DIR=$(dir $@) CLOCK_DATABASE=$(PNR_DIR)/final.odb CLOCK_REPORT_ONLY=1 $(CLOCK_ROUTED_RUN) \
		> $(dir $@)clock_report.log 2>&1 || { tail -20 $(dir $@)clock_report.log; exit 1; }
	cat $(dir $@)clock_report.txt

CLOCK_PENDING = $(PYTHON) scripts/check_clock_pending.py --pending signoff/pending

clock-routed: $(CLOCK_ROUTED_DIR)/clock_sinks.tsv $(call stamped,scripts/check_clock_pending.py)
	$(CLOCK_PENDING) --report $(CLOCK_ROUTED_DIR)/clock_report.txt

# a copy of the frozen layout's report with its skew 5 ps above the limit and any listed figure,
# which must be refused
clock-routed-bad: $(CLOCK_ROUTED_DIR)/clock_sinks.tsv $(call stamped,scripts/check_clock_pending.py)
	$(CLOCK_PENDING) --report $(CLOCK_ROUTED_DIR)/clock_report.txt --plant $(CLOCK_ROUTED_DIR)/clock_report_bad.txt
	status=0; $(CLOCK_PENDING) --report $(CLOCK_ROUTED_DIR)/clock_report_bad.txt > $(CLOCK_ROUTED_DIR)/clock_pending_bad.txt \
		|| status=$$?; \
	cat $(CLOCK_ROUTED_DIR)/clock_pending_bad.txt; \
	test $$status -eq 1 && grep -q '^FAIL\|: FAIL, and' $(CLOCK_ROUTED_DIR)/clock_pending_bad.txt

$(ECO_CLOCK_ROUTED_DIR)/clock_sinks.tsv: $(call stamped,scripts/clock_report.tcl) $(PNR_COMMON) $(ECO_PNR)/final.odb
	mkdir -p $(dir $@)
	REPORTS_DIR=$(dir $@) CLOCK_DATABASE=$(ECO_PNR)/final.odb $(CLOCK_ROUTED_RUN) \
		> $(dir $@)clock_report.log 2>&1 || { cat $(dir $@)clock_report.txt; exit 1; }
	cat $(dir $@)clock_report.txt

eco-clock-routed: $(ECO_CLOCK_ROUTED_DIR)/clock_sinks.tsv

# what the change added, removed, resized and moved, with the outline, pins and memories held
ECO_REPORT = $(PYTHON) scripts/eco_report.py --base $(PNR_DIR)/final.def

eco-report: $(ECO_PNR)/final.def
	$(ECO_REPORT) --eco $< | tee $(ECO_PNR)/reports/eco_changes.txt

# a copy with one memory moved by a site, which the report must refuse
$(ECO_PNR)/bad/final.def: $(ECO_PNR)/final.def
	mkdir -p $(dir $@)
	$(PYTHON) scripts/eco_report.py --base $(PNR_DIR)/final.def --eco $< --plant $@

eco-report-bad: $(ECO_PNR)/bad/final.def
	status=0; $(ECO_REPORT) --eco $< > $(ECO_PNR)/reports/eco_changes_bad.txt || status=$$?; \
	cat $(ECO_PNR)/reports/eco_changes_bad.txt; \
	test $$status -eq 1 && grep -q '^FAIL memories' $(ECO_PNR)/reports/eco_changes_bad.txt

# constant inputs and unread logic, which the netlist update can leave
eco-constants: $(ECO_PNR)/final.def $(call stamped,scripts/check_constants.py)
	$(CHECK_CONSTANTS) --def $< | tee $(ECO_PNR)/reports/constants.txt

# a copy with a tie cell on an inverter and a cell whose only load is cut, which must fail
eco-constants-bad: $(ECO_PNR)/final.def $(call stamped,scripts/check_constants.py)
	mkdir -p $(ECO_PNR)/bad
	$(CHECK_CONSTANTS) --def $< --plant $(ECO_PNR)/bad/constants.def
	status=0; $(CHECK_CONSTANTS) --def $(ECO_PNR)/bad/constants.def > $(ECO_PNR)/reports/constants_bad.txt || status=$$?; \
	tail -4 $(ECO_PNR)/reports/constants_bad.txt; \
	test $$status -eq 1 && grep -q '^FAIL 1 constant inputs on logic cells, 1 logic cells' $(ECO_PNR)/reports/constants_bad.txt

# the own checks of the routed block, on the changed layout
ECO_GATESIM := $(ECO_DIR)/gatesim

eco-checks: $(ECO_PNR)/final.def $(ECO_PNR)/final.v $(ECO_PNR)/final.gds eco-report eco-report-bad eco-constants \
		eco-constants-bad eco-clock-routed
	$(PYTHON) scripts/check_cells.py --def $(ECO_PNR)/final.def | tee $(ECO_PNR)/reports/check_cells.txt
	$(BUMP_SOURCES:$(PNR_DIR)/final.def=$(ECO_PNR)/final.def) --out $(ECO_PNR)/reports/bumps.toml
	cmp -s $(ECO_PNR)/reports/bumps.toml signoff/bumps.toml \
		|| { echo "the changed layout's straps give other supply sources than signoff/bumps.toml"; exit 1; }
	$(MAKE) --no-print-directory scan-sim xsim PNR_DIR=$(ECO_PNR) GATESIM_DIR=$(ECO_GATESIM) \
		XSIM_TESTBENCH=$(ECO_SRC)/tests/gatesim/reset_x_tb.sv

# the changed layout's netlist against the patched RTL, as equiv-routed does for the frozen one
eco-equiv: EQR_DIR = $(ECO_PNR)/$(notdir $(EQ_DIR))
eco-equiv: EQR_NETLIST = $(ECO_PNR)/final.v
eco-equiv: $(ECO_PNR)/final.v $(ECO_NETLIST)
	rm -rf $(EQR_DIR)
	mkdir -p $(EQR_IN)/lib
	@$(subst $(RTL_FILES),$(ECO_RTL),$(EQR_REFERENCE)) 2> $(EQR_DIR)/reference.log \
		|| { cat $(EQR_DIR)/reference.log; exit 1; }
	$(EQR_COPY)
	@$(EQR_LIB_COPY)
	cp -r $(ECO_SYN_DIR)/stages $(EQR_IN)/stages
	cp $(EQR_JOB) $(EQR_IN)/job.yaml
	$(EQR_RUN)

# hand-off views of the changed layout, beside those of the frozen one
eco-handoff: $(ECO_PNR)/final.odb $(ECO_PNR)/final.gds
	$(MAKE) --no-print-directory handoff check-handoff HANDOFF_FROM=$(ECO_PNR) HANDOFF_DIR=build/handoff/eco

eco-signoff: eco-checks eco-scan-out-timing eco-equiv eco-handoff $(ECO_DIR)/design.json
	signoff run signoff/$(TOP)_eco.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)

# hold cells by the class of the pins they feed, and the scan links at FF
HOLD_CENSUS = HOLD_SAMPLE=8 NUM_CORES=4 $(ROUTER_RUN) scripts/hold_census.tcl

.PHONY: hold-census eco-hold-census

hold-census: $(PNR_REPORTS)/hold_census/hold_census.txt
eco-hold-census: $(ECO_PNR)/reports/hold_census/hold_census.txt

$(PNR_REPORTS)/hold_census/hold_census.txt $(ECO_PNR)/reports/hold_census/hold_census.txt: \
		%/reports/hold_census/hold_census.txt: %/final.odb $(call stamped,scripts/hold_census.tcl)
	HOLD_DATABASE=$*/final.odb HOLD_SPEF=$*/final.spef HOLD_OUT=$(dir $@) $(HOLD_CENSUS) \
		> $*/logs/hold_census.log 2>&1 || { tail -20 $*/logs/hold_census.log; exit 1; }
	cat $@

# functional-mode timing of the paths to scan_out that func.sdc declares false, at SS and FF, on both
# layouts; and a run at SS with the clk ports' output delay raised to 790 ps, which must fail
SCAN_OUT_TIMING = NUM_CORES=4 $(ROUTER_RUN) scripts/scan_out_timing.tcl
SCAN_OUT_CORNERS := SS FF

.PHONY: scan-out-timing eco-scan-out-timing scan-out-timing-bad

define scan_out_rules
$(1)/reports/scan_out/%.txt: $(1)/final.odb $(call stamped,scripts/scan_out_timing.tcl $(FUNC_SDC))
	mkdir -p $$(dir $$@)
	SCAN_OUT_DATABASE=$(1)/final.odb SCAN_OUT_SPEF=$(1)/final.spef SCAN_OUT_CORNER=$$* SCAN_OUT_REPORT=$$@ \
		SDC_FILE=$(FUNC_SDC) $$(SCAN_OUT_TIMING) \
		> $(1)/logs/scan_out_$$*.log 2>&1 || { tail -20 $(1)/logs/scan_out_$$*.log; exit 1; }
	test -s $$@
endef
$(eval $(call scan_out_rules,$(PNR_DIR)))
$(eval $(call scan_out_rules,$(ECO_PNR)))

SCAN_OUT_JUDGE = for report in $(1); do sed -n '2,19p' $$report; tail -n 1 $$report; done; \
	for report in $(1); do tail -n 1 $$report | grep -q '^PASS ' || exit 1; done

scan-out-timing: $(foreach corner,$(SCAN_OUT_CORNERS),$(PNR_REPORTS)/scan_out/$(corner).txt)
	@$(call SCAN_OUT_JUDGE,$^)

eco-scan-out-timing: $(foreach corner,$(SCAN_OUT_CORNERS),$(ECO_PNR)/reports/scan_out/$(corner).txt)
	@$(call SCAN_OUT_JUDGE,$^)

$(PNR_REPORTS)/scan_out_bad/SS.txt: $(PNR_DIR)/final.odb $(call stamped,scripts/scan_out_timing.tcl $(FUNC_SDC))
	mkdir -p $(dir $@)
	SCAN_OUT_DATABASE=$(PNR_DIR)/final.odb SCAN_OUT_SPEF=$(PNR_DIR)/final.spef SCAN_OUT_CORNER=SS SCAN_OUT_REPORT=$@ \
		SCAN_OUT_BAD=1 SDC_FILE=$(FUNC_SDC) $(SCAN_OUT_TIMING) \
		> $(PNR_LOGS)/scan_out_bad.log 2>&1 || { tail -20 $(PNR_LOGS)/scan_out_bad.log; exit 1; }
	test -s $@

scan-out-timing-bad: $(PNR_REPORTS)/scan_out_bad/SS.txt
	sed -n '2,19p' $<
	tail -n 1 $<
	tail -n 1 $< | grep -q '^FAIL 15 of 32 checks'
