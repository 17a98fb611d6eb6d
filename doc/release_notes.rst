Release notes
=============

Release 1.3
-----------

Release 1.3 mends five faults of the release 1.2.1 RTL, each found with
legal input (design review R41 to R45, Run 43). The mends change cells
throughout the block, more than the spares of release 1.2 can carry, so
release 1.3 is a new layout from synthesis to GDS of the current RTL.
It keeps release 1.0's ports, pin shapes, pin order and outline, which
sign-off's frozen check holds against release 1.2's routed layout (that
layout keeps them from release 1.0); the cells, the clock tree and every
mask are new. ``REVISION`` reads 0x0001_0300. It was signed off with ``--record`` in run rel13rec (a clean clone of
commit e358fdf, SIGNOFF PASS with the lock compared and every own check
passed, ``runs/45-signoff-rel13rec.rst``); the release bars have not been
run for it.

The metal-only change of release 1.2.1 (eco/) is not part of release
1.3's build or of CI; its targets run at commit fea0930.

Behaviour
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - release 1.2.1
     - release 1.3
   * - far answers arriving while near answers stream (swap copy-in, or
       near-hit reads at full rate)
     - the far answer waits in the far response register for as long as
       near answers arrive; a lane FIFO can be written while full, which
       drops an entry and can return wrong read data, and a far read
       among full-rate near reads waited over 1,900 cycles
     - the far response register is never held more than four cycles
       between idle cycles (assertion ``rsp_stall_bounded``); the swap
       engine reads ``B`` after every line of ``A`` is in, and the
       tracker gives near answers a line buffer port of their own
   * - a swap write offered while the near port is back-pressured
     - can be granted with its second beat left behind a tracker hit,
       which then misses the hit bound (8 cycles against 7)
     - granted only in a cycle in which its first beat enters the near
       output register, so its two beats go in back to back
   * - a way refilled for another set
     - keeps the old set's access count, so a swap can be named on the
       first access
     - its counter word is cleared within six cycles of the fill; a hit
       that read the old word writes nothing back and names no candidate
   * - a core reset during a swap
     - cancels the swap after its hold, and the lines written out or
       copied in so far are lost (up to all 64)
     - the swap is kept through a core reset alone and goes on after it
       (Swap protocol, Core reset during a swap); its record is cleared
       only while the core, link and APB resets are low together. The
       core reset asserts through its synchronizer, on a core clock edge
   * - a link reset seen by the link FIFOs' core sides
     - each read pointer took the reset on its own, so one lane could
       leave reset an edge before the others and deliver a stale entry
     - the core sides take the link reset through both flops of one
       synchronizer, and the decoder and encoder stop on that edge
   * - APB read of ``REVISION`` (0x030)
     - 0x0001_0201
     - 0x0001_0300 (minor 3, metal revision 0)

Copy-in takes longer than in release 1.2.1: in the sign-off bench's swap
run a swap took 803 cycles from copy-in to commit beside full-rate reads
and 1,060 beside full-rate writes (665 and 878 before). A core reset now
needs the core clock running and lasts at least two core clock edges
(Integration notes, Resets).

Verification
~~~~~~~~~~~~

Each fault has a test that fails on the release 1.2.1 RTL and passes on
release 1.3's (Run 43): ``far_burst`` and a far read in ``round_trip``
(R41), writes under back-pressure in ``swap`` (R42), counts after refill
in ``swap`` (R43), twelve swaps cut by core resets in ``reset_core``
(R44), all in the sign-off testbench, and ``make link-reset-skew`` (R45),
an own check outside it, because it forces a signal inside the block.
The testbench of release 1.2.1 is therefore changed by these tests.

Figures
~~~~~~~

From the sign-off of each release (runs rel121rec and rel13rec). Figures
through the SRAMs are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2.1
     - release 1.3
   * - routed cells, utilization
     - 65,273, 56.1%
     - 65,564, 56.3%
   * - worst setup, functional (SS)
     - +7.8 ps
     - +7.6 ps
   * - worst hold, functional (FF)
     - +8.4 ps
     - +7.1 ps
   * - worst hold, shift (FF)
     - +5.4 ps
     - +7.0 ps
   * - core tree skew and insertion (SS)
     - 41.3 ps, 330.6 ps
     - 46.2 ps, 331.9 ps
   * - power at the workload
     - 103.6 mW
     - 104.3 mW
   * - IR drop, VDD and VSS
     - 1.36%, 1.06%
     - 1.36%, 1.20%
   * - wire length
     - 829,592 um
     - 885,276 um

What chip integration does
~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing at the pins: ports, pin shapes, pin order and outline are those
of release 1.0. The layout is new, so replace every hand-off view and
every mask. Hold the core reset for at least two core clock edges with
the clock running. Software reads 0x0001_0300 in ``REVISION``.


Release 1.2.1
-------------

Release 1.2.1 is a metal-only change of release 1.2 that fixes one fault
of its swap engine (design review R32, R33). Every cell of release 1.2
stays in its place with its size, and the change uses five of the spare
cells and the tie cell pair of metal revision bit 0. It keeps release
1.0's ports, pin shapes, pin order and outline, and release 1.2's base
layers, placement and clock tree, which sign-off's frozen check holds
against release 1.2's routed layout. ``make release-1.2.1`` rebuilds it
from ``make release-1.2``'s tree.
It was signed off with ``--record`` in run rel121rec (a clean clone of
commit a832b84, SIGNOFF PASS with the lock compared and every own check
passed, ``runs/41-signoff-rel121rec.rst``) and with the release bars in
run rel121 (commit f80f007, SIGNOFF PASS with the lock and record
compared, the same final DEF byte for byte, ``runs/42-release-1.2.1.rst``).

Behaviour
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - release 1.2
     - release 1.2.1
   * - error answer to a committing swap's remap table write
     - the swap is cancelled (``SWAPS_CANCELLED`` counts it, the table
       and tag cache keep the old vector, the lines go back)
     - the write is sent again until it is answered without error, and
       the swap commits (``SWAPS_DONE`` counts it); requests to the two
       segments stay parked meanwhile
   * - APB read of ``REVISION`` (0x030)
     - 0x0001_0200
     - 0x0001_0201 (metal revision 1)

Error answers to write-out lines and write-backs are sent again, as
before. A near port that answers every try with an error holds the swap
in commit, and the requests to its segments parked, for as long as it
does so; the specification sets no limit.

Masks
~~~~~

The change draws only on M2 to M5 and V1 to V4: eight masks. M1, M6 and
above and every base layer are the same as release 1.2's, layer by layer
in the GDS (``make metal-eco-masks``, Run 40). Thirteen nets changed their
wires: four new, three that gained a branch and six short local nets that
lost a pin and were routed again whole (layout flow document, Metal-only
ECO).

Verification
~~~~~~~~~~~~

The testbench of release 1.2.1 was the one that the next job held fixed.
It names no release: the expected ``REVISION`` comes from the design
description's plusargs, which carry ``+metal_revision=1``. swap_cancel
now checks in every run that one and two error answers in a row to a
table write send it twice and three times and commit the swap, and that
an error answer to a write-out line or a write-back at either port sends
the line again. The RTL assertion ``far_hit_bound`` now counts far
back-pressure as the specification does. The corner probe and its runs,
which read names inside the RTL, moved out of tb/ into checks/corner.
Both protocol models hold the table write's error answer, with release
1.2's cancel among their planted faults.

Figures
~~~~~~~

From the sign-off of each release (runs rel12rec and rel121rec). Figures
through the SRAMs are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.2.1
   * - routed cells, utilization
     - 65,273, 56.1%
     - 65,273, 56.1% (5 spares connected)
   * - worst setup, functional (SS)
     - +7.8 ps
     - +7.8 ps
   * - worst hold, functional (FF)
     - +8.4 ps
     - +8.4 ps
   * - worst hold, shift (FF)
     - +5.4 ps
     - +5.4 ps
   * - core tree skew and insertion (SS)
     - 41.3 ps, 330.6 ps
     - 41.3 ps, 330.6 ps
   * - power at the workload
     - 103.6 mW
     - 103.6 mW
   * - IR drop, VDD and VSS
     - 1.36%, 1.06%
     - 1.36%, 1.06%
   * - wire length
     - 829,542 um
     - 829,592 um

Against release 1.2's layout, sign-off's frozen check counted 1 cell
added and 1 removed (the revision bit's tie-high and tie-low cells, whose
connections the change moved), none resized or moved, and 13 nets routed
again.

What chip integration does
~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing at the pins, and no new placement. Replace the hand-off views,
since the netlist, the routing of thirteen nets, the timing models and
the SPEF have changed, and make the eight metal and via masks M2 to M5
and V1 to V4 again on release 1.2's base. Software reads metal revision
1 in ``REVISION``.

Release 1.2
-----------

Release 1.2 is the base that a metal-only change can fix. It is release
1.1's design with spare cells and a metal revision designed in, signed
off with ``--record`` in run rel12rec (commit 14f2205) and with the
release bars in run rel12 (commit bd592b8, SIGNOFF PASS with the lock and
record compared, ``runs/35-release-1.2.rst``). It keeps the ports, pin
shapes, pin order and outline of release 1.0, which sign-off's frozen
check holds against release 1.0's routed layout, so chip integration has
nothing to change at the pins. ``make release-1.2`` rebuilds its routed
layout from its commit as the start of the next release's frozen check.

Behaviour
~~~~~~~~~

The function of release 1.1 is unchanged but for one register.

.. list-table::
   :header-rows: 1

   * - case
     - release 1.1
     - release 1.2
   * - APB read of 0x030
     - ``apb_pslverr`` (no register)
     - ``REVISION``: 0x0001_0200 on the base layers, bits 3:0 the metal
       revision, bits 15:8 and 23:16 the release
   * - APB write to 0x030
     - ``apb_pslverr``
     - completes without an error and changes nothing

The bench now starts the table initialization between a write's two
beats and resets the core between them (design review L3 and L4). Neither
found a fault, so no other RTL changed.

Metal revision and spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bit of the metal revision is driven by one cell of an abutting
tie-high and tie-low pair, fixed after placement, and reaches only its own
bit of ``apb_prdata``. A metal-only change moves the bit's net to the
other cell of the pair, in M1 and M2, and every metal-only change must move
the field (binary count, up to 15). ``make metal-bits-check`` and ``make
metal-bits-final`` hold the pairs and their nets on the placed and the
final layout.

82 islands of 15 spare cells (1,230 cells, 2.0% of the placed cells)
stand over the standard-cell area, every standard cell within 20 um of
one, beside each lane, in the feed-through columns and between the SRAM
columns. Each island holds inverters and buffers of two drives, NAND2,
NOR2, AOI21, OAI21, AOI22, XOR2, an AO22 that serves as a 2:1 mux, two
scan flops and a tie-high and a tie-low cell. Inputs are tied, outputs
open, and the flops are outside the scan chains with their clocks tied.
The floorplan document (Spare cells) gives the plan and the placement.

A metal-only change was rehearsed on this release's routed database
(Run 33): metal revision 1 and a sticky flag of
a cancelled swap in ``STATUS`` bit 4, built from five spare cells of one
island (a scan flop, OAI21, NOR2, AOI21 and an inverter) with no cell
added, moved or resized. Fourteen nets were routed again, on M2 to M6, and
sign-off's frozen (base layers, ports, pins, pin order, outline), equiv,
gatesim, slack (both modes at SS, TT and FF), drc and lvs checks passed
on the result. The rehearsed layout is not a release.

Figures
~~~~~~~

From the sign-off of each release (runs full05 and rel12rec). Figures
through the SRAMs are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - synthesized cells
     - 49,336
     - 49,403
   * - placed cells, utilization
     - 59,343, 53.9%
     - 60,906 with 1,230 spares, 54.4%
   * - routed cells, hold buffers
     - 63,941, 3,340
     - 65,273, 3,492
   * - worst setup, functional (SS)
     - +8.8 ps
     - +7.8 ps
   * - worst hold, functional (FF)
     - +3.7 ps
     - +8.4 ps
   * - worst hold, shift (FF)
     - +5.7 ps
     - +5.4 ps
   * - core tree insertion (SS)
     - 309.1 ps
     - 330.6 ps
   * - power at the workload
     - 103.8 mW
     - 103.6 mW
   * - IR drop, VDD and VSS
     - 1.36%, 0.99%
     - 1.36%, 1.06%
   * - receive capture spread, transmit margin (SS)
     - 19.8 ps, 29.7 ps
     - 15.0 ps, 28.8 ps

Against release 1.0's layout, sign-off's frozen check counted 4,846
cells added, 3,899 removed and 31,782 resized, and 69,562 nets routed
again.

What chip integration does
~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing at the pins. Replace the hand-off views, since the netlist now
holds the spares and the tie pairs and the layout, timing models and SPEF
have changed. Software can read ``REVISION`` to tell this base, and any
metal-only change made on it, from earlier releases, which answer 0x030
with ``apb_pslverr``. A later metal-only fix reuses this release's base
layers and needs only the metal masks, M1 and up.

Release 1.1
-----------

Release 1.1 is the layout of commit 81a5c35, signed off in run full05
and with the release bars in run rel11 (commit 94d204b). It keeps the ports, pin shapes, pin order and outline of release
1.0 (commit 122f5ac), which sign-off's frozen check holds against release
1.0's routed layout. Chip integration has nothing to change at the pins.
It takes the new hand-off views, since the netlist, the layout and their
timing models have changed.

Behaviour
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - release 1.0
     - release 1.1
   * - mesh write whose second beat comes after E2
     - replayed once the beat arrived, and reached its port up to 13
       cycles after its first beat
     - keeps its E4 decision and issues once the beat is in the line
       buffer; it reaches its port by E(*k* + 3) for a beat taken on
       E\ *k*, inside the bound that now runs from its first beat
   * - read slots while a write's second beat is owed
     - open to replays and, after the write's own slot, to the mesh
     - take no replay, and none opens after the write's ``c0`` until the
       beat is taken; the mesh cannot send a first beat then anyway
   * - error answer to a write (unmapped address, uncorrectable remap
       word)
     - could be sent before the write's second beat
     - follows the second beat
   * - swap beside full-rate near-hit writes
     - the swap guard could shut two read slots in one wait (126 slots
       lost by one swap)
     - one slot a wait, as specified (61 slots lost)

The rate of one request every two cycles on near hits holds for reads,
writes and mixed traffic, and every tag hit reaches its port within the
specification's bound of seven cycles plus the cycles counted out
(Run 29).

Verification
~~~~~~~~~~~~

* The hit-bound assertions judge every hit by a count of its own at the
  edge where its bound expires, and each run ends with no hit owed
  (Run 26). ``make hit-bound-fault`` shows them fail on held hits.
* Second beats come 1 to 20 cycles late in the far and swap runs.
* The corner runs reach the far corner of the admission rule, a swap
  cancelled with requests behind parked ones, and the swap's slot cost
  (``make corner-runs``, Run 27). The protocol models hold the admission
  rule for requests behind a parked one.

Figures
~~~~~~~

From the sign-off of each release (runs rel1 and full05). Figures through
the SRAMs are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - synthesized cells
     - 49,496
     - 49,336
   * - placed cells, utilization
     - 59,101, 53.8%
     - 59,343, 53.9%
   * - routed cells, hold buffers
     - 64,322, 3,924
     - 63,941, 3,340
   * - worst setup, functional (SS)
     - +8.1 ps
     - +8.8 ps
   * - worst hold, functional (FF)
     - +9.0 ps
     - +3.7 ps
   * - worst hold, shift (FF)
     - +7.7 ps
     - +5.7 ps
   * - power at the workload
     - 103.5 mW
     - 103.8 mW
   * - IR drop, VDD and VSS
     - 1.36%, 1.12%
     - 1.36%, 0.99%
   * - receive capture spread, transmit margin (SS)
     - 14.7 ps, 30.3 ps
     - 19.8 ps, 29.7 ps

Against release 1.0's layout, sign-off's frozen check counted 4,112
cells added, 4,493 removed and 33,264 resized, and 69,801 nets routed
again: the netlist was synthesized and placed anew.

What chip integration does
~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing at the pins: ports, pin shapes, pin order and outline are those
of release 1.0. Replace the hand-off views (netlists, Liberty models,
SPEF, GDS and the constraints, which now come one file a mode and corner
with no file sourced). The clock arrivals written into the constraints'
port budgets are those of the new layout (``doc/integration.rst``,
Constraints), 283 ps on average at SS against 297 ps. The mesh may pause
between a write's two beats; the write's response follows its second
beat.

Views and flow
~~~~~~~~~~~~~~

* The hand-off constraints stand alone: one file a mode and corner, with
  every budget written as a number measured on the routed layout. The
  hand-off check times the layout with them and with the project's
  constraints and finds the same slack per clock at each corner.
* Detailed routing starts at M2, and the ECO stage finds any M1 crossing
  of a V0 under a pin finger by a query of the routed database instead
  of a listed net (Run 28). The query found two such crossings left in
  the GDS of release 1.0 (rule V0.M1.AUX.3, on ``net9026`` and
  ``_016658_``), outside the windows that sign-off's DRC samples. The
  layout of release 1.1 has none.
* ``make release-1.0`` rebuilds release 1.0's routed layout from its
  commit as the start of the frozen check.
