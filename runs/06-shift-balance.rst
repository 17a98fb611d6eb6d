Run 06: clock trees balanced for shift mode
===========================================

In shift mode one test clock (``scan_clk``) enters at every clock port, so
paths between the trees are timed as paths within one clock. The trees of
run 05e reached their registers at very different times at SS: register
access about 50 ps, the receive lanes about 140 ps, the transmit clock
about 200 ps, the core about 320 ps.

Cause
-----

Sign-off's timing (``--only slack``) on run 05e passed the functional mode
at every corner and failed shift mode::

    fail hold/shift/SS: -0.15925 ns (at least 0), u_apb_regs.request_epoch_cycles[3]$_DFFE_PP_/QN
         to u_apb_regs.u_reg_core.epoch_cycles[3]$_SDFFE_PP0P_/D; 266 of 34130 endpoints miss
    fail output_hold/shift/SS: -0.07438 ns (at least 0), u_apb_regs.apb_prdata[25]$_DFFE_PP_/QN
         to scan_out[15]; 48 of 1294 endpoints miss
    fail removal/shift/FF: -0.001551 ns (at least 0), core_rst_n to u_core_reset_sync.stage2_n$_DFF_PN0_/RESETN
    fail hold/shift/FF: -0.10923 ns (at least 0), ...; 607 of 34130 endpoints miss

The ends that sign-off names are functional ``D`` pins between clock
domains, which the scan flop's library checks whatever ``SE`` is, and
outputs driven from the early register access tree, whose budgets count
from the mean arrival of the test clock. Whether shift paths (flop to
``SI``) were among the 266 was not read on run 05e; in the shift-mode
session on run 06 below, none was.

Fix
---

After the trees are built, flow/cts.tcl puts a chain of tree buffers
(``BUFx12``) at the port of every clock but the core's, one at a time, until
the mean arrival at that clock's registers at SS is within 10 ps of the
core's:

::

    cts: apb_pclk, 10 buffers at the port, mean arrival 316.0 ps against 320.0
    cts: d2d_tx_clk, 5 buffers at the port, mean arrival 322.2 ps against 320.0
    cts: d2d_rx0_clk, 8 buffers at the port, mean arrival 328.1 ps against 320.0

The functional mode is not harmed: the port budgets of register access
follow its tree, the receive inputs are timed against their own clock
with 400 ps of hold budget, and a transmit lane's data and forwarded clock
move together.

.. list-table:: Shift mode, worst hold (ps) and ends that miss
   :header-rows: 1

   * - corner
     - run 05e (sign-off)
     - run 06 (own session, route.spef)
   * - SS
     - -159.3, 266 ends, and 48 outputs at -74.4
     - -36.1, 137 ends
   * - FF
     - -109.2, 607 ends, and 172 outputs at -59.0
     - -33.6, 137 ends

What is left in shift mode (run 06, own session): 128 receive data and
valid inputs into their capture flops' ``D`` pins, which now sit 36 ps
short of the test clock's mean arrival, two ``RESETN`` removal checks from
``apb_presetn``, and seven internal ``D`` paths. None of them is a path
that shifting uses. Hold repair in a second, shift-mode scene was tried in
a session of its own and not adopted: the scene's port budgets, read before
its parasitics, gave figures (-77 ps) that did not match a single-mode
session. Whether the shift-mode SDC should time the functional ``D`` pins
and inputs at all is a question for the constraints.

Sign-off on run 06
------------------

``signoff run --only slack,clocks,electrical,routing`` on run 06 passed
routing and the functional mode's timing at SS, TT and FF, and confirmed the
shift-mode picture above: 132 ends at -40.5 ps (SS), -37.3 ps (TT) and
-35.6 ps (FF), all receive inputs into capture flops, and removal from
``apb_presetn`` into its reset synchronizer at -35.9 ps (SS) and -29.1 ps
(FF). It also failed electrical: nine pins on a net under case analysis
(two inverters behind ``test_mode``, 0.409 ns against 0.32 ns at SS), which repair
skips unless told. The route stage now runs ``repair_design -case_ports``
on the global routes ahead of timing repair (run 07).

On run 08 sign-off passed placement, macros, electrical and routing, and
the functional mode's timing at SS, TT and FF. Its clocks check had not
ended after 48 minutes and was stopped, so it has no result. Shift mode still misses
hold on the 132 receive inputs (-33.2 ps at SS, -31.8 ps at FF) and removal
from ``apb_presetn`` at two flops (-32.4 ps at SS). Both need a decision in
the shift-mode constraints: during shift the resets can be held inactive,
and the receive inputs are not captured (every scan flop takes ``SI``), so
their hold budget against the test clock's mean arrival asks for delay
that no shift operation needs. Padding the 132 inputs with delay cells in
the flow would also pass, at the cost of about 40 ps on each receive path
in functional mode; it was not done.

