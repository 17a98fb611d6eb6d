Run rel12rec: make signoff of release 1.2 from a clean checkout
===============================================================

``make signoff NUM_THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` ran
in a fresh clone of commit 14f2205, under the folder that holds the
locked limits, with an empty build folder. It rebuilt the design from
synthesis to GDS with the spare islands and the metal revision pairs,
release 1.0's routed layout from commit 122f5ac for the frozen check, and
the PHY's views, ran the project's own checks and then the whole
sign-off. The run took 122 minutes: the sign-off part about 100, of which
the timing audits of the functional mode at SS took 96 while other runs
shared the machine (the same audit took 66 minutes in run rel11). The
verdict is SIGNOFF PASS, with the lock compared and every own check
passed::

    PASS reset-check
    PASS corner-runs
    PASS scan-flush
    PASS check-clocks
    PASS placed-check
    PASS metal-bits-final
    PASS handoff
    PASS phy-check
    PASS  lock, rebuilt, placement, size, grid, structure, design, bench,
          macros, coverage, crossings, frozen, parasitics, electrical,
          slack, corners, equiv, lvs, power, routing, gatesim, ir, rtl,
          drc, mutants, exceptions, constrained, clocks, sdc, goals,
          faults
    N/A   antenna      the kit has no antenna rules
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   record       figures written to runs/signoff.csv, not compared
    SIGNOFF PASS boaster_fmc: 31 passed; not applicable: antenna, levels, record

runs/signoff.csv is the record that this run wrote. The final DEF is byte
for byte the one that the main worktree's build made from the same flow
inputs, on which the lane table was regenerated and the metal-only ECO was
rehearsed (Run 33).

Spares and the checks
---------------------

Sign-off needed no entry for the 1,230 spare cells or the open tie cells
of the metal revision. Structure, equiv and rtl sweep cells that drive
nothing before they match, gatesim simulates the netlist with the spares in
it, and power counts their leakage. The own checks held the islands
(``placed-check``: 82 islands of 15, farthest cell 19.2 um from one, limit
20 um) and the metal revision pairs (``metal-bits-final``: four abutting
pairs, one driver a bit, each bit's cone ending at its own ``apb_prdata``
flop).

Figures
-------

.. list-table:: release 1.1 (run full05) and release 1.2 (this run)
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - synthesized cells
     - 49,336
     - 49,403
   * - placed cells, utilization
     - 59,343, 53.9%
     - 60,906 with 1,230 spares, 54.4%
   * - routed cells, area, utilization
     - 63,941, 10,993 um2, 55.6%
     - 65,273, 11,144 um2, 56.1%
   * - hold buffers
     - 3,340
     - 3,492
   * - worst setup (SS)
     - +8.8 ps (``d2d_tx0_data[4]``)
     - +7.8 ps (``d2d_tx1_data[30]``); core paths +80.7 ps
   * - worst hold, functional (FF)
     - +3.7 ps
     - +8.4 ps (``u_near_port.rsp_data[214]``, scan input)
   * - worst hold, shift (FF)
     - +5.7 ps
     - +5.4 ps (``apb_pwdata[2]``)
   * - core tree skew and insertion (SS)
     - 31.4 ps, 309.1 ps
     - 41.3 ps, 330.6 ps (limits 80 and 350)
   * - receive spread, transmit margin (SS)
     - 19.8 ps, 29.7 ps
     - 15.0 ps, 28.8 ps
   * - SLVT share
     - 3.6%
     - 4.2%
   * - power at the workload (TT)
     - 103.8 mW
     - 103.6 mW
   * - IR drop, VDD and VSS (estimates)
     - 1.36%, 0.99%
     - 1.36%, 1.06%
   * - mutants caught, all and control
     - 29 of 30, 19 of 20 (run rel11)
     - 29 of 30, 19 of 20
   * - coverage, lines and branches
     - 100%, 99.3%
     - 100%, 99.3%

Against release 1.0's layout the frozen check counted 4,846 cells added,
3,899 removed, 31,782 resized and 60,369 moved, and 69,562 nets routed
again, with ports, pins, pin order and outline unchanged.

The core tree's insertion delay at SS rose by 21.5 ps to 330.6 ps, 19.4 ps
inside the limit. The cause was not traced; the tree has the same buffers
and the spares hang on no clock net, so the cells placed around the
islands are the likely source. Hold buffers rose by 152.

Not done in this run: the metal-only ECO's own sign-off (Run 33 ran it on
this layout), and the hand-off figures of the integration notes, which
``make handoff-figures`` made from this run's working files afterwards.
