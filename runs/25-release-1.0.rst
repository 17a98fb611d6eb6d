Run rel1: release 1.0, make signoff with the release bars
==========================================================

``make signoff NUM_THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--release`` ran
in a fresh clone of commit 122f5ac with an empty build folder. Sign-off's
release bars fail any open item, and the run compares its main figures
with runs/signoff.csv, the record of run full04 on the same layout. The
clone rebuilt the design to GDS, the PHY's views and every own check, and
then ran the whole sign-off.

The run was started at 21:19 UTC. At 21:57 the own checks (four-state
reset, scan flush, clock checks, placed targets, hand-off, PHY timing) had
passed, and so had lock, rebuilt, placement, size, structure, grid, design,
macros, coverage, bench, crossings, equiv, parasitics, electrical, slack,
corners, lvs, gatesim, routing, rtl, power, drc, mutants and ir. The timing
audit (clocks, sdc, constrained, exceptions), goals and record had not
finished, so release 1.0 is not yet signed off by this run.

Commits after 122f5ac change documents and run records only (the lane
table's naming of its layout, this record and the README), so the tag
v1.0 stands on the README that reports this run, with the same build
inputs as 122f5ac.
