Run 14: power grid fed at points on its M7 straps
=================================================

Sign-off had judged the static drop with the grid fed over the whole length
of its M7 pin shapes, and found 4.09% on both rails (full01). A chip feeds
the block only where its own M8 straps cross the M7 straps. So the feed
points were placed at those crossings, with the chip's M8 straps of each
net taken 21.6 um apart, and the grid was strengthened until the drop from
them met the specification's 3% per rail.

Cause
-----

``signoff run --only ir`` on a copy of the run 08 layout read the same
4.09% as full01 over the pin shapes, and more from 77 feed points a net::

    fail drop/VDD: 4.549 % (at most 3), 31.8 mV at u_swap_engine.u_swap_buffer.u_swap_ram3.u_ram (207.824, 35.136)
    fail drop/VSS: 4.4099 % (at most 3), 30.9 mV at u_swap_engine.u_swap_buffer.u_swap_ram3.u_ram (207.824, 34.752)

The IR analysis takes each SRAM at its Liberty power plus the stated power,
7.7 mW for a 128x64 register file, which is 11 mA at 0.7 V. The current map
(``ir/VDD.current.csv``) showed all of it entering ``u_swap_ram3`` through
the one core M5 strap that crossed it (x = 207.85 um), fed from M6 at three
crossings. Each of those M5 to M6 vias has two bar cuts, which the solver
counts as two cuts of 11.8 ohm, and carried 2.9 mA, which is 17 mV. The
M4 to M5 vias onto the supply bars added about 6 mV, and the M6 run from
the M7 straps, 10 to 12 um away on either side, the rest.

Fix
---

Each SRAM gets M5 straps of its own, at a pitch of 2.16 um, joined to every
supply bar and to the M6 straps above. The M6 pitch went from 10.8 to
5.4 um and the M7 pitch from 21.6 to 10.8 um, so that every point of the
core lies within 2.7 um of M6 and 5.4 um of M7, and each net has 21 M7
straps and 147 feed points. The SRAM grid is defined once for each
orientation, so that the core straps keep 1.5 um from the pin edge only.
With one halo on all sides, the straps of the two back-to-back register
files cut each other's, and the rails of the rows next to the tag SRAMs
lost their vias (PDN-0257). flow/feed_points.tcl finds the straps in the
grid database and writes the points into the sign-off configuration.

The variants were compared with the sign-off solver and resistances in a
session of their own, with the grid rebuilt on the run 08 layout and the
power table of the sign-off run above. That session reproduced sign-off's
4.09% and 4.55/4.41% exactly.

.. list-table:: Drop of grid variants on the run 08 layout (VDD, VSS)
   :header-rows: 1

   * - grid
     - drop
   * - as built
     - 4.55%, 4.41%
   * - M7 straps at 10.8 um
     - 2.87%, 2.16%
   * - M6 straps at 5.4 um
     - 2.71%, 2.58%
   * - M6 at 5.4 um and M7 at 10.8 um
     - 1.83%, 1.37%
   * - the same and M5 straps over the SRAMs at 2.16 um
     - 1.49%, 1.12%

A chip pitch of 43.2 um, every other M8 strap, gave 3.28% on VDD on the
run 14 layout, so the chip grid is asked for 21.6 um. With the chip straps
moved up by 5.4, 10.8 or 16.2 um, still each over an M6 strap of its net,
the drop was 1.06% to 1.40%. At 5.4 um, 42 of the 147 ``VSS`` points
missed every node of the solver, which then leaves the point out without a
message, and the drop read 2.38%. Squares of 1.3 um at the same points held
a node each and gave 1.17% and 1.06%. All 147 points a net of the
configuration hold a node in the sign-off run below.

Results
-------

Run 14 is the layout flow from synthesis to GDS at commit a417be6 with the
new grid, on the same sources as run 12. Two tries came before it. Run 14a
(the run 08 sources, one SRAM grid with a halo of 1.5 um on all sides)
routed with 0 violations, setup +75.8 ps and hold +1.6 ps, and left the two
rails without vias. Run 14b (one SRAM grid without a halo above and below)
left one open after detailed routing, on pins that the router found walled
in, and stopped at extraction (RCX-0577). Run 14 routed clean::

    [INFO GRT-9010] 390 gcell edges exceed the adjusted capacity by 418 tracks; all have free tracks.
    [INFO DRT-0199]   Number of violations = 0.
    worst setup slack at slow: 88.0 ps, total 0.0 ps
    worst hold slack at fast: 3.4 ps, total 0.0 ps

``signoff run --only ir`` on run 14, 17 minutes with the power check::

    pass drop/VDD: 1.4061 % (at most 3), 9.84 mV at u_swap_engine.u_swap_buffer.u_swap_ram2.u_ram (183.48, 35.136)
    pass drop/VSS: 1.1401 % (at most 3), 7.98 mV at clkbuf_6_4__f_core_clk (201.582, 30.78)
    note: static, with ideal supplies: VDD at the 147 points of power.sources; VSS at the 147 points of power.sources

.. list-table::
   :header-rows: 1

   * - figure
     - run 08
     - run 12
     - run 14
   * - feed points a net
     - 11 pin shapes; 77 points
     - not judged
     - 147 points
   * - drop on VDD
     - 4.09% over the pins; 4.55% (31.8 mV) at the points, at
       ``u_swap_ram3``
     - not judged
     - 1.41% (9.8 mV) at ``u_swap_ram2``
   * - drop on VSS
     - 4.09% over the pins; 4.41% (30.9 mV) at the points, at
       ``u_swap_ram3``
     - not judged
     - 1.14% (8.0 mV) beside ``u_swap_ram3``
   * - global route after repair, gcell edges over the adjusted
       capacity (all with free tracks)
     - 234
     - 298
     - 390
   * - router violations
     - 0
     - 0
     - 0
   * - signal wire
     - not read
     - 789.6 mm
     - 793.6 mm
   * - setup at SS, hold at FF (ps)
     - +101.8, +4.5
     - +130.8, +2.4
     - +88.0, +3.4

The drop figures rest on the SRAMs' stated powers and abstract models and
are estimates. Setup came out 43 ps below run 12 and below runs 10 to 12
(+106.2 to +130.8 ps). Its worst path, from ``u_tracker.u_fill_slots`` to
``u_tag_pipe.fill_error_q``, is cells (three full adders in a row) with
54 ps of clock skew against it and short wires. Signal wire grew by 0.5%
and fell on M6, so the grid is not seen in that path, but the grid's share
of the change was not separated from the spread between runs.

Sign-off's ``grid``, ``macros``, ``routing`` and ``drc`` checks passed on
run 14 (``--only grid,macros,routing,drc``, 36 minutes, the deck sampling
74 of 368 windows). Among the rule classes that stock blocks also break,
which the check does not judge, V6.M7.AUX.2 markers rose from 1,557 to
6,302 with four times as many M6 to M7 via arrays, and GATE.S.1 showed 44
markers near (171.8, 53.6), which were not looked into. Timing sign-off,
LVS and a whole sign-off were not run on this layout in this study. The chip grid's own drop to the
feed points is not analysed, and the block has no current limits to judge
(the kit gives none).

The copy of the run 08 layout needed its port delay nets renamed apart from
their buffers, as flow/cts.tcl now does (commit 08d748c), before the power
check could read its netlist.
