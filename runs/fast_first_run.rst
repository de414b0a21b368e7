First runs of the 12.5 GBd grade
================================

The grade was built at its clocks (clk_dsp 640 ps, clk_h 1,280 ps, clk_q 2,560 ps) with 1.1's layout settings and floorplan, to see which classes of endpoint fail before anything is changed. Run 2 then changed one thing, the M8 and M9 mesh, for the static drop.

Run 1: 1.1's settings at the new clocks
---------------------------------------

``make GRADE=fast eco`` with the files of commit b668285 (8 threads, ``build/fast``), from synthesis through detailed routing and the repair stage, and then ``signoff run signoff/golmud_cfo_fast.toml --only power,ir,slack,clocks,electrical`` on its routed layout.

Synthesis at 640 ps gave 108,746 cells, 1.6% more than 1.1's 107,039, with the same settings. We kept them, since the count stays inside the machine's fit of about 110,000 cells in one level and ``HYPOTHESES`` is at its floor.

Placement met setup on ideal clocks (clk_dsp +11.1 ps, no failing endpoint). After the clock tree and before any repair, ``make GRADE=fast endpoint-classes`` on the tree stage sorted the failing setup endpoints at SS:

.. list-table::
   :header-rows: 1

   * - class
     - failing endpoints
     - worst (ps)
     - worst path
   * - equalizer broadcast (``i_eq_*``)
     - 0
     -
     -
   * - NCO accumulator
     - 2
     - -15.3
     - ``u_derotator/u_loader/fine_word[0]`` to ``u_derotator/u_nco/times7[22]``
   * - memory read bus
     - 0
     -
     -
   * - gearbox fan-in
     - 0
     -
     -
   * - crossings to the divided clocks
     - 0
     -
     -
   * - MAC and FEC ports
     - 0
     -
     -
   * - cross-correlator (hypothesis windows)
     - 21
     - -8.0
     - ``u_xcorr/step[16]`` to ``u_xcorr/g_hypothesis[2].u_hypothesis/window[3][10]``
   * - buffer address registers
     - 10
     - -15.2
     - ``u_clocks/beat_time[2]`` to ``u_buffer/macro_addr[1][7]``

The flow's setup and hold repair behind the tree closed all 33. Global routing ended with 1 track of overflow on one gcell edge, and detailed routing with no violation. The flow's own report of the repair stage::

    core 42868.1 um2, standard cells 18970.8 um2, macros 11938.1 um2, utilization 72.1%
      cells                125589
      SLVT share 8.7% of cells
    Setup, slow corner (ps)   clk_dsp 13.3   clk_h 87.8   clk_q 72.2   path delay 63.3
    Hold, fast corner (ps)    clk_dsp 7.0    clk_h 9.1    clk_q 10.8   clk_ring 9.3

Sign-off's checks on this layout (run folder ``build/signoff/fast/run1_timing``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - PASS, 42 of 42. Worst setup +16.2 ps at SS in the functional mode, ``i_eq_valid`` to ``u_input/in_beat[141]`` (the equalizer broadcast). Worst hold +7.4 ps at FF (shift mode, ``i_mac_desc_data[32]`` to ``u_estimator/desc_in[32]``), +7.7 ps in the functional mode. Cross-correlator worst +18.5 ps, hypothesis metric ``u_xcorr/g_hypothesis[2].u_hypothesis/metric[19]`` +22.5 ps, NCO accumulator +33.5 ps, buffer address +35.0 ps, pilot memory read +66.6 ps, gearbox +78.7 ps, MAC ports +139.0 ps
   * - electrical
     - PASS, 13 of 13
   * - power
     - PASS, 157 mW on the workload at TT (1.1: 150.3 mW)
   * - ir
     - PASS against 3%: VSS 2.94% (20.6 mV), VDD 2.23% (15.6 mV), above the grade's aim of 2.5%
   * - clocks
     - PASS, 19 of 19 (mean arrival at SS 376.6 ps clk_dsp, 448.7 ps clk_h, 449.7 ps clk_q; 3,384 s)

The routed layout of run 1 (units coloured as in the README's picture):

.. image:: fast_first_layout.png

Run 2: a denser M8 and M9 mesh
------------------------------

The drop of run 1 is what was expected from 1.1's 2.78% scaled by the clock. We set the M8 and M9 mesh to twice 1.1's density (``PDN_MESH_PITCH`` 10.8 um against 21.6 um, same 1.6 um straps, spacing and via rules) and left the M5 to M7 straps over the memory row as they are, since those carry the signals across the row. Nothing else changed. ``make GRADE=fast eco`` with the files of commit 80c1702 in ``build/fast2``:

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - cells after repair
     - 125,589
     - 122,936
   * - SLVT share
     - 8.7%
     - 9.4%
   * - flow setup, clk_dsp (ps)
     - +13.3
     - +11.5
   * - flow hold, worst (ps)
     - +7.0
     - +6.9
   * - global route overflow (tracks)
     - 1
     - 2
   * - router violations
     - 0
     - 0
   * - static drop, VSS / VDD (sign-off ``ir``)
     - 2.94% / 2.23%
     - 1.92% / 1.42%
   * - power on the workload at TT
     - 157 mW
     - 166.7 mW

On run 2's build the route check, the floorplan check and the proof of the final netlist against the grade's RTL pass (EQUIVALENT, 57 s), and so do the own checks (``make GRADE=fast FLOW_BUILD=build/fast2/flow CHECKS_STAGE=eco clock-report checks``): scan shift through all 32 chains, the four-state reset run, and the SLVT share (9.4% of the logic cells, 71.9% utilization). Sign-off's ``frozen`` check passes on it against the 1.0 layout (ports, pins, pin order and outline, 4 of 4), so the denser mesh leaves the supply pins within what the table keeps. The clock report at SS::

    clock       sinks      mean  earliest    latest      skew
    clk_dsp     16369     380.9     362.8     404.8      42.0
    clk_h        3969     449.5     422.0     457.2      35.1
    clk_q         783     452.4     451.1     453.8       2.6
    clk_ring      125     415.3     414.5     416.2       1.6
    PASS crossing_flops         4870 pairs, 0 over 60 ps, largest 54.0 ps (clk_dsp to clk_q, gearbox)

Sign-off's ``power`` and ``ir`` checks on run 2 (run folder ``build/signoff/fast/run2_ir``) measured 166.7 mW on the workload at TT and a static drop of 1.92% on VSS (13.4 mV) and 1.42% on VDD (9.9 mV), inside the grade's aim of 2.5%. On run 1 the worst drops had been at the buffer memories' supply pins in the north row (20.6 and 20.3 mV at the two outer groups) and at the pilot memory (17.6 mV), with the logic at 7 mV or less; the denser mesh gives the memory grid's M7 straps twice as many M8 straps to reach. The power differs from run 1's 157 mW by 6%; run 2 has 2,653 fewer cells after repair and 0.7 points more SLVT, and the cause of the difference was not looked into.

Sign-off's ``slack``, ``electrical`` and ``clocks`` checks on run 2 (``build/signoff/fast/run2_timing``) pass: worst setup +7.1 ps at SS, again ``i_eq_valid`` to ``u_input/in_beat[30]``, and worst hold +5.6 ps at FF, ``u_gearbox/staging_data[324]`` to ``u_gearbox/fec_data[324]`` (clk_dsp to clk_q). The broadcast lost 9 ps against run 1 with no change of its own, so its margin rests on where the placer puts the input registers, and row G2 stays open for a designed broadcast.

At FF the largest crossing skew is 35.4 ps and every pair of clocks has positive hold slack (least +6.9 ps, clk_h to clk_h). The crossing skew of 54.0 ps is 5 ps more than 1.1's 49.3 ps and 6 ps inside the limit.

Not run
-------

The sign-off early run judges constraints and taps and gives no drop figure, so the grid was judged on routed layouts with the ``power`` and ``ir`` checks. No whole run of the grade has been made.
