Far port implementation
=======================

The far port (``u_far_port``, module ``fmc_far_port``) turns far requests
from the tracker and the swap engine into link messages, sends them on the
four transmit lanes, deskews and decodes the four receive lanes, and runs
the link flush. It spans six clock domains: ``core_clk``, ``d2d_tx_clk``
and the four receive lane clocks.

.. list-table:: Units
   :header-rows: 1

   * - instance
     - module
     - clock
     - function
   * - ``u_far_tx``
     - ``fmc_far_tx``
     - core
     - arbitration, message encoding, transmit FIFO writes
   * - ``u_tx_fifo``
     - ``fmc_async_fifo``
     - core to transmit
     - 8 entries of 257 bits (two flits and a flush mark)
   * - ``u_tx_framer``
     - ``fmc_tx_framer``
     - transmit
     - whole messages out of the FIFO, flush gap, one flit a cycle
   * - ``u_tx_lane0`` to ``u_tx_lane3``
     - ``fmc_tx_lane``
     - transmit
     - 33 output flops, forwarded clock gate and matched delay
   * - ``u_rx_lane0`` to ``u_rx_lane3``
     - ``fmc_rx_lane``
     - lane to core
     - capture flops, flit pairing, marker detection, lane FIFO of
       8 entries of 65 bits
   * - ``u_far_rx``
     - ``fmc_far_rx``
     - core
     - deskew, message decoding, response register
   * - ``u_link_flush``
     - ``fmc_link_flush``
     - core
     - flush state machine and flush number, ``link_up`` and ``link_flush``

Transmit path
-------------

Channel 0 (tracker) has priority over channel 1 (swap engine). The choice
is made only between messages. Once a write's first beat is taken, only
the second beat of the same channel is taken until the message is written.

Every transmit FIFO entry holds two flits, and a message is one or three
entries.

.. list-table:: Transmit FIFO entries
   :header-rows: 1

   * - message
     - entry 0
     - entry 1
     - entry 2
   * - read request
     - header, pad
     -
     -
   * - write request
     - header, line bits 127:0
     - line bits 383:128
     - line bits 511:384, pad
   * - flush
     - ``FLUSH_WORD`` on every lane, then ``{FLUSH_PREFIX, number}`` on
       every lane, flush mark set
     -
     -

The first entry is written on the edge that takes the first beat. This is
the transmit FIFO write that the far-hit bound counts to. Entry 1 is
written with the second beat and entry 2 in the following cycle, so a
first beat is never taken in the cycle after a write's second beat.
``req_ready`` for a first beat needs ``link_up`` and room for the whole
message (one or three entries). The room is registered from the previous
cycle's level and can only understate it.

The framer starts a message only when all its entries are in the FIFO, so
the flits of a message leave on consecutive cycles even when the second
beat of a write came late. Before a flush entry it waits for at least
``FLUSH_GAP`` cycles without a flit. The flit passes a clock-gated register
in the framer, which samples only entries that the pointers show written,
and then the lane flops at the pins.

Receive path
------------

Each lane captures data and valid in flops that take the pins directly.
Two consecutive valid flits form one 64-bit FIFO word, and an idle cycle
drops a half pair. A pair is marked as an acknowledgement marker when its
first word is ``FLUSH_ACK_WORD``, the upper 24 bits of its second word are
``FLUSH_ACK_PREFIX``, and the lane saw at least ``FLUSH_GAP`` idle cycles
before it since its reset. The low byte of the second word is the echoed
flush number, which the core side compares. Every message starts with a
header, whose lane words are never the acknowledgement word, so line data
cannot pose as a marker, and a lane that leaves reset inside a message
cannot take its data for one.

The core side pops the four lane FIFOs together, one 256-bit entry a cycle,
while the response register can take a beat. A read response (three
entries) gives two beats and a write response (one entry) gives one. A low
``rsp_ready`` stalls the pops, and the lane FIFOs absorb the stall only for
the time given below.

FIFO depths
-----------

The transmit FIFO has 8 entries. A slot is free again, as the core sees it,
about 10 ns after it was written: up to three transmit cycles for the write
pointer to reach the framer, two cycles to send the entry, up to three core
cycles for the read pointer to return and one cycle for the registered room.
The link sends one entry every 2 ns, so about five entries are in that loop
at full rate, and a write needs three free entries before its first beat is
taken. Eight entries keep back-to-back writes at one flit per transmit
cycle. Four entries would halve that rate.

Each lane FIFO has 8 entries. At full rate a lane writes one entry every
2 ns. As the lane sees it, an entry stays occupied for up to 3.5 ns until
its pointer reaches the core, one core cycle for the pop, the lane-to-lane
skew while the other lanes catch up, and up to 3 ns until the read pointer
is back in the lane domain. That is at most five entries for a skew of up to
1 ns. The core drains 1.7 flits per ns against 1.0 arriving, so the three
spare entries only absorb ``rsp_ready`` stalls. Four stall cycles (4.7 ns)
let in at most three entries. The owners may therefore hold ``rsp_ready``
low against an offered beat for at most four cycles in all between two
idle cycles of the receive path, in which no beat is offered and some lane
FIFO is empty. In an idle cycle the core has caught up with the lanes, so
the stalls before it leave no backlog after it. A cycle with no beat
offered while every lane FIFO holds an entry is not idle. The far port
drives ``rsp_receiving`` (``far_receiving`` at the tracker) high in every
cycle that is not idle, and low while the link is not running unless a
beat is offered. The swap engine never holds ``rsp_ready`` low, and the
tracker holds it for at most three cycles between idle cycles
(Boaster-FMC specification, Line buffer read ports).
The assertion ``rsp_stall_bounded`` checks the four cycles. A lane FIFO
write while it is full is dropped and fails an assertion, because the link
cannot be held back.

Flush state machine
-------------------

.. list-table:: States of ``u_link_flush``
   :header-rows: 1

   * - state
     - what happens
     - leaves for
   * - ``CUT``
     - ``link_up`` is low, and every lane entry is dropped. A response beat
       already offered stays until it is taken.
     - ``SEND`` once no beat is offered, pulsing ``link_flush``
   * - ``SEND``
     - lane entries are dropped. The flush entry is written once every link
       FIFO is out of reset, no write message is half written and the
       transmit FIFO has room.
     - ``ACK_WAIT`` with the flush entry written
   * - ``ACK_WAIT``
     - each lane drops entries up to a marked head that carries the flush
       number and holds it. A marked head with another number is dropped.
       When all four heads hold the right marker they are popped together.
     - ``UP`` on the four markers, ``CUT`` on a link FIFO reset
   * - ``UP``
     - ``link_up`` is high and messages are decoded.
     - ``CUT`` on a link FIFO reset, a marker or an unknown opcode

The state machine leaves core reset in ``CUT``, so every core reset starts a
flush. A marker seen while the link is up, on any lane and with any
number, drops the message being decoded and starts a new flush. So does a
header whose opcode is neither a read nor a write response, since the
decoder cannot know its length. In both cases ``link_flush`` tells the
owners to send every outstanding request again.

The flush number is an 8-bit register in ``u_link_flush``. It is
incremented in the cycle in which ``link_flush`` pulses, so the flush entry
and the comparison in ``ACK_WAIT`` use the number of the flush just started.
A core reset alone keeps it, so the flush that follows carries the next
number and an acknowledgement of the flush that the reset cut is dropped.

A marker with another number is dropped by its own lane rather than by all
four together. A second reset can restart the lane FIFOs while the
acknowledgement of the first flush passes, and a lane that leaves reset
inside its gap does not mark it. That acknowledgement then reaches some
lanes only, and dropping four heads together would drop the right marker
on the others and keep the link down until the next reset.

A number cleared by a link reset alone would repeat after a link reset
that cuts a flush, because the far side keeps the acknowledgements that it
owes across a link reset. The number is therefore cleared only while the
core and link resets are both low, as at power-up, and the first flush
after that carries 1. Where both are low together at a later time, with an
acknowledgement still owed, the block can take that acknowledgement for its
new flush. The new acknowledgement then arrives while the link is up and
starts another flush, after which every outstanding request is sent again.

For the owners, a request is lost when its response has not been completely
taken by the cycle in which ``link_flush`` is high. No response beat is
offered from that cycle until ``link_up`` rises, and no first beat is taken
while ``link_up`` is low. A read whose first response beat was taken before
``link_flush`` may never get its second beat, and is sent again like any
other lost request. An owner always offers the second beat of a write whose
first beat was taken. It is taken and sent when the message was not cut.
When a link or core reset cut the message, the beat is taken once the link
FIFOs are out of reset and is dropped.

Resets
------

``core_rst_n`` (synchronized outside) resets the encoder, the decoder and
the flush state machine. The flush number is cleared only while
``core_rst_n`` and the output of ``u_link_pin_reset_sync`` are both low.
That synchronizer takes ``d2d_rst_in_n`` alone into the core domain,
asserts on a core edge like the core reset, and serves only the flush
number and the swap engine's record. The link FIFOs and the transmit and lane domains take
their resets from the raw pins ``core_rst_in_n`` and ``d2d_rst_in_n``
combined, so a reset of either domain resets every link FIFO.

.. list-table:: Link FIFO resets
   :header-rows: 1

   * - side
     - asserted
     - released
   * - core side of every link FIFO
     - on the second core edge after the pin falls (the third where the
       synchronizer's second flop resolves late). The pin clears only the
       first flop of ``u_core_link_reset_sync``, and the second takes the
       fall at the next edge. Each core side also follows the other side's
       synchronizer, seen through ``u_tx_up_sync`` or
       ``u_rx_laneN.u_lane_up_sync``, which falls no earlier.
     - two core cycles after both pins are high, and once the other side's
       own reset synchronizer has released, seen through ``fmc_sync``
   * - transmit side
     - at once, by ``u_tx_reset_sync``
     - two transmit cycles after both pins are high, and once the core side
       has released
   * - lane ``N`` side
     - two or three lane cycles after the core side's synchronizer, seen
       through ``u_rx_laneN.u_core_up_sync``
     - two lane cycles after the core side's synchronizer has released

The core side's reset is a core flop output on a timed path, so the
pointers, the Gray pointer and the write pointer synchronizer of every
core side take it on one edge. ``fifo_ready`` is the AND of those resets,
and the decoder, the encoder and the flush state machine read it in the
same cycle, so no response entry is taken and no request beat is accepted
on or after the edge on which the first core side takes its reset. An
asynchronously asserted reset would reach each of those flops on whichever
edge followed its own arrival. A lane whose read pointer took it one edge
before its synchronizer would then show, for a cycle, a non-zero level
over a stale entry while the decoder still ran.

A lane side resets its write pointer only after its core side has stopped
reading, because a write pointer reset seen through the core's
synchronizer would otherwise show the core a level that wraps below zero.
The transmit side resets at once, so that the transmit pins are idle from
the first transmit edge after the pin falls. The framer and the lanes are
reset with the FIFO's transmit side. Where the reset reaches those flops
one edge apart, a stale flit can reach the framer register but not the
pins, because the lane flops are in reset by the next edge, and a message
cut there is dropped by the far side at the flush marker. A write pointer
that the core side resets reaches the framer two transmit edges later,
after the transmit side is in reset.

For one core cycle after a link reset asserts (two where the
synchronizer's second flop resolves late), a request beat can still be
taken. It is written into a transmit FIFO whose transmit side may
already be in reset, so it is lost with the FIFO contents, and the
``link_flush`` that follows covers it. A response entry taken in those
cycles is read from a lane FIFO that no side has reset yet, so it holds
the data that the far side sent. A core reset also stops the transmit
lanes at the next transmit edge, so the far side sees a cut message, at
least ``FLUSH_GAP`` idle cycles and the flush marker.

In scan test (``test_mode`` high) the pins reach the reset logic of every
side past the synchronizers: the core and transmit sides through the
synchronizers' bypass, and each lane side through the lane synchronizer's
bypass, beside ``u_core_up_sync``.

Matched delay
-------------

Each forwarded clock leaves through the lane's own ``fmc_clock_gate``
(enable tied high) and ``fmc_clock_delay``: two ``HB1xp67_ASAP7_75t_L`` hold
buffers followed by a ``BUFx2_ASAP7_75t_L`` that drives the pin. The lane
registers hold the complement of the data, so that the flop's inverted
output drives each data and valid pin directly. The hold buffers set the
delay, and the BUFx2 gives the clock pin a 34 ps edge at SS, against 48 to
71 ps on the data pins and 91 ps from a hold buffer driving the pin.

.. list-table:: Lag of data behind the forwarded clock at the pins (estimate)
   :header-rows: 1

   * - corner
     - flop to pin
     - gate and delay to pin
     - data lag
     - window
   * - SS
     - 72 to 80 ps
     - 87 ps
     - -15 to -7 ps
     - -42 to +20 ps
   * - FF
     - 38 to 41 ps
     - 46 ps
     - -9 to -6 ps
     - -42 to +20 ps

The figures are OpenSTA estimates from the kit's LVT Liberty tables
(``SDFHx1``, ``SDFHx2`` and ``DFFHQNx2`` flops, 20 ps clock slew, 5 fF pin
load, no wires). One hold buffer fewer puts the SS lag at +4 to +12 ps, near
the late edge, and one more at -34 to -26 ps, near the early edge. Layout
must keep these cells, place the gate and the delay cells next to the lane's
flops on the lane's leaf of the ``d2d_tx_clk`` tree, and put no buffer
between a lane flop and its pin.
