Run 16: flush number kept across a core reset
=============================================

The far link's flush number was cleared by the core reset, so the first
flush after a core reset always carried 1. The reset_core run gained a
phase for the case that this leaves open: all three resets together, then
a core reset of 20 cycles while the first flush waits for its
acknowledgement. The far memory model holds its acknowledgements until
the flush that follows the core reset has reached it, then sends the old
one alone. ``STATUS`` link up must stay low and no far request may leave,
and four far reads issued after the reset must be answered after the new
acknowledgement, with no third flush. The model also no longer forgets the
last number at a core reset. It fails a flush that repeats the last number
or one whose acknowledgement it still owes, and forgets the last number
only when the core and link resets are low together.

Failure on the frozen RTL
-------------------------

On the RTL of 072fc87, ``signoff run signoff/boaster_fmc.toml --only
design,bench`` failed two runs::

    fail run/test=apb: BENCH FAIL: 1 errors, after: 7066.500 ns ERROR flush number 1 sent twice in a row
    fail run/test=reset_core: BENCH FAIL: 8 errors, after: 736.500 ns ERROR flush number 1 sent again while its acknowledgement is owed

The four-state runs (``FOUR_STATE_RUNS="reset_core apb"
tools/four_state.sh OUT RTL_ROOT``, with the RTL of 072fc87 under
``RTL_ROOT``) failed the same way. The reset_core log went on::

    736.764 ns flush 1 after the power-up, flush 1 after the core reset
    1576.500 ns ERROR far request sent after a flush, before its acknowledgement
    2005.000 ns ERROR APB register 01c reads 00000002, expected 00000000
    2046.500 ns ERROR far read of physical line 009eec00 (logical 00b5a020) that no outstanding request asked for

The block took the old acknowledgement for its new flush, brought the link
up and sent the four reads while the far side still owed the new
acknowledgement. That acknowledgement then arrived while the link was up
and started a third flush, and the reads were sent again. The apb run
failed only on the repeated number, from a core reset with no
acknowledgement owed.

Cause
-----

``u_link_flush`` reset ``flush_number`` with ``core_rst_n``. The
specification has the block take only the acknowledgement of its last
flush, which holds only if no number repeats while its acknowledgement can
be in flight. A core reset cannot know whether the far side still owes
one.

Fix
---

``flush_number`` is now cleared only in a cycle in which the core reset
and the link reset pin, synchronized to ``core_clk`` by the new
``u_link_pin_reset_sync``, are both low. The state machine is still reset
by the core reset alone. The specification requires both resets low
together at least once at power-up, so the register has a defined value
after power-up. Clearing it with the link reset alone was tried on a copy
of the RTL and failed the reset_link run (``flush number 0 sent twice in a
row``), because the far side keeps the acknowledgements that it owes across
a link reset. A copy with no clear at all failed reset_core in four states
at 39.5 ns (``transmit lanes carry unknown data in a flit``).

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - RTL of 072fc87
     - fixed RTL
   * - flush numbers in the new phase of reset_core
     - 1 and 1
     - 1 and 2
   * - ``signoff --only design,bench``
     - design passes, bench 19 of 21 items (apb, reset_core fail)
     - design passes, bench 21 of 21 items
   * - four-state runs, all twelve (``FOUR_STATE_JOBS=3``)
     - reset_core and apb fail (only those two run)
     - all twelve pass
   * - simulated time of reset_core, four states
     - 13.1 us before the new phase
     - 14.6 us

Not run: layout, crossings, gatesim, mutants and coverage on the fixed RTL.
The crossing entry of ``d2d_rst_n`` now names the two flops of
``u_link_pin_reset_sync``, which exist only in a layout built from this
RTL. A reset that holds the core and link resets low together after
power-up, while the far side owes an acknowledgement, can still repeat a
number. The specification gives its outcome, one more flush and a resend of
the outstanding far requests, and no run applies it.
