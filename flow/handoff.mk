# hand-off views of a routed database, the ECO's as well:
#   make handoff check-handoff HANDOFF_FROM=build/pnr/eco HANDOFF_DIR=build/handoff/eco
HANDOFF_FROM ?= $(PNR_DIR)
HANDOFF_DIR ?= build/handoff/closure
HANDOFF_WORK = build/handoff-work/$(notdir $(HANDOFF_DIR))
HANDOFF_CORNERS := SS TT FF
HANDOFF_SDC := constraints/func.sdc constraints/shift.sdc

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(TOP), .lef .v .gds \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef)) $(addprefix $(HANDOFF_DIR)/,$(notdir $(HANDOFF_SDC)))
HANDOFF_SCRIPTS := $(call stamped,flow/handoff.tcl flow/handoff.mk flow/route_setup.tcl flow/setup.tcl)

# The settings go on the command line rather than into exports of these targets, which make would
# pass on to a database rebuilt on the way.
HANDOFF_RUN = NUM_CORES=4 PLATFORM_DIR=$(PLATFORM_DIR) MACRO_NAMES="$(basename $(notdir $(MACRO_LIBS)))" \
	RESULTS_DIR=$(HANDOFF_DIR) REPORTS_DIR=$(HANDOFF_WORK) HANDOFF_DATABASE=$(HANDOFF_FROM)/final.odb \
	SDC_FILE=$(FUNC_SDC) HANDOFF_SDC="$(HANDOFF_SDC)" $(ROUTER_RUN)

.PHONY: handoff check-handoff check-handoff-bad

handoff: $(HANDOFF_DIR)/manifest.sha256

# timing model and parasitics, one session a corner
$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_SCRIPTS) $(HANDOFF_FROM)/final.odb $(call stamped,$(FUNC_SDC))
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	HANDOFF_CORNER=$* $(HANDOFF_RUN) $(call source,$<) > $(HANDOFF_WORK)/$*.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/$*.log; exit 1; }
	test -s $@

$(HANDOFF_DIR)/$(TOP)_%.spef: $(HANDOFF_DIR)/$(TOP)_%.lib
	test -s $@

# abstract, netlist and constraints, once
$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_SCRIPTS) $(HANDOFF_FROM)/final.odb $(call stamped,$(HANDOFF_SDC))
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	$(HANDOFF_RUN) $(call source,$<) > $(HANDOFF_WORK)/abstract.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }
	test -s $@

$(HANDOFF_DIR)/$(TOP).v $(addprefix $(HANDOFF_DIR)/,$(notdir $(HANDOFF_SDC))): $(HANDOFF_DIR)/$(TOP).lef
	test -s $@

$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_FROM)/final.gds
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/manifest.sha256: $(HANDOFF_VIEWS)
	cd $(HANDOFF_DIR) && sha256sum $(notdir $^) > $(notdir $@)
	cd $(HANDOFF_DIR) && ls -l $(notdir $^)

# views against each other and against the routed layout
CHECK_HANDOFF = $(PYTHON) scripts/check_handoff.py --top $(TOP) --def $(HANDOFF_FROM)/final.def \
	--netlist $(HANDOFF_DIR)/$(TOP).v $(foreach corner,$(HANDOFF_CORNERS),--lib $(HANDOFF_DIR)/$(TOP)_$(corner).lib \
	--spef $(HANDOFF_DIR)/$(TOP)_$(corner).spef) \
	--inputs 'clk=in_*,out_ready' --inputs 'reg_clk=reg_req,reg_write' \
	--outputs 'clk=in_ready,out_*' --outputs 'reg_clk=reg_ack'

check-handoff: $(HANDOFF_DIR)/manifest.sha256 $(HANDOFF_FROM)/final.def $(call stamped,scripts/check_handoff.py)
	$(CHECK_HANDOFF) --lef $(HANDOFF_DIR)/$(TOP).lef | tee $(HANDOFF_WORK)/check_handoff.txt

# a copy of the abstract without the pin in_valid, which the check must refuse
$(HANDOFF_WORK)/bad/$(TOP).lef: $(HANDOFF_DIR)/$(TOP).lef
	mkdir -p $(dir $@)
	awk '$$1 == "PIN" && $$2 == "in_valid" { skip = 1 } !skip { print } $$1 == "END" && $$2 == "in_valid" { skip = 0 }' \
		$< > $@

check-handoff-bad: $(HANDOFF_WORK)/bad/$(TOP).lef $(HANDOFF_DIR)/manifest.sha256 $(HANDOFF_FROM)/final.def \
		$(call stamped,scripts/check_handoff.py)
	status=0; $(CHECK_HANDOFF) --lef $< > $(HANDOFF_WORK)/check_handoff_bad.txt || status=$$?; \
	cat $(HANDOFF_WORK)/check_handoff_bad.txt; \
	test $$status -eq 1 && grep -q '^FAIL LEF pins equal the netlist ports' $(HANDOFF_WORK)/check_handoff_bad.txt \
		&& grep -q 'in_valid is in the netlist, not in the LEF' $(HANDOFF_WORK)/check_handoff_bad.txt

# figures of the views, for the integration notes
.PHONY: handoff-figures

$(HANDOFF_WORK)/figures.txt: $(HANDOFF_DIR)/manifest.sha256 $(call stamped,scripts/handoff_figures.py)
	$(PYTHON) scripts/handoff_figures.py --top $(TOP) --views $(HANDOFF_DIR) --work $(HANDOFF_WORK) \
		$(addprefix --corner ,$(HANDOFF_CORNERS)) --clock clk --clock reg_clk \
		--inputs 'clk=in_*' --inputs 'clk=out_ready' --inputs 'reg_clk=reg_req,reg_write,reg_addr*,reg_wdata*' \
		--outputs 'clk=out_*' --outputs 'clk=in_ready' --outputs 'reg_clk=reg_ack' --outputs 'reg_clk=reg_rdata*' \
		$(addprefix --lef ,$(PNR_LEFS)) $(addprefix --after ,$(HANDOFF_FROM)/final.odb $(HANDOFF_SCRIPTS) $(call stamped,$(HANDOFF_SDC))) | tee $@

handoff-figures: $(HANDOFF_WORK)/figures.txt
