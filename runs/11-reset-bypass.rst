Run 11: reset bypass built from kit gates
=========================================

Sign-off run full02 (on the run 10 layout) failed its crossing check on
the core reset::

    fail reset/core_rst_n: core_rst_n to u_apb_regs.u_reg_core.acknowledge:
        stage 1 of 2 (u_apb_regs.u_reg_core.acknowledge) must feed one
        flip-flop of its own clock and nothing else ... and 1553 more

The check found ``core_rst_n`` reaching 2,074 core flops in functional
mode, where ``test_mode`` is held at 0. Tracing the netlist from the pin
showed why: synthesis had built each reset synchronizer's test bypass
(``rst_out_n = test_mode ? rst_in_n : stage2_n``) into an ``OA222`` or
``AO221`` with a consensus term, through which the pin passes whatever
``test_mode`` is. Logically the output does not depend on the pin when
``test_mode`` is 0, but an asynchronous reset assertion still reaches the
flops' data inputs by that term.

Fix
---

fmc_reset_sync now instantiates the bypass as an ``INVx1`` and an ``AO22x1``,
which synthesis keeps, so the constant blocks the pin at a gate input. The
testbench's own cell models gained the two cells. The synthesis estimate
now reports a miss of 152 ps on the reset pins' one-period bound, through
the kept gate, which it does not see blocked by the case analysis. The
layout's timing, which does, met every path.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 10 (sign-off full02)
     - run 11
   * - crossings
     - 3 items fail (core reset, scan outputs)
     - pass (sign-off ``--only crossings,structure``)
   * - setup at SS, functional (extracted)
     - +106.2 ps
     - +129.3 ps
   * - hold at FF, functional (extracted)
     - +0.3 ps
     - +4.4 ps
   * - cells
     - 69,342
     - 69,089

The scan-output items were mended in the configuration: one crossing entry
now takes every chain end in the register access and link domains into
``scan_out``, since the last flops of a chain move with the stitching.
The bench (21 items) and the four-state runs passed on the changed RTL.
