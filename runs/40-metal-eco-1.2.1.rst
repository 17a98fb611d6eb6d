Run 40: release 1.2.1, the metal-only ECO of release 1.2
=======================================================

Run 40 built release 1.2.1 on release 1.2's routed database and checked
it before the sign-off of record. The RTL fix (design review R33) takes
the table-write term out of the swap cancel and sets the table write
pending again on an error answer. The ECO (eco/metal_eco.tcl, layout flow
document, Metal-only ECO) builds the same logic from five spare cells of
islands 35 and 40 and moves the metal revision to 1. ``make
release-1.2.1`` on eight threads rebuilt it in under a minute from
``make release-1.2``'s tree, and wrote the final DEF with sha256
c2d8c2ad02d2177a..., the same at every rebuild since commit 257e941.

First build and its masks
-------------------------

The first build took the error flag from ``net5647``, the buffered copy
that feeds the cancel's AO332. Near island 40 that net runs only on M7,
so its new branch was 8.2 um of M6 down from the M7 trunk. A rerouted
net, ``eco_table_commit_or_retry``, also took a one-track jog on M6. The
comparison of release 1.2's GDS with the ECO's (``make metal-eco-masks``)
found 11 layers changed, M2 to M6 and V1 to V6. The second build takes
the flag from the register's own QN (``_016637_``, M2 and M3 only)
through the island's spare ``INVx3``, and holds the nets that are routed
again whole to M2 to M5 with the router's rule for single nets (a hook
in tools/). The detailed router could not be held there as a whole: with
M5 as its top layer it routes again every net that has wire above.

.. list-table:: Layers whose drawn shapes changed, release 1.2 against 1.2.1 (``make metal-eco-masks``)
   :header-rows: 1

   * - layer
     - polygons differing, first build
     - polygons differing, release 1.2.1
   * - M2
     - 87
     - 89
   * - V1
     - 28
     - 29
   * - V2
     - 44
     - 46
   * - M3
     - 89
     - 100
   * - V3
     - 14
     - 19
   * - M4
     - 38
     - 50
   * - V4
     - 10
     - 13
   * - M5
     - 21
     - 18
   * - V5
     - 3
     - 0
   * - M6
     - 6
     - 0
   * - V6
     - 1
     - 0

M1, M7 and above, and every base layer of the 39 in the files are the
same. The masks to make again are the eight of M2 to M5 and V1 to V4.

Wires
-----

Thirteen nets changed their wires and no other net's wire moved; the
ECO's own comparison of every signal net's shapes would have stopped the
build otherwise::

    _016637_                         branched      23 shapes before,      0 removed,     12 added,    9.072 um before,   21.690 um after
    _021260_                         rerouted      14 shapes before,      6 removed,      5 added,    2.934 um before,    2.934 um after
    _021261_                         branched      60 shapes before,      1 removed,      9 added,   35.381 um before,   36.119 um after
    _021262_                         rerouted       3 shapes before,      3 removed,      0 added,    0.234 um before,    0.000 um after
    _021766_                         rerouted      24 shapes before,     21 removed,     17 added,   14.448 um before,   16.242 um after
    eco_near_rsp_error               rerouted       0 shapes before,      0 removed,      7 added,    0.000 um before,    0.540 um after
    eco_table_commit_or_retry        rerouted       0 shapes before,      0 removed,     20 added,    0.000 um before,   11.262 um after
    eco_table_retry                  rerouted       0 shapes before,      0 removed,     16 added,    0.000 um before,   11.984 um after
    eco_table_retry_n                rerouted       0 shapes before,      0 removed,     13 added,    0.000 um before,    1.782 um after
    spare_35_tie_low_net             branched      47 shapes before,      0 removed,     13 added,    4.107 um before,   13.845 um after
    spare_40_tie_high_net            rerouted      54 shapes before,     31 removed,     24 added,    5.057 um before,    4.967 um after
    spare_40_tie_low_net             rerouted      36 shapes before,     19 removed,     22 added,    3.504 um before,    3.976 um after
    u_apb_regs.u_metal_bit_0.level   rerouted       5 shapes before,      5 removed,      9 added,    0.252 um before,    0.504 um after

The one shape that ``_021261_`` lost is an M5 segment that the router
split where the branch joins, and the two pieces cover it exactly. The
nets routed again whole are short and local, none a clock or a reset.
``make metal-eco-wire-fault`` showed the check stopping the ECO when the
wire of an untouched net (``_021768_``) or of a branched one
(``_016637_``) was taken off before routing. The flow's ECO stage found
no V0 crossing (229,628 routed M1 shapes, 63,408 pin V0 cuts touched, 0
with no free edge) and wrote the layout out unchanged. ``make
metal-eco-spare-fault`` and ``make metal-eco-v0-fault`` passed on the
ECO's database.

Timing of the changed paths
---------------------------

The stage's extracted summary equals the base's: +84.5 ps setup at SS
and +8.8 ps hold at FF. Through the changed pins, the error flag into
``table_pending`` has +852.3 ps setup at SS and +76.6 ps hold at FF, the
paths into ``_081108_`` A3 and B2 at least +687.1 ps setup and +76.5 ps
hold, and the cancel's C1 now sits on a tie cell.

The worst path through each net that the ECO routed, read by hand with
the flow's extraction of each layout (the ECO's and release 1.2's), one
script loading both corners (ps)::

    net                         setup at SS, 1.2 -> 1.2.1     hold at FF, 1.2 -> 1.2.1
    _016637_ (branched)         393.2 -> 365.8 (swap_wake)    18.9 -> 26.9 (port_line[136] SI)
    _021261_ (branched)         111.1 -> 106.6                68.5 -> 76.5
    _021260_ (rerouted)         484.0 -> 488.3                50.2 -> 50.1
    _021766_ (rerouted)         277.8 -> 687.1                99.9 -> 100.8
    eco_near_rsp_error          852.3                          76.6
    eco_table_retry_n           687.1                          76.6
    eco_table_retry             687.1                          79.0
    eco_table_commit_or_retry   690.1                          76.5

The branch and the inverter's load cost the error flag's QN 27.4 ps of
setup, with 365.8 ps left. ``_021766_`` gained setup because its path
into the far lines' pending bits went with the cancel term.

Sign-off on the ECO before the record
--------------------------------------

On the ECO's layout (wt-eco at 257e941, the DEF above),
``signoff run --only slack,clocks,routing,antenna,lvs,electrical,structure,frozen,placement,macros,grid``
with five jobs passed each check it finished, and was stopped before
clocks and antenna ended, after 75 minutes, to leave the machine to the
sign-off of record, which runs both::

    PASS  placement    4 of 4 items passed, 143 s
    PASS  grid         7 of 7 items passed, 156 s
    PASS  structure    7 of 7 items passed, 187 s
    PASS  frozen       7 of 7 items passed, 417 s
    PASS  lvs          7 of 7 items passed, 517 s
    PASS  macros       11 of 11 items passed, 903 s
    PASS  electrical   13 of 13 items passed, 904 s
    PASS  slack        39 of 39 items passed, 907 s
    PASS  routing      6 of 6 items passed, 1073 s

The frozen check kept the base layers, placement, clock tree, ports,
pins, pin order and outline with 0 changes each, and counted 1 cell added
and 1 removed, 0 resized or moved and 13 nets rerouted. With the revision
bit's move undone in a copy of the final DEF (its net back on
``u_apb_regs.u_metal_bit_0.u_tie_low``), the same check counted 0 added
and 0 removed, so the two cells are that bit's tie cells: the tie-high
cell, connected by the change, counts as added, and the tie-low cell,
left without a connection, as removed.

The default draw of sign-off's DRC deck passed on the ECO's GDS, but it
reaches only one of the six windows of the die grid (23 by 16) that hold
the changed shapes, the revision bit's. The draws of Run 39 whose
windows cover the other five, seeds 101, 102 and 103 (window by window
from Run 39's cut copies), passed on the ECO's GDS too, three jobs each::

    seed 101: PASS  drc          3 of 3 items passed, 2246 s
    seed 102: PASS  drc          3 of 3 items passed, 2250 s
    seed 103: PASS  drc          3 of 3 items passed, 2335 s

Function
--------

On the release 1.2.1 RTL and testbench, sign-off's design, bench and
coverage passed (100% of 1,668 lines, 99.59% of 739 branches), and the
mutant draws caught 29 of 30 and 19 of 20 (default; survivors 1 and 96),
28 of 30 and 19 of 20 at seed 2 (6, 23, 99) and at seed 3 (3, 15, 91),
the survivors argued before (Boaster-FMC verification, Other draws). No
draw placed a mutant in the changed table-write logic. ``make
reset-check corner-runs strict-count far-room-fault hit-bound-fault
table-write-resend`` passed, and with the work limit of 7 far_hit_bound
now fails on 29, 19 and 25 hits at seeds 1 to 3, the strict count's
figures. ``make model model-fault`` passed with the table write's error
answer in both protocol models (commit cd5e0f8, Boaster-FMC protocol
check).
