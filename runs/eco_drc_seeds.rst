DRC of the ECO's GDS at several draws
=====================================

The drc check draws 96 of the die's 476 windows of 10 um (34 columns by 14 rows) and runs the deck on each. To cover more of the die, ``signoff run signoff/golmud_cfo_eco.toml --only drc --seed N -j 3 --out build/signoff/eco_drc_seedN`` ran on the ECO's GDS (``build/eco/flow/final.gds`` of commit bcc445c, the layout of ``runs/eco_functional.rst``; the ECO layout is unchanged since), one seed after the other, beside other work on the machine. Seeds 1 to 6 ran before seeds 7 to 10, on the same GDS.

====  ======  ==============  ======================================  ===========
seed  result  drc_violations  stock markers (rules), not judged         time (s)
====  ======  ==============  ======================================  ===========
1     pass    0               60,052 (14)                             2,181
2     pass    0               61,384 (16)                             1,801
3     pass    0               59,310 (14)                             1,931
4     pass    0               60,146 (14)                             2,010
5     pass    0               60,220 (14)                             2,551
6     pass    0               61,196 (14)                             1,992
7     pass    0               61,279 (17)                             2,126
8     pass    0               62,391 (15)                             2,327
9     pass    0               58,183 (15)                             2,145
10    pass    0               62,133 (15)                             2,516
====  ======  ==============  ======================================  ===========

The gds/wires and gds/cells items passed in every run (no wire, via, pin or cell of the database missing from the GDS). No marker outside the rules that stock blocks break was found, so no window of these draws holds a finding.

Windows covered
---------------

The report does not name the windows. ``scripts/drc_windows.py`` places each window from the GDS that the check cuts for it (``drc/windowN.gds``): the die is split into 34 columns by 14 rows (pitch 9.77 by 9.49 um), and a window sits at the median centre of the layers whose extent fits in one window and its halo. It finds 95 or 96 distinct windows among the 96 files of each draw, so it may merge at most one pair a draw. Its output on the ten runs (``$PYTHON_EXE scripts/drc_windows.py build/signoff/eco_drc_seed1 ... build/signoff/eco_drc_seed10``):

::

   union after seeds 1 to 10: 95, 163, 207, 235, 259, 276, 290, 306, 310, 312 of 476
   13 ..................................
   12 ..................................
   11 ..................................
   10 ..................................
    9 ..##.####.#.#.########.##..#####.#
    8 ####################.########.####
    7 .##############..#################
    6 .#######.########..##############.
    5 ##################################
    4 ###############..################.
    3 #################################.
    2 ##########################.#######
    1 ######.##########################.
    0 #############################.####

The ten draws cover 312 of the 476 windows (66%). No draw reached rows 10 to 13, the 136 windows above y = 95 um over the band where 16 of the 18 SRAMs stand (from y = 89.5 um, in ``build/eco/flow/eco.def``), and the dots near columns 15 to 18 of rows 4 to 7 lie over the other two (at x = 152.7 and 171.1 um, y = 37.4 um). The check takes the macros as their LEF pins, and the last draws added few windows (4 and 2), so it appears to draw only windows without a macro. In rows 0 to 9, 312 of 340 windows (92%) were drawn.

Not run: the deck on the 164 windows that no draw reached. They were not checked.
