golmud_cfo release notes
========================

Release 1.4
-----------

Release 1.4 mends a fault of 1.3, also in 1.2: a coarse word whose effect beat came a few beats after the decision of the burst ahead of it loaded without that burst's b_end bound, and the decided burst's payload left with the wrong phase. It is a new run of the flow at full size on the 1.0 RTL with the patches of 1.1 to 1.3 and ``eco/rtl_1_4.patch``. Ports, pins, pin order, outline, floorplan, grid and constraints are those of 1.3. ``make`` now builds 1.4. The layout of 1.3 is built at commit f259dca (``make signoff``, ``make release``).

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

- The loader registers a coarse load three beats ahead of its effect beat, and the decision of the burst in the cross-correlator reaches it several beats after that burst's n_d. A word whose effect beat fell in between loaded unbounded over the decided burst. The cross-correlator now tells the derotator that a burst is being correlated and gives the beat of its n_d (``dec_wait``, ``dec_point``), and a word whose effect beat comes at or after that beat waits for the decision and loads with its bound. A word due earlier still loads over the undecided burst and is overrun.
- The bench gains three cases at the end of the largest_delay run (``eco/bench_1_4.patch``): a burst on the last pilots of another with its effect beat 2 beats after them, a sweep of that beat over 16 beats, and plateaus in a burst's guard at lag 32 and threshold 1. Each compares the decided burst's report and payload with the same burst alone. On the 1.3 RTL exactly largest_delay fails in sign-off's bench check, which ``make bench-1.3`` repeats. On 1.4 all twelve pass.
- The interface specification now says at which clk_dsp edge the leaf asserts in the window for plateau events at a clk_dsp reset, and what happens at 5 clk_h cycles.

Sign-off
~~~~~~~~

Release 1.4 is signed off by the whole run with the record of commit 5516a99: ``make signoff WHOLE_SIGNOFF_JOBS=6`` in a clone of the commit beside the checkout ran ``signoff run signoff/golmud_cfo.toml -j 6 --record``, which gave SIGNOFF PASS golmud_cfo, 29 passed (not applicable: frozen, antenna, levels, faults, record), and then the own checks, which passed. The clone's flow stages came from an earlier run there on the same layout inputs and were reused by content, and its ECO-stage DEF is the working build's (sha256 ``d8c487d4...``). Worst setup +9.6 ps at SS (from ``i_eq_valid`` to an input register) and worst hold +7.1 ps at FF, in both modes; 108,113 synthesized cells and 125,960 placed; 153.7 mW on the workload at TT; static IR drop 2.78% on VSS and 2.11% on VDD; no DRC, router or LVS violation; 14 of 14 hand-off views rebuilt equal to ``views/``; bench 12 of 12 runs, coverage 100% of lines and branches, mutants 29 of 30 and 18 of 20 in control logic, with the survivors of 1.3. Its 17 recorded figures are the ``golmud_cfo`` rows of ``runs/signoff.csv`` (run record *Release 1.4: a coarse word behind a decided burst waits for its bound*). ``make views-check`` (114 of 120 within 7.0 ps, the 6 reset comparisons listed) and ``make clock-pairs`` (every pair positive in both modes at SS, TT and FF) passed on the working build, whose ECO-stage DEF is the one of the whole run. Two whole runs of an earlier version of the change lost a simulator build to the out-of-memory killer and decided nothing. ``make bench-1.3`` as a target and a release run of 1.4 have not been run, and a rehearsal of ``.ci/run`` on a clean clone of commit 010b8fc was ended by the stop while the mutants of the function group ran, after the flow, route check, proof, early run, floorplan check, bench (17 of 17) and coverage had passed.

Open
~~~~

- The sweep's draws were chosen at the bench's seed 1: B's preamble over A's last pilots moves A's word by up to about 0.7 MHz at some draws, beyond the report check's 0.4 MHz at Np = 512, so another seed can fail ``report_word`` on the stimulus. Effect beats at or before A's last pilot (the overrun side) are not swept, and the status register's ``xcorr_overrun`` bit is not required.
- The cases of 1.3 meet their fault at one pulse place each, and the last-window case only through the assertion.
- A burst whose combined word leaves the estimator just before it sees a clk_dsp reset is reported done though the reset takes its payload, which the interface leaves undefined.
- Mutant survivor 8 of the default draw is argued not visible at the ports and has no test. Survivors 94 and 99 are those of 1.1 (review rows E7, F11).
- The write-back case of 1.2 reaches its fault by cycle timing alone, and the ring targets' ready hold covers clk_ring down to about 135 MHz.
- What 1.1 left open stays open: review rows E6, V3, F9 to F11, the resets' bound outside the Liberty model, and the memories' single typical timing view.

Release 1.3
-----------

Release 1.3 mends two faults of 1.2, both also in 1.1, that a rst_dsp_n pulse of one or two clk_dsp cycles in mid-traffic shows. It is a new run of the flow at full size on the 1.0 RTL with the patches of 1.1, 1.2 and ``eco/rtl_1_3.patch``. Ports, pins, pin order, outline, floorplan, grid and constraints are those of 1.2. ``make`` now builds 1.3. The layout of 1.2 is built at commit 3dbb48c (``make signoff``, ``make release``).

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

- A coarse word that left the estimator in the first clk_h cycle in which it saw a short clk_dsp reset was taken by the read side once its own leaf had released, after the estimator had answered the burst with status 3 and freed its tag. A later burst with that tag was then aborted, or could have loaded a word made from another burst's vector. The estimator now cuts its coarse and fine word valids in that cycle, so both sides count every word on the same side of the reset. Plateau events and fine vectors, which go the other way, already agreed.
- The assertion ``vector_follows_last_window`` fired when a clk_dsp reset cleared a pending fine vector. It now excludes a clk_dsp reset in its five cycles, as it did a clk_h reset.
- The bench gains three cases in the reset_dsp run (``eco/bench_1_3.patch``): a pulse where a coarse word leaves the CORDIC, one after a burst's last correlation window, and one where a combined word leaves, each at both clk_h phases and widths of one and two cycles. On the 1.2 RTL exactly reset_dsp fails (``make bench-1.2``). On 1.3 all twelve pass.
- The interface specification now says that the ring outputs are 0 from the third clk_ring edge after rst_ring_n falls, that the descriptor ready also drops ahead of a fine request that a clk_dsp reset cancels, and what becomes of plateau events not yet paired at a clk_dsp reset.

Sign-off
~~~~~~~~

Release 1.3 is signed off by the whole run with the record of commit f259dca: ``make signoff WHOLE_SIGNOFF_JOBS=6`` in a clean clone with an empty build folder rebuilt the layout and the views and ran ``signoff run signoff/golmud_cfo.toml -j 6 --record``, which gave SIGNOFF PASS golmud_cfo, 29 passed (not applicable: frozen, antenna, levels, faults, record), and then the own checks, which passed. Worst setup +20.0 ps at SS and worst hold +7.1 ps at FF, in both modes; 108,661 synthesized cells and 126,292 placed; 153.3 mW on the workload at TT; static IR drop 2.78% on VSS and 2.10% on VDD; no DRC, router or LVS violation; 14 of 14 hand-off views rebuilt equal to ``views/``; bench 12 of 12 runs, coverage 100% of lines and branches, mutants 29 of 30 and 18 of 20 in control logic. Its 17 recorded figures are the ``golmud_cfo`` rows of ``runs/signoff.csv`` (run record *Release 1.3: two faults of a short clk_dsp reset mended in a new layout*). ``make views-check`` (114 of 120 within 7.0 ps, the 6 reset comparisons listed) and ``make clock-pairs`` (every pair positive in both modes at SS, TT and FF) passed on the working build of the same commit, whose ECO-stage DEF is the one of the whole run. No release run of 1.3 has been made.

Open
~~~~

- The coarse-word and combined-word cases meet their fault at one pulse place each (24 beats after the plateau end with a one-cycle pulse, and 22 cycles after the read side's beat of the last pilot with a one-cycle pulse). Their other rounds guard the neighbouring places, and a change of latency in the estimator or the read side could move the fault away from the case.
- The last-window case shows its fault only through the assertion, since the burst gets status 3 on 1.2 and 1.3 alike.
- A burst whose combined word leaves the estimator just before it sees a clk_dsp reset is reported done, and its word is written to the ONU table, though the reset takes its payload. The interface does not say when a burst stops being in flight, so this is not judged a fault here and is not changed.
- Mutant survivor 8 of the default draw, the decision's last step one later at hypothesis 0, is argued not visible at the ports and has no test. Survivors 94 and 99 are those of 1.1 (review rows E7, F11).
- The write-back case of 1.2 reaches its fault by cycle timing alone, and the ring targets' ready hold covers clk_ring down to about 135 MHz.
- What 1.1 left open stays open: review rows E6, V3, F9 to F11, the resets' bound outside the Liberty model, and the memories' single typical timing view.

Release 1.2
-----------

Release 1.2 mends four faults of 1.1 at the ports, each at its cause, in a new run of the flow at full size on the 1.0 RTL with the patches of 1.1 and ``eco/rtl_1_2.patch``. Ports, pins, pin order, outline, floorplan, grid and constraints are those of 1.0 and 1.1. ``make`` now builds 1.2 by default, from a patched copy of the sources in ``build/src``. The functional ECO of 1.1 (``flow/eco_functional.mk``, ``flow/eco_functional.tcl`` and their scripts, ``signoff/golmud_cfo_eco.toml``) starts from the 1.0 layout, which make no longer builds, so it stays in the tree outside the build and CI and runs at commit ed07e1a, as 1.0 runs at commit c034d58.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

- A coarse-word push and a pilot search write-back in the same clk_dsp cycle went to two entries of the coarse-word queue, the push won, and the entry loaded with s_w instead of s_r, so the bank stood around s_w. Both writes are now taken.
- A refused (overrun) burst's zero vector left at the next clk_h edge, ahead of the burst still in correlation, and several refused bursts left lowest tag first. Fine vectors now leave in load order through a 16-entry order queue.
- A ring write cleared the last read's result (``result_valid``, ``result_error``). Only a read now sets them.
- A domain reset that ended before the node's launch was never seen, and the write was performed after the reset. The domain side now keeps its ready low for at least 24 clk_dsp or 12 clk_h cycles from the start of every reset, and the node watches the ready from the command byte to the end of the handshake.
- The bench gains cases for each fault inside its twelve runs (``eco/bench_1_2.patch``). On the 1.1 RTL exactly pairing, largest_delay and reset_ring fail (``make bench-1.1``). On 1.2 all twelve pass.
- The ECO stage gains a pass over the hold buffers on input port paths, timed one corner a session as sign-off times them (``flow/eco_ports.tcl``). It removed 25 buffers from the ``i_eq_valid`` and ``i_eq_sync`` paths, which the flow's two-corner view had judged met (run record *Release 1.2: four RTL faults of 1.1 mended in a new layout*).
- CI judges the bench, coverage and mutants of 1.2 at its own clock on every landing, then the grade's bench.

Sign-off
~~~~~~~~

Release 1.2 is signed off by the whole run with the record of commit 57b5bc2: ``make signoff`` in a clean clone with an empty build folder rebuilt the layout and the views and ran ``signoff run signoff/golmud_cfo.toml -j 6 --record``, which gave SIGNOFF PASS golmud_cfo, 29 passed (not applicable: frozen, antenna, levels, faults, record), and then the own checks, which passed. Worst setup +16.1 ps at SS, worst hold +6.2 ps in shift mode and +7.1 ps in the functional mode at FF; 107,034 synthesized cells; 148.6 mW on the workload at TT; static IR drop 2.78% on VSS and 2.10% on VDD; no DRC, router or LVS violation; 14 of 14 hand-off views rebuilt equal to ``views/``; bench 12 of 12 runs, coverage 100% of lines and branches, mutants 29 of 30 and 18 of 20 in control logic. Its 17 recorded figures are the ``golmud_cfo`` rows of ``runs/signoff.csv`` (run record *Release 1.2: four RTL faults of 1.1 mended in a new layout*). Release run: ``make release`` in a clean clone of commit 6159481, which changes no design, constraint, flow or test file after 57b5bc2, rebuilt the same ECO-stage DEF (equal SHA-256), ran ``signoff run signoff/golmud_cfo.toml -j 8 --release`` and gave SIGNOFF PASS golmud_cfo, 30 passed (not applicable: frozen, antenna, levels, faults). Its ``record`` check measured all 17 recorded figures again and found them equal, and the own checks passed with the same figures. On that build ``make clock-pairs`` (least setup +5.8 ps, least hold +4.3 ps, every pair positive in both modes at SS, TT and FF), ``make views-check`` (114 of 120 within 7.0 ps, the 6 reset comparisons listed) and ``make bench-1.1`` (exactly pairing, largest_delay and reset_ring fail on the 1.1 RTL) passed (run record *Release 1.2: four RTL faults of 1.1 mended in a new layout*, section *Release run of commit 6159481*). Commit 3dbb48c changes only the stamp macro of ``flow/flow.mk``, so that CI's function group and layout, which run side by side, can weigh one stamp at once. ``make release WHOLE_SIGNOFF_JOBS=6`` in a clean clone of it rebuilt the same ECO-stage DEF and gave SIGNOFF PASS golmud_cfo, 30 passed (not applicable: frozen, antenna, levels, faults), its ``record`` check found all 17 recorded figures equal, and the own checks passed with the same figures; on its build ``make views-check``, ``make clock-pairs`` and ``make bench-1.1`` passed again (section *Release run of commit 3dbb48c*). The release is commit 3dbb48c with the documents and run records that follow it.

Release 2.0, the 12.5 GBd grade (not signed off)
------------------------------------------------

Release 2.0 is a speed grade of the same block for a 12.5 GBd line: clk_dsp at 1.5625 GHz (640 ps), clk_h and clk_q at half and a quarter of it, with the function, ports, pin order and outline of 1.1. It is not an ECO but a full implementation at the new clocks from the sources of 1.1, selected by ``make GRADE=fast`` (settings in ``flow/grade_fast.mk``, build folder ``build/fast``, constraints ``constraints/golmud_cfo_fast_*.sdc``, configuration ``signoff/golmud_cfo_fast.toml`` with the locked limits of the grade). Shared scripts gained settings for the grade whose defaults are those of the releases, and the floorplan of 1.0, the one stage whose script changed, rebuilt bit for bit at the time.

The grade is not signed off. What stands so far:

- The grade's first run, with 1.1's settings at the new clocks, closed timing in the flow, and sign-off's ``slack`` and ``electrical`` checks passed on its routed layout (worst setup +16.2 ps on the ``i_eq_valid`` broadcast, worst hold +7.4 ps). Before repair, 33 setup endpoints failed at the tree stage, in the cross-correlator, the buffer address registers and the NCO accumulator (run record *First runs of the 12.5 GBd grade*).
- Its static drop on 1.1's grid was 2.94% on VSS and 2.23% on VDD at 157 mW, above the grade's aim of 2.5%, so the grade's M8 and M9 mesh is twice as dense as 1.1's. Run 2, with that mesh, measured 1.92% on VSS and 1.42% on VDD at 166.7 mW, and its own checks (clock report, scan shift, four-state reset run, SLVT share), route check, floorplan check, proof and sign-off's ``frozen`` check passed.
- The locked bench's ``cordic_meet`` run fails at the grade's clock on its 9,000-cycle watchdog, and coverage and mutants stop at that run. These stand in ``signoff/pending`` with their cause; the bench is locked for the grade.
- CI now proves the grade: its function group, its flow at full size through detailed routing, the route check, the proof of its final netlist, the early run and the floorplan check.

Not done: the grade's whole sign-off run and release run, its hand-off views, and a designed ``i_eq_valid`` broadcast (review row G2). The grade builds the sources of 1.1, without the mends of 1.2.

Release 1.1
-----------

Release 1.1 is a functional ECO on the 1.0 layout, so that error descriptors can no longer hold a good burst's pairing. It was first signed off by the whole run with the record of commit d5760c5 and the release run of commit 267a8f1, both SIGNOFF PASS. The mutants check then missed its control bar at one of two further draws, so the bench gained five checks at commit c10b6b0; design, layout and views stayed as they were, and the whole run with the record was made again on c10b6b0. The release run of commit ed07e1a, which holds the design and bench of c10b6b0, matched that record (SIGNOFF PASS golmud_cfo-eco, 31 passed). The make targets named below (``make eco-gds``, ``make eco-signoff``, ``make eco-release`` and the other ``eco-`` targets) run at commit ed07e1a.

The RTL and bench changes are patches in ``eco/`` that make applies to a copy of the 1.0 sources, and the ECO itself is ``flow/eco_functional.tcl`` on the 1.0 routed database. Its sign-off configuration, ``signoff/golmud_cfo_eco.toml``, has the same locked limits, a ``[frozen]`` table, goals on the frozen figures and ``[[rebuilt]]`` entries for the hand-off views in ``views/``. The layout picture in the README stands for 1.1 too, because the ECO moved no cell and its 22 gates do not show at that scale.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

- In 1.0 a MAC that sent error descriptors on every clk_h cycle could keep a no-burst report off the report queue, and the pairing behind it, for as long as they came, so a good burst's coarse word came too late for the buffer delay. In 1.1 the descriptor ready is also low from the second cycle after a descriptor is taken for retirement until the cycle after its no-burst report enters the report queue (``eco/rtl.patch``). The interface's rule on back-to-back error descriptors is replaced by a bound, and the order of reports on the MAC link is stated exactly (interface specification, MAC link).
- The bench gains the held-pairing and late-descriptor cases in the pairing run, and its missed-search and reset-pulse cases no longer rest on the 1.0 fault (``eco/bench.patch``). It also gains checks, inside its twelve runs, for the behaviours that the survivors of the review draw of mutants pointed at: the outputs' phase against clk_dsp, strobes while one divided clock is in reset, ring reads cut by a reset, refused bursts and their tags, an event lost at the full queue, a clk_dsp reset while a combined word is held, and pilot memory writes across a ring node reset (review row E7). On the 1.0 RTL exactly the pairing and reset_dsp runs fail (``make eco-bench-1.0``), and the held-pairing case shows the 1.0 fault. On 1.1 all 12 runs pass.
- After the first release run, the mutants check at seed 12 caught only 13 of 20 control mutants (65%, bar 70%). The bench of commit c10b6b0 adds, from the interface: the descriptor ready must be high whenever none of the stated reasons for a low ready applies; error and no-burst reports keep their stated order; a case that fills the descriptor queue and then the report queue with the report link held, so that pushes meet pops at every fill level; a register write cut by a clk_dsp reset leaves its reset value; reads cut by such a reset end with a result. The interface now states the last two behaviours and when the ready is high. The mutants check then passes at the default draw and seeds 11, 12 and 13 (``runs/eco_bench.rst``).
- The hand-off LEF, Liberty models, SDC and pin order are committed in ``views/`` and compared with the layout by sign-off.

What the ECO touched
~~~~~~~~~~~~~~~~~~~~

One register changed, the descriptor ready in the estimator. ``make eco-gds`` copies its new fan-in cone from the synthesized patch into the 1.0 routed database: 22 gates added and 6 removed, none resized or moved, 25 nets given to the router, 55 nets with changed wires as the whole runs count them (56 in the ECO's first run, at commit bcc445c). Setup and hold slack are +16.5 ps and +7.0 ps, as in 1.0, and the routed netlist is proved equal to the patched RTL (``runs/eco_functional.rst``).

Sign-off
~~~~~~~~

The whole run of the ECO configuration with the record, ``make eco-signoff`` in a clean clone of commit d5760c5, is described in ``runs/signoff_eco.rst`` and ended in ``SIGNOFF PASS golmud_cfo-eco: 30 passed; not applicable: antenna, levels, faults, record``. The own checks on its build passed: clock report (mean insertion 379.5, 449.0 and 444.0 ps; skew 40.5, 34.3, 6.2 and 1.6 ps; 4,870 crossing flop pairs within 49.3 ps; worst hold over every pair of clocks +7.0 ps), scan shift through 32 chains of 663 or 664 flops, the four-state reset run, utilization 71.0% of the core and an SLVT share of 7.7% of the logic cells, the floorplan check, and the proof that the ECO's routed netlist equals the patched RTL (76 s).

The whole run was made again on commit c10b6b0, with the bench's five new checks, and gave the same verdict with the same 17 recorded figures, which are the ``golmud_cfo-eco`` rows of ``runs/signoff.csv``. The own checks on that build passed too (the same file, section *Second whole run, with the bench of c10b6b0*).

Release run
~~~~~~~~~~~

``make eco-release`` in a clean clone of commit 267a8f1, with an empty build folder, built the 1.0 layout, the ECO and its views, and ran the whole sign-off of ``signoff/golmud_cfo_eco.toml`` with the release bars: ``SIGNOFF PASS golmud_cfo-eco: 31 passed; not applicable: antenna, levels, faults``, in 74 minutes for the whole target. Its ``record`` check found all 17 figures of the ``golmud_cfo-eco`` rows of ``runs/signoff.csv`` unchanged (setup slack +16.4 ps, hold slack +7.1 ps, 107,039 synthesized cells, 150.3 mW), ``frozen`` and ``rebuilt`` passed (the 14 committed views equal to their rebuilt copies), and the own checks, the views check (114 of 120 comparisons within 7.0 ps, the 6 reset comparisons listed) and the clock-pair report (every pair positive in both modes at SS, TT and FF) passed on the same build (``runs/signoff_eco_release.rst``).

The release run was made again on commit ed07e1a, which holds the design and bench of c10b6b0 and adds only documents: ``make eco-release`` in a clean clone with an empty build folder gave ``SIGNOFF PASS golmud_cfo-eco: 31 passed; not applicable: antenna, levels, faults`` in 113 minutes for the whole target, its ``record`` check again finding all 17 figures unchanged, and the own checks, the views check and the clock-pair report passed on its build with the same figures (``runs/signoff_eco_release.rst``, section *Second release run, with the bench of c10b6b0*). A release run of 9425f1f before it was cut off by a shutdown of the machine and decided nothing.

Targets and results
~~~~~~~~~~~~~~~~~~~

Every figure below comes from the recorded run of commit c10b6b0 or the own checks on its build, unless the row names another run. The runs of d5760c5, 267a8f1 and ed07e1a gave the same figure in every row that they measure, the mutants row aside. The targets and conditions are those of 1.0.

.. list-table::
   :header-rows: 1
   :widths: 18 20 42 20

   * - clk_dsp period
     - 677.966 ps
     - met, worst setup slack +16.4 ps over both modes and three corners
     - sign-off ``slack``
   * - hold
     - 0 ps with 8 ps uncertainty
     - +7.1 ps worst
     - sign-off ``slack``
   * - clk_h, clk_q at their real ratio
     - every pair timed, none excluded
     - every pair positive in both modes at every corner; least +11.0 ps setup and +7.0 ps hold (clk_dsp to clk_dsp); clk_dsp to clk_h +149.6 ps and clk_h to clk_dsp +78.7 ps
     - sign-off ``clocks``; ``make eco-clock-pairs`` on the builds of the release runs of 267a8f1 and ed07e1a
   * - mean insertion, clk_dsp
     - 380 ± 20 ps
     - 379.5 ps
     - sign-off ``clocks`` and the clock report
   * - mean insertion, clk_h and clk_q
     - 450 ± 20 ps
     - 449.0 and 444.0 ps
     - same
   * - skew in each domain
     - 60 ps
     - 40.5 (clk_dsp), 34.3 (clk_h), 6.2 (clk_q), 1.6 (clk_ring) ps at SS
     - same
   * - skew at crossing flops
     - 60 ps
     - 49.3 ps worst of 4,870 pairs
     - same
   * - port budgets
     - from the mean clock arrival
     - met
     - sign-off ``sdc``, ``slack``
   * - slew and capacitance
     - kit limits
     - met
     - sign-off ``electrical``
   * - SLVT share
     - at most 35% of cells
     - 7.7% of the logic cells
     - ``make eco-own-checks``
   * - outline and frozen layout
     - 1.0's outline, ports, pins, tree and placement
     - 332.10 x 132.84 um; 22 gates added, 6 removed, none moved or resized, 55 nets rerouted
     - sign-off ``frozen``, ``goals``
   * - utilization
     - recorded
     - 71.0% of the core
     - ``make eco-own-checks``
   * - throughput
     - 8 symbols per clk_dsp cycle
     - 8.000
     - bench ``workload``
   * - size
     - about 85,000 cells
     - 107,039 synthesized, 121,886 placed
     - sign-off ``size``
   * - static IR drop
     - 3% per rail
     - 2.78% (VSS, 19.4 mV) and 2.11% (VDD)
     - sign-off ``ir``
   * - power
     - recorded
     - 150.3 mW on the workload at TT
     - sign-off ``power``
   * - coverage
     - 90% of lines and branches
     - 100% of lines, 100% of branches
     - sign-off ``coverage``
   * - mutants
     - 85%, and 70% in control logic
     - with the bench of c10b6b0, each draw with its own output folder: default 30 of 30 and 18 of 20 in control logic; seed 11: 27 of 30 (90%) and 19 of 20 (95%); seed 12: 27 of 30 (90%) and 17 of 20 (85%); seed 13: 27 of 30 (90%) and 18 of 20 (90%). With the bench of d5760c5 seed 12 gave 13 of 20 (65%), below the bar, and seed 13 16 of 20
     - sign-off ``mutants``; ``runs/eco_bench.rst``
   * - DRC, LVS, router
     - clean
     - pass; 0 violations in the 96 windows of the run and in ten further draws (312 of 476 windows, none over the SRAMs)
     - sign-off ``drc``, ``lvs``, ``routing``; ``runs/eco_drc_seeds.rst``
   * - hand-off views
     - equal to the layout
     - 14 of 14 views in ``views/`` rebuilt equal; views check 114 of 120 within 7.0 ps, the 6 reset comparisons listed
     - sign-off ``rebuilt``; ``make eco-views-check`` on the builds of the release runs of 267a8f1 and ed07e1a
   * - equivalence
     - routed netlist equal to the patched RTL
     - proved (EQUIVALENT, 23 s)
     - sign-off ``equiv``, own proof

CI
~~

With the ECO's function group in place of 1.0's, CI passed on a clean clone of commit 6046559 in 31 minutes, on landing of commit 267a8f1 in 1,733 s (29 minutes), and on a clean clone of commit ed07e1a in 1,555 s (26 minutes, ``bash .ci/run``, beside a 3-minute views check for its first minutes).

Closed
~~~~~~

- Function: the bench's 12 runs pass on the patched RTL and on the synthesized and routed netlists of 1.1, with 8 symbols per cycle on a workload whose bursts are drawn once and whose payloads are checked against the symbols sent. Coverage passes, and mutants pass their bars at the default draw and at seeds 11, 12 and 13 with the bench of c10b6b0.
- The faults of 1.0 that 1.1 closes, each with its run in the review table: E1 (error descriptors holding a good burst's pairing, shown failing on the 1.0 RTL and fixed), E2 (the late descriptor at the lowest delay, measured at 35 to 36 beats to spare and stated in the specification), E3 (the scan figures of the layout that ships), E4 (CI at about 30 minutes), E5 (the hand-off views committed and compared by sign-off), E6 (DRC at ten further draws) and E7 (the bench's checks for the survivors of the review draw of mutants and of seed 12, with four draws passing).
- Acquisition (review finding F1): the pilot search gives, at 4 hypotheses, hit rates no worse than a bank of 16 without it at every Np and SNR of the error budget.
- Timing, layout and logic: every check of the whole run, and the own checks after it (clock report, scan shift through every chain, four-state reset run, utilization and SLVT share, floorplan check, equivalence of the routed netlist with the RTL).
- Review findings F1 to F8 of the closure work.
- Hand-off: ``make eco-views`` builds the GDS, LEF, Liberty for each mode and corner, netlists, SPEF, SDC and pin order from the ECO layout. The LEF, Liberty models, SDC and pin order are committed in ``views/`` and held to the layout by sign-off's ``rebuilt``, ``make eco-views-check`` compares the models with flat timing, and ``make eco-clock-pairs`` reports every ordered pair of clocks (see the integration notes).

Open
~~~~

- The mutants check with the bench of c10b6b0 passes at four draws (default 30 of 30 and 18 of 20, seed 11 27 and 19, seed 12 27 and 17, seed 13 27 and 18). Ten survivors have no check: the pilot search's phase step and history, the normalizer's sign test, window sums of the autocorrelator and of a hypothesis, a run length, the fine estimate's shift, the beat time's reset value, and, in control logic, the estimator's tag compare in ``burst_armed`` and its table-write term in ``retire_go``, both at seed 13. Seven are argued equivalent at the ports, not proved (review row E7, ``runs/eco_bench.rst``). With the bench of d5760c5, seed 12 gave 13 of 20 in control logic, below the bar; that run stays recorded.
- Release 1.0's mutants check caught 30 of 30 and 19 of 20 in control logic at its default draw, and 24 of 30 (80%) and 14 of 20 (70%) at the review draw of seed 11 on the build of a clean ``make signoff`` of b32dc98, below the bar of 85%.
- DRC ran on ten draws of windows on the ECO GDS besides the runs' own, 0 violations, 312 of 476 windows; the 164 windows over the SRAMs were never drawn and not checked (review row E6).
- A chain of more than three retirements ahead of a pairing can still make a coarse word late; the interface asks the MAC for a spacing of windows that prevents it (review row V3).
- Review rows F9 to F11, in what 1.1 leaves of them: the search's worst time of about 98 clk_dsp cycles (80 first specified), for which the delay bound keeps 35 to 36 beats of margin with the late descriptor included; a plateau event within 14 beats of a strobe that restarts the beat time; and one mutant of the cross-correlator's step count that survives because it changes nothing that any output can show. The pairing held behind a no-burst report by error descriptors is closed by 1.1 (row E1).
- The resets' bound is outside the Liberty model, so the views check lists six reset comparisons as misses, and a top must time the resets from the flat figures. No test top holds the block as a hardened macro.
- The memories have one typical timing view, and the chip's GDS merge must supply their layouts, as in 1.0.

Release 1.0
-----------

The first release of the block for chip integration: the RTL with the pilot search at ``HYPOTHESES`` = 4, the routed layout that the recorded whole sign-off run judged, and the scripts that build the hand-off views from it. The targets and results below name the commit of the run and give its figures, and the integration notes (``doc/integration.rst``) list the views and how each is made.

Whole run
~~~~~~~~~

``make signoff`` in a clean clone of commit 041d52c, with ``--record``, ended in ``SIGNOFF PASS golmud_cfo: 28 passed``, with frozen, antenna, rebuilt, levels, faults and record not applicable. Its figures are recorded in ``runs/signoff.csv``, and the own checks after it passed (``runs/signoff_closure.rst``).

The layout picture in the README is the routed layout that this run signed off (332.1 x 132.8 um, drawn by ``make pictures``). Cells are coloured by unit: autocorrelator green, pilot search yellow, buffer cyan (its 16 memories along the north edge), derotator magenta, cross-correlator red (with the pilot memory), estimator dark green (with the ONU table), gearbox purple and register ring node blue. The input stage and the clock and reset cells are grey.

Release run
~~~~~~~~~~~

``make release`` in a clean clone of commit c034d58 ran the whole sign-off with the release bars and ended in ``SIGNOFF PASS golmud_cfo: 29 passed``. Its ``record`` check found all 16 figures of ``runs/signoff.csv`` (the recorded run of 041d52c) unchanged: setup slack +16.6 ps, hold slack +7.0 ps, 107,179 synthesized cells, 150.3 mW. The own checks and the views check on the same build passed (runs/signoff_release.rst). The release is commit c034d58 with the documents and run records that follow it, which change no design, constraint, flow or test file.

Targets and results
~~~~~~~~~~~~~~~~~~~

Every figure below comes from the whole run of commit 041d52c, or from the own checks and targets run on the same build, unless the row names another run. The release run of commit c034d58 gave the same figure in every row that it measures (all but the pilot-position row, which comes from the model), with the mutants row as stated. Setup is at the slow corner (SS, 0.63 V, 100 C) and hold at the fast one, with 5% OCV and the specification's uncertainties, in both modes at all three corners. Figures that rest on the memories' single typical timing view are estimates.

.. list-table::
   :header-rows: 1
   :widths: 18 20 42 20

   * - clk_dsp period
     - 677.966 ps
     - met, worst setup slack +16.6 ps over both modes and three corners
     - sign-off ``slack``
   * - hold
     - 0 ps with 8 ps uncertainty
     - +7.0 ps worst
     - sign-off ``slack``
   * - clk_h, clk_q at their real ratio
     - every pair timed, none excluded
     - every pair positive in both modes at every corner; least +11.0 ps setup (clk_dsp to clk_dsp, SS) and +7.0 ps hold (clk_dsp to clk_dsp, FF); clk_dsp to clk_h +149.6 ps and clk_h to clk_dsp +76.6 ps over one clk_dsp period
     - ``make clock-pairs``
   * - mean insertion, clk_dsp
     - 380 ± 20 ps
     - 379.4 ps
     - sign-off ``clocks`` and ``make clock-report``
   * - mean insertion, clk_h and clk_q
     - 450 ± 20 ps
     - 449.0 and 444.0 ps
     - same
   * - skew in each domain
     - 60 ps
     - 40.5 (clk_dsp), 34.2 (clk_h), 6.2 (clk_q), 1.6 (clk_ring) ps at SS
     - same
   * - skew at crossing flops
     - 60 ps
     - 49.3 ps worst of 4,870 pairs
     - same
   * - port budgets (270, 1,220, 680, 2,500 ps)
     - from the mean clock arrival
     - met
     - sign-off ``sdc``, ``slack``
   * - slew and capacitance
     - kit limits
     - met, every pin at every corner
     - sign-off ``electrical``
   * - SLVT share
     - at most 35% of cells
     - 7.8% of the placed logic cells
     - ``make check-cells``
   * - outline
     - 2.5:1, at most 44,120 um2
     - 332.10 x 132.84 um, 44,116 um2
     - sign-off ``goals``, floorplan check
   * - utilization
     - 62% at the start
     - 62.1% at the first floorplan; 68.4% placed, 70.9% routed
     - floorplan check, flow report
   * - signal layers
     - up to M7, supply on M8 and M9
     - met, no router violation
     - sign-off ``routing``
   * - throughput
     - 8 symbols per clk_dsp cycle
     - 8.000, on the unselected workload
     - bench ``workload``
   * - pilot position found
     - no worse than 16 hypotheses without the search
     - 0.990 at 10 dB and 1.000 at 16 and 20 dB (Np = 256), no point worse at any Np
     - ``runs/model_error_budget.rst``, commit f1a7772
   * - size
     - about 85,000 cells
     - 107,179 synthesized at ``HYPOTHESES`` = 4, per unit in the specification
     - sign-off ``size``, ``make unit-sizes``
   * - static IR drop
     - 3% per rail
     - 2.11% (VDD) and 2.78% (VSS, 19.4 mV)
     - sign-off ``ir``
   * - power
     - recorded
     - 150.3 mW on the workload at TT, the memories at their stated power
     - sign-off ``power``
   * - coverage
     - 90% of lines and branches
     - 100% of lines, 100% of branches
     - sign-off ``coverage``
   * - mutants
     - 85%, and 70% in control logic
     - 30 of 30, and 19 of 20 in control logic (release run of c034d58; 17 of 20 in the run of 041d52c, before the missed-search and reset-pulse cases); at the review draw of seed 11, 24 of 30 (80%) and 14 of 20 (70%), below the bar
     - sign-off ``mutants``
   * - DRC, LVS
     - clean
     - both pass, the memories streamed as outline and pin labels
     - sign-off ``drc``, ``lvs``
   * - equivalence
     - routed netlist equal to the RTL
     - proved
     - sign-off ``equiv``, ``make equivalence``

CI
~~

CI passed on clean clones of commits 14d9f05, c034d58 and 898837c, the last in 36 minutes.

Function
~~~~~~~~

- Coarse estimate from the preamble, a pilot search on the input's sign bits over lags -8 to +11, and a bank of 4 timing hypotheses around the searched position for the fine estimate, at 8 symbols per clk_dsp cycle.
- In the model's error budget at 4 hypotheses, the hit rate at Np = 256 is 0.990 at 10 dB and 1.000 at 16 and 20 dB, and no point from 6 to 20 dB at Np = 128, 256 or 512 is worse than a bank of 16 hypotheses without the search (runs/model_error_budget.rst).
- A search that finds no capture of its own reports the burst as aborted (status 3) and sets ``search_missed``, bit 3 of ``dsp_status``.
- Register ``delay`` resets to 80 words (1,280 symbols), the lower end of its range.

Changes since the first full pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- New unit ``cfo_search`` (5,183 cells); the coarse-word queue's head loads only once searched.
- The testbench draws its bursts once and checks every forwarded payload against the symbols sent, and has directed runs for a pilot search that misses and for clk_dsp reset pulses while the pairing is held.
- Scan: 32 chains of 663 or 664 flops, with a lockup latch at each of the three junctions between clock trees.
- Flow: a fixed outline of 332.10 x 132.84 um, an ECO stage on the routed database, port buffers restored after global placement, and targets for the hand-off views, their check and the clock-pair report.

Known limits
~~~~~~~~~~~~

- The memories have a single typical timing view, so every figure on a path through them is an estimate, and the GDS holds them as outline and pin labels for the chip's merge to fill.
- The resets' bound of one clk_dsp period is outside the timing model and must be timed at the top from the flat figures in the integration notes.
- Rows F9 to F11 of the review table stay open: the search's worst time of about 98 cycles, a plateau event just after a strobe, a pairing held behind a no-burst report by a long run of error descriptors (see the interface specification), and one mutant of the cross-correlator's step count that no output can show.
- Acquisition is specified for thresholds T = 3 to 6. The model's budget covers only white Gaussian noise, a constant offset and independent carrier phases.
