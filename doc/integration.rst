Integration notes
=================

These notes are for the chip team that places eight copies of
``boaster_fmc`` and connects them to the mesh, the HBM controller, the
die-to-die PHY and the PCIe complex.

Near port
---------

The HBM controller must answer every near request exactly once, a read with
two beats and a write with one beat, and must drop every request and answer
of this port while ``core_rst_n`` is low. The block never lowers
``near_rsp_ready`` when it is out of reset. Requests with the same line
address must be carried out in the order in which their last beats are
taken.

The sustained rate of one request every two core cycles on near-memory tag
hits holds while the near round trip, from the request's last beat taken to
the first answer beat, is at most ``2 * TRACKER_ENTRIES - 12`` core cycles
(4 cycles with the 8 entries built). Beyond it the rate is set by the
entries in flight, about ``TRACKER_ENTRIES / (12 + round trip)`` requests a
cycle, for example 111 per 1000 cycles at a 60-cycle round trip. A build
with 16 entries holds the full rate up to a 20-cycle round trip, at about
17,000 more placed cells. The bench
measures both (``workload`` and ``round_trip`` runs).

Far port and PHY
----------------

The PHY sits south of the block. Its black-box views are the Verilog model
``views/d2d_phy.v``. The LEF abstract, with the mirror of the block's south
pins, and the Liberty view with the lane windows are not written yet.

The PHY must drive each receive lane's data and valid so that they are
stable from 450 ps before to 400 ps after the rising edge of the lane clock
at the block's pins, and must take each transmit lane within 50 ps of its
forwarded clock. The far side must answer every request once, never refuse
a flit, and on a flush drop its partial message and every answer not yet
sent before it acknowledges.

Resets
------

The three resets may be asserted and released in any order. The mesh and
near port agents belong to the core reset domain: requests outstanding at a
core reset are dropped without answers. After power-up, and before any mesh
traffic, software must initialize the remap table with ``INIT_FIRST``,
``INIT_COUNT`` and ``INIT_START`` and wait for ``STATUS`` bit 0 to clear.
It must never do so after a core reset alone, since the table holds the only
record of earlier swaps.

Feed-through
------------

``ft_out_valid`` and ``ft_out_data`` follow ``ft_in_valid`` and
``ft_in_data`` by exactly two core-clock cycles. The bus enters at the lower
middle of the west edge and leaves at the same height on the east edge, so
the neighbours' pins line up with it.
