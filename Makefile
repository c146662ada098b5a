SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

TOP := eboli_seam
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
PYTHON ?= python3

RTL_FILES := rtl/eboli_pkg.sv $(filter-out rtl/eboli_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/func.sdc

# slow corner: LVT cells first (flops and clock gates), RVT logic, then the memories
LVT_SLOW_LIBS := $(addprefix $(LIB_DIR)/asap7sc7p5t_, AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz \
	OA_LVT_SS_nldm_211120.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib)
RVT_SLOW_LIBS := $(addprefix $(LIB_DIR)/asap7sc7p5t_, AO_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz \
	OA_RVT_SS_nldm_211120.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz)
MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_256x32.lib
SYN_LIBS := $(LVT_SLOW_LIBS) $(RVT_SLOW_LIBS) $(MACRO_LIBS)
SYN_LEFS := $(addprefix $(PLATFORM_DIR)/lef/, asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x64.lef fakeram7_256x32.lef)

SYN_DIR := build/syn
SYN_NETLIST := $(SYN_DIR)/$(TOP).v

# Stages redo when the content of a source changes, not its date. Each source has a stamp in the build
# folder whose date moves only with its hash, and the stages depend on the stamps.
STAMP_DIR := build/stamps
stamped = $(patsubst %,$(STAMP_DIR)/%.sha,$(1))
source = $(patsubst $(STAMP_DIR)/%.sha,%,$(1))

$(STAMP_DIR)/%.sha: %
	@mkdir -p $(dir $@)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

include tools/tools.mk
-include flow/flow.mk
-include flow/route.mk
-include flow/eco.mk
include tests/bounds/bounds.mk
include flow/eco_review.mk
include flow/images.mk
-include flow/handoff.mk
include tools/gatesim.mk

.PHONY: synth count equiv early clean

synth: $(SYN_NETLIST)

$(SYN_NETLIST): $(call stamped,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk)
	rm -rf $@ $(SYN_DIR)/stages
	mkdir -p $(SYN_DIR)
	@echo "synthesis of $(TOP), log in $(SYN_DIR)/synth.log"
	@$(SYNTH) > $(SYN_DIR)/synth.log 2>&1 || { tail -20 $(SYN_DIR)/synth.log; exit 1; }
	@$(SYNTH_NOTES) $(SYN_DIR)/synth.log || true
	test -s $@

# cells, memories and area of the netlist: 16 memories besides the three of each aggregation tile
SEARCH_RANGE = $(shell sed -n 's/.*localparam int D = \([0-9]*\);.*/\1/p' rtl/eboli_pkg.sv)
MACRO_COUNT = $(shell echo $$((16 + 3 * $(SEARCH_RANGE) / 8)))

count: $(SYN_DIR)/$(TOP).count.txt

$(SYN_DIR)/$(TOP).count.txt: $(SYN_NETLIST)
	@$(COUNT) -o $(SYN_DIR)/$(TOP).counts $< 2> $(SYN_DIR)/count.log || { cat $(SYN_DIR)/count.log; exit 1; }
	@echo "search_range $(SEARCH_RANGE)" > $@.new
	@$(COUNT_SUMMARY) $(SYN_DIR)/$(TOP).counts >> $@.new
	@cat $@.new
	@grep -qx 'macros $(MACRO_COUNT)' $@.new || { echo "the netlist must hold $(MACRO_COUNT) memories"; exit 1; }
	@mv $@.new $@

# netlist against the RTL
equiv: $(SYN_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_IN)/lib
	@echo "reference and inputs in $(EQ_IN)"
	@$(EQ_REFERENCE) 2> $(EQ_DIR)/reference.log || { cat $(EQ_DIR)/reference.log; exit 1; }
	$(EQ_NETLIST) $< $(EQ_IN)/$(TOP).v
	@$(EQ_LIBS)
	cp -r $(SYN_DIR)/stages $(EQ_IN)/stages
	cp $(EQ_JOB) $(EQ_IN)/job.yaml
	$(EQ_RUN)

# routed netlist against the RTL
.PHONY: equiv-routed

equiv-routed: $(EQR_NETLIST)
	rm -rf $(EQR_DIR)
	mkdir -p $(EQR_IN)/lib
	@echo "reference and inputs in $(EQR_IN)"
	@$(EQR_REFERENCE) 2> $(EQR_DIR)/reference.log || { cat $(EQR_DIR)/reference.log; exit 1; }
	$(EQR_COPY)
	@$(EQR_LIB_COPY)
	cp -r $(SYN_DIR)/stages $(EQR_IN)/stages
	cp $(EQR_JOB) $(EQR_IN)/job.yaml
	$(EQR_RUN)

# sign-off's constraint and tap checks before routing, on the placed layout once there is one
EARLY_LAYOUT = $(firstword $(wildcard build/pnr/place.def) $(SYN_NETLIST))

early: $(EARLY_LAYOUT)
	signoff run signoff/$(TOP).toml --early $< --out $(SYN_DIR)/early -j $(THREADS)

clean:
	rm -rf $(SYN_DIR)

# continuous integration: the function checks beside the layout at full size
CI_DIR := build/ci
CI_FUNCTION := lock,design,bench,coverage,mutants
CI_ROUTED := placement,macros,grid,routing,sdc,constrained,exceptions,slack,electrical

.PHONY: ci ci-function ci-layout ci-routed

ci:
	$(MAKE) -j2 ci-function ci-layout

ci-function: $(ECO_DIR)/design.json
	mkdir -p $(CI_DIR)
	$(PYTHON) model/check_range.py > $(CI_DIR)/range.log 2>&1 || { cat $(CI_DIR)/range.log; exit 1; }
	$(PYTHON) model/check_seam_cost.py > $(CI_DIR)/seam_cost.log 2>&1 || { cat $(CI_DIR)/seam_cost.log; exit 1; }
	signoff run signoff/$(TOP).toml --only $(CI_FUNCTION) --out $(CI_DIR)/function -j 4
	$(PYTHON) $(ECO_SRC)/model/check_range.py > $(CI_DIR)/eco_range.log 2>&1 || { cat $(CI_DIR)/eco_range.log; exit 1; }
	$(PYTHON) $(ECO_SRC)/model/check_seam_cost.py > $(CI_DIR)/eco_seam_cost.log 2>&1 \
		|| { cat $(CI_DIR)/eco_seam_cost.log; exit 1; }
	signoff run signoff/$(TOP)_eco.toml --only lock,design,bench --out $(CI_DIR)/eco-function -j 4
	$(MAKE) --no-print-directory eco-mutants eco-mutants-bad
	$(MAKE) --no-print-directory commit-order commit-order-bad reg-reset-bad
	$(MAKE) --no-print-directory bounds bounds-bad

ci-layout: count equiv check-floorplan check-floorplan-bad
	$(MAKE) early
	$(MAKE) route gds
	$(MAKE) equiv-routed
	$(MAKE) ci-routed
	$(MAKE) eco-checks
	$(MAKE) eco-scan-out-timing
	$(MAKE) eco-equiv

ci-routed: $(PNR_DIR)/final.def $(PNR_DIR)/final.gds clock-routed clock-routed-bad check-bump-sources check-bump-sources-bad \
		check-cells check-cells-bad check-constants check-constants-bad scan-sim scan-sim-bad xsim xsim-bad \
		scan-out-timing scan-out-timing-bad
	signoff run signoff/$(TOP).toml --only $(CI_ROUTED) --out $(CI_DIR)/routed -j 4

# every stage from a clean checkout, the whole sign-off run and the project's own checks; a release
# run gives SIGNOFF_FLAGS=--release, a recording run adds --record
SIGNOFF_FLAGS ?=

.PHONY: signoff tall tall-bank1 tall-bank1-bad
signoff: $(PNR_DIR)/final.def $(PNR_DIR)/final.gds $(PNR_LOGS)/clock_report.log clock-routed check-floorplan \
		check-bump-sources check-cells check-constants scan-sim xsim scan-out-timing scan-out-timing-bad handoff \
		check-handoff equiv-routed tall tall-bank1 tall-bank1-bad reg-reset-bad commit-order bounds bounds-bad
	$(MAKE) --no-print-directory -j2 signoff-closure signoff-eco SIGNOFF_JOBS=7
	$(MAKE) --no-print-directory handoff-figures
	$(MAKE) --no-print-directory handoff-figures HANDOFF_FROM=$(ECO_PNR) HANDOFF_DIR=build/handoff/eco

# The two whole runs go side by side, about 30 GB together.
SIGNOFF_JOBS ?= 8

.PHONY: signoff-closure signoff-eco
signoff-closure:
	signoff run signoff/$(TOP).toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)

signoff-eco:
	$(MAKE) --no-print-directory eco-mutants eco-mutants-bad
	$(MAKE) --no-print-directory eco-signoff
	$(MAKE) --no-print-directory eco-paths

# short excerpts of both whole sign-off runs, committed beside the run records
.PHONY: excerpts
excerpts: $(call stamped,scripts/signoff_excerpt.py)
	mkdir -p runs/excerpts
	for name in $(TOP) $(TOP)_eco; do \
		$(PYTHON) scripts/signoff_excerpt.py --run build/signoff/$$name --out runs/excerpts/$$name.txt; \
	done

# two frames of one band at the largest height, too long for the sign-off bench
tall:
	sh tests/run_tall.sh build/tall

# a band of one cell row, then two frames at the largest height, so that the last frame blends on a seam
# traced through the last backpointer macro of bank 1; and the same run with that macro's words inverted
# in a copy of the RTL, which must fail in the last frame
tall-bank1:
	sh tests/run_tall.sh build/tall_bank1 tall_bank1

tall-bank1-bad:
	mkdir -p build
	status=0; sh tests/run_tall.sh build/tall_bank1_bad tall_bank1 bp7 > build/tall_bank1_bad.txt 2>&1 || status=$$?; \
	tail -n 3 build/tall_bank1_bad.txt; \
	grep -v '^- ' build/tall_bank1_bad/run.log | tail -n 3; \
	test $$status -eq 1 && grep -q '^BENCH FAIL$$' build/tall_bank1_bad.txt \
		&& grep -q '^stimulus done: 1968128 beats in, 1968128 beats out, [1-9][0-9]* mismatches' build/tall_bank1_bad/run.log \
		&& test "$$(grep -m 1 '^ERROR at .*output beat' build/tall_bank1_bad/run.log | sed 's/.*output beat \([0-9]*\).*/\1/')" -ge 985088

# the reg_reset run with reg_ack masked by the register domain's reset in a copy of the RTL, which must
# miss the acknowledge of the COMMIT write sampled as the reset takes hold
.PHONY: reg-reset-bad
reg-reset-bad:
	mkdir -p build
	status=0; sh tests/run_tall.sh build/reg_reset_bad reg_reset ack_mask > build/reg_reset_bad.txt 2>&1 || status=$$?; \
	tail -n 3 build/reg_reset_bad.txt; \
	grep -m 1 'reg_ack of a COMMIT raised after edge 1' build/reg_reset_bad/run.log || true; \
	test $$status -eq 1 && grep -q '^BENCH FAIL$$' build/reg_reset_bad.txt \
		&& grep -q '^ERROR at .*reg_ack of a COMMIT raised after edge 1 of a register reset came at edge' build/reg_reset_bad/run.log \
		&& grep -q '[1-9][0-9]* output mismatches' build/reg_reset_bad/run.log

# the states of the commit handshake that the core resets of the reg_reset run reach, and a run of the
# commits case, which has no core reset and must fail
.PHONY: commit-order commit-order-bad
commit-order:
	sh tests/run_commit_order.sh +test=reg_reset build/commit_order

commit-order-bad:
	mkdir -p build
	status=0; sh tests/run_commit_order.sh +test=commits build/commit_order_bad > build/commit_order_bad.txt || status=$$?; \
	cat build/commit_order_bad.txt; \
	test $$status -eq 1 && grep -q '^FAIL no core reset met the commit handshake in state acknowledged_not_seen' \
		build/commit_order_bad.txt

# the supply sources with the first VDD point moved by 0.72 um, which the comparison must refuse
.PHONY: check-bump-sources-bad
check-bump-sources-bad: check-bump-sources
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
		print(re.sub(r"(sources.VDD = \[\[\"M9\", )([0-9.]+)", lambda m: m.group(1) + "%.3f" % (float(m.group(2)) + 0.72), text, 1), end="")' \
		signoff/bumps.toml > $(PNR_REPORTS)/bumps_bad.toml
	status=0; cmp -s $(PNR_REPORTS)/bumps.toml $(PNR_REPORTS)/bumps_bad.toml || status=$$?; \
	cmp $(PNR_REPORTS)/bumps.toml $(PNR_REPORTS)/bumps_bad.toml || true; \
	test $$status -eq 1
