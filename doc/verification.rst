Boaster-FMC verification
========================

The top-level testbench ``tb_boaster_fmc`` checks ``boaster_fmc`` against
the specification (Boaster-FMC specification) and the interface
description (Boaster-FMC interface). It was written from those two
documents and the constants of ``fmc_pkg``, without reference to the rest
of the RTL. The design stands once in it, as ``dut``, with every port
driven or observed by an agent of the bench. The corner probe, which
reads names inside the design, is kept apart from the bench in
checks/corner and is bound in only for the three corner runs (Corner
runs) and for the strict count of the hit bound (Strict count of the hit
bound). The bench is listed in the bench entry of ``design.json`` and
runs in Verilator 5 (``--binary --timing``) and in the four-state
simulator.

Bench structure
---------------

.. list-table:: Parts of the bench
   :header-rows: 1

   * - part
     - file
     - function
   * - bench top
     - ``tb/tb_boaster_fmc.sv``, ``tb/tb_reset_swap.svh``
     - clocks, resets, feed-through check, the test programs
   * - mesh agent
     - ``tb/tb_mesh_agent.sv``
     - issues reads and writes with up to 256 ids outstanding, can pause
       a write between its beats, takes responses with a configurable
       ready rate
   * - near memory
     - ``tb/tb_near_memory.sv``
     - HBM controller: answers every request once (read two beats, write
       one beat of noise), fixed round trip plus random jitter, answers out
       of order across ids, ``near_req_ready`` at a random rate or low in
       runs of random length, error injection, drops everything while
       ``core_rst_n`` is low, holds the remap table in its top 32 MiB; can
       hold its answers until the test releases them back to back
   * - PHY
     - ``views/d2d_phy.v``
     - lane-level model: drives ``d2d_tx_clk`` and the four receive lane
       clocks, each a delayed copy of the transmit clock (0, 170, 340 and
       85 ps), samples the transmit lanes on their forwarded clocks, and
       offers one 128-bit flit per cycle in each direction on its far side;
       the bench can hold all five clocks for whole periods, each keeping
       its phase
   * - far memory
     - ``tb/tb_far_memory.sv``
     - parses link messages, carries out each request when it has arrived
       whole and answers it once after a random latency and in any order,
       error injection, lone flits between answers; on a flush drops its
       unsent answers and acknowledges with the flush number, in order,
       after an optional delay or once the test releases them; fails any
       flush in a phase that sends no reset and no bad flit
   * - APB master
     - ``tb/tb_apb_master.sv``
     - APB3 transfers with a time-out on ``apb_pready``
   * - control check
     - ``tb/tb_control_check.sv``
     - no control output is X or Z once its domain has left reset
   * - reference model
     - ``tb/fmc_*.svh`` in ``fmc_tb_pkg``
     - address map, SEC-DED code of the remap word, sparse physical
       memories, and the logical memory image with the expected outcome of
       every mesh request
   * - hit judgement
     - ``tb/fmc_hit_judge.svh`` in ``fmc_tb_pkg``
     - tag cache contents as far as the ports show them, the requests that
       must be tag hits, and their time to the port (Must-hits judged by
       the testbench)

Both memories start with data that names its logical line under the
identity vectors: word ``w`` of logical line ``L`` is
``{L, 2'b01} ^ (32'h9E37_79B9 * (w + 1))``. The remap table reads as
identity words until a test writes it. A request sent to a wrong slot
therefore returns data that the reference model rejects, and its report
names the line whose data came back.

Checks in every run
-------------------

The reference model takes each mesh request when its last beat is taken.
A write updates the logical image at that point and a read records the
image as its expected data, which gives the order rule of the interface
description (a read returns the data of the last write accepted before
it). On every response it checks the id, the write flag, the number of
beats, the error flag and the data, and that write and error responses
carry zero data. Every mesh request must get exactly one response, and no
request may be outstanding at the end of a run. A write that got an error
answer, or that a core reset cut, makes its line unknown until the next
write.

Each data request seen at a port is mapped back to its logical line
through the vectors written to the remap table so far. It must belong to
an outstanding mesh request in the same direction, and to the oldest one
outstanding to that line. Outside sets under swap, a mesh request that
was answered without error must have reached a port exactly once (or at
least once when a link reset fell inside it), and a request into the
unmapped range or with an uncorrectable remap word must reach none. A
vector fetch must read a line of the table for mapped sets that some
outstanding request needs. A write into the table is either a whole line
of identity words (initialization) or one masked word, which must be a
clean word of its set with a vector that is a permutation of the eight
slots. At the end of every run but workload, miss, ecc and round_trip,
the physical memories are compared with the image, line by line, under
the vectors of the table.

.. list-table:: Protocol checks
   :header-rows: 1

   * - port
     - checks
   * - mesh
     - a held response beat does not change; a write's second beat is
       taken in the cycle in which it is offered; first beats are taken on cycles
       of one parity between resets (the cycle before a read slot);
       ``mesh_req_ready`` and ``mesh_rsp_valid`` low during a core reset;
       ``mesh_req_ready`` stays low for at least 256 cycles after the core
       reset
   * - near
     - a held request beat does not change; a write has two beats and a
       read one; a data write has all mask bits set; no address beyond
       8 GiB; an id below 32 is not reused before its answer;
       ``near_rsp_ready`` high; ``near_req_valid`` low during a core reset
   * - far
     - all four lanes valid together; headers with their zero fields
       clear; pad flits zero; messages contiguous unless cut by a flush;
       a flush marker after at least eight idle cycles, whose second flit
       carries ``24'hF1A5C0`` and the flush number on every lane; a number
       that repeats neither the last flush nor one whose acknowledgement
       is owed, where only a reset of the core and link together starts
       the numbers again; a
       marker cut short only within 200 cycles of a reset; no request
       between a flush and the last acknowledgement owed; no tag reused
       before its answer; far line addresses within the far slots of
       mapped sets; lanes idle during a link reset; requests that complete
       between a core reset and the next flush are taken as sent before
       the reset
   * - feed-through
     - ``ft_out`` equals ``ft_in`` of two core cycles before, and is zero
       during a core reset and up to the fourth core edge after the pin
       rises (the third when the pin rises on an edge); ``ft_in_valid`` is
       held high over that time
   * - APB
     - every transfer completes within 400 cycles
   * - all
     - control outputs not X or Z after their reset, and no field of a
       valid mesh response, near request or transmit flit X or Z
       (four-state only)

A run stops at the eighth error (``+error_limit=N`` sets another count)
and at 100 us of simulated time. Twelve
thousand core cycles without a response while requests are outstanding
count as an error.

Runs
----

Each run starts with all three resets, waits for ``mesh_req_ready`` and
the acknowledgement of the first link flush, and reads ``ID``. The near
round trip is the stated one, 2 x ``TRACKER_ENTRIES`` - 12 cycles (4 with
the 8 entries of ``fmc_pkg``), unless the table says otherwise. Counts
that scale with the tracker are given in ``TRACKER_ENTRIES``. Findings R1
to R12, S1 to S6 and V1 are those of the design review (Design review).

.. list-table:: Runs
   :header-rows: 1

   * - run
     - what it does and checks
     - findings and cases covered
   * - ``+test=workload``
     - 64 warm sets, then 1200 mixed near hits, 500 writes and 500 reads
       back to back; each phase is measured over its middle 80%; no vector
       fetch after the warm-up; fails when a phase runs below 500 requests
       per 1000 cycles, a hit takes more than 7 cycles, two hits take
       different times, or a response comes more than
       4 x (12 + round trip) cycles after its request; prints the figures
       below; then 2400 mixed near hits at the full rate with answers out of
       order and ``near_req_ready`` low for runs of 1 to 40 cycles (3% of
       cycles start one), and 600 near hits with 30% of the writes sending
       their second beat one to six cycles late; no hit in either phase may
       take more than 7 cycles less near back-pressure and the cycles in
       which the mesh held back its second beat
     - R2, R11 (rate with counters active), R12, S6, H2, admission and
       issue order under back-pressure
   * - ``+test=far``
     - 900 reads and writes, mostly far, to 384 lines with repeats; far
       latency 10 to 150 cycles, 3% error answers at both ports, near
       answers out of order, ``near_req_ready`` 70%, ``mesh_rsp_ready`` 80%,
       a lone flit and an idle cycle before 5% of the far answers (a half
       pair that the block drops); at least one error must reach the mesh;
       then 40 far hits one at a time on an idle link, whose reads must
       leave the transmit pins within the bound of the specification (Far
       hit at the pins); then 600 near and far hits to the same lines at
       the full rate, 30% of the writes with their second beat 1 to 20
       cycles late, every near hit within 7 cycles less back-pressure and
       held second beats
     - far path with lane skew and out-of-order answers, far-hit latency,
       late second beats at both ports
   * - ``+test=miss``
     - back-to-back misses to one set (one fetch); a second miss to a set
       0 to 24 cycles after the first (one fetch each); writes and reads
       of one line back to back on a cold and on a warm set; 24 misses to
       different sets (one fetch each); four sets on a fresh index fetched
       once each over two rounds and a fifth kept after its fill; six sets
       on one index twice over; requests into the unmapped range alone and
       between hits; misses to 8, then 3, then 8 lines of a cold set with
       the fill answer held, whose replays must reach the near port in the
       round-robin order of their entry numbers (``near_req_id``); then 3
       misses with two held near hits after the second, so the entries that
       wait are not contiguous and the first replay must take the one
       waiting entry above the last replayed one (entries 4, 0 and 1 after
       entry 2)
     - R1, R3, replay order
   * - ``+test=swap``
     - other sets fill the lower ways of each index first, so the three
       swapped sets sit in ways 1, 3 and 2; two misses to one set two
       cycles apart; 12 accesses to the near segment, then segment 3 at a
       steady rate: copy-in must begin after access 28
       (12 + ``SWAP_THRESHOLD``) and before access 29; reads and writes to
       both segments during copy-in, including the last lines; a write or
       read to both segments every three cycles through write-out, commit
       and release; each line is read once by copy-in; the committed
       vector, written only after every write-out line was answered;
       later requests at the new slots; four other sets on the same index,
       then the swapped set again; a second set whose naming request is
       followed at once by a write and read of one line of ``A`` and
       2 x ``TRACKER_ENTRIES`` requests to both segments must still swap;
       15 back-to-back accesses to a third set name no candidate and the
       16th does, followed at once by misses to three cold sets of its
       index; two swaps of cold sets beside near hits at the full rate
       (reads, then writes), each named by every fourth request of the
       stream, which must commit while the traffic runs and within
       10,000 cycles of copy-in (the derived longest swap plus round
       trips) and keep every hit within 7 cycles; writes to one line of a
       far segment back to back, one of them naming the candidate; a
       swap beside near-hit writes at the full rate, half of them with
       their second beat 1 to 20 cycles late (at least 20 such writes),
       under the same conditions, every hit within 7 cycles less held
       second beats; physical memories compared with the image; hits to
       the set swapped with segment 2 after its commit, with no vector
       fetch and no change of ``ECC_CORRECTED`` or ``ECC_UNCORRECTABLE``;
       during the copy-in of a further swap, with far answers held, seven
       rounds of one read of ``A`` (parked) and one write to ``B`` with its
       second beat 8 cycles late, each write answered within 400 cycles,
       and the swap then committed; with ``EPOCH_CYCLES`` at 1 and
       ``SWAP_THRESHOLD`` at 2, four far hits to one segment exactly 128
       cycles apart name no candidate; at threshold 127, four sets of one
       index read 20 times each in segment 5, then at threshold 10 a fifth
       set of that index, filled over one of their ways, must name its
       swap on its tenth access and not before; ten swaps written out
       beside near hits to two cached sets at the full rate, 75% writes,
       with ``near_req_ready`` low in 40% of cycles and a near round trip
       of 1 to 4, every hit within 7 cycles less back-pressure
     - R3, R5, R11 (candidate choice and counts of back-to-back
       accesses), S4, swap progress under full-rate traffic, late second
       beats beside a swap, check byte of a committed vector, counter
       ageing over the whole epoch field, counts of a refilled way, swap
       write grant under near back-pressure (Faults of release 1.2.1)
   * - ``+test=swap_cancel``
     - after mesh writes merged into the buffer: a far error answer during
       copy-in, a link reset during copy-in with reads of ``A`` and ``B``
       waiting, a near error answer during copy-in; each must cancel
       (``SWAPS_CANCELLED``), keep the identity vector and keep the written
       data in its original slot; swap enable is cleared once copy-in
       runs, so that the replayed requests do not name the candidate
       again; a link reset during write-out must replay it and commit;
       reads parked in copy-in, a link reset, and 24 accesses that name the
       candidate again at once, after which the swap must complete;
       ``STATUS`` swap active during copy-in; a near error answer to a
       copy-in read while near-hit writes run at the full rate, after which
       500 writes must be taken in 1000 cycles; the far answer to write-out
       line 1 held 800 link cycles, with no remap table write before it;
       one and then two error answers to a remap table write, and error
       answers to write-out lines and write-backs at both ports, each of
       which must be sent again (Resent writes of a swap); after each, reads
       of ``A`` and ``B`` must return their own data and the memories must
       agree with the table
     - S1, R8 (write-out replay), R33, H1 in part (Not checked)
   * - ``+test=ecc``
     - remap words with a single error in a vector bit, check bits 2 and 6,
       a spare bit and a tag bit (corrected); check bit 7 flipped (ignored);
       a double error, a clear valid bit, another set's tag, a double error
       in the check byte (uncorrectable, every waiting request gets an
       error); ``ECC_CORRECTED`` and ``ECC_UNCORRECTABLE``; an
       uncorrectable word is fetched again; a vector fetch answered with an
       error fails its waiting requests and is fetched again; repaired
       words are used; the fetch answered with an error follows a clean
       fill, so its error cannot come from the last fill
     - remap word decode
   * - ``+test=apb``
     - register defaults, ``REVISION`` among them (the release of
       ``+release_major`` and ``+release_minor`` with the metal revision of
       ``+metal_revision=N`` in bits 3:0, 0 by default);
       writes and reads during traffic; every field bit of the read-write
       registers written as 0 and 1; writes to ``ID`` and ``REVISION``
       complete without ``apb_pslverr`` and change nothing; five unlisted
       addresses give ``apb_pslverr`` and change nothing; table
       initialization of 16 sets with garbage words, with
       ``mesh_req_ready`` low while its lines are written; 48 one-line
       initializations started around and between a write's beats (Table
       initialization and core reset between a write's beats); an
       initialization of 2^20 + 8 sets still busy after 400 cycles, ended
       by a core reset; at threshold 1, a miss whose vector answer is held
       until that initialization has started must name no candidate (no
       swap active, no copy-in read, ``SWAPS_DONE`` 0); accesses to core
       registers during that reset complete within two cycles with
       ``apb_pslverr`` and change nothing, and ``REVISION`` reads as after
       reset within two cycles; at nine APB periods from 3 to 25 ns,
       ``CTRL`` written 0 and 1 must read back unchanged after accesses to
       other registers
     - R9, S2, L3, ``CTRL`` held between accesses, ``REVISION``
   * - ``+test=reset_core``
     - all three resets together, then a core reset while the first flush
       waits for its acknowledgement, which the far side sends only after
       the next flush: ``STATUS`` link up must stay low and no far request
       may leave on it, and four far reads are answered after the new
       acknowledgement with no third flush; core reset asserted inside a far
       write message; a read presented from the first cycle after the reset
       must be the first request taken; the flush must follow and be
       acknowledged; vectors are fetched again; ``CTRL``, ``SWAP_THRESHOLD``
       and ``EPOCH_CYCLES`` written before the reset read back and act (no
       swap with swap enable clear, a swap at threshold 8 where 16 would not
       name one); a second core reset with near reads outstanding; with
       ``EPOCH_CYCLES`` 200 a far segment overtakes 100 near accesses in
       fewer than 116 accesses; four core resets of two cycles (the shortest allowed) at different
       points of far write traffic (the flush must still keep its idle gap);
       the far side answers every flush with a read answer of noise ahead of
       the acknowledgement, which the block must drop; eight core resets
       that cut a write between its beats (Table initialization and core
       reset between a write's beats); twelve swaps cut by a core reset in
       copy-in, in write-out and around the remap table write, after which
       every line of both segments must read its data (Swaps cut by a core
       reset)
     - R6, R7, R9, R11 (ageing), S5, V1, L4, swaps cut by a core reset
   * - ``+test=reset_apb``
     - threshold 8 written, then swap enable cleared by the last access
       before the traffic: 40 accesses to a far segment swap nothing
       (``SWAPS_DONE`` 0, identity vector); APB reset alone during
       traffic; traffic goes on; ``ID`` read in the first APB cycle after
       the reset; registers back to their defaults; the core copy of swap
       enable follows (the segment is then swapped); then, with the APB
       clock at 3 ns, swap enable cleared again and the threshold written:
       40 accesses to a second set swap nothing; swap enable set and
       another register written: the second set is swapped and ``CTRL``
       reads 1
     - APB reset, ``CTRL`` reaching the core
   * - ``+test=reset_link``
     - eight link resets with far requests outstanding: with answers
       waiting at the far side, with answers on the lanes, with a write
       message on the lanes (a round fails when the far side does not
       reach its state), and at random; held from one to 16 cycles and
       released at eight phases between lane clock edges; a read answer of
       noise ahead of each acknowledgement; a far read right after each;
       near traffic goes on; ``STATUS`` link up low during a long reset;
       then two and three link resets, each after the far side has taken
       the previous flush and before it acknowledges (acknowledgements
       delayed by 60 cycles and sent in order); then
       2 x ``TRACKER_ENTRIES`` far reads at once; then two flushes that no
       reset precedes, each while ``TRACKER_ENTRIES`` far writes stream
       out, started by a header with an unknown opcode and by the last
       acknowledgement sent again after its gap
     - R8, S5, flush numbers, flush gap without a reset
   * - ``+test=round_trip``
     - 600 near hits at a round trip of 60 cycles (figure below); 600 near
       hits with ``mesh_rsp_ready`` at 30%, where no request may wait more
       than 600 cycles (about three times the longest wait seen with 16
       entries, 216 cycles); then read round trip 8 and write round trip
       150 with jitter: writes and reads of the same lines, whose write
       answers carry noise; then 1000 near-hit reads of four sets at the
       full rate and the stated round trip with one far read of a cached
       set among them, which must be answered within its time alone plus
       2 + 3 x 4 + 2 x ``TRACKER_ENTRIES`` cycles, every near read within
       4 x (12 + round trip) and no link flush
     - R2 (rate beyond the stated round trip), S3, far answers beside
       near read data (Faults of release 1.2.1)
   * - ``+test=far_burst``
     - ``near_req_ready`` at 70%; a swap in copy-in; the far side holds
       its answers while 2 x ``TRACKER_ENTRIES`` far reads are issued,
       then sends all of them back to back; every request answered and
       the swap committed; then a second swap, with far read hits one at
       a time, 8 to 13 cycles apart, from its copy-in to its table write.
       Each hit must be written into the transmit FIFO by E5, judged from
       the pins: a message that leaves after an idle lane cycle had its
       last entry written at most four transmit periods before its header
       left (Far hit at the pins), and each later entry at least one core
       period after the one before it. At least one hit must leave right
       behind a swap write message. Then a third swap whose copy-in
       answers both memories hold, with ``TRACKER_ENTRIES`` far reads of
       the tracker, in three rounds: the far answers are released back to
       back and, 4, 10 and 16 cycles after the first leaves the far side,
       at least seven held copy-in answers of the near side back to back;
       no link flush, every request answered with its data and the swap
       committed
     - R4, swap engine's far turns beside far hits, far answers beside a
       burst of near copy-in answers (Faults of release 1.2.1)
   * - ``+test=far_room``
     - 17 directed tries, one at each seventeenth of the PHY clock period
       against the core clock. With the PHY held, two far writes leave six
       entries in the transmit FIFO, and a far write, four far reads and a
       far read hit follow in consecutive read slots, so that the hit's
       slot is decided at far work 7 with the room flags short in c-2 and
       c-1. The probe follows every slot decided at far work 7 with the
       flags short to the cycle in which a far read hit would have been
       taken, and at least 4 tries must find such a hit after E7 plus far
       back-pressure. Then 3000 requests, a fifth of them near hits and
       half of the far ones writes, on lines of their own, far latency 2
       to 12 link cycles, while every clock of the PHY is held for 1 to 8
       periods up to 40 core cycles apart, and 3000 far requests, 70%
       writes, with holds of 1 to 3 periods up to 30 cycles apart. The
       room flags must show no room in both cycles before E0 of some far
       hits, of some with far work 5 or 6 at the decision, and while a far
       request is offered; every far hit must reach the FIFO by E7 plus
       far back-pressure, timed by the probe without a limit of history;
       memories compared
     - far corner of the admission rule, H9; a work limit of 7 (``make
       far-room-fault``)
   * - ``+test=cancel_waiter``
     - on two sets, copy-in with the far answers held, a read of ``A`` and
       one of ``B`` parked, a write and a read of the line of ``A`` and a
       write of the line of ``B`` behind them; the swap cancelled by a
       link reset, then on the second set by a far error answer; each
       cancel must find a request waiting behind a parked one; every
       request answered, identity vectors, memories compared
     - C6 and A3 (cancel with requests behind parked ones)
   * - ``+test=swap_cost``
     - a swap beside full-rate near-hit reads and one beside writes, every
       fourth request of the stream to the swapped set until copy-in; from
       copy-in to the table write no read slot shut twice by the guard
       within one wait, at most 33 (reads) and 65 (writes) shut by the
       guard, at most 65 lost in all. Failed on the RTL of release 1.0
       (Run 27), passes since the guard was mended (Run 29)
     - swap cost (Arbitration and admission, Cost)

The protocol check (Protocol model check, section Bench tests from the
counterexamples) names fifteen cases. They are parts of the runs
above. The bench cannot time a request to a given pipeline edge, so the
cases that need one are approached by sweeping or streaming requests
across the window, and a hit on the exact edge is not confirmed.

.. list-table:: Protocol check cases
   :header-rows: 1

   * - case
     - run and part
   * - ``link_flush_double_reset``
     - reset_link, two link resets inside one flush round trip with far
       writes outstanding
   * - ``link_flush_triple_reset``
     - reset_link, three link resets inside one flush round trip
   * - ``swap_parked_after_cancel``
     - swap_cancel, reads parked in copy-in and the candidate named again
       after the link reset
   * - ``swap_cancel_waiting_read``
     - swap_cancel, reads of ``A`` and ``B`` waiting when a link reset
       cancels copy-in
   * - ``swap_commit_write``
     - swap, writes every six cycles through write-out, commit and release
   * - ``swap_release_waiting_read``
     - swap, reads of the last lines of ``A`` and ``B`` during copy-in
   * - ``swap_old_vector_release``
     - swap, reads every six cycles through commit and release
   * - ``swap_copy_in_merge``
     - swap, a write and then a read of a line of ``B`` during copy-in
   * - ``swap_hold_write``
     - swap, a write and a read of one line of ``A`` right behind the
       naming request of the second set
   * - ``swap_candidate_evicted``
     - swap, misses to three cold sets of the index right behind the
       naming request of the third set
   * - ``fill_same_edge_miss``
     - miss, a second miss 0 to 24 cycles after the first
   * - ``fill_stale_miss``
     - miss, the same sweep
   * - ``same_line_younger_request``
     - miss, writes and reads of one line back to back
   * - ``swap_waiter_admission``
     - swap, writes to one line of a far segment back to back, one of them
       naming the candidate; cancel_waiter, both cancels
   * - ``swap_table_write_error``
     - swap_cancel, one error answer and two in a row to the remap table
       write of a committing swap, each sent again and the swap committed

Both protocol models hold the remap table write of a committing swap and
its error answer. The write is sent before the tag cache write, an error
answer sends it again whether or not the failed write was carried out,
and the tag cache takes the new vector only with the answer without
error. The message model checks that only copy-in cancels a swap, that
the tag cache keeps the old vector until that answer and that the
committed vector is in the table. The pipeline model checks that the
commit's tag write waits for the answer. In ``make model model-fault`` at
commit cd5e0f8 every run passed and every planted fault was caught, the
cancel of release 1.2 among them (``fault_table_error_cancel``). With
that cancel and a failed write that was carried out, the table keeps the
new vector and the tag cache the old one
(``fault_table_error_cancel_landed``). The bench's near memory never
carries out a write that it fails, so only the models reach that case.

.. list-table:: Model runs with error answers to the table write (commit cd5e0f8)
   :header-rows: 1

   * - run
     - error answers
     - states
     - search time
     - commits after the error answers (states)
   * - ``messages_base``
     - 1
     - 4,589,727
     - 187 s
     - 38,227
   * - ``messages_table``
     - 2
     - 7,210,107
     - 88 s
     - 38,227
   * - ``pipeline_base``
     - 1
     - 5,344,878
     - 125 s
     - 286,632
   * - ``pipeline_traffic``
     - 1
     - 13,295,206
     - 114 s
     - 822,080

Resent writes of a swap
-----------------------

The last phases of swap_cancel answer writes of the swap engine with an
error and judge the resend at the ports (Boaster-FMC specification, Swap
protocol). The near memory model fails an armed write before its data
lands. The far model fails it in its answer, after the data has landed,
so a missing far resend is seen only in the count of writes. Each case
counts the writes of its line at the port, reads ``SWAPS_DONE`` and
``SWAPS_CANCELLED``, checks the vector in the remap table and reads lines
of both segments afterwards. In the table write cases the model answers
every try after the first 200 cycles late, and the swap engine must not
be idle (``STATUS``) while the table write is still unanswered.

.. list-table:: Error answers to the swap engine's writes in swap_cancel
   :header-rows: 1

   * - write answered with an error
     - outcome checked
   * - the remap table write, once
     - the table line written twice, one table word taken, 1 swap done and
       0 cancelled, the new vector
   * - the remap table write, twice in a row (the model is armed again as
       soon as the first error is taken)
     - the table line written three times, one table word taken, 1 swap
       done and 0 cancelled, the new vector
   * - write-out line 31, near and far at once
     - each line written twice, the swap done and none cancelled
   * - near write-back of a written line of ``A``, after a far error
       answer in copy-in
     - the line written twice, the swap cancelled, the identity vector
   * - far write-back of a written line of ``B``, after a near error
       answer in copy-in
     - the line written twice, the swap cancelled, the identity vector

The checks run in every swap_cancel run, with no plusarg, so sign-off's
bench, gatesim and mutants judge them, and ``make table-write-resend``
makes the same run in four states. With the swap engine of release 1.2,
which cancels the swap on a failed table write, the run fails both table
write cases (written once, 0 done, 1 cancelled, vector fac688 where
fac60a is due, and the second error never sent). With the near or the far
retry mask of the swap engine held at 0 in a copy of the RTL, the run
fails the line cases of that port (written once), and the near copy also
on the data read back. The RTL passes.

Faults of release 1.2.1
-----------------------

Three faults of release 1.2.1, the first in two cases, are reproduced at
the ports by phases of the far_burst, round_trip and swap runs. The
sign-off bench is limited to twelve runs, so each phase joins the run
whose theme it shares, and those three runs fail on that RTL until it is
mended. Each phase fails through the bench's own checks, so a run without
RTL assertions fails too.

.. list-table:: Phases for the faults of release 1.2.1
   :header-rows: 1

   * - fault
     - run and phase
     - check that fails on release 1.2.1
   * - a far answer waits while a swap's copy-in answers stream from the
       HBM controller
     - far_burst, third swap: seven copy-in answers released back to back
       4 cycles after the first far answer leaves the far side
     - wrong read data for the tracker's far reads, and a link flush that
       no reset or bad flit preceded
   * - a far answer of the tracker waits while near read data is written
       in every cycle
     - round_trip, a far read among 1000 near-hit reads at the full rate
     - the far read's time to its answer against its bound
   * - a swap near write granted while its first beat can only enter the
       near port's skid register
     - swap, ten swaps written out beside near hits with
       ``near_req_ready`` low in 40% of cycles
     - a near hit over 7 cycles less back-pressure (hit judgement and the
       phase's own figure)
   * - a set filled into a way keeps the access counts of the set that it
       replaced
     - swap, a fifth set filled over a way whose segment 5 counts 20
     - the access that names the swap, which must be the tenth

The far read of round_trip is bounded by its own time on an idle block
plus the waits that the documents admit: two cycles because its hit may
reach the transmit FIFO at E7 instead of E5, four cycles for each of the
three lane entries of its answer, the longest that the far response
register may hold a beat while answers arrive back to back (Far port
implementation, FIFO depths), and two cycles for each tracker entry,
whose read data beats the egress may send first (Boaster-FMC
specification, Line buffer read ports). With a far latency of 20 link
cycles that is 42 + 30 = 72 cycles.

.. list-table:: Results on release 1.2.1 (commit 5ef073d)
   :header-rows: 1

   * - run
     - four states, seeds 1 and 2
     - Verilator 5.046, assertions off
   * - far_burst
     - seven mesh reads with wrong data (``mesh read id 136 line 00e20141:
       read f233c8cd..9dbf7cbc, expected the initial data of line
       00e20141``), then a read not answered in 2000 cycles; the lane FIFO
       assertion of ``fmc_rx_lane`` fires
     - one read with wrong data, then ``link flush 2 with no reset and no
       bad flit from the far side before it``
   * - round_trip
     - ``far read of line 00e6a1a1 among near-hit reads answered 1938
       cycles after its first beat, over the bound of 72``
     - the same
   * - swap (counts)
     - ``set 0085d3 filled over a way with counts: swap named after 1
       accesses to segment 5, expected 10``
     - the same
   * - swap (grant)
     - 5 and 2 near hits 8 cycles after their first beat less
       back-pressure; the assertion ``swap engine beat taken ahead of a
       tracker beat`` fires 20 and 18 times
     - one near hit at 8

In four states far_burst failed at seeds 1 to 8 with wrong read data,
followed at seeds 4, 5, 7 and 8 by the flush. It fails in its first
round, and with a delay of 10 or 16 cycles as the only round it failed
the same way (seed 1). round_trip failed at seeds
1 to 8 with the same wait. The swap phase for the grant
failed at seeds 1 to 16. With three swaps instead of ten it failed at 11 of
those 16 seeds, and with half the hits writes at 3 of the first 8, so the
run writes out ten swaps with 75% writes. With assertions on, Verilator
stops far_burst and swap at the first failed RTL assertion, before the
bench's lines.

Each phase passed on release 1.2.1 in a copy of the bench whose stimulus
cannot reach the fault (four states, seed 1): near answers 200 cycles after
the first far answer in all three rounds, 50 near reads around the far
read (answered in 42 cycles, its time alone), three sets on the index so
that the fifth set fills an empty way (swap named on the tenth access),
and ``near_req_ready`` always high (longest hit 5 cycles). With
assertions off the twelve runs took 6.6 s of Verilator time together,
swap the longest at 1.5 s and 57 us of simulated time. far_burst stopped
at its eighth error after 0.1 s, so its time on a mended RTL is not yet
measured.

Revision register
-----------------

The apb run reads ``REVISION`` after reset, after writes to it, and
during a core reset, where it must answer within two APB cycles. It
expects the release given by the design description, whose every run
carries ``+release_major=1 +release_minor=3 +metal_revision=0`` for
release 1.3. A
later release or a metal-only variant then changes the RTL and the
design description, not the bench. A run without the release plusargs fails at each read of the
register, and a value that does not fit its field (above 255, or above
15 for the metal revision) fails the run at its start. Before the
register was in the RTL, every read of 0x030 returned 0 with
``apb_pslverr`` and every write completed with ``apb_pslverr``, six
errors in Verilator and in four states, with every other check of the run
passing; with the register in the RTL the run passes (run rel12rec).

Each way of expecting a wrong value was seen to fail on the RTL of
release 1.2, in four states at seed 1. With ``+metal_revision=3`` the run
expects 0x0001_0203 and fails at all three reads (``REVISION after
reset: read 00010200 with pslverr 0, expected 00010203``). With
``+release_minor=3`` ahead of the design description's plusargs it
expects 0x0001_0300 and fails the same way (``expected 00010300``), and
with no release plusargs at all it fails with ``no expected release
given``. The metal revision has no default either: the apb run without
``+metal_revision`` fails the same way at all three reads (four states,
seed 1, commit a832b84). Release 1.2.1's design description passed
``+metal_revision=1`` to every run, and release 1.3's passes
``+release_minor=3 +metal_revision=0``. On the RTL of metal revision 1,
``+metal_revision=0`` ahead of the design description's plusargs fails
the same way (``read 00010201 with pslverr 0, expected 00010200``).

Table initialization and core reset between a write's beats
-----------------------------------------------------------

Design review items L3 and L4 are covered by one phase of the apb run and
one of the reset_core run, with the reference model checking every answer
and the data. The mesh agent can hold a write's second beat until the test
releases it, or for a fixed number of cycles. At a core reset it drops a
write whose second beat is owed, because the mesh side is reset with the
core domain, and presents again only a request whose first beat was not
taken.

In the apb run each round initializes one table line of eight sets whose
remap words were garbage, and a read of the write's line follows the
write. The bench places the command's start against the write's beats
from the pins alone. The command cannot start before the setup phase of
its APB write to ``INIT_START``, and it has started before that write
completes (an access to a core register completes when the core side has
acknowledged it, Boaster-FMC interface, Registers) and before the first
beat of its table line is taken at the near port. Between these pin events
lies the window of the command's start. A round is placed when its first
beat comes before the window and its second after it (command between the
beats), when both beats come before it, or when the first beat comes after
it (command before the first beat). A round with a beat inside the window
is not placed. The bench prints it under its name and counts it, and no
check relies on its position.

In the first twelve rounds (near and far hits, APB clock at the interface's
10 ns) ``INIT_START`` is written 4 or 12 cycles after the write's first
beat, and the second beat is offered 1, 3 or 10 cycles after that APB
write has completed. The window is 42 to 51 core cycles long there, and
every one of these rounds must be placed between the beats. The beat must
be taken in the cycle in which it is offered, no first beat may be taken
from that completion to the last beat of the table line, and a near write,
decided at E4 before the command started, must reach the near port ahead
of the line.

The 36 rounds near a first beat run with the APB clock at 1 ns, which
shortens the window to 6 to 11 core cycles. This is faster than the
interface's 100 MHz and faster than the core clock, and it serves only to
place the start. For each of near and far hits, ``INIT_START`` is written
0 to 6 cycles after the write's first beat, or the write is offered 4 or
12 cycles after ``INIT_START``, with the second beat 1, 3, 10 or 20 cycles
late. No first beat may be taken from the end of the window to the last
table line beat, and a near write whose first beat comes more than four
cycles before the window (so that its E4 decision precedes the command)
must reach the near port ahead of the line. The phase fails unless the
pins place at least one round in each of the three positions and at least
one write is offered after the window, when the command had started for
certain.

.. list-table:: Rounds near a first beat (apb, seeds 1 to 3 in four states and the sign-off bench check; near and far writes alike)
   :header-rows: 1

   * - order
     - second beat late by (cycles)
     - position by the pins
     - start window by the pins (cycles from the first beat)
   * - ``INIT_START`` 0 cycles after the first beat
     - 1, 3
     - not placed, second beat inside the window
     - 1 to 10 after
   * - ``INIT_START`` 0 cycles after the first beat
     - 10, 20
     - between the beats
     - 1 to 9 after
   * - ``INIT_START`` 2 cycles after the first beat
     - 1
     - after both beats
     - 3 to 9 after
   * - ``INIT_START`` 2 cycles after the first beat
     - 10, 20
     - between the beats
     - 3 to 9 after
   * - ``INIT_START`` 4 cycles after the first beat
     - 3
     - after both beats
     - 5 to 10 after
   * - ``INIT_START`` 4 cycles after the first beat
     - 10
     - between the beats
     - 5 to 10 after
   * - ``INIT_START`` 6 cycles after the first beat
     - 20
     - between the beats
     - 7 to 13 after
   * - write 4 cycles after ``INIT_START``
     - 1, 3, 10, 20
     - not placed, first beat inside the window
     - 5 before to 7 after
   * - write 12 cycles after ``INIT_START``
     - 1, 3, 10, 20
     - before the first beat
     - 29 to 40 before

Of the 36 rounds, 12 place the command between the beats, 4 after both
beats and 8 before the first beat, and 12 are not placed. In the rounds
placed before the first beat, the write was offered in the first cycle
after the window, so the command had started 2 to 12 cycles before the
offer, and the first beat was taken 23 or 24 cycles after the last table
line beat. Every round of the first twelve is
placed between the beats.

In the reset_core run, eight core resets each cut a write, with four near
reads outstanding at a near round trip of 40 cycles. The reset is
asserted in a cycle from the one after the first beat to the one in which
the late second beat is offered. The cut write must reach neither port,
its line must keep its data, the four reads get no answer, and the
request presented from the first cycle after the reset must be taken as a
first beat when ``mesh_req_ready`` rises. Its answer and that of a read of
the line behind it are checked. Where the two counts in the table are
equal, the reset falls in the cycle in which the second beat is offered.

.. list-table:: Core resets between a write's beats (reset_core)
   :header-rows: 1

   * - write
     - second beat late by (cycles)
     - reset after the first beat (cycles)
     - first request after the reset
   * - near
     - 1
     - 1
     - write of the line
   * - far
     - 1
     - 1
     - read of the line
   * - near
     - 3
     - 1
     - read
   * - far
     - 3
     - 3
     - write
   * - near
     - 10
     - 2
     - write
   * - far
     - 10
     - 6
     - read
   * - near
     - 10
     - 10
     - read
   * - far
     - 10
     - 4
     - write

Both phases pass on the RTL of this revision, in Verilator (``signoff run
--only design,bench``) and in four states (``make reset-check``, seed 1,
and the two runs alone at seeds 2 and 3). With the rounds placed by the
pins (commit 65eb09e), ``make reset-check`` passed all twelve runs, apb
and reset_core passed in four states at seeds 1 to 3
(``FOUR_STATE_RUNS="apb reset_core" tools/four_state.sh``), and the
sign-off bench check (``signoff run signoff/boaster_fmc.toml --only
design,bench``, on two cores) passed, with the placements above in all
four runs of apb. The sum of Verilator's wall times of the twelve runs in
that check was 10.2 s, apb 1.5 s. In every near round whose first beat
was taken before the command, the write reached the near port ahead of
the table line. No fault of the RTL was found.

Each check was seen to fail on a bad input, in copies of the bench run in
four states. With the mesh agent keeping the owed beat over the reset,
reset_core fails because the beat is refused while the core initializes,
and with that check of the agent removed too, the mesh ingress assertion
reports a beat with a wrong last flag and a request is never answered,
the case of L4. With the second beats of the rounds near a first beat at
most 3 cycles late (10 and 20 changed to 3), apb fails with ``the pins
place no round's command between a write's beats`` (8 rounds after both
beats, 8 before the first beat, 20 not placed). With the held second beat
of the first twelve rounds released before ``INIT_START`` is written, each
round fails with ``the pins do not place the command between the beats``
and ``the second beat came before the command``. With ``INIT_START``
written at the first beat for second beats 1 and 3 cycles late and every
write offered 4 cycles after ``INIT_START``, apb fails because the pins
place no round after both beats and none before the first beat, and no
write is offered after the window. With the
near writes of the first twelve rounds sent to cold sets, apb fails the
order check, because a miss is not decided for the near port at E4 and
the line goes first, so the check holds for hits alone.

The specification leaves four points open, and the phases take them as
follows.

* A write cut by a core reset between its beats is never carried out, so
  its line keeps its old data. A write enters no channel without its data
  (Boaster-FMC specification, Arbitration and admission), and the reset
  drops what the block holds. The reference model takes a request when its last beat is
  taken, so the cut write was never accepted and its line stays known,
  unlike a write whose beats were both taken before a reset.
* The command has started once the APB write to ``INIT_START`` has
  completed, since an access to a core register completes when the core
  side has acknowledged it (Boaster-FMC interface, Registers). It cannot
  start before that write's setup phase.
* Tracker work goes first only where it was decided at E4 before the
  command started. Before that the command's writes may take the near
  port as the swap engine's may (Boaster-FMC specification, Swap engine
  on the ports), so the order is judged only where the pins put the
  write's E4 before the setup phase of the APB write.
* The end of the command cannot be seen at the ports. No first beat may be
  taken from the first table line beat or the completion of the APB write,
  whichever comes first, to the last table line beat.

Swaps cut by a core reset
-------------------------

A core reset alone is normal operation, and HBM and far memory keep their
contents across it, so a swap that the reset cuts must leave every line of
``A`` and ``B`` readable with its own data, through the old vector or the
new one. The last phase of the reset_core run cuts twelve swaps, each of
a set of its own on its own tag cache index, with ``SWAP_THRESHOLD`` at 8
and ageing stopped. All 64 lines of ``A`` (segment 0) and ``B`` (far
segment 1 to 7) are written first, and ``B`` is then read one request at
a time until the swap engine reads the near slot. Beside write-out the
mesh sends only reads to both segments.

The bench recognizes the write-out writes at the ports by their lines.
With only reads from the mesh, every near write to the near slot of the
set and every far write to ``B``'s far slot is one. A near write counts
when its last beat is taken and a far write when its message has reached
the far side whole. ``core_rst_n`` falls between edges right after the
chosen point and stays low for 10 core cycles.

.. list-table:: Points at which the reset falls
   :header-rows: 1

   * - swaps
     - reset
   * - 8
     - after write-out write ``n``, with ``n`` = 1 + 5k + a random 0 to 4
       for k = 0 to 7, so 1 to 40 are spread over each seed
   * - 1
     - in copy-in with the far read answers held, after a mesh write to a
       line of ``A`` and one of ``B`` were answered
   * - 1
     - with the first beat of the remap table write offered and not yet
       taken
   * - 1
     - right after the last beat of the remap table write was taken
   * - 1
     - two cycles after the answer to the remap table write

Once ``mesh_req_ready`` is high and ``STATUS`` shows the link up, every
line of ``A`` and ``B`` is read and checked against the reference model,
which still holds the data written before the swap (and the two writes
of copy-in). After ``STATUS`` shows the swap engine idle, the remap table
must hold the old vector or the swapped one, and the slots that it names
must hold those lines' data. A lost line is an error, which names the
line whose data the slot holds. Whether the swap finishes after the reset
is not judged, and ``SWAPS_DONE`` is printed.

The phase fails on the RTL of release 1.2.1 (commit fea0930) in four
states at seeds 1 and 2, so reset_core fails there, and it stays in as a
miss until the swap protocol is mended. The counts below are from seed 1
with ``+error_limit=100000``, so that the run goes through all twelve
swaps (``FOUR_STATE_RUNS=reset_core FOUR_STATE_EXTRA=+error_limit=100000
tools/four_state.sh``). In Verilator, built by hand as in Running, the
run took 1.1 s of wall time to its eighth error and 2.6 s through all
twelve swaps.

.. list-table:: Lines lost on the RTL of release 1.2.1 (reset_core, four states, seed 1)
   :header-rows: 1

   * - reset
     - lines of 64 lost
     - vector after the reset
   * - after write-out write 5, 10, 12, 16
     - 5, 10, 12, 16
     - old
   * - after write-out write 24, 29, 33, 38
     - 24, 29, 33, 38
     - old
   * - in copy-in after two answered writes
     - 2 (both written lines)
     - old
   * - table write offered
     - 64
     - old
   * - table write taken
     - 0
     - new
   * - two cycles after its answer
     - 0
     - new

The first error of seed 1 is ``mesh read id 204 line 00c0a000: read
5e11fb5e..dfc9e9de, expected 7c6660ac..65c324ce``, and the first swap
reports ``0.0 has 1.0, 0.1 has 1.1, 0.2 has 1.2, 1.0 has 0.0, 1.1 has
0.1``. A reset after write-out write ``n`` loses ``n`` lines, or one
more where a far write message already on the lanes lands after the
reset (once in the Verilator run), because the near slot and ``B``'s far
slot already hold the other segment's lines while the table still names
the old vector. The Resets table of the specification had left this case
as undefined memory contents.

Figures
-------

.. list-table:: Figures printed by the bench
   :header-rows: 1

   * - figure
     - run
     - meaning
   * - ``near_hit_requests_per_kcycle``
     - workload
     - mixed near hits taken per 1000 core cycles (goal at least 500)
   * - ``near_hit_write_requests_per_kcycle``
     - workload
     - the same for writes alone
   * - ``near_hit_read_requests_per_kcycle``
     - workload
     - the same for reads alone
   * - ``near_hit_latency_cycles``
     - every run with near hits
     - largest number of cycles from the edge that takes a near hit's first
       beat to the edge that loads the near output register, less the
       cycles of near back-pressure between them and, for a write, the
       cycles after the first in which its second beat was owed and
       ``mesh_req_valid`` was low; misses, requests behind an older one to
       their line and requests to a set under swap are left out (goal at
       most 7)
   * - ``near_hit_requests_per_kcycle_round_trip_60``
     - round_trip
     - mixed near hits per 1000 cycles at a 60-cycle near round trip
   * - ``far_hit_latency_ns``
     - far
     - largest time from the first beat of a far hit to its request header
       at the far side of the PHY, over 40 far hits on an idle link
   * - ``far_hit_read_pin_ns``
     - far
     - largest time from the first beat of a far read hit to the
       ``d2d_tx_clk`` edge that launches its header at the transmit pins,
       over the 20 reads of those hits (bound 9.88 ns)
   * - ``far_hit_write_pin_ns``
     - far
     - the same for the 20 writes (no bound)

With the RTL of release 1.0 (8 entries, round trip 4 cycles) the
workload run printed 500, 500 and 500 requests per 1000 cycles, every other
run with near hits printed a latency of 5 cycles, the workload run 7 from
its back-pressure phase, where back-pressure in the two cycles before E0
is not counted out (Run 23), until the late second beats of Run 26, which
raise the workload, far and swap runs to 12 and fail them. The round_trip
run printed 114 (``TRACKER_ENTRIES`` / (12 + 60) gives 111), and the far
run printed 14.2 ns (reads took from 10.9 ns, writes, whose header leaves with
the whole message, up to 14.2 ns). The far figure includes the transmit
FIFO crossing and the PHY model's two flit registers, so it is not a
measure of the far-hit bound of seven cycles to the transmit FIFO.

That bound is judged inside the RTL. The assertions ``near_hit_bound`` and
``far_hit_bound`` of the top module keep a count for every tracker entry
and port. It starts at the E0 of each lookup, first pass or replay, and
adds every cycle that is not counted out of the bound (Boaster-FMC
specification, Hit bound): at the near port a cycle with
``near_req_valid`` high and ``near_req_ready`` low, at the far port a
cycle in which no message entry is written into the transmit FIFO while
the link is down or flushing or the transmit FIFO is in reset or without
room by the write side's flags, or a cycle in which the far channel holds
a request sent again after a flush, and at both a cycle after the first in
which the hit's own write still owes its second beat and
``mesh_req_valid`` is low. A hit decided at E4 for an entry that owes
none takes over its lookup's count, so a write that replays for its
second beat is still timed from its first beat. Any other decision for
the entry drops the count, because a miss, a request behind an older one
to its line and a request to a segment under swap are timed from their
replay.

A far hit fails at the edge on which its count passes 7 without its
header in the transmit FIFO. A near hit is seen from the port: its first
beat is in the near output register when ``near_req_valid`` is high with
its entry number as ``near_req_id`` after a cycle in which the register
was empty or emptied, so a near hit fails one edge after its count
passes 7. There is no limit on how long a hit is followed, and
``hits_owed_at_end``, in a ``final`` block, fails a run that ends with a
hit still owed, which only back-pressure held to the end can cause. The
counts are variables written by the assertions' action blocks, from
``$sampled`` values, so that synthesis and the equivalence reference,
which read the RTL without assertions (Tools), never see them. The
assertions read the tracker's E4 decision (``go_near``, ``go_far``), its
resend flag and the far port's room flags and FIFO state from inside the
design, and everything else from the ports and the nets between the
blocks. A probe on a copy of the RTL and bench printed both for every near
hit of the workload, far, swap, round_trip and miss runs, and the count at
arrival equalled the bench's figure for each hit that the figure measures,
but for the late writes that the release 1.0 RTL replays once they have
failed (Run 26).

``far_write_second_beat`` checks that a far write's data beat is taken in
the cycle after its header, and ``tracker_write_beats_together`` that a
near write's beats reach the near port together.

At the transmit pins the far run of the sign-off bench check measured
reads up to 9.864 ns against the derived 8.88 to 9.88 ns, and writes up
to 12.208 ns, on the RTL of the hit-bound change (``signoff run --only
design,bench,coverage,mutants`` on commit aa92a0a). Both simulators round
the core half period to whole picoseconds (1.176 ns a period), so the bench
measures both periods from the running clocks and holds reads to 8.880 to
9.880 ns. Before that change the four-state simulator measured one read
at 9.880 ns, on the bound, where a transmit edge fell exactly on E5 and the
pointer was taken one edge later.

Must-hits judged by the testbench
---------------------------------

The assertions take the tracker's own E4 decision as the definition of a
tag hit, so a lookup that the tracker wrongly decides as a miss, a
same-line wait or a swap wait escapes them. The bench therefore decides
for itself, from the ports alone, which requests must be tag hits, and
holds each of them to the bound of 7 cycles. The verdict for a request is
given when its response is taken.

Tag cache model
~~~~~~~~~~~~~~~

The bench keeps the tag cache as far as the ports show it, under the
rules of the specification (Tracker, Remap word, Resets). A core reset
leaves every way invalid. A vector answer at the near port may fill each
set of its table line that has a request in flight, unless the answer is
an error or the set's word in it is uncorrectable. A fill takes the way
that holds its tag, else an invalid way, so it can evict a tag only once
its index has seen five tags or more since the core reset. Which way
round-robin then evicts is not known, and pins are not seen, so every
other tag of the index counts as possibly evicted.

The ports do not show when a fill is written. They show hits instead. A
data request of a set at either port was decided as a hit, so the set's
tag was resident at its last lookup, which lies between the edge after
its first beat and four cycles before the port saw it (the edge after the
near output register loaded, or the far side taking the message). Such a
sighting also dates a fill of that tag. The fill was written by then if
the tag cannot have been resident before it, which holds for the first
fill of the tag since the core reset and for a sighting whose first
lookup came after the fetch was seen.

A request is a must-hit when all of the following hold.

* Its line is mapped and its set's remap word was not uncorrectable.
* No older request to its line was outstanding at its first beat.
* Its set is not near a swap: the run did not heat it, no request of the
  swap engine (near id or far tag with bit 5 set, or the masked table
  write of the commit) for the set came while the request was
  outstanding, and the set's last swap was committed at least 400 cycles
  before the first beat.
* No table line write of the initialization covered its set while it
  was outstanding, and a sighting of the set comes after the last one.
* A sighting of its set ends before its lookup (the edge after its first
  beat), and no fill of another tag that may evict it can fall between
  that sighting's first lookup and the request's lookup.

Bound
~~~~~

Every must-hit is held to the following.

* It reaches a port, and no vector fetch of its table line is seen after
  its first beat while it is the only request in flight to a set of that
  line. Such a fetch fails it whatever its time.
* Near: from the edge that takes its first beat to the edge that loads
  its first beat into the near output register, less every cycle of near
  back-pressure in between and, for a write, every cycle after the first
  in which its second beat was owed and ``mesh_req_valid`` low, at most
  7 cycles (the formula of ``near_hit_latency_cycles``).
* Far, on an idle link: the header must be the first flit on the
  transmit lanes for ten core periods before the first beat, and no link
  reset, flush marker or acknowledgement may fall from 200 ns before the
  first beat to the header. The transmit FIFO was then empty with its
  room flags caught up, and no cycle is counted out. The header left on
  the fourth transmit edge after the last entry of its message was
  written (Boaster-FMC specification, Far hit at the pins), so that entry
  was written no earlier than the transmit edge four before the launch,
  and a write's header entry two core cycles before its last entry. That
  lower bound must not pass E7, or E(7 + *h*) for a write whose second
  beat the mesh held back for *h* counted cycles. The bench measures both
  periods from the running clocks and compares in whole picoseconds.

A far must-hit on a busy link is held to the fetch rule alone and is
counted as undecided.

Undecided requests
~~~~~~~~~~~~~~~~~~

Requests that the ports cannot settle are counted by class, not passed,
and every run prints the counts with the must-hits and the requests that
are no hits (misses, requests behind an older one, errors)::

  hit judgement: 5200 near must-hits held to 7 (longest 7), 0 far must-hits held at the pins, not hits: miss 62, behind an older request 0, error 0, undecided: fill racing 2, swap racing 0, far link busy 0, eviction unknown 0, table init 0

.. list-table:: Classes the bench cannot decide
   :header-rows: 1

   * - class
     - request
     - why the ports leave it open
   * - fill racing
     - a fill of its tag, or one that may evict it, was answered before
       its lookup but is not yet shown written before it
     - the specification gives no time from a vector answer to the tag
       cache write
   * - eviction unknown
     - a fill that may evict its tag was written between the last
       sighting and its lookup
     - the round-robin way is not visible
   * - swap racing
     - its set is near a swap
     - the hold and the release are not seen at the ports, and the
       release waits for requests on the buffer and the table write's
       round trip
   * - far link busy
     - a far must-hit whose header follows other flits or a link event
     - its wait in the transmit FIFO and the room flags are not seen
   * - table init
     - a table line write covered its set while it was outstanding
     - the specification leaves open what the initialization does to a
       set in the tag cache

The 400 cycles after a commit are a margin of the bench, not a figure of
the specification. They cover the tag cache write, the four cycles before
the release and the longest near write round trip of the runs (150
cycles). The bench does not see the release itself.

.. list-table:: Hit judgement in the sign-off bench check (Verilator,
   ``signoff run --only design,bench`` on commit 1e8ce3c)
   :header-rows: 1

   * - run
     - near must-hits (longest)
     - far must-hits at the pins
     - fill racing
     - swap racing
     - far link busy
     - eviction unknown
   * - workload
     - 5200 (7)
     - 0
     - 2
     - 0
     - 0
     - 0
   * - far
     - 206 (5)
     - 296
     - 2
     - 0
     - 1107
     - 0
   * - miss
     - 3 (5)
     - 4
     - 16
     - 0
     - 8
     - 2
   * - swap
     - 1542 (5)
     - 13
     - 0
     - 245
     - 67
     - 1
   * - swap_cancel
     - 2869 (5)
     - 1
     - 3
     - 239
     - 0
     - 0
   * - ecc
     - 0
     - 2
     - 1
     - 0
     - 10
     - 0
   * - apb
     - 2234 (5)
     - 24
     - 10
     - 0
     - 0
     - 0
   * - reset_core
     - 95 (5)
     - 4
     - 3
     - 121
     - 0
     - 0
   * - reset_apb
     - 590 (5)
     - 0
     - 0
     - 110
     - 0
     - 0
   * - reset_link
     - 174 (5)
     - 2
     - 2
     - 0
     - 82
     - 0
   * - round_trip
     - 1495 (5)
     - 0
     - 0
     - 0
     - 0
     - 0
   * - far_burst
     - 0
     - 0
     - 0
     - 34
     - 54
     - 0

No run had a table init request. Every must-hit of the twelve runs was
within the bound, and all twelve passed, in 8.8 s of simulation together.
In four states (``tools/four_state.sh``, three runs at a time) the twelve
runs passed at seeds 1, 2 and 3, ``make reset-check`` passed, and
``make corner-runs`` passed, with 25 far must-hits held at the pins and
5502 far link busy in far_room while the PHY clocks were held. The counts are notes and no figure, so
the figures of sign-off are unchanged (the same eight values as before).

The judgement was seen to fail on the fault cases of the hit bound. With
``hit_bound_hold.sv`` the round_trip run fails on the held read (8
cycles), and with ``hit_bound_hold_far.sv`` the far run fails on the held
far read, whose header entry was written 8.760 ns or later after its
first beat against 8.232 ns at E7, each beside its RTL assertion (four
states, seed 1).

tests/cases/hit_decided_as_miss.patch is a deliberate fault of the RTL
that the assertions cannot see: a near tag hit on its first pass whose
line address has bit 2 set is decided at E4 as a miss, fetches its vector
again and is replayed after the fill. The replay is a hit, timed from its
own E0, so ``near_hit_bound`` and ``far_hit_bound`` pass. In the
sign-off bench check on a patched copy of this revision (``signoff run
--only design,bench``), ten of the twelve runs fail on the judgement,
with must-hits loaded into the near output register far beyond the bound
and must-hits whose vector was fetched, and ``near_hit_bound`` and
``far_hit_bound`` fail in none. ``hits_owed_at_end`` fails in apb,
reset_apb, reset_link and round_trip only because the bench ends a run at
its eighth error with a hit in flight. ecc and far_burst have no near
must-hit and pass. In four states at seed 1 the same ten runs fail, with
must-hits loaded 21 to 293 cycles after their first beat. The same fault
on far hits instead (slot not 0), tried by hand in four states and not
kept as a case, fails the far, miss and reset_link runs on the judgement,
with far must-hits whose header entry was written 40 ns or more after
their first beat on an idle link and far must-hits whose vector was
fetched. Its far hits then count as near work at admission, so it also
trips an assertion of the near port in the swap run. The bench of release 1.2 on the same RTL passed seven runs and
failed five on side effects alone (vector fetches after the warm-up of
the workload run, a swap named late, a fetch that no request needs, the
rate after a cancel and a swap that did not start), with no assertion
failing. The case stands in the faults of the sign-off configuration
(``fails = "bench"``), which ``signoff validate`` accepts. The faults
check itself needs the whole build and was not run.

Running
-------

The sign-off command builds the bench in Verilator from the file lists of
``design.json`` and runs all twelve runs::

  signoff run signoff/boaster_fmc.toml --only design,bench

By hand, with ``RTL.f`` holding the SRAM and cell models of ``views/``
and the RTL files of ``design.json`` in that order, and ``bench.f`` the
bench files of ``design.json``::

  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 \
    -Itb -Irtl --top-module tb_boaster_fmc -o bench -f RTL.f -f bench.f
  obj_dir/bench +test=swap +period_ns=1.1765

The four-state simulator takes the same files, top and plusargs, one
thread a run. Its command line is given with the tools (Tools). A
metal-only variant adds ``+metal_revision=N`` to the apb run.
``make reset-check`` runs all twelve runs in four states, two at a time,
and fails unless every run ends with ``BENCH PASS``. In these runs the
control check judges every control output from the first release of its
domain's reset. ``make reset-check-fault`` applies
tests/cases/mesh_rsp_error_no_reset.patch to a copy of the RTL, which
leaves ``mesh_rsp_error`` without a reset, and passes only when the apb
and reset_link runs both fail on that output.

``make hit-bound-fault`` binds a case of tests/cases into the testbench
of a four-state run and passes only when each bad input fails on its own
assertion and the same runs without it have no failed assertion.

.. list-table:: Fault cases of the hit bound
   :header-rows: 1

   * - case
     - bad input
     - result on the release 1.0 RTL
   * - ``hit_bound_hold.sv``
     - round_trip, after 300 near reads the next near data read is held
       between the tracker and the near port for three cycles from the
       cycle in which it is offered, with ``near_req_ready`` high, so it
       loads at E8
     - ``near_hit_bound`` fails for entry 3 one edge after E8, and the
       bench's figure reads 8; held for two cycles (loaded at E7) the run
       passes with a figure of 7
   * - ``hit_bound_hold_far.sv``
     - far, the first far read hit on an idle link held before the far
       port for three cycles, the run ended once it is answered
     - ``far_hit_bound`` fails at E8; held for two cycles, no assertion
       fails
   * - ``hit_owed_at_end.sv``
     - round_trip, ``near_req_ready`` held low from the 100th near read
       and the run ended 2000 cycles later
     - ``hits_owed_at_end`` fails with entries 1 and 2 owed at the near
       port; no hit is late, because the back-pressure is counted out

Every run prints ``BENCH PASS`` last when its checks pass, and
``BENCH FAIL`` with the error count otherwise. The twelve runs of Run 23
took about 8 s of processor time together in Verilator, the longest 1.2 s
(round_trip and far, sign-off bench). far_room, the longest of Run 27,
took about 1.5 s then, and with its directed tries it took 1.3 s in
Verilator 5.046 on the RTL of release 1.2. With the phases of design
review L3 and L4 the twelve runs took 8.2 s of wall time in the sign-off
bench check, apb 0.8 s and reset_core 1.0 s.

The workload run pauses 30% of the writes of one phase between their beats
by one to six cycles, and the far and swap runs end with phases that pause
them by 1 to 20 cycles. Such a write is timed from its first beat, less
the cycles in which the mesh held its second beat back (Boaster-FMC
specification, Hit bound). The release 1.0 RTL replays a write whose
second beat comes after E2 and fails all three runs on it (Run 26). The
swap run sends writes to one line of a far segment back to back while one
of them names the candidate. That phase hung the block before the
admission fix of Run 22 and ran only with a plusarg then.

Four-state results
------------------

All twelve runs of the bench of Run 23 passed in four states on the
release 1.0 RTL (``FOUR_STATE_JOBS=4 tools/four_state.sh``, the script
behind ``make reset-check``, seed 1), with no RTL assertion failing. The
failures that an earlier revision showed in the swap runs, from line
masks shifted by ids of registers without a reset, are no longer seen.
With the assertions and phases of Run 26 the same command fails the
workload, far and swap runs on that RTL, each in its phase of late second
beats alone, and passes the other nine.

The corner runs of Run 27 passed in four states on the release 1.0 RTL
but for swap_cost, which failed as in Verilator, with 60 slots shut a
second time within one wait. On the RTL of this revision ``make
corner-runs`` passes all three.

With the ``REVISION`` check and the phases of design review L3 and L4,
``make reset-check`` (``FOUR_STATE_JOBS=4``, seed 1) passes eleven runs
and fails apb on ``REVISION`` alone, and ``make corner-runs``, ``make
reset-check-fault`` and ``make hit-bound-fault`` pass.

With the phases for the faults of release 1.2.1, the four-state runs
(``tools/four_state.sh``, the script behind ``make reset-check``, seeds 1
and 2) fail far_burst, round_trip and swap on the RTL of release 1.2.1,
each on its new phase alone (Faults of release 1.2.1), and pass the other
nine. ``make corner-runs`` passes. ``make hit-bound-fault`` fails, because
its run without a case and its run with a hold of two cycles are
round_trip runs, which now fail on the far read. The three bad inputs
still fail on their own assertions. ``make strict-count`` and the other
fault targets were not run.

Corner runs
-----------

far_room, cancel_waiter and swap_cost reach cases that the ports cannot
show, and the corner probe counts them from inside the block. The sign-off
bench may not reach inside the design and has twelve runs at most, so
these three stay out of its list. ``make corner-runs`` makes them in four
states with the probe and the runs bound into the bench top, and it is
one of the own checks of ``make signoff``. The runs that
the table above gives judge the probe's counts: far_room that the far
corner was reached one unit over the work limit in enough tries and no far
hit was late, cancel_waiter that both cancels had a request behind a
parked one, and swap_cost the read slots of each swap.

The probe and the corner runs live in checks/corner, outside tb/. The
probe reads the tracker, the swap engine and the far port by their names
inside the RTL, and a change of the design for power or area may rename
them. Keeping those names out of tb/ lets the testbench stay fixed across
such a change, while checks/corner is brought up to date with the RTL.
``corner_bind.sv`` binds the probe (``corner_probe.sv``) and the runs
(``corner_runs.sv``) into ``tb_boaster_fmc``, and the runs call the bench
top's tasks and agents by name. The bench reaches them through one hook,
the class ``fmc_bench_addition`` of ``fmc_tb_pkg``. A bound module may set
an object of that class, which takes the runs that the bench does not
know, is told when a swap beside traffic starts its copy-in and when its
table word is written, and judges the end of every run. The hook stays in
the bench because the choice of run and the verdict at the end of a run
are made in the bench top, which a bound module cannot extend. It names
nothing inside the design and no release. The make targets of the probe
are in checks/bench.mk with the other own checks that run the bench.

.. list-table:: What the corner probe counts
   :header-rows: 1

   * - count
     - judged by
   * - read slots from a swap's copy-in to its table write, by what took
       or shut each (``+slot_trace`` prints every cycle)
     - swap_cost
   * - far hits admitted while the transmit FIFO's room flags show no
       room, and the time of every far hit to the FIFO
     - far_room, ``make far-room-fault``
   * - swap cancels with a request waiting behind a parked one
     - cancel_waiter
   * - the strict count of every tag hit
     - every run of the probe build, ``make strict-count``

Whether a try of far_room reaches a late hit at a limit of 7 depends on
the phase of the PHY clock at which it starts, and the tries start at
fixed phases after the block has drained, so the count does not depend on
the seed. On the RTL of release 1.2, 5 of the 17 tries found such a hit
at seeds 1, 2 and 3 in the four-state simulator, with the late hits at the
same times at every seed, and in one run in Verilator. ``make
far-room-fault`` applies ``tests/cases/admission_limit_7.patch``, which
raises the work limit from 6 to 7, to a copy of the RTL and runs far_room
at seeds 1, 2 and 3. Each run must fail on ``far_hit_bound`` and the late
far hits alone, and the RTL must pass at the same seeds. It passed, with 5
failures of ``far_hit_bound`` at each seed, all in the directed tries.
With the tries taken out of a copy of the bench the target failed, because
the limit of 7 passed at seed 1. far_room needs the probe, so the case is
not among the faults of the sign-off configuration.

Strict count of the hit bound
-----------------------------

The back-pressure table of the hit bound (Boaster-FMC specification, Hit
bound) counted a far cycle out whenever one of its conditions held, also
in a cycle in which the far port writes an entry, and ``far_hit_bound``
of release 1.2 follows that older table. The specification now counts such
a cycle in, as the strict count below and ``far_hit_bound`` of release
1.2.1 do. The corner probe keeps a strict count of every tag hit
beside it, in which a cycle is counted out only when the port takes
nothing in it. The count starts at the E0 of the hit's lookup, or of the
first lookup of a write that replays for its second beat, as in the
assertions. At arrival it is the number of the arrival edge (the edge
that loads the first beat into the near output register, or that writes
the header into the transmit FIFO) less the cycles from E0 on that are
counted out.

.. list-table:: Cycles counted out of the strict count
   :header-rows: 1

   * - port
     - a cycle is counted out when
   * - near
     - ``near_req_valid`` is high and ``near_req_ready`` low, as in the
       specification, because the near output register loads nothing in
       such a cycle
   * - far
     - no message entry of the tracker or the swap engine is written into
       the transmit FIFO and one of the specification's conditions holds
       (``link_up`` low, a link flush signalled, the FIFO in reset, no room
       for a one-entry message, or a tracker write offered without room for
       three entries), or the far channel holds a request that is sent
       again after a link flush (with the last entry of its message)
   * - either, for a write
     - it comes after E1 while the write's second beat is owed and
       ``mesh_req_valid`` is low

The flush entry is not a message entry. A hit whose strict count exceeds
7 at arrival, or that is still owed at the end of a run, fails the run.
The probe prints the largest counts of every run as
``strict_near_hit_count`` and ``strict_far_hit_count``, with two more
counts that are not judged: the specification's, and a queued count that
also requires a tracker request offered to the port (or a full near skid
register) for a cycle to be counted out.

``make strict-count`` binds the probe into all fifteen runs, the twelve of
the sign-off bench and the three corner runs, and runs them in four states
at seeds 1, 2 and 3, three at a time. On the RTL of release 1.2 every run
passed, and the largest strict counts were these (one figure where the
seeds agree, else seeds 1, 2 and 3). The miss and swap rows come from the
same runs of the probe build with the later phases of those two runs
(Two further draws), which also passed at all three seeds:

.. list-table:: Largest strict count per run (make strict-count)
   :header-rows: 1

   * - run
     - near hits
     - largest near count
     - far hits
     - largest far count
   * - workload
     - 5264
     - 7
     - 0
     -
   * - far
     - 206, 203, 204
     - 6, 5, 5
     - 1462, 1465, 1464
     - 7
   * - miss
     - 40
     - 5
     - 127
     - 6
   * - swap
     - 1789, 1774, 1751
     - 5
     - 315, 315, 313
     - 7
   * - swap_cancel
     - 2983, 3006, 2995
     - 5
     - 151, 157, 146
     - 7
   * - ecc
     - 7
     - 5
     - 40
     - 6
   * - apb
     - 2303, 2308, 2300
     - 5
     - 64
     - 5
   * - reset_core
     - 214, 213, 218
     - 6
     - 117, 116, 117
     - 6
   * - reset_apb
     - 624, 600, 614
     - 5
     - 82
     - 6
   * - reset_link
     - 226, 220, 211
     - 5
     - 98
     - 7
   * - round_trip
     - 1608
     - 5
     - 0
     -
   * - far_burst
     - 0
     -
     - 109, 109, 110
     - 7
   * - far_room
     - 595, 617, 608
     - 5
     - 5557, 5535, 5544
     - 7
   * - cancel_waiter
     - 398, 393, 397
     - 5
     - 38
     - 7
   * - swap_cost
     - 923, 924, 928
     - 5
     - 34
     - 5

No hit exceeded 7, and the specification's and the queued counts had the
same largest values in every run and seed. The lenient cycles are common
only in far_room, where 1044, 1147 and 1098 far hits had a higher strict
count than the specification's, against at most 24 in any other run.
far, far_burst, far_room, swap, swap_cancel, reset_link, cancel_waiter and
workload also passed at seeds 4 to 10, each with a largest count of 7 (far
hits, or near hits in workload), and far_room and far passed once in Verilator 5.046 with the probe
bound, at a largest far count of 7.

``make far-room-fault`` also requires the strict count to fail on the copy
with a work limit of 7. It found 25, 24 and 25 far hits over 7 there at
seeds 1, 2 and 3, each at a count of 8 and 17 of them in the directed
tries, where ``far_hit_bound`` failed 5 times at each seed. On the RTL and
testbench of release 1.2.1 the strict count finds 29, 19 and 25 there, and
``far_hit_bound`` fails on exactly as many hits at each seed. There every
run of ``make strict-count`` passed again at all three seeds, with no
count above 7. swap_cancel, which now has five more swaps, had 3003 to
3018 near and 262 to 269 far hits, with largest counts of 5 and 7.

Link reset skew
---------------

Simulation resets every flop on one edge, so it cannot show a reset that
reaches the flops of one domain on different edges. The run
link_reset_skew forces such a spread. It is bound into ``tb_boaster_fmc``
from checks/link_skew through the same hook as the corner runs, because it
names flops inside the lane FIFOs, which the sign-off bench may not do.

Each of its 48 link resets falls while far answers stream in on all four
lanes, at a random flit of them (eight requests on lines of their own, a
quarter of them writes). In each, the read pointer of one lane FIFO (lane
``round mod 4``) takes the reset one core edge before its write pointer
synchronizer and the other lanes. Just after the edge on which that read
pointer is first reset, the synchronizer and every other lane that was
reset on that edge get the values that they would have taken without the
reset, and the next edge resets them. In a third of the resets the
synchronizer flop of the core that samples the pin's fall resolves a cycle
late, and in another third so do the core's synchronizers of the transmit
and lane resets. A flop that the pin clears directly is left as it is.

The reference model checks every mesh read's data and the far memory at
the end. The run also fails when the decoder takes an entry in the cycle
in which the forced lane shows a level over a stale entry, when it takes
an entry of a lane whose level is over the FIFO's depth, when the spread
was forced at fewer than all 48 resets, and when fewer than 12 of them
showed a level over a stale entry, since the spread then tested nothing.

``make link-reset-skew`` runs it on the RTL and on a copy with
``tests/cases/link_reset_async.patch``, which restores release 1.2.1's
link FIFO resets (core sides asserted at once from the pins, decoder and
encoder stopped two core cycles later through ``u_fifo_ready_sync``), at
seeds 1, 2 and 3. The RTL must pass at each seed. The copy must fail at
each seed with an entry taken from a partly reset lane FIFO and a mesh
read answered with wrong data.

.. list-table:: make link-reset-skew
   :header-rows: 1

   * - seed
     - RTL: resets with a level over a stale entry, entries taken
     - release 1.2.1 resets: the same, and mesh reads with wrong data
   * - 1
     - 42, 0
     - 46, 16, 5
   * - 2
     - 42, 0
     - 46, 15, 3
   * - 3
     - 44, 0
     - 45, 10, 3

On the copy the decoder also took entries of lanes at a level of 13 to 15,
and at seed 2 a stale answer failed the swap engine's assertion
``far_answer_expected``. A copy of the RTL whose lane sides take the lane
reset at once, as before, instead of after the core side, failed at seeds
1 and 2 only because 8 and 4 resets showed a level over a stale entry: its
write pointers reset first and empty the lane. No entry was taken there,
since the core side takes its reset, and the decoder stops, no later than
the edge on which a reset write pointer can first reach the core. The order
of the lane side after the core side is therefore kept for the margin that
it gives against late resolution, and no run shows a wrong answer without
it.

Mutants
-------

The sign-off mutant draw left nine survivors on its first run. The runs
were sharpened for them in steps, and each later draw was run with
``signoff run signoff/boaster_fmc.toml --only design,bench,mutants`` (the
fourth with ``coverage`` too). The hit-bound change of the RTL gave the
fourth draw a new set of mutants. While the apb run fails on ``REVISION``
the draw cannot be made, because the check first runs every run with no
mutant on and stops when one fails, so no draw has met the phases of L3
and L4 yet.

.. list-table:: Mutants caught by the runs
   :header-rows: 1

   * - draw
     - all modules (30)
     - control logic (20)
   * - first
     - 26
     - 15
   * - second
     - 27
     - 17
   * - third
     - 29
     - 18
   * - fourth, hit-bound RTL, runs of Run 18
     - 28
     - 18
   * - fourth, with the phases of Run 23
     - 29
     - 19
   * - fourth, RTL of release 1.1, twelve runs
     - 29
     - 18
   * - fourth, RTL of release 1.1, with the far_burst phase of lone far
       hits (this revision)
     - 29
     - 19

The second draw caught swap enable's request register inverted while it
holds (reset_apb, at the 3 ns APB clock), a fill's error flag used for a
failed vector fetch (ecc) and a candidate named while the table
initialization runs (apb). The third caught a far direct issue that is
never taken (far, read hits late at the transmit pins), entry 4 of the
replay arbiter not masked (miss, replay order) and the transmit framer's
``gap_done`` stuck at 1 (reset_link, flush marker without its idle gap).

.. list-table:: Mutants of the fourth draw caught by the phases of Run 23
   :header-rows: 1

   * - mutant
     - run and check
   * - ``fmc_apb_regs`` swap enable's request register inverted while it
       holds (draw 5)
     - apb. The register toggles in every APB cycle between transfers, so
       ``CTRL`` read back 1 after 0 was written at some of the APB periods
       of the sweep.
   * - ``fmc_near_port`` ``~locked`` inverted in the swap refusal (draw
       91)
     - swap. Refusals are then counted only while the port is locked, the
       swap guard never opens a slot under full-rate near-hit reads, and
       the swap beside them was not committed within 10,000 cycles.

.. list-table:: Mutants left standing
   :header-rows: 1

   * - mutant
     - why no run fails
   * - ``fmc_tracker`` buffer direct issue while entries are pending (draw
       96)
     - the request that goes first is always on another line than the one
       it passes, so only the order of responses changes, which the
       interface leaves free.
   * - ``fmc_clock_gate`` test enable stuck at 1 at the forwarded clock
       gate of lane 0 (draw 1)
     - the gate's enable is tied high, so the forwarded clock runs in
       functional mode either way.

The draw on the RTL of release 1.1 left one more survivor in control logic,
the far port's turn for the swap engine stuck free (``fmc_far_tx``
``swap_free`` stuck at 1, draw 110). The swap engine can then start a far
write message in the two cycles before a far hit is offered, which puts
the hit into the transmit FIFO at E6 or E7. The swap run reaches that
case, and the assertion in ``fmc_far_tx`` that no tracker request is
offered while a swap message holds the channel fails there. The draw runs
a netlist without the design's assertions, though, and a lone hit two
cycles late is still within the bound of 7 cycles, while the bench timed
far hits at the pins only on an idle link. The last phase of far_burst
now bounds the FIFO write of lone far read hits beside a swap from the
pins (Runs). On a copy of the RTL with ``swap_free`` tied high it finds
9 of 37 hits written after E5 in four states (seed 1, and 8 and 7 hits at
seeds 2 and 3), the latest at least 8.113 ns after its first beat against
5.883 ns. In the sign-off draw (``signoff run signoff/boaster_fmc.toml
--only mutants``) far_burst now catches draw 110, with 5 of 37 hits after
E5. On the RTL every hit passes, the latest bound being 5.848 ns in four
states and 5.872 ns in Verilator.

Three mutants of the hit-bound logic were written by hand into a copy of
the RTL and run in four states: an admission limit of 7 instead of 6, the
near skid register left out of the near work count, and waiting entries
issued lowest index first instead of oldest first. The workload run fails
each of them on its own check of the back-pressure phase (a near hit of
8, 8 and 16 cycles less back-pressure), as well as on the assertion
``near_hit_bound``. They passed all twelve runs before that phase. The
counts of Run 26 fail all three in that phase too, at 6.8 us, 6.8 us and
7.0 us of the workload run.

Other draws
~~~~~~~~~~~

The mutant check was also run at two other seeds (``signoff run
signoff/boaster_fmc.toml --only mutants --seed 2``, and ``--seed 3``). On
the testbench of release 1.2 with its own must-hit judgement, seed 2
caught 25 of 30 over all modules and 17 of 20 in control logic, one short
of the bar, and seed 3 caught 26 and 18. Each survivor then got a better
test or is shown below to change nothing that the ports can see. With
the tests below, both draws catch 28 of 30 and 19 of 20 (Run 38, ``-j
3``), and the default draw still catches 29 of 30 and 19 of 20. The six
survivors left are draws 6, 23 and 99 of seed 2 and draws 3, 15 and 91
of seed 3. Draw 15 of seed 3 changes the far guard count, which no run
brings to 32, and draw 23 of seed 2 changes only what the specification
leaves open; the other four change nothing at the ports. On the RTL and
testbench of release 1.2.1 (``-j 4``) the default draw again catches 29 of
30 and 19 of 20 (draws 1 and 96 survive), and seeds 2 and 3 catch 28 of 30
and 19 of 20 each, with the same six survivors. No draw of the three
places a mutant in the changed table write logic. On release 1.3's RTL and
testbench the default draw catches 29 of 30 and 19 of 20 (run rel13rec),
leaving the same two mutations, the second now drawn as 97; the draws at
seeds 2 and 3 were not run on it.

.. list-table:: Survivors of seeds 2 and 3 in the swap engine and the far
   transmit arbiter
   :header-rows: 1

   * - mutant
     - run and check, or why no run fails
   * - ``fmc_swap_lines`` in-flight flag of far line 1 stuck at 0 (seed 2,
       draw 18)
     - swap_cancel. The far lines then count as quiet while the write-out
       write of line 1 is unanswered, and the remap table is written before
       that answer. The far answer to line 1 is now held 800 link cycles,
       and the check at the table write fails ("vector of set 008737
       written before its write-out was answered").
   * - ``near_rsp_error`` stuck at 0 where the table write's answer starts
       the tag cache write (seed 2, draw 95)
     - swap_cancel. After an error answer to the table write the tag cache
       takes the new vector while the table and the data keep the old one,
       so the reads of ``A`` that follow return the data of ``B``. On the
       RTL of release 1.2.1 the engine sends the write again but releases
       the swap before its answer, and the run fails on that (``swap of
       set 008848 released before its table write was answered``).
   * - bit 8 of the mesh-write term of ``valid_a`` inverted (seed 2, draw
       6)
     - no port can see it (below).
   * - ``!near_copy_beat`` stuck at 1 in ``far_fill`` (seed 3, draw 3)
     - no port can see it (below).
   * - ``choice`` stuck at 0 in the far port's ``swap_granted`` (seed 3,
       draw 15)
     - seen only after a far guard count of 32, which no run reaches
       (below).

Draw 6 of seed 2 and draw 3 of seed 3 can only set a line's valid flag
early. The flags (``valid_a`` and ``valid_b``) are read by
``copy_in_done`` alone, which also needs ``lines_quiet`` and no mesh write
between its two beats. In copy-in a line of ``A`` leaves the near pending
set only when it is picked or when the first beat of a mesh write to it is
taken, and it leaves the in-flight set only with the last beat of its read
answer. That edge also sets the line's valid flag, unless the line was
written, and then the last beat of the mesh write sets it, which
``!write_open`` waits for. An error answer or a link flush cancels the
swap instead. So in every copy-in cycle that meets the other terms of
``copy_in_done`` the valid flags of the RTL are all set already, and a
flag set early changes nothing. The far side and ``B`` follow the same
rules. Draw 3 of seed 3 also writes a far copy-in beat into the buffer in
a cycle in which a near beat holds that far answer back. The far answer
register loads only when it is free, so the beat is held and the same row
is written with the same data again when it is taken, and no buffer row of
``B`` is read during copy-in. Both conditions were written as assertions
into a copy of the RTL (every copy-in cycle with the lines quiet, no mesh
write open, no error and no flush has all valid flags set, and a far beat
held back by a near beat is offered again unchanged with the written flags
of ``B`` unchanged) and the twelve runs passed in four states. The first
condition was met 17 times (swap 7, swap_cancel 4, reset_core, reset_apb
and far_burst 2 each) and the second 394 times.

Draw 15 of seed 3 takes away the far grant's clear of the far guard count.
The count then clears one cycle later, when the swap engine's request
falls after a read message, or two cycles later after a write message,
whose second beat keeps the request up. The port refuses only at a message
boundary, so nothing is counted in between. The count acts only at 32,
where it shuts every read slot, so the mutant shuts at most one more read
slot after such a grant. The specification (Swap engine on the ports)
reopens the slots at the grant, so this is a real difference, but no run
brings a far guard count to 32, and the grant's cycle is seen at the ports
only after the transmit FIFO's crossing. The same copy of the RTL printed
every cycle with a guard count at 32. In the twelve runs only the near
count got there (22 cycles, all in apb), never the far count. It stays a
survivor.

Four survivors lay in the tag pipe, the counters and the tracker, and
each is now caught by a phase added to the miss or swap run.

.. list-table:: Survivors of seeds 2 and 3 in the tag pipe, counters and tracker
   :header-rows: 1

   * - mutant
     - why no run failed
     - run and check that fails it now
   * - ``fmc_secded`` bit 7 of the vector held at 1 in the check byte of
       a tag cache write (seed 2, draw 10)
     - the check byte is wrong only for a vector whose segment 2 sits in
       a slot with bit 1 clear. Two sets are swapped with segment 2, but no
       run looked them up again after their commit.
     - swap. The stored word then reads as uncorrectable, so each lookup
       misses and fetches the vector again. The hits after the commit
       found 1364 fetches of the set and ``ECC_UNCORRECTABLE`` at 0x2AC0.
   * - ``fmc_counters`` bit 3 of the next epoch held at 1 (seed 2, draw
       100, control)
     - the epoch still changes at every step, but takes only the 128
       values with bit 3 set. A counter word written 128 epochs earlier is
       therefore not halved, and no run read a word that old.
     - swap. With an epoch of one cycle the second of the hits 128 cycles
       apart counts 2 and names a candidate, so the swap starts, and the
       near and far reads of its copy-in match no request.
   * - ``fmc_round_robin`` bit 4 of ``request & above`` held at 0 where
       the arbiter decides whether any waiting entry lies above the last
       grant (seed 3, draw 28)
     - the replay then wraps to the lowest waiting entry when entry 4 is
       the only one above the last replay. In rounds of entries woken
       together by one fill, the waiting entries are contiguous, and that
       case never arises.
     - miss. The round around two held near hits woke entries 0, 1 and 4
       after a last replay of entry 2 and must replay entry 4 first.
   * - ``fmc_tracker`` ``data_ready[3]`` held at 0 in the wake of a write
       waiting for its second beat (seed 3, draw 101, control)
     - a write for the swap buffer that waits for its second beat never
       replays from entry 3. The runs sent late second beats to the swap
       buffer only with few entries busy.
     - swap. During copy-in the third write with a late beat, behind three
       parked reads, is not answered within 400 cycles.

The phase of the epoch test reads the specification (Access counters)
as an epoch that advances by one in the 8-bit field of the counter word,
so a word 128 epochs old differs from the current epoch and is halved.
A word 256 epochs old, which matches again, is not tested. Each new phase
was run on the bench of its draw built from this testbench, with the
mutant selected by ``+signoff_mutant=N`` and with none.

Of the survivors among the resets and synchronizers, two are caught by
the feed-through check after a core reset. The core domain leaves reset
on the second core edge after ``core_rst_n`` rises (Integration notes,
Resets), and the feed-through registers are cleared by the core reset
(Boaster-FMC interface, Ports), so the output must stay zero up to the
fourth edge. Run by hand on the mutated bench of each draw, all twelve
runs fail on both at the first core reset, and pass with no mutant on.
The other three change nothing at the ports.

.. list-table:: Survivors of seeds 2 and 3 among the resets and synchronizers
   :header-rows: 1

   * - mutant
     - run and check, or why no run fails
   * - ``fmc_feedthrough`` west valid register without its reset (seed 2,
       draw 25)
     - every run, at the first core reset. The register takes
       ``ft_in_valid`` during the reset, so ``ft_out_valid`` was high at the
       third edge after the pin rose on an edge (26.46 ns), and at the
       fourth after each release between edges in reset_core.
   * - ``u_core_reset_sync`` bypass selected in functional mode
       (``test_mode`` stuck at 1 at pin A1, seed 3, draw 30)
     - every run, at the first core reset. The core domain leaves reset
       when the pin rises, so the feed-through output carried an input
       taken after the release at the third edge (26.46 ns).
   * - ``fmc_far_port`` core side of the transmit FIFO reset by
       ``tx_side_up`` alone (``core_link_rst_n`` stuck at 1, seed 2, draw
       23)
     - ``tx_side_up`` comes from a synchronizer that ``core_link_rst_n``
       clears at the next core edge and releases at least two edges
       after it, so the FIFO's core side enters reset one core edge late
       and leaves it at the same edge. In that cycle it can write one
       more entry. The entry is never sent, because the transmit side is
       already in reset and both pointers are cleared before either side
       leaves it, and the framer loads only entries that the read level
       shows written. In a link reset alone the level of that cycle
       reaches the room flags and can stop one request from being taken
       in the last cycle before ``link_up`` falls. That request is sent
       after the flush either way, and the specification (Boaster-FMC
       specification, Resets) says only that outstanding far requests
       are sent again. The order of requests to different lines is free,
       and the point at which read slots close while the link is down
       may move by that request, which the specification does not fix.
   * - ``fmc_tracker`` write flag of an entry without its reset (seed 2,
       draw 99)
     - the flag is loaded on the edge that allocates its entry, and every
       read of it is masked by the entry's phase, which the reset clears,
       or by a beat of the request that allocated it (a second beat needs
       its first after the reset). A value kept across a reset is
       therefore overwritten before any read.
   * - ``u_rx_lane3.u_core_up_sync`` second stage without its reset (seed
       3, draw 91)
     - its output is used only ANDed with the lane reset, which stays low
       for the two lane edges after the pin rises. Both edges clear the
       first stage, so the second stage is zero when the lane reset
       releases, as without the mutant. This holds in functional mode,
       where ``test_mode`` is low.

Transmit lane edges
-------------------

The functional constraints compare every transmit lane bit with the
forwarded clock edge that leaves with it, a multicycle of 0 for setup and
-1 for hold. That is right only if data and forwarded clock are launched by
the same rising edge of ``d2d_tx_clk``. ``tb_lane_edges`` asserts it in
every run: each rising edge of ``d2d_txN_fwd_clk`` and each change of a lane
bit must fall on a rising edge of ``d2d_tx_clk``, whose times the PHY model
fixes. ``make lane-edges-fault`` runs the far test on a copy of the RTL with
the forwarded clocks inverted (tests/cases/fwd_clock_inverted.patch), and
the assertion fails it at the first edge (1.000 ns).

Scan flush
----------

The scan flush shifts data through all 16 scan chains of the routed
netlist and compares each chain with its row in the stitch report
(``chains.txt`` of the stitch stage). The router writes the netlist from
the routed database without taps, fill and decaps
(checks/scan_flush_netlist.tcl), and the four-state simulator runs it from
X with the kit's cell models and without specify blocks, so every cell is
zero delay. The kit models the RVT cells alone, so each LVT and SLVT cell
of the netlist is renamed to its RVT twin, which has the same function.
The project's own cell models (views/asap7_cells.v) are not used.

The testbench (checks/scan_flush.sv) drives one 100 MHz test clock into all
seven clock ports, holds ``core_rst_n``, ``apb_presetn`` and ``d2d_rst_n``
high, and sets ``test_mode`` and ``scan_en`` from time zero. The
functional inputs are left open, so a path from one of them into a chain
shows as X at ``scan_out``. Each ``scan_in`` bit carries a pseudo-random
sequence with a seed of its own (xorshift), for twice the longest chain
plus 64 cycles. Inputs are driven and outputs sampled in the low phase of
the clock.

For every chain the testbench finds each delay at which ``scan_out``
repeats its own ``scan_in`` with one polarity over the rest of the run. A
chain passes when there is exactly one such delay, it equals the number of
flops in the report, the polarity is inverted for an odd number of flops
and true for an even one (each SDFH flop drives QN alone, and a lockup
latch neither inverts nor adds a cycle), and ``scan_out`` is never X or Z
after that many cycles. A stuck bit, a missing or extra flop and two
chains that exchange their ends each fail one of these conditions, and
where a chain's output follows another chain's input the log names it. A
chain report that is missing, has fewer or more than 16 chains or holds a
line that does not parse ends the run with an error.

``make scan-flush`` writes the netlist and the log under
``build/boaster_fmc/scan_flush`` and passes when the simulator exits 0 and
the log ends with ``SCAN FLUSH PASS``.

.. list-table:: Scan flush of the routed database of this revision
   (69,342 cells, 16,602 scan flops, 2140 shift cycles)
   :header-rows: 1

   * - chains
     - flops (report)
     - lockup latches
     - measured length
     - polarity
   * - 0, 2
     - 1037
     - 1 each
     - 1037
     - inverted
   * - 1, 3, 4, 15
     - 1038
     - 1 each
     - 1038
     - true
   * - 5, 8, 10, 13
     - 1037
     - 0
     - 1037
     - inverted
   * - 6, 7, 9, 11, 12, 14
     - 1038
     - 0
     - 1038
     - true

All 16 chains passed, and each ``scan_out`` was known from exactly the
chain's length onwards, which is what a chain that starts at X gives. The
run simulated 21.4 us. Writing the netlist and simulating took 8 s of wall
time on four threads (4 s of it the simulation) and 0.45 GB of memory.

``make scan-flush-fault`` writes two broken netlists from the same
database, each with an edit of tests/cases applied in memory, and passes
only when the flush fails on each with the lines the case expects.

.. list-table:: Fault cases of the scan flush
   :header-rows: 1

   * - case
     - edit
     - result
   * - ``scan_skip_flop.tcl``
     - the second flop of chain 9 takes its scan input from the buffered
       ``scan_in[9]``, past the first flop
     - chain 9 measured 1037 cycles and inverted against 1038 flops and
       true, the other 15 chains passed
   * - ``scan_swap_ends.tcl``
     - the ``scan_out`` port buffers of chains 3 and 4 exchange inputs
     - no delay of chains 3 and 4 repeats their own input, and the log
       names ``scan_in[4]`` at ``scan_out[3]`` and ``scan_in[3]`` at
       ``scan_out[4]``, each after 1038 cycles

Two more edits were run by hand and are not kept as cases. With the second
scan input of chain 12 tied high, chain 12 never repeated its input. With
the second scan input of chain 6 joined to the open input
``mesh_req_data[0]``, ``scan_out[6]`` was X in 1102 cycles after the chain
was full. An extra flop was not tried.

The flush does not check the following.

* Shift timing. The cells are zero delay, so setup and hold along the
  chains and the lockup latches' hold margin are left to sign-off timing
  in shift mode.
* The test bypasses. Every chain flop has its reset in the data path and
  ``scan_en`` alone selects the scan input, so the flush also passed with
  ``test_mode`` low, and with ``test_mode`` and all three resets low (runs
  with an edited copy of the testbench). The reset bypasses of
  ``test_mode`` are not proven by it.
* Capture. No pattern is captured with ``scan_en`` low, and no test
  coverage is measured.
* Flops outside the chains. The flush sees only the flops of the report.
  In this run the netlist held 16,602 SDFH flops and the report 16,602,
  which was counted by hand and is not part of the target.

Not checked
-----------

* R10 (transmit bit-to-clock skew) is a timing matter, checked by sign-off
  timing and the per-lane skew table, not by the bench.
* The PHY model has one fixed set of lane skews, all below half a period.
  Skew of a whole cycle or more is not applied.
* Internal invariants are seen only through their effect at the ports:
  one tag in two ways of an index and lane FIFO overflow are not observed
  directly, and the far-hit bound at the transmit FIFO only through the RTL
  assertion ``far_hit_bound`` and, for must-hits on an idle link, from
  the transmit pins.
* The bench judges only the requests that it can decide from the ports.
  A wrong E4 decision for an undecided request (a fill or swap racing it,
  an unknown eviction, a far hit on a busy link) is still seen only by
  the assertions, which take the tracker's decision, and by the checks of
  the ports and data. Replays, requests behind an older one to their line
  and requests served by the swap buffer are not must-hits either, and
  their decision is not judged.
* The tag cache model takes every set of a fetched table line with a
  request in flight as possibly filled and ignores pins, which both only
  leave more requests undecided. It takes a table initialization to act
  on the tag cache no later than the table line write.
* The release of a swap is taken as no later than 400 cycles after the
  commit's table write, a margin of the bench.
* The far corner of the admission rule is reached through the room flags
  alone, in far_room. The specification's case for a limit of 7 (one far
  entry owed and two far writes not yet decided) does not fail
  ``far_hit_bound`` that way. Once the flags are short, the FIFO gains
  room for one entry about every two core cycles, so a far write behind
  another is offered while the flags show no room for three, during the
  first write's data and pad entries. Those cycles are counted out of the
  bound although the port moves. Built in a copy of the bench at all 17
  phases, with the FIFO full, that case admitted 17 far hits at far work 7
  with the flags short in c-2 and c-1 in the copy with a limit of 7, and
  none was late. far_room's tries therefore owe one far write and four far
  reads, and only the tries in which the write's data entry finds room in
  the cycle after its header reach a late hit (5 of 17). The case through
  a link that comes up with an empty FIFO is not applied. The workload run
  fails a limit of 7 at the near port.
* ``far_hit_bound`` of release 1.2 counts out of the far hit bound the
  cycles in which the room flags are short while a message's data or pad
  entry is written, which do not delay the port and which the
  specification now counts in. The assertion is lenient there, and the
  sign-off bench judges far hits by it and, on an idle link, by the
  must-hit judgement alone. Release 1.2.1 counts those cycles in. The
  strict count (Strict count of the hit bound) leaves those cycles in, but
  only in the probe build. It kept every hit of the fifteen runs within 7
  at seeds 1, 2 and 3, while 1044 to 1147 far hits of far_room counted
  higher by it than by the specification. It still counts out a cycle with
  the flags short in which nothing is offered to the far port and no
  queue is delayed. The queued count leaves those in too and gave the same
  largest counts. A variant of the probe in a copy of the bench, counting
  out only cycles in which the link was down or flushing, the FIFO in
  reset, or a tracker request was offered at a message boundary and not
  taken, timed the far hits of far_room on the RTL of release 1.2 at c6
  at most (seeds 1 and 2). On the copy with a limit of 7 it found 30 far
  hits late at seed 1, 17 of them in the tries, where ``far_hit_bound``
  failed 5 times.
* The far run's phase of late second beats measures few near hits (61 in
  Run 26), because most of its lines are far or repeated.
* The pipeline model, with two entries, holds no recorded request behind
  a parked one at the hold. The admission rule for such requests is
  checked by the message model, the swap run and cancel_waiter. Neither
  model holds a write waiting for its second beat or the slot rules that
  go with it.
* The read slots that a swap costs are judged only by swap_cost. The swap
  run prints its slots and does not judge them, because its stream sends
  about ten writes to the swapped set during the hold, whose entries wait
  for the buffer.
* The far response register's limit of four cycles without taking a beat
  (Far port implementation, FIFO depths) is seen only through its effects
  at the ports: wrong data, a flush and a far answer's time. The case in
  which the far read held among near reads is the one that names a swap,
  so that every request to both segments stays parked, is not applied.
* The swap protocol sets no limit on the resends of a write. No run
  answers one write with errors more than twice, and a port that fails
  every try is not applied.
* No run cancels a swap while a guard count stands at its 32-cycle level,
  the case of H1. The runs and the full-rate probes of Run 23 reached
  counts of 8 at the near port and 7 at the far port, and the cancel
  under full-rate writes in swap_cancel came with both counts at 0 (a
  probe on a copy of the RTL). On the testbench of Run 38 a copy of the
  RTL saw the near count at 32 in 22 cycles of the apb run, none of them
  during a cancel, and the far count never at 32.
* A reset of the core and link domains together while the far side owes
  an acknowledgement is not applied. The specification lets the block take
  that acknowledgement for its next flush.
* No core reset falls in a swap's hold or admission, or in write-out
  with mesh writes to ``A`` or ``B`` outstanding. The swaps cut by a core
  reset in reset_core see only reads beside write-out, and the bench does
  not check that a write-out write carries a swap engine id.
* ``mesh_req_ready`` is checked to stay low for at least 256 cycles after
  a core reset, a lower bound on the 512-cycle initialization, not the
  exact count.
* The near id check assumes that tracker ids have bit 5 clear, as
  ``ID_SWAP`` in ``fmc_pkg`` marks the swap engine's own ids.
* The order in which responses leave is not judged, so an unfair response
  arbiter is caught only when a request waits beyond the bounds of the
  workload and round_trip runs. The replay order is checked only for
  entries woken together by one fill (miss run), and the order in which
  the near and far issue channels pick waiting entries is not checked.
* Counter saturation at 127, a counter word that is 256 epochs old (whose
  epoch field matches again), an initialization that runs to its end over more than 2^20 sets,
  table initialization of sets already in the tag cache, and ``STATUS``
  bit 3 are not checked.
* The near rate figures are measured with ``near_req_ready`` always high
  and ``mesh_rsp_ready`` always high.
* The reference model takes a request when its last beat is taken, so a
  vector fetch for a write whose second beat is still owed is reported as
  a fetch that no request needs. Every phase that holds second beats back
  sends its writes to warm sets.
* The start and end of the table initialization are not seen at the
  ports. The apb run bounds the start by the APB write to ``INIT_START``
  and the first table line beat, and 12 of its 36 rounds near a first
  beat are not placed, because a beat falls inside that window. Those
  are the rounds with the start closest to the first beat. A start
  between beats 1 or 3 cycles apart may be run but cannot be shown at the
  pins, because the shortest window seen was 6 cycles. The rounds placed
  between the beats start at least one cycle after the first beat and have
  their second beat 10 or more cycles late. At the interface's 100 MHz the
  window is 42 to 51 cycles, so only beats held apart for longer are
  placed between them there.
* Those rounds run the APB clock at 1 ns, beyond the interface's 100 MHz.
  At 0.6 ns, in a copy of the bench, the block took a read's first beat in
  the cycle in which the APB write to ``INIT_START`` completed (far write,
  write offered 4 cycles after ``INIT_START`` with its second beat 1 cycle
  late, and far write with ``INIT_START`` at its first beat and its second
  beat 3 cycles late), so the apb run failed there. The specification does
  not state whether the command holds first beats back from the completion
  of that write. At 1 ns and at 10 ns no first beat was taken after it.
  The placement of the rounds at 1 ns rests on that completion bounding
  the start, which the interface gives only through the register
  handshake. It held in every round run, but it is not derived for an APB
  clock faster than the core clock, and the case at 0.6 ns shows that it
  does not hold at every such clock.
* Scan shift and ``test_mode`` are not exercised. The scan flush (Scan
  flush) shifts the chains of the routed netlist.
* The transmit side of the link FIFO still asserts its reset at once. A
  spread of that reset over the transmit FIFO, the framer and the lane
  flops is reasoned through in the far port document (Far port
  implementation, Resets) and forced by no run.
* The second flop of ``u_core_link_reset_sync`` takes the pin's fall from
  the first one, with the rest of a core cycle to resolve before the flops
  that it resets. Metastability is not simulated. link_reset_skew applies
  it only as a flop that resolves one cycle late.
