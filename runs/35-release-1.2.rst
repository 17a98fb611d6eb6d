Run rel12: release 1.2 with the release bars
============================================

``make signoff NUM_THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release`` ran
in a fresh clone of commit bd592b8, the release commit, which holds the
record of run rel12rec, under the folder that holds the locked limits, and
with an empty build folder, so that the run built its own layout: the
design from synthesis to GDS, release 1.0's routed layout from commit
122f5ac for the frozen check, and the PHY's views. The run took 111
minutes. The verdict is SIGNOFF PASS, with the lock and the record compared and every own check passed::

    PASS reset-check
    PASS corner-runs
    PASS scan-flush
    PASS check-clocks
    PASS placed-check
    PASS metal-bits-final
    PASS handoff
    PASS phy-check
    PASS  lock, rebuilt, placement, grid, size, structure, design, bench,
          macros, coverage, crossings, frozen, parasitics, electrical,
          slack, corners, equiv, lvs, routing, rtl, power, gatesim, drc,
          ir, mutants, exceptions, clocks, constrained, sdc, goals, faults
    PASS  record       24 of 24 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    N/A   levels       no macro is a hardened block with a gds and no netlist
    SIGNOFF PASS boaster_fmc: 32 passed; not applicable: antenna, levels

The final DEF is byte for byte that of run rel12rec (sha256
b10c0e7ba29d), so the figures are those of run rel12rec
(runs/34-signoff-rel12rec.rst), which the record check compared within
its 2% bars.
The timing audits of the functional mode at SS took 88 minutes of the
run. The mutant draw caught 29 of 30 mutants and 19 of 20 in control
logic, the same two survivors as before. Nothing was left out of this run.
