Run rel121: release bars of release 1.2.1 from a clean checkout
==============================================================

``make signoff NUM_THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release`` ran
in a fresh clone of commit f80f007, which holds run rel121rec's record
(runs/signoff.csv), with an empty build folder. It rebuilt release 1.2
from its commit (final DEF sha256 b10c0e7ba29d..., as in rel12rec and
rel121rec) and release 1.2.1 on it. The final DEF of release 1.2.1 is
byte for byte run rel121rec's (sha256 c2d8c2ad02d2...). The two GDS files
differ only in the date stamps of their library and cell records: the
layer comparison of flow/mask_diff.py found 0 of 39 layers different.
Every own check passed::

    PASS reset-check
    PASS corner-runs
    PASS strict-count
    PASS far-room-fault
    PASS table-write-resend
    PASS scan-flush
    PASS check-clocks
    PASS placed-check-final
    PASS metal-bits-final
    PASS handoff
    PASS phy-check

The sign-off command ran with the release bars and gave SIGNOFF PASS,
with the lock and the record compared (every figure within 2% of
rel121rec's) and nothing open. The run took 114 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  placement    4 of 4 items passed, 86 s
    PASS  size         2 of 2 items passed, 99 s
    PASS  grid         7 of 7 items passed, 108 s
    PASS  structure    7 of 7 items passed, 119 s
    PASS  design       14 of 14 items passed, 164 s
    PASS  bench        21 of 21 items passed, 344 s
    PASS  crossings    9 of 9 items passed, 384 s
    PASS  macros       11 of 11 items passed, 440 s
    PASS  parasitics   3 of 3 items passed, 496 s
    PASS  electrical   13 of 13 items passed, 500 s
    PASS  slack        39 of 39 items passed, 515 s
    PASS  frozen       7 of 7 items passed, 518 s
    PASS  coverage     3 of 3 items passed, 521 s
    PASS  corners      11 of 11 items passed, 521 s
    PASS  equiv        6 of 6 items passed, 598 s
    PASS  lvs          7 of 7 items passed, 688 s
    PASS  routing      6 of 6 items passed, 1214 s
    PASS  rtl          7 of 7 items passed, 1424 s
    PASS  power        9 of 9 items passed, 1472 s
    PASS  ir           2 of 2 items passed, 1681 s
    PASS  gatesim      24 of 24 items passed, 1704 s
    PASS  drc          3 of 3 items passed, 1811 s
    PASS  mutants      2 of 2 items passed, 1890 s
    PASS  exceptions   3 of 3 items passed, 6024 s
    PASS  clocks       28 of 28 items passed, 6026 s
    PASS  constrained  19 of 19 items passed, 6026 s
    PASS  sdc          26 of 26 items passed, 6031 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       2 of 2 items passed, 528 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS boaster_fmc: 32 passed; not applicable: antenna, levels

The clock check rewrote the lane timing table's header with this run's
commit and database; its figures are unchanged, and the committed table
keeps rel121rec's header. Not run: DRC windows beyond the default draw
(seeds 101 to 103 cover the ECO's other changed windows in Run 40) and
``make handoff-figures``.

