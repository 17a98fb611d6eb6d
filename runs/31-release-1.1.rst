Run rel11: release 1.1 with the release bars
============================================

``make signoff NUM_THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release`` ran
in a fresh clone of commit 94d204b, which holds the record of run full05,
placed beside the lock so that sign-off compared it. The build folder was
a copy of run full05's, less its sign-off folder: the commits after
81a5c35 change the bench, documents, records and the tools' README, none
of them an input of the flow, so every layout stage found its inputs'
hashes unchanged and was not run again (only the table of the cells' V0
cuts was rewritten, with the same content). The own checks and the whole
sign-off then ran on that layout. The verdict is SIGNOFF PASS, with the
lock and the record compared::

    PASS reset-check
    PASS corner-runs
    PASS scan-flush
    PASS check-clocks
    PASS placed-check
    PASS handoff
    PASS phy-check
    PASS  lock, rebuilt, placement, size, grid, design, structure, bench,
          macros, coverage, crossings, parasitics, electrical, frozen,
          slack, corners, equiv, lvs, gatesim, routing, power, drc,
          mutants, rtl, ir, exceptions, clocks, constrained, sdc, goals,
          faults
    PASS  record       24 of 24 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    N/A   levels       no macro is a hardened block with a gds and no netlist
    SIGNOFF PASS boaster_fmc: 32 passed; not applicable: antenna, levels

The sign-off part took about 82 minutes. Its figures equal those of run full05
(setup +8.8 ps, hold +3.7 ps, 49,336 synthesized cells, 10,993 um2,
103.8 mW). The bench of this commit has the phase of lone far hits beside
a swap, so the draw caught 29 of 30 mutants and 19 of 20 in control
logic; the two left are the clock gate's test enable and the buffer
channel's direct issue, as in release 1.0.

Not done: the layout was not rebuilt from this clone's own files; run
full05 rebuilt it from commit 81a5c35, whose flow inputs this commit
shares.
