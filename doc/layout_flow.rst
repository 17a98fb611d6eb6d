Layout flow
===========

``boaster_fmc`` is laid out as one flat block by the scripts in flow/, one
script a stage. Each stage reads the database of the stage before it and
writes its own under ``build/boaster_fmc/STAGE/``. A stage is redone when
the content of one of its inputs changes (the Makefile keeps a hash of them),
so a change to a late script reruns only the stages from there on. The
tools that run each stage are listed in ``tools/README.rst``. The floorplan
itself, the macros, the pins and the power grid are described in the
floorplan document.

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - script
     - does
   * - synthesis
     - tools/synth.tcl
     - slow-corner netlist with LVT flops and RVT, LVT and SLVT logic,
       registers kept under their RTL names
   * - floorplan
     - flow/floorplan.tcl
     - outline held at the RTL-freeze size (derived from the synthesized
       area at 53%), macros and pins by query
   * - scan
     - flow/scan.tcl
     - every ``DFFHQN`` swapped for the ``SDFH`` of the same drive,
       ``SE`` on ``scan_en``
   * - tapcell
     - flow/tapcell.tcl
     - rows and taps, cut short a halo before each macro
   * - pdn
     - flow/pdn.tcl
     - rails and straps up to M7, M5 straps of each SRAM's own over its
       supply bars, M6 to M7 vias as bars across the M7 straps
   * - place
     - flow/place.tcl
     - regions for the feed-through columns and the lanes, global and
       detailed placement, repair on placement estimates
   * - cts
     - flow/cts.tcl
     - transmit lane leaves, the tree, SRAM leaves, port delay chains for
       shift mode
   * - stitch
     - flow/stitch.tcl
     - 16 chains in the order of the clock tree's leaves, lockup latches
       between trees, repair of the new wires
   * - tree_repair
     - flow/tree_repair.tcl
     - constraints read with the tree built, setup and hold repair
   * - shift_hold
     - flow/shift_hold.tcl
     - hold repair under the shift-mode constraints alone
   * - route
     - flow/route.tcl
     - global route, repair on global routes, detailed route (nets left
       with a violation are routed again, then with the nets of the cells
       within 1 and 2 um of it), fill, extraction and the timing summary
   * - eco
     - flow/eco.tcl
     - the nets that it lists lose their wires and are routed again from
       M2 up, for faults that the router cannot see; extraction and the
       timing summary
   * - final
     - flow/gds.py
     - the DEF of the ECO stage streamed to GDS with the standard cells'
       layouts

ECO
---

The ECO stage works on the routed database, so that a fault found after
routing is mended without routing the block again. It lists each net with
the fault that put it there. The router reaches M1 pins from M1 as well as
from M2, and can draw M1 across the horizontal M1 finger of an input pin
where the cell has its V0. The M1 there is then wider than the V0, which
the kit's rule V0.M1.AUX.3 forbids. The router does not know that rule,
since the V0 lies inside the cell, and sign-off's DRC found one such
crossing on the layout of Run 22 (net ``net10234``). Routed again from M2,
the net reaches its pins by vias alone. Every later step (the clock
checks, the scan flush, the hand-off) reads the ECO's database.

Scan chains
-----------

The chains are stitched once the clock trees are built, so that a shift
path joins two flops on one leaf (the sinks of one clock buffer) wherever
it can. Between two leaves the capturing flop can be clocked later than the
launching one by the skew of the tree, which the short shift path does not
cover. In run 14, whose chains were stitched by location before the tree,
two thirds of the shift paths crossed between leaves, and hold repair put
about 8,500 buffers on them. Stitched by leaf, 749 of 16,592 cross, and the
routed layout holds 106 hold buffers on shift paths (Run 19).

flow/stitch.tcl traces each clock from its port through the tree's buffers
and the clock gates, and orders that clock's flops by walking its tree. At
every net the leaf and the subtrees below it are taken nearest first from
the end of the chain so far, and within a leaf each next flop is the
nearest one. Consecutive leaves therefore share a parent wherever the tree
allows, and the whole order stays compact on the die. The core's order is
cut into 16 chains of equal length. Each smaller clock (receive lanes 0 to
3, the transmit clock, register access) ends one chain, behind its stretch
of the core's order, so every lockup latch is launched by the core and no
lane clock reaches outside its lane. The latch takes the clock net of the
flop before it.

A chain never ends on a synchronizer's first stage, nor on a flop that
drives an output pin, because the wire to the scan output would then load
that pin's path. Where a flop that drives an output pin hands the chain to
a flop more than 10 um away, as a transmit lane does when the chain leaves
its leaf, a buffer beside the flop takes the scan wire, so that the lane's
bit-to-clock match keeps its margin. ``build/boaster_fmc/stitch/chains.txt``
lists each chain's length, lockup latches and end flops, and the scan flush
reads it.

Timing repair and its margins
-----------------------------

The slow and fast corners are loaded together (flow/corners.tcl), so repair
sees setup at SS and hold at FF in one pass. The transmit lane outputs stay
out of repair, because with two corners loaded their forwarded clocks mix
the corners' latencies. They are balanced by cell choice in the clock tree
stage and judged one corner at a time by ``make check-clocks``.

.. list-table:: Hold margins
   :header-rows: 1

   * - stage
     - where
     - margin (ps)
     - reason
   * - tree_repair, route
     - every endpoint, functional constraints
     - 5
     - covers the step from placement or global-route estimates to
       extracted wires
   * - route
     - SRAM clock pins
     - 15
     - SRAM input hold came out up to 8 ps worse on extracted wires than on
       global routes (Run 05)
   * - shift_hold
     - receive capture flops, shift constraints
     - 15
     - the only ends that miss in shift mode (Run 10)

The functional repair cannot see shift-mode hold, because the constraints of
one mode are loaded at a time. In shift mode one test clock enters at every
clock port, and the input budgets count from its mean arrival at the
registers. The receive capture flops are clocked about 40 ps later than
that mean, so their ``D`` inputs from the receive pins miss hold, although
no scan flop captures ``D`` while ``scan_en`` is high. The shift_hold stage
reads the shift constraints alone and repairs those ends with the kit's
hold buffers (``HB2xp67`` to ``HB4xp67``), which the other stages do not
use. Every receive clock kept more than 200 ps of functional setup slack
after it (Run 10), so the added delay costs nothing there.

Shift mode also holds the three reset pins inactive by case analysis,
because the tester keeps every reset released while it shifts.

Clock check and hand-off
------------------------

The flow's stages load the slow and fast corners only. The clock check
(``make check-clocks``), the lane table (``make lane-table``) and the
hand-off views (``make handoff``) run on the routed database after the
route stage, in one session for each corner that sign-off times: slow,
typical and fast. With one corner loaded, a forwarded clock and its data
see the same corner, and a timing view gets that corner's clock-to-output
alone. Their corners are ``LANE_CORNERS`` and ``HANDOFF_CORNERS`` in
flow/handoff.mk.

The clock check extracts the routed wires at its corner. It reads the
receive lanes' setup and hold slack with the functional constraints first,
and then turns the derates off to measure the trees as built. The lane
table is generated from the check's figures at the three corners, and names
the routed database that they were measured on. ``make handoff`` depends on
the table, so a changed routed database reruns the check and rewrites
``doc/lane_timing.rst`` before the hand-off copies it.

``make handoff`` writes the abstract and the netlists in one session, and
each corner's parasitics, constraints of each mode and timing model in
sessions of their own. The constraints are self-contained, with the clock
arrival of the port budgets measured at that corner and written in as
numbers (flow/handoff_sdc.tcl). It copies the routed database, the final
DEF and GDS, the lane table and the PHY's views from ``views/``
(``PHY_VIEWS_DIR`` names another folder), and fails when a PHY view is
missing. Four fresh
sessions then read the views back: the netlist with its parasitics,
constraints and models at every corner, the netlist with physical cells
against the DEF, the routed database against the DEF and the lane table,
and the PHY's abstract against its models. For each mode and corner, two
more sessions time the routed database with the project's constraints and
with the hand-off file, which is read where ``source`` is refused, and
compare every clock, input and output (checks/handoff_sdc.tcl). A short
script holds the GDS to the final one and to the abstract.
``make handoff-fault`` gives the check six broken views (an abstract
without a pin, an abstract wider than the GDS, a lane table of another
database, a PHY abstract without a pin, constraints that source the
sign-off helper and constraints whose core budgets leave out the clock
arrival) and passes only when each is refused for its own reason. The
views are listed in the integration notes.

Release 1.0 as the frozen start
-------------------------------

Chip integration has placed the abstract of release 1.0, so a later
release keeps that release's ports, pin shapes, pin order and outline.
Sign-off's frozen check holds the final layout to them. Its start is
release 1.0's routed DEF, which ``make release-1.0`` rebuilds from the
committed files of the release commit (122f5ac). The rule extracts them
with ``git archive`` into ``build/release_1.0/``, runs that tree's own
``make final`` with 8 threads and copies its final DEF (the ECO stage's
output) to ``build/boaster_fmc/release_1.0/boaster_fmc.def``. The commit is
fixed, so the DEF is built once, and again only if flow/release.mk names
another commit. A clone without that commit, such as a shallow one, fails
the rule with a message. ``make signoff`` depends on the DEF, while CI
reads none of it.

.. list-table:: Frozen items
   :header-rows: 1

   * - item
     - held
     - reason
   * - ports, pins, pin_order, outline
     - yes
     - the abstract that chip integration has placed, and the die-area
       goal
   * - netlist
     - no
     - the changed RTL is synthesized again
   * - logic
     - no
     - the function changes, where the item allows only sizing, buffering
       and cloning
   * - clock_tree
     - no
     - the tree is built again for the new registers
   * - placement, base_layers
     - no
     - the new netlist is placed from the start, so it is not a metal-only
       change

Sign-off refuses a start that equals the final layout, so on release 1.0's
own layout the check ends in an error, not a pass. It judges a layout that
differs from the start. The configuration's fault ``frozen_pin_moved``
moves ``mesh_req_valid`` one M5 track along the north edge in a copy of
the final DEF, and the check must then fail on ``pins``.

After sign-off, ``make compare-release RELEASE_1_0_REPORT=FILE`` prints
the figures that a release record compares with release 1.0, as RST
tables. FILE is release 1.0's sign-off report.json (that of run rel1, or
of a sign-off run in ``build/release_1.0``). The first table holds the
frozen check's changes, and the second holds the cells, hold buffers,
utilization, die area, worst setup and hold slack of each mode and corner,
power at the workload and the IR drop of each rail, side by side. Hold
buffers are counted in each DEF by the name that repair gives them
(``hold`` and a number). A figure missing from either report fails the
target. The utilization in the table is sign-off's, after routing. The
53% target is held at placement by ``make placed-check``.
