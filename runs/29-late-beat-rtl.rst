Run 29: late second beats and the swap guard in the RTL of release 1.1
======================================================================

Runs 26 and 27 left two failing cases on the RTL of release 1.0. A mesh
write whose second beat came after E2 was replayed, and reached the near
port four or five cycles past the bound that now runs from its first beat
(Run 26). Beside full-rate near-hit writes the swap guard shut a second
read slot within one wait, 63 in one swap (swap_cost, Run 27).

Changes
-------

The specification's Hit bound and Second beats were changed first and
reviewed by one reviewer who saw only the requirements and the changed
plan (Design review, L1 to L10). The RTL then changed in three places:

* A near or far write whose second beat is not in the line buffer at its
  E4 decision keeps its decision and its age, and waits among the entries
  to issue to its port, counted in the work owed there. The issue channels
  already loaded a write only with its data, so it is loaded in the cycle
  after the beat is written. Writes to the swap buffer, which have no
  bound, still replay.
* The ingress's flag that a second beat is owed now reaches the tracker.
  While it is set no replay takes a read slot, and after the write's own
  ``c0`` no slot opens at all. No hit is then admitted behind a write
  that waits for its beat.
* An answer to a write waits for its second beat (L5), so an error
  answer never comes before the write's last beat.
* The guard's nudge may fall at a refusal count of 2 or 3, and a flag now
  keeps it to one read slot a wait.

Results
-------

Four-state runs (``tools/four_state.sh``, seed 1), every run of the
sign-off bench and the three corner runs::

    PASS  workload  far  miss  swap  swap_cancel  ecc  apb
    PASS  reset_core  reset_apb  reset_link  round_trip  far_burst
    PASS  far_room  cancel_waiter  swap_cost

.. list-table:: Release 1.0 RTL and this RTL
   :header-rows: 1

   * - figure
     - release 1.0 RTL
     - this RTL
   * - workload, late second beats (1 to 6 cycles)
     - 12 cycles less held beats, 75 failed assertions
     - at most 5 cycles less held beats
   * - far run, late second beats (1 to 20 cycles)
     - 12 cycles, 12 near and 66 far failed assertions
     - near hits at most 5 cycles
   * - swap run, swap beside late second beats
     - 12 cycles, 28 near and 4 far failed assertions
     - hits at most 5 cycles, committed 875 cycles after copy-in
   * - ``near_hit_latency_cycles`` (workload)
     - 12
     - 7 (under near back-pressure, as before)
   * - rates of the workload (mixed, writes, reads)
     - 500, 500, 500
     - 500, 500, 500
   * - swap beside full-rate writes, swap_cost
     - 126 slots lost, 63 shut a second time in one wait
     - 61 lost, 60 shut by the guard, none a second time
   * - swap beside full-rate reads, swap_cost
     - 60 lost
     - 61 lost, 33 shut by the guard

Sign-off's design and bench checks passed on commit 33f5107 with this
RTL (``--only design,bench``: 14 of 14 and 21 of 21 items), and
``make hit-bound-fault`` passed: each held hit failed on its own
assertion and the runs without one passed.

The sign-off design check then refused the bench of Run 27, with 15 runs
where twelve are allowed and 49 places where the corner probe read
signals inside the block. The probe is now bound into the bench only for
the three corner runs, which ``make corner-runs`` runs as an own check of
``make signoff``. The sign-off bench is back to its twelve runs, and the
swap run no longer prints its slot counts.

Trial layout
------------

The RTL without the guard fix went through the flow of release 1.0 in a
worktree, with ``signoff run --only slack,electrical`` on its GDS:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (full04)
     - trial
   * - synthesized cells
     - 49,496
     - 49,478
   * - placed cells, utilization
     - 59,101, 53.8%
     - 59,632, 53.9% (``make placed-check``)
   * - setup, worst (``d2d_tx1_data[1]`` at SS)
     - +8.1 ps
     - +6.2 ps
   * - hold, worst (``mesh_req_data[133]`` at FF)
     - +7.7 ps
     - +5.4 ps

The change fits the outline of release 1.0 at 53.9%, inside the
specification's 53% +- 2 and the die-area goal. The whole sign-off of
release 1.1 is run full05.

Not checked
-----------

No run starts the table initialization between a write's two beats (L3),
and no run resets the core between them (L4). The protocol models hold
neither the waiting write nor the slot rules.
