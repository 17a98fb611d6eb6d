Protocol model check
====================

The swap protocol, a core reset during a swap and the link flush are
checked in two Murphi models with the Rumur model checker. The message model
(``formal/swap_messages.m``) holds the swap engine, one tracker request
path, the near memory and the far link with its flush, and treats any
message that its receiver does not expect in its present state as an
error. The pipeline model (``formal/tag_pipeline.m``) steps the tag
pipeline one clock edge at a time, with the tag cache entries, the
tracker entries, the fill path and the swap state that the pipeline reads
at E1 and acts on at E4. Both are cut to the smallest size at which
requests collide: one set, its near segment A and one far segment B, two
tracker entries and one or two swaps.

Both models check the same four properties:

* Ownership. A request is sent to a slot only if that slot holds the
  current data of the request's segment and no swap serves the line from
  its buffer.
* Data. A read returns the data of the last write accepted before it,
  and in every quiescent state each line's slot holds the last write.
  After a core reset at any step, every line of A and B holds the last
  write answered before the reset, or a later write, where the remap
  table's vector (old or new) or the swap engine places it.
* Order. Requests to one line are carried out in the order of
  acceptance, which the data check observes.
* Progress. Every run is bounded, so every path must end in a quiescent
  state (no request in flight, the swap engine idle, the link up).
  Rumur's deadlock detection (``--deadlock-detection stuck``) reports any
  other state with no enabled rule, and a liveness property asks that a
  quiescent state stays reachable from every state.

Data values are two bits. Segment A holds even values and segment B odd
values, and every mesh write flips bit 1, so a lost write, a stale read
and a read from the other segment's slot all return a wrong value. A
mesh request outstanding at a core reset is dropped without an answer
and does not count as an answered write. If it is a write that cannot
have reached memory, the expected value is set back to the one before
it. A far write that the far side can still carry out, or may have
carried out before a link flush held it, leaves its line with either
value of its segment, so for that line the check asks only for data of
its own segment.

Running the models
------------------

The models run outside CI. They need the Debian package ``rumur`` and a
C compiler. Every target builds in ``build/formal/`` and prints one line
a run, with the state count and the time, and fails on any model error.

.. list-table:: Make targets (``formal/model.mk``)
   :header-rows: 1

   * - target
     - runs
   * - ``model``
     - both models at every set of bounds below
   * - ``model-messages``
     - the message model
   * - ``model-pipeline``
     - the pipeline model
   * - ``model-fault``
     - each planted bad rule, which must make its model report an error
       (also ``model-fault-messages`` and ``model-fault-pipeline``)

``formal/check_model.sh`` makes each run: it copies the model into
``build/formal/``, applies the run's changes with sed (each must change
exactly one line), generates the verifier with two threads, compiles it
with ``cc -O2 -mcx16`` and runs it. A missing tool, a model that does not
parse, a verifier that stops without its summary or a time-out fails the
run. A planted fault passes only when the verifier reports a model error.
Each model also counts, with cover properties, the states that hold a
request waiting behind a parked one and those of a swap that a core reset
cut, in each phase that the swap survives. A run that reaches none of a
case reports an error. The pipeline runs without a core reset leave the
reset covers out. The counts are in the run's log in ``build/formal/``.

Message model
-------------

The model holds these agents:

* two tracker entries, each taking a read or a write to any line of A or
  B, reading the vector and then deciding at E4 as the specification
  says: wait for an older entry to the same line, park between hold and
  admission, go to the buffer while the swap serves the line, or go to
  the near or far slot that the vector names
* the swap engine with its own near and far credit (one request each),
  through hold, admission once every entry recorded at the hold is free,
  parked or waiting behind an older request to its line, copy-in with
  written flags, the commit read,
  write-out with lines written again, commit with the remap table write,
  sent again after an error answer, and the tag cache write once the
  table write is answered without error, release, cancel with the
  write-back of mesh-written lines, and a second candidate after a cancel
  or a commit
* the near memory as a queue that keeps the order of one line's requests
  and answers every request once, a write with its own response
* the far side, which answers requests in any order, and the flush: a
  marker after every core reset and link reset, the far side dropping
  every request it has not carried out and every response it has not sent,
  then acknowledging, the block dropping every response until the
  acknowledgement and resending its outstanding far requests after it
* the core reset, which frees every tracker entry without an answer,
  empties the near port, leaves requests already at the far side without
  an owner and empties the tag cache. The engine keeps its record. A swap
  in hold is dropped and one in copy-in is cancelled. In write-out,
  commit and cancel every line write that was sent and not acknowledged
  is pending again, near lines sent at once and far lines after the
  flush acknowledgement, and a remap table write not answered without
  error is sent again. Until the swap ends every request to A or B is
  parked at E4. The commit's tag cache write waits for the
  initialization walk, and a swap that ends with the set not cached
  leaves it to the first later lookup, which reads the remap table.

Error responses are given only to the swap engine's requests, and an
uncorrectable vector only at the commit read. A write answered with an
error may have been carried out or not, so a remap table write can leave
the new vector in the table although its answer failed.

The model ends the initialization walk with the flush acknowledgement,
and at that step it checks every line of A and B where the swap keeps
it: in the buffer from write-out to the release and, during a cancel,
for a line that the mesh wrote, else in the slot that the remap table
names. The line must hold the last write answered before the reset, as
the data values above say. The check then goes on from the values found,
through the rest of the swap, to the quiescent state.

.. list-table:: Bounds of the message model runs
   :header-rows: 1

   * - run
     - mesh requests
     - swaps
     - resets (link, core)
     - error responses
     - liveness
   * - ``messages_base``
     - 2
     - 1
     - 1 (either)
     - 1
     - yes
   * - ``messages_table``
     - 2
     - 1
     - 1 (either)
     - 2
     - no
   * - ``messages_flush``
     - 2
     - 1
     - 2 (up to 2 link, 1 core)
     - 0
     - no
   * - ``messages_reschedule``
     - 2
     - 2
     - 1 (either)
     - 0
     - no
   * - ``messages_traffic``
     - 3
     - 1
     - 1 (either)
     - 0
     - no
   * - ``messages_core``
     - 2
     - 1
     - 2 (up to 1 link, 2 core)
     - 0
     - no

The model leaves out:

* flits, lanes and lane deskew (the link carries whole messages, and a
  message cut by a reset is the same as one lost before the far side
  took it)
* the vector fetch on a miss and the tag cache ways, which are in the
  pipeline model
* error responses to mesh requests, uncorrectable fetched words and
  requests into the unmapped range
* more than one outstanding near and far request of the swap engine, and
  any order of copy-in and write-out lines other than lowest line first
* the two beats of a near read and of a mesh write
* the APB side, the remap table initialization and the access counters
  (a candidate is named at any time the engine is idle)
* a near request that the HBM controller carried out but whose answer the
  core reset dropped (every queued near request is dropped unexecuted,
  and an error answer to a write that was carried out stands for the
  engine's side of it)
* the end of the initialization walk before the flush acknowledgement,
  and a reset that holds the core, link and APB resets low together,
  which clears the engine's record and is not kept
* a mesh write cut between its beats, and a write merged into the
  buffer whose answer a reset drops (the merge and the answer are one
  step).

Pipeline model
--------------

Every rule firing of ``clock edge`` is one rising edge of ``core_clk``.
Edges alternate between write slots and read slots of the tag SRAMs. A
request or a replay enters the ingress register at E0, a write-slot
edge, and the tag cache is read at E1, the next edge, so E2 and E4 are
write-slot edges as well. The words read at
E1 travel with the request to E4, where the tracker is updated from them,
so every write to the tag cache between a request's E1 and its E4 is
seen at E4 only through the request's old copy. Fills and the commit
write of the vector use write-slot edges, one write an edge, the commit
first. A replay takes E0 before a new mesh request.

The model holds one tag cache index with two ways (valid, tag, the
vector of set 0 as one bit, pin), three sets on that index (set 0 with
segments A and B of one line each, sets 1 and 2 read only, to bring
misses, fills and evictions), two tracker entries, one outstanding
vector fetch per set, and the swap state. The stalls and bypasses are
only those that the specification gives: replay of entries waiting for a
fill, for an older entry to the same line or for a swap, parking of
requests to set 0 between hold and admission, and redirection to the
buffer from admission until the tag cache holds the new vector and every
request that read the old vector has left E4. The candidate is named by
a hit on the far segment at E4, pins the way that the hit read and
records every tracker entry that is valid.

The swap engine is reduced to its effect on the pipeline: each copy-in
line, write-out line and cancel write-back is one step at any time, and
a cancel can happen at any time during copy-in. The commit sends the
remap table write, whose answer comes in one step at any time. It can be
an error once, carried out or not, and the write is then sent again. The
commit's tag write takes the first write slot after the answer without
error. The near and far ports carry out a request in one step at any
time after E4. Edges on which nothing changes but the slot are left out,
except the one that brings the next accepting edge, because only the
order of edges against those steps matters.

A core reset can fall between any two steps. It frees every tracker
entry and empties every stage without an answer, drops the vector
fetches and their answers, and invalidates both ways, while the pin of
a swap past its hold stays. A write not yet carried out is taken back
from the expected value. Mesh requests and the commit's tag write wait
for the initialization walk, which ends in one step at any later time.
A swap in hold is dropped, one in copy-in is cancelled and the others go
on. Until the swap ends every request to set 0 parks at E4, a miss as
well as a hit, so no vector of set 0 is fetched. A fill chooses an
invalid way only if it is not pinned, and the commit's tag write then
makes the pinned way valid with the new vector.

.. list-table:: Bounds of the pipeline model runs
   :header-rows: 1

   * - run
     - mesh requests
     - swaps
     - cancels
     - table write error answers
     - core resets
     - liveness
   * - ``pipeline_base``
     - 4
     - 2
     - 1
     - 1
     - 1
     - no
   * - ``pipeline_reset_liveness``
     - 3
     - 2
     - 1
     - 1
     - 1
     - yes
   * - ``pipeline_liveness``
     - 4
     - 2
     - 1
     - 1
     - 0
     - yes
   * - ``pipeline_traffic``
     - 5
     - 1
     - 1
     - 1
     - 0
     - no

A core reset more than doubles the pipeline model's states, and the
liveness proof takes about twice as long as the search. In trial runs of
the model as committed in 4e286a2, the base bounds with the reset and the
liveness proof took 273 s, and the five-request bounds with the reset
took 248 s (29,350,398 states), both too close to the five-minute limit.
The liveness proof with the core reset is therefore made at three
requests, and the liveness proof at four requests and the run at five
leave the reset out.

The model leaves out the check byte and uncorrectable words, the counter
SRAMs and their write-back and forwarding, the second beat of a mesh
write, the link and its reset (a copy-in cancel stands for it), more
than one line per segment and more than two ways. As for every write of
the swap, a write that a core reset makes the engine send again is one
step with its acknowledgement, so the lost request itself is not in the
model.

Results
-------

The figures are from one run of ``make model model-fault`` on two threads
at commit 4e286a2, the first with the core reset of release 1.3 in both
models, on a machine shared with other jobs. The search time includes the
liveness proof where there is one. A state takes 237 to 239 bits in the
message model and 187 or 188 bits in the pipeline model. No run found a
counterexample to the rules of the specification's section Core reset
during a swap.

.. list-table:: Runs with the rules adopted below
   :header-rows: 1

   * - run
     - states
     - rules fired
     - search time
     - result
   * - ``messages_base``
     - 4,816,413
     - 18,627,072
     - 165 s
     - no error
   * - ``messages_table``
     - 7,584,957
     - 31,809,924
     - 69 s
     - no error
   * - ``messages_flush``
     - 6,237,731
     - 24,368,831
     - 55 s
     - no error
   * - ``messages_reschedule``
     - 4,353,409
     - 14,988,003
     - 35 s
     - no error
   * - ``messages_traffic``
     - 15,072,753
     - 57,585,204
     - 131 s
     - no error
   * - ``messages_core``
     - 3,966,264
     - 15,187,324
     - 37 s
     - no error
   * - ``pipeline_base``
     - 12,488,486
     - 40,768,057
     - 96 s
     - no error
   * - ``pipeline_reset_liveness``
     - 1,368,438
     - 4,234,757
     - 25 s
     - no error
   * - ``pipeline_liveness``
     - 5,344,878
     - 15,478,681
     - 117 s
     - no error
   * - ``pipeline_traffic``
     - 13,295,206
     - 40,280,201
     - 107 s
     - no error

Generating and compiling each verifier takes 10 to 20 s more, and the
whole run of both targets took 1,115 s. Against commit cd5e0f8, before
the core reset kept the swap, the message runs have about 5% more
states, except ``messages_reschedule``, which has 26% fewer. There a
second candidate could follow at once a reset that had emptied the
engine, and now waits for the kept swap to end, but the count was not
analysed further. ``pipeline_liveness`` and ``pipeline_traffic`` hold no
core reset and give the state counts of the former ``pipeline_base`` and
``pipeline_traffic`` exactly. The core reset more than doubles the
pipeline model, from 5,344,878 to 12,488,486 states at the base bounds.

The message model's cover of the table write counts commits whose table
write had exactly the run's bound of error answers before it was answered
without error, so in the runs without error answers it counts plain
commits.

.. list-table:: Cover counts at commit 4e286a2 (states that hold the case)
   :header-rows: 1

   * - run
     - hold with a recorded request behind a parked one
     - cancel with a request behind a parked one
     - table write answered without error after the bound's error answers
   * - ``messages_base``
     - 160
     - 25,152
     - 41,894 (one error answer)
   * - ``messages_table``
     - 160
     - 27,200
     - 41,894 (two error answers)
   * - ``messages_flush``
     - 416
     - 46,880
     - 115,897 (none)
   * - ``messages_reschedule``
     - 448
     - 24,448
     - 98,402 (none)
   * - ``messages_traffic``
     - 960
     - 129,456
     - 393,678 (none)
   * - ``messages_core``
     - 288
     - 26,848
     - 87,674 (none)
   * - ``pipeline_base``
     - not in the model
     - 13,376
     - 671,788 (one error answer)
   * - ``pipeline_reset_liveness``
     - not in the model
     - 1,024
     - 60,916 (one error answer)
   * - ``pipeline_liveness``
     - not in the model
     - 4,800
     - 286,632 (one error answer)
   * - ``pipeline_traffic``
     - not in the model
     - 15,360
     - 822,080 (one error answer)

.. list-table:: Message model cover counts of a swap cut by a core reset at commit 4e286a2
   :header-rows: 1

   * - run
     - write-out sent again
     - table write sent again
     - release
     - copy-in cancelled
     - request parked
   * - ``messages_base``
     - 111,954
     - 6,967
     - 11,640
     - 58,363
     - 104,160
   * - ``messages_table``
     - 184,575
     - 16,355
     - 23,936
     - 78,790
     - 165,760
   * - ``messages_flush``
     - 180,098
     - 6,242
     - 14,564
     - 122,636
     - 179,264
   * - ``messages_reschedule``
     - 80,686
     - 3,292
     - 7,334
     - 56,062
     - 82,240
   * - ``messages_traffic``
     - 321,520
     - 15,954
     - 41,350
     - 299,576
     - 419,952
   * - ``messages_core``
     - 220,835
     - 8,182
     - 18,527
     - 154,071
     - 221,824

.. list-table:: Pipeline model cover counts of a swap cut by a core reset at commit 4e286a2
   :header-rows: 1

   * - run
     - request parked
     - fill beside the emptied pinned way
     - commit's tag write after the reset
   * - ``pipeline_base``
     - 200,128
     - 335,456
     - 76,512
   * - ``pipeline_reset_liveness``
     - 18,288
     - 30,056
     - 8,016

Flaws found in the specification's rules
----------------------------------------

Each flaw below breaks a rule of the Boaster-FMC specification (sections
Swap protocol, Far link and Hit pipeline). Some were found as
counterexamples of the models, the others while the models were written,
and for those the planted fault named with the flaw gives the trace. The
fix was adopted in the models, and the planted fault takes it out again.

Flush acknowledgement taken for a later flush
  A second reset while the first flush's acknowledgement is on its way
  pairs that acknowledgement with the second flush. Trace: a far write
  is outstanding, a link reset sends marker 1, the far side takes it and
  acknowledges, a second link reset sends marker 2, the far side takes it
  and acknowledges again, and the block takes acknowledgement 1, leaves
  the flush and resends the write. Acknowledgement 2 then arrives while
  the link is up, a message that the block's state does not expect. At
  the lanes the pairing is worse, because the second reset restarts the
  receive lane FIFOs while acknowledgement 1 arrives, so one lane can
  align to acknowledgement 1 and another to acknowledgement 2 (found by
  reasoning, not modelled). Dropping an acknowledgement while the link is
  up would mend the message level but not the lanes. Fix: the marker
  carries a flush number that the acknowledgement echoes, and the block
  drops an acknowledgement with any other number, on each lane. The
  number must not repeat among the flushes whose acknowledgements can be
  in flight together. Found while writing the model. The model then found
  that a one-bit number is not enough: after three resets in one round
  trip the acknowledgement of flush 1 was taken for flush 3. Planted
  fault: ``fault_flush_number``, which now stops earlier, at the state
  where the block has left the flush with marker 2 still on its way.

Parked request kept by the next hold
  A request parked at one hold that has not replayed when the next
  candidate is named is recorded by the new hold and stays parked, so the
  admission waits for it forever. Trace: a read to A is parked, the swap
  is admitted and cancelled by a link reset in copy-in, it returns to
  idle, and a new candidate is named before the read replays. Fix: a
  parked request replays when the hold that parked it ends, and a parked
  request never holds off the admission. Found by the message model,
  whose first fix kept recorded requests from being parked. The rule
  below replaced that fix. Planted fault: ``fault_parked_hold``.

Admission waiting for a request behind a parked one
  A request recorded at the hold that waits behind an older request to
  its line, which is itself parked, waits for the swap, and the swap
  waits for it. Trace: two reads of A1 are accepted, the younger reaches
  E4 first and waits behind the older, a candidate is named and records
  both, and the older reaches E4 and is parked. Fix: admission does not
  wait for a recorded request that is parked or waits behind an older
  request to its line, since neither has sent anything (C6 in the design
  review). Found by the testbench (Run 23) and added to both models in
  Run 27. With two entries the pipeline model cannot reach the case,
  because the request that names the candidate takes one of them, so
  only the message model finds it. Planted fault:
  ``fault_waiter_admission``.

Read waiting in the buffer when copy-in is cancelled
  A read waiting for a copy-in line waits forever once a link reset
  cancels the swap, because a cancelled swap sends no further copy-in
  reads and drops the data of those outstanding (the flush drops a far
  one anyway). Trace: a read to A0 reaches E4 after admission and waits
  in the buffer, and a link reset cancels the swap before the line's
  copy-in read is sent. Fix: at a cancel, a read waiting for a
  line that the mesh has not written replays, and during the cancel only
  lines written by the mesh are served by the buffer while every other
  request goes to its line's original slot. Found while writing the
  model. Planted fault: ``fault_cancel_waiting_read``.

Write merged during commit
  The specification keeps requests on the buffer until the vector write
  is acknowledged, but writes out again only lines written during
  write-out, so a mesh write merged during commit is lost at the release.
  Trace: a write to A0 accepted during hold reaches E4 after the last
  write-out acknowledgement, merges into the buffer, and the swap is
  released once the vector write is acknowledged. Fix: a line written
  during commit is written out again, and the release waits for it.
  Found while writing the model. Planted fault: ``fault_commit_rewrite``.

Release with a read still waiting in the buffer
  The swap can be released, or a cancel can end, while a read that
  waited for a copy-in line has not taken it. Trace: a read to B1 waits
  in the buffer, copy-in, write-out and commit complete, and the release
  comes before the read is served. Fix: the release and the end of a
  cancel wait until no request waits in the buffer. Found by both models.
  Planted fault: ``fault_release_waiting_read`` (message model).

Candidate way replaced by a fill
  A fill for another set of the same index can replace the candidate's
  way between the naming request's E1 read and its E4, or at E4 itself,
  so the pin lands on a way that holds another set. A later fill of set 0
  into the other way and the commit write into the pinned way then give
  one tag in two ways with two vectors. Trace: a read of set 0 segment B
  hits way 0 at E1, the fill of set 2 chooses way 0 as its round-robin
  victim in the edge of the read's E4, and the candidate named at that
  E4 pins way 0, now holding set 2. Fix: a candidate is named only if no
  fill wrote its way at the naming request's E2 or E4 edge. Found by the
  pipeline model. Planted fault: ``fault_pipeline_candidate_way``.

Fill wake-up missed at E4
  A miss whose E4 falls in the edge where its set's fill is written still
  sees the fetch outstanding, waits for the fill, and misses the fill's
  wake-up, so it waits forever and so does every later request to its
  line. Trace: two reads of set 0 miss, the first fetches, the fill is
  written in the edge of the second read's E4, and the second read waits
  for a fill that has already happened. Fix: a miss whose set is filled
  in the same edge replays at once. Found by the pipeline model. Planted
  fault: ``fault_pipeline_fill_wakeup``.

Swap emptied by a core reset alone
  Up to release 1.2.1 a core reset alone emptied the swap engine, and
  the data of a swap that it cut after copy-in was left undefined. The
  models then skipped those lines. Held to the data property, the rule
  loses answered writes. Trace: a candidate is named, a write to A0 is
  accepted, the swap is admitted, the write is merged into the buffer
  during copy-in and answered, a core reset empties the engine, and once
  the flush is acknowledged A0's slot holds the value from before the
  write. The pipeline model's trace cuts write-out instead, after one
  line has been written out, and loses the line of the other segment
  that the slot held, because write-out overwrites both old slots before
  the remap table names the new ones. Fix: the engine keeps its record
  through a core reset alone (Boaster-FMC specification, Core reset
  during a swap). The specification took the fix before the models held
  it, and the planted faults ``fault_reset_clears_swap`` and
  ``fault_pipeline_reset_clears_swap`` keep the old rule.

Decisions for the specification
-------------------------------

The models needed these rules, which the specification does not state or
states differently. Each is in the models as written here.

#. The link flush marker and its acknowledgement carry a flush number.
   The block takes only the acknowledgement with the number of its last
   flush and drops any other. The encoding (for example a count in the
   marker's second flit) is for the Far link section to fix.
#. The far side carries out or drops every request received before a
   marker before it sends the acknowledgement, and carries out none of
   them after it.
#. A parked request replays when the hold that parked it ends (at
   admission). A request that reaches E4 between hold and admission is
   parked, whether the hold recorded it or not. Admission waits for every
   recorded entry that is neither free, nor parked, nor waiting behind an
   older request to its line.
#. The commit read of the vector is made at the end of copy-in, before
   the first write-out line is sent. An uncorrectable vector therefore
   cancels the swap while both slots still hold their old data. (Found
   by reasoning: a cancel after write-out has begun cannot restore the
   slots.)
#. At a cancel, the swap engine waits for the response of every copy-in
   read it has outstanding on the near port and drops its data. A far
   copy-in read that the flush dropped is not sent again. The engine
   returns to idle only with both credits free.
#. At a cancel, a read waiting in the buffer for a line that the mesh has
   not written replays. During the cancel, requests to lines written by
   the mesh are served by the buffer, and a write to such a line is
   written back again. Requests to other lines go to the line's original
   slot.
#. A mesh write merged into the buffer during write-out or commit is
   written out again, and the release waits for it.
#. The release, and the end of a cancel, wait until no request waits in
   the buffer.
#. The release waits until every request that was between E1 and E4 at
   the commit's tag write has passed E4. The models check this by the
   vector that each such request carries.
#. An error response to a write-out line, a rewrite, a cancel write-back
   or the remap table write-through sends that write again. Only copy-in
   errors cancel.
#. A link reset during commit or cancel delays the far writes, which are
   sent again after the acknowledgement, and the swap goes on.
#. A request waiting for an older request to the same line replays when
   no older entry to that line is valid. A younger entry to the same line
   does not hold it.
#. A candidate is named only if no fill wrote its way at the naming
   request's E2 or E4 edge.
#. A miss at E4 whose set is filled in the same edge replays at once.
#. The commit's tag write takes the write slot before a fill.
#. The tag cache takes the new vector only once the remap table write is
   answered without error, and holds the old one until then. A write
   answered with an error may have been carried out, so a cancel after
   it could leave the new vector in the table with the lines back in
   their old slots.
#. A core reset alone counts no write of the swap engine as acknowledged
   unless its answer came before the reset. Every line write that was
   sent and not acknowledged is sent again, in write-out and commit as
   in a cancel, near lines at once and far lines after the flush
   acknowledgement. A write already acknowledged is not sent again. The
   cancel row of the specification's table ("written back again") also
   allows sending every mesh-written line again, which writes the same
   data, because no mesh write reaches the buffer after the reset.
#. A remap table write sent again after a core reset in commit does not
   wait for lines that a mesh write merged during commit made pending
   again. The release waits for them, as without a reset.
#. After a core reset every request to the swap's set parks at E4 until
   the swap ends, in a cancel too, where without a reset a request to a
   line written by the mesh is served by the buffer. The parked requests
   replay when the engine returns to idle. A hold named before they
   replay parks them again, and they do not hold off its admission.
#. A fill chooses the way that holds its set, else an invalid way that is
   not pinned, else one of the unpinned ways round robin. A pinned way
   that a core reset left invalid is therefore taken only by the
   commit's tag write, which makes it valid with the new vector.
#. A core reset after the commit's tag write does not write the tag
   cache again. The set stays uncached until the first miss after the
   release, which fetches the new vector from the remap table.
#. The engine's far request that a core reset leaves at the far side
   keeps the engine's far credit busy until the far side drops it at the
   flush marker or carries it out. Far requests wait for the flush
   acknowledgement in any case, so this changes no order at the link.

Planted faults
--------------

``make model-fault`` plants each bad rule into a copy of the model in
``build/formal/`` and passes only when the verifier reports an error.

.. list-table:: Planted faults
   :header-rows: 1

   * - run
     - planted rule
     - error reported
   * - ``fault_written_flag``
     - copy-in data replaces a line the mesh has written
     - data never lost, read did not return the last write, or line lost
       across a core reset
   * - ``fault_flush_number``
     - the block takes any acknowledgement
     - no marker on the wire while the link is up
   * - ``fault_old_vector_release``
     - release without waiting for requests that read the old vector
     - request sent to a slot that lost its segment
   * - ``fault_parked_hold``
     - admission waits for a recorded request that is parked
     - deadlock
   * - ``fault_waiter_admission``
     - admission waits for a recorded request behind an older one to its
       line
     - deadlock
   * - ``fault_cancel_waiting_read``
     - a cancel leaves reads waiting in the buffer
     - deadlock
   * - ``fault_commit_rewrite``
     - a write merged during commit is not written out again
     - data never lost
   * - ``fault_release_waiting_read``
     - release with a read waiting in the buffer
     - request waits in the buffer only while a swap holds it
   * - ``fault_table_error_cancel``
     - an error answer to the remap table write cancels the swap, as the
       RTL of release 1.2 does
     - swap cancelled after copy-in
   * - ``fault_table_error_cancel_landed``
     - the same cancel without the check of the cancel's phase, and no
       mesh requests. Every line counts as written from write-out on, so
       the cancel writes every line back, as the RTL does
     - tag cache matches the remap table outside a swap
   * - ``fault_tag_before_table``
     - the tag cache takes the new vector when the table write is sent
     - tag cache keeps the old vector until the table write is answered
       without error
   * - ``fault_table_error_taken``
     - an error answer to the table write is taken as success
     - committed vector is in the remap table
   * - ``fault_pipeline_old_vector``
     - release without waiting for requests that read the old vector
     - request sent to a slot that lost its segment
   * - ``fault_pipeline_candidate_way``
     - candidate named without the fill check
     - pinned way holds the swapped set
   * - ``fault_pipeline_fill_wakeup``
     - no replay for a miss filled in its own E4 edge
     - deadlock
   * - ``fault_pipeline_fill_way``
     - a fill does not take the way that already holds its tag
     - no index holds one tag in two ways
   * - ``fault_pipeline_no_parking``
     - requests between hold and admission are not parked
     - read did not return the last write
   * - ``fault_pipeline_tag_before_table``
     - the commit's tag write does not wait for the table write's answer
     - cached vector of set 0 stays old until the table write is answered
       without error
   * - ``fault_reset_clears_swap``
     - a core reset alone empties the swap engine, the rule up to release
       1.2.1
     - line lost across a core reset
   * - ``fault_reset_near_not_resent``
     - a near write of the swap engine sent before a core reset counts as
       acknowledged
     - line lost across a core reset
   * - ``fault_pipeline_reset_clears_swap``
     - a core reset alone empties the swap engine
     - data never lost
   * - ``fault_pipeline_reset_no_park``
     - after a core reset a miss to the swap's set is not parked and
       fetches its vector
     - cached vector of set 0 stays old until the table write is answered
       without error
   * - ``fault_pipeline_reset_pinned_fill``
     - a fill may take the pinned way that a core reset left invalid
     - pinned way holds the swapped set

In the run at commit 4e286a2 every planted fault was reported with an
error in the table, each within 5 s of search and 880,000 states. With
two threads the state at which the error is met changes from run to
run.

Bench tests from the counterexamples
------------------------------------

Each counterexample met while the models were written becomes one
testbench test:

* ``link_flush_double_reset``: a second link reset while the first
  flush's acknowledgement is on its way, with a far write outstanding.
* ``link_flush_triple_reset``: three link resets within one flush round
  trip, so a one-bit flush number would repeat.
* ``swap_parked_after_cancel``: a read parked at a hold, the swap
  cancelled by a link reset in copy-in, and a new candidate named before
  the read replays.
* ``swap_cancel_waiting_read``: a read waiting in the buffer for a
  copy-in line of A, and another for a line of B, when a link reset
  cancels the swap.
* ``swap_commit_write``: a mesh write to A that reaches E4 after the last
  write-out acknowledgement and before the vector write acknowledgement.
* ``swap_release_waiting_read``: a read waiting for the last copy-in line
  while write-out and commit finish quickly.
* ``swap_old_vector_release``: a read to A that passes E1 just before the
  commit's tag write and reaches E4 after the vector write
  acknowledgement.
* ``swap_copy_in_merge``: a mesh write to a line whose copy-in read is
  outstanding, then a read of that line.
* ``swap_hold_write``: a write to A accepted between hold and admission,
  then a read of that line.
* ``swap_candidate_evicted``: a fill for another set of the same index
  that replaces the candidate's way in the naming request's E2 edge, and
  again in its E4 edge.
* ``fill_same_edge_miss``: a second miss to a set whose E4 falls in the
  edge where the first miss's fill is written.
* ``fill_stale_miss``: a miss that read the tag cache before its set's
  fill and reaches E4 after it, so a second fetch returns for a set that
  is already cached.
* ``same_line_younger_request``: a request waiting for an older request
  to its line while a younger request to the same line is accepted.
* ``swap_waiter_admission``: requests recorded at the hold that wait
  behind a parked request to their line, and a swap cancelled while
  requests wait behind parked ones.
* ``swap_table_write_error``: an error answer to the remap table write of
  a committing swap, and two in a row to the same write.
* ``swap_core_reset_data``: a core reset during copy-in after a mesh
  write to A was merged into the buffer and answered, and one during
  write-out with near and far write-out lines acknowledged and one of
  each outstanding. After each, every line of A and B is read and holds
  its last answered write.
* ``swap_core_reset_cancel``: a copy-in read answered with an error,
  the cancel's write-back of a mesh-written line of A sent, and a core
  reset before its answer. The line must hold the mesh write.
* ``swap_core_reset_miss``: a core reset during write-out, then reads of
  A, B and another segment of the set, which miss the emptied tag cache.
  No vector fetch of the set is sent before the swap ends, including
  when the remap table write is answered with an error, and the first
  fetch after it returns the new vector.
* ``swap_core_reset_pinned_way``: a core reset during a swap, then
  misses to four other sets of the swapped set's index. No fill takes
  the pinned way, and the commit's tag write does.

Limits
------

The liveness property is proved only at the base bounds of each model,
because the proof takes about three times as long as the search. At the
larger bounds only the deadlock detection runs, so a livelock that never
reaches a quiescent state would not be reported there. The pipeline
model can loop (a replayed miss can lose its fill to another set's fill
again), and the liveness proof shows only that a quiescent state stays
reachable, not that every request finishes under every schedule.

With two entries the pipeline model holds no recorded request behind a
parked one at the hold, so the admission rule for such requests is checked
by the message model alone. The pipeline model does reach a cancel with a
request behind a parked one.

The bounds are the main limit: two tracker entries, two lines a segment
in the message model and one in the pipeline model, at most three mesh
requests in the message model and five in the pipeline model, two resets
and one error response (two in ``messages_table``). The models follow the specification and the
decisions above, not the RTL. Each rule is atomic, so a step that one
rule takes at once (for example an E4 decision with its buffer write)
must be one step in the RTL too.

The core reset is checked with one reset a run, and with two in
``messages_core``. The pipeline model proves liveness with the reset
only at three requests, and its runs at five requests and its liveness
proof at four hold no core reset. A reset that holds the core, link and APB
resets low together clears the engine's record, and the
specification keeps no data through it, so the models leave it out. The
message model ends the initialization walk with the flush
acknowledgement, so it does not order the commit's tag write between
the two.

The models were written before the specification parked requests to
``A`` and ``B`` from the end of write-out's first pass to the release.
They serve those requests from the buffer through write-out and commit
instead, and write a line merged during commit out again. The parking
after write-out's first pass and the replay of those requests at the
release are therefore not checked by the models.
