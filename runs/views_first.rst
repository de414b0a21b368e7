First hand-off views
====================

We built the hand-off views with the targets of commit 0e909cd, and again from an empty views folder with those of commit 968a7a4, which gave the same figures, on a copy of the ECO-stage layout that the flow at commit b839fc4 had built (nothing to mend at the ECO stage, so it equals the routed layout). The flow itself was not run again: make was given ``-o`` for ``eco.odb``, ``eco.def``, the ECO stamp and ``final.gds``. The commands were ``make views views-check views-check-bad`` with ``-j2`` and 4 threads a session (2 minutes 40 seconds at 968a7a4), then ``make clock-pairs clock-pairs-bad`` (2 minutes). No sign-off run exists for this layout, so ``views-layout`` compared with nothing.

Result
------

::

    VIEWS CHECK PASS: 114 of 120 comparisons within 7.0 ps, 6 listed misses
    MISS    func_SS   resets   setup    594.80    970.34 +375.54     594.80 listed
    PASS    func_SS   o_fec    setup    848.13    848.36   +0.23     893.38
    CLOCK PAIRS PASS func SS
    clk_dsp   clk_h     setup      162.9      678.0  u_estimator/u_cordic/entry_x[16]$_DFF_P_/D

Every clock pair passes in both modes at SS, TT and FF. The least slack is clk_dsp to clk_dsp, 15.3 ps of setup at SS and 3.7 ps of hold at FF. The bad model (every ``o_fec`` arc 30 ps slower) fails on ``o_fec`` alone, setup by -31.3 ps and hold by +28.3 ps, and the SDC with a false path from clk_dsp to clk_h fails the pair check on that pair alone.

What the first trials showed
----------------------------

- The first SDC around the model put the generated clocks on the model's clk_dsp pin with ``-add``. clk_dsp then stopped at that pin, and the ``i_eq`` group and the clk_dsp scan ports had no path at all. The generated clocks now sit on the top's clk_dsp port.
- That SDC also took the block's derates off the model's instance, on the belief that the arcs held them. The output groups then read 28 to 47 ps more slack than flat timing. The delay arcs hold no derate (the early ones are 1/0.95 and the late ones 1/1.05 of flat timing), while the setup and hold constraints of the inputs do. The model SDC now keeps the global derates, which the top applies to the model like to any cell.
- A tolerance of 5 ps failed on the scan inputs' setup at TT by 5.45 ps. The model takes the input slew at its pin and the flat block the port's own net there. The tolerance is now 7 ps, about 1% of the clk_dsp period.

===================================  ========================  =====================
func SS, model minus flat (ps)       derates taken off, pin    derates kept, port
===================================  ========================  =====================
``o_fec`` setup                      +46.95                    +0.23
``o_mac`` setup                      +39.31                    +0.02
``o_ring`` hold                      +28.92                    +1.44
``i_eq`` setup                       no path                   -1.49
===================================  ========================  =====================

Not checked
-----------

The reset bound, which ignores clock latency, cannot be carried by the model and stands as a listed miss. The LEF was not read at a top, the GDS not merged, and pin capacitances, limits and pulse-width arcs of the models were not compared. No sign-off run judged this layout.
