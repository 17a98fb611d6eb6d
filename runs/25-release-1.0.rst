Run rel1: release 1.0, make signoff with the release bars
==========================================================

``make signoff NUM_THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--release`` ran
in a fresh clone of commit 122f5ac with an empty build folder. Sign-off's
release bars fail any open item, and the run compares its main figures
with runs/signoff.csv, the record of run full04 on the same layout. The
clone rebuilt the design to GDS, the PHY's views and every own check, and
then ran the whole sign-off.

The verdict is the one below, and every own check passed::

    PASS reset-check
    PASS scan-flush
    PASS check-clocks
    PASS placed-check
    PASS handoff
    PASS phy-check
    PASS  lock, rebuilt, placement, size, structure, grid, design, macros,
          coverage, bench, crossings, equiv, parasitics, electrical, slack,
          corners, lvs, gatesim, routing, rtl, power, drc, mutants, ir,
          exceptions, clocks, constrained, sdc, goals, record
    N/A   frozen, antenna, levels, faults
    SIGNOFF PASS boaster_fmc: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared the run's main figures with those of run
full04 and found them within 2%.

Commits after 122f5ac change documents and run records only (the lane
table's naming of its layout, this record and the README), so the tag
v1.0 stands on the README that reports this run, with the same build
inputs as 122f5ac.
