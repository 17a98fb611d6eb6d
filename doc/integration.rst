Integration notes
=================

These notes are for the chip team that places eight copies of
``boaster_fmc`` and connects them to the mesh, the HBM controller, the
die-to-die PHY and the PCIe complex.

Clocks
------

Every clock enters at a port and is buffered inside the block. There are no
clock muxes and no dividers. The chip must keep each source within the
periods and relations below, since the block's crossings are designed for
them and no others.

.. list-table:: Clock sources
   :header-rows: 1

   * - port
     - source
     - period
     - relation to the other domains
   * - ``core_clk``
     - chip PLL
     - 1176.5 ps (850 MHz)
     - asynchronous to every other clock
   * - ``d2d_tx_clk``
     - PHY
     - 1000 ps
     - asynchronous to the core and APB clocks
   * - ``d2d_tx0_fwd_clk`` .. ``d2d_tx3_fwd_clk``
     - the block, from ``d2d_tx_clk``
     - 1000 ps
     - leave on the rising edge of ``d2d_tx_clk`` that launches the lane's
       data
   * - ``d2d_rx0_clk`` .. ``d2d_rx3_clk``
     - PHY, one a lane
     - 1000 ps
     - mesochronous to ``d2d_tx_clk``, with any phase
   * - ``apb_pclk``
     - chip
     - 10 ns
     - asynchronous to every other clock

Each crossing between these domains passes a two-flop synchronizer, a
Gray-coded FIFO pointer or a held request and acknowledge, and is bounded
to one link period in the constraints. The receive lanes are timed as
asynchronous to the transmit clock, so no phase between them is assumed.
The core tree's insertion delay is part of the port budgets (see
Feed-through below).

In scan shift, all seven clock inputs must be driven from one 100 MHz test
clock with their edges aligned at the pins, as for ``scan_clk`` in the
shift constraints.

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

The three reset pins are active low. Each asserts asynchronously and is
released by a two-flop synchronizer in each domain that it resets, so a
domain leaves reset on the second rising edge of its own clock after the
pin rises. The pins may be asserted and released in any order and at any
time, and each domain must see at least two edges of its clock while its
reset is low. The effect of each reset alone is given in the
specification (Boaster-FMC specification, Resets).

At power-up ``core_rst_n`` and ``d2d_rst_n`` must be low together at least
once, which clears the link flush number. A core reset alone or a link
reset alone keeps it, so an acknowledgement still on its way from before
the reset cannot be taken for the next flush. A later reset that holds both
low together while the far side still owes an acknowledgement costs one
more flush and a resend of the outstanding far requests.

.. list-table:: Each reset alone, seen from the chip
   :header-rows: 1

   * - pin
     - held in reset
     - after release
   * - ``core_rst_n``
     - the core domain. Mesh and near port outputs are idle, and the HBM
       controller must drop this port's queued requests and answers
       while the pin is low, since they are not answered.
     - ``mesh_req_ready`` rises once the tag cache and counters are
       initialized (512 core cycles) and the register copies are
       reloaded from the APB side. Far requests wait for the link flush,
       which every core reset starts.
   * - ``apb_presetn``
     - the APB registers, which return to their defaults.
     - the core copies follow through the register handshake. Mesh and
       far traffic go on.
   * - ``d2d_rst_n``
     - the transmit domain and the four receive lanes with both sides of
       their FIFOs. The transmit pins are idle.
     - the link flush runs and every outstanding far request is sent
       again after its acknowledgement. A swap in copy-in is cancelled.

After power-up, and before any mesh traffic, software must initialize the
remap table with ``INIT_FIRST``, ``INIT_COUNT`` and ``INIT_START`` and wait
for ``STATUS`` bit 0 to clear. It must never do so after a core reset
alone, since the table holds the only record of earlier swaps.

In scan shift the tester holds every reset pin high. Under ``test_mode``
the pins reach the registers' reset logic directly, past the
synchronizers.

Feed-through
------------

``ft_out_valid`` and ``ft_out_data`` follow ``ft_in_valid`` and
``ft_in_data`` by exactly two core-clock cycles. The bus enters at the lower
middle of the west edge and leaves at the same height on the east edge, so
the neighbours' pins line up with it.

The bus is timed as two single-cycle interfaces on ``core_clk``. The
chip's wires and the neighbours' logic may take the budgets below. Both
are measured from the mean arrival of ``core_clk`` at the block's
registers (about 310 ps after the pin at the slow corner), so the chip's
tree must clock the neighbours' flops at that arrival.

.. list-table:: Feed-through budgets at the core clock's 1176.5 ps
   :header-rows: 1

   * - edge
     - ports
     - outside the block
     - inside the block
   * - west
     - ``ft_in_valid``, ``ft_in_data``
     - from 0 ps (hold) to 530 ps (setup) from the west neighbour's
       flop to the pins
     - 611 ps from the pins to the first stage, after 35 ps of setup
       uncertainty
   * - east
     - ``ft_out_valid``, ``ft_out_data``
     - up to 530 ps from the pins to the east neighbour's flop
     - 611 ps from the second stage to the pins

The same rule holds for the other core ports with their own budgets:
mesh 600 ps, near port 450 ps.

Scan test
---------

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``, each
of about 1,040 flops. Chains pass from one clock tree to another through
lockup latches, and the chains that end in a link or APB domain end on a
flop of that domain, never on a synchronizer's first stage. The reset
synchronizers' flops are not on any chain.

.. list-table:: Test ports
   :header-rows: 1

   * - port
     - shift
     - capture
     - functional
   * - ``test_mode``
     - 1
     - 1
     - 0
   * - ``scan_en``
     - 1
     - 0
     - 0
   * - clock inputs
     - one 100 MHz test clock on all seven
     - the tester's test clock
     - their own sources
   * - reset pins
     - held high
     - as the pattern needs
     - their own sources

Shift is signed off at 10 ns with the constraints of the shift mode, in
which every other input has a 4 ns budget from the test clock. Capture is
not a signed-off mode. The scan flush (``make scan-flush``) shifts a
pattern through every chain of the routed netlist and checks that each
scan output gives it back after the chain's length in cycles.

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

``make handoff`` writes the block's views into
``build/boaster_fmc/handoff/`` from the routed database and the final GDS,
and then reads every view back in fresh sessions. The target fails on an
error or a warning while a view is read, on a pin or port that one view has
and another lacks, on a loaded net without parasitics, and on a GDS whose
top cell or outline differs from the abstract. The constraints' own
warnings and the fill and tap cells' lack of timing are expected.

.. list-table:: Hand-off views
   :header-rows: 1

   * - view
     - file
     - how it is made
   * - layout
     - ``boaster_fmc.gds``
     - copy of the final GDS, streamed from the routed DEF with the
       standard cells' layouts; the SRAMs are empty cells
   * - abstract
     - ``boaster_fmc.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
   * - timing models
     - ``boaster_fmc_slow.lib``, ``boaster_fmc_fast.lib``
     - ``write_timing_model`` in functional mode, one corner a session
   * - netlist
     - ``boaster_fmc.v``
     - ``write_verilog`` without fill, decap and tap cells, for timing and
       simulation
   * - netlist with physical cells
     - ``boaster_fmc_pg.v``
     - ``write_verilog -include_pwr_gnd`` with every cell, for LVS
   * - parasitics
     - ``boaster_fmc_slow.spef``, ``boaster_fmc_fast.spef``
     - ``extract_parasitics`` with the kit's extraction rules, one corner a
       session
   * - constraints
     - ``boaster_fmc_func.sdc``, ``boaster_fmc_shift.sdc``
     - the functional and shift-mode constraints, each with the shared
       part written in

The abstract has the block's signal pins on M4 at the east and west edges
and on M5 at the north and south edges, with ``VDD`` and ``VSS`` as the M7
straps. Every layer from M1 to M7 is blocked over the whole outline, so
top-level wires can cross the block on M8 and M9 only.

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
   * - fast
     - FF, 0.77 V, 0 C
     - typical view
     - the kit's one set of rules

The flow defines no typical corner, so no typical view is written. The kit
has one set of extraction rules, so the two SPEF files are two extractions
of the same wires. Arcs that rest on the SRAMs' typical-only models are
estimates at both corners.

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
