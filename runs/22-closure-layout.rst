Run 22: layout of the closure RTL
=================================

Run 22 takes the RTL with the flush number kept across core resets
(Run 16), the arbitration and admission change for the tag-hit bound
(Run 17) and the swap admission fix for requests behind a parked one
(C6 in the design review) from synthesis to GDS. It uses the chains in
the order of the clock tree (Run 19) and the M6 to M7 via bars (Run 20).
Three tries failed before it, each for a reason of its own.

Failed tries
------------

The first build of the RTL with the flush number alone left three nets
open at the router's end. Each was an input buffer into a shift hold
buffer (``HB4xp67``) near the south edge, whose input pin lies at the
cell's west edge::

    [WARNING DRT-9910] 3 violations are left after 12 rounds; this layout does not close.
    [ERROR RCX-0577] 3 faults of the layout; no parasitics are kept.

The route stage of Run 19 retries the nets left open with the nets of the
cells around them, and no open was left in the builds after it.

The first build of the hit-bound RTL gave the block 2,054 more cells, and
the floorplan, which sizes the core from the cell area at 53%, grew the die
to 226.80 x 151.20 um, over the specification's die-area goal of
33,810 um2. The router then left 403 violations, all but a few on M4 at
the east-facing pins of the swap buffer register file ``u_swap_ram2``::

    violation type: Corner Spacing
        srcs: net:_016971_ net:VDD
        bbox = (189.2320, 18.5520) - (189.2530, 18.5760) on Layer M4

That register file's pin edge had an M5 track 4 nm inside it, so vias
landed on its pins and their M4 pads reached the supply bars. The west-facing
register files were already moved off the M5 tracks, and the floorplan
now moves the east-facing ones east in the same way (up to 47 nm). With
that change alone, on the larger die, the router still ended at 64 to 96
violations, on the same pins, and did not converge.

The outline is now held at the RTL-freeze size of 225.18 x 150.12 um
(flow/settings.tcl). The floorplan reports the outline that the cells
would need at 53% and the utilization that the frozen outline gives
(53.8% expected). With the frozen outline the macros stand where they
stood in run 14, the east-facing register files 12 and 28 nm further
east, and the router closed::

    [INFO DRT-0199]   Number of violations = 0.

The admission fix of C6 changed the netlist once more. Its build closed
in the same way, and the later change to the assertions alone left the
netlist, and so the layout, unchanged.

Figures
-------

.. list-table:: Layout figures, flow reports
   :header-rows: 1

   * - figure
     - run 14
     - run 22
   * - synthesized cells
     - 47,271
     - 49,508
   * - die
     - 225.18 x 150.12 um
     - 225.18 x 150.12 um
   * - placed cells, utilization (``make placed-check``)
     - 56,841, 52.8%
     - 59,101, 53.8%
   * - SLVT share of placed cells
     - 3.9%
     - 4.8%
   * - cells after the trees and repair
     - 69,642
     - 64,322
   * - of which hold buffers (named ``hold*``)
     - 11,634
     - 3,924
   * - cell area after repair, utilization
     - 11,272 um2, 56.5%
     - 11,035 um2, 55.7%
   * - scan flops, leaf changes along the chains
     - 16,602, not counted
     - 16,952, 789
   * - setup at SS after routing (flow)
     - +88.0 ps
     - +62.8 ps
   * - hold at FF after routing (flow)
     - +3.4 ps
     - +2.8 ps
   * - router violations
     - 0
     - 0

The first whole sign-off run of this layout failed in one item of its DRC,
a V0 narrower than the M1 over it at an ``AO21x1`` input pin::

    fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (189.19, 104.89) in boaster_fmc; stock blocks have none

The router had run ``net10234`` through the pin on a vertical M1 wire
across the pin's horizontal finger, just over the cell's V0. The new ECO
stage (flow/eco.tcl) routes that net again from M2 up, with no M1 wire,
and leaves every other net as it was. The flow's timing summary after the
ECO is unchanged (+62.8 ps setup at SS, +2.8 ps hold at FF). That run was
stopped after the DRC result, and its other checks had passed up to then.

The sign-off figures of this layout are those of run full04
(runs/24-signoff-full04.rst). The timing figures of the flow are its own
view and are not the sign-off's.
