# Mutants on the RTL lines that the late change adds or alters, each against the twelve runs of the
# patched bench. A survivor passes only where eco/survivors.txt gives its reason.
ECO_MUTANTS = $(PYTHON) scripts/eco_mutants.py --design $(ECO_DIR)/design.json --frozen . --patched $(ECO_SRC) \
	--out $(ECO_DIR)/mutants

.PHONY: eco-mutants eco-mutants-bad eco-wire

eco-mutants: $(ECO_DIR)/design.json $(call stamped,scripts/eco_mutants.py eco/survivors.txt)
	$(ECO_MUTANTS) --survivors eco/survivors.txt --jobs 4 $(ECO_MUTANTS_RUN) | tee $(ECO_DIR)/mutants.txt

# the same results with no survivor examined, which must fail
eco-mutants-bad: eco-mutants
	status=0; $(ECO_MUTANTS) --survivors /dev/null --results $(ECO_DIR)/mutants/results.json \
		> $(ECO_DIR)/mutants_bad.txt || status=$$?; \
	cat $(ECO_DIR)/mutants_bad.txt; \
	test $$status -eq 1 && grep -q '^FAIL survivor not examined' $(ECO_DIR)/mutants_bad.txt

# where the change's wire lies: by class of net, by layer and the largest growths
eco-wire: $(ECO_PNR)/final.def $(call stamped,scripts/eco_wire.py)
	$(PYTHON) scripts/eco_wire.py --base $(PNR_DIR)/final.def --eco $< | tee $(ECO_PNR)/reports/eco_wire.txt
