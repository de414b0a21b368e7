First route: the tree was balanced on wrong wire estimates
==========================================================

The first pass from the placement to GDS (``make gds``) routed with no overflow and no router violation, and the functional mode met setup on extracted wires (+15.8 ps on clk_dsp). ``make clock-report`` on the routed database failed, although the same tree had met every target on placement estimates.

Cause
-----

The placement, the tree and the repairs estimated wires from the platform's per-layer values, while the routed design is timed on parasitics extracted with the kit's rules. For clock wires the estimates ran high, so the root delay that reached 380 ps on estimates gave about 25 ps less once routed. The memories' clock pins lost more than the registers, which widened the clk_dsp skew, and the clk_dsp registers that meet clk_q lost more than the clk_q registers::

    clk_dsp     14211     354.7     320.3     378.0      57.7 320.3..341.2
    FAIL insertion_clk_dsp      mean 354.7 ps, target 380 +/- 20 ps
    FAIL insertion_clk_h        mean 425.0 ps, target 450 +/- 20 ps
    FAIL crossing_flops         4834 pairs, 405 over 60 ps, largest 66.8 ps

Hold at the fast corner also ended 0.2 ps short on one clk_h endpoint, since the last hold repair ran on global routes.

Fix
---

- Wire estimates now follow the extraction rules in every stage, through a hook of the layout tool (``flow_wire_estimates``).
- The route stage repairs setup and hold once more on extracted wires after the detailed route, routing and extracting again, with a hold margin of 3 ps.

=========================  ============  ============
figure (slow corner)       before        after
=========================  ============  ============
clk_dsp mean               354.7 ps      379.9 ps
clk_h mean                 425.0 ps      450.9 ps
clk_q mean                 432.7 ps      446.1 ps
clk_dsp skew               57.7 ps       44.5 ps
crossing flops, largest    66.8 ps       55.0 ps
clk_dsp setup              +15.8 ps      +23.8 ps
hold, fast corner          -0.4 ps       +9.1 ps
=========================  ============  ============

The second column is a scratch run of the corrected flow with the same offsets. Later runs moved the offsets (see ``first_full_pass.rst``).

Not checked
-----------

Sign-off was not run on this layout. The shift mode was not timed by the flow yet.
