Run 44: release 1.3's layout
============================

Release 1.3's RTL (Run 43's mends) laid out from synthesis to GDS by the
project's flow on eight threads, in the floorplan and outline of release
1.0. The figures are the flow's own stage reports from the build of run
rel13rec (a clean clone of commit e358fdf, whose RTL and flow are those
of commit b8eb434); the same figures came from the build in the working
tree at b8eb434 before it. Figures through the SRAMs are estimates.

.. list-table:: Stage timing (core_clk, worst slack in ps)
   :header-rows: 1

   * - stage
     - setup at slow
     - hold at fast
   * - global route, before repair
     - +11.6
     - -12.1 (29 endpoints)
   * - global route, after repair
     - +46.9
     - +7.9
   * - detailed route, extracted
     - +75.6
     - +1.7
   * - ECO stage, extracted
     - +75.6
     - +1.7 (slow corner +19.6)

``d2d_tx_clk`` ended at +158.4 ps setup and +8.0 ps hold. Detailed
routing left no DRC marker. The routed layout has 65,564 cells at 56.3%
of the core with taps and SRAMs, 885,275 um of wire on M2 to M7, and
1,144 hold buffers from repair on the global routes beside 402 from the
shift-mode hold stage.

One change to the flow came from this layout: sign-off's electrical
check failed on the first build of the release 1.3 RTL, because
``near_rsp_data[204]`` met logic with no port buffer. A stepped copy of
the placement stage showed the port buffering inserting the buffer and
timing-driven global placement taking it out again. The placement
script now holds the port buffers dont_touch during global placement
only, and on the next build the buffer stayed and the electrical check
passed 13 of 13.

Own checks on this layout (run rel13rec): floorplan and scan targets
pass with 54.2% placed utilization, 3.7% SLVT cells, 81 spare islands
within 19.0 um of every cell and 16 chains of 1,061 and 1,062 flops,
which the scan flush passes; core tree skew 46.2 ps and insertion
331.9 ps at SS.
