# The corner runs, with the probe that counts cases inside the block bound into
# the testbench: far hits with the room flags short, a swap cancelled with
# requests behind parked ones, and the read slots a swap costs. The sign-off
# bench may not reach inside the block, so these runs are the project's own.
# The probe and the runs are bound into the bench top from this folder.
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
