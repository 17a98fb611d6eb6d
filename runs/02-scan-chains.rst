Run 02: scan chains stitched by location
========================================

flow/stitch.tcl stitches the 16,602 scan flops of the placed database into
16 chains, from ``scan_in[N]`` to ``scan_out[N]``. Each flop's clock is
traced from its clock port through buffers and clock gates. The reset
synchronizer flops are asynchronous-reset cells with no scan twin, so they
are never among the scan flops, and the script also drops any flop whose
name lies inside an ``fmc_reset_sync`` instance.

Cause
-----

The first ordering put the clocks one after the other along the south
edge (transmit, receive lanes 3 to 0, core, register access) and cut the
list into 16 equal pieces. Every crossing then got a lockup latch clocked
by the launching clock, so each receive lane clock drove one latch outside
the lane. The clock check counted it::

    FAIL d2d_rx0_clk reach at slow: 1 clock pins outside the lane
    FAIL d2d_rx1_clk reach at slow: 1 clock pins outside the lane

Fix
---

The core flops form one snake over 5.4 um bands from south to north, and
each smaller clock ends a chain behind a stretch of that snake: receive
lanes 0 to 3 end chains 0 to 3, the transmit clock chain 4 and register
access chain 15. Every crossing is then launched by the core, so all six
lockup latches (``DLLx1_ASAP7_75t_L``) are on ``core_clk`` and no lane clock
reaches anything outside its lane. Where a chain would end on a
synchronizer's first stage, the last flop that is not one is moved to the
end.

.. list-table::
   :header-rows: 1

   * - measure
     - first ordering
     - clocks ending chains
   * - flops per chain
     - 1,037 to 1,038
     - 1,037 to 1,038
   * - lockup latches
     - 6, four on receive lane clocks
     - 6, all on ``core_clk``
   * - receive lane clocks reaching outside their lane
     - 4 of 4
     - 0

``repair_design -case_ports`` added 21 buffers on the new long wires, and
the ``scan_en`` tree reaches all 16,602 flops and 71 clock gates through
1,088 buffers (counted by a trace from the port). A one-off trace of the
routed database of run 08, not kept as a check, followed every chain from
its ``scan_in`` pin through flops, lockup latches and the buffers and
inverter pairs that repair added: each holds 1,037 or 1,038 flops, and the
six latches sit in chains 0 to 4 and 15. Fourteen traces ended at their
``scan_out`` pin; for chains 10 and 15 the trace took a functional output
that the last flop also drives, so their last step was not confirmed. The chains were not shifted in
simulation; a flush test of the routed netlist is still open.
