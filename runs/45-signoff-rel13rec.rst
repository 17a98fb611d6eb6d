Run rel13rec: make signoff of release 1.3 from a clean checkout
===============================================================

In a fresh clone of commit e358fdf (the RTL and flow of b8eb434) with an
empty build folder, ``make release-1.2`` and ``make final
NUM_THREADS=8`` built release 1.2's layout from its commit and release
1.3's layout (Run 44), and then ``make signoff NUM_THREADS=8
SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` synthesized the RTL for the
equivalence check, wrote the PHY's views and ran the sign-off command
with the own checks beside it. Every own check passed and the verdict was
SIGNOFF PASS with the lock compared. The sign-off command took 57 minutes
to its last check. ``runs/signoff.csv`` and the lane timing table were
rewritten by the run and committed with this record. Figures through the
SRAMs are estimates.

Sign-off
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  placement    4 of 4 items passed, 66 s
    PASS  size         2 of 2 items passed, 77 s
    PASS  grid         7 of 7 items passed, 89 s
    PASS  structure    7 of 7 items passed, 90 s
    PASS  design       14 of 14 items passed, 161 s
    PASS  crossings    9 of 9 items passed, 369 s
    PASS  frozen       4 of 4 items passed, 388 s
    PASS  macros       11 of 11 items passed, 400 s
    PASS  parasitics   3 of 3 items passed, 414 s
    PASS  electrical   13 of 13 items passed, 415 s
    PASS  slack        39 of 39 items passed, 429 s
    PASS  corners      11 of 11 items passed, 441 s
    PASS  bench        21 of 21 items passed, 456 s
    PASS  coverage     3 of 3 items passed, 525 s
    PASS  equiv        6 of 6 items passed, 574 s
    PASS  lvs          7 of 7 items passed, 655 s
    PASS  rtl          7 of 7 items passed, 1433 s
    PASS  power        9 of 9 items passed, 1469 s
    PASS  routing      6 of 6 items passed, 1571 s
    PASS  drc          3 of 3 items passed, 1977 s
    PASS  gatesim      24 of 24 items passed, 2007 s
    PASS  ir           2 of 2 items passed, 2027 s
    PASS  mutants      2 of 2 items passed, 2080 s
    PASS  exceptions   3 of 3 items passed, 3401 s
    PASS  clocks       28 of 28 items passed, 3402 s
    PASS  constrained  19 of 19 items passed, 3402 s
    PASS  sdc          26 of 26 items passed, 3405 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       2 of 2 items passed, 358 s
    SIGNOFF PASS boaster_fmc: 31 passed; not applicable: antenna, levels, record

Antenna is not applicable (the kit has no antenna rules), levels has no
hardened block, and record only writes the figures under ``--record``.
The frozen check, started from release 1.2's routed layout and holding
ports, pins, pin order and outline, found 0 changes of each; it counted
5,075 cells added, 4,784 removed, 30,936 resized, 60,437 moved and
70,439 nets rerouted, as a new layout does. The equivalence check
compared only with scan_en and test_mode low, and 188 of 53,472 compare
points rest on 20,000 random cycles rather than a proof (sign-off's own
note). Coverage was 99.71% of lines and 99.08% of branches. The mutants
caught 29 of 30 and 19 of 20; the survivors are the same two mutations as
on release 1.2.1 (draw 1, a clock gate's test enable, and draw 97, the
tracker's ``issue_buffer == '0`` term, drawn as 96 there). Sign-off's DRC
deck ran its default draw of 74 of the die's 368 windows.

Own checks
----------

::

    PASS reset-check
    PASS corner-runs
    PASS strict-count
    PASS far-room-fault
    PASS table-write-resend
    PASS link-reset-skew
    PASS scan-flush
    PASS check-clocks
    PASS placed-check-final
    PASS metal-bits-final
    PASS handoff
    PASS phy-check

Figures
-------

.. list-table:: Sign-off slack of release 1.3 (rel13rec), ps
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func, SS
     - +7.6
     - +20.8
   * - func, TT
     - +10.5
     - +13.2
   * - func, FF
     - +11.4
     - +7.1
   * - shift, SS
     - +819.2
     - +26.7
   * - shift, TT
     - +872.8
     - +13.2
   * - shift, FF
     - +902.8
     - +7.0

The worst setup is at the transmit lane output ``d2d_tx2_data[29]``
(func, SS); the worst core path, ``mesh_rsp_ready`` into the egress data
register, has +89.3 ps. The worst hold is ``apb_paddr[2]`` into
``u_apb_regs.request_counter[0]`` in the functional mode and
``u_far_port.u_tx_framer.flit[56]`` in the shift mode (FF).

.. list-table:: Other figures
   :header-rows: 1

   * - figure
     - release 1.2.1 (rel121rec)
     - release 1.3 (rel13rec)
   * - routed cells, utilization
     - 65,273, 56.1%
     - 65,564, 56.3%
   * - synthesized cells
     - 49,598
     - 49,298
   * - wire length
     - 829,592 um
     - 885,276 um
   * - power at the workload (TT, estimate)
     - 103.6 mW
     - 104.3 mW (82.2 mW in the SRAMs)
   * - IR drop, VDD and VSS (estimates)
     - 1.36%, 1.06%
     - 1.36%, 1.20%
   * - core tree skew and insertion (SS)
     - 41.3 ps, 330.6 ps
     - 46.2 ps, 331.9 ps
   * - bench far hit latency
     - 14.160 ns
     - 14.104 ns

What was not run
----------------

The release bars (``make signoff SIGNOFF_FLAGS=--release``) were not run
for release 1.3, nor mutant draws at other seeds, DRC draws beyond the
default, or ``make handoff-figures``.
