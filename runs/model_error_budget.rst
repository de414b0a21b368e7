Error budget from the reference model
=====================================

We ran the reference model on single bursts in white Gaussian noise to see how far the coarse estimate can miss, whether the fine estimate's range covers that miss, how often the cross-correlator finds the pilots, and what the early peak decision costs. Every figure comes from the block's own arithmetic (4-bit autocorrelator, CORDIC, NCO tables, 7-bit cross-correlator samples), so quantization effects are included.

The run was::

    python3 model/error_budget.py --seed 2024 --trials 100 --processes 4

It took 25 s on four processes with Python 3.11.7 and NumPy 2.4.6, over 26,400 bursts. The same command gives the same tables.

Set-up
------

- Each burst has 64 to 79 noise symbols before it, a preamble of three repeats of a 16-symbol QPSK sequence (48 symbols, the shortest allowed at L = 16 and 16 hypotheses), Np QPSK pilots per polarization from pilot slot 1, the 192-symbol gap, one payload word and 64 noise symbols after it.
- The signal is at 40 RMS per component in 8 bits. Noise is at the stated symbol SNR (Es/N0 per polarization), also in the idle symbols. X and Y have independent random carrier phases.
- Offsets are -350, -250, -150, -50, 50, 150, 250 and 350 MHz, with 100 bursts per SNR and offset (50 for Np = 512 and for the rows that vary T, the preamble length or ``HYPOTHESES``).
- Settings are the reset values (T = 5, min_power = 64, L = 16, ``HYPOTHESES`` = 16) unless a table varies them.
- A burst counts as detected when a plateau event falls within ±2 timestamps of its pilot start, as the descriptor window would. The first such event is used. The coarse word loads at its effect beat with no earlier burst, and the cross-correlator runs on that burst alone.
- Coarse error is the coarse word's frequency minus the offset. The s_w error is s_w minus the true pilot start. A hit is a chosen hypothesis whose start is the true pilot start. Combined error is the combined word's frequency minus the offset. An outlier is a combined error beyond 5 MHz, and the RMS, 99% and maximum columns of the combined error leave outliers out.

Coarse estimate
---------------

Over all eight offsets, with 256 pilots behind the preamble:

======  ======  ========  =======  =======  =======  =======  =======  ====  ====  ====  =====
SNR dB  bursts  detected  s_w RMS  s_w max  RMS MHz  99% MHz  max MHz  > 23  > 46  > 92  > 369
======  ======  ========  =======  =======  =======  =======  =======  ====  ====  ====  =====
6       800     0.9762    3.2      13       12.4     31.0     52.1     63    8     6     6
8       800     1.0000    2.5      6        10.9     28.6     39.9     36    8     8     8
10      800     1.0000    2.0      5        9.5      25.5     32.5     21    8     8     8
12      800     1.0000    1.9      7        9.2      23.5     32.9     13    4     4     4
14      800     1.0000    1.7      5        9.0      25.2     37.9     14    1     1     1
16      800     1.0000    1.6      6        8.5      22.9     30.1     6     0     0     0
20      800     1.0000    1.6      7        7.9      19.8     25.6     2     0     0     0
60      800     1.0000    1.5      6        7.8      19.4     28.2     1     0     0     0
======  ======  ========  =======  =======  =======  =======  =======  ====  ====  ====  =====

The RMS, 99% and maximum columns leave out the bursts whose error exceeds 100 MHz, all of which are aliases. The last four columns count detected bursts whose coarse error exceeds the fine range at Np = 512, 256 and 128 and the coarse range. Every error beyond 92 MHz is an alias at ±350 MHz.

At each offset, at 6 and 20 dB:

==========  ============  ===========  =============  =============  ============  ==============
offset MHz  mean at 6 dB  RMS at 6 dB  > 100 at 6 dB  mean at 20 dB  RMS at 20 dB  > 100 at 20 dB
==========  ============  ===========  =============  =============  ============  ==============
-350        +5.5          12.4         3              +1.0           8.3           0
-250        +7.4          14.2         0              +3.8           8.3           0
-150        +5.7          14.6         0              +4.0           8.5           0
-50         +3.7          10.7         0              +3.0           7.1           0
50          +0.7          10.4         0              -2.0           7.2           0
150         -4.3          11.0         0              -3.6           8.3           0
250         -2.8          13.9         0              -3.7           8.3           0
350         -0.9          11.5         3              +0.2           7.5           0
==========  ============  ===========  =============  =============  ============  ==============

Against the preamble length, at 256 pilots:

========  ============  ============  =============  ============  ============  =============
preamble  RMS at 10 dB  max at 10 dB  > 23 at 10 dB  RMS at 20 dB  max at 20 dB  > 23 at 20 dB
========  ============  ============  =============  ============  ============  =============
48        9.5           32.5          21             7.9           25.6          2
64        6.4           19.4          0              5.3           13.7          0
96        4.2           10.9          0              4.0           9.3           0
128       3.7           9.5           0              3.3           7.4           0
========  ============  ============  =============  ============  ============  =============

- The coarse error hardly depends on the SNR. With no noise its RMS is still 7.8 MHz, because the 4-bit truncation and the pilot products that enter the plateau's last windows dominate.
- At Np = 256 the coarse error stays inside ±46 MHz on every burst that did not alias, from 8 dB up. At 6 dB, 2 of 781 detected bursts lie between 46 and 92 MHz.
- At ±350 MHz the coarse angle aliases on some bursts at every SNR, even without noise (2 of the 500 bursts at ±350 MHz and 60 dB), since a 20 MHz error carries the estimate past ±369 MHz. No alias was seen at ±250 MHz or nearer to zero at any SNR, so with a 48-symbol preamble the usable range is about ±330 MHz.
- At Np = 512 the fine range is ±23 MHz, and a 48-symbol preamble exceeds it on 21 of 800 bursts at 10 dB and 2 of 800 at 20 dB. A 64-symbol preamble gave no such burst. Np = 512 therefore needs a preamble of at least 64 symbols at L = 16.

Coarse timing
-------------

Against the threshold T, at 256 pilots:

=  ======  ======  ========  ========  =======  =======  ========
T  SNR dB  bursts  detected  s_w mean  s_w min  s_w max  hit rate
=  ======  ======  ========  ========  =======  =======  ========
1  10      400     0.985     +4.02     -6       38       0.777
1  20      400     0.995     +4.42     -45      41       0.769
2  10      400     1.000     +0.04     -7       29       0.975
2  20      400     1.000     +0.52     -5       21       0.978
3  10      400     1.000     -0.82     -6       7        0.993
3  20      400     1.000     -0.17     -4       7        1.000
4  10      400     1.000     -0.97     -5       6        0.995
4  20      400     1.000     -0.54     -4       6        1.000
5  10      800     1.000     -1.18     -5       4        0.990
5  20      800     1.000     -0.39     -4       7        1.000
6  10      400     0.980     -1.45     -7       4        1.000
6  20      400     1.000     -0.38     -3       5        1.000
7  10      400     0.435     -1.06     -5       3        1.000
7  20      400     0.960     -0.37     -5       4        1.000
=  ======  ======  ========  ========  =======  =======  ========

The rule s_w = n_e - (16 - 2T) is close to unbiased for T = 3 to 6. It is not exact on a noise-free burst. At 60 dB the s_w error had an RMS of 1.5 symbols and reached 6 symbols. T = 1 and 2 let the plateau run on into the pilots, so s_w comes late by up to 41 symbols, and T = 1 also gave one s_w 45 symbols early. T = 7 misses more than half the bursts at 10 dB.

Fine estimate and pilot position
--------------------------------

The combined word and the pilot position, at 16 hypotheses:

===  ======  ======  ========  ========  =======  =======  =======
Np   SNR dB  bursts  hit rate  outliers  RMS MHz  99% MHz  max MHz
===  ======  ======  ========  ========  =======  =======  =======
128  6       766     0.970     23        1.30     3.20     4.87
128  8       800     0.994     5         1.03     3.03     3.43
128  10      800     0.995     4         0.84     2.10     3.23
128  12      800     0.999     1         0.69     1.81     2.55
128  14      800     0.998     2         0.56     1.39     1.92
128  16      800     1.000     0         0.45     1.02     1.32
128  20      800     1.000     0         0.33     0.86     1.18
128  60      800     0.998     2         0.25     0.81     1.20
256  6       781     0.985     14        0.48     1.22     1.64
256  8       800     0.990     8         0.40     0.97     1.31
256  10      800     0.990     8         0.31     0.80     0.94
256  12      800     0.995     4         0.26     0.68     0.85
256  14      800     0.999     1         0.20     0.50     0.73
256  16      800     1.000     0         0.18     0.47     0.59
256  20      800     1.000     0         0.12     0.30     0.36
256  60      800     1.000     0         0.09     0.27     0.50
512  6       394     0.975     31        0.23     0.48     2.33
512  8       399     0.982     19        0.14     0.33     0.46
512  10      400     0.990     13        0.11     0.29     0.36
512  12      400     0.993     7         0.09     0.22     0.36
512  14      400     0.995     7         0.08     0.21     0.26
512  16      400     1.000     2         0.07     0.16     0.21
512  20      400     1.000     1         0.05     0.13     0.16
512  60      400     1.000     3         0.04     0.10     0.18
===  ======  ======  ========  ========  =======  =======  =======

The misses by cause, over all SNR values:

===  ======  ============  ======  ==============  =================  =====
Np   bursts  not detected  missed  coarse aliased  s_w outside range  other
===  ======  ============  ======  ==============  =================  =====
128  6400    34            37      28              9                  0
256  6400    19            33      27              6                  0
512  3200    7             26      22              4                  0
===  ======  ============  ======  ==============  =================  =====

Every missed pilot position came either from an aliased coarse word or from an s_w error outside the hypotheses' span of -7 to +8 symbols. All the misses of the second kind were early, since s_w errors lean early (mean -1.2 symbols at 10 dB).

The early decision sees only C1 at Np = 128, since n_d falls at the end of the first half of the pilots.

===  ======  ======  =========  ========  =================  ================  ==============  =============  =============  ============
Np   SNR dB  bursts  hit early  hit full  early only misses  full only misses  outliers early  outliers full  RMS early MHz  RMS full MHz
===  ======  ======  =========  ========  =================  ================  ==============  =============  =============  ============
128  6       766     0.970      0.970     0                  0                 23              24             1.298          1.287
128  8       800     0.994      0.994     0                  0                 5               5              1.031          1.031
128  10      800     0.995      0.995     0                  0                 4               4              0.841          0.841
128  12      800     0.999      0.999     0                  0                 1               1              0.687          0.687
128  14      800     0.998      0.998     0                  0                 2               2              0.555          0.555
128  16      800     1.000      1.000     0                  0                 0               0              0.446          0.446
128  20      800     1.000      1.000     0                  0                 0               0              0.327          0.327
128  60      800     0.998      0.998     0                  0                 2               2              0.250          0.250
256  6       781     0.985      0.985     0                  0                 14              14             0.481          0.481
256  8       800     0.990      0.990     0                  0                 8               8              0.400          0.400
256  10      800     0.990      0.990     0                  0                 8               8              0.310          0.310
256  12      800     0.995      0.995     0                  0                 4               4              0.259          0.259
256  14      800     0.999      0.999     0                  0                 1               1              0.201          0.201
256  16      800     1.000      1.000     0                  0                 0               0              0.178          0.178
256  20      800     1.000      1.000     0                  0                 0               0              0.122          0.122
256  60      800     1.000      1.000     0                  0                 0               0              0.093          0.093
===  ======  ======  =========  ========  =================  ================  ==============  =============  =============  ============

The early and full decisions chose the same hypothesis on every detected burst at both Np = 128 and 256, over 12,747 bursts. Sixty-four QPSK symbols per polarization are enough for the timing peak at 6 dB and above. The few differences in the outlier count and RMS come from bursts whose coarse error lies near the edge of the fine range.

Against ``HYPOTHESES``, at 256 pilots:

==========  ============  =================  ================  ============  =================  ================
HYPOTHESES  hit at 10 dB  outliers at 10 dB  RMS MHz at 10 dB  hit at 20 dB  outliers at 20 dB  RMS MHz at 20 dB
==========  ============  =================  ================  ============  =================  ================
4           0.505         367                0.69              0.711         210                0.53
16          0.990         8                  0.31              1.000         0                  0.12
20          0.999         1                  0.31              1.000         0                  0.13
==========  ============  =================  ================  ============  =================  ================

With four hypotheses the span covers only s_w errors from -1 to +2 symbols, so about half the bursts are missed at 10 dB. Values below about 12 need a better coarse timing than the present s_w.

What was not covered
--------------------

- Only white Gaussian noise, a constant frequency offset and independent carrier phases were modelled. Phase noise, residual dispersion and ISI after the equalizer, a timing offset within the symbol, polarization-dependent loss, and changes of level or clipping beyond the fixed 40 RMS were not.
- L was 16 throughout, except in the testbench cases. L = 8, 32 and 64 have no error figures here.
- min_power stayed at 64. The false plateau rate in long idle stretches was not measured, because each burst has only about 140 idle symbols around it.
- Each burst was acquired alone. Pairing with several descriptors, the NCO state left by an earlier burst and every cycle-level timing of the block belong to the testbench cases, not to this run.
- The decision loss was compared at Np = 128 and 256 only, and ``HYPOTHESES`` only at 4, 16 and 20.
