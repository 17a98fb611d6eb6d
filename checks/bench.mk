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

# The corner runs, with the probe that counts cases inside the block bound into
# the testbench: far hits with the room flags short, a swap cancelled with
# requests behind parked ones, and the read slots a swap costs. The sign-off
# bench may not reach inside the block, so these runs are the project's own.
# The probe and the runs live in checks/corner and are bound into the bench top.
CORNER = checks/corner
CORNER_RUNS = far_room cancel_waiter swap_cost
CORNER_EXTRA = $(CORNER)/corner_probe.sv $(CORNER)/corner_runs.sv $(CORNER)/corner_bind.sv
.PHONY: corner-runs
corner-runs:
	FOUR_STATE_RUNS="$(CORNER_RUNS)" FOUR_STATE_JOBS=3 FOUR_STATE_EXTRA="$(CORNER_EXTRA)" \
	  $(FOUR_STATE_RUN) $(BUILD)/corner_runs

# Fault case of the admission rule at the far port. A copy of the RTL with a work
# limit of 7 must fail far_room at three seeds, each on far_hit_bound and the late
# far hits alone, and the RTL must pass far_room at the same seeds. far_room needs
# the probe, which the sign-off bench may not bind, so this case is not among the
# faults of the sign-off configuration.
ROOM_FAULT = $(BUILD)/far_room_fault
ROOM_SEEDS = 1 2 3
room_fault_run = FOUR_STATE_RUNS=far_room FOUR_STATE_JOBS=1 FOUR_STATE_SEED=$(2) FOUR_STATE_EXTRA="$(CORNER_EXTRA)" \
  $(FOUR_STATE_RUN) $(ROOM_FAULT)/$(1)_$(2) $(3) > $(ROOM_FAULT)/$(1)_$(2).out 2>&1

.PHONY: far-room-fault
far-room-fault:
	rm -rf $(ROOM_FAULT)
	mkdir -p $(ROOM_FAULT)/rtl
	cp $(RTL) $(ROOM_FAULT)/rtl/
	patch -s -d $(ROOM_FAULT) -p1 < tests/cases/admission_limit_7.patch
	grep -q "WORK_LIMIT = 7;" $(ROOM_FAULT)/rtl/fmc_tracker.sv
	$(foreach seed,$(ROOM_SEEDS),$(call room_fault_run,limit7,$(seed),$(ROOM_FAULT)) &) wait
	$(foreach seed,$(ROOM_SEEDS),$(call room_fault_run,design,$(seed),.) &) wait
	@for seed in $(ROOM_SEEDS); do \
	  log=$(ROOM_FAULT)/limit7_$$seed/far_room.log; \
	  grep -q "^PASS  far_room" $(ROOM_FAULT)/design_$$seed.out || { echo "far-room-fault: far_room failed on the RTL at seed $$seed"; exit 1; }; \
	  test "$$(cat $(ROOM_FAULT)/limit7_$$seed/far_room.rc)" != 0 || { echo "far-room-fault: the limit of 7 passed at seed $$seed"; exit 1; }; \
	  grep -q "dut\.far_hit_bound" $$log || { echo "far-room-fault: far_hit_bound did not fail at seed $$seed"; exit 1; }; \
	  grep -q "tag hits over the bound of 7 by the strict count" $$log || { echo "far-room-fault: the strict count did not fail at seed $$seed"; exit 1; }; \
	  if grep "ERROR" $$log | grep -v "far tag hit of entry\|far hits reached the transmit FIFO after E7\|by the strict count"; then \
	    echo "far-room-fault: the limit of 7 failed more than the far-hit bound at seed $$seed"; exit 1; fi; \
	  echo "seed $$seed: limit of 7 $$(grep -c "dut\.far_hit_bound" $$log) far_hit_bound failures, $$(grep -c "strict count [0-9]*, over" $$log) over 7 by the strict count, RTL $$(grep -m1 -o "[0-9]* of [0-9]* tries" $(ROOM_FAULT)/design_$$seed/far_room.log) reaching the case"; \
	done
	@echo "far-room-fault: the work limit of 7 failed far_hit_bound at every seed and the RTL passed"

# The strict count of the tag-hit bound in every run that the probe build has,
# at three seeds. A far cycle is counted out only when no message entry is
# written into the transmit FIFO, so a hit over 7 here is late at its port.
STRICT_COUNT = $(BUILD)/strict_count
STRICT_RUNS = workload far miss swap swap_cancel ecc apb reset_core reset_apb reset_link round_trip far_burst $(CORNER_RUNS)
STRICT_SEEDS = 1 2 3

.PHONY: strict-count
strict-count:
	rm -rf $(STRICT_COUNT)
	mkdir -p $(STRICT_COUNT)
	@failed=0; \
	for seed in $(STRICT_SEEDS); do \
	  FOUR_STATE_RUNS="$(STRICT_RUNS)" FOUR_STATE_JOBS=3 FOUR_STATE_SEED=$$seed FOUR_STATE_EXTRA="$(CORNER_EXTRA)" \
	    $(FOUR_STATE_RUN) $(STRICT_COUNT)/seed$$seed > $(STRICT_COUNT)/seed$$seed.out 2>&1 || failed=1; \
	  grep "^FAIL" $(STRICT_COUNT)/seed$$seed.out; \
	done; \
	for seed in $(STRICT_SEEDS); do \
	  for run in $(STRICT_RUNS); do \
	    log=$(STRICT_COUNT)/seed$$seed/$$run.log; \
	    test "$$(grep -c "^FIGURE strict_\(near\|far\)_hit_count" $$log)" = 2 || { echo "strict-count: no strict count in $$log"; failed=1; }; \
	    printf '%s %-13s %s\n' $$seed $$run "$$(grep "^FIGURE strict_" $$log | cut -d' ' -f2-6 | paste -sd' ')"; \
	  done; \
	done; \
	test $$failed = 0 || { echo "strict-count: a run failed"; exit 1; }; \
	echo "strict-count: every hit within 7 by the strict count"

# Error answers to the remap table write, one and then two in a row to the
# same write, must each send that write again and let the swap commit. The
# swap_cancel run checks both.
.PHONY: table-write-resend
table-write-resend:
	FOUR_STATE_RUNS=swap_cancel FOUR_STATE_JOBS=1 \
	  $(FOUR_STATE_RUN) $(BUILD)/table_write_resend

# Link resets with one lane FIFO's read pointer taking the reset one core edge
# before its synchronizer and the other lanes, forced by checks/link_skew, which
# the sign-off bench may not bind. The design must pass at three seeds. A copy of
# the RTL with release 1.2.1's link FIFO resets must fail at each seed, with the
# decoder taking an entry from a partly reset lane FIFO and a mesh read answered
# with wrong data.
LINK_SKEW = $(BUILD)/link_reset_skew
LINK_SKEW_SEEDS = 1 2 3
LINK_SKEW_EXTRA = checks/link_skew/link_skew_runs.sv checks/link_skew/link_skew_bind.sv
link_skew_run = FOUR_STATE_RUNS=link_reset_skew FOUR_STATE_JOBS=1 FOUR_STATE_SEED=$(2) FOUR_STATE_EXTRA="$(LINK_SKEW_EXTRA)" \
  $(FOUR_STATE_RUN) $(LINK_SKEW)/$(1)_$(2) $(3) > $(LINK_SKEW)/$(1)_$(2).out 2>&1

.PHONY: link-reset-skew
link-reset-skew:
	rm -rf $(LINK_SKEW)
	mkdir -p $(LINK_SKEW)/rtl
	cp $(RTL) $(LINK_SKEW)/rtl/
	patch -s -d $(LINK_SKEW) -p1 < tests/cases/link_reset_async.patch
	grep -q "u_fifo_ready_sync" $(LINK_SKEW)/rtl/fmc_far_port.sv
	$(foreach seed,$(LINK_SKEW_SEEDS),$(call link_skew_run,design,$(seed),.) & $(call link_skew_run,async,$(seed),$(LINK_SKEW)) &) wait
	@for seed in $(LINK_SKEW_SEEDS); do \
	  log=$(LINK_SKEW)/async_$$seed/link_reset_skew.log; \
	  grep -q "^PASS  link_reset_skew" $(LINK_SKEW)/design_$$seed.out || { echo "link-reset-skew: the design failed at seed $$seed"; exit 1; }; \
	  grep -q "link resets with a lane's read pointer reset first" $$log || { echo "link-reset-skew: the fault case did not reach its end at seed $$seed"; exit 1; }; \
	  ! grep -q "^PASS" $(LINK_SKEW)/async_$$seed.out || { echo "link-reset-skew: the fault case passed at seed $$seed"; exit 1; }; \
	  grep -q "ERROR the decoder took an entry from a partly reset lane FIFO" $$log || { echo "link-reset-skew: no stale entry taken at seed $$seed"; exit 1; }; \
	  grep -q "ERROR mesh read id .*: read .*, expected" $$log || { echo "link-reset-skew: no mesh read with wrong data at seed $$seed"; exit 1; }; \
	  echo "seed $$seed: design $$(grep -o "[0-9]* showed a level over a stale entry, and the decoder took [0-9]*" $(LINK_SKEW)/design_$$seed/link_reset_skew.log); fault case $$(grep -o "[0-9]* showed a level over a stale entry, and the decoder took [0-9]*" $$log), $$(grep -c "ERROR mesh read id" $$log) mesh reads with wrong data"; \
	done
	@echo "link-reset-skew: the fault case answered mesh reads with wrong data at every seed and the design passed"
