# Fault cases of the tag-hit bound, in four states. A near read hit held three
# cycles between the tracker and the near port must fail near_hit_bound, a far
# read hit held three cycles before the transmit FIFO far_hit_bound, and near
# back-pressure held to the end of a run the end-of-run check. The same runs
# without a case, or with a hold of two cycles, must have no failed assertion.
HIT_FAULT = $(BUILD)/hit_bound_fault
hit_fault_run = FOUR_STATE_RUNS=$(2) FOUR_STATE_JOBS=1 FOUR_STATE_EXTRA="$(3)" \
  $(FOUR_STATE_RUN) $(HIT_FAULT)/$(1) > $(HIT_FAULT)/$(1).out 2>&1

.PHONY: hit-bound-fault
hit-bound-fault:
	rm -rf $(HIT_FAULT)
	mkdir -p $(HIT_FAULT)
	$(call hit_fault_run,normal,round_trip,) & \
	$(call hit_fault_run,near_hold2,round_trip,tests/cases/hit_bound_hold.sv +hold_cycles=2) & \
	$(call hit_fault_run,near_hold3,round_trip,tests/cases/hit_bound_hold.sv) & \
	wait
	$(call hit_fault_run,owed,round_trip,tests/cases/hit_owed_at_end.sv) & \
	$(call hit_fault_run,far_hold2,far,tests/cases/hit_bound_hold_far.sv +hold_cycles=2) & \
	$(call hit_fault_run,far_hold3,far,tests/cases/hit_bound_hold_far.sv) & \
	wait
	grep -q "^PASS" $(HIT_FAULT)/normal.out
	grep -q "^PASS" $(HIT_FAULT)/near_hold2.out
	test "$$(cat $(HIT_FAULT)/far_hold2/far.rc)" = 0
	grep -q "case: run ended" $(HIT_FAULT)/far_hold2/far.log
	grep -q "dut\.near_hit_bound" $(HIT_FAULT)/near_hold3/round_trip.log
	grep -q "dut\.far_hit_bound" $(HIT_FAULT)/far_hold3/far.log
	grep -q "dut\.hits_owed_at_end" $(HIT_FAULT)/owed/round_trip.log
	@for run in near_hold3/round_trip far_hold3/far owed/round_trip; do \
	  test "$$(cat $(HIT_FAULT)/$$run.rc)" != 0 || { echo "hit-bound-fault: $$run passed"; exit 1; }; \
	  grep -m1 "case:" $(HIT_FAULT)/$$run.log; \
	  grep -m1 "dut\.\(near_hit_bound\|far_hit_bound\|hits_owed_at_end\)" $(HIT_FAULT)/$$run.log; \
	done
	@echo "hit-bound-fault: the three bad inputs failed on their assertions and the runs without a late hit passed"

# An error answer to the remap table write must send that write again and
# let the swap commit. The RTL of release 1.2 cancels the swap instead, so
# this run fails until that is mended; signoff/pending lists it.
.PHONY: table-write-resend
table-write-resend:
	FOUR_STATE_RUNS=swap_cancel FOUR_STATE_JOBS=1 FOUR_STATE_EXTRA="+table_write_resend" \
	  $(FOUR_STATE_RUN) $(BUILD)/table_write_resend
