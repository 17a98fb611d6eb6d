Run 18: tests for the surviving mutants
=======================================

The mutant draw of the last whole sign-off (run full03) caught 27 of the
30 mutants over all modules and 17 of the 20 in control logic, with six
survivors::

    survivor 0 (all): rtl/fmc_tracker.sv:449: '~result_write | result_data_ready'
        stuck at 0 in 'go_far & far_can_load & far_open & (issue_far == '0) & ...',
        in the logic of u_tracker.far_direct
    survivor 17 (all): rtl/fmc_round_robin.sv:36: u_tracker.u_replay_arbiter.grant[4]
        stuck at 0 in '|grant[i-1:0]', in the logic of u_tracker.u_replay_arbiter.above_next
    survivor 97 (control): rtl/fmc_tx_framer.sv:37: u_far_port.u_tx_framer.gap_done stuck at 1

and three that the ports cannot show (the tied forwarded clock gate enable
of lane 0, buffer direct issue while entries are pending, and the swap
engine's ``near_req_id`` load).

Cause
-----

Each of the first three changes behaviour at the ports, but no run looked
where it shows. The far run timed far hits only at the far side of the PHY
and against no bound. No run checked the order of replays. Every flush in
the runs followed a reset of the transmit side, whose own idle time hid a
framer that skipped the eight-cycle gap.

New checks
----------

.. list-table::
   :header-rows: 1

   * - run
     - check
     - catches
   * - far
     - 20 far read hits on an idle link must leave the transmit pins from
       ``5 Tc + 3 Tt`` to ``5 Tc + 4 Tt`` after their first beat (8.88 to
       9.88 ns), as the specification now derives (Boaster-FMC
       specification, section Far hit at the pins)
     - far direct issue never taken (reads at 10.064 to 10.992 ns)
   * - miss
     - eight, three and eight misses to a cold set wait for one held fill;
       their replays must reach the near port in round-robin order of
       entry number, a rule that the specification now states (section
       Hit pipeline)
     - entry 4 not masked (entries 3, 4, 6, 7, 0, 1, 2, 5)
   * - reset_link
     - while eight far writes stream out, the far memory model sends a
       header with an unknown opcode, and later the last acknowledgement
       again after its gap; each must start a flush whose marker follows
       at least eight idle cycles
     - ``gap_done`` stuck at 1 (markers after 0 idle cycles)

The bench times headers at the transmit pins from the ``d2d_tx_clk`` edge
that launched them, and takes both clock periods from the running clocks.
The far run of the sign-off bench check measured reads from 8.936 to
9.840 ns and writes from 13.640 to 14.576 ns.

The reset_link rounds that wait for a state of the far side had ended
their wait silently on a time-out. They now fail when the state is not
reached. Round 6, which waits for a write message on the lanes, had waited
out its 8000 cycles, and the new check failed it (run by hand on a copy of
the bench), so that round now starts with a write. The four requests of a
round are now on different lines, so none waits for another.

Before the draw, each of the three mutants was written by hand into a copy
of the RTL under the build folder (the replay arbiter's as a separate copy
of ``fmc_round_robin`` for that instance alone) and its run was built and
run in Verilator. Each failed with the message that the draw later gave.

Results
-------

``signoff run signoff/boaster_fmc.toml --only design,bench,mutants``,
same draw as run full03::

    PASS  mutants      2 of 2 items passed
      all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
      control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - figure
     - full03
     - run 18
   * - mutants caught, all modules
     - 27 of 30
     - 29 of 30
   * - mutants caught, control logic
     - 17 of 20
     - 18 of 20
   * - survivors
     - 6
     - 3
   * - ``far_hit_read_pin_ns``
     - not measured
     - 9.840 (bound 9.88)

The three survivors stay with one sentence each in the verification plan
(Boaster-FMC verification, section Mutants). The four-state simulator ran
the far, miss and reset_link runs of the new bench and passed them. It
measured a far read at 9.880 ns, on the bound, where a transmit edge fell
exactly on E5, so the bench compares in whole picoseconds. The other nine
runs were not repeated in four states, and the rest of the sign-off was
not run.

A far write's header leaves the pins four core cycles after a read's.
Read from the RTL, its first transmit FIFO entry is written at E6, one
cycle later than the pipeline table of the specification gives, though
within the requirement's seven, and the bench cannot see that at the
ports. No bound is checked for far writes.
