Layout flow
===========

``boaster_fmc`` is laid out as one flat block by the scripts in flow/, one
script a stage. Each stage reads the database of the stage before it and
writes its own under ``build/boaster_fmc/STAGE/``. A stage is redone when
the content of one of its inputs changes (the Makefile keeps a hash of them),
so a change to a late script reruns only the stages from there on. The
tools that run each stage are listed in ``tools/README.rst``. The floorplan
itself, the macros, the pins and the power grid are described in the
floorplan document.

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - script
     - does
   * - synthesis
     - tools/synth.tcl
     - slow-corner netlist with LVT flops and RVT, LVT and SLVT logic,
       registers kept under their RTL names
   * - floorplan
     - flow/floorplan.tcl
     - outline from the synthesized area at 53%, macros and pins by query
   * - scan
     - flow/scan.tcl
     - every ``DFFHQN`` swapped for the ``SDFH`` of the same drive,
       ``SE`` on ``scan_en``
   * - tapcell
     - flow/tapcell.tcl
     - rows and taps, cut short a halo before each macro
   * - pdn
     - flow/pdn.tcl
     - rails and straps up to M7, M5 straps of each SRAM's own over its
       supply bars, M6 to M7 vias as bars across the M7 straps
   * - place
     - flow/place.tcl
     - regions for the feed-through columns and the lanes, global and
       detailed placement, repair on placement estimates
   * - stitch
     - flow/stitch.tcl
     - 16 chains by location, lockup latches between trees, ``scan_en``
       buffer tree
   * - cts
     - flow/cts.tcl
     - transmit lane leaves, the tree, SRAM leaves, port delay chains for
       shift mode, constraints read again, setup and hold repair
   * - shift_hold
     - flow/shift_hold.tcl
     - hold repair under the shift-mode constraints alone
   * - route
     - flow/route.tcl
     - global route, repair on global routes, detailed route, fill,
       extraction and the timing summary
   * - final
     - flow/gds.py
     - the routed DEF streamed to GDS with the standard cells' layouts

Timing repair and its margins
-----------------------------

The slow and fast corners are loaded together (flow/corners.tcl), so repair
sees setup at SS and hold at FF in one pass. The transmit lane outputs stay
out of repair, because with two corners loaded their forwarded clocks mix
the corners' latencies. They are balanced by cell choice in the clock tree
stage and judged one corner at a time by ``make check-clocks``.

.. list-table:: Hold margins
   :header-rows: 1

   * - stage
     - where
     - margin (ps)
     - reason
   * - cts, route
     - every endpoint, functional constraints
     - 5
     - covers the step from placement or global-route estimates to
       extracted wires
   * - route
     - SRAM clock pins
     - 15
     - SRAM input hold came out up to 8 ps worse on extracted wires than on
       global routes (Run 05)
   * - shift_hold
     - receive capture flops, shift constraints
     - 15
     - the only ends that miss in shift mode (Run 10)

The functional repair cannot see shift-mode hold, because the constraints of
one mode are loaded at a time. In shift mode one test clock enters at every
clock port, and the input budgets count from its mean arrival at the
registers. The receive capture flops are clocked about 40 ps later than
that mean, so their ``D`` inputs from the receive pins miss hold, although
no scan flop captures ``D`` while ``scan_en`` is high. The shift_hold stage
reads the shift constraints alone and repairs those ends with the kit's
hold buffers (``HB2xp67`` to ``HB4xp67``), which the other stages do not
use. Every receive clock kept more than 200 ps of functional setup slack
after it (Run 10), so the added delay costs nothing there.

Shift mode also holds the three reset pins inactive by case analysis,
because the tester keeps every reset released while it shifts.
