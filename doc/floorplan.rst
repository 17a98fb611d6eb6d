Floorplan
---------

The block is one flat hardened level. Its outline is a 3:2 rectangle with
the long side east-west, sized so that the placed standard cells with their
taps and the twelve SRAMs fill 53% of the core. The layout scripts in flow/
find every port, macro and register group by name pattern, so the plan
below holds for any tracker size.

Outline
~~~~~~~

flow/floorplan.tcl derives the outline from the synthesized netlist. The
cell area is taken from the netlist, the growth of the scan swap (each
DFFHQN becomes the SDFH of the same drive) is added exactly, and the sum is
scaled by the growth that timing-driven placement and repair add. Taps are
estimated from the row count and the tap distance, and the SRAM area is
taken from their LEF. The core is the sum over 0.53, the die adds a margin
of 2.16 um (eight rows) on each side, and the height is rounded up to two
rows.

The outline so derived was frozen with the RTL as the specification's
die-area goal, and flow/settings.tcl now holds the die at its height of
150.12 um. The floorplan still reports the outline that the cells would
need at 53%, and the utilization that the frozen outline gives. The RTL of
Run 22 would need 226.80 x 151.20 um, and fills the frozen outline to
53.8% as placed.

.. list-table:: Outline at 8 tracker entries (``make place``)
   :header-rows: 1

   * - quantity
     - value
   * - synthesized cell area, 47,122 cells
     - 8,159 um2
   * - growth of the scan swap, 16,602 flops
     - 1,210 um2
   * - growth in placement and repair (factor)
     - 1.08
   * - SRAMs, 8 of 256x64 and 4 of 128x64
     - 6,742 um2
   * - taps, estimated
     - about 3,800 cells
   * - core at 53%
     - 32,201 um2
   * - die
     - 225.18 x 150.12 um
   * - placed: 57,077 cells, 5,705 taps and the SRAMs over the core
     - 52.8%

Pins
~~~~

Pins are spread evenly over a stretch of their edge, in the order of the
list below. Where one layer would put pins closer than two of its tracks,
they alternate between two layers of the same direction: M5 and M7 on the
north and south edges, M4 and M6 on the east and west edges. At 8 tracker
entries every stretch fits on one layer, M5 or M4.

.. list-table:: Pin plan
   :header-rows: 1

   * - edge
     - ports
     - stretch of the edge
   * - north, west end
     - ``apb_*`` with ``apb_pclk`` and ``apb_presetn``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - first 15%
   * - north
     - ``mesh_req_*``
     - from 15% to the middle
   * - north, middle
     - ``core_clk``
     - at the middle
   * - north
     - ``core_rst_n``, ``mesh_rsp_*``
     - from the middle to the east end
   * - east, upper half
     - ``near_rsp_*``, ``near_req_*``
     - 50% to the top
   * - west and east, lower middle
     - ``ft_in_*`` west, ``ft_out_*`` east, at equal heights
     - 12% to 46% of the height
   * - south, west half
     - receive lanes 0 to 3, west to east
     - one eighth of the width each
   * - south, east half
     - transmit lanes 0 to 3, with ``d2d_tx_clk`` and ``d2d_rst_n`` at the
       centre between lanes 1 and 2
     - one eighth of the width each

Each lane takes 34 contiguous pins at 0.192 um: data bits 0 to 15, the lane
clock (``d2d_rxN_clk`` or ``d2d_txN_fwd_clk``), valid, and data bits 16 to 31.
The clock therefore stands in the middle of its lane.

Macros
~~~~~~

Every SRAM keeps orientation N or MY, so its M4 pins stay horizontal. The
pins of both SRAM kinds lie on the west edge in N. SRAMs are placed in
facing pairs: the west macro of a pair is mirrored (MY), so both pin edges
look into the channel between them, where their logic sits.

.. list-table:: Macro placement
   :header-rows: 1

   * - macros
     - place
     - arrangement
   * - ``u_tag_ram0..3``
     - north centre, top edge 12 um below the core
     - two facing pairs stacked, channel 20 um, moved east of the centre only
       as far as a 10 um channel beside the counter SRAMs needs
   * - ``u_count_ram0..3``
     - west, east of the feed-through column, 8 um above the south strip
     - two facing pairs stacked, channel 16 um
   * - ``u_swap_ram0..3``
     - south-east, on the south strip, west of the feed-through column
     - two facing pairs side by side, backs together, channels 16 um

Stacked SRAMs stand 0.768 um apart, one period of their M4 supply bars.
Placed edge to edge, the lowest pins of the upper SRAM had no access that
kept its spacing to the lower one, and the router left violations there.
The supply bars of the register files start one M4 track in from their
signal pins, so a via landed on a pin that an M5 track crosses reaches the
bar. Each west-facing register file is therefore moved up to 47 nm west,
and each east-facing one up to 47 nm east, until the nearest M5 tracks lie
16 nm outside its pin edge and 8 nm beyond its pins. The east-facing ones
were first left where they stood, and with the RTL of the hit-bound change
the router left 403 violations at the pins of ``u_swap_ram2``, whose pin
edge had an M5 track 4 nm inside it (Run 22).

The counter SRAMs stand 8 um above the south strip, which leaves a channel
for the wires from the westmost receive lane to the core. Rows stop 1.5 um
short of every macro, which is the keep-out halo. The channels between
facing macros carry a placement blockage that holds global placement to 50%
density there, to leave room for the macro pins' wires and hold buffers. It
is removed before legalization, because the taps in the channels lie under
it.

Register groups
~~~~~~~~~~~~~~~

flow/place.tcl puts these registers into regions before global placement.
Other cells may share a region.

.. list-table:: Regions
   :header-rows: 1

   * - registers
     - region
   * - first feed-through stage (513 flops that load from ``ft_in_*``)
     - west edge column, 8 um wide, level with the feed-through pins
   * - second feed-through stage (513 flops that drive ``ft_out_*``)
     - east edge column, 8 um wide, level with the feed-through pins
   * - ``u_far_port/u_tx_laneN``: 33 output flops, forwarding gate and
       matched delay
     - above the lane's pins, 1.5 um beyond them on each side
   * - ``u_far_port/u_rx_laneN``: capture flops and lane FIFO
     - above the lane's pins, at most 16 um deep and 1 um narrower than one
       eighth of the core

The feed-through thus takes no placement area in the centre, which stays
free for the tracker, and its 513 wires cross between the two columns.

Scan chains
~~~~~~~~~~~

The scan chains have no region of their own. They are stitched after the
clock tree, in the order of its leaves (see the layout flow document,
section Scan chains), so each chain runs through neighbouring leaf clusters
rather than along rows, and its ends lie wherever that order puts them. The
scan pins stay at the north-west end, and each scan input reaches its first
flop through a buffer placed halfway between them.

Spare cells
~~~~~~~~~~~

Spare cells are placed with the design, so that a later metal-only change
can be built from them without moving a cell. They stand in islands of 15
cells, spread over the standard-cell area so that every standard cell lies
within 20 um of an island. The distance is taken along x plus y, from the
cell's centre to the island's outline, because that is the wire that a
change adds. Every island holds the same mix.

.. list-table:: Island contents
   :header-rows: 1

   * - kind (instance ``spare_<island>_<kind>``)
     - cell
     - inputs tied to
   * - ``inv_x1``, ``inv_x3``
     - ``INVx1``, ``INVx3`` (RVT)
     - ``tie_low``
   * - ``buf_x2``, ``buf_x4``
     - ``BUFx2``, ``BUFx4`` (RVT)
     - ``tie_low``
   * - ``nand2``, ``nor2``
     - ``NAND2x1``, ``NOR2x1`` (RVT)
     - ``tie_high``
   * - ``aoi21``, ``oai21``, ``aoi22``
     - ``AOI21x1``, ``OAI21x1``, ``AOI22x1`` (RVT)
     - ``tie_high``
   * - ``xor2``
     - ``XOR2x1`` (RVT)
     - ``tie_high``
   * - ``mux2``
     - ``AO22x1`` (RVT)
     - ``tie_high``
   * - ``flop_0``, ``flop_1``
     - ``SDFHx1`` (LVT), the scan flop of the design
     - ``tie_low`` (``CLK``, ``D``, ``SI``, ``SE``)
   * - ``tie_high``, ``tie_low``
     - ``TIEHIx1``, ``TIELOx1`` (RVT)
     - no inputs

The kit has no 2:1 multiplexer. ``AO22x1`` with the island's ``INVx1`` on
the select serves as one, with the select on ``B2``, its complement on
``A2`` and the data on ``A1`` and ``B1``. Every output is left open, the
flops' ``QN`` included. The single-input cells and the flops hang on the
tie-low cell and the gates with two or more inputs on the tie-high cell,
which puts 12 pins on the one and 20 on the other. The drives are the smallest
outside the flow's dont-use list, which bars the ``*xp*`` cells, so that
the spares fit the frozen outline. The flops are not in the scan chains and
their clock pins are tied low, so they never capture.

Islands are placed in this order, and a later one is left out where an
earlier one already stands near:

.. list-table:: Island placement
   :header-rows: 1

   * - place
     - islands
   * - receive lanes, in the middle of each lane's region and a member of
       it, because legalization keeps other cells out of a region and its
       edge is too far from the cells 16 um deep
     - one per lane
   * - transmit lanes, on top of the lane's row of flops
     - one per lane
   * - feed-through columns, members of the column's region, spread along
       it
     - two per column
   * - channels between facing SRAMs, on the channel's centre line, close
       enough that a cell at either side is within reach
     - two per counter or swap pair, three per tag pair
   * - a staggered grid from edge to edge of the core, rows 18.23 um
       apart (eight pitches over 145.8 um), points 36.81 um apart along a
       row (six over 220.86 um), every other row shifted by half of that;
       a point that falls on a macro moves to the nearest place clear of it
       and its halo, and one within a row pitch of an island above is left
       out
     - the rest of the core
   * - added after global placement at the centre of the cells that are
       still more than 19.5 um from an island, until none is
     - as needed

The grid alone puts every point of the open core within 18.4 um of an
island. The 19.5 um aimed at after global placement leaves 0.5 um of the
limit to legalization and repair. With the RTL of release 1.1 the farthest
cell stood 19.3 um from an island after global placement and 18.8 um after
legalization and repair.

.. list-table:: Spare islands (``make place`` and ``make placed-check``, run 32)
   :header-rows: 1

   * - quantity
     - value
   * - islands
     - 82: 8 at the lanes, 4 in the feed-through columns, 14 in the SRAM
       channels, 37 on the grid, 19 added
   * - spare cells
     - 1,230 (2.0% of 60,573 placed cells), 164 of them flops
   * - spare area
     - 161.4 um2, 0.50% of the core
   * - placement utilization
     - 54.4%, against 53.9% without spares
   * - farthest standard cell from an island
     - 18.8 um (``_069474_``), limit 20 um

The spares take half a point of the utilization, which stays within the
53% +- 2 that the placed check holds, and the outline stays at release
1.0's.

A metal-only change connects some of the spares and lists the ones that it
connected. The layout stages' spare check accepts a listed spare connected
when it keeps the master, location, orientation, placement status and
dont_touch that it had before the change and every input is driven. Every
other spare must still be tied and open, so a spare connected without
being listed stops the stage (layout flow document, section Spare cells).

Power grid
~~~~~~~~~~

The grid is sized for the static drop limit of 3% per rail at the typical
corner (0.7 V). Under the sign-off workload the block draws 105 mW, or
150 mA on each rail. The heaviest loads are the SRAMs. The IR analysis
takes each at its Liberty power plus the power that the specification
states, which gives 7.7 mW (11 mA) for each 128x64 register file on its
8.4 x 33.6 um footprint and 6.4 mW (9.2 mA) for each 256x64 SRAM. Both
rest on the SRAMs' abstract, typical-only models and are estimates.

.. list-table:: Power grid
   :header-rows: 1

   * - layer
     - use
     - width, spacing, pitch (um)
   * - M1, M2
     - rails along every row
     - 0.018
   * - M5
     - vertical straps over the standard cells
     - 0.12, 0.072, 5.4
   * - M5
     - vertical straps over each SRAM, the first pair 0.7 um in from its
       west edge
     - 0.12, 0.072, 2.16
   * - M6
     - horizontal straps
     - 0.288, 0.096, 5.4
   * - M7
     - vertical straps, the top of the block's grid and its supply pins
     - 0.544, 0.128, 10.8

The SRAM supply pins are horizontal M4 bars. Each SRAM has M5 straps of its
own, four pairs on a register file and eight on a 256x64 SRAM, joined to
every bar and to each M6 strap that crosses the SRAM. They stay at least
0.64 um clear of the SRAM's pin edge. The standard-cell straps stop 1.5 um
before the pin edge of an SRAM and run up to its other edges, so that the
rails of the rows above and below an SRAM keep their vias. Each crossing of
an M6 and an M7 strap of one net has four V6 bars, 0.032 by 0.544 um, at a
pitch of 0.078 um. A bar spans the whole M7 strap, because the kit's rules
want a cut exactly as wide as the wire above it, and bars any closer break
the cut spacing rule (Run 20).

In the chip the block is fed from the chip's M8 straps, through vias where
they cross its M7 straps (Integration notes, Power). The feed points
for sign-off are these crossings. The chip's M8 straps of each net are taken
21.6 um apart, VDD and VSS alternating every 10.8 um, each over an M6 strap
of its own net: VSS over every fourth VSS strap from the lowest, VDD over
every fourth VDD strap from the third. That puts each feed point on an M6 to
M7 via array, and gives 7 chip straps and 147 points on each net.
``make feed-points`` (flow/feed_points.tcl) finds the straps in the grid's
database and writes the points, which the sign-off configuration takes as
its ``[power]`` sources.

The register files set the grid. With the standard-cell straps alone, one
VDD strap would cross a register file, and its 11 mA would reach the bars
through three M5 to M6 vias of two cuts each, from M7 straps about 10 um
away along M6. Its own straps spread the current over 28 M5 to M6 vias of
each net (56 to 64 on a 256x64 SRAM). The M6 straps at 5.4 um and the M7
straps at 10.8 um put every point of the core within 2.7 um of M6 and
5.4 um of M7. The remaining drop lies mostly across the M5 to M6 vias over
the register files.

.. list-table:: Static IR drop at the feed points (sign-off ``ir``, run 14)
   :header-rows: 1

   * - rail
     - drop
     - worst point
   * - VDD
     - 1.41% (9.8 mV)
     - ``u_swap_engine.u_swap_buffer.u_swap_ram2.u_ram``
   * - VSS
     - 1.14% (8.0 mV)
     - ``clkbuf_6_4__f_core_clk`` at (201.6, 30.8), beside
       ``u_swap_ram3``

With the M6 to M7 bars of run 20 the drop read 1.37% (9.6 mV) on VDD, at
the same SRAM, and 1.01% (7.1 mV) on VSS. These drop figures are estimates,
since they rest on the SRAMs' models and stated powers. In run 14 the feed
points carried 1.0 mA each on average and at most 7.1 mA (VDD, over the
swap buffer SRAMs).
