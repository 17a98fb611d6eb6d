Run 28: V0 crossings found by query
===================================

The ECO stage of release 1.0 routed one net again, ``net10234``, because
sign-off's DRC had marked it under rule V0.M1.AUX.3. That DRC checks 74 of
the die's 368 windows, so the stage now finds every such crossing by a
query of the routed database (layout flow document, section ECO), and the
route stage routes in detail from M2 up. Run 28 ran the new stage on the
route stage's database of Run 22 (release 1.0), then the route stage with
the new setting on the same ``shift_hold`` database.

Crossings on the release 1.0 layout
-----------------------------------

The query read the route stage's database of Run 22::

    eco: 233940 routed M1 shapes, 70823 pin V0 cuts touched by them, 3 with no free edge
    eco: V0 crossing on _016658_ at _081406_/A1, V0 at (17.685, 138.375), M1 over it: via pad, wire
    eco: V0 crossing on net9026 at _062943_/A2, V0 at (192.324, 18.224), M1 over it: via pad, wire
    eco: V0 crossing on net10234 at _075793_/A1, V0 at (189.189, 104.895), M1 over it: via pad, wire

Each is a vertical M1 wire on the track over the cut, with a V1 via at
each end, across the horizontal finger of an ``AO21x1`` A1 pin or an
``OAI21x1`` A2 pin. The rule's line of the flow's KLayout deck was run by
hand over the whole die, in 15 um tiles, on each layout's GDS streamed by
flow/gds.py. It marked the same three cuts on the route stage's layout,
and on release 1.0's final layout (the DEF of its ECO stage, streamed
again) the two that its ECO stage had left::

    (17.676,138.366;17.676,138.384;17.694,138.384;17.694,138.366)
    (192.315,18.215;192.315,18.233;192.333,18.233;192.333,18.215)

Release 1.0's GDS therefore breaks V0.M1.AUX.3 twice, in windows that
sign-off did not sample.

The new stage routed the three nets again from M2::

    eco: routing 3 nets again from M2: _016658_ net10234 net9026
    [INFO DRT-0199]   Number of violations = 0.
    eco: 233927 routed M1 shapes, 70819 pin V0 cuts touched by them, 0 with no free edge

Its DEF differs from the route stage's in the wiring of those three nets
alone, and its timing summary equals that of release 1.0's ECO stage. The
stage took 30 s on four cores. Run again on its own output, it found no
crossing, and wrote a DEF and a database identical to its input, byte for
byte. Sign-off's DRC (``signoff run --only drc``) passed on the GDS of
the new ECO stage::

    PASS  drc          3 of 3 items passed, 1399 s
            note: the deck ran on 74 of the die's 368 windows; --seed draws others

.. list-table:: Release 1.0 layout, route stage against ECO stage
   :header-rows: 1

   * - figure
     - route stage
     - release 1.0 ECO
     - new ECO
   * - crossings found by the query
     - 3
     - not run
     - 0
   * - V0.M1.AUX.3 markers of the deck over the whole die
     - 3
     - 2
     - 0
   * - nets routed again
     - none
     - 1
     - 3
   * - router violations
     - 0
     - 0
     - 0
   * - setup at SS, hold at FF (flow, extracted)
     - +62.8 ps, +2.8 ps
     - +62.8 ps, +2.8 ps
     - +62.8 ps, +2.8 ps

Fault case
----------

``make eco-fault`` took the new ECO's database, on which the check alone
passed, and drew an M1 wire across an ``AO21x1`` A1 finger over its cut::

    eco fault: M1 wire on _009766_ across _050986_/A1
    eco: V0 crossing on _009766_ at _050986_/A1, V0 at (73.575, 71.955), M1 over it: wire
    eco-fault: the crossing on _009766_ was caught
    eco-fault: the stage routed that net again and left no crossing

With an empty V0 table the stage stopped (``the V0 table has no cell
SDFHx1_ASAP7_75t_L``), and with none it could not source the table.

Routing from M2
---------------

The route stage with detailed routing from M2 up routed clean on its first
pass (5,698 violations after the first iteration, 0 after the seventh) and
drew no M1 wire. The query found no crossing among its via pads (227,002
M1 shapes, 61,699 cuts touched), the deck's rule marked nothing over the
whole die, and the ECO stage wrote its DEF out unchanged. Sign-off's
slack, electrical and DRC checks passed on it (``signoff run --only
slack,electrical`` and ``--only drc``, the DRC on 74 of 368 windows), and
``make eco-fault`` passed on its ECO database as well.

.. list-table:: Detailed routing from M1 against from M2
   :header-rows: 1

   * - figure
     - from M1 (Run 22, full04)
     - from M2 (run 28)
   * - router violations
     - 0
     - 0
   * - M1 wire
     - 2,690 um
     - 0
   * - V0 crossings, query and deck
     - 3
     - 0
   * - setup at SS, hold at FF (flow, extracted)
     - +62.8 ps, +2.8 ps
     - +61.8 ps, +1.5 ps
   * - setup, hold (sign-off, worst of modes and corners)
     - +8.1 ps, +7.7 ps
     - +7.0 ps, +5.4 ps
   * - cells, area
     - 64,322, 11,035 um2
     - 64,322, 11,035 um2

Not run
-------

The whole sign-off did not run on either layout of this record: only its
DRC on both, and its slack and electrical checks on the layout routed from
M2, whose hold margin at sign-off fell from +7.7 to +5.4 ps. The deck's
V0.M1.AUX.3 line was run alone, outside sign-off, and its script is not
kept. The query takes the cells' pins from their LEF, which matched the
layouts at every cut that it compared with the deck, but was not held to
the layouts cell by cell. The stage's failure on a crossing left after
routing again was not seen, since no case leaves one.
