Run 21: lane margins at three corners and the hand-off views
============================================================

The specification asks for one table for each lane and corner with the
worst margin against the lane windows, and for the routed database,
constraints, PHY view and that table to be handed over. The lane table of
run 14 gave only receive capture spread and transmit bit-to-clock skew, at
the slow and fast corners, while sign-off times SS, TT and FF (full03). The
hand-off had no routed database, no typical views, no PHY views and no lane
table. This run adds them and reads them back, on the run 14 layout
(unchanged, its DEF byte for byte the one that full03 signed off).

Change
------

The clock check now also reads, for every data and valid pin of each
receive lane, the timer's worst setup and hold slack with the functional
constraints. Those constraints place the data-valid window (450 ps before
to 400 ps after the lane clock edge) at the pins as input delays, so the
slack is the margin against the window. It is read before the check turns
the derates off for the tree figures, as sign-off reads it. A pin without a
timed path, or one captured by another clock, stops the check. The check
runs at the typical corner as well (``check-clocks-typical``, a
prerequisite of ``check-clocks``), one corner a session as before.

The lane table gives five rows for each lane and corner (receive setup and
hold, capture spread, earliest and latest transmit bit), names the worst
margin in each table's title, adds a table of the smallest margins of each
kind, and names the SHA-256 of the routed database that it measured.

``make handoff`` writes the timing models and parasitics at the three
corners and copies the routed database, the final DEF, the lane table and
the PHY's five views. Two new parts of the read-back open the database
against the DEF and the lane table, and read the PHY's abstract against its
three models.

Results
-------

``make check-clocks`` passed with 66 PASS lines and no FAIL, 22 at each
corner::

    PASS d2d_rx2 window setup at slow: margin 442.9 ps at d2d_rx2_data[10]
    PASS d2d_rx0 window hold at slow: margin 211.6 ps at d2d_rx0_data[10]
    PASS d2d_rx3_clk spread at slow: 14.2 ps, limit 25
    PASS d2d_tx3 bit-to-clock skew at slow: worst margin 31.0 ps at d2d_tx3_data[15]

.. list-table:: Smallest margins over the four lanes, ps (lane)
   :header-rows: 1

   * - corner
     - receive setup
     - receive hold
     - capture spread
     - transmit earliest
     - transmit latest
   * - slow
     - 442.9 (2)
     - 211.6 (0)
     - 10.8 (3)
     - 31.0 (3)
     - 34.0 (1)
   * - typical
     - 461.3 (2)
     - 250.7 (0)
     - 14.8 (3)
     - 37.3 (3)
     - 39.4 (1)
   * - fast
     - 468.4 (2)
     - 269.9 (0)
     - 17.0 (3)
     - 40.5 (3)
     - 41.8 (1)

The worst margin of every one of the twelve tables is the capture spread,
10.8 ps (lane 3 at slow) to 19.4 ps (lane 1 at fast). The receive window
is wide against the lanes, because each lane clock reaches its capture
flops about 300 ps after its pin. At SS the capture registers need the data
at the pins from at most 7 ps before the edge (lane 2) to 188 ps after it
(lane 0).

``signoff run --only corners,parasitics`` on the same layout passed and
timed both modes at SS, TT and FF, the corners of the table::

    PASS  parasitics   3 of 3 items passed, 750 s
    PASS  corners      11 of 11 items passed, 750 s
            note: one set of RC rules serves the slow and the fast corner

The receive margins were compared with the setup and hold slack of the same
pins in full03's timing reports (``timing/func/SS``, ``TT`` and ``FF``),
which time the same layout with sign-off's own extraction. The run above
gave the same worst slacks.

.. list-table:: Worst receive margin against sign-off slack, ps
   :header-rows: 1

   * - corner
     - setup, check
     - setup, sign-off
     - hold, check
     - hold, sign-off
   * - slow
     - 442.9
     - 441.3
     - 211.6
     - 210.1
   * - typical
     - 461.3
     - 460.2
     - 250.7
     - 249.8
   * - fast
     - 468.4
     - 467.7
     - 269.9
     - 268.1

Lane by lane the two differ by -3.7 to +1.6 ps in setup and by +0.8 to
+3.1 ps in hold, with the same worst pin in most lanes. The check's hold
margins are thus up to 3.1 ps above sign-off's.

``make handoff`` passed with 43 PASS lines and no FAIL (24 in full03),
among them::

    PASS typical model pins: 2578 pins, one for each port of the netlist
    PASS database instances: 166512 in the database, 166512 in build/boaster_fmc/handoff/boaster_fmc.def
    PASS lane table layout: the table names bfa14b914187, the database handed over is bfa14b914187
    PASS PHY slow model pins: 273 pins, those of the abstract

The netlist with its parasitics read setup WNS +3.2 ps at slow and +8.4 ps
at typical, and hold WNS +3.4 ps at fast, against full03's +5.0, +9.6 and
+4.6 ps.

.. list-table:: Checks before and after
   :header-rows: 1

   * - target
     - run 14
     - run 21
   * - ``make check-clocks``
     - pass, slow and fast
     - pass, slow, typical and fast, with receive setup and hold
   * - ``make check-fault-clocks``
     - fails: ``clock_tx_late_bit`` refused for another reason
     - pass, 6 cases refused
   * - ``make handoff``
     - pass, 24 verdicts, 10 files
     - pass, 43 verdicts, 20 files
   * - ``make handoff-fault``
     - pass, 2 cases refused
     - pass, 4 cases refused

On the run 14 layout the transmit fault case was refused for another
reason, with the check of run 14 too. The shift hold stage has closed the
transmit lane nets to repair since run 12, and the case could not open the
net that it delays (``ODB-0372``). The case now clears that mark first, and
fails on its skew again. The three new clock fault cases fail on
receive setup, on receive hold and on a receive pin without a load, whose
margin the check cannot read.

Not checked
-----------

The PHY's views are not yet in ``views/``. The hand-off above ran with
placeholder views in the build folder (``PHY_VIEWS_DIR``), and without
them ``make handoff`` fails as it should (``the PHY view
views/d2d_phy_stub.v is missing``). The real views are still to be read
back. ``make signoff`` was not run.

The check takes the window's sides (450 and 400 ps) as its own constants
to turn the margins into setup and hold times at the pins. It does not read
them from the constraints' input delays, which sign-off's port budget check
holds to the specification. Its hold margins read up to 3.1 ps above
sign-off's, as shown above. The PHY read-back fails on any warning while a
PHY model is read, such as a pin without a timing group or one library name
shared by two corners. ``make check-clocks`` rewrites the lane rows, so a
later ``make handoff`` or ``make lane-table`` regenerates the lane table
even where only the commit named in it changes.
