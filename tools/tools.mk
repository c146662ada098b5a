# tools
SYNTHESIS := gatesyn
ROUTER := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

THREADS ?= 4

# a layout stage: one script, then the tool exits
ROUTER_RUN = $(ROUTER) -exit

# the router's own repair and ECO commands, behind procs that the layout scripts call
ECO_HOOKS := tools/eco_hooks.tcl

# synthesis
SYNTH = SYN_TOP=$(TOP) SYN_OUT=$(SYN_DIR) SYN_THREADS=$(THREADS) SYN_SDC=$(FUNC_SDC) \
	SYN_RTL="$(RTL_FILES)" SYN_LIBS="$(SYN_LIBS)" SYN_LEFS="$(SYN_LEFS)" SYN_RC=$(PLATFORM_DIR)/setRC.tcl \
	$(SYNTHESIS) --run-record $(SYN_DIR)/synth.run.json tools/synth.tcl
SYNTH_NOTES = grep -E '^(ERROR|Warning|Note: \[FLOW-04)'

# cell count of a netlist, and its summary: cells, memories, registers, clock gates, threshold flavours and area
COUNT = $(SYNTHESIS) counts $(addprefix --lib ,$(SYN_LIBS)) --top $(TOP)
COUNT_SUMMARY = awk '$$3 == "cells" && !total { total = $$1; area = $$2; next } \
	NF == 3 && $$3 ~ /^fakeram/ { macros += $$1; macro_area += $$2; next } \
	NF == 3 && $$3 ~ /^(DFF|SDF)/ { registers += $$1 } \
	NF == 3 && $$3 ~ /^ICG/ { gates += $$1 } \
	NF == 3 && $$3 ~ /_SL$$/ { slvt += $$1 } \
	NF == 3 && $$3 ~ /_L$$/ { lvt += $$1 } \
	NF == 3 && $$3 ~ /_R$$/ { rvt += $$1 } \
	END { cells = total - macros; \
	  printf "cells %d\nmacros %d\nregisters %d\nclock_gates %d\n", cells, macros, registers, gates; \
	  printf "lvt_pct %.1f\nrvt_pct %.1f\nslvt_pct %.1f\n", 100 * lvt / cells, 100 * rvt / cells, 100 * slvt / cells; \
	  printf "cell_area_um2 %.1f\nmacro_area_um2 %.1f\ntotal_area_um2 %.1f\n", area - macro_area, macro_area, area }'

# Equivalence check of the netlist against the RTL. The checker refuses paths through links and inputs in
# its working folder, so it runs in the real folder with its inputs one level below. The scan outputs
# leave the reference and a copy of the netlist, since the chains are stitched later.
EQ_DIR := $(SYN_DIR)/eqcheck
EQ_IN := $(EQ_DIR)/in
EQ_REFERENCE = $(SYNTHESIS) ref --top $(TOP) $(addprefix --lib ,$(SYN_LIBS)) --remove-port scan_out \
	--findings $(EQ_IN)/ref.findings -o $(EQ_IN)/ref.v $(RTL_FILES)
EQ_NETLIST = $(PYTHON) tools/eqcheck/remove_port.py scan_out
EQ_LIBS = $(foreach lib,$(SYN_LIBS),gzip -dcf $(lib) > $(EQ_IN)/lib/$(notdir $(basename $(lib:.gz=))).lib;)
EQ_JOB := tools/eqcheck/job.yaml
EQ_RUN = (cd $$(realpath $(EQ_DIR)) && $(EQUIVALENCE) --config in/job.yaml) 2>&1 \
	| tee $(EQ_DIR)/eqcheck.log | grep -v 'search is at work'

# The routed netlist is checked the same way. Its flops are stitched into the scan chains, so the job holds
# scan_en at 0 and scan_out leaves both sides. Taps and decaps have no function and no cell in the Liberty,
# so the checker cannot read them and the job refuses to drop them by guess. They leave the copy of the
# netlist instead (fillers are already left out when it is written).
EQR_DIR ?= $(PNR_DIR)/eqcheck
EQR_IN = $(EQR_DIR)/in
EQR_NETLIST ?= $(PNR_DIR)/final.v
EQR_LIBS := $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) $(MACRO_LIBS)
EQR_REFERENCE = $(SYNTHESIS) ref --top $(TOP) $(addprefix --lib ,$(EQR_LIBS)) --remove-port scan_out \
	--findings $(EQR_IN)/ref.findings -o $(EQR_IN)/ref.v $(RTL_FILES)
EQR_PHYSICAL := (TAPCELL|TAPCELL_WITH_FILLER|FILLER|FILLERxp5|DECAPx[0-9]+b?)_ASAP7_75t_(R|L|SL)
EQR_COPY = $(PYTHON) tools/eqcheck/remove_port.py scan_out $(EQR_NETLIST) $(EQR_DIR)/ports.v && \
	$(PYTHON) tools/eqcheck/drop_cells.py '$(EQR_PHYSICAL)' $(EQR_DIR)/ports.v $(EQR_IN)/$(TOP).v
EQR_LIB_COPY = $(foreach lib,$(EQR_LIBS),gzip -dcf $(lib) > $(EQR_IN)/lib/$(notdir $(basename $(lib:.gz=))).lib;)
EQR_JOB := tools/eqcheck/job_routed.yaml
EQR_RUN = (cd $$(realpath $(EQR_DIR)) && $(EQUIVALENCE) --config in/job.yaml) 2>&1 \
	| tee $(EQR_DIR)/eqcheck.log | grep -v 'search is at work'
