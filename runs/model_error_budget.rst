Error budget from the reference model
=====================================

We ran the reference model on single bursts in white Gaussian noise to see how far the coarse estimate can miss, whether the fine estimate's range covers that miss, how often the pilot search and the cross-correlator find the pilots, what the early peak decision costs, and what each value of ``HYPOTHESES`` gives. Every figure comes from the block's own arithmetic (4-bit autocorrelator, sign-bit pilot search, CORDIC, NCO tables, 7-bit cross-correlator samples), so quantization effects are included.

The run was, at commit f1a7772::

    python3 model/error_budget.py --seed 2024 --trials 100 --processes 4

It took 3 min 23 s on four processes with Python 3.11.7 and NumPy 2.4.6, over 23,200 bursts. We ran the same command again at commit 57e597a, which changes only the case generator, and it gave the same output byte for byte.

Changes since the previous run
------------------------------

The previous run (commit e063a26) had the search before review: 16 lags from -6 to +9, which reach s_w errors from 9 early to 6 late. Commit f1a7772 brings the model to the revised specification, with 20 lags from -8 to +11 (11 early to 8 late) and a capture queue of 4 matched anywhere by s_w. The capture queue does not enter this run, since every burst is acquired alone. The bursts and seeds are the same, so the coarse tables and every column of 16 hypotheses without the search are unchanged. The sweep of ``HYPOTHESES`` now runs every value from 4 to 20 at all three Np and at each SNR from 6 to 20 dB, which is why the run takes 3 minutes instead of 27 s.

The wider span reaches 16 of the 19 bursts whose s_w was out of the old span's reach (13 at 6 dB and 3 at 12 and 20 dB, plateau ends 10 or 11 symbols early or 7 late). The shipped design (4 hypotheses with the search) changed at these points only:

===  ======  ==================  ==================  ==================  ====================
Np   SNR dB  hit, 16 lags        outliers, 16 lags   hit, 20 lags        outliers, 20 lags
===  ======  ==================  ==================  ==================  ====================
128  6       0.974               21                  0.982               16
128  12      0.998               2                   0.999               1
256  6       0.987               12                  0.990               10
256  12      0.994               5                   0.995               4
512  6       0.975               32                  0.985               29
===  ======  ==================  ==================  ==================  ====================

In the threshold table the search at 4 hypotheses also gained at T = 1 to 3 (at T = 2 and 20 dB, 0.980 instead of 0.950).

Set-up
------

- Each burst has 64 to 79 noise symbols before it, a preamble of three repeats of a 16-symbol QPSK sequence (48 symbols, the shortest allowed at L = 16 and 16 hypotheses), Np QPSK pilots per polarization from pilot slot 1, the 192-symbol gap, one payload word and 64 noise symbols after it.
- The signal is at 40 RMS per component in 8 bits. Noise is at the stated symbol SNR (Es/N0 per polarization), also in the idle symbols. X and Y have independent random carrier phases.
- Offsets are -350, -250, -150, -50, 50, 150, 250 and 350 MHz, with 100 bursts per SNR and offset (50 for Np = 512 and for the rows that vary T or the preamble length).
- Settings are the reset values (T = 5, min_power = 64, L = 16) unless a table varies them. Each burst is acquired three ways: with 16 hypotheses around s_w and no search (the design before the pilot search), with 4 hypotheses around s_w, and with 4 hypotheses around the searched position s_r (the shipped design). The bursts at T = 5 with the 48-symbol preamble, from 6 to 20 dB, are also acquired with the search at every other value of ``HYPOTHESES`` from 5 to 20.
- A burst counts as detected when a plateau event falls within ±2 timestamps of its pilot start, as the descriptor window would. The first such event is used. The coarse word loads at its effect beat with no earlier burst, and the cross-correlator runs on that burst alone.
- Coarse error is the coarse word's frequency minus the offset. The s_w and s_r errors are those positions minus the true pilot start. A hit is a chosen hypothesis whose start is the true pilot start. Combined error is the combined word's frequency minus the offset. An outlier is a combined error beyond 5 MHz, and the RMS, 99% and maximum columns of the combined error leave outliers out.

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

Against the threshold T, at 256 pilots, with the hit rate of the design before the search (16 hypotheses) and of the shipped one (4 hypotheses with the search):

=  ======  ======  ========  ========  =======  =======  ================  ============
T  SNR dB  bursts  detected  s_w mean  s_w min  s_w max  hit 16 no search  hit 4 search
=  ======  ======  ========  ========  =======  =======  ================  ============
1  10      400     0.985     +4.02     -6       38       0.777             0.782
1  20      400     0.995     +4.42     -45      41       0.769             0.776
2  10      400     1.000     +0.04     -7       29       0.975             0.975
2  20      400     1.000     +0.52     -5       21       0.978             0.980
3  10      400     1.000     -0.82     -6       7        0.993             0.993
3  20      400     1.000     -0.17     -4       7        1.000             1.000
4  10      400     1.000     -0.97     -5       6        0.995             0.995
4  20      400     1.000     -0.54     -4       6        1.000             1.000
5  10      800     1.000     -1.18     -5       4        0.990             0.990
5  20      800     1.000     -0.39     -4       7        1.000             1.000
6  10      400     0.980     -1.45     -7       4        1.000             1.000
6  20      400     1.000     -0.38     -3       5        1.000             1.000
7  10      400     0.435     -1.06     -5       3        1.000             1.000
7  20      400     0.960     -0.37     -5       4        1.000             1.000
=  ======  ======  ========  ========  =======  =======  ================  ============

The rule s_w = n_e - (16 - 2T) is close to unbiased for T = 3 to 6. It is not exact on a noise-free burst. At 60 dB the s_w error had an RMS of 1.5 symbols and reached 6 symbols. T = 1 and 2 let the plateau run on into the pilots, so s_w comes late by up to 41 symbols, and T = 1 also gave one s_w 45 symbols early. Such errors lie outside the reach of the search as well as of a bank of 16, and both lose about a fifth of the bursts at T = 1. At T = 2 the search at 4 hypotheses finds as many bursts as the bank of 16 or more (0.980 against 0.978 at 20 dB). T = 7 misses more than half the bursts at 10 dB.

Pilot search
------------

The shipped build has ``HYPOTHESES`` = 4. Around s_w such a bank finds the pilots only when s_w is from 2 symbols early to 1 late, while s_w spreads from 13 early to 7 late in this run. Without the search the bank at 4 therefore missed the pilot position on 21 to 77% of the bursts (column "hit 4" below), and every miss gave a combined word that is off by the fine range or more.

The pilot search places the bank at s_r instead. It correlates the quadrant steps of the input's sign bits with those of the first 32 pilot symbols at 20 lags, from 8 before s_w to 11 after, so it reaches the pilots when s_w is from 11 early to 8 late. The steps do not depend on the frequency offset, so the search works before the coarse correction. The search's own figures:

===  ======  ======  =========  =======  =======  =======  =======  ================  ==============
Np   SNR dB  bursts  s_r exact  s_r min  s_r max  s_w min  s_w max  s_w out of reach  wrong in reach
===  ======  ======  =========  =======  =======  =======  =======  ================  ==============
128  6       766     0.9987     -5       0        -13      6        1                 0
128  8       800     1.0000     0        0        -6       5        0                 0
128  10      800     1.0000     0        0        -5       5        0                 0
128  12      800     1.0000     0        0        -5       7        0                 0
128  14      800     1.0000     0        0        -5       5        0                 0
128  16      800     1.0000     0        0        -4       5        0                 0
128  20      800     1.0000     0        0        -4       4        0                 0
128  60      800     1.0000     0        0        -4       4        0                 0
256  6       781     0.9974     -18      0        -13      4        2                 0
256  8       800     1.0000     0        0        -6       5        0                 0
256  10      800     1.0000     0        0        -5       4        0                 0
256  12      800     1.0000     0        0        -5       7        0                 0
256  14      800     1.0000     0        0        -4       5        0                 0
256  16      800     1.0000     0        0        -4       6        0                 0
256  20      800     1.0000     0        0        -4       7        0                 0
256  60      800     1.0000     0        0        -4       6        0                 0
512  6       394     1.0000     0        0        -11      7        0                 0
512  8       399     1.0000     0        0        -6       6        0                 0
512  10      400     1.0000     0        0        -5       5        0                 0
512  12      400     1.0000     0        0        -5       5        0                 0
512  14      400     1.0000     0        0        -5       4        0                 0
512  16      400     1.0000     0        0        -4       4        0                 0
512  20      400     1.0000     0        0        -4       5        0                 0
512  60      400     1.0000     0        0        -4       4        0                 0
===  ======  ======  =========  =======  =======  =======  =======  ================  ==============

- s_r was exact on 99.74 to 100% of the detected bursts at 6 dB and on every detected burst from 8 dB up.
- Every wrong s_r came from an s_w out of the search's reach (column "wrong in reach" is zero throughout). All three are plateau ends 12 or 13 symbols early at 6 dB, one at Np = 128 and two at Np = 256. No late plateau end in this run was beyond the span's 8 symbols.

The shipped design against the design before the search, over the same bursts:

===  ======  ======  ======  ===========  =====  ============  =================  =======  =======  =======
Np   SNR dB  bursts  hit 16  outliers 16  hit 4  hit 4 search  outliers 4 search  RMS MHz  99% MHz  max MHz
===  ======  ======  ======  ===========  =====  ============  =================  =======  =======  =======
128  6       766     0.970   23           0.264  0.982         16                 1.29     3.14     4.12
128  8       800     0.994   5            0.388  0.994         5                  1.02     2.82     3.35
128  10      800     0.995   4            0.522  0.996         4                  0.84     2.08     2.77
128  12      800     0.999   1            0.590  0.999         1                  0.70     1.79     2.26
128  14      800     0.998   2            0.630  0.998         2                  0.55     1.39     1.80
128  16      800     1.000   0            0.710  1.000         0                  0.45     1.14     1.61
128  20      800     1.000   0            0.738  1.000         0                  0.33     0.86     1.18
128  60      800     0.998   2            0.724  0.998         2                  0.26     0.88     1.20
256  6       781     0.985   14           0.264  0.990         10                 0.47     1.21     1.64
256  8       800     0.990   8            0.394  0.990         8                  0.39     0.94     1.23
256  10      800     0.990   8            0.530  0.990         8                  0.31     0.82     1.10
256  12      800     0.995   4            0.578  0.995         4                  0.25     0.67     0.97
256  14      800     0.999   1            0.654  0.999         1                  0.20     0.50     0.62
256  16      800     1.000   0            0.676  1.000         0                  0.18     0.47     0.67
256  20      800     1.000   0            0.714  1.000         0                  0.12     0.31     0.37
256  60      800     1.000   0            0.751  1.000         0                  0.09     0.28     0.39
512  6       394     0.975   31           0.231  0.985         29                 0.18     0.46     0.66
512  8       399     0.982   19           0.358  0.982         19                 0.14     0.37     0.39
512  10      400     0.990   13           0.527  0.990         13                 0.11     0.30     0.36
512  12      400     0.993   7            0.585  0.993         7                  0.09     0.25     0.36
512  14      400     0.995   7            0.630  0.995         7                  0.08     0.21     0.22
512  16      400     1.000   2            0.682  1.000         2                  0.07     0.16     0.19
512  20      400     1.000   1            0.723  1.000         1                  0.05     0.14     0.16
512  60      400     1.000   3            0.785  1.000         3                  0.04     0.10     0.15
===  ======  ======  ======  ===========  =====  ============  =================  =======  =======  =======

With the search, 4 hypotheses find the pilots at least as often as the old bank of 16 at every point, with no more outliers, and do better at 6 dB at every Np (0.982 against 0.970 at Np = 128, 0.990 against 0.985 at Np = 256, 0.985 against 0.975 at Np = 512). At Np = 256 the hit rate is 0.990 at 10 dB and 1.000 at 16 and 20 dB.

The misses of the shipped design by cause, over all SNR values (a burst counts under the first cause that applies):

===  ======  ============  ======  ==============  ================  ============  =====
Np   bursts  not detected  missed  coarse aliased  s_w out of reach  s_r off bank  other
===  ======  ============  ======  ==============  ================  ============  =====
128  6400    34            27      26              1                 0             0
256  6400    19            29      27              2                 0             0
512  3200    7             22      22              0                 0             0
===  ======  ============  ======  ==============  ================  ============  =====

No burst was missed with s_w in reach and the coarse word inside its range. Of the 78 misses, 75 are aliased coarse words at ±350 MHz, which no timing can mend, and 3 are the early plateau ends named above.

The early decision sees only C1 at Np = 128, since n_d falls at the end of the first half of the pilots. With the search at 4 hypotheses:

===  ======  ======  =========  ========  =================  ================  ==============  =============  =============  ============
Np   SNR dB  bursts  hit early  hit full  early only misses  full only misses  outliers early  outliers full  RMS early MHz  RMS full MHz
===  ======  ======  =========  ========  =================  ================  ==============  =============  =============  ============
128  6       766     0.982      0.980     0                  1                 16              16             1.293          1.293
128  8       800     0.994      0.994     0                  0                 5               5              1.019          1.019
128  10      800     0.996      0.995     0                  1                 4               4              0.842          0.842
128  12      800     0.999      0.999     0                  0                 1               1              0.697          0.697
128  14      800     0.998      0.998     0                  0                 2               2              0.554          0.554
128  16      800     1.000      1.000     0                  0                 0               0              0.452          0.452
128  20      800     1.000      1.000     0                  0                 0               0              0.331          0.331
128  60      800     0.998      0.998     0                  0                 2               2              0.265          0.265
256  6       781     0.990      0.990     0                  0                 10              10             0.472          0.472
256  8       800     0.990      0.990     0                  0                 8               8              0.393          0.393
256  10      800     0.990      0.990     0                  0                 8               8              0.314          0.314
256  12      800     0.995      0.995     0                  0                 4               4              0.250          0.250
256  14      800     0.999      0.999     0                  0                 1               1              0.203          0.203
256  16      800     1.000      1.000     0                  0                 0               0              0.175          0.175
256  20      800     1.000      1.000     0                  0                 0               0              0.125          0.125
256  60      800     1.000      1.000     0                  0                 0               0              0.093          0.093
512  6       394     0.985      0.985     0                  0                 29              29             0.176          0.176
512  8       399     0.982      0.980     0                  1                 19              19             0.138          0.138
512  10      400     0.990      0.990     0                  0                 13              13             0.111          0.111
512  12      400     0.993      0.993     0                  0                 7               7              0.090          0.090
512  14      400     0.995      0.995     0                  0                 7               7              0.081          0.081
512  16      400     1.000      1.000     0                  0                 2               2              0.069          0.069
512  20      400     1.000      1.000     0                  0                 1               1              0.054          0.054
512  60      400     1.000      1.000     0                  0                 3               3              0.041          0.041
===  ======  ======  =========  ========  =================  ================  ==============  =============  =============  ============

The early decision never lost a burst that the full sums found. The full sums lost three that the early decision found (Np = 128 at 6 and 10 dB, Np = 512 at 8 dB). Sixty-four QPSK symbols per polarization are enough for the timing peak at 6 dB and above.

Sizing parameter
----------------

Hit rate and outliers (hit / outliers) against ``HYPOTHESES`` with the search, on the same bursts as above, with the bank of 16 without the search in the first row. At Np = 128:

============  ==========  =========  =========  =========  =========  =========  =========
HYPOTHESES    6 dB        8 dB       10 dB      12 dB      14 dB      16 dB      20 dB
============  ==========  =========  =========  =========  =========  =========  =========
16 no search  0.970 / 23  0.994 / 5  0.995 / 4  0.999 / 1  0.998 / 2  1.000 / 0  1.000 / 0
4             0.982 / 16  0.994 / 5  0.996 / 4  0.999 / 1  0.998 / 2  1.000 / 0  1.000 / 0
5             0.982 / 16  0.994 / 5  0.995 / 4  0.999 / 1  0.998 / 2  1.000 / 0  1.000 / 0
6             0.982 / 16  0.994 / 5  0.995 / 4  0.999 / 1  0.998 / 2  1.000 / 0  1.000 / 0
7             0.982 / 16  0.994 / 5  0.995 / 4  0.999 / 1  0.998 / 2  1.000 / 0  1.000 / 0
8             0.982 / 16  0.994 / 5  0.995 / 4  0.999 / 1  0.998 / 2  1.000 / 0  1.000 / 0
9             0.982 / 16  0.994 / 5  0.995 / 4  0.999 / 1  0.998 / 2  1.000 / 0  1.000 / 0
10            0.982 / 16  0.994 / 5  0.995 / 4  0.999 / 1  0.998 / 2  1.000 / 0  1.000 / 0
11            0.983 / 15  0.994 / 5  0.995 / 4  0.999 / 1  0.998 / 2  1.000 / 0  1.000 / 0
12            0.982 / 15  0.994 / 5  0.995 / 4  0.999 / 1  0.998 / 2  1.000 / 0  1.000 / 0
13            0.982 / 15  0.994 / 5  0.995 / 4  0.999 / 1  0.998 / 2  1.000 / 0  1.000 / 0
14            0.982 / 15  0.994 / 5  0.995 / 4  0.999 / 1  0.998 / 2  1.000 / 0  1.000 / 0
15            0.982 / 15  0.994 / 5  0.995 / 4  0.999 / 1  0.998 / 2  1.000 / 0  1.000 / 0
16            0.982 / 15  0.994 / 5  0.995 / 4  0.999 / 1  0.998 / 2  1.000 / 0  1.000 / 0
17            0.982 / 15  0.994 / 5  0.995 / 4  0.999 / 1  0.998 / 2  1.000 / 0  1.000 / 0
18            0.982 / 15  0.994 / 5  0.995 / 4  0.999 / 1  0.998 / 2  1.000 / 0  1.000 / 0
19            0.982 / 15  0.994 / 5  0.995 / 4  0.999 / 1  0.998 / 2  1.000 / 0  1.000 / 0
20            0.982 / 15  0.994 / 5  0.995 / 4  0.999 / 1  0.998 / 2  1.000 / 0  1.000 / 0
============  ==========  =========  =========  =========  =========  =========  =========

At Np = 256:

============  ==========  =========  =========  =========  =========  =========  =========
HYPOTHESES    6 dB        8 dB       10 dB      12 dB      14 dB      16 dB      20 dB
============  ==========  =========  =========  =========  =========  =========  =========
16 no search  0.985 / 14  0.990 / 8  0.990 / 8  0.995 / 4  0.999 / 1  1.000 / 0  1.000 / 0
4             0.990 / 10  0.990 / 8  0.990 / 8  0.995 / 4  0.999 / 1  1.000 / 0  1.000 / 0
5             0.990 / 10  0.990 / 8  0.990 / 8  0.995 / 4  0.999 / 1  1.000 / 0  1.000 / 0
6             0.990 / 10  0.990 / 8  0.990 / 8  0.995 / 4  0.999 / 1  1.000 / 0  1.000 / 0
7             0.990 / 10  0.990 / 8  0.990 / 8  0.995 / 4  0.999 / 1  1.000 / 0  1.000 / 0
8             0.990 / 10  0.990 / 8  0.990 / 8  0.995 / 4  0.999 / 1  1.000 / 0  1.000 / 0
9             0.990 / 10  0.990 / 8  0.990 / 8  0.995 / 4  0.999 / 1  1.000 / 0  1.000 / 0
10            0.990 / 10  0.990 / 8  0.990 / 8  0.995 / 4  0.999 / 1  1.000 / 0  1.000 / 0
11            0.990 / 10  0.990 / 8  0.990 / 8  0.995 / 4  0.999 / 1  1.000 / 0  1.000 / 0
12            0.990 / 10  0.990 / 8  0.990 / 8  0.995 / 4  0.999 / 1  1.000 / 0  1.000 / 0
13            0.990 / 10  0.990 / 8  0.990 / 8  0.995 / 4  0.999 / 1  1.000 / 0  1.000 / 0
14            0.990 / 10  0.990 / 8  0.990 / 8  0.995 / 4  0.999 / 1  1.000 / 0  1.000 / 0
15            0.991 / 9   0.990 / 8  0.990 / 8  0.995 / 4  0.999 / 1  1.000 / 0  1.000 / 0
16            0.991 / 9   0.990 / 8  0.990 / 8  0.995 / 4  0.999 / 1  1.000 / 0  1.000 / 0
17            0.991 / 9   0.990 / 8  0.990 / 8  0.995 / 4  0.999 / 1  1.000 / 0  1.000 / 0
18            0.991 / 9   0.990 / 8  0.990 / 8  0.995 / 4  0.999 / 1  1.000 / 0  1.000 / 0
19            0.991 / 9   0.990 / 8  0.990 / 8  0.995 / 4  0.999 / 1  1.000 / 0  1.000 / 0
20            0.991 / 9   0.990 / 8  0.990 / 8  0.995 / 4  0.999 / 1  1.000 / 0  1.000 / 0
============  ==========  =========  =========  =========  =========  =========  =========

At Np = 512:

============  ==========  ==========  ==========  =========  =========  =========  =========
HYPOTHESES    6 dB        8 dB        10 dB       12 dB      14 dB      16 dB      20 dB
============  ==========  ==========  ==========  =========  =========  =========  =========
16 no search  0.975 / 31  0.982 / 19  0.990 / 13  0.993 / 7  0.995 / 7  1.000 / 2  1.000 / 1
4             0.985 / 29  0.982 / 19  0.990 / 13  0.993 / 7  0.995 / 7  1.000 / 2  1.000 / 1
5             0.985 / 29  0.982 / 18  0.990 / 13  0.993 / 7  0.995 / 7  1.000 / 2  1.000 / 1
6             0.985 / 29  0.982 / 18  0.990 / 13  0.993 / 7  0.995 / 7  1.000 / 2  1.000 / 1
7             0.985 / 29  0.982 / 18  0.990 / 13  0.993 / 7  0.995 / 7  1.000 / 2  1.000 / 1
8             0.985 / 29  0.982 / 18  0.990 / 13  0.993 / 7  0.995 / 7  1.000 / 2  1.000 / 1
9             0.985 / 29  0.982 / 18  0.990 / 13  0.993 / 7  0.995 / 7  1.000 / 2  1.000 / 1
10            0.985 / 29  0.982 / 18  0.990 / 13  0.993 / 7  0.995 / 7  1.000 / 2  1.000 / 1
11            0.985 / 29  0.982 / 18  0.990 / 13  0.993 / 7  0.995 / 7  1.000 / 2  1.000 / 1
12            0.985 / 29  0.982 / 18  0.990 / 13  0.993 / 7  0.995 / 7  1.000 / 2  1.000 / 1
13            0.985 / 29  0.982 / 19  0.990 / 13  0.993 / 7  0.995 / 7  1.000 / 2  1.000 / 1
14            0.985 / 29  0.982 / 19  0.990 / 13  0.993 / 7  0.995 / 7  1.000 / 2  1.000 / 1
15            0.985 / 29  0.982 / 19  0.990 / 13  0.993 / 7  0.995 / 7  1.000 / 2  1.000 / 1
16            0.985 / 29  0.982 / 19  0.990 / 13  0.993 / 7  0.995 / 7  1.000 / 2  1.000 / 1
17            0.985 / 29  0.982 / 19  0.990 / 13  0.993 / 7  0.995 / 7  1.000 / 2  1.000 / 1
18            0.985 / 29  0.982 / 19  0.990 / 13  0.993 / 7  0.995 / 7  1.000 / 2  1.000 / 1
19            0.985 / 29  0.982 / 19  0.990 / 13  0.993 / 7  0.995 / 7  1.000 / 2  1.000 / 1
20            0.985 / 29  0.982 / 19  0.990 / 13  0.993 / 7  0.995 / 7  1.000 / 2  1.000 / 1
============  ==========  ==========  ==========  =========  =========  =========  =========

The script also lists, for each value, the points from 6 to 20 dB at which the search does worse than the bank of 16 without it, in hits or in outliers. It found none for any value, and it ended with::

    Smallest HYPOTHESES no worse than 16 without search at every point: 4

So ``HYPOTHESES`` = 4 meets the design before the search at every Np (128, 256 and 512) and every SNR from 6 to 20 dB, in hit rate and in outliers. With the search in place the parameter buys little. From 4 to 20 the hit rate at any point changes by at most one burst and the outlier count by at most one, and not always upward. At Np = 128 and 10 dB the bank of 4 finds one burst that every larger bank misses, and at Np = 512 and 8 dB the values 5 to 12 have one outlier fewer than 4 and than 13 to 20. The misses that remain are aliased coarse words and s_w errors out of the search's reach, and a wider bank around a wrong s_r seldom reaches the pilots.

What was not covered
--------------------

- Only white Gaussian noise, a constant frequency offset and independent carrier phases were modelled. Phase noise, residual dispersion and ISI after the equalizer, a timing offset within the symbol, polarization-dependent loss, and changes of level or clipping beyond the fixed 40 RMS were not. A preamble louder than the pilots moves the plateau end late, and beyond 8 symbols the search cannot reach the pilots. The search_edges testbench case shows this, and long_plateau shows late ends of 5 to 8 symbols that the search still reaches, but no table here measures it.
- L was 16 throughout, except in the testbench cases. L = 8, 32 and 64 have no error figures here.
- min_power stayed at 64. The false plateau rate in long idle stretches was not measured, because each burst has only about 140 idle symbols around it. Lost captures (an entry searched with no capture of its own) therefore never occur in this run, and the testbench cases do not contain one either. The model's self-test builds one, with four false plateau events between a burst's event and its search at the late search latency.
- Each burst was acquired alone. Pairing with several descriptors, the NCO state left by an earlier burst, the capture queue and every cycle-level timing of the block belong to the testbench cases, not to this run.
- The decision loss was compared at 4 hypotheses with the search only. The ``HYPOTHESES`` sweep covers 6 to 20 dB at T = 5 and the 48-symbol preamble. 60 dB, other thresholds and longer preambles were not swept.
