Run 33: metal ECO rehearsal
===========================

Run 33 rehearsed a metal-only ECO with the stage in eco/ (layout flow
document, section Metal-only ECO) on the routed layout of the release 1.2
candidate, commit f97c3dd, whose final DEF this worktree's own build
reproduced byte for byte. The change raises the metal revision to 1 and
makes ``STATUS`` bit 4 a flag that a swap was cancelled since the last
core reset, built from the spare cells of one island. ``make metal-eco``
ran on six threads, and ``make metal-eco-signoff`` (``signoff run
signoff/boaster_fmc_eco.toml --only frozen,equiv,gatesim,slack,drc,lvs``,
6 jobs) passed all six checks. A first rehearsal ran on a copy of the
spares layout of Run 32, which held no metal revision cells.

The change
----------

The patched RTL (eco/rtl.patch) adds the register ``swap_cancel_seen`` to
the core's register block, set by the cancel pulse and cleared by the core
reset, and reads it as ``STATUS`` bit 4. The patched testbench
(eco/bench.patch) reads bit 4 as 0 after reset in the apb run, as 0 before
the first cancel and 1 after it in the swap_cancel run, still 1 after a
later committed swap, and 0 again after a core reset at the end of that
run. Both patched runs passed in four states on the patched RTL, and the
swap_cancel run failed on the unpatched RTL (then release 1.1's) with
three errors::

    2955.000 ns ERROR APB register 01c reads 00000000, expected 00000010
    6875.000 ns ERROR APB register 01c reads 00000000, expected 00000010
    18105.000 ns ERROR APB register 01c reads 00000000, expected 00000010

All twelve runs passed on the patched RTL. The RTL patch also sets
``METAL_REVISION`` to 1, which the moved tie cell gives in the layout, and
every run of the ECO's design description passes ``+metal_revision=1`` to
the testbench's ``REVISION`` check. All twelve four-state runs passed on
the patched copy of the release 1.2 candidate with that plusarg.

In gates the flag is a spare ``SDFH`` whose ``QN`` is the flag, so the
flop holds it inverted. An ``OAI21`` gives its ``D`` from the flag, the
cancel pulse and the core reset. A ``NOR2`` of ``QN`` of
``request_status`` and the inverted read enable is high while a
``STATUS`` read is taken, and an ``AOI21`` with an inverter adds the flag
to the old ``D`` logic of ``read_data[4]``.

Release 1.2 candidate
---------------------

The stage moved the revision bit and reconnected sixteen
pins of five spares of island 50 and the data pin of ``read_data[4]``::

    metal eco: u_apb_regs.u_metal_bit_0.u_tie_low/L from u_apb_regs.u_metal_bit_0.level to open
    metal eco: u_apb_regs.u_metal_bit_0.u_tie_high/H from open to u_apb_regs.u_metal_bit_0.level
    metal eco: spare island 50, 11.7 um from u_apb_regs.u_reg_core.read_data\[4\]$_SDFFE_PP0P_
    metal eco: reset net net8137, 10.7 um from spare_50_oai21, 35.0 um of wire
    metal eco: cancel net _025846_, 12.9 um from spare_50_oai21, 5.6 um of wire
    metal eco: status_n net _016711_, 3.9 um from spare_50_nor2, 13.6 um of wire
    metal eco: enable_n net net6169, 4.8 um from spare_50_nor2, 1.9 um of wire
    metal eco: clock net clknet_leaf_94_core_clk, 8.5 um from spare_50_flop_0, 39.0 um of wire

Five nets are new (``eco_swap_cancel_seen``, ``eco_swap_cancel_next``,
``eco_status_read``, ``eco_read_data_4_n``, ``eco_read_data_4``), and nine
existing nets gained or lost a pin: the five tapped nets, bit 4's old
``D`` net ``_025492_``, the island's two tie nets and the revision bit's
net. The router left one violation after its first pass and none after
the second. The wires of exactly these 14 nets changed, no other net's
wire moved, and M7 kept every wire:

.. list-table:: Wire length per layer, release 1.2 candidate (um)
   :header-rows: 1

   * - layer
     - before
     - after
     - change
   * - M2
     - 109,537.156
     - 109,534.286
     - -2.870
   * - M3
     - 177,328.221
     - 177,319.419
     - -8.802
   * - M4
     - 188,348.859
     - 188,383.732
     - +34.873
   * - M5
     - 145,009.809
     - 145,035.666
     - +25.857
   * - M6
     - 157,655.619
     - 157,681.395
     - +25.776
   * - M7
     - 69,389.568
     - 69,389.568
     - 0

Three nets reached M6, although their global routes stayed on M2 to M5:
the new ``eco_read_data_4`` (8.7 um of M6), the cancel tap ``_025846_``
(7.7 um) and the reset tap ``net8137`` (9.4 um). Each tapped net is routed
again whole, so the reset leaf (35 um of wire) and the clock leaf (39 um)
take new tracks along their whole length. The clock leaf moved from
mostly M2 and M3 (11.5 and 17.1 um) to mostly M4 and M5 (24.8 and
22.3 um). The earlier tries of this run show what the two rules in the
script bought: with the flow's own layers for global routing (M6 and M7
for clock nets) the changed nets reached M7 as well, and with the
detailed router held to M5 it counted the M6 and M7 wires already there
as violations (51,974 after its last pass), so the stage stopped.

The flow's extracted summary was the same as the base's (+84.5 ps setup
at SS, +8.8 ps hold at FF). The new paths had room: the flag's hold
+30.2 ps and the read data bit's hold +36.8 ps at FF, setup +294.4 ps
into ``read_data[4]`` from the core and +617.1 ps into the flag at SS.
The V0 query of the ECO stage, run by hand on the result, found no
crossing::

    eco: 229631 routed M1 shapes, 63410 pin V0 cuts touched by them, 0 with no free edge

``make metal-eco-bits`` passed, with bit 0 now at level 1::

    PASS metal bit 0 net: level 1, u_apb_regs.u_metal_bit_0.level: 1 driver, 2 loads, reaches u_apb_regs.apb_prdata\[0\]$_SDFFE_PP0P_

Sign-off
--------

``make metal-eco-signoff`` passed every check that it runs, so the verdict
is PARTIAL only because of ``--only``::

    PASS  frozen       5 of 5 items passed, 504 s
    PASS  slack        39 of 39 items passed, 531 s
    PASS  lvs          7 of 7 items passed, 692 s
    PASS  equiv        6 of 6 items passed, 722 s
    PASS  gatesim      24 of 24 items passed, 1528 s
    PASS  drc          3 of 3 items passed, 1936 s
            note: the deck ran on 74 of the die's 368 windows; --seed draws others
    SIGNOFF PARTIAL boaster_fmc_eco (not signed off): 6 passed; not run: lock, design, bench, ...

The frozen check kept the base layers, ports, pins, pin order and outline
with 0 changes each, and counted 14 nets rerouted and no cell resized or
moved. Its figures also count one cell added and one removed, which the
report does not name. The only cells whose connections went from none or
to none are bit 0's two tie cells, each of which has no pin but its
output, which fits that count. The equivalence check proved 16,980
registers' next states, the inverted flag among them, and 1,278 outputs
equal to the synthesized patched RTL. Gate simulation passed all twelve
runs with ``+metal_revision=1`` on both netlists from three random starts
and from all ones.

Sign-off's slack, by ``--only slack`` on the base layout and in the run
above, moved only in shift mode, by at most 0.9 ps. The worst paths lie in the
transmit lanes, the scan paths and the APB inputs, away from the change:

.. list-table:: Sign-off slack, release 1.2 candidate, base and ECO (ps)
   :header-rows: 1

   * - mode, corner
     - setup base
     - setup ECO
     - hold base
     - hold ECO
   * - func, SS
     - +7.8
     - +7.8
     - +20.8
     - +20.8
   * - func, TT
     - +11.4
     - +11.4
     - +14.4
     - +14.4
   * - func, FF
     - +12.5
     - +12.5
     - +8.4
     - +8.4
   * - shift, SS
     - +821.3
     - +822.2
     - +23.5
     - +22.6
   * - shift, TT
     - +873.8
     - +875.0
     - +14.4
     - +14.4
   * - shift, FF
     - +903.3
     - +903.0
     - +5.4
     - +5.6

Run again on its own inputs, the stage wrote the same DEF and GDS, byte
for byte, and took 28 s with the GDS on six threads.

First rehearsal on the spares layout
------------------------------------

The stage took island 50, 9.9 um from ``read_data[4]``, and 18 s on six
threads. It then chose each tapped net by distance alone::

    metal eco: spare island 50, 9.9 um from u_apb_regs.u_reg_core.read_data\[4\]$_SDFFE_PP0P_
    metal eco: reset net net9706, 4.3 um away
    metal eco: cancel net _025578_, 8.6 um away
    metal eco: status_n net _016711_, 5.7 um away
    metal eco: enable_n net _023044_, 6.6 um away
    metal eco: clock net clknet_leaf_33_core_clk, 4.0 um away
    metal eco: 13 nets to route: _016711_ _023044_ _025169_ _025578_ clknet_leaf_33_core_clk eco_read_data_4 eco_read_data_4_n eco_status_read eco_swap_cancel_next eco_swap_cancel_seen net9706 spare_50_tie_high spare_50_tie_low

Sixteen pins of five spares and the data pin of ``read_data[4]`` were
reconnected. Detailed routing left one violation after its first pass and
none after the second. The wires of exactly the 13 nets changed, and no
other net's wire moved. Nothing changed on M6 and M7:

.. list-table:: Wire length per layer, spares layout (um)
   :header-rows: 1

   * - layer
     - before
     - after
     - change
   * - M2
     - 97,572.162
     - 97,580.376
     - +8.214
   * - M3
     - 178,110.210
     - 178,111.680
     - +1.470
   * - M4
     - 195,964.264
     - 196,000.184
     - +35.920
   * - M5
     - 145,845.981
     - 145,852.053
     - +6.072
   * - M6
     - 157,970.939
     - 157,970.939
     - 0
   * - M7
     - 61,346.380
     - 61,346.380
     - 0

The flow's extracted summary kept setup at +45.3 ps (SS) and hold at
+7.4 ps (FF). The new paths had room: the flag's hold +28.6 ps at FF, the
read data bit's hold +38.7 ps, and setup +430.4 ps into ``read_data[4]``
from the core and +783.2 ps into the flag at SS. The V0 query of the ECO
stage, run alone on the result, found no crossing.

Its sign-off run
~~~~~~~~~~~~~~~~

``signoff run signoff/boaster_fmc_eco.toml --only
frozen,equiv,gatesim,slack,drc,lvs`` (6 jobs) passed slack, DRC and LVS,
and ended in errors on the other three::

    ERROR equiv        0 of 1 items passed, 87 s
            error run: yosys exited with 1: .../layout/final.v:246227: ERROR: Cannot add cell `\spare_0_tie_high' because a signal with the same name was already created at .../layout/final.v:64253.7-64253.23!
    ERROR frozen       0 of 1 items passed, 261 s
    ERROR gatesim      12 of 13 items passed, 807 s

The spares layout named each island's tie nets as its tie cells, so no
netlist of it could be read, the start of the frozen check included. Run
32 found the same and renamed the nets. With both DEFs renamed the same
way in copies (``spare_<island>_tie_high_net``), the three checks passed
on the copies::

    PASS  frozen       5 of 5 items passed, 207 s
    PASS  equiv        6 of 6 items passed, 222 s
    PASS  gatesim      24 of 24 items passed, 614 s

The frozen check counted no cell added, removed, resized or moved and 13
nets rerouted, and the equivalence check proved 16,982 registers' next
states, the inverted flag among them, equal to the synthesized patched
RTL. Sign-off's slack was the same as the base's, in every mode and
corner, by ``--only slack`` on each layout:

.. list-table:: Sign-off slack, spares layout, base and ECO (ps)
   :header-rows: 1

   * - mode, corner
     - setup base
     - setup ECO
     - hold base
     - hold ECO
   * - func, SS
     - +8.2
     - +8.2
     - +20.7
     - +20.7
   * - func, TT
     - +11.4
     - +11.4
     - +11.9
     - +11.9
   * - func, FF
     - +12.5
     - +12.5
     - +6.9
     - +6.9
   * - shift, SS
     - +799.0
     - +799.0
     - +25.9
     - +25.9
   * - shift, TT
     - +863.6
     - +863.6
     - +11.9
     - +11.9
   * - shift, FF
     - +896.1
     - +896.1
     - +6.9
     - +6.9

The worst paths are the transmit lane's, far from the change. This layout
held no metal revision cells, so the revision part of the stage was left
out of this run, and its bench did not read ``REVISION``.

Open and not run
----------------

- The ECO touches M2 to M6. A tapped net loses its whole wire and is
  routed again, so the long reset and clock leaves moved on every layer
  they used, and the detailed router put some of three nets on M6 although
  their global routes stayed below it. Holding the other wires as special
  nets in a scratch session, as a tool note describes, or taps with
  shorter nets would keep more masks. Neither was tried.
- The spare island's flop is clocked from a leaf that it shares with
  about 40 flops. The clock checks (``make check-clocks``) and the scan
  flush did not run on the ECO's layout, nor did sign-off's electrical,
  crossings, clocks, bench, mutants and coverage checks of the ECO's
  configuration. The new path from ``request_status`` into
  ``read_data[4]`` crosses from the APB domain under the existing
  qualified entry, which the crossings check did not judge here.
- The flow's spare check, which the ECO stage runs first, refuses a
  database whose spares have connected outputs, so flow/eco.tcl cannot
  take the ECO's database. Its V0 query ran by hand on a copy of the
  script without that check.
- The frozen check's figures count one cell added and one removed without
  naming them (see above), while every kept item shows 0 changes.
- The configuration leaves out the grid's feed points, so its power and
  drop checks are not meant to run. The record check did not run, and
  runs/signoff.csv holds no figures of the ECO.

Repeat on the release's files
-----------------------------

``make metal-eco metal-eco-bits`` in a checkout of commit d9e5e2c, on a
build whose final DEF is byte for byte run rel12rec's
(and that of ``make release-1.2``), wrote the same ECO DEF as this run,
byte for byte (sha256 ab451007af74), and the revision pairs passed with
bit 0 at level 1. The ECO's sign-off was not repeated there.

Further sign-off checks of the ECO
----------------------------------

``signoff run signoff/boaster_fmc_eco.toml --only
structure,crossings,electrical,bench`` on that layout passed all four: the
bench's twelve runs on the patched RTL with ``+metal_revision=1`` (21
items), structure (7), crossings (9; the new path from
``request_status`` into ``read_data[4]`` is found and falls under the
qualified entry for the register handshake's held data, as the path into
the other ``read_data`` bits does) and
electrical (13). The clock checks, the scan flush, mutants, coverage,
power and drop were not run on the ECO.

