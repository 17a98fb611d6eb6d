Integration notes
=================

These notes are for the chip team that places eight copies of
``boaster_fmc`` and connects them to the mesh, the HBM controller, the
die-to-die PHY and the PCIe complex.

Near port
---------

The HBM controller must answer every near request exactly once, a read with
two beats and a write with one beat, and must drop every request and answer
of this port while ``core_rst_n`` is low. The block never lowers
``near_rsp_ready`` when it is out of reset. Requests with the same line
address must be carried out in the order in which their last beats are
taken.

The sustained rate of one request every two core cycles on near-memory tag
hits holds while the near round trip, from the request's last beat taken to
the first answer beat, is at most ``2 * TRACKER_ENTRIES - 12`` core cycles
(4 cycles with the 8 entries built). Beyond it the rate is set by the
entries in flight, about ``TRACKER_ENTRIES / (12 + round trip)`` requests a
cycle, for example 111 per 1000 cycles at a 60-cycle round trip. A build
with 16 entries holds the full rate up to a 20-cycle round trip, at about
17,000 more placed cells. The bench
measures both (``workload`` and ``round_trip`` runs).

Far port and PHY
----------------

The PHY sits south of the block. Its black-box views are the Verilog model
``views/d2d_phy.v``. The LEF abstract, with the mirror of the block's south
pins, and the Liberty view with the lane windows are not written yet.

The PHY must drive each receive lane's data and valid so that they are
stable from 450 ps before to 400 ps after the rising edge of the lane clock
at the block's pins, and must take each transmit lane within 50 ps of its
forwarded clock. The far side must answer every request once, never refuse
a flit, and on a flush drop its partial message and every answer not yet
sent before it acknowledges.

Resets
------

The three resets may be asserted and released in any order. The mesh and
near port agents belong to the core reset domain: requests outstanding at a
core reset are dropped without answers. After power-up, and before any mesh
traffic, software must initialize the remap table with ``INIT_FIRST``,
``INIT_COUNT`` and ``INIT_START`` and wait for ``STATUS`` bit 0 to clear.
It must never do so after a core reset alone, since the table holds the only
record of earlier swaps.

Feed-through
------------

``ft_out_valid`` and ``ft_out_data`` follow ``ft_in_valid`` and
``ft_in_data`` by exactly two core-clock cycles. The bus enters at the lower
middle of the west edge and leaves at the same height on the east edge, so
the neighbours' pins line up with it.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are its M7
straps, 0.544 um wide over the height of the core, 21 on each net: a
``VSS`` strap every 10.8 um from x = 3.16 um, and a ``VDD`` strap 0.672 um
east of each.

The chip must feed them from M8 straps at least 0.544 um wide that cross
the block east to west. The straps of each net must be at most 21.6 um
apart, with ``VDD`` and ``VSS`` alternating, and each must lie over an M6
strap of its own net (``VSS`` at y = 2.66 + 5.4k um, ``VDD`` at
y = 3.044 + 5.4k um in block coordinates). Each must be joined by a via
array over the whole overlap to every M7 strap of its net that it crosses.
At 21.6 um that makes 147 feed points on each net. From them the block's
own static drop is 1.41% on ``VDD`` and 1.14% on ``VSS`` at the typical
corner (Floorplan, Power grid, run 14). The other three such positions of
the chip straps within one pitch gave 1.06% to 1.40% in a check with the
same solver, resistances and powers (run 14). The block draws 150 mA on each net, 1.0 mA
at an average feed point and up to 7.1 mA at the points over the swap
buffer SRAMs in the south-east. These figures rest on the SRAMs' stated
powers and abstract models, and are estimates.

The chip grid's drop down to the feed points adds to the block's own. The
chip must therefore hold it within the share of its drop limit that is left
after the block's 1.41%.

Hand-off views
--------------

``make handoff`` gathers the block's views into
``build/boaster_fmc/handoff/``. It writes them from the routed database and
the final GDS, copies the PHY's views and the lane table beside them, and
then reads every view back in fresh sessions. The target fails when a PHY
view is missing, on an error or a warning while a view is read, on a pin or
port that one view has and another lacks, on a loaded net without
parasitics, on a routed database whose design or instance count differs from
the DEF's, on a lane table measured on another database, and on a GDS whose
top cell or outline differs from the abstract. The constraints' own
warnings and the fill and tap cells' lack of timing are expected.

.. list-table:: Hand-off views
   :header-rows: 1

   * - view
     - files
     - used for
     - how it is made
   * - routed database
     - ``boaster_fmc.odb``, ``boaster_fmc.def``
     - ECOs on the block, and reading the routed block into the chip's
       database; the ODB is the router's own format, and the DEF serves
       other tools
     - copies of the routed database and of the final DEF written from it
   * - layout
     - ``boaster_fmc.gds``
     - the chip's GDS merge, DRC and LVS
     - copy of the final GDS, streamed from the routed DEF with the
       standard cells' layouts; the SRAMs are empty cells
   * - abstract
     - ``boaster_fmc.lef``
     - placing the block and routing over it at the top
     - ``write_abstract_lef -bloat_occupied_layers``
   * - timing models
     - ``boaster_fmc_slow.lib``, ``boaster_fmc_typical.lib``,
       ``boaster_fmc_fast.lib``
     - top-level timing with the block as one cell
     - ``write_timing_model`` in functional mode, one corner a session
   * - netlist
     - ``boaster_fmc.v``
     - flat timing and simulation of the top
     - ``write_verilog`` without fill, decap and tap cells
   * - netlist with physical cells
     - ``boaster_fmc_pg.v``
     - LVS
     - ``write_verilog -include_pwr_gnd`` with every cell
   * - parasitics
     - ``boaster_fmc_slow.spef``, ``boaster_fmc_typical.spef``,
       ``boaster_fmc_fast.spef``
     - flat timing of the top with the block's netlist
     - ``extract_parasitics`` with the kit's extraction rules, one corner a
       session
   * - constraints
     - ``boaster_fmc_func.sdc``, ``boaster_fmc_shift.sdc``
     - the block's own timing in each mode, and the budgets of its ports
     - the functional and shift-mode constraints, each with the shared
       part written in
   * - PHY black box
     - ``d2d_phy_stub.v``, ``d2d_phy.lef``, ``d2d_phy_slow.lib``,
       ``d2d_phy_typical.lib``, ``d2d_phy_fast.lib``
     - simulation and netlists of the top, placing the PHY against the
       block's south edge, and timing the lanes between the two
     - copies of the PHY's views in ``views/``
   * - lane table
     - ``lane_timing.rst``
     - the receive and transmit lane margins of the routed block at each
       corner, against the specification's windows
     - the document Lane timing, written from the clock check on the same
       routed database

The abstract has the block's signal pins on M4 at the east and west edges
and on M5 at the north and south edges, with ``VDD`` and ``VSS`` as the M7
straps. Every layer from M1 to M7 is blocked over the whole outline, so
top-level wires can cross the block on M8 and M9 only.

The PHY's abstract must have exactly one block cell, and each of its models
a library name of its own and a cell of that name with the same signal
pins. The lane table names the
first 12 digits of the SHA-256 of the routed database that it was measured
on, which must be those of ``boaster_fmc.odb``.

Corners
~~~~~~~

.. list-table:: Corners of the timing views
   :header-rows: 1

   * - corner
     - standard cells
     - SRAMs
     - extraction
   * - slow
     - SS, 0.63 V, 100 C
     - typical view
     - the kit's one set of rules
   * - typical
     - TT, 0.70 V, 25 C
     - typical view
     - the kit's one set of rules
   * - fast
     - FF, 0.77 V, 0 C
     - typical view
     - the kit's one set of rules

These are the corners that sign-off times. The layout flow repairs timing
with the slow and fast corners loaded, and the typical views are written
from the same routed database. The kit has one set of extraction rules, so
the three SPEF files are extractions of the same wires with the same rules.
Arcs that rest on the SRAMs' typical-only models are estimates at every
corner.

Timing models
~~~~~~~~~~~~~

Each model is written in a session that has loaded only its own corner,
so that no arc mixes two corners. The constraints read there are the
functional ones less the board-side ``set_driving_cell``, so the model's
inputs take the slew of whatever drives them at the top. The models' setup
and hold checks include the block's own derates (5%, and 10% on the
SRAMs), while the clock-to-output arcs are written without them. The
forwarded clocks ``d2d_tx0_fwd_clk`` to ``d2d_tx3_fwd_clk`` are clock
outputs with a combinational arc from ``d2d_tx_clk``.

The models leave out the exceptions that name an end point (``-to``),
among them the multicycle paths onto the transmit pins. The top must time
each transmit lane against its forwarded clock with its own constraints.
The lane figures of the routed block are in the document Lane timing.

Constraints
~~~~~~~~~~~

Both constraint files source the sign-off helper ``/opt/signoff/sdc.tcl``,
which refers the port budgets to the mean clock arrival at the registers.
They can only be read where that file is installed.
