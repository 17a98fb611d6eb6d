Boaster-FMC interface
=====================

This is what is seen at the ports and registers of ``boaster_fmc``. The
function behind it is given in the specification (Boaster-FMC
specification).

Every valid/ready port transfers a beat on a rising edge where both are
high. A sender keeps valid and the beat's fields stable until the
transfer. Every output listed here is driven from a flop.

Ports
-----

.. list-table:: Clocks, resets and test
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - core clock, 850 MHz
   * - ``core_rst_n``
     - in
     - 1
     - core domain reset, active low, asynchronous
   * - ``apb_pclk``
     - in
     - 1
     - APB clock, 100 MHz
   * - ``apb_presetn``
     - in
     - 1
     - APB domain reset, active low, asynchronous
   * - ``d2d_tx_clk``
     - in
     - 1
     - PHY transmit clock, 1.0 GHz
   * - ``d2d_rx0_clk`` .. ``d2d_rx3_clk``
     - in
     - 1 each
     - receive lane clocks, 1.0 GHz
   * - ``d2d_rst_n``
     - in
     - 1
     - link reset (transmit and receive lanes), active low, asynchronous
   * - ``test_mode``
     - in
     - 1
     - 1 in scan test
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs (0 in the RTL, stitched in layout)

.. list-table:: Mesh request (north)
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``mesh_req_valid``
     - in
     - 1
     - beat valid
   * - ``mesh_req_ready``
     - out
     - 1
     - beat taken
   * - ``mesh_req_write``
     - in
     - 1
     - 1 for a write
   * - ``mesh_req_addr``
     - in
     - 30
     - line address, byte address bits 35:6
   * - ``mesh_req_id``
     - in
     - 8
     - request id, returned unchanged in the response and used for
       nothing else; the mesh keeps the ids of its outstanding requests
       distinct
   * - ``mesh_req_data``
     - in
     - 256
     - write data; beat 0 holds line bytes 0 to 31
   * - ``mesh_req_last``
     - in
     - 1
     - last beat (a read has one beat, a write two)

.. list-table:: Mesh response (north)
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``mesh_rsp_valid``
     - out
     - 1
     - beat valid
   * - ``mesh_rsp_ready``
     - in
     - 1
     - beat taken
   * - ``mesh_rsp_write``
     - out
     - 1
     - 1 for a write response
   * - ``mesh_rsp_id``
     - out
     - 8
     - the request's id
   * - ``mesh_rsp_data``
     - out
     - 256
     - read data, beat 0 first; 0 for a write or an error
   * - ``mesh_rsp_last``
     - out
     - 1
     - last beat (a read response has two beats, a write response one)
   * - ``mesh_rsp_error``
     - out
     - 1
     - the request failed (unmapped address, error from a port,
       uncorrectable remap word); same on every beat

The response to a write never starts before the write's second beat has
been taken. No other response comes between the two beats of a read
response.

.. list-table:: Near port (east)
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``near_req_valid``
     - out
     - 1
     - beat valid
   * - ``near_req_ready``
     - in
     - 1
     - beat taken
   * - ``near_req_write``
     - out
     - 1
     - 1 for a write
   * - ``near_req_addr``
     - out
     - 28
     - near line address, byte address bits 33:6
   * - ``near_req_id``
     - out
     - 6
     - request id: 0 to 7 a tracker entry (mesh request or vector fetch),
       32 plus the line (0 to 31) a swap engine line request, 32 plus the
       low five bits of the table line a remap table write
   * - ``near_req_data``
     - out
     - 256
     - write data, two beats
   * - ``near_req_mask``
     - out
     - 32
     - byte enables of the beat, all ones but for the remap table write
   * - ``near_req_last``
     - out
     - 1
     - last beat (a read has one beat, a write two, both with the write's
       id and address)
   * - ``near_rsp_valid``
     - in
     - 1
     - beat valid
   * - ``near_rsp_ready``
     - out
     - 1
     - beat taken
   * - ``near_rsp_id``
     - in
     - 6
     - id of the request answered
   * - ``near_rsp_data``
     - in
     - 256
     - read data, beat 0 first
   * - ``near_rsp_last``
     - in
     - 1
     - last beat
   * - ``near_rsp_error``
     - in
     - 1
     - the request failed

The HBM controller answers every near request once: a read with two beats
of data, a write with one beat whose data is not used. Beats of one
response are contiguous, and responses to different ids may come in any
order. Requests with the same line address are carried out in the order
in which their last beats were taken. While ``core_rst_n`` is low the HBM
controller drops every request and response of this port, and a request
taken before ``core_rst_n`` falls is carried out, if at all, before
``core_rst_n`` rises. The block keeps ``near_rsp_ready`` high whenever it
is out of reset.

.. list-table:: Far port (south)
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``d2d_tx0_data`` .. ``d2d_tx3_data``
     - out
     - 32 each
     - transmit lane data, launched on ``d2d_tx_clk``
   * - ``d2d_tx0_valid`` .. ``d2d_tx3_valid``
     - out
     - 1 each
     - transmit lane valid
   * - ``d2d_tx0_fwd_clk`` .. ``d2d_tx3_fwd_clk``
     - out
     - 1 each
     - forwarded copy of ``d2d_tx_clk``; data changes on its rising edge
   * - ``d2d_rx0_data`` .. ``d2d_rx3_data``
     - in
     - 32 each
     - receive lane data, captured on the rising edge of the lane clock
   * - ``d2d_rx0_valid`` .. ``d2d_rx3_valid``
     - in
     - 1 each
     - receive lane valid

The messages, flush and window figures are in the specification (Far
link).

.. list-table:: Feed-through (west in, east out)
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``ft_in_valid``
     - in
     - 1
     - valid
   * - ``ft_in_data``
     - in
     - 512
     - data
   * - ``ft_out_valid``
     - out
     - 1
     - ``ft_in_valid`` two core cycles later
   * - ``ft_out_data``
     - out
     - 512
     - ``ft_in_data`` two core cycles later

The feed-through registers load every cycle and are cleared by the core
reset.

.. list-table:: APB (north-west)
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``apb_paddr``
     - in
     - 12
     - byte address
   * - ``apb_psel``
     - in
     - 1
     - select
   * - ``apb_penable``
     - in
     - 1
     - access phase
   * - ``apb_pwrite``
     - in
     - 1
     - write
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data
   * - ``apb_pready``
     - out
     - 1
     - access done
   * - ``apb_pslverr``
     - out
     - 1
     - access failed

Registers
---------

APB3, 32-bit registers at word addresses. An access to an address not
listed completes with ``apb_pslverr`` and writes nothing. Registers marked
core are copied into the core domain through a request and acknowledge
handshake, and an access to them completes when the core side has
acknowledged. While the core domain is in reset such an access completes
at once with ``apb_pslverr`` and changes nothing. After a core reset the
core copies are reloaded from the APB side before ``mesh_req_ready``
rises.

.. list-table:: Register map
   :header-rows: 1

   * - offset
     - name
     - access
     - side
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - APB
     - 0xB0A5_F3C1
     - block identity
   * - 0x004
     - ``CTRL``
     - RW
     - core
     - 0x0000_0001
     - bit 0 swap enable
   * - 0x008
     - ``SWAP_THRESHOLD``
     - RW
     - core
     - 0x0000_0010
     - bits 6:0, count margin that names a candidate
   * - 0x00C
     - ``EPOCH_CYCLES``
     - RW
     - core
     - 0x0001_0000
     - bits 23:0, core cycles per counter epoch (0 stops ageing)
   * - 0x010
     - ``INIT_FIRST``
     - RW
     - core
     - 0
     - bits 21:0, first set of the table initialization
   * - 0x014
     - ``INIT_COUNT``
     - RW
     - core
     - 0x0040_0000
     - bits 22:0, number of sets to initialize (a multiple of 8)
   * - 0x018
     - ``INIT_START``
     - WO
     - core
     - 0
     - writing 1 to bit 0 starts the table initialization; a write while
       ``STATUS`` bit 0 is set is ignored, and software must not write it
       while ``STATUS`` bit 2 is set
   * - 0x01C
     - ``STATUS``
     - RO
     - core
     - 0
     - bit 0 initialization busy, bit 1 link up, bit 2 swap active (set
       while the swap engine's record holds a swap), bit 3 core ready
   * - 0x020
     - ``SWAPS_DONE``
     - RO
     - core
     - 0
     - swaps committed (wraps)
   * - 0x024
     - ``SWAPS_CANCELLED``
     - RO
     - core
     - 0
     - swaps cancelled (wraps)
   * - 0x028
     - ``ECC_CORRECTED``
     - RO
     - core
     - 0
     - single errors corrected in remap words (wraps)
   * - 0x02C
     - ``ECC_UNCORRECTABLE``
     - RO
     - core
     - 0
     - uncorrectable remap words (wraps)
   * - 0x030
     - ``REVISION``
     - RO
     - APB
     - 0x0001_0300
     - bits 3:0 metal revision, bits 15:8 minor release (3),
       bits 23:16 major release (1); other bits 0

``ID`` and ``REVISION`` are read on the APB side and answer without a
core handshake, also while the core domain is in reset. ``REVISION`` has
no flops, so its value holds at any time. The base layers of release 1.2
read 0x0001_0200, release 1.2.1, their first metal revision, reads
0x0001_0201, and release 1.3 reads 0x0001_0300. The metal revision field counts the metal-only changes made
on a release's base layers in binary (1 for the first, 2 for the
second, up to 15), and a change of the base layers is a new release with
the metal revision at 0 (specification, Revision).

A write to a read-only register completes without ``apb_pslverr`` and
changes nothing: at once for ``ID`` and ``REVISION``, after the core
handshake for the core side's registers. A read of ``INIT_START`` returns 0.

``SWAPS_DONE`` counts a swap in the cycle in which its release ends and
``SWAPS_CANCELLED`` one in which its cancel ends, so each swap is counted
once, when it ends, and a swap dropped in its hold is counted in neither.
A core reset alone clears the counters but keeps a swap that it cut after
its hold, so ``STATUS`` bit 2 reads 1 from the end of the reset until the
swap ends. A swap cut in copy-in is then counted in ``SWAPS_CANCELLED``
and one cut later in ``SWAPS_DONE``, when it ends after the reset
(specification, Swap protocol).

The table initialization writes, for every set from ``INIT_FIRST`` for
``INIT_COUNT`` sets, the identity word (valid, the set's group tag,
identity vector, correct check byte), eight words to a near line. A near
line that the range covers only in part is written with byte enables for
the range's words alone. A count of 0 writes nothing.
``mesh_req_ready`` is low for first beats while it runs, and stays high
for a write's second beat that is owed.

Requests that meet
------------------

.. list-table:: Outcomes
   :header-rows: 1

   * - case
     - outcome
   * - two requests to one line
     - carried out in the order of acceptance; a read returns the data of
       the last write accepted before it
   * - requests to different lines
     - responses in any order
   * - a miss while a fetch for the same set is outstanding
     - waits for that fill; one fetch per set
   * - a request into the unmapped range
     - error response, nothing sent to either port; for a write, not
       before its second beat is taken
   * - a request to a segment under swap
     - served from the swap buffer with the same data outcome as above;
       parked between the hold and admission
   * - uncorrectable remap word fetched
     - every request waiting for that set gets an error response; the
       tag cache is not filled
   * - error response from the near or far port
     - the mesh request gets an error response
   * - link reset with far requests outstanding
     - each is sent again after the flush; every mesh request gets
       exactly one response
   * - core reset with requests outstanding
     - they are dropped without a response; the mesh side is reset with
       the core domain, on the second ``core_clk`` edge after
       ``core_rst_n`` falls (specification, Resets); a request taken after
       the fall is dropped too, and a response beat given after it answers
       nothing
   * - core reset during a swap
     - every line of both segments keeps the data of the last write
       answered before the reset, or holds that of a write outstanding at
       the reset, whole or in its lower half only; requests to any
       segment of the set of a swap past its hold are parked until the
       swap ends (specification, Swap protocol)
   * - core, link and APB resets low together during a swap
     - the swap is forgotten, as at power-up; for a swap cut from
       admission on, every line of both segments is undefined, those of
       mesh writes answered during the swap included
   * - APB access to a core register during core reset
     - completes at once with ``apb_pslverr``
