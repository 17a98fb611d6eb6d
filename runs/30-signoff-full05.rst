Run full05: make signoff of release 1.1 from a clean checkout
==============================================================

``make signoff NUM_THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` ran
in a fresh clone of commit 81a5c35 with an empty build folder. It rebuilt
the design from synthesis to GDS, release 1.0's routed layout from commit
122f5ac for the frozen check (``make release-1.0``), and the PHY's views,
ran the project's own checks and then the whole sign-off. The flow and
own checks took about 20 minutes and the sign-off about 76 minutes, most of it
in the timing audits of both modes at SS. The verdict is SIGNOFF PASS and
every own check passed::

    PASS reset-check
    PASS corner-runs
    PASS scan-flush
    PASS check-clocks
    PASS placed-check
    PASS handoff
    PASS phy-check
    PASS  grid, design, bench, macros, crossings, coverage, frozen,
          parasitics, electrical, slack, corners, equiv, lvs, gatesim,
          mutants, ir, rtl, placement, size, structure, routing, power,
          drc, rebuilt, exceptions, constrained, clocks, sdc, goals, faults
    N/A   antenna      the kit has no antenna rules
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS boaster_fmc: 30 passed; not applicable: lock, antenna, levels, record

The lock check's line is left out of the excerpt above. It was N/A,
because the clean clone lay outside the folder that holds the locked
limits, so nothing was compared in this run; the release run compares
it. runs/signoff.csv is the record that this run wrote. The frozen check held the layout to
release 1.0's ports, pins, pin order and outline (0 changes each), and
the fault ``frozen_pin_moved`` was caught by it.

The sign-off bench of commit 81a5c35 lacks the phase of lone far hits
beside a swap that catches draw 110 (``swap_free`` stuck at 1), so this
run's draw caught 18 of 20 control mutants. The phase came after the
run and is in the release run.

Against release 1.0
-------------------

From ``make compare-release`` on this run's report and that of run rel1.
The cell changes are counted by sign-off's frozen check between release
1.0's routed DEF and this one; the RTL changed, so nearly every cell was
placed again.

.. list-table:: release 1.1 against release 1.0's layout
   :header-rows: 1

   * - figure
     - value
   * - cells added
     - 4,112
   * - cells removed
     - 4,493
   * - cells resized
     - 33,264
   * - cells moved
     - 59,768
   * - nets rerouted
     - 69,801
   * - frozen check
     - pass (ports pass, pins pass, pin_order pass, outline pass)

.. list-table:: release 1.0 and release 1.1
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - change
   * - synthesized cells
     - 49,496
     - 49,336
     - -160
   * - placed and routed cells
     - 64,322
     - 63,941
     - -381
   * - hold buffers
     - 3,924
     - 3,340
     - -584
   * - standard cell area (um2)
     - 11,035
     - 10,993
     - -42
   * - utilization, routed (%)
     - 55.7
     - 55.6
     - -0.1
   * - die area (um2)
     - 33,804
     - 33,804
     - +0
   * - worst setup slack, func at SS (ps)
     - 8.1
     - 8.8
     - +0.7
   * - worst setup slack, func at TT (ps)
     - 11.6
     - 11.8
     - +0.2
   * - worst setup slack, func at FF (ps)
     - 12.7
     - 12.6
     - -0.1
   * - worst hold slack, func at SS (ps)
     - 21.8
     - 18.9
     - -2.9
   * - worst hold slack, func at TT (ps)
     - 17.2
     - 12.3
     - -4.9
   * - worst hold slack, func at FF (ps)
     - 9.0
     - 3.7
     - -5.3
   * - worst setup slack, shift at SS (ps)
     - 800.0
     - 812.4
     - +12.5
   * - worst setup slack, shift at TT (ps)
     - 864.2
     - 868.5
     - +4.3
   * - worst setup slack, shift at FF (ps)
     - 896.3
     - 898.3
     - +2.0
   * - worst hold slack, shift at SS (ps)
     - 26.5
     - 22.2
     - -4.3
   * - worst hold slack, shift at TT (ps)
     - 17.2
     - 12.3
     - -4.9
   * - worst hold slack, shift at FF (ps)
     - 7.7
     - 5.7
     - -1.9
   * - power at the workload (mW)
     - 103.5
     - 103.8
     - +0.3
   * - IR drop, VDD (%)
     - 1.36
     - 1.36
     - +0.00
   * - IR drop, VSS (%)
     - 1.12
     - 0.99
     - -0.13

Placed cells before the trees and repair: 59,343 against 59,101, at 53.9%
against 53.8% of the same outline (``make placed-check``), inside the
specification's 53% +- 2 and the die-area goal of 33,810 um2.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - slack
     - end point, start point
   * - func, SS, setup
     - +8.8
     - ``d2d_tx0_data[4]`` from ``u_far_port.u_tx_lane0.data_n[4]``
       (transmit window)
   * - func, SS, setup on core paths
     - +62.0
     - ``u_mesh_egress.mesh_rsp_data[188]`` from ``mesh_rsp_ready``
   * - func, SS, hold
     - +18.9
     - ``u_mesh_ingress.request_data[151]`` scan input from ``scan_in[12]``
   * - func, FF, setup
     - +12.6
     - ``d2d_tx1_data[7]`` from ``u_far_port.u_tx_lane1.data_n[7]``
   * - func, FF, hold
     - +3.7
     - ``u_mesh_ingress.request_data[68]`` from ``mesh_req_data[68]``
   * - shift, SS, setup
     - +812.4
     - ``d2d_tx3_fwd_clk`` from ``d2d_tx_clk``
   * - shift, SS, hold
     - +22.2
     - ``u_mesh_ingress.request_data[151]`` scan input from ``scan_in[12]``
   * - shift, FF, hold
     - +5.7
     - ``u_mesh_ingress.request_data[68]`` from ``mesh_req_data[68]``

The worst hold path moved from the transmit FIFO's scan path to a mesh
input, whose budget of 600 ps the hold repair meets with 3.7 ps left at FF.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - full04 (release 1.0)
     - full05 (release 1.1)
   * - core tree skew and insertion at SS
     - 42.4 ps, 326.7 ps
     - 31.4 ps, 309.1 ps
   * - receive capture spread, worst at SS
     - 14.7 ps
     - 19.8 ps (lane 3)
   * - transmit bit-to-clock margin, worst at SS
     - 30.3 ps
     - 29.7 ps
   * - SLVT share, placed
     - 4.8%
     - 3.6%
   * - signal wire, vias
     - 836 mm
     - 854 mm, 790,712 vias
   * - coverage, lines and branches
     - 100%, 99.4%
     - 100%, 99.3%
   * - DRC, sampled windows
     - 74 of 368, pass
     - 74 of 368, pass; 37,060 markers in 14 stock classes
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 18 of 20 (see above)

Figures through the SRAMs (their timing and power, and so the IR drop)
rest on the SRAMs' abstract, typical-only models and are estimates. The
DRC deck ran on 74 of the die's 368 windows, as sign-off draws them.
