Run 23: bench phases for the hit-bound RTL
==========================================

The sign-off mutant draw on the hit-bound RTL (Run 17) caught 28 of 30
mutants over all modules and 18 of 20 in control logic. Two of the four
survivors change behaviour at the ports, and three hand-written mutants
of the new admission and issue logic passed all twelve runs. The RTL was
not changed. The bench gained the phases below, each added to an
existing run, and two phases that this RTL fails, kept behind plusargs.

New phases
----------

.. list-table::
   :header-rows: 1

   * - run
     - phase
     - catches
   * - workload
     - 2400 mixed near hits at the full rate, answers out of order,
       ``near_req_ready`` low for runs of 1 to 40 cycles; every hit within
       7 cycles less near back-pressure
     - admission limit of 7 (a hit of 8 cycles), skid register left out
       of the near count (8 cycles), lowest index first instead of oldest
       first (16 cycles)
   * - workload
     - 600 near hits at the full rate, 30% of the writes with their second
       beat one cycle late
     - none of the mutants; the case of the interface that no run sent
   * - swap
     - a swap beside near-hit reads and one beside near-hit writes, both
       at the full rate and named from the same stream; each must commit
       within 10,000 cycles of its copy-in while the traffic runs and keep
       every hit within 7 cycles
     - ``~locked`` inverted in the near port's swap refusal (draw 91): the
       swap beside reads was not committed in 10,000 cycles
   * - swap_cancel
     - a near error answer to a copy-in read while near-hit writes run at
       the full rate; 500 writes must then be taken in 1000 cycles
     - none of the mutants
   * - apb
     - ``CTRL`` written 0 and 1 and read back after accesses to other
       registers, at nine APB periods from 3 to 25 ns
     - swap enable's request register inverted while it holds (draw 5):
       ``CTRL`` read back 1 after 0 was written

The near memory model gained runs of ``near_req_ready`` low, and the mesh
agent can pause a write between its beats. The reference model leaves a
write whose second beat was taken after E3 out of the latency figure (after
E2 since the change below),
because the specification has it replay (Boaster-FMC specification,
Arbitration and admission).

Each mutant was written by hand into a copy of the RTL under the build
folder and run with ``tools/four_state.sh``. The bench's own check failed
in each case, besides any RTL assertion::

    17718.204 ns ERROR a near hit under back-pressure took 8 cycles less back-pressure, over the bound of 7
    17698.212 ns ERROR a near hit under back-pressure took 8 cycles less back-pressure, over the bound of 7
    17887.548 ns ERROR a near hit under back-pressure took 16 cycles less back-pressure, over the bound of 7
    24310.860 ns ERROR swap beside full-rate reads: swap of set 0075d8 not committed within 10000 cycles of full-rate traffic
    5119.500 ns ERROR APB register 004 reads 00000001, expected 00000000

On the unchanged RTL the new phases printed, in four states::

    swap beside full-rate reads: swap named after 28 accesses, committed 673 cycles after copy-in began, 262 requests taken beside it (74 slots lost), hits at most 5 cycles
    swap beside full-rate writes: swap named after 28 accesses, committed 862 cycles after copy-in began, 310 requests taken beside it (121 slots lost), hits at most 5 cycles
    500 writes taken in the last 1000 cycles after a cancel under full-rate writes

The sign-off bench, in Verilator, lost 71 and 123 slots in the same two
swaps. The specification derives a cost of at most 65 slots for a swap beside
full-rate traffic. The bench prints the slots lost from copy-in to the
table write and does not judge them, because the swap set's own requests
also hold tracker entries in that time, and the share of each was not
settled.

The cancel under full-rate writes does not reach the case of H1. A probe
on a copy of the RTL printed both guard counts at 0 in the cycle of the
cancel, and the largest counts in the swap and swap_cancel runs were 8
and 7, never the 32-cycle level.

Failing case: a swap never admitted
-----------------------------------

Writes to one line of a far segment, sent back to back while one of them
names the candidate, hang the block (``+swap_same_line`` with
``+test=swap``)::

    29504.076 ns ERROR no mesh response for 12000 cycles with 5 requests outstanding
    59447.388 ns ERROR swap named among writes to one line: register 020 reads 00000005 after 8000 cycles

A probe on a copy of the RTL printed the swap engine and tracker every
1500 cycles from then on, unchanged::

    swap state HOLD, recorded 00001100, parked 00000100, busy 01111100
    entries 2 PARKED, 3 to 6 WAIT_LINE

Entry 2, the oldest write to the line still waiting, replayed after the
hold and was parked until copy-in ends. Entries 3 to 6 wait for entry 2,
because requests to one line are carried out in order. Entry 3 was busy
at the hold, so it is recorded, and admission waits until every recorded
entry is parked or free. Entry 3 is neither and never will be, so copy-in
never starts and entry 2 is never released. This breaks the rule that a
swap is admitted only when it cannot deadlock. Read from the RTL, two
requests waiting behind a third to the same line at the hold are enough.
One is not, because it is parked itself once the third is freed. The
case is left for the design, and the phase stays out of the twelve runs
until it is fixed.

Failing case: a late second beat
--------------------------------

With pauses of one to six cycles between a write's beats (``+late_second``
with ``+test=workload``) the workload run fails in two ways.

* ``near_hit_bound`` fires for writes whose second beat is taken on E4
  or later, which the specification replays after the beat and binds
  from the replay's E0. The assertion takes the first decision for a hit
  and judges it from the first E0. With pauses of four to six cycles
  alone (second beat on E5 to E7, a copy of the bench) it failed in 666
  cycles, while the bench's figure stayed at 7 and every write completed
  with its data.
* A write whose second beat is taken on E3 is also replayed, and reaches
  the near port 13 cycles after its first beat and 10 after its second,
  with no back-pressure. All 13 such writes of the run did so::

    write of line 00204808: first beat in cycle 15113, second beat in 15116, 13 cycles to the near port

  The specification does not issue a write from its E4 decision when its
  second beat has not been taken by E4, and this one was taken on E3.
  Either the tracker issues it, or the rule must name E2.

The twelve runs pause a write by one cycle only (second beat on E2),
which passes with every hit within 5 cycles.

Results
-------

``tools/four_state.sh`` (seed 1, four at a time) passed all twelve runs
of the final bench. ``signoff run signoff/boaster_fmc.toml --only
design,bench,coverage,mutants`` on the same bench::

    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        21 of 21 items passed, 208 s
    PASS  coverage     3 of 3 items passed, 218 s
    PASS  mutants      2 of 2 items passed, 461 s
    survivor 1 (all): rtl/fmc_clock_gate.sv:8: ... test_enable stuck at 1 at pin SE of u_far_port.u_tx_lane0.u_fwd_gate.u_icg
    survivor 96 (control): rtl/fmc_tracker.sv:483: 'issue_buffer == '0' stuck at 1 ... in the logic of u_tracker.buffer_direct
    figures: ... bench_near_hit_latency_cycles=7 ... bench_far_hit_read_pin_ns=9.864 ...

.. list-table:: Mutant draw on the hit-bound RTL
   :header-rows: 1

   * - figure
     - runs of Run 18
     - this run
   * - mutants caught, all modules
     - 28 of 30
     - 29 of 30
   * - mutants caught, control logic
     - 18 of 20
     - 19 of 20
   * - survivors
     - 1, 5, 91, 96
     - 1, 96
   * - hand-written hit-bound mutants caught
     - 0 of 3
     - 3 of 3
   * - ``near_hit_latency_cycles``
     - 5
     - 7 (workload, back-pressure phase)

The workload figure is now 7 because back-pressure in the two cycles
before E0 is not counted out of a hit's time, which the bound allows. The
other runs print 5. In the sign-off bench the twelve runs took 7.7 s of
processor time together, the longest 1.24 s (round_trip), against 40 s
a run.

The survivors left are the forwarded clock gate's test enable, which is
tied high in functional mode, and the buffer direct issue while entries
are pending, which changes only the order of responses. Neither can be
seen at the ports, and the verification plan keeps a sentence on each.

After this run
--------------

Both failing cases were settled on main before the layout of Run 22, and
both phases now run in the twelve runs.

* The swap that was never admitted (C6 in the design review): an entry
  that waits behind an older request to its line now counts as waiting,
  like a parked one, and no longer blocks admission. The swap run's writes
  to one line then passed, and the plusarg was removed. A review of the
  rule found no case that breaks it and asked for three statements in the
  specification (A1 to A3), which were added. The rule has not been
  model-checked.
* The late second beat: the specification now names E2, as the tracker
  decides, and times a write whose second beat comes later from its
  replay, with the reason in Hit bound. ``near_hit_bound`` and
  ``far_hit_bound`` no longer take such a write's first decision as a hit,
  and the reference model leaves out writes whose second beat came after
  E2. The workload run pauses second beats by one to six cycles, and
  passed in four states with 86 late writes and every other hit within 5
  cycles. Whether such writes should be issued once the beat arrives,
  which would bring those with a beat at E3 to E5 within E7, is left open.
