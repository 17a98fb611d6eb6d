Run 36: the ECO stage on the metal ECO's database
=================================================

Run 36 made the flow's ECO stage take the database of a metal-only ECO, so
that its V0 query and repair run on the rehearsal of Run 33 as a scripted
stage rather than by hand. All runs below were made at commit 35441e1 with
8 threads.

Cause
-----

The spare check that every layout stage runs on reading its database and
before writing one requires every spare input on its island's tie cell and
every spare output open. The metal ECO connects five spares of island 50,
so the ECO stage stopped at its first check on the rehearsal's database::

    eco: spare faults: spare_50_inv_x1/A is not on spare_50_tie_low; spare_50_inv_x1/Y drives 1 pins; ...
    Error: eco.tcl, 9 eco: 16 spare faults, such as spare_50_inv_x1/A is not on spare_50_tie_low

Fix
---

eco/metal_eco.tcl now writes the spares that it connects to
``build/boaster_fmc/metal_eco/spares_used.txt``, each with the master,
location, orientation and placement status that it had in the base
database, and checks the islands before its edits and, with that list,
before it writes its database. The ECO stage reads the list from
``SPARES_USED``. A listed spare must keep those four, keep the dont_touch
of its kind and have every input driven, and it must not be tied and open.
Every other spare is held to the old rules. ``make metal-eco-stage`` runs
the ECO stage on the metal ECO's database, and the ECO's final DEF and GDS
now come from that stage. The list of this layout::

    spare_50_flop_0 SDFHx1_ASAP7_75t_L 18684 129870 R180 PLACED
    spare_50_oai21 OAI21x1_ASAP7_75t_R 21870 129870 R180 PLACED
    spare_50_nor2 NOR2x1_ASAP7_75t_R 21060 129330 MX PLACED
    spare_50_aoi21 AOI21x1_ASAP7_75t_R 20898 129870 R180 PLACED
    spare_50_inv_x1 INVx1_ASAP7_75t_R 19710 129330 R180 PLACED

Results
-------

The base flow was rebuilt from the floorplan to the GDS, because the spare
check is an input of every layout stage. Synthesis was not redone, since
its inputs' hash equalled that of the release 1.2 build whose netlist was
copied in. ``make final metal-eco metal-eco-bits`` took 5 min 24 s from an
empty layout folder. Every stage from place to ECO reported ``82 spare
islands of 15 cells, all tied and open``, and eco/metal_eco.tcl reported
the same before its edits and ``5 spares used as listed, the others tied
and open`` after them.

.. list-table:: Layouts against release 1.2 and Run 33 (sha256)
   :header-rows: 1

   * - layout
     - this run
     - before
   * - base final DEF
     - b10c0e7ba29d
     - b10c0e7ba29d (run rel12rec)
   * - metal ECO DEF (eco/metal_eco.tcl)
     - ab451007af74
     - ab451007af74 (Run 33)
   * - metal ECO after the ECO stage
     - ab451007af74
     - no ECO stage ran
   * - both GDS files
     - equal to the earlier ones but for the date fields of their
       library and cell headers
     - as left

.. list-table:: The ECO stage on the metal ECO's database
   :header-rows: 1

   * - run
     - spare check
     - V0 query
     - layout written
   * - before (flow/eco.tcl of Run 33)
     - stopped, 16 spare faults
     - did not run
     - none
   * - after, ``make metal-eco-stage``
     - 82 islands, 5 spares used as listed, the others tied and open
     - 229,631 routed M1 shapes, 63,410 pin V0 cuts touched, 0 crossings
     - as read, byte for byte

The same stage on a copy of Run 33's own ``metal_eco.odb``, which is byte
for byte the one rebuilt here, gave the same log lines and DEF in 15 s.
Its extracted summary is that of Run 33, +84.5 ps setup at SS and +8.8 ps
hold at FF.

Fault cases
-----------

``make metal-eco-spare-fault`` passed. The stage stopped on the metal ECO's
database without the list (16 faults, as above), with the list broken by
tests/cases/spare_used_list.sed (8 faults, the 6 expected among them),
with an entry cut short (tests/cases/spare_used_unparsed.sed), and with
the layout broken by tests/cases/spare_used_broken.tcl::

    eco: spare faults: spare_50_nor2/A is not on spare_50_tie_high; spare_50_nor2/B is not on spare_50_tie_high; spare_50_nor2/Y drives 1 pins; spare_50_aoi21 is AOI21x1_ASAP7_75t_R, where the metal ECO found AOI21xp5_ASAP7_75t_R; spare_50_oai21 stands at 21870 129870 R180, where the metal ECO found it at 21924 129870 R180; spare_50_xor2 is listed as used but is tied and open; spare_50_flop_0 is PLACED, where the metal ECO found it FIXED; listed spare spare_90_nand2 is not in the database
    spare list build/boaster_fmc/metal_eco_spare_fault/spare_used_unparsed.txt, line 2 is no spare entry: spare_50_oai21 OAI21x1_ASAP7_75t_R 21870 129870 R180
    eco: spare faults: spare_50_inv_x1/A is listed as used and has no driver; spare_50_buf_x2/Y drives 1 pins; spare_50_nor2 is NOR2x1p5_ASAP7_75t_R, not NOR2x1_ASAP7_75t_R; spare_50_nor2 is NOR2x1p5_ASAP7_75t_R, where the metal ECO found NOR2x1_ASAP7_75t_R; spare_50_aoi21 has dont_touch 0; spare_50_flop_1/CLK is not on spare_50_tie_low

The broken layout first also reported its open inverter as tied and open,
because an undriven input did not count as off the tie. The check was
corrected before the runs above. ``make metal-eco-v0-fault`` drew the M1
crossing of ``make eco-fault`` on the metal ECO's database, and the stage
caught it on ``_018129_``, routed that net again and left no crossing.
``make spare-check-fault`` and ``make eco-fault`` still passed on the base
database.

Not run
-------

Sign-off of the metal ECO (``make metal-eco-signoff``) was not run again,
because the ECO's final DEF is the one that Run 33 signed off with
``--only``. The cases name island 50 and its cells, which the metal ECO
chose on this layout, so on a layout where it takes another island they
fail, and are not silently passed. The list is written into the build
folder, and an ECO done outside eco/metal_eco.tcl must write its own.
