Run 17: tag-hit bound on the frozen RTL
=======================================

The hit bound of the specification (Boaster-FMC specification, Hit bound)
was checked on every tag hit of every bench run, with the frozen RTL and
no change to its logic. The top module gained the assertions
``near_hit_bound`` and ``far_hit_bound``, which count the destination's
back-pressure out of the seven cycles, and ``far_write_second_beat``. The
near port gained ``tracker_write_beats_together``. They replace the
tracker's old ``far_hit_bound``, which covered first-pass far hits only.
The testbench now prints ``near_hit_latency_cycles`` in every run that has
near hits, less near back-pressure, and the swap run sends far read hits
to other sets while the engine writes its near segment out to the far
slot, so that swap write messages meet far hits on the transmit channel.

``tools/four_state.sh`` ran all twelve runs (seed 1, three at a time).
Nine failed::

    FAIL  far          exit 1, ERROR: ./rtl/boaster_fmc.sv:749: far tag hit later than seven cycles plus back-pressure
    FAIL  swap         exit 1, ERROR: ./rtl/boaster_fmc.sv:746: near tag hit later than seven cycles plus back-pressure
    FAIL  swap_cancel  exit 1, ERROR: ./rtl/boaster_fmc.sv:749: far tag hit later than seven cycles plus back-pressure
    ...
    four-state: 9 of 12 runs failed (logs in build/hb_all)

The Verilator build of the bench, as sign-off makes it, was run for
workload (pass, figure 5), swap (stops at ``near_hit_bound``) and far_burst
(stops at ``far_hit_bound``). The other nine runs were not run in Verilator.

Failing lines
-------------

Each case below was read from a cycle trace of the run, a local copy of the
RTL that prints the tracker's channels, both ports and the far port's
message state every cycle. Cycles are counted from the hit's E0.

The swap engine on the near port (swap, entry 5, near read)::

    ERROR: ./rtl/boaster_fmc.sv:746: near tag hit later than seven cycles plus back-pressure
           Time: 4719876  Scope: tb_boaster_fmc.dut.near_hit_bound

The hit was decided in cycle 3 and offered to the near port in cycle 4. The
swap engine had taken the first beat of a write-out write (near id 36) in
cycle 3, and the near port stayed locked to it until its second beat came
in cycle 6. The tracker's beat went in cycle 7 and was in the near output
register at E8. In the same run near hits behind two swap writes took 10
cycles, and the bench failed on its figure::

    FIGURE near_hit_latency_cycles 10
    11185.000 ns ERROR a near hit took 10 cycles, over the bound of 7

The swap engine on the transmit channel (swap, entry 7, far read)::

    ERROR: ./rtl/boaster_fmc.sv:749: far tag hit later than seven cycles plus back-pressure
           Time: 4825716  Scope: tb_boaster_fmc.dut.far_hit_bound

The swap engine's write-out header was taken in cycle 2, and its data beat
came in cycle 5, so the far port stayed in the message until its last
entry in cycle 6. The hit, offered from cycle 4, was taken in cycle 7 and
written into the transmit FIFO at E8. Entry 6 at 4905684 ps waited the
same way and reached it at E9.

The tracker's own far write (far_burst, entry 1, far write, no swap)::

    ERROR: ./rtl/boaster_fmc.sv:749: far tag hit later than seven cycles plus back-pressure
           Time: 1133076  Scope: tb_boaster_fmc.dut.far_hit_bound

Entry 0, a far write one read slot older, held the far channel from cycle 2
to cycle 5 (line buffer read, header, second read, data beat) and the far
port was in its last entry in cycle 6. Entry 1 was read out in cycle 6 and
taken in cycle 7, at E8. Every far failure of the runs without a swap is of
this kind.

The line buffer read port (swap_cancel, entries 5 and 6, near writes)::

    ERROR: ./rtl/fmc_near_port.sv:207: tracker write data beat not sent after its first beat
           Time: 1432956  Scope: tb_boaster_fmc.dut.u_near_port
    ERROR: ./rtl/boaster_fmc.sv:746: near tag hit later than seven cycles plus back-pressure
           Time: 1434132  Scope: tb_boaster_fmc.dut.near_hit_bound

The far channel read the line buffer for entry 4's far write in cycles 4
and 6 of entry 5, so each beat of entry 5 lost a cycle and its beats left
one cycle apart. Entry 6 then reached the near output register at E8. In
the other runs the swap-buffer channel takes the port the same way.

Results
-------

Counts of assertion failures are cycles, since a late hit fails in every
cycle until it arrives. The figure is the bench's, in cycles.

.. list-table::
   :header-rows: 1

   * - run
     - near hits, figure
     - near_hit_bound
     - far_hit_bound
     - write beats
     - causes read from the trace
   * - workload
     - 2200, 5
     - 0
     - 0
     - 0
     -
   * - far
     - 123, 6
     - 0
     - 99
     - 0
     - tracker far writes
   * - miss
     - 4, 5
     - 0
     - 9
     - 0
     - tracker far writes
   * - swap
     - 810, 10
     - 16
     - 14
     - 3 near
     - swap on the near port, swap messages, tracker far writes, line
       buffer port
   * - swap_cancel
     - 1138, 9
     - 18
     - 15
     - 4 near
     - swap on the near port, tracker far writes, line buffer port
   * - ecc
     - none measured
     - 0
     - 7
     - 0
     - tracker far writes
   * - apb
     - 723, 5
     - 0
     - 0
     - 0
     -
   * - reset_core
     - 92, 5
     - 0
     - 10
     - 0
     - tracker far writes
   * - reset_apb
     - 532, 9
     - 20
     - 10
     - 1 near
     - swap on the near port, tracker far writes, line buffer port
   * - reset_link
     - 191, 7
     - 0
     - 97
     - 8 near
     - tracker far writes, line buffer port
   * - round_trip
     - 1496, 5
     - 0
     - 0
     - 0
     -
   * - far_burst
     - none measured
     - 0
     - 5
     - 0
     - tracker far writes

The largest figure over the runs is 10, against the goal of at most 7. Far
hits waited for a swap message in swap (16 hits, 2 late) and far_burst
(16 hits, none late), and near hits for swap beats in swap, swap_cancel and
reset_apb (24, 52 and 40 hits).

These results are those of the frozen RTL, before the fix below.

Fix
---

The change of the specification (Boaster-FMC specification, Arbitration and
admission) was reviewed before it was built (findings H1 to H12 of the
design review) and is now in the RTL, merged with main's flush-number
change:

* The near channel reads the outbound port of the line buffer alone. The
  far and swap-buffer channels read the response port, ahead of the mesh
  egress's read data.
* The far channel offers a write at E4 and the far port writes its three
  entries in consecutive cycles, reading each beat in the cycle that takes
  it. The far channel's 256-bit data register is gone.
* The issue channels take the oldest waiting entry (an 8 x 8 age matrix).
  A write without its second beat at E4 waits for it and replays.
* The swap engine is granted the near port or the transmit channel only
  when no tracker request can be offered while its use lasts, and it
  offers a write with both beats in registers (a second 256-bit register
  in each sender). A refusal of three cycles leaves one read slot empty,
  one of 32 cycles leaves every slot empty until a grant.
* The ingress leaves a read slot empty unless the work owed at each port
  is at most six cycles. Far requests resent after a link flush are left
  out of that count, and ``far_hit_bound`` counts their cycles out with
  the flush.

``tools/four_state.sh`` (seed 1, four at a time) then passed all twelve
runs with no assertion failing, and so it did with seeds 2 and 3, every
run with near hits printing 5 cycles::

    four-state: all 12 runs passed

``make reset-check`` passed. Sign-off's design and bench checks, which
build the bench in Verilator, passed::

    PASS  design       14 of 14 items passed, 11 s
    PASS  bench        21 of 21 items passed, 87 s
    figures: bench_near_hit_requests_per_kcycle=500 bench_near_hit_write_requests_per_kcycle=500
    bench_near_hit_read_requests_per_kcycle=500 bench_near_hit_latency_cycles=5
    bench_far_hit_latency_ns=14.208 bench_near_hit_requests_per_kcycle_round_trip_60=114

Synthesis (``make synth``) gave 49,325 cells, 16,972 of them registers,
against 47,271 at run full03::

    Note: [FLOW-040] 49325 cells, 16972 of them registers, area 15052.8; the clock of 1000 ps is missed by 169 ps, by an estimate of the layout (wires, clock tree, buffers at the ports)

The estimate's latest paths are the APB and transmit reset paths that it
reported before (163 ps on main's last synthesis). No path through the new
logic is among the twelve it lists. The added cells are mostly the swap
engine's two data registers with their shift multiplexers.

.. list-table:: Before and after, seed 1
   :header-rows: 1

   * - run
     - near hits, figure before
     - near hits, figure after
     - assertion failures before (near, far, write beats)
     - after
   * - workload
     - 2200, 5
     - 2200, 5
     - 0, 0, 0
     - 0
   * - far
     - 123, 6
     - 123, 5
     - 0, 99, 0
     - 0
   * - miss
     - 4, 5
     - 4, 5
     - 0, 9, 0
     - 0
   * - swap
     - 810, 10
     - 820, 5
     - 16, 14, 3
     - 0
   * - swap_cancel
     - 1138, 9
     - 1143, 5
     - 18, 15, 4
     - 0
   * - ecc
     - none measured
     - none measured
     - 0, 7, 0
     - 0
   * - apb
     - 723, 5
     - 723, 5
     - 0, 0, 0
     - 0
   * - reset_core
     - 92, 5
     - 92, 5
     - 0, 10, 0
     - 0
   * - reset_apb
     - 532, 9
     - 590, 5
     - 20, 10, 1
     - 0
   * - reset_link
     - 191, 7
     - 185, 5
     - 0, 97, 8
     - 0
   * - round_trip
     - 1496, 5
     - 1496, 5
     - 0, 0, 0
     - 0
   * - far_burst
     - none measured
     - none measured
     - 0, 5, 0
     - 0

The workload run still prints 500, 500 and 500 requests per 1000 cycles
(mixed, writes, reads) and the round_trip run 114 at a 60-cycle round trip.
The number of near hits measured changes in some runs, because the new
timing moves requests into or out of the cases that the figure leaves out
(requests behind an older one to their line, requests to a set under
swap).

Two probes, run on a copy of the RTL and bench that is not committed, gave
the swap and far-write figures of the specification. A cycle counter in the
swap engine printed the time from hold to release:

.. list-table:: Swap duration, hold to release, in core cycles
   :header-rows: 1

   * - traffic beside the swap
     - frozen RTL
     - this RTL
   * - bench runs swap, reset_apb, far_burst
     - 522 to 656
     - 590 to 686
   * - near-hit writes at the full rate
     - 524
     - 1,090 (writes at 495 per 1000 cycles)
   * - near-hit reads at the full rate
     - 490
     - 724 (reads at 500 per 1000 cycles)
   * - far reads mixed with near writes
     - 626
     - 660

The frozen RTL's short swaps under full-rate traffic are those that made
hits late. 400 far writes back to back to 16 warm sets were taken at 181
per 1000 cycles (173 on the frozen RTL, which failed ``far_hit_bound`` 58
times in that probe), and far reads at 186 on both, a rate set by the eight
entries and the far round trip.

Mutants written by hand into a copy of the RTL: the near and far swap
grants without the result at E4 fail reset_apb (``tracker_first``) and swap
(the far port's check that no tracker request is offered during a swap
message). A swap near write offered before its second beat is read fails
six runs. An admission limit of 8 fails reset_link (``far_hit_bound``).
An admission limit of 7, the skid register left out of the near count, and
issue lowest entry first instead of oldest first pass all twelve runs, so
the bench does not reach the corners that need them. A cycle model of one
port (outside the project) with random back-pressure reaches one cycle
late at a limit of 7 and none at 6.

Not checked
-----------

* The cases of the last paragraph: no run holds back-pressure on two
  cycles before E0 with six units owed, or holds the near port long
  enough to queue requests in front of an older one.
* No run cancels a swap while the guard has shut the read slots (H1), or
  sends a mesh write whose second beat comes late (H2). Both are settled
  in the RTL by reading, not by a run.
* The guard's 32-cycle level was not reached in any run or probe; the
  three-cycle level shut 257 slots in the full-rate probe and 17 to 23 in
  swap, swap_cancel and reset_apb.
* The assertions keep 24 cycles of history, so a hit still waiting 21
  cycles after its E4 is not judged. The bench figure covers near hits
  without that limit but leaves out misses, requests behind an older one
  to their line and requests to a set under swap.
* Far hits have no bench figure in cycles; only the assertion judges them.
* The swap's own read and write beats are not bound.
* Sign-off's coverage and mutant checks, and the layout, were not run on
  this revision.
