Run 37: far_room made certain of a work limit of 7
==================================================

Bench and probe only, on the RTL of release 1.2, which this run does not
change. far_room ran in four states through the project's four-state
script at seeds 1, 2 and 3, and once in Verilator 5.046.

Cause
-----

far_room had caught a work limit of 7 at the far port only by chance
(Run 27). The specification's case for that limit, one far entry owed and
two far writes not yet decided with back-pressure in c-2 and c-1, cannot
be built from the transmit FIFO's room flags. Once the flags are short the
FIFO gains room for one entry about every two core cycles, so the second
write is offered while the flags show no room for three, during the first
write's data and pad entries. The hit bound counts those cycles out
although the port moves, and the hit is judged in time. Built in a copy of
the bench at 17 phases of the PHY clock, the case admitted 17 far hits at
far work 7 with the flags short in both cycles in the copy with a limit of
7, and none was late.

Fix
---

far_room now starts with 17 directed tries, one at each seventeenth of the
PHY period against the core clock, each from a drained block. With the PHY
held, two far writes leave six entries in the FIFO, and a far write, four
far reads and a far read hit follow in consecutive read slots, so that the
hit's slot is decided at far work 7 with the flags short in c-2 and c-1.
The write's data entry finds room in the cycle after its header only when
the read pointer is seen to move in two cycles running, so 5 of the 17
phases reach a late hit. The probe follows every slot decided at far work
7 with the flags short, counting as ``far_hit_bound`` does, and the run
fails unless at least 4 tries find a far hit that a limit of 7 lets in
late. ``make far-room-fault`` applies ``tests/cases/admission_limit_7.patch``
to a copy of the RTL and runs far_room at seeds 1, 2 and 3, and ``make
signoff`` now runs it among its own checks::

    4054.260 ns far work one over the limit: 5 of 17 tries with a far hit that a limit of 7 lets in late
    1148.364 ns far hit of entry 7 taken 26 cycles after its lookup, 19 of them back-pressure
    seed 1: limit of 7 5 far_hit_bound failures, RTL 5 of 17 tries reaching the case

.. list-table:: far_room before and after
   :header-rows: 1

   * - run
     - before
     - after
   * - limit of 7, seeds 1, 2, 3
     - pass, pass, pass (57, 60 and 63 hits admitted at far work 7, none
       late)
     - fail, 5 ``far_hit_bound`` failures each, at the same times
   * - RTL, seeds 1, 2, 3
     - pass
     - pass, 5 of 17 tries reach the case, worst far hit c6
   * - simulated time
     - 36.8 us
     - 39.7 us
   * - Verilator run time
     - about 1.5 s
     - 1.27 s

Both new checks were seen to fail on a bad input: with a 4-period hold,
far_room failed with "only 0 tries reached ... 4 needed", and with the
tries taken out, ``far-room-fault`` failed with "the limit of 7 passed at
seed 1".

What failed or was not checked
------------------------------

* Only 5 of the 17 phases reach a late hit. The phase is reckoned from the
  PHY model's 1.0 ns period with rising edges at 0.5 ns past each ns.
* The specification's own arrangement is not reachable through the flags,
  and the case through a link that comes up with an empty FIFO is not
  applied.
* The counted-out cycles of the far hit bound include cycles in which the
  port writes an entry of an earlier message, so ``far_hit_bound`` is more
  lenient than the specification's argument assumes. A probe variant in a
  copy of the bench, counting out only cycles in which the port was
  blocked, timed the RTL's far hits at c6 at most (seeds 1 and 2) and
  found 30 late hits in the limit-7 copy at seed 1, 17 of them in the
  tries, where ``far_hit_bound`` failed 5 times.
* ``far-room-fault`` needs the probe, so it is not in sign-off's fault
  list. No mutant draw was made, and Verilator ran far_room once.
