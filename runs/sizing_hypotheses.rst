Sizing parameter from the first synthesis
=========================================

The first synthesis of the whole RTL gave far more cells than the plan's 85,000 at 16 hypotheses, so we set ``HYPOTHESES`` from the counts, as planned, to the value in 4 to 20 whose count comes nearest 85,000.

Runs
----

All counts come from ``make synth`` (the project's synthesis script at the slow corner, registers kept with their polarity, LVT with SLVT allowed), flat, macros counted as cells.

================  ===========  ==========  ==========  ==========================================
HYPOTHESES        RTL          cells       registers   note
================  ===========  ==========  ==========  ==========================================
16                475fb12+     137,138     22,124      first synthesis of the whole RTL
4                 475fb12+     100,890                 same RTL as above, parameter changed
4                 98acb3c+fix  100,238     19,026      RTL after the first integration fixes
================  ===========  ==========  ==========  ==========================================

"+" marks a working tree with uncommitted changes to units that were being integrated at the time. The per-unit counts of the first synthesis (hierarchy kept, faster setting) were:

==============  =========  ==========
unit            cells      plan
==============  =========  ==========
xcorr at 16     60,400     35,000
derotator       26,600     22,000
autocorr        18,200     9,000
estimator       16,300     5,000
gearbox         8,000      4,000
buffer          2,600      7,000
input           2,300      2,000
ring node       1,400      1,500
==============  =========  ==========

A hypothesis costs about 3,000 cells (2,650 alone, against 2,200 planned), and the cross-correlator has about 10,000 cells that do not scale with it (fine vector 6,800, beat alignment 2,200). The other units are larger than planned mostly in registers: queues and staging registers get a multiplexer per bit because the kit has no enable flip-flop, the lag delay line and the running sums carry a synchronous reset, and every kept flip-flop has an inverter behind it.

Choice
------

Every value from 4 to 20 gives more than 85,000 cells, so the nearest is 4 (about 100,000). We set ``HYPOTHESES`` = 4 in the RTL, the flow and the sign-off cases. This also keeps the block inside the size that the sign-off command fits on this machine (about 110,000 cells).

The cost is function. At T = 5 the plateau's timing estimate s_w lands from about 4 symbols early to 7 late, even without noise, while 4 hypotheses cover only 2 symbols either side. The reference model misses the pilot position on 6 of the 24 bursts of the workload case at 20 dB, and the error budget's rows at 4 hypotheses give hit rates of 51% at 10 dB and 71% at 20 dB. A missed pilot position misaligns the payload and leaves a fine error. The bench's bit-exact comparison follows the model and passes, while its checks of the payload against the transmitted symbols fail on those bursts, which stands as a listed miss. Covering the timing spread needs about 12 to 16 hypotheses, so either the cross-correlator and the other units must shrink toward the plan, or the timing estimate must tighten. Neither was attempted in this run.
