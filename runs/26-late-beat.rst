Run 26: late second beats against the release 1.0 RTL
=====================================================

The specification's hit bound now times a write from the edge that takes
its first beat, and counts out of its bound each cycle after E1 in which
the mesh holds its second beat back (owed, with ``mesh_req_valid`` low),
as it does the destination's back-pressure. No other cycle is counted
out, and a replay's E0 no longer restarts such a write. The bench was
brought to that rule and run on the RTL of release 1.0, which was not
changed. That RTL fails.

Changes
-------

* ``near_hit_bound`` and ``far_hit_bound`` keep a count for each tracker
  entry and port, from the E0 of each lookup, instead of 24 cycles of
  history. A hit decided at E4 takes over its lookup's count, and a write
  that replays for its second beat keeps the count of its first lookup.
  Every hit is judged when its count passes 7, however long it waits, and
  ``hits_owed_at_end`` fails a run that ends with a hit still owed. The
  counts live in the assertions' action blocks, so synthesis and the
  equivalence reference now read the RTL with their option to leave
  assertions out. The synthesized netlist of the 1.0 RTL came out the
  same byte for byte, and so did the reference.
* ``near_hit_latency_cycles`` counts such writes from their first beat,
  less near back-pressure and the cycles in which the mesh held the second
  beat back, where it used to leave out every write whose beat came after
  E2.
* The far run ends with 600 near and far hits at the full rate and the
  swap run with a swap beside near-hit writes at the full rate, with 30%
  and 50% of the writes sending their second beat 1 to 20 cycles late.
  The workload run keeps its phase of one to six cycles.
* ``make hit-bound-fault`` runs three cases of tests/cases in four states
  (Boaster-FMC verification, Running).

Failing runs
------------

``signoff run signoff/boaster_fmc.toml --only design,bench`` on commit
e9c78f3, with the RTL of release 1.0::

    PASS  design       14 of 14 items passed, 32 s
    FAIL  bench        18 of 21 items passed, 98 s
      fail run/test=workload: %Error: boaster_fmc.sv:843: Assertion failed in tb_boaster_fmc.dut.near_hit_bound: near tag hit of entry 0 not in the near output register by E7 plus the cycles counted out
      fail run/test=far: %Error: boaster_fmc.sv:843: Assertion failed in tb_boaster_fmc.dut.near_hit_bound: near tag hit of entry 0 not in the near output register by E7 plus the cycles counted out
      fail run/test=swap: %Error: boaster_fmc.sv:843: Assertion failed in tb_boaster_fmc.dut.near_hit_bound: near tag hit of entry 1 not in the near output register by E7 plus the cycles counted out

Verilator stops at the first failed assertion. Each run fails in its
phase of late second beats, after every earlier phase has passed. The
four-state simulator runs on past the failures (``FOUR_STATE_JOBS=4
tools/four_state.sh``, seed 1), and the workload run printed::

    19707.996 ns write of line 00207807: first beat in cycle 15069, second beat in 15073 (2 cycles held back), 11 cycles to the near port less held and back-pressure cycles
    19707.996 ns write of line 00204408: first beat in cycle 15099, second beat in 15104 (3 cycles held back), 12 cycles to the near port less held and back-pressure cycles
    19707.996 ns write of line 00204808: first beat in cycle 15113, second beat in 15116 (1 cycles held back), 12 cycles to the near port less held and back-pressure cycles
    19707.996 ns 86 writes with a late second beat, every hit at most 12 cycles less held second beats
    19707.996 ns ERROR a near hit beside late second beats took 12 cycles less held second beats, over the bound of 7

There was no near back-pressure in that phase. The writes whose second
beat was taken on E3 to E7 had their bounds at E8 to E12 and reached the
near port at E13 to E17, four or five cycles late. Those taken on E1 and
E2 met the bound, as before.

.. list-table:: Release 1.0 RTL, bench of Run 23 and of this run
   :header-rows: 1

   * - run
     - Run 23 bench, Verilator
     - this bench, four states
     - failed assertions (near, far)
   * - workload
     - pass, 7 cycles
     - fail, 12 cycles
     - 75, 0
   * - far
     - pass, 5 cycles
     - fail, 12 cycles
     - 12, 66
   * - swap
     - pass, 5 cycles
     - fail, 12 cycles
     - 28, 4
   * - miss, swap_cancel, apb, reset_core, reset_apb, reset_link,
       round_trip
     - pass, 5 cycles
     - pass, 5 cycles
     - none
   * - ecc, far_burst
     - pass, no near hit measured
     - pass, no near hit measured
     - none

The figure is ``near_hit_latency_cycles``. No hit of the nine runs that
pass waits past its bound, so the 24 cycles of history hid no miss in
them.

Cause and fix
-------------

The 1.0 tracker does not issue a write from its E4 decision unless its
second beat was taken by E2. The write waits for the beat, replays through
the admission rule and reaches its port five or more cycles after the
replay's E0, which comes after the beat. With a beat taken on E3 that is
E13, where the bound is E8. The fix belongs to the tracker and the
admission rule: a write decided as a hit must be issued once its beat
arrives, and counted in the work owed at its port while it waits. The
three runs must then pass unchanged, with the workload's rates of 500
requests per 1000 cycles.

Checks of the assertions
------------------------

* ``make hit-bound-fault`` passed: a near read hit held three cycles
  between the tracker and the near port failed ``near_hit_bound`` (and
  the bench's figure read 8), a far read hit held three cycles before the
  far port failed ``far_hit_bound`` at E8, and ``near_req_ready`` held
  low to the end of a run failed ``hits_owed_at_end`` with two near hits
  owed. Held for two cycles, both hits passed, the near one with a figure
  of 7.
* The three hand-written mutants of Run 23 (admission limit 7, the skid
  register left out of the near work, lowest index first) each failed
  ``near_hit_bound`` in the workload run's back-pressure phase, at 6.8 us,
  6.8 us and 7.0 us.
* A probe on a copy of the RTL and bench, in four states, printed the
  assertion's count and the bench's figure for every near hit of the
  workload, far, swap, round_trip and miss runs. They agreed for 8,211 of the 8,326 hits that
  the figure measures. The other 115 are the late writes on which
  ``near_hit_bound`` failed, one each, and which the RTL then replayed:
  the figure read 11 or 12, and the assertion counted the replay from its
  own E0 after the failure.

Not checked
-----------

* No RTL that meets the rule was available, so the new phases have not
  been seen to pass, and the run time of the far and swap runs to their
  end was not measured in Verilator. In four states the far run reaches
  28.4 us of simulated time, against 20.0 us before.
* Coverage and mutants were not run on this bench: both need every run to
  pass. On a copy of it whose late beats come one cycle late, sign-off's
  coverage check passed with 99.88% of lines and 99.18% of branches. The
  one branch of the assertions left uncovered is a hit decided again for
  an entry that owes one, which only a replay for a late second beat
  reaches.
* A near hit fails one edge after its bound expires, because its arrival
  is read at the port. A hit is what the tracker decides at E4, so a
  wrong decision for a miss, a same-line wait or a swap is timed from the
  replay.
* ``far_hit_latency_ns`` and the pin figures are unchanged, and the far
  side of a late write is judged by ``far_hit_bound`` alone.
