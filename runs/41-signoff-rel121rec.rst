Run rel121rec: make signoff of release 1.2.1 from a clean checkout
==================================================================

``make signoff NUM_THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` ran
in a fresh clone of commit a832b84 with an empty build folder. It rebuilt
release 1.2 from its commit (final DEF sha256 b10c0e7ba29d..., byte for
byte run rel12rec's), built release 1.2.1 on it (final DEF sha256
c2d8c2ad02d2..., as in Run 40), synthesized the release 1.2.1 RTL for the
equivalence check, wrote the PHY's views and ran the sign-off command with
the own checks beside it. Every own check passed and the verdict was
SIGNOFF PASS, with the lock compared. The run took 119 minutes; the
last sign-off checks (exceptions, clocks, constrained, sdc) ended 101
minutes after the command started, long after the rest. ``runs/signoff.csv`` was
rewritten and committed (7e79672). Only two figures moved: the
synthesized netlist of the fixed RTL has 49,598 cells (49,403 for release
1.2's RTL; it serves only the equivalence check) and the wire length rose
by 50 um to 829,592 um.

Sign-off
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  placement    4 of 4 items passed, 122 s
    PASS  size         2 of 2 items passed, 160 s
    PASS  grid         7 of 7 items passed, 169 s
    PASS  structure    7 of 7 items passed, 186 s
    PASS  design       14 of 14 items passed, 261 s
    PASS  crossings    9 of 9 items passed, 592 s
    PASS  macros       11 of 11 items passed, 598 s
    PASS  frozen       7 of 7 items passed, 634 s
    PASS  coverage     3 of 3 items passed, 691 s
    PASS  parasitics   3 of 3 items passed, 723 s
    PASS  electrical   13 of 13 items passed, 724 s
    PASS  slack        39 of 39 items passed, 745 s
    PASS  corners      11 of 11 items passed, 746 s
    PASS  lvs          7 of 7 items passed, 887 s
    PASS  equiv        6 of 6 items passed, 932 s
    PASS  routing      6 of 6 items passed, 1443 s
    PASS  bench        21 of 21 items passed, 1494 s
    PASS  rtl          7 of 7 items passed, 1694 s
    PASS  gatesim      24 of 24 items passed, 1903 s
    PASS  drc          3 of 3 items passed, 2077 s
    PASS  mutants      2 of 2 items passed, 2208 s
    PASS  power        9 of 9 items passed, 2241 s
    PASS  ir           2 of 2 items passed, 2438 s
    PASS  exceptions   3 of 3 items passed, 6089 s
    PASS  clocks       28 of 28 items passed, 6090 s
    PASS  constrained  19 of 19 items passed, 6090 s
    PASS  sdc          26 of 26 items passed, 6095 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       2 of 2 items passed, 463 s
    SIGNOFF PASS boaster_fmc: 31 passed; not applicable: antenna, levels, record

Antenna is not applicable (the kit has no antenna rules), levels has no
hardened block, and record only writes the figures under ``--record``.
The frozen check kept release 1.2's base layers, placement, clock tree,
ports, pins, pin order and outline and counted 1 cell added, 1 removed
(the revision bit's tie cells, Run 40), none resized or moved and 13 nets
rerouted. The equivalence check proved the ECO's netlist equal to the
synthesized release 1.2.1 RTL, and the rtl check the netlist against the
RTL itself. Gate simulation passed all twelve runs, each with
``+metal_revision=1``, on both netlists from three random starts and from
all ones. Coverage was 100% of 1,668 lines and 99.59% of 739 branches,
and the mutants 29 of 30 and 19 of 20 (survivors 1 and 96, as before).

Own checks
----------

::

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

With the work limit of 7, far_hit_bound failed 29, 19 and 25 times at
seeds 1 to 3, as many as the strict count's hits over 7. The scan flush
passed all 16 chains of the ECO's netlist. The clock check measured the
same core tree as release 1.2 (41.3 ps skew and 330.6 ps insertion at
SS) and regenerated the lane timing table with unchanged figures.

Figures
-------

.. list-table:: Sign-off slack of release 1.2.1 (rel121rec), ps
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func, SS
     - +7.8
     - +21.0
   * - func, TT
     - +11.4
     - +14.4
   * - func, FF
     - +12.5
     - +8.4
   * - shift, SS
     - +821.6
     - +23.3
   * - shift, TT
     - +873.8
     - +14.4
   * - shift, FF
     - +903.3
     - +5.4

The worst figures are those of release 1.2 in run rel12rec: +7.8 ps setup
(func, SS), +8.4 ps hold in the functional mode and +5.4 ps in the shift
mode (FF).

Power at the workload was 103.6 mW at TT (estimate, through the SRAMs'
models), the IR drop 1.36% on VDD and 1.06% on VSS (estimates), the
routed cells 65,273 over 11,144 um2 at 56.1% utilization, all as release
1.2.

Mutant draws at seeds 2 and 3
-----------------------------

``signoff run --only mutants --seed 2`` and ``--seed 3``, four jobs each,
on a fresh clone of commit 91cc781, whose RTL, testbench, design
description and configuration are those of a832b84, caught 28 of 30 and
19 of 20 at both seeds. The survivors are those argued before (seed 2:
6, 23, 99; seed 3: 3, 15, 91, Boaster-FMC verification, Other draws).

What was not run
----------------

Sign-off's DRC deck ran its default draw of 74 windows, one of the six
that hold the ECO's changed shapes; the other five were covered in Run
40 by seeds 101 to 103. The hand-off figure scripts (``make
handoff-figures``) were not run for release 1.2.1.
