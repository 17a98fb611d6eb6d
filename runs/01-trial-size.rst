Run 01: trial synthesis and placement, tracker size
===================================================

The whole RTL was synthesized at the slow corner for 1176 ps and placed
with scan flops, clock gates, 5% derates and the locked uncertainties, once
for each tracker size. The first synthesis at 16 entries gave 62,098 cells,
21,529 of them registers. Each entry costs about 2,100 placed cells, nearly
all of it the 512-bit line buffer with its write mux and the read muxes.

.. list-table:: Size and placed timing against tracker entries
   :header-rows: 1

   * - entries
     - synthesized cells
     - placed cells
     - die (um)
     - utilization
     - core_clk setup slack
   * - 8
     - 47,122
     - 57,077
     - 225.18 x 150.12
     - 52.8%
     - +121.1 ps
   * - 12
     - 54,470
     - 65,176
     - 234.90 x 156.60
     - 52.8%
     - +71.0 ps
   * - 16
     - 61,889
     - 74,348
     - 244.62 x 163.08
     - 53.0%
     - +105.9 ps
   * - 24
     - 77,248
     - 91,293
     - 263.25 x 175.50
     - 52.7%
     - +58.3 ps

Eight entries come nearest the planned 50,000 placed cells and were chosen
(commit 4d6892b). The full rate then holds up to a 4-cycle near round
trip, against 20 cycles with 16 entries, and the specification and the
integration notes say so. About 2,500 of the placed cells are port buffers.

Placed timing at 8 entries, ideal clocks but for a trial tree on the
transmit clock:

::

  clock              setup WNS ps  failing  note
  core_clk                  121.1        0
  d2d_tx_clk                163.2        0
  d2d_tx0_fwd_clk           -12.5       33  trial tree, hold 34.3
  d2d_tx1_fwd_clk           -20.1       33  trial tree, hold 34.4
  d2d_rx0_clk               338.1        0
  apb_pclk                 4886.8        0

The worst core path runs from a tag SRAM's read data through the check
byte decode to ``ecc_uncorrectable`` (read 240 ps, arrival 993.5 ps against
1114.6 ps required). Without ``repair_timing`` after ``repair_design``, the
path from ``mesh_rsp_ready`` to the egress registers missed by 49 ps,
because the ready pin fans out to about 530 enables. The transmit lanes
miss their window by up to 20 ps against a tree that is not the final one,
which the clock tree stage must settle. Nothing was routed in this run.
