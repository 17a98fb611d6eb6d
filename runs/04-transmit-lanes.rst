Run 04: transmit lanes against their forwarded clocks
=====================================================

Each transmit lane sends its 33 output flops and its forwarded clock from
one leaf of the ``d2d_tx_clk`` tree. The clock passes the lane's clock gate
and the matched delay (two ``HB1xp67`` and a ``BUFx2`` at the pin), the data
pass the flop and the pin buffer that placement put on every output. The
forwarded clock is a generated clock, so its latency was judged in sessions
with one corner loaded (checks/clocks.tcl and a sizing trial), never in the
two-corner sessions of the flow, where the transmit outputs are left out of
repair.

Cause
-----

The matched delay was chosen for a flop that drives its pin directly. The
pin buffer (``BUFx2_ASAP7_75t_L``, 35 to 41 ps at SS) came on top, so at SS
the data lagged the forwarded clock by up to 28 ps before any derate. The
SDC's window leaves 20 ps of lag after the 30 ps setup uncertainty, and the
placement trial tree already missed setup on every lane (-12.5 to -20.1 ps).
The clock check on the first tree, derates off, read at slow::

    d2d_tx0_fwd_clk at slow: rising edge at the pin 270.8 to 281.6 ps
    d2d_tx0_data[14]       288.5     299.2       6.9      28.3      21.7

Fix
---

The delay cells stay as they are, and the data side was sized at one
corner at a time. A trial on lane 0 (first tree, placement parasitics,
derates off) swapped the flops and pin buffers of the lane and read the
largest lag (data after clock, both late) and the smallest lead (both
early):

.. list-table:: Lane 0, worst lag and lead in ps
   :header-rows: 1

   * - flop, pin buffer
     - slow lag
     - slow lead
     - fast lag
     - fast lead
   * - SDFHx1, BUFx2 LVT (as placed)
     - 17.5
     - 11.6
     - 8.2
     - 4.4
   * - SDFHx1, BUFx2 SLVT
     - 10.9
     - 5.5
     - 5.8
     - 2.3
   * - SDFHx4, BUFx2 LVT
     - 2.5
     - 1.1
     - 2.1
     - -0.2
   * - SDFHx4, BUFx2 SLVT (chosen)
     - -3.5
     - -4.5
     - 0.1
     - -2.2
   * - SDFHx4, BUFx4f SLVT
     - -8.6
     - -10.9
     - -2.8
     - -4.9

flow/cts.tcl now makes every lane flop an ``SDFHx4_ASAP7_75t_L`` and every
transmit pin buffer a ``BUFx2_ASAP7_75t_SL`` before the tree is built, and
sets them dont_touch once the tree stands. The SLVT ``BUFx2`` keeps the
edge rate of the forwarded clock's own ``BUFx2``. With the SDC's setup
uncertainty of 30 ps and hold uncertainty of 8 ps, the chosen sizes put the
lag near the middle of what both checks allow at SS.

After routing (run 08, extracted, derates off) every lane is well inside
the window at both corners. Lead is the earliest bit against the latest
clock edge, lag the latest bit against the earliest edge:

.. list-table:: Transmit lanes after routing, ps
   :header-rows: 1

   * - corner
     - lead, worst lane
     - lag, worst lane
     - worst margin to 50 ps
   * - slow, first tree (placement parasitics, as placed)
     - +1.0
     - +28.3
     - 9.3
   * - slow, run 08
     - -18.9
     - +12.8
     - 31.1
   * - fast, run 08
     - -9.6
     - +7.0
     - 40.4

Sign-off's timing of the functional mode holds these outputs to the SDC's
window with its uncertainty (30 ps setup, 8 ps hold) and derates. It passed
them at every corner on runs 05e, 06 and 08. On run 08 the transmit outputs
are the worst setup ends of the design:

.. list-table:: Sign-off slack of the transmit outputs, run 08, ps
   :header-rows: 1

   * - corner
     - setup
     - hold
   * - SS
     - +7.6
     - +22.3
   * - TT
     - +11.2
     - +28.4
   * - FF
     - +12.1
     - +31.3

The window is not centred at SS: about 7 ps less lag would even out setup
and hold. The trial above puts ``BUFx4f`` SLVT pin buffers about 5 ps
earlier than the chosen ``BUFx2``; that was not tried on a routed layout.
