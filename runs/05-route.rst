Run 05: routing next to the SRAMs
=================================

flow/route.tcl routes globally on M2 to M7 with the clock trunks (clock nets
that reach no register) on M6 and M7, repairs setup and hold on the global
routes, then routes in detail on M1 to M7. The global route has no
overflow in any run. The global router reports a few hundred gcell edges
over the adjusted capacity (0.25 on every layer), all within the free
tracks: 415 edges by 448 tracks in run 06 before repair, 301 by 315 after.

Register file pins
------------------

The first detailed route stalled at 181 to 184 violations after ten
iterations and was stopped. 175 of them were M4 spacing faults to fixed
shapes along the pin edges of the two west-facing register files
(``u_swap_ram1`` at x = 170.93 um and ``u_swap_ram3`` at x = 203.70 um),
each between a wire into a pin and a supply bar of the macro.

The register file's M4 supply bars start 48 nm in from its signal pins.
With an M5 track on or 16 nm inside the pin edge, the router landed a via
there and its M4 pad reached the bar. The east-facing copies had their
nearest track outside the pin edge and routed clean. The fix moves each
west-facing register file west (32 and 16 nm here) until the nearest M5
tracks lie 16 nm outside its pin edge and 8 nm beyond its pins, which
mirrors the east-facing ones. Done first in the route stage, it left 7
violations.

Stacked SRAMs
-------------

The last 7 violations were where two SRAMs of a stack met edge to edge
(y = 68.16 um for the counter SRAMs, 93.98 um for the tag SRAMs): six M4
spacing faults and one short between the wires into the lowest pins of the
upper SRAM and the lower SRAM or its supply bar.

Moving the upper SRAMs up by 0.768 um in the route stage left the grid's
vias to their lowest supply bar in the gap, 12 violations. Both moves were
therefore put into the floorplan, where the grid is built around them:
stacked SRAMs stand 0.768 um apart (one period of their supply bars, so the
pins stay on M4 tracks), and the register file offset is applied as the
macros are placed. Floorplan and placement were run again for this.

Hold at the SRAM inputs
-----------------------

With those changes the route closed with no violation, but on extracted
wires two SRAM inputs missed hold at the fast corner, by 3.0 and 1.0 ps,
both from ``u_swap_engine.near_job_line[2]`` into the register files
``u_swap_ram2`` and ``u_swap_ram3`` (the SRAM holds its inputs 50 ps after
the edge).

They had met by 6.8 ps or more on global routes. The route stage now
repairs with 10 ps more hold uncertainty at the SRAM clock pins and sets the
SDC's value back before it reports.

.. list-table:: Route stage, extracted, ps
   :header-rows: 1

   * - run
     - setup WNS, slow
     - hold WNS, fast
     - router violations
   * - 05a, as floorplanned
     - not reached
     - not reached
     - 181 to 184, stopped
   * - 05b, register files moved in the route stage
     - not read (see below)
     - not read
     - 7
   * - 05d, both moves in the floorplan
     - +91.8
     - -3.0 (2 ends)
     - 0
   * - 05e, SRAM hold margin
     - +122.6
     - +5.0
     - 0

Runs 06 to 08 add the shift-mode balance of the trees (Run 06). Run 07
read +119.1 ps setup at SS and +7.0 ps hold at FF on extracted wires, with
no router violation and 70,075 cells at 56.7%. Run 08, the same flow on
newer RTL that was synthesized and placed again, reads +101.8 ps and
+4.5 ps, no router violation and 68,748 cells at 56.3%. Its global route
had 273 gcell edges over the adjusted capacity before repair and 251 after,
all within free tracks.

A net left dirty
----------------

Run 07, with ``repair_design -case_ports`` added on the global routes,
ended its detailed route with three end-of-line faults on one net
(``net11659``, M4, at x = 203.55 um, y = 42.34 um, beside the west pin edge
of ``u_swap_ram3``). The route stage now takes the nets named in the
router's report, removes their wires and routes once more; that net then
routed clean, and run 07 has no violation.

Also found
----------

The place and route tool keeps estimated parasitics after
``extract_parasitics`` until a SPEF is written and read back. The first
"extracted" table of the route stage (run 05b) was therefore the global
route estimate again. The stage now writes route.spef and reads it for
both corners.
