Run 33: metal ECO rehearsal
===========================

Run 33 rehearsed a metal-only ECO with the stage in eco/ (layout flow
document, section Metal-only ECO). The change makes ``STATUS`` bit 4 a
flag that a swap was cancelled since the last core reset, built from the
spare cells of one island, and raises the metal revision to 1. The stage
first ran on a copy of the spares layout of Run 32 (release 1.1 RTL with
the spare islands, no metal revision cells), where only the logic change
could be made.

The change
----------

The patched RTL (eco/rtl.patch) adds the register ``swap_cancel_seen`` to
the core's register block, set by the cancel pulse and cleared by the core
reset, and reads it as ``STATUS`` bit 4. The patched testbench
(eco/bench.patch) reads bit 4 as 0 after reset in the apb run, as 0 before
the first cancel and 1 after it in the swap_cancel run, still 1 after a
later committed swap, and 0 again after a core reset at the end of that
run. Both patched runs passed in four states on the patched RTL, and the
swap_cancel run failed on the RTL of the base with three errors::

    2955.000 ns ERROR APB register 01c reads 00000000, expected 00000010
    6875.000 ns ERROR APB register 01c reads 00000000, expected 00000010
    18105.000 ns ERROR APB register 01c reads 00000000, expected 00000010

All twelve runs passed on the patched RTL.

In gates the flag is a spare ``SDFH`` whose ``QN`` is the flag, so the
flop holds it inverted. An ``OAI21`` gives its ``D`` from the flag, the
cancel pulse and the core reset. A ``NOR2`` of ``QN`` of
``request_status`` and the inverted read enable is high while a
``STATUS`` read is taken, and an ``AOI21`` with an inverter adds the flag
to the old ``D`` logic of ``read_data[4]``.

Spares layout
-------------

The stage took island 50, 9.9 um from ``read_data[4]``, and 18 s on six
threads::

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

Sign-off
--------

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
