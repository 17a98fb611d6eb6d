Run full04: make signoff of the closure work from a clean checkout
==================================================================

``make signoff NUM_THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` ran
in a fresh clone of commit abcd620 with an empty build folder. It rebuilt
the design from synthesis to GDS (the layout of Run 22 with its ECO
stage; its DEF was byte for byte the one of the working build), rebuilt
the PHY's views, ran the project's own checks and then the whole
sign-off.

The sign-off part took 100 minutes, an hour of it in the timing audit of
the functional mode at SS. The verdict is SIGNOFF PASS, and every own
check passed::

    PASS reset-check
    PASS scan-flush
    PASS check-clocks
    PASS placed-check
    PASS handoff
    PASS phy-check
    PASS  lock, rebuilt, placement, size, structure, grid, design, macros,
          crossings, coverage, equiv, parasitics, electrical, slack,
          corners, lvs, bench, routing, power, gatesim, rtl, ir, drc,
          mutants, exceptions, clocks, constrained, sdc, goals
    N/A   frozen, antenna, levels, faults
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS boaster_fmc: 29 passed; not applicable: frozen, antenna, levels, faults, record

runs/signoff.csv is the record that this run wrote (``--record``). The
``rebuilt`` check compared the committed PHY views with the ones rebuilt
from this layout, and the ``goals`` check held the die area (33,804 um2)
to the specification's goal of 33,810 um2.

An earlier attempt on commit e3f8760 asked for ``--release`` and
``--record`` together, which sign-off refuses (a release compares its
figures with the record). A ``--record`` run of commit e3f8760 was then
stopped once its DRC had failed on the V0 crossing that the ECO stage now
mends (Run 22), since its figures would not have been those of the layout
to sign off. Every other check that it had finished by then passed.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - full03 (run 14)
     - full04 (run 22)
   * - setup slack, worst of both modes and corners
     - +5.0 ps (``d2d_tx1_data[31]``, transmit window at SS)
     - +8.1 ps (``d2d_tx1_data[31]``, transmit window at SS)
   * - setup slack on core paths at SS
     - +101.7 ps
     - +57.8 ps (``mesh_rsp_ready`` to ``u_mesh_egress.skid_data[114]``)
   * - hold slack, worst of both modes and corners
     - +4.6 ps (``near_rsp_data[87]`` at FF)
     - +7.7 ps (``apb_paddr[5]`` to ``u_apb_regs.request_status``, shift
       mode at FF)
   * - IR drop, VDD and VSS
     - 1.41%, 1.14%
     - 1.36%, 1.12%
   * - synthesized cells
     - 47,271
     - 49,496
   * - power at the workload
     - 104.7 mW
     - 103.5 mW
   * - signal wire
     - 794 mm
     - 836 mm
   * - coverage, lines and branches
     - 99.7%, 99.2%
     - 100%, 99.4%
   * - DRC, sampled windows
     - 74 of 368, pass
     - 74 of 368, pass (no V6.M7.AUX.2 marker, GATE.S.1 of the kit's
       cells as a stock class)
   * - mutants caught, all and control
     - 27 of 30, 17 of 20 (second draw)
     - 29 of 30, 19 of 20 (the two left change nothing at the ports)

Worst paths
-----------

From sign-off's timing reports (``timing/MODE/CORNER/sta.tsv``), the worst
setup and hold path of each mode at SS and FF, slack in ps:

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - slack
     - end point, start point
   * - func, SS, setup
     - +8.1
     - ``d2d_tx1_data[31]`` from ``u_far_port.u_tx_lane1.data_n[31]``
       (transmit window)
   * - func, SS, hold
     - +21.8
     - ``d2d_tx3_data[15]`` from ``u_far_port.u_tx_lane3.data_n[15]``
       (transmit window)
   * - func, FF, setup
     - +12.7
     - ``d2d_tx0_data[13]`` from ``u_far_port.u_tx_lane0.data_n[13]``
   * - func, FF, hold
     - +9.0
     - ``u_far_port.u_tx_fifo.g_entry[7].entry_data[45]`` scan input from
       ``entry_data[54]`` (shift path, seen in functional mode)
   * - shift, SS, setup
     - +800.0
     - ``d2d_tx0_fwd_clk`` from ``d2d_tx_clk``
   * - shift, SS, hold
     - +26.5
     - ``u_far_port.u_rx_lane1.u_fifo.g_entry[4].entry_data[42]`` scan
       input from ``u_far_port.u_rx_lane1.first_data[25]``
   * - shift, FF, setup
     - +896.3
     - ``d2d_tx0_fwd_clk`` from ``d2d_tx_clk``
   * - shift, FF, hold
     - +7.7
     - ``u_apb_regs.request_status`` from ``apb_paddr[5]``

Figures through the SRAMs (their timing and power, and so the IR drop)
rest on the SRAMs' abstract, typical-only models and are estimates. The
DRC deck ran on 74 of the die's 368 windows, as sign-off draws them.
