Run 39: further draws of the DRC deck on release 1.2
=====================================================

Sign-off's drc check runs the flow's KLayout deck on 74 of the die's 368
windows of about 10 um a run, and ``--seed`` draws others. On release
1.2's GDS (final DEF b10c0e7ba29d, the layout of runs rel12rec and rel12)
``signoff run signoff/boaster_fmc.toml --only drc`` ran with the default
draw and with the seeds 101 to 112, each with its own ``--out`` folder and
four jobs, two draws at a time, beside the testbench work and before any
timing run. Each draw took 22 to 27 minutes.

Every draw passed, with no violation in a judged rule::

    PASS  drc          3 of 3 items passed, 1290 s
            note: the deck ran on 74 of the die's 368 windows; --seed draws others
            note: 38986 markers lie in 14 rules that stock blocks break too, and are not judged

The stock markers, which the check counts and does not judge, numbered
37,404 to 40,668 a draw in 13 or 14 rules. The GDS and database items
(wires, vias, pins and cells missing from the GDS) passed in every draw.

Windows covered
---------------

``flow/drc_windows.py`` places each draw's cut windows in the die's grid
of 23 by 16 windows and joins the draws. The 13 draws together ran on 283
of the 368 windows. The draws favour windows of standard cells: of the
214 windows that hold no SRAM, 187 were run, of the 96 partly over an
SRAM 80, and of the 58 mostly over one 16, where the deck sees only the
SRAM's pins and the wires above it.

.. image:: ../doc/images/drc_windows.png
   :width: 276

Map of the windows (north at the top; ``#`` run in some draw, ``.``
never)::

    #############.########.
    .#######..############.
    .###.####.###.#######..
    .##.#####..##.########.
    ...#..###..##..######.#
    ...##.###.############.
    ...##.###.############.
    #...#.###..#...#######.
    ##.##.###.#############
    ##.##..##.#.#########.#
    #..##..##############.#
    .#.#.##########.##.##.#
    ##.##.#########.#####.#
    #############.#.#..#.##
    #####################..
    .################.##.#.

Most of the windows never run lie over the counter SRAMs at the west,
the tag SRAMs in the north centre and the swap buffer SRAMs in the
south-east. The east column was run least of the standard-cell windows;
why the draws pass it over was not traced.

What was not checked
--------------------

85 windows were never run, 42 of them mostly over an SRAM and 27 holding
no SRAM. The deck's rules were not run over the whole die at once, and
the windows' cut edges are judged as the deck judges them in sign-off.
