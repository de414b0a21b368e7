# golmud_cfo

golmud_cfo is the upstream burst carrier-frequency acquisition block of a coherent PON OLT DSP. One instance sits on each upstream port of the DSP spine, between the adaptive equalizer and the FEC decoder. It takes 8 dual-polarization symbols per clk_dsp cycle at 1.475 GHz, estimates each burst's frequency offset coarsely from its preamble, places the pilots with a search on the input's sign bits, estimates the offset finely from the pilots with a bank of 4 timing hypotheses, and hands the derotated payload to the FEC decoder at 32 symbols per clk_q cycle. The design is flat (one level, top `golmud_cfo`) on ASAP7, with 16 `fakeram_256x64` buffer macros, a `fakeram7_256x32` pilot memory and a `fakeram7_256x32` ONU table.

![routed layout](runs/layout.png)

*The routed layout that the whole sign-off run of commit 041d52c signed off (332.1 x 132.8 um, drawn by `make pictures`); the ECO of release 1.1 kept every cell in place and added 22 gates, which do not show at this scale. Cells by unit: autocorrelator green, pilot search yellow, buffer cyan (its 16 memories along the north edge), derotator magenta, cross-correlator red (with the pilot memory), estimator dark green (with the ONU table), gearbox purple, register ring node blue; the input stage and the clock and reset cells are grey.*

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst), the notes for chip integration, with the hand-off views, are [doc/integration.rst](doc/integration.rst), and the release notes are [doc/release_notes.rst](doc/release_notes.rst).

## Release 1.1, the current release

Release 1.1 is a functional ECO on the 1.0 layout: the descriptor ready now waits for a retired descriptor's no-burst report, so error descriptors on every clk_h cycle can no longer hold a good burst's pairing (review row E1 in [doc/design_review.rst](doc/design_review.rst), notes in [doc/release_notes.rst](doc/release_notes.rst)). The RTL and bench changes are patches in `eco/` that make applies to a copy of the 1.0 sources, the ECO is `flow/eco_functional.tcl` on the 1.0 routed database, and `signoff/golmud_cfo_eco.toml` is its sign-off configuration, with the same locked limits, a `[frozen]` table, goals on the frozen figures and `[[rebuilt]]` entries for the hand-off views in `views/`. The layout picture above stands for 1.1 too: the ECO moved no cell and added 22 gates, which the picture cannot show.

Release 1.1 was signed off twice. The whole run of the ECO configuration, `make eco-signoff` in a clean clone of commit d5760c5 with `--record`, ended in ``SIGNOFF PASS golmud_cfo-eco: 30 passed; not applicable: antenna, levels, faults, record`` ([runs/signoff_eco.rst](runs/signoff_eco.rst)), and the release run of commit 267a8f1 matched it ([runs/signoff_eco_release.rst](runs/signoff_eco_release.rst)). The mutants check at two more draws then missed the control bar at seed 12 (13 of 20, 65%), so the bench gained five checks at commit c10b6b0, from the interface, with which it passes at all four draws ([runs/eco_bench.rst](runs/eco_bench.rst)); design, layout and views did not change. The whole run of c10b6b0, `make eco-signoff` in a clean clone with `--record`, ended in ``SIGNOFF PASS golmud_cfo-eco: 30 passed; not applicable: antenna, levels, faults, record``, with all 17 recorded figures as before ([runs/signoff_eco.rst](runs/signoff_eco.rst), section *Second whole run, with the bench of c10b6b0*; its figures are the `golmud_cfo-eco` rows of [runs/signoff.csv](runs/signoff.csv)), and the own checks on its build passed. The release run with this bench, `make eco-release` on a clean clone of commit ed07e1a (the design and bench of c10b6b0 with documents), ended in ``SIGNOFF PASS golmud_cfo-eco: 31 passed; not applicable: antenna, levels, faults``, its `record` check passing with all 17 figures the same, and the own checks, the views check and the clock-pair report passed on its build ([runs/signoff_eco_release.rst](runs/signoff_eco_release.rst), section *Second release run, with the bench of c10b6b0*). An earlier release run of 9425f1f was cut off when the machine was shut down and decided nothing.

Every figure below comes from the recorded run of commit c10b6b0 or the own checks on its build, unless the row names another run; the runs of d5760c5, 267a8f1 and ed07e1a gave the same figure in every row that they measure, the mutants row aside. The targets and conditions are those of 1.0 (next section).

| target | limit | 1.1 measured | from |
|---|---|---|---|
| clk_dsp period | 677.966 ps | met, worst setup slack +16.4 ps over both modes and three corners | sign-off `slack` |
| hold | 0 ps with 8 ps uncertainty | +7.1 ps worst | sign-off `slack` |
| clk_h, clk_q at their real ratio | every pair timed, none excluded | every pair positive in both modes at every corner; least +11.0 ps setup and +7.0 ps hold (clk_dsp to clk_dsp); clk_dsp to clk_h +149.6 ps and clk_h to clk_dsp +78.7 ps | sign-off `clocks`; `make eco-clock-pairs` on the builds of the release runs of 267a8f1 and ed07e1a |
| mean insertion, clk_dsp | 380 ± 20 ps | 379.5 ps | sign-off `clocks` and the clock report |
| mean insertion, clk_h and clk_q | 450 ± 20 ps | 449.0 and 444.0 ps | same |
| skew in each domain | 60 ps | 40.5 (clk_dsp), 34.3 (clk_h), 6.2 (clk_q), 1.6 (clk_ring) ps at SS | same |
| skew at crossing flops | 60 ps | 49.3 ps worst of 4,870 pairs | same |
| port budgets | from the mean clock arrival | met | sign-off `sdc`, `slack` |
| slew and capacitance | kit limits | met | sign-off `electrical` |
| SLVT share | at most 35% of cells | 7.7% of the logic cells | `make eco-own-checks` |
| outline and frozen layout | 1.0's outline, ports, pins, tree and placement | 332.10 x 132.84 um; 22 gates added, 6 removed, none moved or resized, 55 nets rerouted | sign-off `frozen`, `goals` |
| utilization | recorded | 71.0% of the core | `make eco-own-checks` |
| throughput | 8 symbols per clk_dsp cycle | 8.000 | bench `workload` |
| size | about 85,000 cells | 107,039 synthesized, 121,886 placed | sign-off `size` |
| static IR drop | 3% per rail | 2.78% (VSS, 19.4 mV) and 2.11% (VDD) | sign-off `ir` |
| power | recorded | 150.3 mW on the workload at TT | sign-off `power` |
| coverage | 90% of lines and branches | 100% of lines, 100% of branches | sign-off `coverage` |
| mutants | 85%, and 70% in control logic | with the bench of c10b6b0, each draw with its own output folder: default 30 of 30 and 18 of 20 in control logic; seed 11: 27 of 30 (90%) and 19 of 20 (95%); seed 12: 27 of 30 (90%) and 17 of 20 (85%); seed 13: 27 of 30 (90%) and 18 of 20 (90%). With the bench of d5760c5 seed 12 gave 13 of 20 (65%), below the bar, and seed 13 16 of 20 | sign-off `mutants`; [runs/eco_bench.rst](runs/eco_bench.rst) |
| DRC, LVS, router | clean | pass; 0 violations in the 96 windows of the run and in ten further draws (312 of 476 windows, none over the SRAMs) | sign-off `drc`, `lvs`, `routing`; [runs/eco_drc_seeds.rst](runs/eco_drc_seeds.rst) |
| hand-off views | equal to the layout | 14 of 14 views in `views/` rebuilt equal; views check 114 of 120 within 7.0 ps, the 6 reset comparisons listed | sign-off `rebuilt`; `make eco-views-check` on the builds of the release runs of 267a8f1 and ed07e1a |
| equivalence | routed netlist equal to the patched RTL | proved (EQUIVALENT, 23 s) | sign-off `equiv`, own proof |

Also for 1.1: the bench of 1.1 fails on the 1.0 RTL in exactly the pairing and reset_dsp runs (`make eco-bench-1.0`), and its held-pairing case shows the 1.0 fault. 1.0's mutants check caught 30 of 30 and 19 of 20 in control logic at its default draw, and 24 of 30 (80%) and 14 of 20 (70%) at the review draw of seed 11 on the build of a clean `make signoff` of b32dc98, below the bar of 85%.

## Release 1.0: targets and results

Every figure below comes from the whole sign-off run of commit 041d52c (`make signoff` in a clean clone, SIGNOFF PASS, recorded in [runs/signoff.csv](runs/signoff.csv), [runs/signoff_closure.rst](runs/signoff_closure.rst)), or from the own checks and targets run on the same build, unless the row names another run. The release run of commit c034d58 (`make release` in a clean clone, SIGNOFF PASS with the release bars, [runs/signoff_release.rst](runs/signoff_release.rst)) gave the same figure in every row that it measures (all but the pilot-position row, which comes from the model), with the mutants row as stated. Setup is at the slow corner (SS, 0.63 V, 100 C) and hold at the fast one, with 5% OCV and the specification's uncertainties, in both modes at all three corners. Figures that rest on the memories' single typical timing view are estimates.

| target | limit | measured | from |
|---|---|---|---|
| clk_dsp period | 677.966 ps | met, worst setup slack +16.6 ps over both modes and three corners | sign-off `slack` |
| hold | 0 ps with 8 ps uncertainty | +7.0 ps worst | sign-off `slack` |
| clk_h, clk_q at their real ratio | every pair timed, none excluded | every pair positive in both modes at every corner; least +11.0 ps setup (clk_dsp to clk_dsp, SS) and +7.0 ps hold (clk_dsp to clk_dsp, FF); clk_dsp to clk_h +149.6 ps and clk_h to clk_dsp +76.6 ps over one clk_dsp period | `make clock-pairs` |
| mean insertion, clk_dsp | 380 ± 20 ps | 379.4 ps | sign-off `clocks` and `make clock-report` |
| mean insertion, clk_h and clk_q | 450 ± 20 ps | 449.0 and 444.0 ps | same |
| skew in each domain | 60 ps | 40.5 (clk_dsp), 34.2 (clk_h), 6.2 (clk_q), 1.6 (clk_ring) ps at SS | same |
| skew at crossing flops | 60 ps | 49.3 ps worst of 4,870 pairs | same |
| port budgets (270, 1,220, 680, 2,500 ps) | from the mean clock arrival | met | sign-off `sdc`, `slack` |
| slew and capacitance | kit limits | met, every pin at every corner | sign-off `electrical` |
| SLVT share | at most 35% of cells | 7.8% of the placed logic cells | `make check-cells` |
| outline | 2.5:1, at most 44,120 um2 | 332.10 x 132.84 um, 44,116 um2 | sign-off `goals`, floorplan check |
| utilization | 62% at the start | 62.1% at the first floorplan; 68.4% placed, 70.9% routed | floorplan check, flow report |
| signal layers | up to M7, supply on M8 and M9 | met, no router violation | sign-off `routing` |
| throughput | 8 symbols per clk_dsp cycle | 8.000, on the unselected workload | bench `workload` |
| pilot position found | no worse than 16 hypotheses without the search | 0.990 at 10 dB and 1.000 at 16 and 20 dB (Np = 256), no point worse at any Np | [runs/model_error_budget.rst](runs/model_error_budget.rst), commit f1a7772 |
| size | about 85,000 cells | 107,179 synthesized at `HYPOTHESES` = 4, per unit in the specification | sign-off `size`, `make unit-sizes` |
| static IR drop | 3% per rail | 2.11% (VDD) and 2.78% (VSS, 19.4 mV) | sign-off `ir` |
| power | recorded | 150.3 mW on the workload at TT, the memories at their stated power | sign-off `power` |
| coverage | 90% of lines and branches | 100% of lines, 100% of branches | sign-off `coverage` |
| mutants | 85%, and 70% in control logic | 30 of 30, and 19 of 20 in control logic (release run of c034d58; 17 of 20 in the run of 041d52c, before the missed-search and reset-pulse cases); at the review draw of seed 11, 24 of 30 (80%) and 14 of 20 (70%), below the bar | sign-off `mutants` |
| DRC, LVS | clean | both pass, the memories streamed as outline and pin labels | sign-off `drc`, `lvs` |
| equivalence | routed netlist equal to the RTL | proved | sign-off `equiv`, `make equivalence` |

## Closed and open

The block is **signed off** and **released as 1.1**, a functional ECO on the signed-off layout of 1.0. Release 1.1: the recorded whole runs of commits d5760c5 and c10b6b0 and the release runs of commits 267a8f1 and ed07e1a (the latter with the bench of c10b6b0), all `SIGNOFF PASS golmud_cfo-eco`, with the own checks passing on each build (section above). Release 1.0 stays buildable with `make signoff` and `make release`, unchanged: the whole run of commit 041d52c with `--record`, in a clean clone, ended in `SIGNOFF PASS golmud_cfo: 28 passed`, with frozen, antenna, rebuilt, levels, faults and record not applicable, and the own checks after it passed ([runs/signoff_closure.rst](runs/signoff_closure.rst)); the release run, `make release` in a clean clone of commit c034d58 with the release bars, ended in `SIGNOFF PASS golmud_cfo: 29 passed`, its `record` check passing with all 16 recorded figures the same ([runs/signoff_release.rst](runs/signoff_release.rst)). CI passed on clean clones of commits 14d9f05, c034d58 and 898837c (36 minutes for the last), and, with the ECO's function group in place of 1.0's, on 6046559 (31 minutes), on 267a8f1 (1,733 s, 29 minutes, on landing) and on ed07e1a (1,555 s, 26 minutes, `bash .ci/run` in a clean clone, beside a 3-minute views check for its first minutes).

Closed, with the run that shows it:

- function: the bench's 12 runs pass on the patched RTL and on the synthesized and routed netlists of 1.1, with 8 symbols per cycle on a workload whose bursts are drawn once and whose payloads are checked against the symbols sent; coverage passes, and mutants pass their bars at the default draw and at seeds 11, 12 and 13 with the bench of c10b6b0;
- the faults of 1.0 that 1.1 closes, each with its run in [doc/design_review.rst](doc/design_review.rst): E1 (error descriptors holding a good burst's pairing, shown failing on the 1.0 RTL and fixed), E2 (the late descriptor at the lowest delay, measured: 35 to 36 beats to spare, stated in the specification), E3 (the scan figures of the layout that ships), E4 (CI at about 30 minutes), E5 (the hand-off views committed and compared by sign-off), E6 (DRC at ten further draws) and E7 (the bench's checks for the survivors of the review draw of mutants and of seed 12: four draws pass);
- acquisition (review finding F1): the pilot search gives, at 4 hypotheses, hit rates no worse than a bank of 16 without it at every Np and SNR of the error budget;
- timing, layout and logic: every check of the whole run, and the own checks after it (clock report, scan shift through every chain, four-state reset run, utilization and SLVT share, floorplan check, equivalence of the routed netlist with the RTL);
- review findings F1 to F8 of the closure work;
- hand-off: `make eco-views` builds the GDS, LEF, Liberty for each mode and corner, netlists, SPEF, SDC and pin order from the ECO layout, the LEF, Liberty models, SDC and pin order are committed in `views/` and held to the layout by sign-off's `rebuilt`, `make eco-views-check` compares the models with flat timing, and `make eco-clock-pairs` reports every ordered pair of clocks (see [doc/integration.rst](doc/integration.rst)).

Open, each listed where it stands:

- review row E6: the drc check never drew the 164 windows over the SRAMs in ten draws; they were not checked;
- review row E7, survivors: at the four draws, ten survivors have no check (the pilot search's phase step and history, the normalizer's sign test, window sums of the autocorrelator and of a hypothesis, a run length, the fine estimate's shift, the beat time's reset value, and, in control logic, the estimator's tag compare in `burst_armed` and its table-write term in `retire_go`), and seven are argued equivalent at the ports and not proved ([runs/eco_bench.rst](runs/eco_bench.rst));
- review row V3: a chain of more than three retirements ahead of a pairing can still make a coarse word late; the interface asks the MAC for a spacing of windows that prevents it;
- review rows F9 to F11, in what 1.1 leaves of them: the search's worst time of about 98 clk_dsp cycles (80 first specified; the delay bound keeps 35 to 36 beats of margin, the late descriptor included), a plateau event within 14 beats of a strobe that restarts the beat time, and one mutant of the cross-correlator's step count that survives because it changes nothing that any output can show; the pairing held behind a no-burst report by error descriptors is closed by 1.1 (row E1);
- the resets' bound is outside the Liberty model, so the views check lists six reset comparisons as misses, and a top must time the resets from the flat figures; no test top holds the block as a hardened macro;
- the memories have one typical timing view, and the chip's GDS merge must supply their layouts.

[signoff/pending](signoff/pending) lists what the sign-off run leaves open, and is empty at this commit.

## Building and testing

The test command, which CI runs, is:

    make ci

It proves what a landing can change, which since 1.0 is the ECO: the reference model's self-test, `signoff run signoff/golmud_cfo_eco.toml --only lock,design,bench,mutants,coverage` on the patched RTL and bench, and beside it the 1.0 flow at full size through detailed routing and the ECO stage, the functional ECO on it, `scripts/check_route.py` on the ECO's layout (router violations and negative slack that `signoff/pending` does not list), the proof that the ECO's routed netlist equals the patched RTL, `signoff run --early` on the placed DEF, and `scripts/check_floorplan.tcl`, which holds the placed design to the floorplan and scan targets. The 1.0 bench and mutants, which no landing changes, are not run. On a clean clone of commit ed07e1a it passed in 1,555 s (26 minutes). `make signoff` rebuilds the design to GDS, runs the whole sign-off with `--record` (its figures go to `runs/signoff.csv`, which is committed) and the own checks; it runs outside CI and takes about two and a half hours on this machine. `make release` does the same with the release bars, under which any open item fails, and compares its figures with the committed `runs/signoff.csv` instead of writing it. Other targets:

| target | what it does |
|---|---|
| `make synth`, `make floorplan`, `make scan`, `make place` | the flow stage by stage; a stage is redone only when the content of its inputs changes |
| `make checks` | the own checks: scan shift through every chain, four-state reset simulation, utilization and SLVT share |
| `make checks-bad` | the same checks on faulty inputs, each of which must fail |
| `make unit-sizes` | a second synthesis that keeps each unit as a module, for the cells per unit in the specification |
| `make pictures` | the routed layout with its units coloured (the picture above), the placement, its congestion map and the routing |
| `make cases` | writes the bench's cases again with `model/gen_cases.py` and compares them with `tests/cases` |
| `make views` | the hand-off views from the ECO stage into `build/flow/views`: GDS, LEF, a Liberty model for each mode and corner, netlists, SPEF, SDC and pin order; each also has a target of its own |
| `make eco-gds` | the functional ECO: the patched copy of the sources in `build/eco/src`, its synthesis, the ECO on the 1.0 routed database, the repair stage and the GDS, in `build/eco/flow` |
| `make eco-bench-1.0` | the bench of 1.1 on the 1.0 RTL, which passes when exactly the pairing and reset_dsp runs fail |
| `make eco-views`, `make eco-own-checks`, `make eco-signoff`, `make eco-release` | the views of the ECO layout and their copies for `views/`, the own checks on it, and its whole sign-off with the record or with the release bars |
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
| `eco/` | the RTL and bench changes of release 1.1, as patches on the 1.0 sources |
| `views/` | the hand-off LEF, Liberty models, SDC and pin order of 1.1, written by `make eco-views` |
| `model/` | the bit-exact reference model, the case generator and the error budget |
| `tests/cases/` | bench inputs and expected outputs written by `model/gen_cases.py` |
| `constraints/` | SDC for the functional and the scan shift mode |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree and routing scripts |
| `scripts/` | the own checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | the run table and the records of runs that decided something |
| `tools/` | tool-specific make include, synthesis script and notes |
