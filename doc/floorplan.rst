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
until the nearest M5 tracks lie 16 nm outside its pin edge and 8 nm beyond
its pins.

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

Power grid
~~~~~~~~~~

.. list-table:: Power grid
   :header-rows: 1

   * - layer
     - use
     - width, spacing, pitch (um)
   * - M1, M2
     - rails along every row
     - 0.018
   * - M5
     - vertical straps, also over the SRAMs
     - 0.12, 0.072, 5.4
   * - M6
     - horizontal straps
     - 0.288, 0.096, 10.8
   * - M7
     - vertical straps, the top of the block's grid and its supply pins
     - 0.544, 0.128, 21.6

The SRAM supply pins are horizontal M4 bars. The M5 straps cross them and
are joined to them by vias. The vias between M6 and M7 use a cut pitch of
0.078 um, because vias at the least pitch break the cut spacing rule.
