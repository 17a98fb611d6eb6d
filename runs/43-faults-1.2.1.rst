Run 43: five faults of release 1.2.1, their tests and their mends
=================================================================

Five faults of the release 1.2.1 RTL were found with legal input. Each
got a directed test in the sign-off testbench, or for the link FIFO
reset an own check outside it, that fails on the release 1.2.1 RTL and
passes on the RTL of release 1.3. The tests went into existing runs,
since sign-off allows the bench twelve runs. Every figure below is from
four-state runs of the simulator at seed 1 unless another seed is named.

.. list-table:: Tests before and after
   :header-rows: 1

   * - fault (design review)
     - test
     - release 1.2.1 RTL
     - release 1.3 RTL
   * - far answers held off by near answers, swap engine (R41)
     - ``far_burst``: seven near copy-in answers released back to back
       4, 10 and 16 cycles after far answers start
     - ``mesh read id 136 line 00e20141: read f233c8cd..9dbf7cbc,
       expected the initial data`` (seven such reads), then a read not
       answered in 2000 cycles; in Verilator with assertions off a link
       flush with no reset before it
     - all three rounds pass, no flush
   * - far answers held off by near answers, tracker (R41)
     - ``round_trip``: a far read among 1000 near-hit reads at one
       request every two cycles, round trip 4
     - answered 1938 cycles after its first beat, bound 72
     - answered after 42 cycles, its time alone
   * - swap write granted under near back-pressure (R42)
     - ``swap``: ten swaps written out beside near hits, near_req_ready
       low 40% of cycles at random, round trip 1 to 4
     - five must-hit writes loaded 8 cycles after their first beat less
       back-pressure, bound 7 (failed at each of seeds 1 to 16)
     - 2,400 hits under back-pressure, the longest 7 cycles
   * - counts inherited by a refilled way (R43)
     - ``swap``: the register sequence and reads of the fault, threshold
       10 for the fifth set
     - swap named on the first access
     - swap named on the tenth access
   * - data lost by a core reset during a swap (R44)
     - ``reset_core``: twelve swaps cut by a core reset, after write-out
       write n (eight values of n from 5 to 38), in copy-in after two
       answered mesh writes, and around the remap table write
     - after write n, n of 64 lines lost; with the table write offered,
       64; in copy-in, the two written lines
     - 0 of 64 lines lost in every cut
   * - partly reset receive FIFO at a link reset (R45)
     - ``make link-reset-skew``: 48 link resets under far read traffic
       with one lane's read pointer forced to take the reset an edge
       early
     - 46 stale views, 16 stale entries taken, 5 wrong mesh reads (seeds
       2 and 3: 3 and 3)
     - 42 stale views forced, 0 entries taken, no wrong read (seeds 2
       and 3 too)

The assertion ``rsp_stall_bounded`` (far response register held more than
four cycles between idle cycles) failed on the release 1.2.1 RTL in five
runs (swap, swap_cancel, reset_core, reset_apb, far_burst) and fires in
none on release 1.3.

Mends
-----

The specification, the interface, the Integration notes and the Far port
implementation state each rule as the RTL now has it (design review R41
to R45).

* R41. The swap engine sends ``B``'s copy-in reads once every line of
  ``A`` is in. Port b of the line buffer takes near answers alone, port a
  mesh write beats, then far answers, then swap-buffer answers, and an
  answer refused for a mesh beat shuts the read slots until the far
  receive path is idle. Copy-in takes longer: in the swap run, 803
  cycles from copy-in to commit beside full-rate reads against 665
  before, 1,060 beside full-rate writes against 878.
* R42. The near port starts a swap request only in a cycle in which its
  first beat is loaded into the output register.
* R43. A fill that gives a way to another set clears its counter word; a
  hit that read the word before the tag write writes nothing back and
  names no candidate; the clear is written within six cycles.
* R44. A core reset alone keeps a swap past its hold (Swap protocol, Core
  reset during a swap). The core reset asserts through its synchronizer's
  flops, so the core domain enters reset on one timed edge, and the
  swap's record is cleared only while the core, link and APB resets are
  all low. Both protocol models hold the rule: ``make model`` and ``make
  model-fault`` pass, five new planted faults among them (Protocol model
  check).
* R45. The link FIFOs' core sides take the link reset through both flops
  of their synchronizer, and the decoder and encoder stop on that edge.

The review of the protocol change (K1 to K8, U1 to U7) and of the other
mends (Q1 to Q13) is in the Design review document. Two of its findings
changed the RTL after the first mend: the core reset's synchronous
assertion (K1, with the record's clear K2 and K3) and the counter clear's
bound and the stale hit's candidate (Q1, Q2).

The testbench's one-edge core resets in reset_core were shorter than the
Integration notes allow, and with the core reset asserting through its
synchronizer they failed; they last two edges now, and the checks that
outputs are low during a core reset start one edge later.

Not run
-------

No directed bench case reaches Q1 (a stale hit that would name a
candidate) or K3 (a core reset during a link retraining); a copy of
reset_core with the link held in reset, not committed, lost no line. The
corner where three vector fetches wait for a fill slot ahead of a late
write (Q13) was not run.
