Run 32: spare islands
=====================

Run 32 took the RTL of release 1.1 from synthesis to GDS (``make final``,
8 threads) with the spare islands that the floorplan document describes,
and ran sign-off's placement, structure, crossings, equiv, rtl, slack and
electrical checks on the result (``signoff run --only``, 4 jobs). The
outline is release 1.0's.

Islands
-------

The place stage created 82 islands and every later stage found them
whole::

    spares: grid rows 18.23 um apart, points 36.81 um apart along a row
    spares: 82 anchors, farthest cell 19.3 um from one after global placement
    spares: 82 islands, 1230 cells, 161.4 um2
    place: farthest cell from a spare island 18.8 um (_069474_), limit 20.0
    eco: 82 spare islands of 15 cells, all tied and open

``make placed-check`` passed, with these lines for the spares::

    PASS utilization: 54.4% against 53% +- 2
    PASS spare mix: 82 islands of 15 cells, 1230 cells (2.0% of 60573), 161.4 um2
    PASS spare inputs: every gate input on its island's tie cell
    PASS spare outputs: every gate output open
    PASS spare flops: 164 flops with clock, data, scan input and enable tied and QN open
    PASS spare reach: farthest cell 18.8 um from an island (_069474_), limit 20.0 um

Run by hand on the final DEF, the same check found the islands unchanged
and the farthest cell, fill included, 19.1 um from an island (``input52``).
``make check-fault`` refused both spare cases (``spare mix`` and ``spare
flops``).

Faults on the way
-----------------

The first islands for the receive lanes stood in the middle of each lane's
region without being members of it. Legalization keeps other cells out of
a region, so it moved them to the region's top edge, and the farthest cell
was 22.8 um from an island (``u_far_port.u_rx_lane1.capture_data[11]``).
Each of those islands now joins its lane's region, and the feed-through
columns' islands join theirs.

``make place-stage-check`` then failed on the supplies::

    FAIL supply pins: 2460 of 132606 off their supply net: spare_0_inv_x1/VDD, spare_0_inv_x1/VSS, spare_0_inv_x3/VDD and 2457 more

Cells created in the database join no supply until global_connect runs,
which the flow did only after fill. The place stage now connects the
spares when it creates them.

Sign-off's netlist reader stopped on the first layout that reached GDS::

    error run: yosys exited with 1: .../layout/final.v:246312: ERROR: Cannot add cell `\spare_0_tie_high' because a signal with the same name was already created

Each tie net had the name of its tie cell. The nets are now named
``spare_<island>_tie_high_net`` and ``spare_<island>_tie_low_net``.

Sign-off
--------

::

    PASS  placement    4 of 4 items passed, 54 s
    PASS  structure    7 of 7 items passed, 61 s
    PASS  crossings    9 of 9 items passed, 179 s
    PASS  equiv        6 of 6 items passed, 426 s
    PASS  electrical   13 of 13 items passed, 725 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        39 of 39 items passed, 729 s
    PASS  rtl          7 of 7 items passed, 1086 s
    SIGNOFF PARTIAL boaster_fmc (not signed off): 7 passed

No check needed an entry for the spares. ``equiv`` lists six cells that
only the final netlist holds, the lockup latches, and no spare. The worst
slack was +7.4 ps of setup on ``d2d_tx0_data[22]`` (transmit window at SS)
and +7.1 ps of hold at FF (``u_far_port.u_tx_lane0.data_n[22]`` into a
scan input).

.. list-table:: Release 1.1 (full05) against run 32
   :header-rows: 1

   * - figure
     - full05
     - run 32
   * - placed cells
     - 59,343
     - 60,573 (1,230 spares)
   * - placement utilization
     - 53.9%
     - 54.4%
   * - routed cells, utilization
     - 63,941, 55.6%
     - 65,483, 56.2%
   * - hold buffers
     - 3,340
     - 3,752
   * - setup and hold after routing (flow, extracted)
     - +52.2 ps, +7.2 ps
     - +54.6 ps, +7.4 ps
   * - sign-off setup, transmit window at SS
     - +8.8 ps
     - +7.4 ps
   * - sign-off hold at FF
     - +3.7 ps
     - +7.1 ps

The spares add no timing end, so the 412 more hold buffers are taken to
come from the placement around the islands. That was not traced.

A second run, ``signoff run --only gatesim``, passed on the same layout::

    PASS  gatesim      24 of 24 items passed, 742 s

The early sign-off on the placed DEF (``--early``, 4 jobs) passed
placement, constrained, exceptions and sdc, with lock N/A in the worktree.
The spares add no unconstrained endpoint, and every cell lies on a row
(``60573 of 60573 cells that lie on one``). The equivalence
in CI (``make equiv``), ``make place-stage-check``, ``make check-fault``
and the scan flush passed (layout flow document, section Spare cells).

Not run
-------

Sign-off's other checks, among them routing, antenna, drc, lvs, power,
ir, clocks and frozen, did not run on this layout, nor did the clock
checks, the lane table, the hand-off or the corner runs.
