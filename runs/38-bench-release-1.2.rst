Run 38: the testbench made whole on release 1.2
================================================

The testbench was changed in five ways on the RTL and layout of release
1.2, which this run does not change, and then run through the sign-off
checks that use it. The changes:

* The ``REVISION`` check takes the expected release from
  ``+release_major`` and ``+release_minor``, which every run of the
  design description passes, instead of a constant.
* Must-hits are judged by the testbench itself from a ports-only model of
  the tag cache and held to 7 cycles, near at the ports and far at the
  transmit pins on an idle link (Boaster-FMC verification, Must-hits
  judged by the testbench). Requests that the ports cannot settle are
  counted by class.
* far_room reaches a work limit of 7 at the far port in every try (Run
  37).
* The apb run places each table initialization's start against a write's
  beats from the APB pins and the first table line beat, and names the
  rounds that the pins cannot place.
* The corner probe keeps a strict count of the hit bound, in which a far
  cycle is counted out only when the port writes no entry, and fails a
  run with a hit over 7 (``make strict-count``).

Sign-off checks
---------------

``signoff run signoff/boaster_fmc.toml --only
design,bench,gatesim,mutants,coverage,power --record -j 8`` ran at commit
114c877, the final testbench of this run, on release 1.2's synthesized
netlist and routed layout (final DEF b10c0e7ba29d)::

    PASS  design       14 of 14 items passed, 53 s
    PASS  bench        21 of 21 items passed, 153 s
    PASS  coverage     3 of 3 items passed, 236 s
    PASS  gatesim      24 of 24 items passed, 731 s
    PASS  mutants      2 of 2 items passed, 828 s
            note: survivor 1 (all): rtl/fmc_clock_gate.sv:8: ...test_enable stuck at 1 at pin SE of u_far_port.u_tx_lane0.u_fwd_gate.u_icg
            note: survivor 96 (control): rtl/fmc_tracker.sv:492: 'issue_buffer == '0' stuck at 1 ..., in the logic of u_tracker.buffer_direct
    PASS  power        9 of 9 items passed, 851 s
    N/A   record       9 figures were written to runs/signoff.csv, not compared

The figures written to runs/signoff.csv equal those of run rel12rec, so
the file did not change. An earlier run of the same checks with the
faults check, at commit 01ffe70 (the testbench before the mutant work
below), also passed; its faults check caught the new fault
``tests/cases/hit_decided_as_miss.patch`` (near hits whose line address
has bit 2 set decided at E4 as misses that fetch again): 10 of the 12
runs failed on the must-hit judgement, for example ``must-hit read of
line 00100515 (first beat in cycle 1349): loaded into the near output
register 49 cycles after its first beat ... over the bound of 7``, while
``near_hit_bound`` and ``far_hit_bound`` failed in no run. The other
fault, ``frozen_pin_moved``, could not run there, because the working
build holds no rebuilt layout of release 1.0, which the frozen check
starts from (``make signoff`` rebuilds it).

.. list-table:: Sign-off figures of the testbench, run rel12rec and this run
   :header-rows: 1

   * - figure
     - rel12rec
     - this run
   * - mutants caught, all (default draw)
     - 29 of 30
     - 29 of 30 (1 set aside and redrawn)
   * - mutants caught, control (default draw)
     - 19 of 20
     - 19 of 20
   * - mutants, seed 2
     - not run
     - 25 of 30 and 17 of 20 before the new tests, 28 and 19 after
   * - mutants, seed 3
     - not run
     - 26 of 30 and 18 of 20 before, 28 and 19 after
   * - coverage, lines
     - 100%
     - 100% (1,668 of 1,668)
   * - coverage, branches
     - 99.3%
     - 99.3% (733 of 738)
   * - near-hit rate, read, write, mixed
     - 500, 500, 500
     - 500, 500, 500
   * - ``near_hit_latency_cycles``
     - 7
     - 7
   * - far hit at the pins, reads
     - 9.832 ns
     - 9.832 ns
   * - power at the workload
     - 103.6 mW
     - 103.6 mW
   * - gatesim
     - 24 of 24
     - 24 of 24

The must-hit judgement of the twelve sign-off runs held 14,438 near and
350 far must-hits to the bound (the longest near one 7 cycles, in the
workload run's back-pressure phase). It found 734 misses, 317 requests
behind an older one and 33 errors, and left undecided 39 requests with a
fill racing, 840 near a swap, 1,328 far ones on a busy link and 3 after an
eviction that the ports cannot name, none after a table initialization.

Mutants of two other draws
--------------------------

``signoff run signoff/boaster_fmc.toml --only mutants --seed N -j 3`` at
seeds 2 and 3 on the testbench of commit 01ffe70 caught 25 of 30 and 17 of
20 (seed 2, one short of the bar) and 26 of 30 and 18 of 20 (seed 3). Each
of their 14 survivors got a better test or an argument that the ports
cannot see it (Boaster-FMC verification, Other draws). The new tests: the
swap_cancel run holds a far write-out answer 800 link cycles and answers
the remap table write with an error; the swap run looks up a set again
after its segment-2 swap, runs one-cycle epochs, and sends late second
beats into the swap buffer beside parked reads; the miss run replays
around held near hits; and every run checks that the feed-through output
stays clear over a core reset. At commit 114c877 the same commands gave::

    seed 2: PASS  mutants  28 of 30 caught, 19 of 20 caught; survivors 6, 23 (all), 99 (control)
    seed 3: PASS  mutants  28 of 30 caught, 19 of 20 caught; survivors 3, 15 (all), 91 (control)

Draws 6, 99, 3 and 91 change nothing that the ports can see. Draw 23
moves where a link reset cuts the far requests, which the specification
leaves open. Draw 15 delays the clear of the far guard count by one or two
cycles, a real difference that acts only at a count of 32, which no run
reaches.

A fault of the design
---------------------

The better test for draw 95 of seed 2 answers a committing swap's remap
table write with an error. The RTL of release 1.2 then cancels the swap
(``after the table write error: 0 swaps done, 1 cancelled, vector
fac688``), where the specification (Swap protocol) sends the write again
and commits. The sign-off runs check only what both outcomes keep (the
tag cache, the table and the data agree). ``make table-write-resend`` runs
swap_cancel expecting the specification's outcome and fails::

    ERROR error answer to the table write: 0 swaps done and 1 cancelled, where the write is sent again and the swap commits
    ERROR set 008848 has vector fac688 in the remap table, expected fac60a

It stands in signoff/pending.

The fix in RTL takes the table-write term out of the cancel and sets the
table write pending again on an error answer::

    -  assign enter_cancel = ((state == COPY_IN) && (copy_in_error || link_flush)) || (table_answer && near_rsp_error);
    +  assign enter_cancel = (state == COPY_IN) && (copy_in_error || link_flush);
    -      if (enter_commit) begin
    +      if (enter_commit || (table_answer && near_rsp_error)) begin

On a scratch copy of the RTL with this change, swap_cancel with
``+table_write_resend`` passed (``1 swaps done, 0 cancelled, vector
fac60a``); the other runs, the mutants and the protocol models were not
run on it. A reading of release 1.2's routed netlist finds it buildable
from spares without a base-layer change. Synthesis merged the term
``table_answer && near_rsp_error`` into the AO332 that drives
``enter_cancel`` (``_054464_``), whose C1 pin can be tied to the tie-low
cell of island 35 (about 10 um away), which takes the term out of every
load of ``enter_cancel`` at once. The D logic of ``table_pending`` is one
OA331 (``_081108_``); a NAND2 and an inverter of island 40 rebuild the
term into its redundant A3 pin, and the OAI21 of island 40, used as a
NAND with one input on its tie-low cell, brings it into the B2 pin,
leaving the synchronous reset and the scan mux as they are. A 128-case
truth table of the changed D logic matches the changed RTL. The setup
slack at SS through those pins is 454 ps or more before the change; the
changed paths, the fast corner, the reroute, DRC, LVS, equivalence and
the gate-level runs were not checked. With a permanent error answer the
swap then stays in commit with requests to its segments parked, as the
specification's rule implies. The fix was not built, so there is no
release 1.2.1: the metal-only change, the metal revision at 1 and its
full sign-off with ``--record`` and then ``--release`` remain to be done.

Own checks that use the testbench
---------------------------------

At commit 114c877 ``make reset-check corner-runs strict-count
far-room-fault hit-bound-fault`` passed: the twelve runs in four states,
the three corner runs, the strict count over the fifteen probe runs at
seeds 1 to 3 (every tag hit within 7; largest far count 7, largest near
count 7 in workload), the limit of 7 failed at three seeds, and the held
hits failed on their assertions.

What was not run
----------------

The layout checks did not run, since the layout is that of release 1.2.
The faults check ran only at commit 01ffe70 and only
``hit_decided_as_miss`` could run there.
