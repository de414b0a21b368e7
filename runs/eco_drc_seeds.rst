DRC of the ECO's GDS at several draws
=====================================

The drc check draws 96 of the die's 476 windows of 10 um (34 columns by 14 rows) and runs the deck on each. To cover more of the die, ``signoff run signoff/golmud_cfo_eco.toml --only drc --seed N -j 3 --out build/signoff/eco_drc_seedN`` ran on the ECO's GDS (``build/eco/flow/final.gds`` of commit bcc445c, the layout of ``runs/eco_functional.rst``), one seed after the other, beside other work on the machine.

====  ======  ==============  ========================  ===========
seed  result  drc_violations  stock markers, 14 rules   time (s)
====  ======  ==============  ========================  ===========
1     pass    0               60,052                    2,181
2     pass    0               61,384                    1,801
3     pass    0               59,310                    1,931
4     pass    0               60,146                    2,010
5     pass    0               60,220                    2,551
6     pass    0               61,196                    1,992
====  ======  ==============  ========================  ===========

The gds/wires and gds/cells items passed in every run (no wire, via, pin or cell of the database missing from the GDS). No marker outside the 14 rules that stock blocks break was found, so no window of these draws holds a finding.

Windows covered
---------------

The report does not name the windows. We placed each window from the GDS that the check cuts for it (``drc/windowN.gds``), taking the median centre of the layers whose extent is under 20 um and the 10 um cell that holds it. That undercounts: it finds 88 to 95 distinct windows among the 96 of one draw, because windows in the memory band hold little but pins and wires, so two windows can come out in one cell. By that count the six draws cover about 236 of the 476 windows (50% of the die), and the true figure is likely higher. Six uniform draws of 96 would cover about 345 (72%).

Not run: more seeds. The windows that no draw reached were not checked.
