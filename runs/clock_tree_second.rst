Clock tree, scan ports against the divided clocks
=================================================

With the clock lists and the arrivals corrected (see ``clock_tree_first.rst``), the second run of the clock tree stage on the same placement met every insertion and skew target on placement estimates. The clock report still failed, on the crossing flops and on the setup of two clock pairs, and both failures came from the scan ports.

Cause
-----

In the functional mode the constraints gave every scan port half the clk_dsp period, counted from the mean clk_dsp arrival. The chains keep to one clock each, so the clk_h and clk_q chains end on registers that the tree now places 50 to 80 ps after the clk_dsp mean, and their scan_out paths lost that much::

    Startpoint: u_gearbox/fec_valid$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_q)
    Endpoint: scan_out[27] (output port clocked by clk_dsp)
    -40.85   slack (VIOLATED)

The clk_ring chain's scan_in met the bound of the ring handshakes, one clk_dsp period from a clk_dsp input delay, and missed it by 191 ps, 41 ps of that in the input delay and the mean arrival alone. The clock report's crossing check also paired the register that the port budget counts from with the chain's last register, which gave the 79.6 ps that it reported.

Fix
---

- Each scan_in and scan_out port now takes half the period of the clock whose registers its chain holds, found by query from the register that the port meets. Before stitching the ports meet none and clk_dsp stands in, so synthesis and the floorplan read the file as before.
- The crossing check in the clock report and the stage's own list of crossing registers skip paths that end at a port.

========================  ========  =========
figure                    before    after
========================  ========  =========
clk_q to clk_dsp setup    -40.9 ps  +375.2 ps
clk_h to clk_dsp setup    -25.6 ps  +107.3 ps
crossing flops, largest   79.6 ps   45.8 ps
clk_dsp to clk_dsp setup  +3.7 ps   +3.7 ps
========================  ========  =========

Figures are the clock report's at the slow corner on placement estimates. The stage report of this run still shows -38.6 ps for clk_dsp because it was written before the change.

Not checked
-----------

The tree was not routed here. The scan ports' budgets in the shift mode are unchanged.
