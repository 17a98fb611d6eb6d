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
     - regions for the feed-through columns and the lanes, global
       placement, spare islands (flow/spares.tcl), detailed placement,
       repair on placement estimates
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
     - global route, repair on global routes, detailed route on M2 to M7
       (nets left with a violation are routed again, then with the nets of
       the cells within 1 and 2 um of it), fill, extraction and the timing
       summary
   * - eco
     - flow/eco.tcl
     - a query of the routed database for M1 over the V0 of a pin finger;
       the nets that it finds lose their wires and are routed again from
       M2 up; extraction and the timing summary
   * - final
     - flow/gds.py
     - the DEF of the ECO stage streamed to GDS with the standard cells'
       layouts

Spare cells
-----------

The spare islands that the floorplan document describes are created in the
place stage, once global placement has placed the design and before
repair and detailed placement, so that legalization makes room for them
among the cells that they serve (flow/spares.tcl). Each new cell joins the
supply nets at once. The gates, the tie cells and the two tie nets of every
island are dont_touch, so repair neither resizes, buffers nor removes them.
The spare flops are left free, because a dont_touch flop stops the tree
builder. Nothing in the flow removes an unloaded cell, and the tree builder
does not see the flops, whose clock pins are on a tie net.

The chains are stitched from the flops that the clock trees reach, so the
stitch stage leaves every instance named ``spare_*`` out by name before it
looks for a clock. Without that it would stop on the first spare flop,
which no clock port reaches.

Every stage from placement to the ECO checks the islands when it has read
its database and again before it writes one (flow/spare_check.tcl): every
island must hold each kind of the mix once in its own cell, every input
must be on the island's tie cell that the mix names, every output must be
open, the gates and tie cells dont_touch and the flops not, and the island
count must equal the one that the stage started with (the place stage: the
one it created). The stage stops otherwise, and ``make spare-check-fault``
runs the ECO stage on a routed database with a spare gate resized, a spare
flop removed and a spare input untied (tests/cases/spare_broken.tcl),
where it must stop and name each fault. Each of those edits first clears a
dont_touch, because the database refuses them on a dont_touch cell or net
(ODB-0368, ODB-0372), the spare flops included, whose pins are on the
dont_touch tie net. The place stage also measures
the farthest standard cell from an island on the legalized design and
stops when it lies beyond 20 um. ``make placed-check`` holds the placed
design to the same rules, independently of the flow's code, and ``make
check-fault`` gives it an island without its ``XOR2x1``
(tests/cases/spare_island_short.tcl) and a spare flop on ``core_clk``
(tests/cases/spare_flop_clocked.tcl), which it must refuse.

The tie cells of the metal revision register (instances under
``u_apb_regs`` matching ``*u_metal_bit_*``) and their output nets are made
dont_touch at the same point, so that repair and the later stages keep
them as synthesized. The stage logs how many it found. The RTL of this
revision holds none, so the count is 0.

A metal-only change rewires spares in the routed database. Their tie nets
are dont_touch, which the change must clear on the nets that it edits. The
change lists every spare that it connects, one a line, with the master,
location in database units, orientation and placement status that the
spare had before the change (``build/boaster_fmc/release_1.2.1/spares_used.txt``
for the ECO in eco/). The ECO stage reads such a list from ``SPARES_USED``,
and its spare check then holds each listed spare to the following rules,
in place of the tie and open-output rules:

- its master, location, orientation and placement status are those of the
  list, and its master is still the one of the mix,
- it keeps the dont_touch of its kind (gates and tie cells marked, flops
  not),
- every signal input is driven, by a cell or an input port,
- at least one input is off the island's tie cell or the output is loaded,
  since a spare that is still tied and open was listed by mistake, as from
  another layout's list.

Every spare that the list does not hold must still be tied and open, so a
connected spare that the change did not list stops the stage, and so does
a list entry that names no spare of the database or that cannot be read.
Without a list the check is the one above, and every stage of the base
flow runs without one. ``make metal-eco-spare-fault`` runs the ECO stage on
the metal ECO's database without the list, with a list that the case
tests/cases/spare_used_list.sed has broken (a used spare left out, one
recorded elsewhere, of another status or master, a spare never used and
one that does not exist), with an entry cut short
(tests/cases/spare_used_unparsed.sed), and with the real list on a layout
that tests/cases/spare_used_broken.tcl has broken (an unlisted spare flop
clocked from a net that the ECO taps, an unlisted spare buffer driving the
gate that the ECO feeds, and of the listed spares an input left open, a
dont_touch cleared and a gate resized). The stage must stop every time and
name each fault that the case expects.

The spares reach every later check as cells of the netlist. The table
gives what each check made of the 82 islands (1,230 cells, 164 of them
flops) in run 32.

.. list-table:: Spares in the later checks (run 32)
   :header-rows: 1

   * - check
     - what it does with the spares
   * - scan flush (``make scan-flush``)
     - The routed netlist holds 17,118 ``SDFH`` flops, the 164 spares among
       them. The chain report lists the 16,954 others, and all 16 chains
       pass at their reported lengths. The spare flops stay at X, since
       their clocks never rise, and their outputs reach nothing. A spare
       that joined a chain would change that chain's measured length.
   * - equivalence in CI (``make equiv``, placed netlist)
     - EQUIVALENT, with registers free. The netlist has 17,211 stores
       against the RTL's 17,050, the spare flops among them. Only the 1,278
       outputs and the 1,184 SRAM pins are compared, and no spare reaches
       one.
   * - sign-off ``equiv`` and ``rtl``
     - Both passed. Each names six cells that only the final netlist
       holds, the lockup latches, and no spare, because cells that drive
       nothing are swept before the registers are matched. Of ``rtl``'s
       53,391 compare points, 188 rest on random cycles (189 on release
       1.1's layout), none of them a spare.
   * - sign-off ``structure``, ``crossings``, ``placement``, ``slack``,
       ``electrical``
     - passed with no entry for the spares. Their tie nets carry 12 and 20
       pins, and sign-off notes that neither Liberty nor the constraints
       limit fanout.
   * - gate-level runs (sign-off ``gatesim``)
     - passed, 24 of 24 items: the 12 bench runs on the synthesized and the
       final netlist, each from three random starts and from all ones. The
       final netlist that the simulator built holds the 1,230 spares. They
       have constant inputs and open outputs, so they cannot change a
       port, and each spare flop keeps its start value.
   * - power
     - leakage alone, since no spare input switches: 5.75 uW at the slow
       corner for the 1,230 cells, 4.0 uW of it in the flops, against
       2.22 mW of leakage for the block (report_power on the ECO stage's
       database at the slow corner, default activity). The workload power
       of sign-off was not run.

ECO
---

The ECO stage works on the routed database, so that a fault which the
router cannot see is mended without routing the block again. It runs in
the same way on the database of a metal-only ECO (section Metal-only
ECO). It mends one kind of fault, M1 over the V0 of a pin finger, and
writes a layout without one out exactly as it was read. Every later step (the clock checks, the
scan flush, the hand-off) reads the ECO's database.

A pin of the kit's cells is an M1 shape with V0 cuts below it. Where the
pin has a horizontal finger, the finger is exactly as tall as its cut
(18 nm), so the cut's top and bottom edges lie on the finger's edges. Rule
V0.M1.AUX.3 of the ASAP7 PDK Design Rule Manual (section 3.11, V0 design
rules) wants a V0 exactly as wide as its M1, and the kit's deck flags a
cut none of whose four edges lies on an edge of the M1 around it. An M1
wire, or the M1 pad of a V1 via (18 by 22 nm), that the router lays across
the finger over the cut covers the cut's top and bottom edges, while the
finger covers the other two. The router knows the pins but not the cuts
inside the cells, so it cannot avoid this. Since the route stage routes in
detail from M2 up, it draws no M1 wire, but its via pads still land on
pins.

flow/cell_v0.py reads every cut of the standard cells from the kit's
layouts into a table (``build/boaster_fmc/cell_v0/cell_v0.tcl``). The
stage's query takes each signal net's routed M1, wires and via pads, and
each cut under the M1 of that net's pins, and counts a cut as a crossing
when M1 lies just outside all four of its edges. The crossings are listed
in ``build/boaster_fmc/eco/v0_crossings.txt``. Each net with a crossing
loses its wires and is routed again with M2 as its lowest layer, so that
it reaches its pins by vias alone, and the query runs again on the result.
On the layout of Run 22, routed in detail from M1 up, the query found three
crossings: the one on ``net10234`` that sign-off's DRC had found, and two
outside the windows that it had sampled. The kit's deck, run for this rule
over the whole die, marked the same three cuts (Run 28).

The stage fails when the table is missing or lacks a cell of the design,
when the query finds no routed M1 or no cut under it, when the router
leaves a violation or an unrouted net, and when a crossing is left. With
``ECO_CHECK=1`` it runs the query alone and fails on any crossing.
``make eco-fault`` draws an M1 wire across the A1 finger of an ``AO21x1``
over its cut (tests/cases/eco_m1_over_v0.tcl). It passes only when the
routed database passes the check, the check alone then lists exactly that
crossing, and the stage routes that net again with no crossing left.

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

Metal-only ECO
--------------

A change to a released layout whose base layers are already made is done
in metal alone. Every cell of the routed database stays in its place with
its size, and only connections and the wires of the nets that change are
new. The logic for such a change comes from the spare islands, and the
metal revision field of ``REVISION`` counts it.

Release 1.2.1 is such a change of release 1.2. ``make release-1.2``
rebuilds release 1.2 from its commit (bd592b8) in ``build/release_1.2/``,
so its RTL and scripts stay as they were, and eco/metal_eco.tcl works on
that tree's routed database with its synthesis constraints. Its placement
and scan chains are those of release 1.2, which ``make placed-check-final``
and ``make scan-flush`` read from the same tree. rtl/ holds release 1.2.1's
RTL, so sign-off's equivalence check proves the ECO's netlist equal to it.

.. list-table:: Make targets of release 1.2.1
   :header-rows: 1

   * - target
     - does
   * - ``release-1.2.1``
     - eco/metal_eco.tcl on release 1.2's routed database, the flow's ECO
       stage (flow/eco.tcl) on the result with the list of the spares it
       connected, and the final DEF and GDS
       (``build/boaster_fmc/release_1.2.1/``)
   * - ``metal-eco-masks``
     - the layers whose drawn shapes differ between the GDS of release
       1.2 and 1.2.1 (flow/mask_diff.py), the masks to be made again
   * - ``metal-eco-spare-fault``
     - the ECO stage's spare check on the ECO's database without the list
       and with broken lists and layouts, each of which it must refuse
   * - ``metal-eco-wire-fault``
     - the ECO's wire check with an untouched net and a branched net routed
       again, each of which it must refuse
   * - ``metal-eco-v0-fault``
     - ``make eco-fault`` on the ECO's database with its list, where the
       stage must catch and mend the drawn V0 crossing

The change
~~~~~~~~~~

An error answer to a committing swap's remap table write now sends the
write again, and the swap commits. In release 1.2 the answer cancelled the
swap. Synthesis merged the term ``table_answer && near_rsp_error`` into
the AO332 that decides the cancel (``_054464_``, pins C1 and C2), and the
D logic of ``u_swap_engine.table_pending`` is one OA331 (``_081108_``),
whose pins A2 and A3 carry the same term. Five spares of island 40, the
nearest to that OA331, rebuild the term, and the tie-low cell of island 35
takes it out of the cancel.

.. list-table:: Connections of release 1.2.1
   :header-rows: 1

   * - cell
     - inputs
     - output
   * - ``_054464_`` (AO332, cancel)
     - C1 from ``table_answer`` to ``spare_35_tie_low``
     - unchanged
   * - ``spare_40_inv_x3``
     - QN of ``u_near_port.rsp_error`` (``_016637_``)
     - ``eco_near_rsp_error``
   * - ``spare_40_nand2``
     - ``table_answer`` (``_021766_``), ``eco_near_rsp_error``
     - ``eco_table_retry_n``
   * - ``spare_40_inv_x1``
     - ``eco_table_retry_n``
     - ``eco_table_retry``, to ``_081108_`` A3
   * - ``spare_40_oai21``
     - A1 the commit decode (``_021261_``), A2 the island's tie-low, B
       ``eco_table_retry_n``
     - ``eco_table_commit_or_retry``, to ``_081108_`` B2
   * - ``u_metal_bit_0``
     - the bit's net from its tie-low cell to the tie-high cell beside it
     - ``REVISION`` metal revision 1

The OAI21 with A2 low is a NAND of the commit decode and the inverted
error answer, so B2 gets the commit term with the error answer added,
and A3 the error answer alone. The error flag is taken from its register's
QN through a spare inverter rather than from its buffered copy
``net5647``, which runs near island 40 only on its M7 trunk, so that the
new branch stays on M2 and M3. The script names each cell and net of
release 1.2's netlist and stops before any change when one of them is not
as expected. Spare gates, tie cells and their nets are dont_touch, which
refuses a new connection, so the script lifts the mark for each change and
sets it again afterwards.

Routing the change
~~~~~~~~~~~~~~~~~~

Only the changed connections are routed. A net that only gains pins
keeps its wire, and the router adds a branch to each new pin
(``_016637_``, ``_021261_`` and ``spare_35_tie_low_net``). A net that
loses a pin is routed again whole, because its wire runs to that pin and
the router cannot cut a branch off a routed net: ``table_answer``
(``_021766_``, 14.4 um), the two old terms of the OA331 (``_021260_``,
2.9 um, and ``_021262_``, which keeps no load and loses its wire), the
tie nets of island 40 and the revision bit's net. These are short local
nets, and none is a clock or reset net. The new nets are routed from
their pins.

Global routing runs incrementally for those nets on M2 to M5. The
detailed router keeps the flow's range of M2 to M7, because with a lower
top layer it routes again every net that has wire above it. The nets that
are routed whole are held to M2 to M5 by the router's rule for single nets
(a hook in tools/), and a branch follows the layers of the net it joins.
Without that rule and with the error flag taken from ``net5647``, the
change reached M6 and V6 (11 masks). The stage fails on a router
violation or a net left unrouted.

The script compares every signal net's wires before and after. A net that
it did not touch must keep every shape, and a branched net must keep every
shape or have it split exactly where a branch joins. Either fault stops
the stage, and ``make metal-eco-wire-fault`` shows both: the wire of the
cancel decision's net and that of a branched net taken off before routing.
The nets whose wires changed and the shapes per layer go to
``build/boaster_fmc/release_1.2.1/wires.txt``. Extraction, the timing
summary and the paths through the changed pins follow, as in the ECO
stage.

The script checks the spare islands when it has read the base database
and again, with its own list, before it writes the ECO's. The flow's ECO
stage then runs on the result as on the base layout. Its V0 query found
no crossing, so the stage wrote that layout out unchanged, and the final
DEF and GDS come from it.

Frozen check
~~~~~~~~~~~~

Sign-off's frozen check starts from release 1.2's final DEF and keeps the
base layers, placement, clock tree, ports, pins, pin order and outline.
It leaves out the netlist and logic, which the change alters, and the
routing layers, which it lists. Its figures count one cell added and one
removed. These are the tie cells of the revision bit: the check counts a
cell without a connection as absent, and the change connects
``u_apb_regs.u_metal_bit_0.u_tie_high`` and leaves
``u_apb_regs.u_metal_bit_0.u_tie_low`` with none. With only that move
undone in a copy of the final DEF, the check counted none (Run 40).
