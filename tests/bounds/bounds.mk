# Proofs that the array reads which synthesis flags stay inside their arrays, with
# the covers that show each proof can reach its reads. Each -bad run takes a mutated
# copy of a unit or drops an assumption, and every check must fail there.
BOUNDS_DIR := build/bounds
BOUNDS_SRC := tests/bounds
BOUNDS_UNITS := frame_buffer frame_ctrl disp_select warp_blend seam_dp
BOUNDS_REACH := frame_buffer disp_select warp_blend seam_dp

# failing checks that each -bad run must show, counted by source line
BOUNDS_BAD_frame_buffer := 1
BOUNDS_BAD_frame_ctrl := 4
BOUNDS_BAD_disp_select := 1
BOUNDS_BAD_warp_blend := 9
BOUNDS_BAD_seam_dp := 1

# sby exits 0 only when the task passes, so a failure, a time-out or an error stops make
bounds_sby = (cd $(BOUNDS_SRC) && sby -f $(1).sby -d ../../$(BOUNDS_DIR)/$(1)-$(2) $(2) \
	> ../../$(BOUNDS_DIR)/$(1)-$(2).log 2>&1)

.PHONY: bounds bounds-bad bounds-power-up

bounds:
	mkdir -p $(BOUNDS_DIR)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j4 $(BOUNDS_UNITS:%=bounds-proof-%) $(BOUNDS_REACH:%=bounds-reach-%) bounds-power-up
	grep -h 'DONE' $(BOUNDS_DIR)/*-proof.log $(BOUNDS_DIR)/*-reach.log $(BOUNDS_DIR)/power_up.log

bounds-proof-%:
	rm -rf $(BOUNDS_DIR)/$*-proof
	$(call bounds_sby,$*,proof) || { tail -20 $(BOUNDS_DIR)/$*-proof.log; exit 1; }

bounds-reach-%:
	rm -rf $(BOUNDS_DIR)/$*-reach
	$(call bounds_sby,$*,reach) || { tail -20 $(BOUNDS_DIR)/$*-reach.log; exit 1; }

# The shortest power-up reset leaves old words in the disparity pipeline, and they reach
# the tap positions of warp_blend on slots without a valid pixel.
bounds-power-up:
	rm -rf $(BOUNDS_DIR)/power_up
	(cd $(BOUNDS_SRC) && sby -f power_up.sby -d ../../$(BOUNDS_DIR)/power_up > ../../$(BOUNDS_DIR)/power_up.log 2>&1) \
		|| { tail -20 $(BOUNDS_DIR)/power_up.log; exit 1; }

# mutated copies: the queue pointer wraps one entry late; the band after a wrap, the slot
# phase, cycle B and the first grant after reset are wrong; refinement runs at D - 1
BOUNDS_COPIES := $(BOUNDS_DIR)/copies

$(BOUNDS_COPIES)/frame_buffer.sv: rtl/frame_buffer.sv
	@mkdir -p $(dir $@)
	sed "s/(read_ptr == 2'(QUEUE - 1))/(read_ptr == 2'(QUEUE))/" $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 1

$(BOUNDS_COPIES)/frame_ctrl.sv: rtl/frame_ctrl.sv
	@mkdir -p $(dir $@)
	sed -e "s/? 4'd0 : beat_tag.band + 4'd1/? 4'(BANDS) : beat_tag.band + 4'd1/" -e "s/phase <= ~phase;/phase <= 1'b1;/" \
		-e "s/slot_b <= slot_a;/slot_b <= slot_start;/" -e "s/accept_grant <= 1'b0;/accept_grant <= 1'b1;/" $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 4

$(BOUNDS_COPIES)/disp_select.sv: rtl/disp_select.sv
	@mkdir -p $(dir $@)
	sed "s/(dmin_2 != DW'(D - 1)) && //" $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 1

bounds-bad:
	mkdir -p $(BOUNDS_DIR)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j4 $(BOUNDS_UNITS:%=bounds-bad-%)

bounds-bad-frame_buffer: $(BOUNDS_COPIES)/frame_buffer.sv
bounds-bad-frame_ctrl: $(BOUNDS_COPIES)/frame_ctrl.sv
bounds-bad-disp_select: $(BOUNDS_COPIES)/disp_select.sv

# warp_blend and seam_dp run without the disparity and band assumptions instead
bounds-bad-%:
	rm -rf $(BOUNDS_DIR)/$*-bad
	status=0; $(call bounds_sby,$*,bad) || status=$$?; \
	grep 'Assert failed in' $(BOUNDS_DIR)/$*-bad.log | sed 's/.*: \([^ ]*\) (_witness_.*/\1/' | sort -u > $(BOUNDS_DIR)/$*-bad.failed; \
	cat $(BOUNDS_DIR)/$*-bad.failed; \
	test $$status -eq 2 && grep -q 'DONE (FAIL, rc=2)' $(BOUNDS_DIR)/$*-bad.log \
		&& test $$(wc -l < $(BOUNDS_DIR)/$*-bad.failed) -eq $(BOUNDS_BAD_$*)
