# Mutants on the RTL lines that the late change adds or alters, each against the twelve runs of the
# patched bench. A survivor passes only where eco/survivors.txt gives its reason.
ECO_MUTANTS = $(PYTHON) scripts/eco_mutants.py --design $(ECO_DIR)/design.json --frozen . --patched $(ECO_SRC) \
	--out $(ECO_DIR)/mutants

.PHONY: eco-mutants eco-mutants-bad eco-wire eco-paths

eco-mutants: $(ECO_DIR)/design.json $(call stamped,scripts/eco_mutants.py eco/survivors.txt)
	$(ECO_MUTANTS) --survivors eco/survivors.txt --jobs 4 $(ECO_MUTANTS_RUN) | tee $(ECO_DIR)/mutants.txt

# the same results with no survivor examined, which must fail
eco-mutants-bad: eco-mutants
	status=0; $(ECO_MUTANTS) --survivors /dev/null --results $(ECO_DIR)/mutants/results.json \
		> $(ECO_DIR)/mutants_bad.txt || status=$$?; \
	cat $(ECO_DIR)/mutants_bad.txt; \
	test $$status -eq 1 && grep -q '^FAIL survivor not examined' $(ECO_DIR)/mutants_bad.txt

# where the change's wire lies: by class of net, by layer and the largest growths
ECO_NETS := $(ECO_PNR)/reports/eco_nets.tsv

eco-wire: $(ECO_PNR)/final.def $(call stamped,scripts/eco_wire.py)
	$(PYTHON) scripts/eco_wire.py --base $(PNR_DIR)/final.def --eco $< --nets $(ECO_NETS) \
		| tee $(ECO_PNR)/reports/eco_wire.txt

# timing through every signal net that grew: setup at the slow corner and hold at the fast one, each
# corner in a session of its own, and the worst path through each of the longest
ECO_PATHS_DIR := $(ECO_PNR)/paths
ECO_PATHS_RUN = NUM_CORES=4 PLATFORM_DIR=$(PLATFORM_DIR) MACRO_NAMES="$(basename $(notdir $(MACRO_LIBS)))" \
	RESULTS_DIR=$(ECO_PATHS_DIR) REPORTS_DIR=$(ECO_PATHS_DIR) SDC_FILE=$(FUNC_SDC) \
	PATH_DATABASE=$(ECO_PNR)/final.odb PATH_NETS=$(ECO_NETS) PATH_LONGEST=20 $(ROUTER_RUN)

eco-paths: eco-wire $(ECO_PNR)/final.odb $(call stamped,flow/eco_paths.tcl flow/route_setup.tcl $(FUNC_SDC))
	mkdir -p $(ECO_PATHS_DIR)
	for corner in SS FF; do \
		PATH_CORNER=$$corner PATH_OUT=$(ECO_PATHS_DIR)/paths_$$corner.txt PATH_SPEF=$(ECO_PATHS_DIR)/$$corner.spef \
			$(ECO_PATHS_RUN) flow/eco_paths.tcl > $(ECO_PATHS_DIR)/$$corner.log 2>&1 \
			|| { tail -20 $(ECO_PATHS_DIR)/$$corner.log; exit 1; }; \
		tail -1 $(ECO_PATHS_DIR)/$$corner.log; \
	done
	cp $(ECO_PATHS_DIR)/paths_SS.txt $(ECO_PATHS_DIR)/paths_FF.txt $(ECO_PNR)/reports/
