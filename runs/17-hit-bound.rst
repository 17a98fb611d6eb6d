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

No RTL logic was changed. The arbitration change that the first two causes
call for is written into the specification (Boaster-FMC specification,
Proposed arbitration change) and waits for design review. The tracker's
far writes and the line buffer read port are faults of the tracker that
the same review has to take up, since the bound admits neither.

Not checked
-----------

* The assertions keep 24 cycles of history, so a hit still waiting 21
  cycles after its E4 is not judged. The bench figure covers near hits
  without that limit but leaves out misses, requests behind an older one
  to their line and requests to a set under swap.
* Far hits have no bench figure in cycles; only the assertion judges them.
* The swap's own read and write beats are not bound, and no run was made
  with a seed other than 1.
* Sign-off's bench, coverage and mutant checks were not run on this
  revision.
