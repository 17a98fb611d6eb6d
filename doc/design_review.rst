Design review
=============

The plan was read against the requirements by reviewers who had no part
in it. Each finding below was shown with a failing case, and the plan was
changed before design work. A second reading of the plan found six more
cases (S1 to S6), which the specification now settles. V1 was found in
verification of the RTL and settled the same way. The change for the
hit bound (Boaster-FMC specification, Arbitration and admission) went
through the same review before its RTL was written, and H1 to H12 are its
findings. C1 to C6 were found in the closure work on the signed-off block, and A1 to A3 in the review of the C6 rule.
For release 1.1 the change for late second beats (Boaster-FMC
specification, Hit bound and Second beats) was reviewed the same way
before its RTL, and L1 to L10 are its findings. R11 to R17 are the
items that a reading of release 1.0 as a receiving chip team would read
it left for release 1.1. For release 1.2 the read-only revision register
(Boaster-FMC specification, Revision) was reviewed the same way before
its RTL, and M1 to M7 are its findings. R18 to R23 are the items that a
reading of releases 1.0 and 1.1 as a receiving chip team would read them
left for release 1.2. R24 to R32 are the weaknesses of release 1.2's
testbench, checks and flow that were taken up before the testbench is
held fixed, and what they found. R33 to R40 are the items of release
1.2.1, the metal-only change that fixes R32, and of the testbench in the
form that is held fixed after it. R33 and R34 are the changes of release
1.2.1 for R32 and R30. R41 to R45 are the five faults of release 1.2.1
that release 1.3 mends. The change of the swap protocol for R44 was
reviewed from its specification while its first RTL was written, and K1
to K8 and U1 to U7 are the findings, which the RTL then took up; the mends of R41 to R43 and R45 were reviewed as built, and Q1
to Q13 are theirs. The last column
names the bench run (``+test=NAME``), model or flow run that covers the
fix. Results are those of the run named in the README.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The remap table placed above the 2^22 near slots lies outside the
       8 GiB share, so a vector fetch reads beyond it and a swap's
       write-through corrupts a near slot.
     - high
     - The top 2^14 sets are unmapped and their near slots hold the
       table. A request into that range gets an error response.
     - ``miss`` (fetch addresses in the table range, unmapped requests
       answered with errors and seen at neither port)
   * - R2
     - With 16 entries an entry may live at most 32 cycles, so a 60-cycle
       near round trip cuts the rate to about 230 per 1000 cycles.
     - high
     - The specification states the round trip at which the rate holds
       (2 x entries - 12 cycles, 4 with the 8 entries built), the
       workload runs at it, and the integration notes give the rate
       beyond it.
     - ``workload`` (rate at 20 cycles), ``round_trip`` (rate at 60
       cycles)
   * - R3
     - Two misses to one set fetch the vector twice and fill two ways with
       one tag. After a swap commits to one way the stale way can hit.
     - high
     - A miss waits for a fetch already outstanding for its set. A fill
       overwrites a way that holds its tag.
     - ``miss`` (back-to-back misses to one set, one fetch seen), RTL
       assertion on duplicate tags
   * - R4
     - Lane FIFOs fed at 1.0 flit per ns and drained at 0.85 overflow
       under a burst of far read answers during a copy-in.
     - high
     - Each lane FIFO is written two flits wide and read one 256-bit
       entry per core cycle (1.7 flits per ns).
     - ``far_burst``, RTL overflow assertion on every lane FIFO
   * - R5
     - A far segment written every 20 cycles always has an entry in
       flight, so the swap is never admitted or is cancelled by each
       write.
     - medium
     - Requests to A or B are parked from the hold on. After admission
       they are served by the buffer, and mesh writes merge with a written
       flag per line.
     - ``swap`` (hot far segment completes its swap), swap message model
   * - R6
     - A core reset in the middle of a far write leaves the far side
       taking the flush as data, so the link never comes back.
     - high
     - The flush is self-framing and drops a message cut short.
     - ``reset_core`` (reset in the middle of a far write message), swap
       message model
   * - R7
     - After a core reset the HBM controller answers a request from before
       the reset, and a reused entry takes the stale data.
     - high
     - The near port belongs to the core reset domain at both ends. The
       HBM controller drops this port's queue while ``core_rst_n`` is low.
     - ``reset_core`` (near reads outstanding at the reset, an access in
       the first cycle after it)
   * - R8
     - A link reset drops far answers and queued requests, and their
       tracker entries wait forever.
     - high
     - Every link reset runs the flush, the transmit FIFO shows full until
       the acknowledgement, and outstanding far requests are sent again.
     - ``reset_link`` (every mesh request answered exactly once)
   * - R9
     - After a core reset alone the core copy of a register is back at its
       default while the APB side keeps its value, and an APB write during
       the reset hangs the bus.
     - medium
     - Core copies are reloaded before ``mesh_req_ready`` rises. An access
       that needs the core side completes at once with ``apb_pslverr``
       while the core is in reset.
     - ``apb``, ``reset_core``
   * - R10
     - The transmit flop's clock-to-output exceeds the forwarding gate's
       by about 40 ps at SS, outside the -42 to +20 ps window.
     - high
     - The forwarded clock passes a matched delay after its gate.
     - sign-off output checks on ``d2d_tx*`` (functional slack passes at
       SS, TT and FF in runs full01, full02 and full03) and ``make check-clocks``
       (worst margin 31.0 ps at SS and 40.5 ps at FF in run 14, per lane in
       the lane timing table)
   * - R11
     - Counter read-modify-writes take both SRAM slots at the sustained
       rate, so ageing or a candidate scan steals slots.
     - high
     - Ageing is an epoch field updated in the per-request
       read-modify-write. Candidates come from values read on the request
       path.
     - ``workload`` (rate holds with counters on), ``swap`` (candidate
       named by counts)
   * - R12
     - Accepting a request one cycle early gives some hits seven cycles,
       which leaves no room for a later timing register.
     - medium
     - ``mesh_req_ready`` is high only before a read slot, so every hit
       takes five cycles.
     - ``workload`` (``near_hit_latency_cycles``), RTL assertions
       ``near_hit_bound`` and ``far_hit_bound`` on every hit
   * - S1
     - A swap cancelled after a mesh write merged into the buffer loses
       that write, because the vector is unchanged and the buffer held the
       only copy.
     - high
     - A cancel writes every mesh-written line back to its original slot,
       far lines after the flush, and parks requests to both segments
       until those writes are acknowledged.
     - ``swap_cancel``, swap message model
   * - S2
     - Nothing initializes the remap table after power-up, and software
       cannot write it through the mesh.
     - high
     - An APB command writes identity words for a range of sets through
       the near port while ``mesh_req_ready`` is low. It is never run by a
       core reset.
     - ``apb`` (initialization over a small range)
   * - S3
     - A near write response that arrives after its entry was reused is
       taken as the data of a later read.
     - high
     - Every near write is answered once, and its entry and id are held
       until that answer.
     - ``round_trip`` (late write answers)
   * - S4
     - A request held at E4 owns a tracker entry that admission waits for,
       so the swap and the request wait for each other. The candidate's set
       can also be evicted before admission.
     - high
     - The candidate's way is pinned at the hold. Admission waits only for
       entries that were busy at the hold and are not parked.
     - ``swap``, tag pipeline model
   * - S5
     - Lanes leave reset at different flits of a message, so a lane keeps
       half a FIFO entry and the lanes are paired one flit apart. A
       one-flit marker on two lanes cannot realign them.
     - high
     - The flush is an idle gap that clears each lane's pair phase,
       followed by a two-flit marker on all four lanes, and the receiver
       aligns its lane FIFOs on that marker.
     - ``reset_core``, ``reset_link``
   * - S6
     - A write's second beat waits for the next read slot, so near-hit
       writes run at one every four cycles.
     - medium
     - A write's second beat is taken in the cycle after its first.
     - ``workload`` (all-write phase measured)
   * - V1
     - A core reset while the first flush after power-up waits for its
       acknowledgement gives the next flush the same number 1. The old
       acknowledgement, arriving after the new flush, brings the link up
       before the new flush is acknowledged. The new acknowledgement then
       starts another flush, and every outstanding far request is sent
       again.
     - medium
     - The flush number is kept across a core reset or a link reset alone
       and cleared only while both are low, as at power-up.
     - ``reset_core`` (core reset during the first flush, old
       acknowledgement sent after the new flush), Run 16
   * - H1
     - A swap cancelled by an error answer while the starvation guard has
       shut the read slots makes no further port request, so nothing
       clears the guard and ``mesh_req_ready`` stays low until a core
       reset.
     - high
     - Each port's refusal count clears when the port has no swap request
       waiting, and the far port's also while the link is down.
     - RTL; no run cancels a swap while the guard is up
   * - H2
     - A mesh write whose second beat comes late is counted in the work
       owed but takes the port only later, so a hit admitted behind it,
       or a swap far write granted meanwhile, pushes a far hit to E8.
     - high
     - A write without its second beat at E4 waits for it and replays
       through admission. ``mesh_req_ready`` stays high for a second beat
       that is due. Superseded in release 1.1: the write keeps its
       decision and no slot opens while its beat is owed (L1 to L10).
     - RTL; the bench mesh always sends the second beat in the next cycle
   * - H3
     - Counting every decided request in the work owed includes same-line
       waiters, which can leave only by replay, so every slot shuts for
       ever.
     - high
     - Only work whose next step is the port is counted. A waiting entry
       counts as an undecided lookup once its replay is in the pipeline.
     - every run (no run stops accepting requests)
   * - H4
     - Requests sent again after a link flush are older than a hit
       admitted just before the flush and go first, twelve cycles that
       are not back-pressure.
     - medium
     - The cycles in which the far channel holds a resent request count
       as part of the flush, in the specification and in
       ``far_hit_bound``. Resent work is left out of the admission count.
     - ``reset_link``, ``reset_core``, ``far_hit_bound``
   * - H5
     - A write message cut by a transmit FIFO reset after its header has
       no defined restart, and a data entry could lead the stream after
       the flush.
     - medium
     - The cut message is abandoned, its remaining beats are dropped and
       the request is sent again from its header. The far port asserts
       that every data entry follows its header or the entry before it.
     - ``reset_link``, ``reset_core`` (resets inside far write messages)
   * - H6
     - "Beats not yet taken" read as the pin handshake gives W = 7 for
       full-rate writes and admits 160 of 200 slots.
     - medium
     - A beat is taken when the near port loads it into its output or
       skid register.
     - ``workload`` (500 per 1000 cycles for writes)
   * - H7
     - Under full-rate traffic every swap write needs the 32-cycle guard,
       which costs 15 to 24% of the near-hit rate while a swap runs.
     - medium
     - Swap grants use the port of the result at E3, so swap far requests
       fit between near hits, and a refusal of three cycles shuts exactly
       one read slot.
     - ``swap``, ``swap_cancel``, ``far_burst``; full-rate probe in Run 17
   * - H8
     - Far work owed during a link reset, or a guard raised for a swap far
       write when the link goes down, stops near hits for the whole flush.
     - medium
     - Resent requests do not count and the far guard clears while the
       link is down. The stall left when far hits pile up during a flush
       is stated in the reset table and the cost.
     - ``reset_link``
   * - H9
     - The FIFO's room is not defined on the side that decides, and the
       stated reason (flags one cycle behind the level) is wrong.
     - medium
     - The counted-out cycles are those of the write side's room flags,
       which can understate the room but never overstate it.
     - ``far_hit_bound`` (reads the same flags)
   * - H10
     - The swap duration bound leaves out lines written again in
       write-out, and one count for both senders is cleared by grants at
       the other port.
     - low
     - One count per port. The bound is recomputed with up to 64
       rewrites.
     - swap durations measured in Run 17
   * - H11
     - Reading each beat only in the cycle of its first entry needs a
       register for the upper half, which the cost leaves out.
     - low
     - None needed: the far port's existing 128-bit register holds the
       upper half. The specification now says so.
     - ``far_write_second_beat``
   * - H12
     - The assertions keep 24 cycles of history, so a hit held by a long
       near back-pressure or a flush is not judged.
     - low
     - Not fixed in release 1.0. Fixed in release 1.1 by a count per
       entry (R12).
     - listed in Run 17 and the verification plan; Run 26
   * - C1
     - The tag-hit bound held only for first-pass far hits. With the
       assertion extended to every hit to both ports, hits reached their
       port as late as E10: behind a swap write on the near port, behind a
       swap write message on the transmit channel, behind a far write of
       the tracker, and after a near write had lost a cycle at the line
       buffer's read port.
     - high
     - Arbitration and admission (Boaster-FMC specification), reviewed as
       H1 to H12 before the RTL: the swap engine takes a port only in
       cycles no tracker request can use, far writes take three
       consecutive cycles, the channels issue oldest first, and the
       ingress leaves a read slot empty when the work owed at a port could
       carry a hit past E7.
     - ``near_hit_bound``, ``far_hit_bound``, ``near_hit_latency_cycles``
       in every run with near hits, Run 17
   * - C2
     - Three mutants that change behaviour at the ports survived the
       sign-off draw: a far hit leaving one core cycle late, a replay
       arbiter that restarts from entry 0 after entry 4, and a flush
       marker sent without its idle gap.
     - medium
     - Bench checks from the specification: the far-hit time at the pins
       on an idle link against its derived bound, the round-robin order of
       replays, and flushes that no transmit reset precedes.
     - ``far``, ``miss``, ``reset_link``, Run 18
   * - C3
     - About 11,600 hold buffers, a sixth of the routed cells, stood on
       shift paths between neighbouring flops on different clock-tree
       leaves.
     - low
     - Chains are stitched after the clock tree, in the order of its
       leaves, ahead of hold repair.
     - ``make scan-flush``, Run 19
   * - C4
     - The M6 to M7 via arrays of the grid broke V6.M7.AUX.2 with every
       cut (6,302 markers in sign-off's windows), and GATE.S.1 markers
       were not explained.
     - low
     - The arrays are replaced by bars as wide as the M7 straps. GATE.S.1
       comes from the kit's cell layouts at the ends of row stacks, and
       has no fix in the scripts.
     - ``drc``, Run 20
   * - C5
     - The hit-bound RTL grew the outline that the floorplan derives from
       the cell area to 226.80 x 151.20 um, over the specification's
       die-area goal, and the router left violations at the pins of an
       east-facing register file that an M5 track crossed.
     - medium
     - The outline stays at the RTL-freeze size (53.6% placed
       utilization), and east-facing register files move east off the M5
       tracks as the west-facing ones move west.
     - ``make placed-check``, Run 22
   * - C6
     - Writes to one line of a far segment back to back, one of them
       naming the candidate: the first is parked at the hold, the others
       wait behind it for their line, and admission counts them as busy,
       so the swap never starts and the block hangs.
     - high
     - An entry that waits behind an older request to its line counts as
       waiting, like a parked one, and does not block admission.
     - ``swap`` (writes to one line while the candidate is named), Run 22;
       message model, ``fault_waiter_admission`` (Run 27)
   * - A1
     - The admission fix of C6 relies on a request to ``A`` or ``B`` that
       finds an older request to its line waiting behind it, but the
       protocol said without condition that mesh writes go into the
       buffer, so a younger write could pass a parked read of its line.
     - medium
     - The specification states that order per line comes first in every
       phase of a swap, as the tracker decides it at E4.
     - ``swap``, ``swap_cancel``; review of the C6 rule
   * - A2
     - The C6 admission rule has not been model-checked, while the
       specification said that its rules include what the models found.
     - medium
     - The rule is in both models since Run 27. The message model reaches
       the case and passes, and deadlocks without the rule. The pipeline
       model, with two entries, cannot hold the case.
     - ``make model`` (message model), ``swap`` (writes to one line)
   * - A3
     - The cancel path did not say when parked requests replay, and with
       C6 requests can wait behind them.
     - low
     - The specification states that the return to idle replays parked
       requests as the release does.
     - ``cancel_waiter`` (cancels by a link reset and by a far error
       answer, each with requests behind parked reads), both models
       (cover of a cancel with a request behind a parked one)
   * - L1
     - The hit-bound assertions keep 24 cycles of history, so a write whose
       second beat is 19 or more cycles late could miss its bound unseen.
     - medium
     - Each hit is judged by a count of its own at the edge where its bound
       expires, and each run ends with no hit owed.
     - every bench run; the fault case of a hit held past its bound
   * - L2
     - A cycle that is both mesh hold-back and destination back-pressure
       could be counted out twice, so two readings of the bound differ by
       up to the overlap.
     - medium
     - The specification counts such a cycle once, in the bound and in
       ``near_hit_latency_cycles``.
     - ``workload`` (late second beats under near back-pressure)
   * - L3
     - The table initialization was said to hold ``mesh_req_ready`` low,
       against the rule that it stays high for an owed second beat.
     - medium
     - The specification states that an owed second beat is still taken
       and that the command's near writes take the swap engine's turns,
       after tracker work already accepted. The RTL already behaved so.
     - ``apb`` (one-line initializations started between and around a
       write's beats, second beats 1 to 20 cycles late)
   * - L4
     - A core reset between a write's beats leaves the mesh's second beat
       to be taken as a first beat.
     - medium
     - None in the block. The interface states that the mesh side is reset
       with the core domain.
     - ``reset_core`` (eight core resets between a write's beats, near and
       far)
   * - L5
     - An error answer to a write (unmapped address, uncorrectable remap
       word) could be sent before the write's second beat was taken.
     - medium
     - The answer to a write waits for its second beat; the interface
       states the order.
     - ``workload`` and ``ecc`` with late second beats
   * - L6
     - The admission argument still said that only a vector fetch becomes
       ready after its decision.
     - low
     - The argument names the write waiting for its second beat.
     - specification
   * - L7
     - The hit pipeline said that ``mesh_req_ready`` is high for the
       second beat only in the next cycle.
     - low
     - It stays high until the beat is taken.
     - specification
   * - L8
     - The slot rule's wording let a waiting replay lose the slot to the
       mesh, and its delay of one slot holds only for beats taken by E2.
     - low
     - Reworded: with a replay waiting the slot stays empty, and replays
       take the first slot decided once the beat is taken.
     - specification
   * - L9
     - The swap guard's and the swap duration's limits leave out the
       cycles in which the mesh holds back a second beat.
     - low
     - The limits name them.
     - specification
   * - L10
     - The record still cited the replay design (H2, Run 17), and the
       protocol models hold neither the waiting write nor the slot rules.
     - low
     - H2 is superseded by this change (row H2 says so). The models leave
       the waiting write and the slot rules out, and the specification
       says so.
     - specification; Boaster-FMC protocol check
   * - R11
     - A mesh write whose second beat comes after E2 was replayed and timed
       from its replay, an exemption from the hit bound that the customer
       did not name; timed from its first beat it reached the near port
       four or five cycles late.
     - high
     - The bound runs from the first beat, with the cycles in which the
       mesh holds the second beat back counted out. The write keeps its
       decision and issues once the beat is in, and no read slot opens
       while a second beat is owed (L1 to L10).
     - ``workload``, ``far`` and ``swap`` with second beats 1 to 20 cycles
       late; Runs 26 and 29
   * - R12
     - The hit-bound assertions kept 24 cycles of history, so a hit that
       waited longer, or never arrived, was not judged.
     - medium
     - A count per entry judges each hit where its bound expires, and no
       hit may be owed at the end of a run.
     - every run; ``make hit-bound-fault`` (Run 26)
   * - R13
     - No run reached the far corner of the admission rule, cancelled a
       swap with a request behind a parked one, or settled the swap's slot
       cost, and the models lacked the C6 rule. The slot count found the
       swap guard shutting two read slots in one wait beside full-rate
       writes.
     - medium
     - Corner runs with a probe, C6 in both models, and the guard held to
       one slot a wait in the RTL.
     - ``make corner-runs``, ``make model`` (Runs 27 and 29)
   * - R14
     - The hand-off constraints sourced the sign-off command's helper by an
       absolute path, so a chip team could read them only where it is
       installed.
     - medium
     - Self-contained constraints, one a mode and corner, with the budgets
       written as numbers from the routed layout, checked to time the
       layout as the project's constraints do.
     - ``make handoff``, ``make handoff-fault``
   * - R15
     - The ECO stage named its net, a name that the next synthesis gives to
       another net.
     - medium
     - Detailed routing starts at M2, and the stage finds any M1 crossing
       of a V0 under a pin finger by a query of the routed database.
     - ``make eco-fault`` (Run 28)
   * - R16
     - Nothing held a later release to the abstract of release 1.0 that
       chip integration has placed.
     - medium
     - Sign-off's frozen check against release 1.0's routed layout,
       rebuilt from its commit by ``make release-1.0``, keeps ports, pins,
       pin order and outline.
     - ``frozen`` and the fault ``frozen_pin_moved`` (run full05)
   * - R17
     - The README left the tracker size as an open decision, not as the
       project's, and named a tag that a clone does not carry.
     - low
     - The README states the size as the project's decision, names each
       release by its commit, and the release notes list what changed.
     - README, release notes
   * - M1
     - Keeping the tie cells does not keep the mechanism: a step that knows
       a tie cell's function can fold its level into the read logic and
       leave the kept cell driving nothing, placement leaves the open cell
       anywhere, and tie repair or sharing can give several bits one net,
       so that one metal move flips none or several bits. No planned check
       sees it.
     - high
     - One wrapper a bit with both cells and the level as a parameter,
       dont_touch on both in synthesis and layout, no tie repair in the
       flow, the pair abutted and fixed after global placement. The
       placed-design check holds each pair abutting, one driver a bit and
       the bit's fan-out cone reaching its own ``apb_prdata`` bit alone.
       The rehearsed metal-only change moves bit 0 in the routed layout.
     - synthesis netlist (each bit a net of its own into the read logic),
       ``make placed-check``, metal ECO rehearsal (gate-level run reads
       metal revision 1)
   * - M2
     - The code of the metal field was undefined: a binary count moves up
       to four nets at one change, and a one-bit-a-change reading allows
       four changes, so software could decode one part two ways.
     - medium
     - Binary count, stated in the interface; a change may move up to four
       bit nets; after the fifteenth a new release is needed.
     - interface, Registers
   * - M3
     - The revision was said to change in the same metal layers as the fix
       it records, but the cells' pins are on M1, so a fix in upper metal
       alone must also change M1 and M2 to record itself.
     - medium
     - The specification states that every metal revision changes M1 to M2
       at the pairs. A pair with stacked vias and a cut point on every
       layer was not built (listed in the README).
     - specification, Revision
   * - M4
     - After a metal-only change the RTL value and the expected value in
       equivalence, gate-level runs and the bench were undefined, so the
       first change fails equivalence or the bench.
     - medium
     - One RTL parameter selects the driving cell of each pair; the ECO's
       RTL patch changes only that parameter and the bench takes
       ``+metal_revision``; the checks take the tie cells at their library
       function.
     - bench ``apb`` (expected value from the plusarg), metal ECO
       rehearsal (equiv on the patched netlist)
   * - M5
     - Nothing made a metal-only change move the field, and a change of
       base layers could still read as release 1.2.
     - medium
     - Every metal-only change moves the metal revision; a base-layer
       change is a new release with the minor field raised. The rehearsal
       holds base layers by sign-off's frozen check.
     - metal ECO rehearsal (frozen, bench with ``+metal_revision=1``)
   * - M6
     - "Reads the same as a register bit" and a reset value allowed a flop
       register with an RTL reset constant, which leaves the tie cells
       driving nothing.
     - medium
     - The specification states that ``REVISION`` has no flops and that
       its fields feed the read data directly.
     - specification, Revision; ``make placed-check`` (bit cones)
   * - M7
     - A write to a read-only register other than ``ID`` and
       ``REVISION``, and a read of ``INIT_START``, had no stated outcome.
     - low
     - The interface states both as the RTL of releases 1.0 and 1.1
       behaves: a write completes without an error and changes nothing,
       after the core handshake for the core side; a read of
       ``INIT_START`` returns 0.
     - interface, Registers
   * - R18
     - The layout held no spare cells, so a fix found after the base
       layers are made costs every mask.
     - medium
     - 82 spare islands of 15 cells (1,230 cells, 2.0% of the placed
       cells) placed after global placement, every standard cell within
       20 um of one, inputs tied, outputs open, flops off the chains with
       their clocks tied, checked at the end of every layout stage.
     - ``make placed-check`` and its spare fault cases, metal ECO
       rehearsal (Run 33)
   * - R19
     - Nothing told a metal-only change from its base in silicon.
     - medium
     - ``REVISION`` at 0x030 with the release and a 4-bit metal revision
       from abutting tie cell pairs (M1 to M7 above).
     - ``apb``, ``make metal-bits-check``, metal ECO rehearsal (Run 33)
   * - R20
     - No run started the table initialization or a core reset between a
       write's two beats (L3 and L4 above).
     - medium
     - The runs were added; neither found a fault, so the RTL is
       unchanged for them.
     - ``apb``, ``reset_core``
   * - R21
     - No metal-only change had been tried on the layout, so nothing showed
       that the spares and the flow can make one.
     - medium
     - A scripted metal-only ECO on release 1.2's routed database (metal
       revision 1 and a sticky swap-cancel flag in ``STATUS`` built from
       spare gates and a spare flop), judged by sign-off's frozen, equiv,
       gatesim, slack, drc and lvs checks.
     - Run 33
   * - R22
     - The hand-off gave power only as a total and no account of the hold
       buffers, which a chip team needs to budget power and plan a
       recovery.
     - low
     - Power at the workload by group and leakage by threshold flavour at
       TT and SS, and the hold buffers by class of endpoint with causes,
       in the integration notes.
     - ``make handoff-figures``
   * - R23
     - A design review row and a run record named a role and a folder
       outside the repository.
     - low
     - Both written in the project's own terms.
     - design review R17, Run 30
   * - R24
     - The ``REVISION`` check expected release 1.2 from a constant in the
       testbench, so every later release would have had to edit the
       testbench.
     - low
     - The expected release comes from ``+release_major`` and
       ``+release_minor``, which every run of the design description
       passes, beside ``+metal_revision``; a wrong or missing expected
       release fails the run.
     - ``apb`` (four states, wrong and missing release seen to fail)
   * - R25
     - A first-pass near tag hit decided at E4 as a miss fetches its
       vector again and reaches the near port 21 to 293 cycles after its
       first beat, yet ``near_hit_bound`` and ``far_hit_bound`` time it
       from its replay and pass, because they take the tracker's own
       decision as the definition of a hit.
     - medium
     - The testbench judges must-hits from a ports-only model of the tag
       cache and holds each to 7 cycles, near from the ports and far
       from the transmit pins on an idle link; a must-hit that fetches its
       vector fails. Requests that the ports cannot settle are counted by
       class in every run, not passed.
     - all twelve runs; ``tests/cases/hit_decided_as_miss.patch`` as a
       sign-off fault of the bench (Run 38)
   * - R26
     - A tracker work limit of 7 at the far port passed far_room in two
       tries of three (Run 27). The specification's case for that limit
       cannot be built through the room flags.
     - medium
     - far_room starts with 17 directed tries, one per seventeenth of the
       PHY period, that admit a far hit at far work 7 with the flags short
       in c-2 and c-1, and fails unless at least 4 of them reach it.
     - far_room (``make corner-runs``), ``make far-room-fault`` (Run 37)
   * - R27
     - Of the twenty table initializations around a write's first beat,
       eighteen were placed against the beats by calibration rounds, not
       by the ports.
     - low
     - Each round is placed from the APB write to ``INIT_START`` (setup
       phase to completion) and the first table line beat; a round with a
       beat inside that window is named and counted, not placed. The
       rounds near a first beat run the APB clock at 1 ns to narrow the
       window, which rests on the completion bounding the start.
     - ``apb``
   * - R28
     - The layout stages' spare check refused a database whose spares a
       metal ECO had connected, so the ECO stage could not run on a metal
       ECO's layout.
     - low
     - The metal ECO writes the list of the spares it connected, and the
       spare check holds those to their recorded master, place and status
       while every other spare must still be tied and open.
     - ``make metal-eco-stage metal-eco-spare-fault metal-eco-v0-fault``
       (Run 36)
   * - R29
     - Sign-off's DRC deck runs on 74 of the die's 368 windows a run, so
       most of the die had never been checked against the full deck.
     - medium
     - Twelve further draws of the deck (seeds 101 to 112) on release
       1.2's GDS, each on other windows; with the default draw they
       covered 283 of the 368 windows and found no violation.
     - Run 39
   * - R30
     - Far write A takes its header in the cycle in which the room flags
       first show room for three entries, and write B is offered behind
       it while the read pointer is not seen to move. The cycles of A's
       data and pad entries were counted out of the far hit bound,
       although the far port writes an entry in each, so the
       specification's count and ``far_hit_bound`` were looser than the
       seven-cycle bound.
     - medium
     - The specification counts a far cycle out only when no message
       entry is written into the transmit FIFO; the admission rule with a
       limit of 6 holds under that count, so the RTL is unchanged. The
       corner probe's strict count holds every hit of the fifteen probe
       runs to it, and ``make signoff`` runs it. ``far_hit_bound`` of
       release 1.2 keeps the older count, and release 1.2.1 takes the
       specification's (R34).
     - ``make strict-count far-room-fault`` (Run 38)
   * - R31
     - The runs were sharpened on the default mutant draw alone. The draws
       at seeds 2 and 3 caught 25 of 30 (one short of the bar) and 17 of
       20, and 26 of 30 and 18 of 20.
     - low
     - Each of their 14 survivors got a better test (swap_cancel, swap,
       miss, and a feed-through check over every core reset) or an
       argument that the ports cannot see it; both draws now catch 28 of
       30 and 19 of 20. The test for draw 95 of seed 2 found R32.
     - ``signoff run --only mutants --seed 2`` and ``--seed 3`` (Run 38)
   * - R32
     - An error answer to the remap table write of a committing swap: the
       RTL of release 1.2 cancels the swap (``SWAPS_CANCELLED`` counts
       one, the table keeps the old vector and the lines go back), where
       the specification (Swap protocol) sends the write again and
       commits. Found by a better test for a surviving mutant. If the HBM
       controller can carry out a write that it answers with an error, the
       cancel leaves the new vector in the table and the old one in the tag
       cache, and the next fetch of the set's vector sends requests to the
       wrong slots (found by the protocol models, R36). The interface's
       ``near_rsp_error`` does not say whether a failed write may have been
       carried out.
     - medium
     - Fixed in the RTL of release 1.2.1, a metal-only change of release
       1.2 (R33, R37).
     - ``make table-write-resend`` (Run 38)
   * - R33
     - The remap table write of a committing swap answered with an error
       once, or twice in a row (R32). Release 1.2 cancels the swap (0 done,
       1 cancelled, vector fac688 where fac60a is due). No run judged the
       resend of a write-out line or a write-back either.
     - low
     - The table-write term is taken out of the cancel, and an error
       answer sets the table write pending again, so the swap stays in
       commit until the table takes the word. The resends of write-out
       lines and write-backs are unchanged. swap_cancel checks at the
       ports in every run that one and two errors to one table write send
       it twice and three times, with 1 swap done, 0 cancelled, the new
       vector and no release before the table write is answered. It also
       checks that an error answer to a write-out line and to a
       write-back at either port sends that line twice. The swap engine of
       release 1.2 fails the table write cases, and a copy with either
       retry mask held at 0 fails the line cases.
     - ``swap_cancel``, ``make table-write-resend``
   * - R34
     - ``far_hit_bound`` counted out of the far hit bound a cycle in which
       a message's data or pad entry is written while the room flags are
       short (R30). With the work limit of 7 it failed 5 times at each of
       seeds 1, 2 and 3, where the strict count found 29, 19 and 25 far
       hits over 7.
     - low
     - The assertion counts a far cycle out only when no message entry is
       written into the transmit FIFO, as the specification does. It is
       not in the netlist, so no gate changes. With the limit of 7 it now
       fails on the same 29, 19 and 25 hits as the strict count, and the
       twelve four-state runs and the corner runs pass.
     - ``make reset-check corner-runs strict-count far-room-fault
       hit-bound-fault``
   * - R35
     - The corner probe and the three corner runs stood in the testbench,
       bound to names inside the RTL (the tracker's slot and work signals,
       the swap engine's cancel, the far port's room flags) and compiled
       into the bench top under ``CORNER_PROBE``. A change for power or
       area that renames one of those names forces an edit of the
       testbench that is to be held fixed. tb/ also held the cell models,
       the scan flush bench, a second list of the bench files and make
       targets that the sign-off bench does not use.
     - low
     - The probe and the corner runs moved to checks/corner and are
       bound into the bench top. The bench reaches them through one hook,
       ``fmc_bench_addition`` in ``fmc_tb_pkg``, which names nothing
       inside the design. The cell models moved to views/, the scan flush
       bench to checks/, the make targets of the own checks to
       checks/bench.mk, and the four-state runs take the bench files from
       ``design.json``. tb/ holds only the sign-off bench.
     - ``signoff run --only design,bench`` and ``--only coverage``;
       ``make corner-runs strict-count far-room-fault hit-bound-fault
       reset-check``
   * - R36
     - The protocol models did not hold the remap table write as the
       specification now orders it. The message model wrote the tag cache
       before the table and gave the write one error answer that was never
       carried out, the pipeline model gave it none, and no planted fault
       cancelled the swap on that answer as release 1.2 does (R32). Such a
       cancel after a failed write that the HBM controller carried out
       leaves the new vector in the table and the lines in their old
       slots, so the next fetch of the set's vector sends requests to the
       wrong slots.
     - medium
     - Both models send the table write first, answer it with errors that
       may have been carried out, send it again and write the tag cache
       only after the answer without error. The message model checks that
       only copy-in cancels, that the tag cache keeps the old vector until
       that answer and that the committed vector is in the table, with two
       error answers in the new run messages_table. Five new planted
       faults, the cancel of release 1.2 among them, are caught.
     - ``make model model-fault`` (commit cd5e0f8)
   * - R37
     - The fix of R33 had to reach a layout whose base layers are made.
       The rehearsal of a metal-only change (Run 33) routed the nets it
       tapped again whole, moved a 35 um reset leaf and a 39 um clock leaf
       onto new tracks and M6, named neither cell that the frozen check
       counted as added and removed, and was not a release.
     - high
     - eco/metal_eco.tcl on release 1.2's routed database (``make
       release-1.2``) builds the fix from five spares of islands 35 and
       40 and moves the metal revision to 1. Nets that only gain pins keep
       their wires and get a branch, the short local nets that lose a pin
       are routed again whole, and the script stops if any other net's
       wire changes (``make metal-eco-wire-fault``). The changed shapes lie
       on M2 to M5 and V1 to V4, eight masks. The frozen check's added and
       removed cells are the revision bit's tie-high and tie-low cells.
     - ``make release-1.2.1 metal-eco-masks metal-eco-wire-fault`` (Run
       40); frozen and equiv in runs rel121rec and rel121
   * - R38
     - A metal-only change can break timing that only a base-layer change
       could mend.
     - medium
     - The changed paths have at least +687 ps setup at SS and +76.5 ps
       hold at FF, and sign-off's slack passes in both modes at SS, TT
       and FF on the ECO's layout, so no spare buffer or new route was
       needed.
     - Run 40; slack and clocks in runs rel121rec and rel121
   * - R39
     - Release 1.2.1 needs the full sign-off of a release, not the six
       checks of the rehearsal: the lock, every check and own check, the
       record and the release bars, from clean clones.
     - high
     - ``make signoff`` signs off release 1.2.1's layout against the
       release 1.2.1 RTL with the frozen check started from release 1.2,
       once with ``--record`` and once with ``--release``, each from a
       clean clone with an empty build folder; the two runs' final DEF
       files are compared.
     - runs rel121rec and rel121
   * - R40
     - The documents described release 1.2.1 as planned and not built,
       and R29 spoke of nine further DRC draws where Run 39 has twelve
       seeds beyond the default.
     - low
     - The README, the release notes, the layout flow document and the
       runs table give release 1.2.1 as built and signed off; R29 names
       the twelve seeds.
     - README, release notes
   * - R41
     - Far answers waited behind near answers. The far response register
       serves the tracker and the swap engine, and both gave a shared
       write port (the line buffer's answer port, the swap buffer's write
       port) to near answer beats first, with no bound. Near answers at
       full rate held a far answer for thousands of cycles, and a burst
       of seven near copy-in answers held one for 14 cycles, so a lane
       FIFO was written while full and the decoder mixed two messages.
     - high
     - The swap engine reads ``B``'s copy-in lines once every line of
       ``A`` is in, so its near and far answers never meet at the buffer.
       In the tracker, port b of the line buffer takes near answers
       alone, port a takes mesh write beats, then far answers, then
       swap-buffer answers, and a refused answer shuts the read slots
       until the far receive path is idle. A far answer is held at most
       three cycles between idle cycles, and the Far port implementation
       bounds it at four (``rsp_stall_bounded``).
     - ``far_burst``, ``round_trip``
   * - R42
     - A swap write granted while near back-pressure held the output
       register put its first beat into the skid register, so its second
       beat was taken after a tracker hit was offered, and the hit reached
       the near port a cycle past its bound.
     - medium
     - The near port starts a swap request only when its first beat is
       loaded into the output register in that cycle, so both beats of a
       swap write are taken in consecutive cycles. The far port's
       three-entry message already checked room for all its entries.
     - ``swap``
   * - R43
     - A fill that gave a tag cache way to another set left the old set's
       counter word, so the new set's first access named a swap on counts
       it never made.
     - medium
     - A fill that gives a way to another set clears the way's counter
       word (counts 0, current epoch), and a hit that read the word before
       the tag write writes nothing back.
     - ``swap``
   * - R44
     - A core reset during a swap's write-out lost lines of both segments:
       the table still named the old slots, which held the other segment's
       lines, and the only copy in the swap buffer and the engine's state
       was dropped.
     - high
     - A core reset alone keeps the swap: the engine's record is cleared
       only while the core, link and APB resets are low together, a swap
       in hold is dropped, one in copy-in is cancelled with the mesh's
       writes put back, and a later one goes on with every unacknowledged
       write sent again. The swap's whole set is parked until it ends
       (Swap protocol, Core reset during a swap). Both protocol models
       hold the rule.
     - ``reset_core``; ``make model model-fault``
   * - R45
     - A link reset could hand the decoder a beat from a partly reset
       receive FIFO: the read pointers and synchronizers of the lanes took
       the asynchronous reset on different core edges while the decoder
       still ran, and a read completed with 32 stale bits and no error.
     - high
     - The core side of every link FIFO takes the link reset through both
       flops of its synchronizer, so all its flops take it on one core
       edge, and the decoder and the encoder stop on that edge. Each lane
       side resets only after its core side.
     - ``make link-reset-skew``
   * - K1
     - R44's record could be half updated: the core reset asserted
       asynchronously, so record flops took it on different edges, and
       a phase change or an acknowledgement could be split from the
       fields that go with it.
     - high
     - The core reset asserts through both flops of its synchronizer, so
       the whole core domain enters reset on one timed edge (Resets), and
       the record's clock stops on that edge.
     - ``reset_core``
   * - K2
     - A clear of the record formed from two asynchronous resets could
       clear some record flops and not others where the two pins meet.
     - medium
     - The clear is one flop fed by the three resets taken synchronously
       into the core domain.
     - ``reset_core``, ``reset_link``
   * - K3
     - A core reset during a link retraining held both resets low and
       cleared the record, losing a swap in write-out.
     - medium
     - The record is cleared only while the APB reset is low as well;
       power-up and the end of scan test hold all three low together
       (Integration notes, Resets and Scan test).
     - not in the bench; a copy of reset_core with the link held in reset
       around each core reset, not committed, lost no line
   * - K4 to K8
     - A reset of all three in copy-in also loses an answered mesh write;
       a swap that cannot end now also blocks its set across core resets;
       set-wide parked hits counted against the hit bound; the record after
       scan test; the models did not hold the change.
     - low to medium
     - Documents say "from admission on", give the outcome of a reset of
       all three, and state that a swap that cannot end holds its set
       until one (no resend limit is added). Set-wide parked lookups are
       not tag hits, and the hit-bound assertions exclude them. Both
       models hold the core reset in every phase.
     - ``reset_core``; ``make model model-fault``
   * - U1 to U7
     - Rules of R44 open to two readings: acknowledgements across a reset,
       a second send of a line while the first is unanswered, an invalid
       pinned way, the swap counters, ``STATUS`` bit 2, the table
       initialization during a swap, the HBM controller's order across a
       core reset.
     - low
     - Each is written in the specification or the interface; a line is
       never sent again while an earlier send is unanswered
       (``one_send_per_line``).
     - ``swap``, ``reset_core``
   * - Q1
     - A hit that read its way's tag word before a fill gave the way to
       another set could still name a swap candidate, pinning a way that
       held the other set.
     - high
     - Such a hit names no candidate (Access counters).
     - ``swap``, ``miss`` (assertions); no directed case
   * - Q2
     - R43's counter clear could wait without bound for a free write slot
       under hits at full rate, and the next tag write waited behind it.
     - medium
     - The read slot decided after the tag write stays empty, so the
       clear is written within six cycles.
     - ``workload``, ``swap`` (assertion)
   * - Q3 to Q13
     - R41 to R45's rules open to two readings or out of date: the far
       port's idle condition, the slot shut in the cycle of a refusal,
       answers without data at the write ports, the near grant's reading
       and its path from ``near_req_ready``, the swap guard under near
       back-pressure, a clear meeting a write-back, the swap duration
       figures, the encoder's owed entries at a link reset, a lane clock
       that stops during a reset, the table initialization during a swap,
       and how many vector fetches can delay a late write.
     - low
     - Written in the specification and the Far port implementation,
       except the last two: software starts the initialization only with
       ``STATUS`` bit 2 clear, and the number of fetches waiting for a
       fill slot is left unbounded in the text (open in the README).
     - documents
