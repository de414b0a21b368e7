Whole sign-off run with the pilot search
========================================

``make signoff`` in a clean clone of commit bb70fc1 (the RTL with the pilot search, the bench that draws its bursts once, balanced scan chains and the ECO stage). The target rebuilt the flow from synthesis to GDS, ran ``signoff run signoff/golmud_cfo.toml -j 4 --record``, and then the own checks. The run took 2 hours 8 minutes, with a second function run of the bench and other layout trials on the machine for much of it.

Result
------

``SIGNOFF FAIL golmud_cfo (not signed off): 27 passed; failed: electrical, record``::

    PASS  equiv        6 of 6 items passed, 2315 s
    PASS  bench        17 of 17 items passed, 4283 s
    PASS  coverage     3 of 3 items passed, 4366 s
    PASS  power        4 of 4 items passed, 4376 s
    FAIL  electrical   12 of 13 items passed, 4433 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: i_eq_valid
    PASS  slack        42 of 42 items passed, 4443 s
    PASS  ir           2 of 2 items passed, 5074 s
    PASS  gatesim      24 of 24 items passed, 6116 s
    PASS  clocks       19 of 19 items passed, 6781 s
    PASS  drc          3 of 3 items passed, 7408 s
    PASS  mutants      2 of 2 items passed, 7673 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row golmud_cfo:record: remove the row

Main figures: setup slack +19.0 ps and hold slack +5.8 ps over both modes and three corners, 107,179 synthesized cells, 149.6 mW on the workload at TT (the memories' part as their views state it), static IR drop 2.11% on VDD and 2.78% on VSS, lines and branches 100%, mutants 29 of 30 and 17 of 20 in control logic. The own checks after it passed: clock report (clk_dsp 378.7 ps, clk_h 453.3 ps, clk_q 450.3 ps mean insertion at SS, skew at most 42.8 ps, crossing flops at most 52.2 ps), scan shift through 32 chains of 663 or 664 flops, the four-state reset run, utilization and SLVT share (8.0%), and the proof that the ECO-stage netlist equals the RTL.

Cause and fix
-------------

- electrical: the timing-driven global placement removed the port buffer of i_eq_valid (and of i_mac_rpt_ready, which a later repair happened to buffer again) and resized others, without a message. The placement script now gives every data input that does not drive a single buffer one after global placement, and keeps the input buffers from later repairs. A flow trial with the fix put buffers back on exactly those two ports, routed with no router violation, and gave +11.0 ps setup and +7.3 ps hold in the flow's report (against +17.6 and +6.7 before).
- record: the pending row for the record was still listed although this run wrote ``runs/signoff.csv``. The row is removed.

The run's ``runs/signoff.csv`` is not committed, because the layout that made it is not the one the flow now builds. The next whole run, on the fixed placement, records its own.
