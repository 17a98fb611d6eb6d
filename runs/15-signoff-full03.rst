Run full03: make signoff from a clean checkout, SIGNOFF PASS
============================================================

``make signoff NUM_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` ran in
a fresh clone of commit 8aa42c8 with an empty build folder. It rebuilt the
design from synthesis to GDS (the layout of run 14; its DEF was byte for
byte the one of the working build), ran the project's own checks and then
the whole sign-off, which took 68 minutes. The verdict is SIGNOFF PASS, and
every own check passed::

    PASS reset-check
    PASS scan-flush
    PASS check-clocks
    PASS placed-check
    PASS handoff
    PASS  lock, placement, size, structure, grid, design, crossings, equiv,
          lvs, electrical, parasitics, slack, corners, macros, bench,
          coverage, rtl, routing, gatesim, power, ir, drc, mutants, clocks,
          exceptions, constrained, sdc, goals
    N/A   rebuilt, frozen, antenna, levels, faults
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS boaster_fmc: 28 passed

runs/signoff.csv is the record that this run wrote (``--record``); later
runs are held to its figures within 2%.

.. list-table:: Main figures
   :header-rows: 1

   * - figure
     - full02 (run 10)
     - full03 (run 14)
   * - setup slack, worst of both modes and corners
     - +7.6 ps
     - +5.0 ps (``d2d_tx1_data[31]``, transmit window at SS)
   * - setup slack on core paths at SS
     - not read
     - +101.7 ps (``u_tracker.u_fill_slots`` to ``u_tag_pipe.fill_error_q``)
   * - hold slack
     - +1.2 ps
     - +4.6 ps (``near_rsp_data[87]`` at FF)
   * - IR drop, VDD and VSS
     - 4.09%, 4.09% (pin shapes)
     - 1.41%, 1.14% (147 feed points a net)
   * - synthesized cells
     - 47,941
     - 47,271
   * - cell area
     - 11,258 um2
     - 11,272 um2
   * - signal wire
     - 785 mm
     - 794 mm
   * - power at the workload
     - 104.7 mW
     - 104.7 mW
   * - timed endpoints, exceptions
     - 70,857, 21
     - 70,859, 21

Figures through the SRAMs (their timing and power, and so the IR drop)
rest on the SRAMs' abstract, typical-only models and are estimates. The
DRC deck ran on 74 of the die's 368 windows, as sign-off draws them. The
timing audit took most of the run, as in full02.
