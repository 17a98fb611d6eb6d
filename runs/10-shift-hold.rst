Runs 10 and 12: shift-mode hold in a stage of its own
=====================================================

Run 08 met every functional check but left shift mode with 132 receive
inputs missing hold by 33 ps at SS and two removal checks from
``apb_presetn`` missing by 32 ps. The functional repair cannot see either,
because a session loads one mode's constraints.

Changes
-------

The shift constraints now hold ``core_rst_n``, ``apb_presetn`` and
``d2d_rst_n`` at 1 by case analysis, as the tester holds them while it
shifts. A new stage, flow/shift_hold.tcl, runs between the clock tree and
routing. It reads the shift constraints alone and repairs hold.

The first try gave every endpoint a 15 ps margin and put 4,412 hold
buffers on scan paths that already met. The margin went instead to the
132 receive capture flops alone, as 15 ps of added hold uncertainty at
their clock pins, and repair ran with no margin elsewhere: 976 buffers of
``BUFx2``, or 524 once the kit's hold buffers (``HB2xp67`` to ``HB4xp67``)
were allowed for this stage.

::

    shift mode after the tree, before its hold repair (placement parasitics)
    scan_clk                776.0        0.0        0      -40.9    -4542.1      132
    shift mode after its hold repair (placement parasitics)
    scan_clk                776.0        0.0        0        6.0        0.0        0

Run 10 routed with 0 router violations, setup +106.2 ps at SS and hold
+0.3 ps at FF in functional mode, and sign-off run full02 passed slack in
both modes at SS, TT and FF on it. The clock check of the routed layout,
however, showed the transmit margin at SS down from 31.1 to 11.3 ps. The
shift repair had buffered 79 of the 132 transmit outputs between the lane
flop and its pin buffer, which breaks the match with the forwarded clock.

Run 12 closes the two nets of every transmit output to repair (the flop to
pin buffer net and the port net) before the shift repair. It then inserts
425 buffers, and no transmit output has a cell between flop and pin buffer
but the forwarded clocks' own matched delays.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 08
     - run 10
     - run 12
   * - shift hold (sign-off, SS)
     - -33.2 ps, 132 ends
     - passes (full02)
     - passes (sign-off --only slack)
   * - shift removal from ``apb_presetn``
     - -32.4 ps
     - none (reset held)
     - none (reset held)
   * - setup at SS, functional (extracted)
     - +101.8 ps
     - +106.2 ps
     - +130.8 ps
   * - hold at FF, functional (extracted)
     - +4.5 ps
     - +0.3 ps
     - +2.4 ps
   * - transmit worst margin SS / FF
     - 31.1 / 40.4 ps
     - 11.3 / 31.3 ps
     - 30.1 / 39.8 ps
   * - cells, utilization
     - 68,748, 56.3%
     - 69,342, 56.4%
     - 68,952, 56.4%

Run 12 also contains the reset bypass of Run 11. Its other clock figures
(``make check-clocks``): core skew 37.2 ps and insertion 307.3 ps at SS,
29.5 ps and 181.4 ps at FF, receive spread at most 13.0 ps at SS and 8.2 ps
at FF.

Sign-off's timing (``--only slack``) on run 12 passed setup, hold,
recovery, removal, gating and pulse width in both modes at SS, TT and FF.
Its least setup slack is +5.1 ps at SS, at ``d2d_tx1_data[31]`` against the
transmit window, where the 30 ps link uncertainty and the derates apply,
and its least hold slack +4.0 ps at FF, into the swap buffer SRAM
``u_swap_ram1`` (an estimate, on the SRAM's typical-only view). Shift mode
holds at least +4.6 ps at FF.
