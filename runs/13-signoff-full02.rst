Run full02: whole sign-off on the run 10 layout
===============================================

The second whole sign-off ran on the layout of run 10 (commit 060de57),
with ``-j 6`` on a frozen copy of its netlist, DEF and GDS. It took 2 hours
10 minutes, most of it in the timing audit of the slow corner, which times
every port before and after the exceptions (about 30 ports a minute in
functional mode). It is the first run whose audit finished.

::

    PASS  placement, size, design, grid, lvs, coverage, macros, parasitics,
          electrical, corners, bench, power, routing, gatesim, drc, mutants,
          exceptions, clocks, constrained, sdc, goals
    FAIL  structure, equiv, rtl, slack   (each: nothing fails under its pending row)
    OPEN  crossings   6 of 9 items passed
    OPEN  ir          4.092 % on VDD, 4.088 % on VSS, at u_swap_ram3
    ERROR record      runs/signoff.csv has no row for boaster_fmc

Structure, equivalence, the RTL comparison and slack in both modes passed
their items and failed only because their pending rows were stale, so the
rows were removed. Slack had +7.6 ps of setup at SS (the transmit window)
and +1.2 ps of hold at FF.

Crossings failed on two causes, both mended for run 11 (Run 11):
``core_rst_n`` reached 2,074 core flops through the synthesized reset
bypass, and chain ends in the link domains reached ``scan_out`` with no
entry. Exceptions passed with a note that the transmit multicycle paths
need the project's own proof or assertion, which the bench now has
(``tb_lane_edges``, in the verification document). The record check needs
a first run with ``--record``.

Main figures: 47,941 synthesized cells, die 33,804 um2, core 32,201 um2,
cell area 11,258 um2, 785 mm of signal wire, 104.7 mW at the workload
(an estimate, with the SRAMs' stated powers), 70,857 timed endpoints and 21
exceptions.
