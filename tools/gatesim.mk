# gate-level simulations of the routed netlist
GATESIM_DIR := build/gatesim
GATESIM_NETLIST = $(PNR_DIR)/final.v

# scan shift in four states with the kit's cell models, or in Verilator with stand-ins for its flops
SCAN_SIM = $(PYTHON) scripts/scan_shift_sim.py --top $(TOP) --netlist $(GATESIM_NETLIST) \
	--report $(PNR_DIR)/reports/scan_chains.txt --threads $(THREADS)
SCAN_SIM_RUN = -- $(SIMULATOR) sim -nospecify --timescale 1ns/1ps --top scan_shift_tb
SCAN_SIM_DAMAGED_CHAIN := 7

# four-state reset run from X, with the kit's cell models and no timing
XSIM_TESTBENCH ?= tests/gatesim/reset_x_tb.sv
XSIM = $(PYTHON) scripts/reset_x_sim.py --top $(TOP) --netlist $(GATESIM_NETLIST) --testbench $(XSIM_TESTBENCH)
XSIM_RUN = -- $(SIMULATOR) sim -nospecify --timescale 1ns/1ps --top reset_x_tb
XSIM_DAMAGED_REGISTER := u_frame.u_buffer.head_valid

# one bench run of a mutant of the patched copy, each mutant building in a folder of its own
ECO_MUTANTS_RUN = -- $(SIMULATOR) sim --timescale 1ns/1ps --top eboli_seam_tb --threads 1 --build-threads 1 \
	--cache '{work}/cache' -f '{files}' '{plusargs}'

.PHONY: scan-sim scan-sim-bad scan-sim-verilator xsim xsim-bad

# The netlist is no prerequisite, so that a stale layout is reported and never rebuilt here.
scan-sim:
	test -s $(GATESIM_NETLIST)
	mkdir -p $(GATESIM_DIR)/scan
	$(SCAN_SIM) --out $(GATESIM_DIR)/scan $(SCAN_SIM_RUN) | tee $(GATESIM_DIR)/scan/result.txt

scan-sim-bad:
	test -s $(GATESIM_NETLIST)
	mkdir -p $(GATESIM_DIR)/scan-bad
	status=0; $(SCAN_SIM) --out $(GATESIM_DIR)/scan-bad --damage $(SCAN_SIM_DAMAGED_CHAIN) $(SCAN_SIM_RUN) \
		> $(GATESIM_DIR)/scan-bad/result.txt || status=$$?; \
	cat $(GATESIM_DIR)/scan-bad/result.txt; \
	test $$status -eq 1 && grep -q '^damaged copy, trace failed' $(GATESIM_DIR)/scan-bad/result.txt \
		&& grep -Eq '^ +$(SCAN_SIM_DAMAGED_CHAIN) .* FAIL ' $(GATESIM_DIR)/scan-bad/result.txt \
		&& test $$(grep -Ec '^ +[0-9]+ .* FAIL ' $(GATESIM_DIR)/scan-bad/result.txt) -eq 1

scan-sim-verilator:
	test -s $(GATESIM_NETLIST)
	mkdir -p $(GATESIM_DIR)/scan-verilator
	$(SCAN_SIM) --out $(GATESIM_DIR)/scan-verilator | tee $(GATESIM_DIR)/scan-verilator/result.txt

xsim:
	test -s $(GATESIM_NETLIST)
	mkdir -p $(GATESIM_DIR)/xsim
	$(XSIM) --out $(GATESIM_DIR)/xsim $(XSIM_RUN) | tee $(GATESIM_DIR)/xsim/result.txt

xsim-bad:
	test -s $(GATESIM_NETLIST)
	mkdir -p $(GATESIM_DIR)/xsim-bad
	status=0; $(XSIM) --out $(GATESIM_DIR)/xsim-bad --damage $(XSIM_DAMAGED_REGISTER) $(XSIM_RUN) \
		> $(GATESIM_DIR)/xsim-bad/result.txt || status=$$?; \
	cat $(GATESIM_DIR)/xsim-bad/result.txt; \
	test $$status -eq 1 && grep -Eq '^out_valid +control +[0-9]+ +[1-9]' $(GATESIM_DIR)/xsim-bad/result.txt
