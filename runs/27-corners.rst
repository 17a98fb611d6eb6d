Run 27: admission corners, C6 in the models and the swap's slot cost
====================================================================

RTL, bench and protocol models only, on the RTL of release 1.0, which
this run does not change. The bench gained a probe that counts cases
inside the block (``tb/tb_corner_probe.sv``), a hold of every PHY clock
for whole periods, and three runs: far_room, cancel_waiter and swap_cost.
The protocol models gained the admission rule for requests behind a
parked one (C6). The bench ran in Verilator 5.046 from ``tb/bench.f`` and
in the four-state simulator through ``tools/four_state.sh`` (seed 1).

Far room flags
--------------

No run had driven the transmit FIFO's room flags short, so the far corner
of the admission rule was never reached. far_room holds all five clocks
of the PHY model for one to eight periods at a time, which stops the
transmit side and the far memory while the core side goes on filling the
FIFO. Each clock skips the same number of edges, so the lanes keep their
phase and ``tb_lane_edges`` still holds. Far reads and writes run at the
rate the block admits, first with a fifth of near hits and holds up to
eight periods, then 70% far writes with holds up to three periods::

    far hits with the PHY clocks held: 5403 far hits, 1011 with the room flags short in c-2 or c-1, 485 in both, 202 of those with far work 5 or 6 at c-2
        far work at c-2 of the hits with both cycles short (work:hits): 0:4 1:3 2:0 3:184 4:92 5:60 6:142 7:0 8:0 9:0
        4697 cycles with the flags short, 4540 of them with a tracker far request offered
        5403 far hits timed, 1 taken more than 24 cycles after their lookup, 0 late; at most c6 less back-pressure

``near_hit_bound`` and ``far_hit_bound`` did not fire, the scoreboard and
the memory check (2855 lines) passed, and the probe, which times every
far hit without the assertions' limit of history, found none later than
E7 plus far back-pressure. The run passed in four states as well.

Two hand-written mutants were run on copies of the RTL.

.. list-table:: Mutants of the far work count
   :header-rows: 1

   * - mutant
     - far_room
     - the other thirteen runs
   * - the far channel's request left out of ``far_work``
     - fails: ``far_hit_bound`` at 19,650 ns, and with the error limit
       raised the probe's far hit at c7 less back-pressure (10 cycles
       after its lookup, 3 of them back-pressure)
     - all pass
   * - ``WORK_LIMIT`` 7 instead of 6
     - passes; 57 far hits admitted at far work 7 with the flags short in
       both cycles before E0, none late
     - not run again; in Run 23 the workload run failed it at the near
       port

The second mutant shows a limit of this run. The specification's case for
a limit of 7 needs back-pressure in ``c-2`` and ``c-1`` that ends with the
port free. The room flags follow the FIFO level, so the level that holds
a hit before E0 also holds the work after it, and those cycles are counted
out. Pressure that ends with an empty FIFO, as when the link comes up, is
not applied with far hits at the limit.

Cancel with a request behind a parked one
-----------------------------------------

cancel_waiter heats a set until copy-in begins, holds the far answers,
and sends a read of ``A`` and one of ``B``, which park, then a write and
a read of the line of ``A`` and a write of the line of ``B``, which wait
behind them. A link reset cancels the swap, and on a second set a far
error answer does::

    2225.580 ns swap cancelled with entries POWWWOOP (W waits behind P)
    4396.476 ns swap cancelled with entries OAPWWLWP (W waits behind P)
    5705.000 ns 2 swaps cancelled, 2 of them with a request behind a parked one

Every request was answered with its data, both vectors stayed identity
and the memories compared. With the waiting requests moved to lines of
their own (a copy of the bench) the run failed with ``no request waited
behind a parked one when the swap was cancelled``, twice.

C6 in the protocol models
-------------------------

Both models parked only requests that the hold had not recorded, and
admission waited for every recorded entry to be freed. That is not the
rule of the specification, which the RTL follows: a request that reaches
E4 between hold and admission is parked, and admission waits only for
recorded entries that are neither parked nor waiting behind an older
request to their line. Both models now have that rule, and cover
properties that count states with a request behind a parked one, at the
hold and at a cancel. ``make model`` passed::

    messages_base: PASS, 3772502 states, 14030358 rules fired in 143s (wall 143 s)
    messages_flush: PASS, 6072946 states, 23919170 rules fired in 67s (wall 67 s)
    messages_reschedule: PASS, 6144361 states, 20680857 rules fired in 103s (wall 103 s)
    messages_traffic: PASS, 15315812 states, 59247183 rules fired in 167s (wall 167 s)
    pipeline_base: PASS, 4318234 states, 12234229 rules fired in 115s (wall 115 s)
    pipeline_traffic: PASS, 10265818 states, 30179785 rules fired in 86s (wall 86 s)

.. list-table:: States before and after the C6 rule
   :header-rows: 1

   * - run
     - before
     - after
     - hold with a recorded request behind a parked one
     - cancel with a request behind a parked one
   * - ``messages_base``
     - 1,653,164
     - 3,772,502
     - 160
     - 23,808
   * - ``messages_flush``
     - 2,657,302
     - 6,072,946
     - 416
     - 43,680
   * - ``messages_reschedule``
     - 2,671,993
     - 6,144,361
     - 704
     - 22,848
   * - ``messages_traffic``
     - 6,938,998
     - 15,315,812
     - 960
     - 116,976
   * - ``pipeline_base``
     - 2,977,274
     - 4,318,234
     - not reachable
     - 4,800
   * - ``pipeline_traffic``
     - 6,917,050
     - 10,265,818
     - not reachable
     - 15,360

No model found a violation. ``fault_waiter_admission`` (admission waits
for a recorded request behind an older one) deadlocks the message model
in 8,583 states: two reads of A1, the younger waiting behind the older, a
candidate named, the older parked. ``fault_parked_hold`` now plants an
admission that waits for a parked recorded request and deadlocks too.
``make model-fault`` passed with every planted fault reported. In the
pipeline model the request that names the candidate takes one of the two
entries, so no recorded request can wait behind a parked one at the hold,
and the same planted fault was not found there (4,134,482 states, no
error). It was dropped, and the admission case rests on the message
model.

Swap slot cost
--------------

The bench printed 71 to 123 read slots lost by a swap beside full-rate
near hits, against the specification's 65. The probe now sorts every read
slot from copy-in to the table write by what took or shut it, and
``+slot_trace`` prints one line a cycle. The swap run's stream sends every
request to the swapped set from its fourth until copy-in begins, though
its comment said every fourth, so swap_cost uses a stream that does send
every fourth.

.. list-table:: Read slots from copy-in to the table write
   :header-rows: 1

   * - slots
     - swap run, reads
     - swap run, writes
     - swap_cost, reads
     - swap_cost, writes
   * - taken by the stream
     - 255
     - 307
     - 280
     - 390
   * - taken by requests to the swapped set
     - 8
     - 9
     - 3
     - 1
   * - shut by the guard
     - 33
     - 45
     - 33
     - 63
   * - shut by the guard a second time in one wait
     - 0
     - 45
     - 0
     - 63
   * - no free entry, the swapped set's requests held
     - 27
     - 23
     - 3
     - 0
   * - no free entry, other
     - 5
     - 0
     - 24
     - 0
   * - printed as lost
     - 72
     - 121
     - 62
     - 126

One wait of the writes half of swap_cost as ``+slot_trace`` prints it:
the bench cycle, what took the read slot, ``slot_go`` (for the slot two
cycles on), near and far work, the near and far guard counts, the swap
engine's near and far requests (``+`` granted, ``x`` refused) and the
tracker entries::

    TRACE   3436  mesh      go 1 W 6/6 guard  0/ 0 near --  far wrx entries OOL...A.
    TRACE   3437  -         go 0 W 1/0 guard  0/ 1 near wr  far wr+ entries OOLL....
    TRACE   3438  mesh      go 1 W 6/6 guard  0/ 0 near wrx far wr  entries OOOL....
    TRACE   3439  -         go 0 W 1/0 guard  1/ 0 near wr  far --  entries OOOLL...
    TRACE   3440  mesh      go 1 W 6/6 guard  1/ 0 near wrx far --  entries OOOOL...
    TRACE   3441  -         go 0 W 1/0 guard  2/ 0 near wr  far --  entries OOOOLL..
    TRACE   3442  mesh      go 0 W 6/6 guard  2/ 0 near wrx far --  entries AOOOOL..
    TRACE   3443  -         go 0 W 1/0 guard  3/ 0 near wr  far --  entries .OOOOLL.
    TRACE   3444  empty     go 0 W 4/3 guard  3/ 0 near wrx far wrx entries .AOOOOL.
    TRACE   3445  -         go 0 W 1/0 guard  4/ 1 near wr  far wr+ entries ..OOOOL.
    TRACE   3446  empty     go 1 W 2/0 guard  4/ 0 near wrx far wr  entries ..AOOOO.
    TRACE   3447  -         go 0 W 1/0 guard  5/ 0 near wr  far --  entries ...OOOO.
    TRACE   3448  mesh      go 1 W 2/3 guard  5/ 0 near wr+ far --  entries ...AOOO.
    TRACE   3449  -         go 0 W 0/0 guard  0/ 0 near wr+ far --  entries L...OOO.

Three causes add up to the figures.

* A fault of the RTL beside full-rate writes. ``swap_nudge`` in
  ``fmc_tracker`` shuts the next read slot when a waiting swap request is
  refused with ``near_swap_wait`` at 2 or at 3, meaning to catch whichever
  of the two falls on a read-slot cycle. ``near_swap_refused`` is low in
  the cycle in which the near port is locked between a tracker write's two
  beats, so under full-rate writes the swap request is refused, and the
  count moves, only in read-slot cycles. Both values then fall on
  read-slot cycles and the guard shuts two slots. In swap_cost the
  write-out near write waiting from bench cycle 3437 was refused with the
  count at 2 in cycle 3442 and at 3 in cycle 3444, slot_go was low in both,
  and slots 3444 and 3446 stayed empty. The write was granted in 3448,
  which the empty slot 3444 alone allows: the tracker write of slot 3442
  leaves the near channel in 3446 and 3447, and no result comes in 3448.
  Every wait that reached the third refusal shut a second slot, 45 and 63
  of them. The fault is left for the RTL, and swap_cost fails on it::

      ERROR swap beside full-rate writes: the swap guard shut 63 read slots a second time within one wait

* A cost that the derivation left out beside full-rate reads. The
  tracker's read data fills the near response port, and the two data
  beats of each copy-in read delay the tracker's answers. Eight entries
  just cover the stated round trip, so slots go without a free entry, 24
  in swap_cost. The derivation in the specification (Cost) now counts
  it.
* The bench's own stream. The writes that the swap run sends to ``B``
  during the hold are parked, replay at admission and are served by the
  buffer, whose write port takes copy-in data first, so they hold their
  entries for about 100 cycles. They cost 27 and 23 slots there, and 3
  and 0 in swap_cost.

.. list-table:: Slot cost against the derivation
   :header-rows: 1

   * - swap beside
     - derived before
     - derived now
     - swap_cost
   * - full-rate reads
     - at most 65 (33 by the guard)
     - at most 65 (33 by the guard, 32 by delayed answers)
     - 60 lost (33 by the guard, 27 without a free entry)
   * - full-rate writes
     - at most 65 (65 by the guard)
     - at most 65 (65 by the guard)
     - 126 lost (63 by the guard and 63 more by the fault)

What failed or was not checked
------------------------------

* swap_cost fails on this RTL on its writes half and is not in the
  sign-off list of ``design.json``. far_room and cancel_waiter are.
* far_room does not catch a work limit of 7 (above).
* The probe reads names inside the tracker, the near port, the far port
  and the swap engine, so a change of those names breaks the bench build.
  Its far-hit times leave out requests sent again after a flush and hold
  only in runs without a link reset, such as far_room.
* The slot counts and the C6 covers are from one seed each. The models ran
  on two threads.
* The specification's Swap protocol still says that the C6 rule has not
  been model-checked, and its hold step speaks of new requests where the
  rule parks every request that reaches E4. Those sections were not
  changed in this run.

After this run
--------------

The runs were merged as three runs of their own with the probe in the
bench, and ``signoff run --only design,bench`` refused that::

    fail bench/runs: 14 runs (at most 12)
    fail bench/inside: 49 places where the bench reaches inside the design: tb/tb_boaster_fmc.sv:318 dut.u_tracker, ...

The probe is now bound only for the corner runs (``make corner-runs``),
which keep far_room, cancel_waiter and swap_cost out of the sign-off list.
The guard's second slot was mended in the RTL, and swap_cost passes since
(Run 29).

Two findings came after the record above, from the same phases placed at
the end of far_burst on the RTL of Run 26, in a copy of the bench:

* The work limit of 7 was caught there once. One far hit was taken at c7
  less back-pressure (``far_hit_bound`` at 21,223 ns), among 55 admitted
  at far work 7 with the flags short in both cycles before E0. With a swap
  beside the second phase the same copy passed again (51 such hits, none
  late). far_room on the RTL of Run 29 passed it as well, also with a
  third phase of 4000 requests (142 such hits). The case is reachable
  through the room flags but rare.
* With a swap in copy-in and write-out beside the second phase, the
  transmit channel's assertion that no tracker request is offered while
  a swap message holds the channel failed 18 times on ``swap_free`` stuck
  at 1 (draw 110 of the sign-off's mutants), with no far hit late.

