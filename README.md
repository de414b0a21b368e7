# golmud_cfo

golmud_cfo is the upstream burst carrier-frequency acquisition block of a coherent PON OLT DSP, one per upstream port of the DSP spine, between the adaptive equalizer and the FEC decoder. It takes 8 dual-polarization symbols per clk_dsp cycle at 1.475 GHz and estimates each burst's frequency offset coarsely from its preamble. A search on the input's sign bits places the pilots, and a bank of 4 timing hypotheses gives the fine estimate from them. The derotated payload leaves for the FEC decoder at 32 symbols per clk_q cycle. The design is flat (top `golmud_cfo`) on ASAP7, with 16 `fakeram_256x64` buffer macros, a `fakeram7_256x32` pilot memory and a `fakeram7_256x32` ONU table.

![routed layout](runs/layout.png)

*Routed layout of release 1.0 (commit 041d52c, 332.1 x 132.8 um), kept by the ECO of 1.1, with cells coloured by unit.*

## Targets and results

Setup is checked at SS, 0.63 V, 100 C and hold at FF, with 5% OCV and the specification's uncertainties, in both modes at all three corners. Figures that rest on the memories' single typical timing view are estimates.

| target | release 1.1 | 12.5 GBd grade (2.0) |
|---|---|---|
| clk_dsp period | 677.966 ps: met, worst setup slack +16.4 ps | 640 ps: met in sign-off's slack check, worst setup +7.1 ps on run 2 and +16.2 ps on run 1, both on the `i_eq_valid` broadcast |
| hold | 8 ps uncertainty: +7.1 ps worst | +5.6 ps worst (run 2, sign-off; clk_dsp to clk_q in the gearbox); +7.4 ps on run 1 |
| clock pairs | every pair timed at its real ratio, none excluded: all positive in both modes at every corner, least +11.0 ps setup and +7.0 ps hold | every pair positive at SS and FF in the clock report of run 2, least +11.5 ps setup and +6.9 ps hold; sign-off's `clocks` not yet run |
| insertion | 380 ± 20 ps for clk_dsp: 379.5 ps; 450 ± 20 ps for clk_h and clk_q: 449.0 and 444.0 ps | 380 ± 20 and 450 ± 20 ps: 380.9, 449.5 and 452.4 ps (run 2, clock report) |
| skew in each domain | 60 ps: 40.5 (clk_dsp), 34.3 (clk_h), 6.2 (clk_q), 1.6 (clk_ring) ps at SS | 42.0 (clk_dsp), 35.1 (clk_h), 2.6 (clk_q), 1.6 (clk_ring) ps at SS (run 2) |
| skew at crossing flops | 60 ps: 49.3 ps worst of 4,870 pairs | 54.0 ps worst of 4,870 pairs (run 2) |
| port budgets | 270, 1,220, 680 and 2,500 ps from the mean clock arrival: met | 255, 1,152, 642 and 2,500 ps: met (run 1, sign-off `sdc` on the placed design and `slack`) |
| SLVT share | at most 35% of cells: 7.7% of the logic cells | 9.4% of the logic cells (run 2) |
| outline | 1.0's outline and placement frozen: 332.10 x 132.84 um, 22 gates added, 6 removed, none moved or resized | 332.10 x 132.84 um; ports, pins, pin order and outline of 1.1 kept (sign-off `frozen` on run 2) |
| throughput | 8 symbols per clk_dsp cycle: 8.000 | 8 symbols per clk_dsp cycle at 0.640 ns: 8 (bench `workload`) |
| size | about 85,000 cells: 107,039 synthesized, 121,886 placed | 108,746 synthesized, 122,936 after repair (run 2) |
| static IR drop | 3% per rail: 2.78% (VSS, 19.4 mV) and 2.11% (VDD) | 1.92% (VSS, 13.4 mV) and 1.42% (VDD) on the grade's denser M8 and M9 mesh, against the design aim of 2.5% (run 2) |
| power | recorded: 150.3 mW on the workload at TT | 166.7 mW on the workload at TT (run 2) |
| coverage | 90% of lines and branches: 100% of lines, 100% of branches | not measured: stops at the bench's failing `cordic_meet` run (pending) |
| mutants | 85%, and 70% in control logic: 30 of 30 and 18 of 20 at the default draw, at least 27 of 30 and 17 of 20 at seeds 11 to 13 ([draws](runs/eco_bench.rst)) | not measured: stops at the same run (pending) |
| DRC, LVS, router | clean: pass, 0 violations in the run's 96 windows and in ten further draws ([draws](runs/eco_drc_seeds.rst)) | router clean (run 2); DRC and LVS not yet run |
| hand-off views | equal to the layout: 14 of 14 rebuilt equal, 114 of 120 timing comparisons within 7.0 ps, the 6 reset comparisons listed | not yet built |
| equivalence | routed netlist equal to the patched RTL: proved | run 2's final netlist proved equal to the grade's RTL (57 s) |

The release 1.1 column comes from the recorded whole run of commit c10b6b0 and the own checks on its build, with the clock pairs and the views check from the release run of commit ed07e1a, which gave the same figure in every row that it measures. The 12.5 GBd grade column comes from the grade's runs 1 (files of commit b668285, 1.1's settings) and 2 (commit 80c1702, the denser M8 and M9 mesh), with sign-off's checks run one group at a time and the own checks on run 2's build ([runs/fast_first_run.rst](runs/fast_first_run.rst)). No whole sign-off run of the grade has been made, so the grade is not signed off.

## Closed and open

- Release 1.0 is signed off by the whole run of commit 041d52c and the release run of commit c034d58, both SIGNOFF PASS.
- Release 1.1, a functional ECO on the 1.0 layout, is signed off by the whole runs of commits d5760c5 and c10b6b0 and the release runs of commits 267a8f1 and ed07e1a, all SIGNOFF PASS.
- Open in 1.1 (see the [release notes](doc/release_notes.rst)): review row E6 (the DRC windows over the SRAMs were never drawn), the survivors of review row E7, review row V3, what 1.1 leaves of review rows F9 to F11, the resets' bound outside the Liberty model, and the memories' single typical timing view.
- The 12.5 GBd grade (release 2.0) is in progress and not signed off. Open for it: its whole sign-off run and release run, its hand-off views, a designed `i_eq_valid` broadcast (review row G2, +7.1 ps on run 2), the release runs of 1.0 and 1.1 from its release commit, and the locked bench's `cordic_meet` run at 0.640 ns, which `signoff/pending` lists with coverage and mutants.

[signoff/pending](signoff/pending) lists what the sign-off runs leave open: three rows of the grade (the bench's `cordic_meet` run at 0.640 ns, and coverage and mutants, which stop at it). Releases 1.0 and 1.1 have none.

## Build and test

- `make ci` is the test command that CI runs (below).
- `make signoff` rebuilds 1.0 to GDS and runs the whole sign-off with `--record` (into `runs/signoff.csv`) and the own checks, in about two and a half hours. `make release` does the same with the release bars under which any open item fails, and compares its figures with the committed `runs/signoff.csv` instead of writing it.
- `make eco-gds` builds 1.1 in `build/eco`, from a patched copy of the sources and the ECO on the 1.0 routed database. `make eco-views`, `make eco-own-checks`, `make eco-signoff` and `make eco-release` give its views, own checks and whole sign-off, and `make eco-bench-1.0` must see exactly the pairing and reset_dsp runs fail on the 1.0 RTL.
- `make synth`, `make floorplan`, `make scan` and `make place` run the flow stage by stage, and a stage is redone only when the content of its inputs changes.
- `make checks` runs the own checks (scan shift through every chain, the four-state reset simulation, utilization and SLVT share), and `make checks-bad` runs them on faulty inputs, each of which must fail.
- `make views` builds the hand-off views into `build/flow/views` (GDS, LEF, Liberty per mode and corner, netlists, SPEF, SDC and pin order). `make views-check` compares the timing models with flat timing, and `make clock-pairs` reports worst setup and hold for every ordered pair of clocks. Their `-bad` targets must fail.
- `make unit-sizes` gives the cells per unit, `make pictures` draws the layout, and `make cases` writes the bench's cases again and compares them with `tests/cases`.
- `make GRADE=fast <target>` builds the 12.5 GBd grade in `build/fast`, with its own constraints `constraints/golmud_cfo_fast_*.sdc` and configuration `signoff/golmud_cfo_fast.toml`.

CI runs `make ci` on every landing, and proves what a landing can change for the 12.5 GBd grade. It runs the reference model's self-test and `signoff run signoff/golmud_cfo_fast.toml --only lock,design,bench,mutants,coverage` on the grade's sources (those of 1.1, with the bench at 0.640 ns), where the bench's `cordic_meet` run and with it coverage and mutants are pending. Beside them it runs the grade's flow at full size through detailed routing and the repair stage, `scripts/check_route.py` (router violations and negative slack that `signoff/pending` does not list), the proof that the grade's final netlist equals its RTL, `signoff run --early` on the placed DEF and `scripts/check_floorplan.tcl`. It passed in 1,348 s (22 minutes) on a clean clone of commit 6e0b84b. The whole sign-off of the grade, its own checks and views, and the builds of 1.0 and 1.1, which no landing of the grade changes, are left to `make signoff`, `make eco-signoff`, their release runs and the grade's own whole run. Because the block is flat, there is no flat-timing check across a hierarchy.

Required tools are the sign-off command `signoff` (only SIGNOFF PASS signs the block off), Verilator, OpenROAD, KLayout, Python 3 with NumPy, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also says which tool runs each step.

The design is described in [doc/specification.rst](doc/specification.rst), the ports and registers in [doc/interface.rst](doc/interface.rst) and the review table in [doc/design_review.rst](doc/design_review.rst). The notes for chip integration and the hand-off views are in [doc/integration.rst](doc/integration.rst), the history of each release in [doc/release_notes.rst](doc/release_notes.rst), and the run table and run records in [runs/](runs/). The RTL is in `rtl/`, the testbench in `tb/`, the 1.1 patches in `eco/`, the committed hand-off views in `views/`, the reference model and case generator in `model/`, the memories' behavioural models in `sim/`, the constraints in `constraints/`, the layout scripts in `flow/`, the sign-off configurations, locked limits and pending list in `signoff/` and the own checks in `scripts/`.
