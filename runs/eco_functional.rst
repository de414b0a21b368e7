Functional ECO of release 1.1
=============================

``make eco-gds`` at commit bcc445c, on a copy of the 1.0 build (the layout that the release run of c034d58 built, byte for byte the recorded layout of 041d52c), with the RTL patch ``eco/rtl.patch`` and an empty bench patch. The bench patch changes no RTL, so the layout does not depend on it. 8 threads.

Synthesis and the changed register
----------------------------------

The patched RTL goes through the same synthesis script and settings as 1.0. The unchanged RTL synthesized a second time gave the same netlist byte for byte, but the small change reshuffles synthesis across the design: 107,057 cells against 107,197, and 16,241 of the 44,650 register and output cones have another structure. ``scripts/eco_cones.py`` therefore compares the cones by function, with 5 x 1,024 random patterns on each, and finds one that differs:

::

    function: 1 endpoints differ in 5 x 1024 patterns, 16240 other cones agree on every pattern
    cones copied: 22 gates, 22 nets
      u_estimator/desc_ready$_DFF_P_/D: 22 gates in the new cone, 18 in the old
    leaves: 20

Random patterns can miss a difference, so the choice rests on the equivalence proof below, which compares the whole ECO layout with the patched RTL.

Layout
------

``flow/eco_functional.tcl`` copies the 22 gates of the new cone into the 1.0 ECO-stage database, joins them to the register and port nets that the cone reads (20 leaves), moves the register's D onto the new cone and removes the 6 gates of the old cone that then drive nothing. The new gates are placed next to their pins with every other cell locked (at most 7.4 um from their targets), 72 fillers under them are taken out and the gaps filled again, and only the 25 nets whose pins changed are routed again. The whole stage takes about one minute. The repair stage (``flow/eco.tcl``) then finds nothing to mend and passes the database on.

::

    nets added 22, removed 6, rerouted 27, of which 2 only moved by the router
    cells added 53, removed 78, resized 0, moved 0      (fillers included)
    u_estimator/desc_ready$_DFF_P_/D  setup slack 256.12 ps (func, slow)   hold slack 44.48 ps (func, fast)
    input build/eco/flow/functional.odb: worst setup 11.0 ps, worst hold 7.3 ps, margins 0 and 0 ps
    nothing to mend: no cell, net or wire changed

A second run of the stage in another folder gave the same DEF (comment lines aside, SHA-256 09fcdd4d...).

Checks on the result
--------------------

- ``signoff run ... --only frozen,slack,routing``: frozen passes with the 6 removed gates under ``except``, with cells_added 22, cells_removed 6, cells_resized 0, cells_moved 0 and nets_rerouted 56; setup +16.5 ps and hold +7.0 ps over both modes and three corners (1.0: +16.6 and +7.0 ps); routing passes.
- ``signoff run ... --only lock,frozen,goals,rebuilt``: lock, rebuilt (14 views) and frozen pass, and so do the five goals on the frozen figures; the locked goals on bench and die figures cannot be judged without their checks.
- ``make eco-equivalence``: the ECO's routed netlist equals the patched RTL (52 s). The same proof of the 1.0 layout against the patched RTL ended without a pass (exit 2, no answer, after 897 s).

Sign-off counts fillers in none of its frozen figures and counts nets whose wires changed, which is more than the nets that the script gave to the router. The goals were set from the cone report of the synthesized patch: at most 22 cells added and 18 removed, none resized or moved, and at most 86 nets rerouted (the 43 nets of the patch and as many again for neighbours).
