# golmud_cfo

golmud_cfo is the upstream burst carrier-frequency acquisition block of a coherent PON OLT DSP. One instance sits on each upstream port of the DSP spine, between the adaptive equalizer and the FEC decoder. It takes 8 dual-polarization symbols per clk_dsp cycle at 1.475 GHz, estimates each burst's frequency offset coarsely from its preamble and finely from its pilots, and hands the derotated payload to the FEC decoder at 32 symbols per clk_q cycle. The design is flat (one level, top `golmud_cfo`) on ASAP7, with 16 `fakeram_256x64` buffer macros, a `fakeram7_256x32` pilot memory and a `fakeram7_256x32` ONU table.

![placed layout](runs/trial_place.png)

*The placed trial netlist, cells highlighted by unit: the buffer memories along the north edge, the pilot memory and ONU table in the middle band, the wide interfaces on the south edge.*

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst), and the notes for chip integration, with the hand-off views, are [doc/integration.rst](doc/integration.rst).

## Targets and results

Figures from the layout come from the run recorded in [runs/first_full_pass.rst](runs/first_full_pass.rst) (RTL of commit 4d64d3f, `HYPOTHESES` = 4) and from the whole sign-off run on it at commit 8465b5b ([runs/signoff_first.rst](runs/signoff_first.rst)); bench figures from the same run. All timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the specification's uncertainties, hold at the fast corner. Figures that rest on the memories' single typical timing view are estimates.

| target | limit | measured | from |
|---|---|---|---|
| placed trial netlist, clk_dsp | worst slack no worse than -34 ps | +14.5 ps | [runs/trial_placement.rst](runs/trial_placement.rst) |
| clk_dsp period | 677.966 ps | met, worst setup slack +19.2 ps over both modes and three corners | sign-off `slack` |
| hold | 0 ps with 8 ps uncertainty | +4.7 ps worst | sign-off `slack` |
| clk_h, clk_q at their real ratio | every crossing timed | worst pair slack +75.7 ps (clk_dsp to clk_h), none excluded | `scripts/clock_report.tcl` |
| mean insertion, clk_dsp | 380 ± 20 ps | 380.2 ps | clock report |
| mean insertion, clk_h and clk_q | 450 ± 20 ps | 454.4 ps and 443.4 ps | clock report |
| skew in each domain | 60 ps | 43.1 (clk_dsp), 33.7 (clk_h), 5.9 (clk_q), 1.7 (clk_ring) ps | clock report |
| skew at crossing flops | 60 ps | 47.7 ps worst of 4,834 pairs | clock report |
| port budgets (270, 1,220, 680, 2,500 ps) | from the mean clock arrival | met | sign-off `sdc`, `slack` |
| SLVT share | at most 35% of cells | 6.9% | flow route report |
| starting utilization | 62% | 62.1% at the floorplan, 68.9% routed | floorplan check, flow reports |
| outline | 2.5:1, long edge south | 332.1 x 132.8 um die | floorplan check in CI |
| signal layers | up to M7, supply on M8 and M9 | met | sign-off `routing` |
| throughput | 8 symbols per clk_dsp cycle | 8.000 | bench `workload` |
| size | about 85,000 cells | 100,238 synthesized at `HYPOTHESES` = 4 (137,138 at 16) | [runs/sizing_hypotheses.rst](runs/sizing_hypotheses.rst) |
| static IR drop | 3% per rail | 2.78% (19.5 mV) with the memories' stated power | [runs/signoff_first.rst](runs/signoff_first.rst) |
| coverage | 90% of lines and branches | 100% and 100% | `signoff run --only lock,design,bench,mutants,coverage` at the commit that adds the mutant tests |
| mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30, and 18 of 20 | same run |
| DRC, LVS | clean | both pass, the memories streamed as outline and pin labels | whole sign-off run |

## Closed and open

RTL freeze is declared at the commit that adds this line; later RTL changes need a reason from a report, a review finding or a failing test.

The block is **not signed off**. The whole sign-off run on the routed design of the first full pass (both modes, SS, TT and FF corners, commit 8465b5b with its layout) is recorded in [runs/signoff_first.rst](runs/signoff_first.rst). What it left open, and every other known miss, stands in [signoff/pending](signoff/pending) with its figure.

Closed, with the run that shows it:

- function: the bench's 12 runs pass on the RTL and on both netlists (gate-level from three random starts and all ones), with 8 symbols per cycle; coverage reaches the 90% bars;
- timing: setup and hold in both modes at every corner, clock latencies and skew, port budgets, slew and capacitance, every exception with a reason;
- layout: placement, memories, power grid, routing with no router violation, static IR drop under 3%, DRC and LVS with the kit's deck;
- logic: structure, clock-domain crossings, equivalence with the synthesized netlist and with the RTL (after the configuration fixes of the run record), and the routed netlist proved equal to the RTL in CI (`make equivalence`);
- every review finding R1 to R17, the second reading's C1 to C6 and N1 have their test or run in [doc/design_review.rst](doc/design_review.rst).

Open:

- the sizing parameter: `HYPOTHESES` = 4, the value nearest 85,000 cells, covers only 2 symbols either side of the coarse timing, which spreads from about 4 early to 7 late, so about a quarter of bursts at 20 dB miss their pilot position (see [runs/sizing_hypotheses.rst](runs/sizing_hypotheses.rst)); the units are larger than planned and none has been shrunk yet;
- the pilot search: the specification and the reference model now place the pilots with a differential correlation of the input's sign bits ahead of the bank, so that 4 hypotheses suffice (see [doc/design_review.rst](doc/design_review.rst), rows S1 to S14 and F1), but the RTL does not have the search yet. The bench's cases come from the model with the search, so seven bench runs fail on their reports and mutants and coverage cannot run; all stand in [signoff/pending](signoff/pending);
- scan chains are balanced (32 chains of 595 or 596 flops with three lockup latches) and the flow has an ECO stage, in the layout of [runs/scan_balanced.rst](runs/scan_balanced.rst); no whole sign-off run has been made on that layout;
- the run table's figures are not yet in `runs/signoff.csv` (`--record`).

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the reference model's self-test, `signoff run signoff/golmud_cfo.toml --only lock,design,bench,mutants,coverage`, the flow at full size through detailed routing, `scripts/check_route.py` (router violations and negative slack that `signoff/pending` does not list), the proof that the routed netlist equals the RTL, `signoff run --early` on the placed DEF, and `scripts/check_floorplan.tcl`, which holds the placed design to the floorplan and scan targets. `make signoff` rebuilds the design to GDS and runs the whole sign-off and the own checks; it runs outside CI. Other targets:

| target | what it does |
|---|---|
| `make synth`, `make floorplan`, `make scan`, `make place` | the flow stage by stage; a stage is redone only when the content of its inputs changes |
| `make checks` | the own checks: scan shift through every chain, four-state reset simulation, utilization and SLVT share |
| `make checks-bad` | the same checks on faulty inputs, each of which must fail |
| `make cases` | writes the bench's cases again with `model/gen_cases.py` and compares them with `tests/cases` |
| `make views` | the hand-off views from the ECO stage into `build/flow/views`: GDS, LEF, a Liberty model for each mode and corner, netlists, SPEF, SDC and pin order; each also has a target of its own |
| `make views-check`, `make views-check-bad` | the timing models against flat timing of the routed block, port group by port group; the same on a model with wrong arcs, which must fail |
| `make clock-pairs`, `make clock-pairs-bad` | worst setup and hold slack of every ordered pair of clocks, both modes, every corner; the same with a pair cut by a false path, which must fail |

Required tools: the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS signs the block off), Verilator, OpenROAD and KLayout, Python 3 with NumPy, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also says which tool runs each step. Everything that names those tools is kept in `tools/`.

The block is flat, so flat timing across a hierarchy does not apply: there is no hardened partition whose views could hide a path, and sign-off times the whole layout at once.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; only the `cfo_sram_*`, `cfo_clock_*`, `cfo_sync` and `cfo_reset_sync` wrappers hold kit cells or macros |
| `sim/` | behavioural models of the two macros (a write replaces the word) |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model, the case generator and the error budget |
| `tests/cases/` | bench inputs and expected outputs written by `model/gen_cases.py` |
| `constraints/` | SDC for the functional and the scan shift mode |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree and routing scripts |
| `scripts/` | the own checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | the run table and the records of runs that decided something |
| `tools/` | tool-specific make include, synthesis script and notes |
