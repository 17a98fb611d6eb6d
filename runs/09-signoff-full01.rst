Run full01: first whole sign-off run
====================================

``signoff run signoff/boaster_fmc.toml -D build=build/frozen01 -j 6`` was
started on copies of the run 05e layout (DEF and GDS) and of the synthesized
netlist, taken at 09:18. Synthesis had by then been rerun with the swap
engine's read data and mask fix (commit c61ffa4), while the routed layout
had not, so the netlist and the layout differ in those registers. The run
was stopped after 85 minutes, with the timing audit of ``sdc``,
``constrained`` and ``exceptions`` still running, so those checks and
``clocks``, ``goals`` and ``record`` have no result.

::

    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed (47019 of the 100000 cells planned)
    FAIL  structure    4 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    FAIL  crossings    1 of 2 items passed (17700 crossings with no [[crossing]] entry)
    PASS  lvs          7 of 7 items passed
    FAIL  rtl          5 of 6 items passed (288 of 16627 registers differ)
    PASS  macros       11 of 11 items passed
    FAIL  equiv        5 of 6 items passed (288 of 16627 registers differ)
    PASS  coverage     3 of 3 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    FAIL  slack        37 of 45 items passed (shift mode only)
    PASS  corners      11 of 11 items passed
    PASS  routing      6 of 6 items passed
    PASS  bench        21 of 21 items passed
    PASS  power        9 of 9 items passed
    FAIL  ir           0 of 2 items passed (4.09% on VDD and VSS, limit 3%)
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed

Functional timing passed at SS, TT and FF. Every slack miss is in shift
mode, where one test clock drives every tree: functional ``D`` pins between
domains missed hold by up to 159 ps at SS (266 of 34,130 ends), and
``scan_out`` by 74 ps. Run 06 then balanced the trees for shift mode
(runs/06-shift-balance.rst), which left 132 receive inputs missing hold by
33 ps and two flops missing removal from ``apb_presetn`` by 32 ps at SS in
``--only slack`` on run 08.

The structure and crossings failures are configuration: the scan lockup
latches and the unread inputs had no ``[[allow]]`` entries, and no
``[[crossing]]`` entry was written yet. Both are written now from the
run's drafts, and have not been run again. The IR drop is the first figure
of a grid whose feed points are not designed: the grid is fed over its
eleven M7 pin shapes a net, and the worst point is at the south-east
register file ``u_swap_ram3``.
