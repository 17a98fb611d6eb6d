Runs
====

One row for each run of the layout flow that reached a stage worth
recording. runs/signoff.csv holds the main figures of the last whole
sign-off, written by ``signoff run --record`` (run rel13rec), against which
the sign-off's record check holds later runs. Setup is at the slow corner
and hold at the fast one, in ps, on the parasitics that the stage had: placement estimates for placement and
the clock tree, global routes for runs that stopped there, extraction after
detailed routing. The transmit lane outputs are not in these figures; the
clock checks judge them one corner at a time. Area is the cell count
without taps, fill and SRAMs, and the utilization with taps and SRAMs.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - router violations
     - area
   * - 01
     - detailed placement, ideal clocks
     - +121.1 (core_clk)
     - 0
     - +40.2 (slow, ideal)
     - not routed
     - not routed
     - 57,077 cells, 52.8%
   * - 02
     - scan chains stitched
     - not judged (ideal clocks)
     - not judged
     - not judged
     - not routed
     - not routed
     - 16 chains, 6 lockup latches
   * - 03a
     - clock tree, SRAMs on register leaves, hold margin 15
     - -173.1 after the tree
     - -391.5 after the tree
     - -37.2 after the tree
     - not routed
     - not routed
     - 12,690 hold buffers, repair stopped at its limit
   * - 03b
     - clock tree, SRAMs on leaves of their own, hold margin 5
     - +62.8
     - 0
     - +6.5
     - not routed
     - not routed
     - 9,880 hold and repair buffers added
   * - 05a
     - detailed route, stopped (not converging)
     - +56.0 (global routes)
     - 0
     - +7.1 (global routes)
     - none
     - 181 to 184 after 10 iterations
     - 57.0%
   * - 05b
     - detailed route, register files moved in the route stage
     - not read (see Run 05)
     - not read
     - not read
     - none
     - 7
     - not read
   * - 05c
     - detailed route, upper SRAMs also moved in the route stage
     - not read
     - not read
     - not read
     - none
     - 12
     - not read
   * - 05d
     - floorplan to detailed route, SRAM offsets in the floorplan
     - +91.8
     - 0
     - -3.0 (2 ends, total -4.0)
     - none
     - 0
     - 68,722 cells, 56.3%
   * - 05e
     - detailed route, fill, GDS; 10 ps more hold margin at the SRAMs
     - +122.6
     - 0
     - +5.0
     - none
     - 0
     - 69,156 cells, 11,290 um2, 56.5%
   * - 06
     - detailed route, fill, GDS; trees balanced for shift mode
     - +115.5 (-14.5 on global routes before repair)
     - 0
     - +7.3 (-26.6 on global routes before repair)
     - none
     - 0
     - 70,067 cells, 11,345 um2, 56.7%
   * - 07
     - detailed route, fill; repair of nets under case analysis, one net
       routed again
     - +119.1
     - 0
     - +7.0
     - none
     - 0 (3 before the one net was routed again)
     - 70,075 cells, 11,354 um2, 56.7%
   * - 08
     - synthesis to GDS on newer RTL (the stage hashes redid synthesis and
       placement), flow of run 07
     - +101.8 (+70.7 on global routes before repair)
     - 0
     - +4.5 (-12.8 on global routes before repair)
     - none
     - 0
     - 68,748 cells, 11,213 um2, 56.3%
   * - full01
     - whole sign-off on the run 05e layout, stopped after 85 minutes in
       the timing audit (runs/09-signoff-full01.rst)
     - func passes at SS, TT and FF
     - 0 (func)
     - shift: -159 ps at SS, 266 ends
     - none
     - 0 (drc and routing pass)
     - 47,019 synthesized cells
   * - 10
     - synthesis to GDS with the shift-mode hold stage (runs/10-shift-hold.rst)
     - +106.2
     - 0
     - +0.3
     - none
     - 0
     - 69,342 cells, 56.4%
   * - 11
     - synthesis to GDS, reset bypass built from kit gates
       (runs/11-reset-bypass.rst)
     - +129.3
     - 0
     - +4.4
     - none
     - 0
     - 69,089 cells, 56.5%
   * - 12
     - stages from shift hold to GDS, transmit lane nets closed to the
       shift repair
     - +130.8 (+5.1 in sign-off, transmit window)
     - 0
     - +2.4 (+4.0 in sign-off)
     - none
     - 0
     - 68,952 cells, 11,260 um2, 56.4%
   * - full02
     - whole sign-off on the run 10 layout, 2 h 10 min, audit finished
       (runs/13-signoff-full02.rst)
     - +7.6 (both modes pass at SS, TT, FF)
     - 0
     - +1.2
     - none
     - 0 (drc and routing pass)
     - 47,941 synthesized cells, 11,258 um2
   * - 14
     - synthesis to GDS with the strengthened grid and its feed points
       (runs/14-power-grid.rst)
     - +88.0
     - 0
     - +3.4
     - none
     - 0
     - 69,642 cells, 11,272 um2, 56.5%
   * - full03
     - ``make signoff`` from a clean clone of 8aa42c8 (run 14 layout),
       SIGNOFF PASS (runs/15-signoff-full03.rst)
     - +5.0 (both modes pass at SS, TT, FF)
     - 0
     - +4.6
     - none
     - 0 (drc and routing pass)
     - 47,271 synthesized cells, 11,272 um2
   * - 16
     - RTL and bench only: reset_core with a core reset during the first
       flush fails on the frozen RTL and passes with the flush number kept
       (runs/16-flush-number.rst)
     - not run (no layout)
     - not run
     - not run
     - not routed
     - not routed
     - not synthesized
   * - 17
     - RTL, bench and synthesis only: the tag-hit bound fails in nine of
       twelve runs on the frozen RTL and holds in all twelve with the
       arbitration and admission change (runs/17-hit-bound.rst)
     - not run (no layout)
     - not run
     - not run
     - not routed
     - not routed
     - 49,325 synthesized cells
   * - 18
     - RTL only, no layout: mutant draw with the new bench checks, 29 of
       30 and 18 of 20 in control logic caught (runs/18-mutants.rst)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - 19
     - clock tree to GDS, chains stitched after the tree in the order of
       its leaves (runs/19-scan-order.rst)
     - +77.5 (+8.7 in sign-off, transmit window)
     - 0
     - +8.7 (+8.6 in sign-off, both modes)
     - none
     - 0
     - 61,390 cells, 10,670 um2, 54.6%; 3,374 hold buffers
   * - 20
     - stages from the power grid to GDS, M6 to M7 vias as bars across the
       M7 straps (runs/20-drc-markers.rst)
     - +81.6
     - 0
     - +6.1
     - none
     - 0 (drc passes, no V6.M7.AUX.2 marker)
     - 68,673 cells, 11,246 um2, 56.4%
   * - 21
     - clock check and hand-off views at SS, TT and FF on the run 14
       layout, receive window margins (runs/21-lanes-handoff.rst)
     - +3.2 on the hand-off netlist at slow; receive setup margin +442.9
     - 0
     - +3.4 at fast; receive hold margin +211.6 at slow
     - not routed again
     - not routed again
     - run 14 layout, 166,512 instances
   * - 22
     - synthesis to GDS of the closure RTL at the frozen outline, chains
       in the order of the tree, via bars, east-facing register files off
       the M5 tracks (runs/22-closure-layout.rst)
     - +62.8
     - 0
     - +2.8
     - none
     - 0
     - 64,322 cells, 11,035 um2, 55.7%; 3,924 hold buffers
   * - 23
     - RTL and bench only: new bench phases for the hit-bound RTL catch 29
       of 30 mutants and 19 of 20 in control logic. Two failing cases, a
       swap never admitted and a late second beat, are kept behind
       plusargs (runs/23-verify.rst)
     - not run (no layout)
     - not run
     - not run
     - not routed
     - not routed
     - not synthesized
   * - full04
     - ``make signoff`` from a clean clone of abcd620 (run 22 layout with
       its ECO), SIGNOFF PASS (runs/24-signoff-full04.rst)
     - +8.1 (both modes pass at SS, TT, FF)
     - 0
     - +7.7
     - none
     - 0 (drc and routing pass)
     - 49,496 synthesized cells, 11,035 um2
   * - rel1
     - ``make signoff`` with ``--release`` from a clean clone of 122f5ac,
       SIGNOFF PASS, release 1.0 (runs/25-release-1.0.rst)
     - as full04 (record compared)
     - 0
     - as full04
     - none
     - 0 (drc and routing pass)
     - as full04
   * - 26
     - RTL and bench only: hit-bound assertions with a count per tracker
       entry, second beats 1 to 20 cycles late in the far and swap runs;
       the release 1.0 RTL fails the workload, far and swap runs on them
       (runs/26-late-beat.rst)
     - not run (no layout)
     - not run
     - not run
     - not routed
     - not routed
     - synthesized netlist of the 1.0 RTL unchanged
   * - 27
     - RTL and bench only: far hits with the room flags short (far_room),
       a swap cancelled with requests behind parked ones (cancel_waiter),
       the C6 rule in both protocol models (``make model`` passes), and
       the swap's read slots; swap_cost fails on a second guard slot
       within one wait (runs/27-corners.rst)
     - not run (no layout)
     - not run
     - not run
     - not routed
     - not routed
     - not synthesized
   * - 28
     - ECO stage with the V0 query on the route stage's database of Run 22
       (three nets routed again); route stage from the same shift_hold
       database with detailed routing from M2 (runs/28-eco-v0-crossings.rst)
     - +62.8 after the ECO; +61.8 routed from M2 (flow); +7.0 routed from
       M2 (sign-off)
     - 0
     - +2.8; +1.5 routed from M2 (flow); +5.4 routed from M2 (sign-off)
     - none
     - 0
     - 64,322 cells, 11,035 um2, 55.7%
   * - 29
     - the RTL of release 1.1 (late second beats, swap guard) through the
       flow of release 1.0 in a worktree, to GDS; ``--only
       slack,electrical`` pass (runs/29-late-beat-rtl.rst)
     - +6.2 (``d2d_tx1_data[1]``, sign-off, SS)
     - 0
     - +5.4 (sign-off, FF)
     - none
     - 0
     - 49,478 synthesized cells; 59,632 placed, 53.9%
   * - full05
     - ``make signoff`` with ``--record`` from a clean clone of 81a5c35,
       SIGNOFF PASS, release 1.1 (runs/30-signoff-full05.rst)
     - +8.8 (``d2d_tx0_data[4]``, transmit window at SS)
     - 0
     - +3.7 (``mesh_req_data[68]`` at FF)
     - none
     - 0 (drc and routing pass)
     - 49,336 synthesized cells; 63,941 routed, 10,993 um2, 55.6%; 3,340
       hold buffers
   * - rel11
     - ``make signoff`` with ``--release`` in a fresh clone of 94d204b on
       the layout of full05, SIGNOFF PASS with the lock and record
       compared, release 1.1 (runs/31-release-1.1.rst)
     - as full05 (record compared)
     - 0
     - as full05
     - none
     - 0 (drc and routing pass)
     - as full05
   * - 32
     - the RTL of release 1.1 to GDS with 82 spare islands, in a worktree;
       ``--only placement,structure,crossings,equiv,rtl,slack,electrical``
       pass (runs/32-spares.rst)
     - +7.4 (``d2d_tx0_data[22]``, transmit window at SS, sign-off); +54.6
       (flow)
     - 0
     - +7.1 (sign-off, FF); +7.4 (flow)
     - none (493 edges over the adjusted capacity, all with free tracks)
     - 0 (83 in the first pass)
     - 49,348 synthesized cells; 60,573 placed with 1,230 spares, 54.4%;
       65,483 routed, 11,186 um2, 56.2%; 3,752 hold buffers
   * - 33
     - metal-only ECO on the routed layout of the release 1.2 candidate
       (f97c3dd): ``STATUS`` bit 4 from five spares, metal revision 1, 14
       nets routed again; ``--only frozen,equiv,gatesim,slack,drc,lvs``
       pass (runs/33-metal-eco-rehearsal.rst)
     - +84.5 (flow), +7.8 (sign-off, SS), both as the base
     - 0
     - +8.8 (flow), +5.6 (sign-off, FF, shift)
     - none
     - 0 (drc passes)
     - no cell added, moved or resized; wires on M2 to M6
   * - rel12rec
     - ``make signoff`` with ``--record`` from a clean clone of 14f2205
       with an empty build, SIGNOFF PASS with the lock compared, release
       1.2 (runs/34-signoff-rel12rec.rst)
     - +7.8 (``d2d_tx1_data[30]``, transmit window at SS); +80.7 on core
       paths
     - 0
     - +5.4 (shift, FF), +8.4 (functional, FF)
     - none
     - 0 (drc and routing pass)
     - 49,403 synthesized cells; 60,906 placed with 1,230 spares, 54.4%;
       65,273 routed, 11,144 um2, 56.1%; 3,492 hold buffers
   * - rel12
     - ``make signoff`` with ``--release`` from a clean clone of bd592b8
       with an empty build, SIGNOFF PASS with the lock and record
       compared, release 1.2 (runs/35-release-1.2.rst)
     - as rel12rec (same final DEF, record compared)
     - 0
     - as rel12rec
     - none
     - 0 (drc and routing pass)
     - as rel12rec
   * - 36
     - the flow's ECO stage on the metal ECO's database of Run 33, with
       the list of the spares it connected; base flow rebuilt from the
       floorplan, final DEF byte for byte rel12rec's
       (runs/36-eco-stage-metal.rst)
     - +84.5 (flow), as Run 33
     - 0
     - +8.8 (flow), as Run 33
     - none
     - no routing needed (0 V0 crossings)
     - as Run 33, DEF unchanged by the stage
   * - 37
     - far_room with 17 directed tries at far work one over the limit;
       ``make far-room-fault`` fails a limit of 7 at seeds 1 to 3 and the
       RTL passes (runs/37-far-room-limit.rst)
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - bench and probe only
   * - 38
     - the testbench of release 1.2 made whole (own must-hit judgement,
       release from the design description, far_room tries, pin-placed
       table initializations, better tests for the survivors of two more
       mutant draws); sign-off design, bench, gatesim, mutants, coverage
       and power pass (runs/38-bench-release-1.2.rst)
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - testbench only
   * - 39
     - sign-off's DRC deck on release 1.2's GDS, default draw and seeds
       101 to 112 (runs/39-drc-draws.rst)
     - as rel12rec
     - 0
     - as rel12rec
     - as rel12rec
     - 0 in 13 draws, 283 of 368 windows
     - as rel12rec
   * - 40
     - release 1.2.1: metal-only ECO of release 1.2 from five spares of
       islands 35 and 40, metal revision 1; 13 nets changed, masks M2 to
       M5 and V1 to V4; frozen, slack, routing, lvs and drc (default and
       seeds 101 to 103) pass on it (runs/40-metal-eco-1.2.1.rst)
     - +84.5 (core_clk, ECO stage)
     - 0
     - +8.8 (fast)
     - incremental, none
     - 0
     - as release 1.2; 5 spares and the revision bit's tie-high cell connected
   * - rel121rec
     - release 1.2.1 signed off: ``make signoff --record`` from a clean
       clone of a832b84, SIGNOFF PASS and every own check
       (runs/41-signoff-rel121rec.rst)
     - +7.8 (func SS)
     - 0
     - +5.4 (shift FF)
     - none
     - 0
     - 65,273 cells, 56.1%
   * - rel121
     - release 1.2.1's release bars: ``make signoff --release`` from a
       clean clone of f80f007, SIGNOFF PASS with lock and record compared,
       every own check; final DEF byte for byte rel121rec's
       (runs/42-release-1.2.1.rst)
     - +7.8 (func SS)
     - 0
     - +5.4 (shift FF)
     - none
     - 0
     - 65,273 cells, 56.1%
   * - 43
     - simulation only: the five faults of release 1.2.1, a test for each
       that fails on its RTL and passes on release 1.3's
       (runs/43-faults-1.2.1.rst)
     - not a layout run
     - -
     - -
     - -
     - -
     - -
   * - 44
     - release 1.3's layout from synthesis to GDS, ECO stage; port
       buffers held through timing-driven global placement
       (runs/44-layout-1.3.rst)
     - +75.6 (core_clk, ECO stage)
     - 0
     - +1.7 (fast)
     - none
     - 0
     - 65,564 cells, 56.3%
   * - rel13rec
     - release 1.3 signed off: ``make signoff --record`` from a clean
       clone of e358fdf, SIGNOFF PASS and every own check
       (runs/45-signoff-rel13rec.rst)
     - +7.6 (func SS)
     - 0
     - +7.0 (shift FF)
     - none
     - 0
     - 65,564 cells, 56.3%
