# golmud_cfo

golmud_cfo is the upstream burst carrier-frequency acquisition block of a coherent PON OLT DSP, one per upstream port of the DSP spine, between the adaptive equalizer and the FEC decoder. It takes 8 dual-polarization symbols per clk_dsp cycle at 1.475 GHz and estimates each burst's frequency offset coarsely from its preamble. A search on the input's sign bits places the pilots, and a bank of 4 timing hypotheses gives the fine estimate from them. The derotated payload leaves for the FEC decoder at 32 symbols per clk_q cycle. The design is flat (top `golmud_cfo`) on ASAP7, with 16 `fakeram_256x64` buffer macros, a `fakeram7_256x32` pilot memory and a `fakeram7_256x32` ONU table.

![routed layout](runs/layout.png)

*Routed layout of release 1.4 (commit 5516a99, 332.1 x 132.8 um), buffer memories along the north edge, cells coloured by unit.*

## Targets and results

Setup is checked at SS, 0.63 V, 100 C and hold at FF, with 5% OCV and the specification's uncertainties, in both modes at all three corners. Figures that rest on the memories' single typical timing view are estimates.

| target | release 1.4 | 12.5 GBd grade (2.0, not signed off) |
|---|---|---|
| clk_dsp period | 677.966 ps: met in sign-off's slack check, worst setup +9.6 ps (SS, from `i_eq_valid` to an input register) | 640 ps: met in sign-off's slack check, worst setup +7.1 ps on run 2 and +16.2 ps on run 1, both on the `i_eq_valid` broadcast |
| hold | 8 ps uncertainty: +7.1 ps worst (FF, a scan input of the pilot search, the same in both modes) | +5.6 ps worst (run 2, sign-off; clk_dsp to clk_q in the gearbox); +7.4 ps on run 1 |
| clock pairs | every pair timed at its real ratio, none excluded: all positive in both modes at every corner, least +18.0 ps setup and +7.6 ps hold in both modes | every pair positive at SS and FF in the clock report of run 2, least +11.5 ps setup and +6.9 ps hold |
| insertion | 380 ± 20 ps for clk_dsp: 378.7 ps; 450 ± 20 ps for clk_h and clk_q: 450.5 and 441.2 ps | 380.9, 449.5 and 452.4 ps (run 2, clock report) |
| skew in each domain | 60 ps: 45.0 (clk_dsp), 34.1 (clk_h), 7.5 (clk_q), 1.9 (clk_ring) ps at SS | 42.0 (clk_dsp), 35.1 (clk_h), 2.6 (clk_q), 1.6 (clk_ring) ps at SS (run 2) |
| skew at crossing flops | 60 ps: 45.1 ps worst of 6,270 pairs | 54.0 ps worst of 4,870 pairs (run 2) |
| SLVT share | at most 35% of cells: 7.3% of the logic cells on the placed DEF | 9.4% of the logic cells (run 2) |
| outline | 332.10 x 132.84 um, 2.5:1, ports, pins and pin order of 1.0 to 1.3 | 332.10 x 132.84 um; ports, pins, pin order and outline kept (sign-off `frozen` on run 2) |
| throughput | 8 symbols per clk_dsp cycle: 8 (bench `workload`) | 8 at 0.640 ns (bench `workload`) |
| size | about 85,000 cells: 108,113 synthesized, 125,960 placed after the ECO stage | 108,746 synthesized, 122,936 after repair (run 2) |
| static IR drop | 3% per rail: 2.78% (VSS, 19.4 mV) and 2.11% (VDD) | 1.92% (VSS) and 1.42% (VDD) on the grade's denser mesh (run 2) |
| power | recorded: 153.7 mW on the workload at TT, 92.3 mW of it the memories at their stated power | 166.7 mW on the workload at TT (run 2) |
| coverage | 90% of lines and branches: 100% of 1,629 lines, 100% of 617 branches | not measured: stops at the bench's failing `cordic_meet` run (pending) |
| mutants | 85%, and 70% in control logic: 29 of 30 and 18 of 20 at the default draw | not measured (pending) |
| DRC, LVS, router | clean: DRC 0 violations (96 windows at the default draw), LVS 7 of 7 items, 0 opens, 0 shorts, no router violation | router clean (run 2); DRC and LVS not run |
| hand-off views | equal to the layout: 14 of 14 rebuilt equal (sign-off `rebuilt`); 114 of 120 timing comparisons within 7.0 ps, the 6 reset comparisons listed | not built |
| equivalence | final netlist equal to the RTL of 1.4: proved (29 s) | run 2's final netlist proved equal to the grade's RTL (57 s) |

The release 1.4 column comes from the recorded whole sign-off run of commit 5516a99 (`make signoff` in a clone of the commit: SIGNOFF PASS, 29 checks passed) and the own checks on its build (clock report, scan shift, reset run, SLVT share, proof, floorplan). The clock pairs and the views check come from the working build of 1.4, whose ECO-stage DEF is byte for byte the one of the whole run ([runs/release_1_4.rst](runs/release_1_4.rst)). The grade column comes from the grade's runs 1 (commit b668285) and 2 (commit 80c1702) ([runs/fast_first_run.rst](runs/fast_first_run.rst)).

## Closed and open

- Release 1.4 mends a fault of 1.3 (also in 1.2): a coarse word whose effect beat came a few beats after the decision of the burst ahead of it loaded without that burst's b_end bound, because the decision reached the loader after the load was registered, and the decided burst's payload left with the wrong phase. A word whose effect beat comes at or after the n_d beat of the burst being correlated now waits for its decision and takes its bound. The change is a new layout on the floorplan, grid, pins and constraints of 1.3. Its bench cases fail on the 1.3 RTL and pass on 1.4 ([release notes](doc/release_notes.rst)).
- Release 1.4 is signed off by the whole run with the record of commit 5516a99 (SIGNOFF PASS golmud_cfo, 29 passed; not applicable: frozen, antenna, levels, faults, record), with the own checks passed on its build. The figures are the `golmud_cfo` rows of `runs/signoff.csv`. Two whole runs of an earlier version of the change, whose bench cases also had test names of their own and so built a larger simulator model, lost a simulator build to the out-of-memory killer and decided nothing ([runs/release_1_4.rst](runs/release_1_4.rst)). No release run of 1.4 has been made.
- Releases 1.0 (commits 041d52c and c034d58), 1.1 (commits c10b6b0 and ed07e1a) and 1.2 (commits 57b5bc2, 6159481 and 3dbb48c) are signed off, each by a whole run and a release run with SIGNOFF PASS, and build at their commits. Release 1.3 is signed off by the whole run of commit f259dca and builds there.
- Open in 1.4: the sweep's draws were chosen at the bench's seed 1 (another seed can fail the report check on the stimulus), and the overrun side of the effect beat is not swept; the cases of 1.3 meet their fault at one pulse place each, and the last-window case only through the assertion; a burst whose combined word leaves the estimator just before it sees a clk_dsp reset is reported done though the reset takes its payload, which the interface leaves undefined; the mutant survivors 8, 94 and 99 of the default draw (8 argued not visible at the ports, no test); the write-back case of 1.2 reaching its fault by cycle timing alone; clk_ring at 135 MHz or faster for the ring's reset rule; and what 1.1 left open (review rows E6, V3, F9 to F11, the resets' bound outside the Liberty model, the memories' single typical timing view).
- CI takes about the 30 minutes aimed at, and has taken longer: `.ci/run` on a clean clone of commit aae0ca0 with nothing else on the machine passed in 1,818 s (30.3 minutes), and CI of commit 57b5bc2 took 56 minutes. Most of it is the function group of the release (bench, coverage and mutants, 1,446 s there), followed by the grade's bench. `signoff/pending` lists this as `ci_time`.
- The 12.5 GBd grade (release 2.0) is not signed off: its whole run and release run, its views, a designed `i_eq_valid` broadcast (review row G2) and the locked bench's `cordic_meet` run at 0.640 ns stay open. It is built from the sources of 1.1 and has none of the mends of 1.2 to 1.4.

[signoff/pending](signoff/pending) lists what stays open: three rows of the grade (the bench's `cordic_meet` run at 0.640 ns, and coverage and mutants, which stop at it) and `ci_time`. Release 1.4 has no sign-off row there.

## Build and test

- `make ci` is the test command that CI runs (below).
- `make signoff` builds release 1.4 to GDS and its hand-off views from a patched copy of the sources in `build/src` (the 1.0 RTL and bench with the patches of `eco/`), runs the whole sign-off with `--record` (into `runs/signoff.csv`) and then the own checks. `make release` does the same with the release bars, under which any open item fails, and compares its figures with `runs/signoff.csv` instead of writing it.
- `make bench-1.3` runs the bench of 1.4 on the 1.3 RTL and passes when exactly the largest_delay run fails.
- `make synth`, `make floorplan`, `make scan`, `make place`, `make cts`, `make route` and `make eco` run the flow stage by stage, and a stage is redone only when the content of its inputs changes.
- `make checks` runs the own checks (scan shift through every chain, the four-state reset simulation, utilization and SLVT share), and `make checks-bad` runs them on faulty inputs, each of which must fail.
- `make views-handoff` builds the hand-off views into `build/flow/views` (GDS, LEF, Liberty per mode and corner, netlists, SPEF, SDC and pin order) and copies those that `views/` holds to `build/flow/handoff`. `make views-check` compares the timing models with flat timing, and `make clock-pairs` reports worst setup and hold for every ordered pair of clocks. Their `-bad` targets must fail.
- `make unit-sizes` gives the cells per unit, `make pictures` draws the layout, and `make cases` writes the bench's cases again and compares them with `tests/cases`.
- `make GRADE=fast <target>` builds the 12.5 GBd grade in `build/fast`, with its own constraints `constraints/golmud_cfo_fast_*.sdc` and configuration `signoff/golmud_cfo_fast.toml`.
- Release 1.0 builds at commit c034d58, the functional ECO of 1.1 at commit ed07e1a (`make eco-signoff`, `make eco-release`), release 1.2 at commit 3dbb48c and release 1.3 at commit f259dca (`make signoff`, `make release`). The scripts of the 1.1 ECO stay in the tree (`flow/eco_functional.mk`, `flow/eco_functional.tcl`, `signoff/golmud_cfo_eco.toml`) outside the build and CI.

CI runs `make ci` on every landing. It runs the reference model's self-test and `signoff run signoff/golmud_cfo.toml --only lock,design,bench,mutants,coverage` on the sources of release 1.4 at its own clock, then the grade's bench (`--only lock,design,bench`, where `cordic_meet` is pending). Beside them it runs the flow of 1.4 at full size through detailed routing and the ECO stage, `scripts/check_route.py` (router violations and negative slack that `signoff/pending` does not list), the proof that the final netlist equals the RTL, `signoff run --early` on the placed DEF and `scripts/check_floorplan.tcl`. `.ci/run` on a clean clone of commit aae0ca0 passed in 1,818 s. The function group's make runs beside the layout's and both weigh the sources stamp, so each make writes a stamp's new hash to a file of its own and renames it onto the stamp. Because the block is flat, there is no flat-timing check across a hierarchy.

Required tools are the sign-off command `signoff` (only SIGNOFF PASS signs the block off), Verilator, OpenROAD, KLayout, Python 3 with NumPy, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also says which tool runs each step.

The design is described in [doc/specification.rst](doc/specification.rst), the ports and registers in [doc/interface.rst](doc/interface.rst) and the review table in [doc/design_review.rst](doc/design_review.rst). The notes for chip integration and the hand-off views are in [doc/integration.rst](doc/integration.rst), the history of each release in [doc/release_notes.rst](doc/release_notes.rst), and the run table and run records in [runs/](runs/). The RTL of 1.0 is in `rtl/` and its testbench in `tb/`, the patches of 1.1 to 1.4 in `eco/`, the committed hand-off views in `views/`, the reference model and case generator in `model/`, the memories' behavioural models in `sim/`, the constraints in `constraints/`, the layout scripts in `flow/`, the sign-off configurations, locked limits and pending list in `signoff/` and the own checks in `scripts/`.
