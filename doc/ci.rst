Continuous integration
======================

CI runs on every landing. ``.ci/run`` installs make, rsync and python3
from Debian and calls ``make ci NUM_THREADS=8``, which runs the steps below
in order and stops at the first that fails. The sign-off command checks the
lock, design.json, every run of the testbench on the RTL, the mutants and,
since RTL freeze, line and branch coverage.
The flow then runs from synthesis through detailed placement, and a check
of the placed database fails on a constraint that finds no object, an
unconstrained endpoint, a macro that is movable, outside the core or on
another macro, and a supply pin or grid shape that is not connected. The
placed netlist is proved equal to the RTL, the sign-off command runs its
early checks on the placed DEF, and the floorplan and scan targets are
checked, the spare islands among them (layout flow document, section Spare
cells). Each sign-off run writes to its own folder, ``function`` and
``early`` under ``build/boaster_fmc``. The run below took 18 minutes
against the aim of 20, in a fresh clone with an empty ``HOME``, while the
whole sign-off of run rel12rec shared the machine. The lock check found
no locked copy beside that clone and was N/A there; it passes where the
lock is in place (Status in the README). A second run, in a fresh clone
of commit 56d2eef (release 1.2's run records), passed every step in 16
minutes with the machine otherwise idle, and a third, in a fresh clone of
commit e4e4e02 (the testbench of Run 38), in 15 minutes, the sources step
taking 336 s. A fourth, in a fresh clone of commit 91cc781 (release
1.2.1's RTL, its testbench and the ECO), passed every
step in 18 minutes while the sign-off of run rel121rec shared the
machine, the sources step taking 411 s. A fifth, in a fresh clone of
commit 59906b1 (release 1.3's RTL and testbench), passed every step in 17
minutes while the sign-off of run rel13rec shared the machine, the
sources step taking 468 s. CI places and checks this checkout's RTL
through its own flow to detailed placement; the routed layout of release
1.3 is built and judged by ``make signoff`` only.

.. list-table:: Steps of one ``.ci/run`` (NUM_THREADS=8, fresh clone of
   commit 7d0a4e1)
   :header-rows: 1

   * - step
     - target or command
     - result
     - time (s)
   * - sources
     - ``signoff run --only lock,design,bench,mutants,coverage``
     - SIGNOFF PARTIAL, design, bench, coverage and mutants passed, lock
       N/A; mutants leave the two survivors listed in the verification
       document
     - 347
   * - flow
     - ``make place``
     - 60,906 placed cells with the spares
     - 64
   * - placed database
     - ``make place-stage-check``
     - 8 of 8 passed
     - 2
   * - equivalence
     - ``make equiv``
     - equivalent (exit 0)
     - 24
   * - early sign-off
     - ``make early``
     - SIGNOFF PARTIAL, placement, sdc, constrained and exceptions passed
     - 445
   * - floorplan, scan and spare targets
     - ``make placed-check``
     - all passed
     - 32
   * - failure cases of that check
     - ``make check-fault``
     - all four refused
     - 126
   * - failure cases of the placed database check
     - ``make place-stage-fault``
     - all five refused
     - 16
   * - metal revision pairs
     - ``make metal-bits-check``
     - all passed
     - 4
   * - failure cases of that check
     - ``make metal-bits-fault``
     - both refused
     - 7

Checks of the placed database
-----------------------------

checks/place_stage.tcl reads the placed database with the constraints
that synthesis wrote, and reports what reading them printed for an object
that was not found. The forwarded lane clocks (``d2d_tx0_fwd_clk`` to
``d2d_tx3_fwd_clk``) are the only unconstrained endpoints that the timer
lists, because they are output ports that carry a generated clock, and the
check does not count an output port that is the source of a clock. The
macro and supply items complement the orientation, keep-out and pin rules
of checks/placed.tcl.

.. list-table:: Bad inputs in tests/cases that the check must refuse
   :header-rows: 1

   * - case
     - fault
     - item that fails
   * - sdc_unknown_reset.sdc
     - a false path from a reset port that the block does not have
     - constraints match
   * - sdc_open_output.sdc
     - ``near_req_valid`` without its output delay
     - endpoints constrained
   * - swap_ram_overlap.tcl
     - a swap SRAM moved halfway onto its neighbour
     - macros apart
   * - port_buffer_no_vdd.tcl
     - an input port buffer with its VDD pin open
     - supply pins
   * - vdd_floating_strap.tcl
     - a piece of VDD on M3 joined to nothing
     - grid VDD

The equivalence proof must also fail on a bad netlist. ``make
equiv-fault`` swaps the port buffer of ``ft_out_data[0]`` for an inverter
(tests/cases/ft_out_inverted.tcl) and passes only on a difference. It
found one in 112 s (exit 1) and is not part of CI.

Not checked in CI
-----------------

The check of the placed database reads the functional constraints alone.
The shift mode is judged only by the early sign-off. Constraints that a
flow script sets in its own session, such as the false paths to the
transmit lanes during placement, are not read by the check. The
equivalence proof holds ``scan_en`` at 0 and leaves out the scan outputs
until the chains are stitched. The scan flush, the clock checks, the
hand-off views and the whole sign-off need the routed layout and run under
``make signoff`` outside CI.
