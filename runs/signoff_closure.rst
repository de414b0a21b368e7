Whole sign-off run of the closed design
=======================================

``make signoff`` in a clean clone of commit 041d52c, whose design is that of 6f9e894 (port buffers kept after global placement) with an empty pending list. The target rebuilt the flow from synthesis to GDS in about 7 minutes, ran ``signoff run signoff/golmud_cfo.toml -j 4 --record``, and then the own checks. The whole target took 2 hours 22 minutes, with a function run of the bench, a gate-level run and a CI run on the machine for part of it. The routed DEF is byte for byte the one that the flow built from 6f9e894 and e89bf1a, and the hand-off views were built from it.

Result
------

``SIGNOFF PASS golmud_cfo: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``::

    PASS  equiv        6 of 6 items passed, 2064 s
    PASS  routing      6 of 6 items passed, 5630 s
    PASS  rtl          7 of 7 items passed, 5700 s
            note: not a full proof: 1999 of 66128 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed, 5782 s
    PASS  gatesim      24 of 24 items passed, 6701 s
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       19 of 19 items passed
    PASS  drc          3 of 3 items passed, 7570 s
    PASS  mutants      2 of 2 items passed, 7857 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared

The run wrote ``runs/signoff.csv``, committed with this record.

============================  ==============================  ================================
figure                        run of bb70fc1 (FAIL)           this run (PASS)
============================  ==============================  ================================
worst setup slack             +19.0 ps                        +16.6 ps (func SS, i_eq_valid)
worst hold slack              +5.8 ps                         +7.0 ps (func FF, buffer memory address)
port buffers                  i_eq_valid unbuffered           every port buffered
synthesized cells             107,179                         107,179
power on the workload (TT)    149.6 mW                        150.3 mW
static IR drop VDD / VSS      2.11% / 2.78%                   2.11% / 2.78%
lines, branches               100%, 100%                      100%, 100%
mutants, control mutants      29 of 30, 17 of 20              30 of 30, 17 of 20
============================  ==============================  ================================

The worst setup path starts at the input ``i_eq_valid``, whose port buffer was restored, and meets its port budget with 16.6 ps to spare at SS.

Own checks
----------

The own checks after the run passed on the same build:

- clock report at SS: mean insertion 379.4 ps (clk_dsp), 449.0 ps (clk_h), 444.0 ps (clk_q); skew 40.5, 34.2, 6.2 and 1.6 ps (clk_ring); 4,870 crossing flop pairs with at most 49.3 ps between their clock arrivals; every pair of clocks positive, least 11.0 ps setup (clk_dsp to clk_dsp) and 7.0 ps hold at FF in the report's own timing;
- scan shift through 32 chains of 663 or 664 flops (21,220 in all), shift time 664 clk_scan cycles;
- the four-state reset run, with no unknown on a control output after the strobe;
- utilization 68.4% of the core at placement and an SLVT share of 7.8% of the logic cells;
- the proof that the ECO-stage netlist equals the RTL (50 s).

Not checked
-----------

The bench of this commit had no run with a missed search or a clk_dsp reset during a held pairing, so three control mutants survived (review row F11). The tests for two of them came after this run, and the next whole run carries them. The ECO stage was redone by each later make call in this clone, because its copies kept the input's date, a weakness mended at 0fd07e4.
