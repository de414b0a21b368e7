Ring root delay, first try
==========================

The first flow with the shift mode and a root delay on the ring tree routed cleanly, but the delay loop ran to its limit of 40 buffers, and the shift mode still failed hold on three endpoints by up to 176 ps. The stage log showed the ring mean rising by only 2.9 ps a buffer::

    root delay clk_ring: mean 120.2 ps with the tree alone, target 404.4 ps
    root delay clk_ring:  1 stages, mean 122.9 ps
    ...
    root delay clk_ring: 40 stages, mean 237.3 ps

Cause
-----

The tree builder had copied the ring clock mux seven times and shared the ring registers out to the copies. The chain went in behind the original mux, so it delayed about one register in eight, and those registers ended 1 ns behind the rest of the ring tree. The buffers themselves were right (23 to 24 ps each in the timing report). Hold repair then padded the paths from those registers with long chains of buffers.

Fix
---

- The tree builder makes no copies of gates in the clock network, so each clock keeps the one root that its mux gives it.
- The delay loop stops at 20 buffers and fails the stage if the target is not reached, rather than going on silently.
- The loop picks the number of buffers nearest the target and then sizes the last buffer for the smallest error. The route stage sizes it again on global routes.

=======================  ===============  =================
figure                   before           after
=======================  ===============  =================
ring root delay buffers  40               11
ring mean, slow corner   237 ps (placed)  410.2 ps (routed)
ring skew                1,107 ps         1.7 ps
shift hold, fast         -176.3 ps        +7.8 ps
=======================  ===============  =================

Not checked
-----------

Sign-off did not run on this layout.
