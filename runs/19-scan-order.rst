Run 19: scan chains in the order of the clock tree
==================================================

Up to run 14 the chains were stitched by location after the first global
placement, as a snake over 5.4 um bands, and the clock tree was built after
them. Run 19 builds the tree first and stitches the chains in the order of
its leaves, from the same placed database (commit cf978b7 and the route
change of commit 02f6215).

Cause
-----

A shift path is a bare wire from one flop's ``QN`` to the next flop's
``SI``. Where the two flops sit on different leaves of the tree, the
capturing flop can be clocked a few picoseconds after the launching one,
and at FF that is enough to miss hold. Neighbours in a snake are on
different leaves most of the time. A trace back from every ``SI`` and
lockup latch ``D`` pin of the run 14 routed database found 10,965 of the
16,592 shift links joining two leaves, and 8,464 of the design's 11,634
hold buffers on those links. Each of them also switches in functional mode
whenever its flop does. The tree stage of run 14 read, before its repair::

    after the tree, before repair (placement parasitics)
    core_clk                 48.2        0.0        0      -27.8   -19021.4     3248

Change
------

The tree is now built on the placed database (flow/cts.tcl, tree only).
flow/stitch.tcl follows, and traces each clock from its port through the
tree's buffers and the clock gates. It orders the flops by walking the
tree: below each net, the net's own leaf and the subtrees under it are
taken nearest first from the end of the chain so far, and within a leaf
each next flop is the nearest one. The core's order is cut into 16 chains
of 1,037 and 1,038 flops. The receive lanes, the transmit clock and
register access still end chains 0 to 4 and 15, behind six lockup latches
on ``core_clk``, each clocked from the leaf net of the flop before it. The
repair that used to end flow/cts.tcl is now a stage of its own,
flow/tree_repair.tcl, after the stitch and before the shift-mode hold stage.

Two rules were added after the first tries. Chain 4 had ended on a transmit
lane flop, so its output net also ran to ``scan_out[4]`` on the north
edge. Sign-off's timing then failed::

    fail output_setup/func/SS: -0.024212 ns (at least 0), u_far_port.u_tx_lane3.data_n[7]$_DFF_P_/QN to d2d_tx3_data[7]

A chain now never ends on a flop that drives an output pin. With that rule
the chain still left the lane 3 leaf from ``data_n[7]`` for a framer flop
88 um away, and the lane's bit-to-clock margin at SS was 11.0 ps. A flop
that drives an output pin now hands the chain to a flop more than 10 um
away through a buffer beside it (18 buffers, named ``scan_hop_*``), and the
margin is back at 31.0 ps.

The variant with the end rule but without those buffers stopped at
extraction with two nets open on M1 at a pin
(``RCX-0577``): an input buffer into a shift hold buffer (``HB4xp67``) in
receive lane 0, and a ``scan_en`` net at a flop's ``SE`` pin. The route
stage's single retry of the open nets failed the same way. flow/route.tcl
now retries up to three times, the second and third time with the nets of
every cell within 1 um and then 2 um of each violation, which closed both.
The layout below routed clean in the first pass, so the wider retries did
not run on it. A variant that also shortened each leaf's order by reversing
stretches (2-opt, 49.6 instead of 53.8 mm from flop to flop) stopped on one
such open before the retries were widened, and was not tried again.

Results
-------

Hold buffers are the instances named ``hold*`` (``BUFx2``, ``BUFx4``,
``HB2xp67`` to ``HB4xp67``) in the routed DEF. Shift links were counted by
a trace from each ``SI`` and lockup ``D`` pin back through buffers and
inverters to the launching flop, made for this record and not kept. Cells
and area are the route stage's count (taps, fill and SRAMs left out).

.. list-table:: Run 14 against run 19
   :header-rows: 1

   * - figure
     - run 14 (full03)
     - run 19
   * - shift links between two leaves
     - 10,965 of 16,592
     - 749 of 16,592
   * - hold ends failing after the tree, before repair (FF, placement
       parasitics)
     - 3,248, total -19,021 ps
     - 792, total -5,321 ps
   * - hold buffers inserted: tree stage, shift hold, route
     - 9,774, 574, 1,287
     - 1,870, 397, 1,112
   * - hold buffers in the routed layout
     - 11,634
     - 3,374
   * - of them on shift links
     - 8,464
     - 106
   * - routed cells
     - 69,642
     - 61,390
   * - cell area
     - 11,272.0 um2
     - 10,670.0 um2
   * - utilization with taps and SRAMs
     - 56.5%
     - 54.6%
   * - flop to flop distance along the chains
     - 35.1 mm
     - 54.0 mm
   * - signal wire
     - 793.6 mm
     - 804.5 mm
   * - power at the workload (sign-off)
     - 104.71 mW
     - 104.68 mW
   * - hold at FF, functional (sign-off)
     - +4.6 ps, the worse of the two modes
     - +8.6 ps
   * - hold at FF, shift (sign-off)
     - at least +4.6 ps
     - +8.6 ps
   * - setup, worst of both modes and corners (sign-off)
     - +5.0 ps, transmit window
     - +8.7 ps, transmit window (``d2d_tx1_data[27]`` at SS)
   * - setup on core paths at SS (sign-off)
     - +101.7 ps
     - +86.1 ps (``mesh_rsp_ready`` to ``u_mesh_egress``)
   * - setup at SS, hold at FF (route stage, extracted)
     - +88.0 ps, +3.4 ps
     - +77.5 ps, +8.7 ps
   * - core skew and insertion at SS, FF (``make check-clocks``)
     - 42.7 and 312.1 ps, 30.3 and 183.2 ps
     - 35.3 and 315.0 ps, 24.8 and 186.7 ps
   * - transmit worst margin at SS, FF
     - 31.0 ps, 40.5 ps
     - 31.0 ps, 40.6 ps
   * - receive spread, worst lane at SS, FF
     - 14.2 ps, 8.0 ps
     - 14.4 ps, 9.0 ps

Sign-off's ``--only slack`` passed all 39 items on run 19 (630 s), and
``--only power`` passed with 104.68 mW. The workload power hardly moved.
Sign-off's power table of each instance puts all 11,634 hold buffers of
full03 at 0.57 mW and the 3,374 of run 19 at 0.51 mW: the buffers on shift
links followed flops that seldom toggle in the workload, while most of
those left sit on inputs and SRAM pins that toggle often. The other
cells rose by 0.1 mW, which the longer scan wires on the flop outputs would
explain, but the two were not separated. The SRAMs' share (38.2 mW from
Liberty and 44 mW as stated) is an estimate. The
chains are 40% longer from flop to flop, because a leaf's flops are
sparser on the die than all flops together, but the signal wire grew by
1.4% only, since the hold buffers and their wires went. The lower setup
slack on core paths was not traced. The worst core path is now a mesh
input, and run 14 had read 43 ps less than run 12 between two layouts of
the same sources.

The least hold slacks in both modes are now shift links that change leaf
and met hold without a buffer. Sign-off's 20 worst hold paths at FF in
functional mode (+8.6 to +11.8 ps) all end at an ``SI`` pin, each from a
flop on another leaf 0.3 to 3.5 um away with no cell between them. Its
shift-mode report lists five, the same first five. The first of them::

    8.6  u_far_port.u_rx_lane1.first_data[27] -> u_far_port.u_rx_lane1.u_fifo.g_entry[5].entry_data[41]/SI
    8.6  u_swap_engine.u_near_lines.inflight[26] -> u_swap_engine.u_near_lines.pending[27]/SI
    9.1  u_near_port.rsp_data[74] -> u_near_port.rsp_data[97]/SI
    9.4  u_tracker.addr[2] -> u_tracker.addr[182]/SI
    9.6  u_far_port.u_rx_lane2.u_fifo.g_entry[6].entry_data[36] -> u_far_port.u_rx_lane2.u_fifo.g_entry[0].entry_data[36]/SI

In sessions of one mode and one corner on the route stage's extraction,
the 20 worst in shift mode are the same kind of link (+8.7 to +11.1 ps),
and in functional mode two scan inputs into their first flops come first
(+7.9 and +8.3 ps). In the run 14 layout the least were
``near_rsp_data[87]`` into its register (+2.0 ps functional, +5.3 ps
shift, in such a session) and receive lane shift links that carried hold
buffers. The hold ends within 10 ps of failing at FF fell from 320 to 7
(functional) and from 315 to 5 (shift).

Checks on run 19: ``make scan-flush`` passed all 16 chains,
``make scan-flush-fault`` refused both broken netlists,
``make check-clocks`` passed at SS and FF, and ``make placed-check``
passed (the placed design is unchanged). ``make check-fault-clocks``
failed: two of its three cases were refused, but ``clock_tx_late_bit``
stops before the check, because it disconnects a transmit lane net that
the shift hold stage marks dont_touch (``ODB-0372``). It stops the same
way on the run 14 database, so the case has not worked since that stage
closed the lane nets. Not run on this layout: the whole sign-off and its
clocks, electrical, routing, drc, ir, lvs and record checks,
``make handoff`` and the lane table.
runs/signoff.csv still holds the figures of full03.
