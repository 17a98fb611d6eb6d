Boaster-FMC specification
=========================

Boaster-FMC is the flat-mode memory-tiering controller of the server
processor. It joins 8 GiB of HBM (near memory) and 56 GiB of DDR5 behind
the I/O die (far memory) into one flat address space and moves hot 2 KB
segments into HBM. The processor has eight copies. Each copy is one flat
hardened block, ``boaster_fmc``, implemented in ASAP7 for 850 MHz at the
slow corner (SS, 0.63 V, 100 C), with 12 SRAM macros and about 50,000
placed cells.

Requests arrive from the mesh as 64-byte reads and writes. A four-way
remap tag cache steers each one to the near port, a 256-bit link to the
HBM controller, or to the far port, a four-lane die-to-die link towards
the I/O die. Access counters pick segments to exchange, and a swap engine
exchanges a near and a far segment through a 4 KB buffer while requests
to both keep being served. A 512-bit bus from the PCIe complex to the HBM
controller also crosses the block from west to east through two register
stages.

The ports, registers and the outcome of colliding requests are given in
the interface description (Boaster-FMC interface). This document gives
the function, the pipeline and the implementation plan.

Address map
-----------

The space is cut into 2 KB segments, eight segments to a set. There are
2^22 sets. Each set owns one near slot (slot 0) and seven far slots
(slots 1 to 7). A location vector of eight 3-bit slot numbers says in
which slot each segment of the set lives. After the remap table is
initialized every vector is the identity (segment ``s`` in slot ``s``).

.. list-table:: Address fields of a mesh request
   :header-rows: 1

   * - field
     - bits
     - use
   * - set
     - ``addr[35:14]``
     - set number ``n``
   * - segment
     - ``addr[13:11]``
     - segment within the set
   * - line
     - ``addr[10:6]``
     - 64-byte line within the segment
   * - index
     - ``addr[21:14]``
     - tag cache and counter index
   * - group tag
     - ``addr[35:22]``
     - tag cache tag

The top 2^14 sets (``addr[35:28]`` all ones, the top 256 MiB) are not
mapped. A mesh request into that range is answered with an error and
reaches neither port. The near slots of those sets hold the remap table.
The flat space is therefore 64 GiB less 256 MiB.

.. list-table:: Where a line lives
   :header-rows: 1

   * - location
     - line address
   * - near slot of set ``n``
     - near line ``n * 32 + line`` (``near_req_addr[33:6] = {1'b0, n, line}``)
   * - far slot ``k`` (1 to 7) of set ``n``
     - far line ``(7n + k - 1) * 32 + line`` (30 bits)
   * - remap word of set ``n``
     - near byte ``8 GiB - 32 MiB + 8n``, that is near line
       ``2^27 - 2^19 + (n >> 3)``, word ``n[2:0]`` of the line

Remap word
----------

The tag cache word and the remap table word have one format.

.. list-table:: Remap word
   :header-rows: 1

   * - bits
     - field
   * - 63:56
     - check byte
   * - 55
     - valid
   * - 54:41
     - group tag (``addr[35:22]`` of the set)
   * - 40:17
     - vector, slot of segment ``s`` in bits ``17 + 3s + 2 : 17 + 3s``
   * - 16:0
     - spare, written as zero

The check byte is a SEC-DED code over the 56 data bits ``d = word[55:0]``.
Data bit ``j`` is given the ``j``-th integer from 3 upwards that is not a
power of two (3, 5, 6, 7, 9, 10, ...), its position ``p(j)``. Check bit
``i`` for ``i`` in 0 to 5 is the XOR of every ``d[j]`` whose ``p(j)`` has
bit ``i`` set. Check bit 6 is the XOR of all 56 data bits and check bits
0 to 5. Check bit 7 is written as zero and not read.

On a read the syndrome ``s`` is the recomputed check bits 0 to 5 XOR the
stored ones, and ``q`` is the XOR of all data bits and check bits 0 to 6.

.. list-table:: Check byte decode
   :header-rows: 1

   * - ``q``
     - ``s``
     - outcome
   * - 0
     - 0
     - no error
   * - 1
     - 0, or a power of two
     - a check bit is wrong; the data is used as read (corrected)
   * - 1
     - ``p(j)`` of a data bit
     - data bit ``j`` is flipped (corrected)
   * - 1
     - any other value
     - uncorrectable
   * - 0
     - not 0
     - uncorrectable (double error)

A fetched word is also uncorrectable if, after correction, its valid bit
is 0 or its group tag differs from the set's.

Hit pipeline
------------

The tag SRAMs are single-port, so every cycle is either a read slot or a
write slot, alternately. A request is accepted on edge E0 only in the
cycle before a read slot, and then takes exactly five cycles to a port
(a write whose second beat is in the ingress register by E2).

.. list-table:: Tag-hit pipeline
   :header-rows: 1

   * - edge
     - stage
   * - E0
     - request in the ingress register, tracker entry allocated
   * - E1
     - the four tag SRAMs and four counter SRAMs sample the index
   * - E2
     - four words checked and corrected
   * - E3
     - four-way compare, way select, slot from the vector, near and far
       line address
   * - E4
     - same-line and swap checks, tracker entry updated
   * - E5
     - near request in the near output register, or far request written
       to the transmit FIFO

A hit therefore reaches a port five cycles after acceptance, against the
bound of seven. ``mesh_req_ready`` is high for a request's first beat only
in the cycle before a read slot, and only when the admission rule of the
hit bound lets the slot open. For a write it is also high in the next
cycle and every cycle after it until the second beat is taken, so writes
with beats back to back and reads both run at one request
every two cycles.

Entries that wait (for a fill, for an older request to the same line, or
for a swap) are replayed from E0 through the same pipeline. A replay has
priority over a new mesh request for the read slot.

Waiting entries replay in round-robin order of their entry numbers. After
entry ``e`` has taken a read slot for its replay, the next replay goes to
the waiting entry with the lowest number above ``e``, or to the
lowest-numbered waiting entry when there is none above. With ``n`` entries
waiting, each therefore replays before any other replays twice, within
``n - 1`` replays of the others. Every data request and vector fetch that
the tracker sends carries its entry number as ``near_req_id`` or as the far
tag, so the order can be seen at the ports.

Hit bound
~~~~~~~~~

A tag hit is a lookup whose result sends the request to the near port or
to the far port. It must reach that port by edge E7, seven cycles after
its E0. E0 is the edge that takes the mesh request's first beat. Only for
the two cases named below, a request that follows an older one to its
line and a lookup that misses or finds its segment under swap, is it the
edge on which the replay that hits enters the pipeline. A hit reaches the
near port when its first beat is loaded into the near output register, and
the far port when its header entry is written into the transmit FIFO.

The bound is extended by one cycle for every cycle between E0 and arrival
in which the destination itself holds back-pressure, or, for a write, that
comes after E1 while its second beat is owed and the mesh offers none
(``mesh_req_valid`` low). A cycle that meets both conditions extends it by
one. Nothing else extends it. A cycle in which the block holds ``mesh_req_ready`` low
while the second beat is owed counts against the bound, as does a cycle in
which the swap engine holds the near port or the transmit channel, or in
which an older request of the tracker holds it.

.. list-table:: Back-pressure counted out of the hit bound
   :header-rows: 1

   * - port
     - a cycle is counted out when
   * - near
     - ``near_req_valid`` is high and ``near_req_ready`` low
   * - far
     - no entry of a message is written into the transmit FIFO, and
       ``link_up`` is low, a link flush is signalled, the transmit FIFO is
       in reset, the write side's room flags show no room for a one-entry
       message, or the tracker offers a write and the flags show no room
       for three entries; or the far channel holds a request that is sent
       again after a link flush (with the last entry of its message)

These two waits are admitted because no arbitration can remove them:

* Back-pressure of the destination. A beat can only be loaded into an
  output register that is empty or being emptied, and a message can only
  be written into a FIFO that has room for all of it. The request cannot be
  dropped, so it waits. Each such cycle delays the port's queue by exactly
  one cycle, because the near port's skid register takes the beat offered
  in the stalled cycle, and the far port writes no entry in such a cycle
  and starts a message exactly when its room flags allow. A cycle in which
  the flags are short while the far port writes the data or pad entry of a
  message already started is not counted out, because the port moves in
  it. The flags are registered from the write side's level,
  which sees the reads through a synchronized pointer, so they can show
  less room than the FIFO has but never more. The requests that a link
  flush makes the block send again are part of the flush.
* An older request to the same line. Requests to one line are carried out
  in the order of acceptance, and the older request keeps its entry until
  its answer's last beat enters the mesh response register, which the
  block does not control. The
  newer request finds it at E4 and is replayed once that entry is freed.
  Every cycle from its first E0 to the replay's E0 is spent on the older
  request, so the bound runs from the replay's E0.

The third wait comes from the mesh itself and is the one counted out for
writes above. The block keeps ``mesh_req_ready`` high for a second beat
that is owed, so a write whose second beat is taken at edge E\ *k* was
held back by the mesh for *k* - 2 counted cycles when *k* is 2 or more,
and its bound is E(*k* + 5). Such a write is decided at E4 like any other
and keeps its decision. It waits among the entries to issue to its port,
counted in the work owed there, becomes ready in the cycle after its
second beat is written into the line buffer, and arrives by the later
of E7 and E(*k* + 3) (see Arbitration and admission). Its bound still runs from its first
beat. Only a write served by the swap buffer, which has no bound, waits
for the beat and replays.

A lookup that misses, that finds its segment under swap, or that finds its
set parked whole after a core reset (Swap protocol, Core reset during a
swap) is not a tag hit to a port, even where its tag matches. Its request
waits for the fill or is served by the swap buffer or parked, and the
replay that later hits is bound from its own E0.

A near write's second beat is loaded into the near output register in the
cycle in which its first beat leaves it, so the two beats are consecutive
at the port unless ``near_req_ready`` holds the first. A far write's three
transmit FIFO entries are written in consecutive cycles, its data beat in
the cycle after its header (see Arbitration and admission below).

The bound is checked by the assertions ``near_hit_bound`` and
``far_hit_bound`` of the top module and the second beats by
``tracker_write_beats_together`` and ``far_write_second_beat``. The
assertions keep a count for each tracker entry and judge every hit at the
edge where its bound expires, and ``hits_owed_at_end`` fails a run that
ends with a hit still owed. ``far_hit_bound`` counts a far cycle out only
when no message entry is written into the transmit FIFO, as the table above
does, and the corner probe's strict count holds every hit to the table too
(Boaster-FMC verification, Strict count of the hit bound). The testbench prints ``near_hit_latency_cycles``
in every run that has near hits. It measures from the edge that takes the
first beat to the edge that loads the near output register, less the
cycles in between that are counted out of the bound (near back-pressure,
or a second beat owed and not offered after E1), each cycle once. It leaves out
misses, requests that follow an older one to their line and requests to a
set under swap.

Hit bound on the frozen RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The frozen RTL misses the bound in four ways (Run 17: tag-hit bound on
the frozen RTL):

* The swap engine takes the near port between tracker beats. The near
  port alternates between the tracker and the swap engine, and it stays
  locked to the swap engine between the two beats of a swap write, whose
  second beat comes three cycles after the first. A near hit behind one or
  two swap writes reached the near port as late as E10 in the runs.
* A swap write message holds the transmit channel. The far port takes a
  new message only at a message boundary, and the swap engine's data beat
  came three cycles after its header. Far read hits behind such messages
  reached the transmit FIFO at E8 and E9.
* A far write of the tracker holds the far channel for four cycles (a line
  buffer read, the header, a second read and the data beat) and the
  transmit channel for one more. A far hit in the read slot after a far
  write reaches the transmit FIFO at E8, and a run of far writes falls
  further behind, with no swap running.
* The line buffer has one read port, which goes to the far channel and the
  swap-buffer channel before the near channel. A near write can then lose
  a cycle before either beat, and the hits behind it are late too.

Arbitration and admission
~~~~~~~~~~~~~~~~~~~~~~~~~

The following change removes all four faults. It was reviewed before it
was built (Design review, H1 to H12), and with it every run keeps every
hit within the bound (Run 17). Release 1.1 changed its handling of late
second beats (Second beats below, reviewed as L1 to L10). In this section cycle ``cK`` is the cycle that begins on edge ``EK``
of the request in question: its lookup is in ``c0``, its result in ``c3``,
and a request issued at E4 is offered to its port in ``c4``. A beat is
taken by the near port when it is loaded into the port's output register,
or into its skid register while ``near_req_ready`` holds the output.

Line buffer read ports
^^^^^^^^^^^^^^^^^^^^^^

The near channel becomes the only reader of the line buffer's outbound
read port. The far channel and the swap-buffer channel read through the
response read port, which the mesh egress uses for read data. The
response port goes first to the far channel, in a cycle in which the far
port takes one of its write beats, then to the swap-buffer channel filling
its data register, then to the egress. The egress moves a read data beat
only in a cycle that the other two leave free. Write and error answers
carry no data and move in any cycle.

A near write therefore never waits for the line buffer, and its beats
leave in consecutive cycles unless ``near_req_ready`` holds them. The
egress is delayed but not starved: each accepted request needs the
response port for at most two cycles (two read data beats, or two write
beats for the far or swap-buffer channel), requests are accepted at most
once every two cycles, and no read answer waits more than a few cycles
for a write port of the line buffer (below). A far write sent again after
a link flush reads its beats again.

The line buffer has two write ports. Port b takes near answers alone, so a
near answer is never refused. Port a takes mesh write beats first, then the
data beats of far answers, then those of swap buffer answers. Write
answers carry no data, with or without an error, take no write port and
are never refused. A far read answer brings its two data beats also when
it reports an error.

An answer beat refused at port a for a mesh write beat shuts the read slot
decided in the same cycle and every later one, up to and including the next
cycle in which the far receive path is idle and no swap buffer answer
waits. The far port reports the receive path busy on ``far_receiving``,
which is low only in an idle cycle as Far port implementation, FIFO depths
defines it. A cycle in which no far beat is offered but every lane FIFO
holds an entry does not lift the shut. Only the beats of writes already
accepted can then take port a: the refused beat, and at most the two beats
of a write let in by the slot decided just before. A far answer is
therefore refused for at most three cycles between two idle cycles of the
receive path, which the lane FIFOs absorb (Far port implementation, FIFO
depths). A swap buffer answer also waits for far answer beats, but never
for more than two in a row, since the header of every far message leaves
port a free for a cycle.

Far messages in consecutive cycles
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The far channel no longer copies write data into a register of its own. It
offers a write as soon as it holds it, and each beat is read through the
response port in the cycle in which the far port takes it. The far port
keeps the upper half of each beat in its own 128-bit register for the next
entry, as it does today.

.. list-table:: A far hit issued at E4, transmit channel free
   :header-rows: 1

   * - cycle
     - far read
     - far write
   * - ``c4``
     - header entry written
     - beat 0 read, header entry with beat 0 bits 127:0 written, bits
       255:128 held
   * - ``c5``
     -
     - beat 1 read, entry with the held half and beat 1 bits 127:0
       written, bits 255:128 held
   * - ``c6``
     -
     - entry with the held half and the pad flit written

Both kinds reach the transmit FIFO at E5. A read holds the transmit
channel for one cycle and a write for three, the least that its three
entries allow. The next message can be taken in the cycle after the last
entry. The swap engine offers its write messages the same way (see below).
``far_write_second_beat`` checks that a write's data beat is taken in the
cycle after its header, and the far port checks that every data entry
follows its header or the entry before it.

A transmit FIFO reset (a link reset) that cuts a write message abandons
it. The far port takes the rest of its beats and drops them, writing
nothing, so no data entry reaches the FIFO without its header. The tracker
sends the request again from its header after the flush, reading both
beats again, and the swap engine does the same with its own request.

The far channel also loads waiting requests while the link is down, so
that the first of them is taken in the first cycle in which ``link_up``
is high.

Issue order
^^^^^^^^^^^

Each issue channel takes its waiting entries oldest first, in the order of
their E4 decisions, instead of round robin. An 8 x 8 age matrix, updated
at every decision, gives the order. A replay is ordered by its own
decision, and a far request sent again after a flush keeps its age. A
request is then never delayed at its port by a younger one.

A request decided at E4 issues directly when its channel can load in that
cycle and no entry is ready to issue to it. A vector fetch that waits for a
fill slot is not ready and does not stop a hit from issuing directly.

A write whose second beat is not yet in the line buffer at its E4
decision is not issued directly. It keeps its decision and its age, and
waits among the entries to issue to its port. It becomes ready in the
cycle after the beat is written into the line buffer, which is the cycle
after the ingress register takes it, and is then loaded into the channel
like any other waiting entry, oldest first. It never enters a channel
without its data, so it never holds a port with a gap. While it waits it
holds its port against the swap engine, as every entry waiting to issue
does. ``mesh_req_ready`` stays high for a second beat that is owed,
whatever the admission rule decides for the slots.

Swap engine on the ports
^^^^^^^^^^^^^^^^^^^^^^^^

A tracker request is offered to its port at the earliest in the cycle after
its E4 decision, and an entry waiting to issue at the earliest in the
cycle after it is chosen. The swap engine is given a port only in a cycle
``c`` in which no tracker request can be offered to that port during the
port cycles of the table below, and only when its use ends with them. At
the near port its first beat must be loaded straight into the output
register, not into the skid register, and at the far port the transmit
FIFO must have room for the whole message. The near port loads the output
register in ``c`` when it is empty or when ``near_req_ready`` is high in
``c``, so the grant takes ``near_req_ready`` from the pin. That path runs
through the grant to the swap engine's request and data register enables
and must fit the cycle less the near port's input delay of 450 ps and the
setup uncertainty, about 690 ps at SS. The port of a lookup at E4 in
``c`` is judged from the tag pipeline's E3 registers: a hit to slot 0 or a
miss (whose vector fetch goes to the near port) may be near-bound, a hit
to another slot far-bound. The port of a lookup at E4 in ``c+1`` (lookup
in ``c-2``) is not yet known in ``c``.

.. list-table:: Swap engine grants
   :header-rows: 1

   * - swap engine use
     - port cycles
     - granted in cycle ``c`` only if
   * - near read
     - ``c``
     - the near channel is empty and no entry waits to issue to the near
       port
   * - near write
     - ``c``, ``c+1``
     - as for a near read, and no lookup at E4 in ``c`` may be near-bound
   * - far read message
     - ``c``
     - the far channel is empty and no entry waits to issue to the far
       port
   * - far write message
     - ``c`` to ``c+2``
     - as for a far read, no lookup at E4 in ``c`` may be far-bound, and no
       lookup reaches E4 in ``c+1``

"Waits to issue" covers every entry decided for the port but not yet in
its channel, a vector fetch waiting for a fill slot and a far request to
be sent again. The tracker's request goes first at a message boundary as
before. The swap engine offers a write only with both beats in registers,
so its near sender and its far sender each gain a second 256-bit data
register, which moves into the first when the first beat is taken. A swap
near write then takes two consecutive cycles, the near port's lock between
its beats never meets a tracker beat, and a swap far write message takes
three consecutive cycles. The near port no longer alternates between the
tracker and the swap engine. Under near-hit traffic alone a swap far write
finds its turn in the cycle of a near-bound result, and under far traffic
alone the near port is free.

The swap engine then makes progress only in cycles that the tracker leaves
free. Each port has a count of the cycles in which a waiting swap request
could be taken by the port but is refused by these conditions or by a
tracker request. At the near port the request could be taken while the skid
register is empty, and at the far port while ``link_up`` is high, no
message is being written and the transmit FIFO has room for the request's
message. A cycle in which near back-pressure alone holds a swap request
back does not count, whether the skid register is full or the conditions
hold and only ``near_req_ready`` keeps the first beat out of the output
register. The count clears when a swap request is granted at that port,
when the port has no swap request waiting (so a cancelled or idle engine
never holds it), and, for the far port, while ``link_up`` is low.

* A request refused for a third cycle leaves the next read slot empty,
  once per wait. At one request every two cycles one empty slot gives the
  gap that the table asks for: a near write finds the near channel empty
  and no result in the cycle after the missing request's E4 would have
  been, and a far write finds two cycles without a result.
* A request refused for 32 cycles leaves every read slot empty until a
  swap request is granted at that port or the count clears. Without new
  lookups the conditions clear once the requests already accepted have
  left their channels, at most ten cycles later when no back-pressure
  intervenes and no write waits for a second beat that the mesh holds
  back.

Admission
^^^^^^^^^

The mesh ingress leaves a read slot empty when a request accepted in it
could miss the bound. The decision is made in the read-slot cycle
``c-2`` before the slot's E0, from registers only: the slot opens only if
the work ``W`` still owed at each port is at most 6, the swap guard
leaves it open, no answer refused at the line buffer's port a holds it
shut (Line buffer read ports), and no counter word clear was given out in
the cycle before (Access counters). If it stays shut, ``mesh_req_ready``
stays low in ``c-1`` for a first beat and no replay is chosen for the
slot, which the mesh sees as back-pressure before acceptance.

``W`` counts port cycles, beats at the near port and transmit FIFO
entries at the far port. It is taken at the start of ``c-2``. Only work
whose next step is the port is counted. An entry that waits for an older
request to its line, for a fill or for a swap will replay, and it is
counted as an undecided lookup once its replay is in the pipeline. A write
that waits for its second beat keeps its decision and is counted at its
port.

.. list-table:: Work owed at a port
   :header-rows: 1

   * - held by
     - near port
     - far port
   * - a request in the channel or waiting to issue to the port (decided
       at E4 but not yet in the channel, a write waiting for its second
       beat, or a vector fetch waiting for a fill slot)
     - its beats not yet taken, 1 for a read or fetch, 2 for a write
     - its entries not yet written, 1 for a read, 3 for a write
   * - a far request to be sent again after a link flush
     -
     - nothing, because its cycles are counted out of the bound
   * - the last entry of a tracker message still to be written
     -
     - 1
   * - the near port's skid register, full
     - 1
     -
   * - a lookup in ``c-4`` or ``c-2``, not yet decided, taken at its
       worst case at both ports
     - 1 for a read, 2 for a write
     - 1 for a read, 3 for a write

Every accepted hit then reaches its port by E7, plus the back-pressure
counted out of its bound, for these reasons:

* Its port serves tracker work one cycle at a time, oldest first, and the
  swap engine never holds a cycle in which tracker work is offered. No
  entry becomes ready to issue later than its E4 decision except a vector
  fetch, which is counted while it waits, and a write waiting for its
  second beat, which is ready by the ``c-1`` of every later lookup (see
  Second beats below).
* From ``c-2`` to ``c5`` there are eight port cycles. Back-pressure in
  ``c-2`` and ``c-1`` falls before E0 and is not counted out, and it can
  take two of them. A beat that back-pressure left in the skid register
  before ``c-2`` takes a third, which ``W`` counts. The remaining cycles
  carry the older work of at most 6 units, so it is done by the end of
  ``c5``.
* The two lookups not yet decided cannot be offered before ``c0`` and
  ``c2``. Their work, at most 6 units, starting no earlier than ``c0``,
  and at most 3 units from ``c2``, also ends by ``c5``.
* The hit is therefore offered and taken in ``c6`` at the latest and
  arrives by E7. Every cycle of back-pressure from ``c0`` on holds its
  port's queue for exactly one cycle and is counted out of the bound, and
  so is every cycle in which a request sent again after a flush holds the
  far channel.

A limit of 7 fails: with one entry still owed and two far writes not yet
decided, back-pressure in ``c-2`` and ``c-1`` makes the next far hit's
header arrive at E8.

Second beats
^^^^^^^^^^^^

A write whose second beat comes late becomes ready to issue long after
its decision, and a hit admitted in the meantime could find it in front at
its port. Two rules keep the read slots free of such hits. Both are
decided from registers, the ingress register and its flag that a second
beat is owed, which is set when a write's first beat is taken and cleared
when its second is.

* A read slot decided in a cycle in which a second beat is owed takes no
  replay. With a replay waiting the slot stays empty. With none waiting,
  the slot decided in the write's own ``c0`` still opens to the mesh,
  which can use it only if the second beat is taken at E1. Replays wait
  for the first slot decided once the beat is taken, which is the next
  slot when it is taken by E2. That slot follows no first beat, so
  replays are never starved by writes at the full rate.
* A read slot decided in a cycle after ``c0`` in which the second beat is
  still owed stays shut. The mesh cannot send another first beat before
  the second beat anyway.

Let the second beat be taken at E\ *k* with *k* of 3 or more, the cases
whose beat is not in the line buffer at the E4 decision. Every lookup after the write then has its slot
decided in ``c(k)`` or later, so the write is ready to issue in that
request's ``c-1`` at the latest. This is earlier than the work of a lookup
in ``c-4``, which the rule already takes at its worst case, so the argument
above holds for every request admitted after the write. The write itself
is older than all of them. The older work is done by its ``c5`` as for any
hit, so it is offered by the later of ``c6`` and ``c(k+2)`` and arrives by
the later of E7 and E(*k* + 3), inside its bound of E(*k* + 5), plus
the back-pressure counted out. A near write arrives one cycle later for each
older vector fetch that becomes ready to issue to the near port before it,
still within E(*k* + 5). A vector fetch that waited for a fill slot goes
first, oldest first. With *k* of 6 and one such fetch, for example, the
write arrives at E10.

A replay in the slot right after the write, as the rule without the first
bullet allows, fails: with the write's beat at E4 and both far writes, the
write holds the transmit channel in ``c6`` to ``c8``, and the replay, whose
bound is ``c8`` for its offer, is offered in ``c9``.

A mesh sender that pauses between a write's two beats therefore delays
that write and the read slots until the beat comes, which costs the mesh
its own rate and no admitted hit its bound. The protocol models leave out
the waiting write and these two slot rules. The same-line order, parking,
admission and cancel rules of the swap protocol are unchanged. The swap
engine's requests still have a port of their own at the far side and never
wait for a tracker entry, and the guard only stops new lookups and clears
when the engine has nothing waiting, so no request that a swap waits for
is held by it.

Cost
^^^^

* Near-hit rate. At one request every two cycles, near traffic alone never
  shuts a slot. Writes at the full rate give ``W`` = 6 at the near port
  (the two beats of the write in the channel and two undecided writes) and
  6 at the far port (the two undecided writes). The workload keeps 500
  requests per 1000 cycles for reads, writes and mixed.
* Swap beside full-rate traffic. A swap makes 129 port requests (32 near
  reads, 32 near writes and the remap table write, 32 far reads and 32 far
  writes), and its far requests find their turns between near hits. Beside
  full-rate near-hit writes each swap near request needs a gap, and the
  guard leaves one read slot empty for it, 65 slots in all. Beside
  full-rate near-hit reads only the 33 near writes need the guard. The
  tracker's read data then fills the near response port, though, and the
  two data beats of each of the 32 copy-in reads delay the tracker's
  answers by two cycles, which costs up to one slot, because eight entries
  just cover the stated round trip. A swap therefore costs at most 65
  slots of mesh traffic either way. Requests to ``A`` and ``B`` during
  copy-in add to that, because a mesh write served by the buffer keeps its
  entry while copy-in data takes the buffer's write port first. In Run 27,
  with every fourth request of the stream sent to the swapped set until
  copy-in, a swap beside reads lost 60 slots from copy-in to the table
  write, 33 shut by the guard and 27 without a free entry. Beside writes
  it lost 126, twice the 63 that the guard should have shut, because that
  RTL shut a second slot in every wait that reached it. With the guard
  mended, the same swaps lost 61 slots beside reads (33 shut by the
  guard, 28 without a free entry) and 61 beside writes (60 shut by the
  guard) (Run 29). The swap run sends about ten writes to ``B`` during
  the hold, and in Run 27 its swaps lost 72 and 121 slots, of which 27
  and 23 went to entries held by those writes. In Run 17's probe, near-hit writes at the full rate ran
  at 495 requests per 1000 cycles beside a swap and reads at 500.
* Far writes. A run of far writes opens about three slots in five, one far
  write every 3.3 cycles at the transmit FIFO's write side. The link drains
  a write message in 6 ns (5.1 core cycles), so the sustained far-write rate
  is set by the link as before and the rule shapes bursts only. In Run 17's
  probe, 400 far writes back to back were taken at 181 per 1000 cycles (173
  on the frozen RTL), a rate that the eight entries and the far round trip
  set, as they do for far reads (186 on both). Mixed
  traffic shuts a slot when far work is owed and two writes are still
  undecided.
* Back-pressure. Near back-pressure shuts slots while the near port's
  queue is long. While the link is down, far hits that arrive wait, and
  once their work passes 6 no slot opens until the link is back and they
  have been sent. Requests sent again after the flush do not count, so
  near traffic alone goes on through a link reset.
* Swap duration. With gaps in the mesh traffic the duration is close to
  that of the frozen RTL: 590 to 686 cycles from hold to release in the
  bench runs, against 522 to 656. Beside near-hit writes at the full rate a
  swap took 1,090 cycles and beside reads 724, where the frozen RTL took
  about 500 by making hits late (Run 17). With a tracker that leaves no cycle free, each
  swap request waits at most 32 cycles plus about ten, and a swap has at
  most 129 requests and up to 64 lines written again after mesh writes in
  write-out, so it lasts at most about 193 x 42, or 8,100 cycles, plus its
  memory round trips and the back-pressure of its ports.
* Swap figures of this release. The swap figures of Runs 17, 27 and 29
  were measured on releases 1.1 and 1.2, whose copy-in read ``A`` and
  ``B`` together. In the testbench's swap run (``+test=swap``, seeds 1 to
  3) on the present RTL, a swap commits 777 to 795 cycles after its
  copy-in begins beside full-rate reads, with 70 or 71 slots lost, 1,060
  to 1,064 cycles beside full-rate writes, with 72 or 73 lost, and 942 to
  1,173 cycles beside writes with late second beats. No hit takes more
  than 5 cycles.
* Logic. The age matrix (56 flops), the two swap data registers (512
  flops), the work counts, the resend flags and the two guard counts are
  added, and the far channel's data register (256 flops) is removed.
  Synthesis gave 49,325 cells against 47,271 before (Run 17).

Tracker
-------

The tracker holds ``TRACKER_ENTRIES`` entries (8). Each has the command,
mesh id, line address, destination, state and a 512-bit line buffer. An
entry is allocated at E0 and freed when its last response beat enters the
mesh response register (the output register, or the skid register behind
it). A write's answer enters that register once its port has answered and
its second beat is in. Up to two answers can wait there after their
entries are freed, so ten mesh requests can be open.

Requests to one line are carried out in the order of acceptance. At E4 a
new request that finds an older entry to the same line waits until that
entry is freed and then replays. A miss to a set that already has a
vector fetch outstanding waits for that fill and replays after it, so no
set is fetched twice and no index holds one tag in two ways. A fill
overwrites a way that already holds its tag, else an invalid way that is
not pinned, else a way chosen round-robin among the unpinned ones.

A near read lives about 12 cycles plus the near round trip, so with
``TRACKER_ENTRIES`` entries the rate of one request every two cycles holds
while the near round trip (from the near request's last beat taken to the
first response beat) is at most ``2 * TRACKER_ENTRIES - 12`` cycles, 4
cycles with the 8 entries built. Near writes hold their entry until the
write response. Beyond that round trip the rate falls to about
``TRACKER_ENTRIES / (12 + round trip)`` requests a cycle.

The number of entries sets the size more than anything else, since each
entry carries a 512-bit line buffer. The plan named 16, and 8 to 24 were
acceptable. Trial synthesis and placement of the whole block gave these
counts (placed cells without taps and macros, at 53% utilization).

.. list-table:: Size against tracker entries
   :header-rows: 1

   * - entries
     - synthesized cells
     - placed cells
     - near round trip at full rate
   * - 8
     - 47,623
     - 57,511
     - 4 cycles
   * - 12
     - 53,827
     - 65,186
     - 12 cycles
   * - 16
     - 61,521
     - 74,348
     - 20 cycles

Eight entries come nearest the planned 50,000 placed cells and were
chosen. The HBM controller must then answer within 4 core cycles for the
full rate, and the integration notes give the rate at longer round trips.

Access counters
---------------

Four counter SRAMs, indexed like the tag cache, hold one word per way.

.. list-table:: Counter word
   :header-rows: 1

   * - bits
     - field
   * - 63:56
     - epoch of the last update
   * - 55:0
     - eight 7-bit counters, segment ``s`` in bits ``7s + 6 : 7s``

Every tag hit reads the word of its way at E1 and writes it back in the
write slot after E3. If the word's epoch differs from the current epoch,
every counter is halved first and the epoch is updated. The accessed
segment's counter is then incremented, saturating at 127. The current
epoch advances every ``EPOCH_CYCLES`` core cycles (register). The counter
SRAMs use only the same read and write slots as the tag SRAMs, so ageing
and candidate choice take no slot of their own. A write-back to the word
that the next request reads is forwarded to it.

A fill or vector update that gives a way to another set clears the way's
counter word to all counts 0 and the current epoch. A hit whose lookup read
the tag word before that tag write belongs to the old set. If the tag
write falls in the write slot after the hit's lookup, the hit writes
nothing back. If it falls in the slot of the hit's write-back, the
write-back is made and the clear overwrites it. In either case the hit
names no swap candidate, since the pin would hold the way for a set that
it no longer holds.

The clear takes the first later write slot that carries no write-back to
another word. The four counter SRAMs share one address, so a write-back
blocks the slot also when it goes to another way's SRAM. The read slot
decided in the cycle after the tag write stays empty (Admission), so the
third write slot after the tag write carries no write-back, and the clear
is written at most six cycles after its tag write. Each way given to
another set thus costs one read slot. Until the clear is written the next
tag word write waits, and a lookup that reads the word takes it as cleared.
A hit that read the word as cleared performs the clear with its own
write-back, and a lookup that reads the word in that cycle takes the
written-back word by forwarding.

A request to a far segment ``B`` names a swap candidate when swaps are
enabled, the engine is idle, the vector was read without an uncorrectable
error, its way has not been given to another set since its lookup (above),
and the new count of ``B`` is at least the count of the near segment ``A``
plus ``SWAP_THRESHOLD`` (register).

Swap protocol
-------------

A swap exchanges the near segment ``A`` of a set with one far segment
``B`` of the same set. One swap runs at a time. Order per line comes first
in every phase: a request that finds an older request to its line at E4
waits behind it, and parking and service from the buffer below apply only
to the oldest request of each line.

1. Hold. When a candidate is named its tag cache way is pinned, and the
   engine records which tracker entries are busy. A hit whose way was
   given to another set after its lookup read the tag word names no
   candidate (Access counters). The request whose hit
   names the candidate goes to its port, and its entry counts as busy at
   the hold. Every later request to ``A`` or ``B`` that reaches E4 is
   parked, whether or not it was recorded.
2. Admission. The swap is admitted once every entry recorded at the hold
   has been freed, is parked, or waits behind an older request to its
   line. Such an entry has sent nothing, so it never blocks admission. An
   entry behind a parked request would otherwise wait for the swap that
   waits for it. The engine uses its own near and far credits
   and never a tracker entry, so it cannot wait for a request that waits
   for it. Parked requests replay at admission.
3. Copy-in. The engine reads the 32 lines of ``A`` from the near slot
   and the 32 lines of ``B`` from the far slot into the buffer (rows 0 to
   63 for ``A``, 64 to 127 for ``B``, two rows a line). The reads of ``B``
   go out once every line of ``A`` is in, so a far answer never waits for
   the buffer's write port. Reads of ``A`` or ``B`` stay parked until
   copy-in ends. A mesh write goes into the buffer and sets the line's
   written flag, and copy-in data for a written line is dropped.
4. Write-out. ``B`` is written to the near slot and ``A`` to ``B``'s far
   slot. Reads and writes of ``A`` and ``B`` are served by the buffer. A
   line written by the mesh during write-out is written out again. Once
   every line has been sent, requests park again until the release, so a
   line that the mesh writes without pause cannot hold the swap open.
5. Commit. Once every write-out line is acknowledged, the new vector
   (``A`` in ``B``'s old slot, ``B`` in slot 0) is written through to the
   remap table with one masked near write and then into the tag cache.
6. Release. Requests to ``A`` and ``B`` park until no request is waiting
   on the buffer and at least four cycles have passed since the tag cache
   write, so every request that read the old vector has left E4. The pin
   is then released and parked requests replay.

Only copy-in conflicts cancel a swap: an error answer to a copy-in read,
a link flush during copy-in, or a core reset during copy-in (below). On a
cancel the engine waits for the
copy-in reads that it still has outstanding and drops their data, writes
every line that the mesh wrote into the buffer back to its original slot
(far lines after the flush acknowledgement), keeps requests to ``A`` and
``B`` parked until those writes are acknowledged, and then returns to
idle, which replays the parked requests as the release does. The counters name the candidate again later. An error answer to a
write-out line, a write-back or the remap table write sends that write
again. A link flush during write-out, commit or a cancel keeps the buffer
and sends every far write that was not acknowledged again after the
acknowledgement.

The protocol was model-checked before its RTL was written (Boaster-FMC
protocol check), and the rules above include what the models found. The
admission rule for requests waiting behind a parked one (step 2) was
found by the testbench (Run 23) and added to both models for release 1.1.
The message model reaches such a request at the hold and at a cancel, the
pipeline model only at a cancel, and both pass (Run 27).

Core reset during a swap
~~~~~~~~~~~~~~~~~~~~~~~~

Write-out overwrites both old slots before the remap table names the new
ones, so from write-out until the table write is acknowledged the buffer
and the engine hold the only complete copy of the two segments. A core
reset alone therefore never ends a swap that is past copy-in. The swap
buffer is an SRAM and keeps its contents, and HBM and far memory keep
theirs. The engine keeps its record of the swap through a core reset,
also when the link reset is low with it. The record is cleared only
after a core edge at which the core, link and APB resets were all low
(Resets), from one register that all its flops share. It holds the phase,
the set, the two segments, ``B``'s slot, the pinned way, the new vector,
the line flags below, and the state of the remap table write and of the
tag cache write. The record takes every update up to the edge on which
the core domain enters reset and none on that edge or while the reset is
held. The core reset clears the rest of the engine (credits, senders and
the buffer channel), and every request that the engine had outstanding
is lost, since the HBM controller drops this port's requests and answers
while ``core_rst_n`` is low and the link flush drops the far ones.

.. list-table:: Line flags of the record, one of each per line of ``A`` and of ``B``
   :header-rows: 1

   * - flag
     - set
     - cleared
   * - written
     - when a beat of a mesh write to the line is taken into the buffer,
       and for every line at the start of write-out
     - at admission
   * - whole
     - when the last beat of a copy-in answer or of a mesh write to the
       line is written into the buffer
     - at admission
   * - pending (the line is to be read in copy-in, or written out or
       back)
     - for every line at the start of copy-in and of write-out, for the
       written lines at a cancel (after a core reset only those that are
       whole), and again by a mesh write in write-out or a cancel, an
       error answer, a link flush (far lines) or a core reset (lines in
       flight)
     - when the line is sent, and in copy-in when the mesh writes it
   * - in flight
     - when the line is sent
     - by its answer, a link flush (far lines) or a core reset

A line is sent only while it is pending and not in flight, so it is never
sent again while an earlier send of it is unanswered. A mesh write taken
while its line is in flight sends the line once more after that answer. A
write-out or write-back line is acknowledged once it is neither pending
nor in flight. An acknowledgement taken before a core reset counts, and a
line in flight at the reset is sent again.

.. list-table:: A core reset alone during a swap
   :header-rows: 1

   * - phase at the reset
     - after the reset
   * - hold
     - The swap is dropped and the engine is idle. Nothing had been
       written.
   * - copy-in
     - The swap is cancelled. No copy-in read is sent again. Every line
       that the mesh wrote and that is whole in the buffer is written back
       to its original slot, and the engine then returns to idle.
   * - write-out
     - The swap goes on. Every write-out line not yet acknowledged is sent
       again, near lines at once and far lines after the flush
       acknowledgement. Commit and release follow.
   * - commit
     - The swap goes on. The remap table write is sent again unless it was
       answered without error, and the tag cache write follows it.
   * - release
     - The swap goes on. The tag cache no longer holds the set, so the
       first miss to it after the release fetches the new vector.
   * - cancel
     - The cancel goes on. Every line that the mesh wrote and that is
       whole in the buffer is written back again, and the engine then
       returns to idle.

The core reset also initializes the tag cache, so the set's vector is gone
from it. From the end of the reset until the swap ends, every request to
any segment of the swap's set is parked at E4, a miss as well as a hit,
and the pinned way stays pinned. No vector fetch of the set is sent in
that time, so no fill can bring the old vector into the tag cache after
the commit's tag write. That write waits for the initialization walk to
end and takes the pinned way, which no fill of another set can take, so
no index holds one tag in two ways. The parked requests replay when the
swap ends, as at the release.

The remap table write is sent only once every write-out line has been
acknowledged, so the table never names a slot whose write-out a reset
cut. A mesh write to the buffer that the reset cuts between its two beats
was not answered and is dropped like any request outstanding at the
reset. Its line is written out or back with the rest, so if the line was
whole before, the dropped write's first beat can appear in the line's
lower half. If the line was not whole, it is not written back and keeps
its old data.

Two cases are not kept. A reset that holds the core, link and APB resets
low together clears the record, as at power-up, so a swap that it cuts
from admission on leaves the data of both segments undefined, mesh writes
answered during the swap included. A swap that cannot end, for example
because a port answers every try of a write with an error, is kept
through every core reset alone. Its set then stays blocked, and every
request to any segment of it stays parked until the three resets are low
together.

Both protocol models let a core reset fall at any step of a swap and
check the rules of this section. After the reset every line of both
segments must hold the last write answered before it, or a later one, and
no request to the set may leave E4 before the swap ends (Protocol model
check).

Far link
--------

The far link moves one 128-bit flit per transmit clock cycle, 32 bits on
each of the four lanes (lane ``k`` carries flit bits ``32k + 31 : 32k``),
with every lane's valid high for the flit. Messages are contiguous and
padded to an even number of flits.

.. list-table:: Link messages
   :header-rows: 1

   * - message
     - flits
     - direction
   * - read request
     - header, pad
     - to far side
   * - write request
     - header, four data flits, pad
     - to far side
   * - read response
     - header, four data flits, pad
     - from far side
   * - write response
     - header, pad
     - from far side

.. list-table:: Header flit
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - opcode (1 read request, 2 write request, 3 read response, 4 write
       response)
   * - 4
     - error (responses)
   * - 10:5
     - tag: 0 to 7 a tracker entry, 32 plus the line (0 to 31) a swap
       engine line request; a response carries its request's tag
   * - 31:11
     - zero
   * - 61:32
     - far line address (requests), zero in responses
   * - 127:62
     - zero

Data flit ``d`` carries line bits ``128d + 127 : 128d``. A pad flit is
zero. The far side answers every request once, in any order, and never
refuses a flit.

Each receive lane captures on its lane clock and writes its FIFO two
flits at a time. An idle cycle (valid low) drops a half pair. The core
side pops all four lane FIFOs together, one 256-bit entry a core cycle,
so the lanes are deskewed by their FIFOs.

The link flush realigns both directions after a reset. A flush is at least
eight idle cycles on all lanes followed by a two-flit marker with valid
high on every lane. Its first flit carries the word ``32'hF1A5_C0DE`` on
every lane and its second flit the word ``{24'hF1A5C0, number}`` on every
lane, where ``number`` is an 8-bit flush number that the block increments
with every flush it sends. A reset of the core or the link domain alone
keeps the number. It is cleared only while ``core_rst_n`` and
``d2d_rst_n`` are both low, and the first flush after that carries 1. The
acknowledgement is the same gap and a marker with the words
``32'hAC4E_C0DE`` and ``{24'hAC4EC0, number}``, echoing the number of the
flush that it answers. The block takes only the acknowledgement of its
last flush and drops any other, so an acknowledgement of a flush cut short
by a second reset is never taken for the second flush. The far side
carries out or drops every request received before a flush marker before
it sends the acknowledgement, and carries out none of them after it. A
receiver that sees a marker drops any message that it had partly received.
While the block waits for the acknowledgement it pops each lane FIFO
alone, dropping entries, until that lane holds the acknowledgement marker
at its head, and it pops the four markers together. The far side, on a
flush, drops its partial message and every response that it has not yet
sent, then sends the acknowledgement.

The block sends a flush after every core reset and every link reset, and
drops received flits until the acknowledgement. The transmit FIFO shows
full to the tracker and the swap engine until then. Every far request
outstanding at the flush is sent again after the acknowledgement.

Far hit at the pins
~~~~~~~~~~~~~~~~~~~

The transmit FIFO write at E5 is the last step that the core clock times.
The request then crosses into ``d2d_tx_clk`` and leaves through the framer
and the lane flops, so its time to the pins follows from the pipeline and
the crossing. ``Tc`` is the core period (1.1765 ns) and ``Tt`` the transmit
period (1.0 ns).

.. list-table:: A far read hit on an idle link
   :header-rows: 1

   * - step
     - edge
     - time after E0
   * - first beat taken
     - E0, core
     - 0
   * - request and write pointer (Gray code, from a flop) in the transmit
       FIFO
     - E5, core
     - ``5 Tc``
   * - first synchronizer stage takes the pointer
     - first ``d2d_tx_clk`` edge after E5
     - ``5 Tc + p``
   * - second synchronizer stage, FIFO level seen by the framer
     - next transmit edge
     - ``5 Tc + p + Tt``
   * - framer register takes the header flit
     - next transmit edge
     - ``5 Tc + p + 2 Tt``
   * - lane flops launch the header at the pins
     - next transmit edge
     - ``5 Tc + p + 3 Tt``

The two clocks are asynchronous, so the phase ``p`` takes any value with
``0 < p <= Tt``. A far read hit therefore leaves the pins from
``5 Tc + 3 Tt`` = 8.88 ns to ``5 Tc + 4 Tt`` = 9.88 ns after its first beat
was taken. This holds on an idle link, where no earlier message or flush
waits in the FIFO or the framer. A read that reached the FIFO one core cycle
late would leave from 10.06 ns on. In silicon a pointer bit that changes
inside the first stage's setup and hold window can resolve one edge later,
which adds up to ``Tt`` (10.88 ns). The RTL simulation has no such case, so
the testbench holds reads to 8.88 to 9.88 ns.

A far write leaves only once all three of its entries are in the FIFO, and
the specification fixes no time between its two beats, so no bound is
derived for it here.

Transmit lanes
~~~~~~~~~~~~~~

Each transmit lane is one leaf of the ``d2d_tx_clk`` tree. It clocks the
lane's 33 output flops and the clock gate that forwards the clock, so the
data and the forwarded clock share every buffer but the last cells. The
flop's clock-to-output is about 40 ps longer than the gate's at SS and
about 20 ps at FF, while the window at the pins with 30 ps setup and
8 ps hold uncertainty is -42 ps to +20 ps of data lag. The forwarded clock
therefore passes a matched delay after its gate, sized so that the lag
sits near the window's centre at both corners.

Resets
------

Every reset is released synchronously, through a synchronizer in each
clock domain that it resets. ``core_rst_n`` resets the core domain,
``apb_presetn`` the APB domain and ``d2d_rst_n`` the transmit and four
receive lane domains. The synchronizers of the APB, transmit and lane
domains assert their output as soon as the pin falls. Every other flop has
a synchronous reset, since ASAP7 has no scan flop with an asynchronous
reset.

The core domain's reset asserts synchronously as well. The pin clears
only the first flop of the core synchronizer and the second takes the fall
at the next edge, so the core domain enters reset on the second rising
edge of ``core_clk`` after ``core_rst_n`` falls (the third where the
second flop resolves late), and every core flop takes it on that one edge.
A pulse between two edges is still kept by the first flop. The core ports
can still take transfers until that edge. Every request outstanding when
``core_rst_n`` falls or taken after it is dropped, like any request
outstanding at the reset, and a response beat given after the fall
answers nothing. The link and APB pins reach the core domain through
synchronizers of the same form, which serve only the flush number and the
swap engine's record.

An asynchronous FIFO is reset while either of its domains is in reset and
each side leaves reset only when both have. The core sides of the link
FIFOs assert their reset synchronously in the same way, from a synchronizer
of their own, so that their pointers, their synchronizers and the logic
that reads them take it on one core edge. Each lane side is reset only
after its core side. No port accepts a transfer while the logic behind it
is in reset.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - reset
     - effect
   * - core
     - The core domain restarts. The tag cache and counters are
       initialized (512 cycles), the core copies of the registers are
       reloaded from the APB side, and the far port runs the link flush
       with the next flush number.
       ``mesh_req_ready`` stays low until the first two are done, and far
       requests wait for the flush acknowledgement. The HBM
       controller drops this port's queued requests and responses while
       ``core_rst_n`` is low. A swap in hold is dropped, one in copy-in
       is cancelled, and one in a later phase goes on, so every line of
       its two segments keeps its data (Swap protocol, Core reset during
       a swap).
   * - APB
     - The APB registers return to their defaults and the core copies
       follow through the handshake. Traffic goes on. ``STATUS`` and the
       four event counters are core state, so an APB reset keeps them and
       a core reset clears the counters. A table initialization that has
       started runs to its end with the first set and count that it
       started with.
   * - link
     - The transmit and receive lanes and both link FIFOs restart. The
       transmit FIFO shows full until the flush is acknowledged, and every
       outstanding far request is sent again after it. A swap in copy-in is
       cancelled. One in write-out keeps its buffer and replays the write
       out. Far hits that arrive meanwhile wait, and once their work passes
       the admission limit of six transmit entries no read slot opens
       until the link is up and they have been sent.

At power-up ``core_rst_n``, ``d2d_rst_n`` and ``apb_presetn`` must be low
together at least once, so that the core domain sees all three resets low
at one core edge. That clears the swap engine's record of a swap, which
nothing else clears, so a core reset alone or together with a link reset
keeps the swap. The flush number keeps its own rule and is cleared while
the core and link resets are both low, also after power-up. An
acknowledgement that the far side still owes for a flush from before such
a reset can then carry the number of the first flush after it, and the
block takes it for that flush. The real acknowledgement then arrives while
the link is up and starts another flush, after which every outstanding far
request is sent again.

The remap table is initialized by an APB command that writes identity
words for a range of sets through the near port while ``mesh_req_ready``
is low for first beats. A second beat that is owed when the command
starts is still taken, and the command's near writes take the swap
engine's turns at the near port, so tracker work already accepted goes
first. Software runs it once after HBM power-up, never after a core
reset alone, because the table holds the only record of earlier swaps.

Revision
--------

Software tells one build of the block from another by the read-only
``REVISION`` register. It holds the release (major 1, minor 3 for this
release) and a 4-bit metal revision, which is 0 on the base layers of a
release and counts, in binary, the metal-only changes made on them. A
change of the base layers is a new release, with the minor field raised
and the metal revision back at 0. After the fifteenth metal revision the
next change needs a new release.

The release fields are constants of the RTL, and the metal revision is
one RTL parameter that selects, for each bit, which cell of a tie cell
pair drives it. The two cells of a pair (tie-high and tie-low) abut, are
placed and fixed right after global placement, and are kept from
synthesis to GDS. Only the cell that drives the bit is connected, and the
other one has its output open. Each bit has a net of its own with that
one driver, whose loads are read-data logic that reaches the matching bit
of ``apb_prdata`` and no other. A metal-only change moves a bit's net from
one cell to the other, which flips exactly that bit. The cells' pins are
on M1, so every metal revision changes M1 to M2 at the pairs besides the
layers of the fix that it records.

Synthesis must not fold the tie levels into the read logic, and repair,
tie-cell repair and the ECO stage must keep the cells and the bit nets,
because a folded or shared bit can no longer be moved in metal. Every
metal-only change moves the metal revision. The equivalence checks and the
gate-level runs take the tie cells at their library function, so the RTL
parameter of a metal revision, the layout and the bench's expected value
agree.

``REVISION`` has no flops. Its fields feed the APB read data directly, it
is read on the APB side, answered without a core handshake, and does not
depend on the core or link reset.

Clocking
--------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - port
     - period
     - relation
   * - ``core_clk``
     - ``core_clk``
     - 1176 ps
     - chip PLL
   * - ``d2d_tx_clk``
     - ``d2d_tx_clk``
     - 1000 ps
     - asynchronous to the core
   * - ``d2d_tx0_fwd_clk`` to ``d2d_tx3_fwd_clk``
     - output ports of the same names
     - 1000 ps
     - generated from ``d2d_tx_clk``
   * - ``d2d_rx0_clk`` to ``d2d_rx3_clk``
     - input ports of the same names
     - 1000 ps
     - mesochronous to transmit, timed as asynchronous
   * - ``apb_pclk``
     - ``apb_pclk``
     - 10 ns
     - asynchronous
   * - ``scan_clk``
     - all seven clock input ports, in shift mode
     - 10 ns
     - one test clock

The functional mode ``func`` holds ``test_mode`` and ``scan_en`` at 0. The
shift mode holds both at 1 and drives all seven clock inputs from the
100 MHz test clock. There are no clock muxes inside the block.

Floorplan
---------

The outline is a 3:2 rectangle, long side east-west, sized from synthesis
for 53% utilization of standard cells with taps and macros over the core.
The pin sides follow the data flow: mesh and APB on the north edge, the
near port on the upper east edge, the feed-through in at the lower middle
of the west edge and out at the same height on the east edge, and the far
port on the south edge with the receive lanes in its west half and the
transmit lanes in its east half. The tag SRAMs stand in the north centre,
the counter SRAMs in the west and the swap buffer SRAMs in the south-east.
The derived outline, pin plan, macro placement and power grid are given in
the floorplan document (Floorplan).
