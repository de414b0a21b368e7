First whole sign-off run
========================

We ran the whole sign-off on the routed design of the first full pass: the RTL and flow of commit 8465b5b, with the synthesized netlist, routed DEF and GDS that ``make gds`` had built from them (copied aside so that later flow runs could not change them mid-run). The command was ``signoff run signoff/golmud_cfo.toml -j 4`` in a clean clone of that commit. It took 52 minutes; the memory in use on the machine, read a few times during the run, stayed under 20 GB. Both modes (func and shift) were timed at the SS, TT and FF corners.

Result
------

``SIGNOFF FAIL golmud_cfo (not signed off): 23 passed; failed: mutants, equiv, rtl, structure, crossings, record; not applicable: frozen, antenna, rebuilt, levels, faults``::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 44 s
    N/A   antenna      the kit has no antenna rules
    FAIL  structure    5 of 6 items passed, 72 s
    PASS  design       14 of 14 items passed, 100 s
    FAIL  crossings    1 of 2 items passed, 251 s
    FAIL  equiv        4 of 6 items passed, 539 s
    PASS  lvs          7 of 7 items passed, 615 s
    PASS  placement    4 of 4 items passed, 632 s
    PASS  coverage     3 of 3 items passed, 761 s
    PASS  power        4 of 4 items passed, 1111 s
    FAIL  rtl          4 of 6 items passed, 1207 s
    PASS  grid         7 of 7 items passed, 1219 s
    PASS  parasitics   3 of 3 items passed, 1235 s
    PASS  electrical   13 of 13 items passed, 1236 s
    PASS  slack        42 of 42 items passed, 1238 s
    PASS  corners      11 of 11 items passed, 1239 s
    PASS  ir           2 of 2 items passed, 1437 s
    PASS  macros       11 of 11 items passed, 1537 s
    PASS  routing      6 of 6 items passed, 1591 s
    PASS  bench        17 of 17 items passed, 1638 s
    PASS  gatesim      24 of 24 items passed, 1970 s
    PASS  exceptions   3 of 3 items passed, 2427 s
    PASS  clocks       19 of 19 items passed, 2428 s
    PASS  constrained  19 of 19 items passed, 2428 s
    PASS  sdc          22 of 22 items passed, 2429 s
    PASS  drc          3 of 3 items passed, 2756 s
    FAIL  mutants      1 of 2 items passed, 3114 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s

Main figures: setup slack +19.2 ps and hold slack +4.7 ps over both modes and all corners, power 148.2 mW on the workload (92.3 mW of it the memories' stated power), static IR drop 2.78% (19.5 mV), coverage 98.2% of lines and 97.3% of branches, 103,596 synthesized cells and 118,681 placed, bench_symbols_per_cycle = 8. Sign-off's utilisation figure reads 104% because it takes the core as 28,282 um2; our floorplan check, over the 42,868 um2 core, reads 62.1% at the floorplan.

Diagnosis and fixes
-------------------

- structure: the report's reserved bit 63 is a constant output. It is 0 by the interface specification, so it is now listed under [[allow]] with that reason.
- crossings: 748 crossings had no [[crossing]] entry: the four outside resets into their synchronizers, and the ring node's handshakes. The configuration now lists them (synchronized request, acknowledge and ready, and the held address, data and read data as qualified).
- equiv and rtl: every scan_out and nearly every register differed, because the configuration did not say that scan is added in the layout. It now has an [[inserted]] entry holding scan_en and test_mode at 0, with the scan ports taken off the comparison.
- mutants: 24 of 30 caught against 26 needed; the control set passes with 16 of 20. The survivors need directed tests and stand in ``signoff/pending``.
- record: ``runs/signoff.csv`` has no row yet, since this run was not made with ``--record``.

The four configuration fixes were checked by ``signoff run --only structure,crossings,equiv,rtl -j 6`` on the same layout and the configuration of commit b1c06fe. Nothing in the design changed::

    PASS  structure    7 of 7 items passed, 41 s
    PASS  equiv        6 of 6 items passed, 64 s
    PASS  crossings    9 of 9 items passed, 120 s
    PASS  rtl          7 of 7 items passed, 962 s
            note: not a full proof: 1916 of 59654 compare points rest on 20000 random cycles (u_autocorr.gen_detect[0].u_detect.plateau, ...)

Equivalence and the RTL comparison hold in functional mode only (scan_en and test_mode at 0, scan outputs not compared); the scan shift check covers the chains. After these runs the whole run's open items are the mutants and the record.
