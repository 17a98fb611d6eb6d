Run 03: clock trees and the SRAM clock pins
===========================================

flow/cts.tcl builds every tree in one call with ``BUFx12_ASAP7_75t_L``,
clock wires estimated on M5 and ``-max_skew 60`` (ps), which leaves 20 ps of
the 80 ps core limit for routing. The SRAM clock pins are taken off
``core_clk`` before the tree is built and put back after it. Each transmit
lane gets its own leaf buffer ahead of the tree, driving its 33 output flops
and its forwarding clock gate.

Cause
-----

In the first run each SRAM clock pin was joined to the nearest net of the
core tree that had a register on it. Clock gates count as registers in the
library, so some SRAMs landed on nets near the root, and the others loaded
a register leaf with 25 fF a pin (two pins on a register file). The clock
check (placement parasitics, slow corner) read::

    FAIL core_clk skew at slow: 135.6 ps, limit 80
    FAIL core_clk insertion at slow: 359.1 ps, limit 350
         223.5  u_tag_pipe.u_counters.u_count_ram1.u_ram/clk
         359.1  u_tag_pipe.u_counters.candidate_valid$_SDFF_PP0_/CLK

Hold repair with a 15 ps margin then stopped at its buffer limit after
12,690 buffers.

Fix
---

Each SRAM now gets a leaf buffer of its own, a copy of the nearest register
leaf's buffer, driven from that leaf's parent net and placed at the SRAM's
clock pin. Leaves that drive only clock gates or SRAMs are not taken. The
SRAMs are then clocked at the depth of the registers. The hold margin is
5 ps: almost all hold ends are scan shift paths between neighbouring flops
on different leaves, and a larger margin pads every one of them.

.. list-table:: Core tree after the tree, before repair (placement parasitics, derates off)
   :header-rows: 1

   * - measure
     - SRAMs on register leaves
     - SRAMs on leaves of their own
   * - skew, slow
     - 135.6 ps
     - 35.7 ps
   * - insertion, slow
     - 359.1 ps
     - 332.2 ps
   * - skew, fast
     - not measured
     - 30.0 ps
   * - insertion, fast
     - not measured
     - 203.9 ps
   * - receive lane spread, slow
     - 9.9 to 17.5 ps
     - 7.3 to 16.9 ps
   * - hold buffers (margin)
     - 12,690, stopped at the limit (15 ps)
     - 9,792 (5 ps)

The tree builder reports ``core_clk`` at 303 to 328 ps with 24 ps of skew,
and 68 ps by the timer with derates. After repair the stage reads +62.8 ps
of setup at the slow corner and +6.5 ps of hold at the fast one (estimated
wires), with the transmit lane outputs left out (Run 04).

On the routed layout of run 08 (``make check-clocks``, extracted, one
corner loaded, derates off) the trees read:

.. list-table:: Clock measurements after routing, run 08
   :header-rows: 1

   * - measure
     - limit
     - slow
     - fast
   * - core_clk skew
     - 80 ps
     - 43.9 ps
     - 29.5 ps
   * - core_clk insertion
     - 350 ps
     - 296.0 ps
     - 174.1 ps
   * - receive lane spread, worst lane
     - 25 ps
     - 15.2 ps
     - 7.9 ps
   * - transmit bit-to-clock margin, worst lane
     - 0 ps
     - 31.1 ps
     - 40.4 ps

Run 06 read 49.6 ps of skew and 321.2 ps of insertion at slow. Run 08 was
synthesized and placed again from newer RTL, so its tree is not the same
one. On run 05e the earliest core pins were three of the lockup latches
(274 to 281 ps at slow).

The 9,792 hold buffers are a sixth of the design's cells (run 08: 8,848 in
the tree stage and 1,650 more on global routes). Reordering the
chains by leaf after the tree would remove most of the shift paths that
need them; that was not tried.
