Second route: hold in shift mode between the ring and the other trees
=====================================================================

The second pass to GDS met every target of the clock report on extracted wires, and we ran ``signoff run signoff/golmud_cfo.toml --only slack,electrical`` on it. Electrical limits passed, and the functional mode met setup and hold at all three corners (setup +29.4 ps at SS). The shift mode failed hold::

    fail hold/shift/SS: -0.44292 ns (at least 0), u_ring/u_node/access_wdata[21]$_DFFE_PP_/QN to
         u_ring/u_h/u_target/memory_wdata[21]$_DFFE_PP_/D; 260 of 39387 endpoints miss, by 52.24 ns in all
    fail output_hold/shift/SS: -0.25603 ns (at least 0), u_ring/u_node/o_ring_frame$_DFF_P_/QN to o_ring_frame;
         10 of 885 endpoints miss, by 1.777 ns in all

Cause
-----

In shift mode clk_scan reaches every register through both clock muxes: the ring node's registers through the ring tree, with about 150 ps of insertion, and the rest through the clk_dsp tree and the divider gates, with 380 to 450 ps. In the functional mode clk_ring is asynchronous and its crossings to clk_dsp and clk_h have no hold check, and the flow timed the functional mode only. So nothing saw the 300 ps of skew between the ring node and its clk_h and clk_dsp neighbours under one clock, nor the ring outputs, whose budget counts from the mean clk_scan arrival at all registers.

Fix
---

- The flow times both modes at both corners from the clock tree onwards, so hold repair sees the shift paths.
- The ring tree gets buffers behind its own mux until its mean arrival lies midway between clk_dsp and clk_h (about 415 ps at the slow corner). clk_ring has no insertion target of its own, and its port budgets follow its mean arrival.

The first try of the second point failed, see ``ring_delay_first.rst``. The result is in ``first_full_pass.rst``.

=====================  =========  ========
figure                 before     after
=====================  =========  ========
shift hold, SS         -442.9 ps  met
shift output hold, SS  -256.0 ps  met
sign-off hold, worst   -442.9 ps  +4.7 ps
sign-off setup         +29.4 ps   +19.2 ps
=====================  =========  ========

Not checked
-----------

Only the slack and electrical groups of sign-off ran. The router's violation count of this run was not kept.
