Run 20: DRC markers of the cell rows and the M6 to M7 vias
==========================================================

Sign-off's drc check passed on the run 14 layout (full03), and it does not
judge the rules that stock ASAP7 blocks also break. Two of those classes
were left unexplained in Run 14: GATE.S.1, and V6.M7.AUX.2, which had risen
from 1,557 to 6,302 markers with the denser grid. Each marker was traced to
the shapes under it in the GDS and to the instances and wires of the final
DEF. The sign-off deck samples 74 of the die's 368 windows, so the deck's
GATE.S.1 and V6 rule lines were also run by themselves in KLayout over the
whole GDS. The layout was then rebuilt from the pdn stage with new M6 to M7
vias (run 20).

GATE.S.1
--------

The rule is the kit's exact gate pitch of 54 nm. The deck codes it as a
projection spacing check on the gate layer, which reports every space below
100 nm that is not 34 nm wide. Sign-off's windows hold 44 markers at four
places, 11 each (one for each gap between fins), not all near
(171.8, 53.6) as Run 14 has it::

    GATE.S.1 171.811 53.575 171.899 53.615
    GATE.S.1 28.117 24.361 28.205 24.401
    GATE.S.1 25.957 24.361 26.045 24.401
    GATE.S.1 23.689 24.361 23.777 24.401

Every kit cell has a gate 27 nm in from each edge and every 54 nm between,
so that abutting cells keep the pitch. The gates of adjacent rows overlap
and merge into columns that run through the whole stack of rows, and a
column ends only at the core's edge or where the rows stop short of an
SRAM. The
cells' gates do not all end at the same height. Most end 5 nm below the
row and 5 nm above it, the inverters and buffers 6 nm above it, and the
first gate of ``OA332x1`` and ``AO332x1`` 4 nm below and 3 nm above. Where
the middle gate of three ends short of both neighbours, the outer two see
each other across 88 nm over the last nanometre or two, and the deck reports
that gap along the whole end row.

Over the whole die there were 88 markers at eight places, every one in the
first or last row of a stack. Four were a one-site ``FILLERxp5`` between two
inverters or buffers in the row below the counter SRAM ``u_count_ram2``,
among repair buffers (``rebuffer*``). Four were ``OA332x1`` beside an
``INVx1``, ``BUFx2``, ``BUFx12`` or ``FILLERxp5``, at the core's south
edge and above or below an SRAM.

.. list-table:: GATE.S.1 places on the run 14 layout
   :header-rows: 1

   * - gap (x, um)
     - row
     - cells, west to east
   * - 18.451 to 18.539, and three more at 23.7, 26.0 and 28.1
     - y = 24.3, below ``u_count_ram2``
     - ``BUFx2`` or ``INVx1``, ``FILLERxp5``, ``BUFx2`` or ``INVx1``
       (``rebuffer*``)
   * - 28.333 to 28.421
     - y = 2.16, the core's first row
     - ``_066595_`` ``OA332x1`` (MY), ``input62`` ``BUFx2``
   * - 140.383 to 140.471
     - y = 137.7, above ``u_tag_ram1``
     - ``clkbuf_leaf_5__017275_`` ``BUFx12``, ``_060285_`` ``OA332x1``
   * - 171.811 to 171.899
     - y = 53.46, above ``u_swap_ram1``
     - ``_048874_`` ``INVx1`` (MY), ``_048873_`` ``OA332x1``
   * - 184.123 to 184.211
     - y = 53.46, above ``u_swap_ram2``
     - ``_061983_`` ``OA332x1`` (MY), ``FILLER_190_3371`` ``FILLERxp5``

The cause lies in the kit's cell layouts, so there is no fix in the
scripts. ``FILLERxp5`` is the only filler of one site, alike in all three
threshold voltages, and the placer takes from the library whether gaps of
one site are allowed, which this kit's filler allows. Keeping the end rows
of each stack to fill and tap cells, whose gates all end alike, would
remove the class at the cost of those rows, and was not tried. Run 20 has 99 markers at nine places over the die,
in the same kinds of row ends and cell pairs (one is an ``AO332x1``).

V6.M7.AUX.2
-----------

The rule asks that a V6 cut be exactly as wide as the M7 wire above it.
The deck reports every V6 cut that has no vertical edge on an edge of its
M7 shape. A signal via on a 32 nm M7 wire meets it. The grid's M6 to M7
arrays had four rows of seven 32 nm cuts at a pitch of 0.078 um, centred
in the 0.544 um M7 strap, so the outer cuts stood 22 nm inside the strap's
edges and all 28 were reported::

    V6.M7.AUX.2 68.85 51.745 68.882 51.777
    V6.M7.AUX.2 68.772 51.745 68.804 51.777

The whole-die run reported the 28 cuts of the array once in its cell, which
is placed 1,134 times (567 on each net), 31,752 markers in all. The run 08
grid had a quarter of the crossings (M6 at 10.8 um, M7 at 21.6 um), which
accounts for its 1,557 markers in the windows. The stock grid ends at M6,
so a stock block has no V6 under a strap. Sign-off counts the class as
stock because stock grids break the same rule on the layers below.

The technology LEF has cut classes for bars as long as the wide M7 widths
(``Vx_2p176`` is 0.032 by 0.544 um), but its only wide-via rule for V6
serves 0.288 um straps. A cut pitch of 0.512 um, meant to put two columns
on the strap's edges, gave one column in its middle. flow/pdn.tcl
therefore replaces each generated array after pdngen by four bars of
0.032 by 0.544 um at the pitch of 0.078 um, which span the strap and stand
11 nm inside the M6 strap. Straps, pins and feed points are unchanged
(``make feed-points`` writes the same 147 points a net).

Results
-------

Run 20 is the flow from the pdn stage to GDS at commit 97d16d1. It routed
with 0 violations. Its cells came out 969 fewer than run 14's. Placement
and repair ran again on the new grid's database, on three cores in place
of eight, and the grid's share in that change was not separated.

.. list-table:: Markers in sign-off's 74 windows
   :header-rows: 1

   * - rule
     - run 14 (full03)
     - run 20
   * - V6.M7.AUX.2
     - 6,302
     - 0
   * - GATE.S.1
     - 44 (4 places)
     - 44 (4 places)
   * - V5.M6.AUX.2
     - 10,573
     - 10,538
   * - V4.M5.AUX.2
     - 9,044
     - 9,044
   * - V2.M3.AUX.2
     - 3,946
     - 3,946
   * - other rules of the cells and wires (12)
     - 12,730
     - 12,662
   * - all stock rules
     - 42,639
     - 36,234

Over the whole die, the deck's V6 lines (V6.W.1, V6.S.1-2-3, V6.M6.EN.1,
V6.AUX.1, V6.M7.AUX.2) reported nothing on run 20. GATE.S.1 went from 88
markers at 8 places to 99 at 9 with the new placement.

V5.M6.AUX.2 remains the largest class, and it is the deck's own. Its line
looks for a vertical edge of M6 on the cut, while M6 runs horizontally, so
it reports every V5. A 24 by 32 nm cut in a 32 nm M6 wire was reported in
a test layout, as was the kit's 0.024 by 0.288 um bar across a 0.288 um
strap. The
V4 and V2 classes were not traced.

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
     - run 20
   * - setup at SS, hold at FF (ps)
     - +88.0, +3.4
     - +81.6, +6.1
   * - cells, cell area, utilization
     - 69,642, 11,272 um2, 56.5%
     - 68,673, 11,246 um2, 56.4%
   * - gcell edges over the adjusted capacity after repair
     - 390 (all with free tracks)
     - 433 (all with free tracks)
   * - router violations
     - 0
     - 0
   * - signal wire
     - 793.6 mm
     - 792.7 mm
   * - sign-off drc
     - pass
     - pass (``--only drc``, 32 minutes with ``-j 3``)
   * - sign-off routing
     - pass
     - pass (``--only routing``, 12 minutes)
   * - sign-off lvs
     - pass
     - pass (``--only lvs``, 3 minutes)

``signoff run --only grid,ir`` passed on run 20 (15 minutes with
``-j 3``)::

    pass drop/VDD: 1.37 % (at most 3), 9.59 mV at u_swap_engine.u_swap_buffer.u_swap_ram2.u_ram (183.48, 35.136)
    pass drop/VSS: 1.013 % (at most 3), 7.09 mV at _047474_ (213.705, 38.88)

Run 14 read 1.41% and 1.14% at the same 147 feed points a net. The busiest
M6 to M7 via, at the feed point (176.6, 35.4) over ``u_swap_ram1``,
carried 4.25 mA against 4.05 mA before. How much of the change comes from
the bars and how much from the new placement's power map was not
separated. The drop figures rest on the SRAMs' abstract models and stated
powers and are estimates.

The router's checker, run afresh by ``signoff run --only routing``, found
nothing on the bars, and ``--only lvs`` traced the GDS's metal and vias to
every pin. The stock gcd design was not built, since the stock grid script
shows that it has no M7 straps. Timing sign-off and a whole sign-off were
not run on run 20.
