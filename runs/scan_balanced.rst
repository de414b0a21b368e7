Balanced scan chains and the ECO stage
======================================

Built by ``make eco`` from commit 102d5f0 with the scan stitching, the ECO stage and the floorplan check of the commit that adds this record (RTL hash unchanged, ``HYPOTHESES`` = 4, 8 threads, 3 minutes 40 seconds from synthesis through the ECO stage).

Scan chains
-----------

The clock domains are laid end to end in the order clk_dsp, clk_q, clk_h, clk_ring, and the 19,062 scan flops are cut into 32 chains of 595 or 596 flops, against 123 to 781 before. The shift now takes 596 clk_scan cycles instead of 781. Three chains pass from one clock tree to the next, each through a ``DLLx1`` lockup latch clocked from the launching tree:

::

    chain  4    595 flops  u_clocks/u_gate_q/u_cell 76, u_clocks/u_gate_h/u_cell 519
              lockup latch from u_clocks/u_gate_q/u_cell to u_clocks/u_gate_h/u_cell at scan_lockup_4_0
              lockup latch from u_clocks/u_gate_h/u_cell to u_clocks/u_mux_ring/u_cell at scan_lockup_19_0
    chains of 595 to 596 flops, 19062 in all, shift time 596 clk_scan cycles
    scan_shift: PASS

Shift-mode timing after routing, from the flow's report (sign-off's own corners were not run on this layout):

==========================  ==========
shift mode                  worst (ps)
==========================  ==========
setup, slow corner          +4,032.3
hold, fast corner           +7.2
==========================  ==========

The floorplan check first failed on this layout in two ways. Its chain walk stopped at each lockup latch ("chain 4 breaks after 76 flops"), and it took the gearbox's clk_q output registers, which take their data from clk_dsp flops on a timed synchronous crossing, for synchronizer first stages. The walk now passes a ``DLL`` latch whose clock comes from the launching tree, and only the first stage of a synchronizer wrapper counts as a synchronizer. It then gives ``32 chains of 595 to 596 flops, 3 lockup latches, every scan flop in one``. The latch branch of the check has not yet been seen to fail on a bad input.

ECO stage
---------

On this layout the ECO stage found nothing to mend (worst setup +15.3 ps, worst hold +7.2 ps against margins of 0) and passed the routed database on unchanged in 5 seconds. To see the repair path work, the same layout was run through the stage with margins of 25 ps for setup and 10 ps for hold, in a separate build folder:

::

    cells added 2443, removed 0, resized 183, moved alone 0, reconnected 2408
    nets rerouted 5233
      func_slow      15.3     25.6       25.3     28.6
      func_fast     162.2    162.1        7.2     10.4
      shift_slow    594.8    594.8       24.8     28.6
      shift_fast    633.1    633.1        7.2     10.4
    runtime 27.6 s

(setup before and after, then hold before and after, in ps). The router's violation count after that trial was not read, and no sign-off run was made on it.

Not run
-------

The whole sign-off run on this layout, the clock report and the sign-off ``slack`` group at the TT corner. The pilot search (finding F1) is not in the RTL yet, so this layout is still that of the frozen RTL.
