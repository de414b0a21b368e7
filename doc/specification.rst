golmud_cfo specification
========================

golmud_cfo acquires the carrier frequency offset of each upstream burst of one OLT port and removes it before the FEC decoder. It sits on the DSP spine between the adaptive equalizer and the FEC decoder, one instance per upstream port. It takes 8 dual-polarization symbols per clk_dsp cycle, writes them to a burst buffer, and estimates the offset of each burst in two steps:

- a coarse estimate from the preamble, on the live stream, by an autocorrelator at the preamble's repeat lag;
- a pilot search, which places the pilots to the symbol by a differential correlation that does not depend on the frequency offset;
- a fine estimate and the pilot position from the pilots, after the coarse correction, by a bank of timing hypotheses around the searched position.

The burst is read back from the buffer at a fixed delay, derotated by an NCO, and its payload leaves through a gearbox at 32 symbols per clk_q cycle. Throughput is 8 symbols per clk_dsp cycle for every value of the sizing parameter ``HYPOTHESES`` (4 to 20, 4 shipped).

The design is flat: one level, top module ``golmud_cfo``, on ASAP7 at 1.475 GHz, with 16 ``fakeram_256x64`` buffer macros and two ``fakeram7_256x32`` macros. Ports, registers and the formats seen at the ports are in the interface specification. This document covers the function, the pipeline, the floorplan, clocking, resets, scan and power.

Terms
-----

- A *beat* is the 8 symbols (256 bits) of one clk_dsp cycle. Symbol k of a beat is lane k.
- The *beat time* T counts beats from the strobe on ``i_eq_sync``. The beat sampled at the first clk_h edge after the strobe has T = 0. The symbol index of lane k of beat T is n = 8T + k. All positions below are symbol indices in this input frame, and they keep their meaning after the buffer, so the read side works on the same indices D symbols later. Indices are 23 bits wide and compared modulo 2^23.
- The *timestamp* counts clk_h cycles from the same strobe. Beats 2t and 2t + 1 belong to timestamp t, so a symbol n has timestamp floor(n / 16). The MAC keeps the same count.
- Frequency words are 24 bits, in units of 2^-24 cycle per symbol. Angles are 16 bits, in units of 2^-16 turn.

Burst format
------------

An upstream burst has four fields. Symbol times are at 11.8 GBd.

========  ==========================================  =============================================================
field     length                                      content
========  ==========================================  =============================================================
preamble  repeats of an L-symbol sequence              L = 8, 16, 32 or 64 (register ``lag``), 16 by default
pilots    Np QPSK symbols per polarization            Np = 128, 256 or 512, from the descriptor, sequence from the pilot memory
gap       192 symbols (24 beats)                      not forwarded
payload   32 x ``length`` symbols                     forwarded to the FEC
========  ==========================================  =============================================================

The autocorrelator's unambiguous range is 11.8 GHz / (2L), which is ±369 MHz at L = 16. The fine estimate's range is ±11.8 GHz / Np (±46 MHz at Np = 256), so the coarse error must stay inside it. The error budget below shows this over the stated SNR range.

A preamble must hold at least 1.5 x HYPOTHESES + 15 symbols and at least L + 32 symbols. The first bound keeps the coarse word's effect beat (see the derotator) after the previous burst's payload, and the second gives the plateau its 16-symbol qualifying run. The shortest burst at 16 hypotheses and L = 8 is 40 + 128 + 192 + 32 = 392 symbols.

The stream between bursts is idle and may hold noise or zeros. The equalizer marks idle beats with ``i_eq_valid`` low. The block treats an invalid beat as 8 zero symbols everywhere, so buffer time always equals clock time.

Units and pipeline
------------------

==================  =================  ==========  ===========================================================  ========  =======
unit                module             clock       function                                                     cells     planned
==================  =================  ==========  ===========================================================  ========  =======
input stage         ``cfo_input``      clk_dsp     input register, zeroing of invalid beats, 4-bit copy,          2,487     2,000
                                                   word gathering
autocorrelator      ``cfo_autocorr``   clk_dsp     lag products, sliding sums, plateau runs, coarse vector        17,806    9,000
pilot search        ``cfo_search``     clk_dsp     sign history, captures, pilot reads, differential             5,183     none
                                                   correlation over 20 lags
burst buffer        ``cfo_buffer``     clk_dsp     16 macros, write and read slots, read bus register             2,617     7,000
derotator           ``cfo_derotator``  clk_dsp     NCO, tables, 16 complex multipliers, rounding, word loader     28,605    22,000
cross-correlator    ``cfo_xcorr``      clk_dsp     pilot memory, hypothesis bank, early peak decision, fine      24,747    35,000
                                                   vector                                                       at 4      at 16
estimator           ``cfo_estimator``  clk_h       descriptors, pairing, CORDIC, words, ONU table, reports       17,042    5,000
gearbox             ``cfo_gearbox``    clk_dsp,    payload alignment and packing into 768-bit words              7,906     4,000
                                       clk_q
register ring node  ``cfo_ring``       clk_ring    ring frames, register and memory windows, handshakes          1,374     1,500
clocks and resets   ``cfo_clocks``,    all         clock muxes, divider, clock gates, beat time, reset trees     234       500
                    ``cfo_resets``
==================  =================  ==========  ===========================================================  ========  =======

The cells column is measured at ``HYPOTHESES`` = 4 by ``make unit-sizes``, a second synthesis of the same RTL and constraints that keeps each unit as a module built in place (108,001 cells in all, against 107,197 for the flat netlist that the flow uses, which sign-off counts as 107,179 in the run record *Whole sign-off run of the closed design*). The planned column is the first estimate, 85,000 cells at 16 hypotheses. The units exceed it for these reasons:

- Registers cost more than planned. The kit has no flip-flop with an enable, so every queue and staging register that holds its value has a multiplexer in front of each bit, and every flip-flop that synthesis keeps with its stored polarity has an inverter behind it. This accounts for most of the excess of the estimator (descriptor and report queues, the CORDIC's staging), the gearbox (768-bit packing registers) and the autocorrelator (the lag delay line and the running sums, which also carry a synchronous reset).
- The cross-correlator has about 10,000 cells that do not scale with the bank (the fine vector's complex products, 6,800, and the beat alignment, 2,200), and a hypothesis costs about 2,650 cells against 2,200 planned.
- The derotator's 16 complex multipliers on 8-bit samples and the per-symbol phase additions are larger than estimated.
- The pilot search was added after the plan. 2,110 of its cells are flip-flops (sign history, the four captures of 51 symbols, pilot words and sums), and the rest is mostly the correlation over 20 lags and the compare.
- The buffer is smaller than planned, because its estimate held the memories' input hold cells, which the layout adds and synthesis does not.

The layout adds clock tree, hold and repair buffers, taps and the scan lockup latches (125,960 cells, fillers aside, in the ECO stage's report of the layout of release 1.4, run record *Release 1.4: a coarse word behind a decided burst waits for its bound*).

Kit cells and macros stand only in the wrappers ``cfo_sram_256x64``, ``cfo_sram_256x32``, ``cfo_clock_gate``, ``cfo_clock_mux``, ``cfo_sync`` (two-flop synchronizer) and ``cfo_reset_sync``.

Input stage
~~~~~~~~~~~

The input register takes ``i_eq_data`` every clk_dsp cycle. A beat with ``i_eq_valid`` low is replaced by zeros. The registered beat feeds three users:

- the autocorrelator, as a copy truncated to 4-bit I and Q (``r4 = r8 >>> 4``, arithmetic shift, so -8 to 7);
- the buffer, through a gathering register that joins beats 2w and 2w + 1 (beat times) into 512-bit word w, beat 2w in the low half;
- nothing else. In particular the beat time, not ``i_eq_valid``, advances the buffer pointers.

Autocorrelator
~~~~~~~~~~~~~~

For each symbol n the autocorrelator forms, with a and b the I and Q of r4[n] and c and d those of r4[n - L], summed over both polarizations:

- the lag product p[n] = sum over X, Y of (a c + b d) + j (b c - a d), 10-bit signed parts;
- the power e[n] = sum over X, Y of (a^2 + b^2), 9 bits unsigned.

Sliding sums over 16 symbols follow, P[n] = p[n-15] + ... + p[n] and E[n] = e[n-15] + ... + e[n]. The magnitude estimate is mag(P) = max + (min >> 2) + (min >> 3) of \|Re P\| and \|Im P\|, within -6% and +7% of the true magnitude. Symbol n meets the plateau condition when

    8 x mag(P[n]) >= T x E[n]   and   E[n] >= Rmin

with the threshold T (register ``threshold``, 1 to 7, 5 by default) and the power floor Rmin (register ``min_power``, 64 by default). A run is a maximal sequence of consecutive symbols that meet the condition. When a run of at least 16 symbols ends at n_e (the first symbol that fails), the autocorrelator emits a plateau event with:

- the pilot start estimate s_w = n_e - (16 - 2T), which would be exact if the products after the preamble summed to zero; with random pilots it lands a few symbols either side (at T = 5, within 6 symbols without noise, and from 13 early to 7 late from 6 to 20 dB in the error budget run at commit f1a7772), which the pilot search covers from 11 early to 8 late;
- the coarse vector A, the sum of p[m] over the run, in 24-bit signed parts (wrapping; preambles of up to 4,096 symbols cannot wrap it);
- the lag code of the burst.

History before the first beat after a reset reads as zero samples. Recursive registers (the lag delay line, the running sums, the run accumulator) have a synchronous reset. Events go to the estimator through a register that changes only at clk_h edges. Each event is counted in ``plateau_count``.

Pilot search
~~~~~~~~~~~~

The plateau edge places the pilots only to within several symbols, so the pilot search refines s_w before the hypothesis bank is placed. It works on the sign bits of the input, so it costs little, and on the phase steps between neighbouring symbols, so the frequency offset (at most 22.5 degrees a symbol, at the 737 MHz range of L = 8) leaves the correlation peak in place.

For each symbol n and polarization the quadrant index is q(n) = 0, 1, 2 or 3 for (I, Q) signs (+, +), (-, +), (-, -) and (+, -), with a zero counting as positive, and the phase step is d(n) = q(n) - q(n - 1) modulo 4. The pilot sequence gives its own steps the same way, g(k) = q_p(k) - q_p(k - 1) modulo 4 for k = 1 to 31, from the first 32 pilot symbols of the burst's slot (pilot memory words 16 x slot to 16 x slot + 3). For each lag l from -8 to +11 the candidate start is c = s_w + l, and

    S(l) = sum over k = 1 to 31 and over X, Y of j^((d(c + k) - g(k)) mod 4)

is a complex sum of units (1, j, -1, -j) with integer parts from -62 to 62. Its metric is \|Re S\| + \|Im S\|. The lag with the largest metric wins, the lowest lag on a tie, and the searched position is s_r = s_w + l*. The span of -8 to +11 holds the old 16-hypothesis bank's span of -8 to +7 and reaches plateau ends from 11 symbols early to 8 late. In the error budget run only three plateau ends fell outside it, 12 or 13 symbols early at 6 dB. It covers the spread of s_w for thresholds T = 3 to 6. T = 1, 2 and 7 remain accepted by the register, but their plateau estimate can fall outside the span (T = 1 and 2 run on into the pilots, T = 7 misses weak bursts), so acquisition is specified for T = 3 to 6 only.

The search runs in three steps:

- Capture. A history of the input's sign bits, 4 bits a symbol, is kept long enough that, when a plateau event leaves the autocorrelator, the symbols s_w - 8 to s_w + 42 are still held or have already arrived. Each event is taken once, in the clk_dsp cycle that ends with a clk_h edge, since the event stays valid for a whole clk_h cycle. The symbols are copied with s_w into a capture queue of 4 entries. A capture into a full queue drops the oldest.
- Pilot read. The search takes the coarse-word queue's entries in order. For each entry it looks for a capture with the same s_w anywhere in the queue, drops it and every older capture, and reads the first 4 words of the entry's pilot sequence. The pilot memory is shared: the cross-correlator comes first, then a ring access, then the search, so the ring's bound is unchanged and a search waits at most one cross-correlator sequence (64 beats) and one ring access.
- Correlation. The 20 sums are formed over the 4 words, S(l) is compared, and s_r replaces s_w in the entry.

An entry with no capture of its own s_w (when false plateau events have pushed its capture out of the queue) keeps s_w and is marked missed. Its burst is still correlated around s_w and its payload leaves, but its fine vector goes to the estimator with the overrun flag, so the report has status 3 (aborted) and the ONU table keeps its word, and bit 3 of ``dsp_status`` (``search_missed``) is set. A clk_dsp reset alone leaves no such entry, because the estimator drops its pending plateau events in the same reset. At T = 3 to 6 a real burst needs at most 3 captures at once (bursts come at least 49 beats apart and a capture lives at most about 150 beats), so a miss needs a false plateau event between a burst's event and its search.

The entry at the head of the coarse-word queue loads only once it is searched or missed. The search forms one lag a cycle, so an entry's search ends at most about 98 clk_dsp cycles after the entry is written (4 reads after at most 64 busy beats and one ring access, then 20 lags and the compare). The RTL took 97 cycles with its reads held off that long on purpose, and at most 67 in the bench's runs. With D of at least 1,280 symbols (see the burst buffer) the searched position is there before the entry's effect beat, and an RTL assertion (``search_before_effect_beat``) checks this on every entry. Captures and the search are cleared by the clk_dsp reset.

Burst buffer
~~~~~~~~~~~~

The buffer holds 512 words of 512 bits (8,192 symbols, 694 ns) in two banks of eight ``fakeram_256x64``. Word w lies in bank w[0] at address w[8:1]. Macro group g (g = 0 to 3) holds lanes 2g and 2g + 1 of both beats of a word, in four macros (two banks, two beats). The macros are single-ported, so writes use even cycles and reads odd cycles of the beat time, and a write and a read never meet on a macro.

- Write: in the cycle after beat 2w + 1 leaves the input register (an even beat time), word w is written, every second cycle without exception.
- Read: the read pointer is D symbols behind the write pointer. Register ``delay`` gives D in words of 16 symbols, 80 to 256 (1,280 to 4,096 symbols, 1,280 by default); other values are clamped into that range. The read word goes to a read register, its two beats leave one after the other, and a read bus register carries each beat across the middle band to the derotator.

The read side labels every beat with its input beat time, so D never enters any arithmetic below. D must exceed the latency of a coarse word from the plateau event to the coarse queue (18 to 20 clk_dsp cycles in the bench's runs of the RTL, with the descriptor offered ahead of the burst), plus that of the pilot search (at most about 98 cycles), plus the distance from the coarse effect beat back to the plateau end (up to 55 symbols, 7 beats, at T = 1 and 20 hypotheses). The lower bound of 1,280 symbols (160 beats) covers these 125 beats with 35 to spare. A descriptor offered late does not delay the coarse word: it either reaches the descriptor queue before the plateau event and pairs at the usual latency, or the event finds the queue empty and is dropped, and the descriptor is later retired with a no-burst report. Retirements that stand between an event and its pairing delay the coarse word by up to four clk_h cycles each (see the estimator); the spacing of windows that the interface asks for keeps them to three, 18 clk_dsp cycles. In the bench's late_descriptor case, at D = 1,280 symbols with the search at its longest (97 cycles, behind a whole cross-correlator sequence and a ring read of the pilot memory), a probe on the assertion's signals, outside the bench, measured 35 to 36 beats to spare on the 1.0 RTL. The largest D (4,096 symbols) sets the depth of the coarse-word queue. The macro inputs get hold cells, since the macro clock pins are placed at most about 20 ps early in the clock tree.

Derotator
~~~~~~~~~

The NCO keeps a 24-bit phase Φ and a 24-bit word F. For every beat b on the read side, in beat order:

- if a coarse word loads at b, Φ(b) = 0 and F(b) = the coarse word;
- else if a combined word loads at b, Φ(b) = Φ(b - 1) + 8 F(b - 1) and F(b) = the combined word;
- else Φ(b) = Φ(b - 1) + 8 F(b - 1) and F(b) = F(b - 1).

After a reset Φ and F are zero. Symbol k of beat b has phase φ = Φ(b) + k F(b), modulo 2^24. The accumulator adds 8F with its word load in one clk_dsp cycle. The products kF for k = 0 to 7 are registered ahead for a coarse word, and formed as a combined word loads, so the eight per-symbol additions lie outside the accumulator loop.

The table index is the top 10 bits of φ, i = φ[23:14]. Its two top bits select the quadrant, and a 256-entry table gives C[j] = round(255 cos(2π j / 1024)) and S[j] = round(255 sin(2π j / 1024)) for j = i[7:0]. Quadrant 0 gives (cos, sin) = (C, S), quadrant 1 (-S, C), quadrant 2 (-C, -S), quadrant 3 (S, -C). Each of the 16 complex multipliers (8 lanes, two polarizations) forms the exact 17-bit product

    y_re = x_re cos + x_im sin,   y_im = x_im cos - x_re sin

with x the 8-bit input sample. Two outputs leave the multipliers:

- to the cross-correlator, plain truncation y >>> 10, 7-bit signed, with no rounding stage in the loop;
- to the gearbox, a rounding stage giving sat((y + 512) >>> 10) saturated to -31 to 31, 6-bit soft I and Q.

The derotator pipeline is: NCO phase (runs one beat ahead), table, multiply, multiply and add. The loader holds two sources of words:

- The coarse-word queue, 16 entries in burst order. Each entry carries the coarse word, s_w, Np, the pilot slot, the payload length, the ONU and the burst tag from the estimator. The pilot search replaces s_w by s_r in the entry. A push and a search write-back in one clk_dsp cycle go to different entries and are both taken, so an entry always loads with its s_r. Its effect beat is e_c = max(floor((s_r - HYPOTHESES - 8) / 8), b_end + 1), where b_end is the beat of the previous burst's last payload symbol. There is no bound after a reset, after a strobe that restarts the beat time, or when the first term comes before the beat of n_d of the burst in the cross-correlator, which is then not yet decided. A word whose first term comes at or after that beat waits until the decision reaches the queue and then takes its bound, since the decision follows n_d by a few beats. This is HYPOTHESES/2 + 8 symbols before the earliest hypothesis, and never inside the previous payload.
- The combined-word register, one entry. Its effect beat e_f = floor(u / 8) is the beat of the burst's first payload symbol u, known from the cross-correlator's decision. The word itself comes from the estimator. A combined word that arrives after its effect beat has passed is dropped and sets ``combined_late``. The burst's payload then leaves with the coarse word alone.

When both are due, the one with the earlier effect beat loads, and by the bounds above they are never due in the same beat. The coarse-word queue is as deep as the estimator's table of bursts in flight, so it cannot overflow. Note that after a reset of clk_h alone the entries still queued, the burst in the cross-correlator and a coarse word that loads while the clk_h leaf is asserted are marked orphan, and their fine vectors are not sent, since the estimator has forgotten their tags and may reuse them.

Cross-correlator
~~~~~~~~~~~~~~~~

When a coarse word loads, the cross-correlator starts on its burst. Hypothesis h (h = 0 to HYPOTHESES - 1) places the first pilot symbol at s_h = s_r - floor(HYPOTHESES/2) + h, around the searched position. Only symbols from the coarse load onward (n >= 8 e_c) are correlated, and earlier ones add zero. For hypothesis h, read symbol n has pilot index k = n - s_h, and for 0 <= k < Np it adds y[n] conj(p[k]) to C1 (k < Np/2) or C2 (k >= Np/2), separately for each polarization. The pilot p[k] is QPSK, (±1 ± j), so a product is a sum of signed samples. The sums C1X, C1Y, C2X and C2Y are 17-bit signed complex values.

The pilot memory holds 256 words of 8 dual-polarization symbols, 4 bits per symbol: for symbol m of a word, bit 4m is the sign of X I, 4m + 1 X Q, 4m + 2 Y I and 4m + 3 Y Q, where 0 means +1 and 1 means -1. A sequence starts at word 16 x slot and takes Np/8 words, with addresses modulo 256 (so Np = 256 at slot 15 continues at word 0). The memory is read once a beat while a burst's pilots pass.

The peak is decided early. Let s_0 be the earliest hypothesis and n_d = s_0 + Np - 64. The metric of hypothesis h is m_h = \|C1X\| + \|C1Y\| + \|C2X\| + \|C2Y\| over the symbols before n_d, with \|C\| = \|Re C\| + \|Im C\|. The chosen hypothesis h* has the largest metric, the lowest h on a tie. Only its sums, once its last pilot symbol s_h* + Np - 1 is in, go on to the fine vector

    V = C2X conj(C1X) + C2Y conj(C1Y)

which is normalized to 18-bit parts: V is shifted right (arithmetic) by the smallest s >= 0 that brings both parts into -2^17 to 2^17 - 1. The polarizations are kept apart up to here, so a phase difference between X and Y cannot cancel the sums.

The decision fixes the payload: its first symbol is u = s_h* + Np + 192, its last u + 32 length - 1. These go to the derotator (combined-word effect beat, end of payload) and to the gearbox. A fine vector goes to the estimator with the burst's tag, unless the burst is orphan. If a coarse word loads while the previous burst is still being correlated, the new burst is marked overrun, sets ``xcorr_overrun``, and its fine vector is sent as zero with the overrun flag. An overrun burst's payload does not leave. Fine vectors, zero or not, leave in the order in which their coarse words loaded: a 16-entry order queue holds each loaded burst's tag, a refused burst's zero vector leaves at the next clk_h edge once it reaches the head, and a correlated burst's entry waits at the head until its vector is ready.

Estimator
~~~~~~~~~

The estimator runs on clk_h. It holds:

- a descriptor queue of 8 entries, filled from the MAC link;
- a report queue of 16 entries, drained to the MAC link;
- a table of 16 bursts in flight, indexed by a 4-bit tag;
- an event queue of 4 plateau events;
- one CORDIC pipeline shared by coarse and fine requests;
- the ONU table (``fakeram7_256x32``), with the last combined word of each ONU.

A report entry is reserved at the transfer of every descriptor, error descriptors included, and freed when its report is transferred to the MAC, so descriptors in the check register or queued, bursts in flight and reports waiting or queued together never exceed 16. Each accepted descriptor returns exactly one report, so the estimator never waits for report space. A descriptor with a bad field, or whose window starts at or before the end of the previous accepted descriptor's window, is answered at once with an error report.

The report queue takes one report a clk_h cycle. When several are ready in one cycle, a report from the CORDIC's fine exit (done or aborted) goes first, then an error report from the descriptor check, then a no-burst report from its holder, then an aborted report of the sweep after a clk_dsp reset. The others wait for the next free cycle. The descriptor ready keeps error reports from holding a no-burst report:

- it drops for one cycle ahead of each fine exit, and ahead of a fine request that a clk_dsp reset then cancels, so an error report never meets a report from the fine exit;
- it is low from the second cycle after a descriptor is taken for retirement up to and including the cycle after its no-burst report has entered the queue.

Let R be the cycle of the take. The no-burst report is ready at R + 2, and only the error report of a descriptor transferred at R + 1 can enter ahead of it, so it enters at R + 2 or R + 3, one cycle later for each report of the fine exit in those cycles. The next retirement can be taken in the cycle after that entry, and a pairing from R + 1. A chain of k retirements ahead of a pairing therefore holds it for at most 4k - 3 cycles after the first take, plus the fine exits in between, whatever the MAC sends (3k - 2 without error descriptors). Aborted reports of the sweep wait for cycles that no other report takes, so error descriptors on every cycle hold them back for as long as they come. Those bursts hold no tag that a new burst needs, because their reserved report entries keep the descriptors in the queue few enough.

In release 1.0 the descriptor ready did not look at the holder, and error descriptors on every clk_h cycle kept a no-burst report, the retirements behind it and the pairing behind those waiting for as long as they came.

Pairing works by time. Each clk_h cycle the estimator looks at the oldest event E (timestamp t_e = floor(s_w / 16)) and the oldest descriptor H, with window [start - tolerance, start + tolerance], all modulo 2^16:

1. with no descriptor, or t_e before the window, E is dropped and counted in ``dropped_plateaus``;
2. with t_e inside the window, E and H pair, and a coarse request enters the CORDIC;
3. with t_e after the window, H is retired with a no-burst report and E waits for the next cycle;
4. with no event, H is retired with a no-burst report once the timestamp passes start + tolerance + ``retire_margin`` (8 clk_h cycles by default), which is later than any event from inside the window can arrive. With ``retire_margin`` below 8, an event from the last cycles of the window can come after its descriptor is retired.

Rule 4 retires H when the signed 16-bit difference between the timestamp and start + tolerance + retire_margin is positive. Descriptors therefore must come in start order with windows that do not overlap, checked against the most recent descriptor accepted into the queue (error descriptors do not count). That window is forgotten 2^14 clk_h cycles after it ends, so a link idle for longer than half the timestamp range does not turn the signed comparison into false errors. A taken descriptor (paired or retired) reads its ONU's entry in the ONU table, which goes into its report as the previous word. The estimator keeps a valid bit for each ONU in registers, cleared by its reset, and an entry whose bit is clear reads as 0 (word 0, previous_ok 0), so a power-up value of the macro never reaches a report.

The coarse vector A is normalized to 18-bit parts as V is. The CORDIC computes the angle of an 18-bit vector (x, y). A pre-fold takes x < 0 to (-x, -y) with z = 0x8000, else z = 0. Micro-rotation i then, on 21-bit x and y and from the values of rotation i - 1 for both, does x += y >>> i, y -= x >>> i, z += A_i when y >= 0, and the opposite otherwise, with A_i = round(2^16 atan(2^-i) / 2π). A fine request takes 8 micro-rotations and a coarse one 16. The pipeline has 3 micro-rotations a clk_h stage (pre-fold and rotations 0 to 2, then 3 to 5, then 6 and 7 with the fine exit), and the coarse path continues with rotations 8 to 10, 11 to 13 and 14 and 15 to its own exit. Coarse and fine results never meet at an exit. Only the entry is shared, and when a coarse and a fine request meet there the fine one goes first and the coarse one waits.

The words are:

- coarse: F_c = sext(θ_c) << (8 - log2 L), from the 16-bit angle of A;
- fine: F_f = sext(θ_f) << (9 - log2 Np), from the angle of V;
- combined: F_c + F_f, modulo 2^24, where F_c is the coarse word of the same burst, held in the table of bursts in flight.

A coarse word enters the coarse-word queue with the descriptor's fields and the tag. A combined word goes to the combined-word register, is written to the ONU table, and makes a report. A fine vector that carries the overrun flag makes a report with status aborted instead.

Gearbox
~~~~~~~

The gearbox takes the rounded symbols and packs payload symbols u + 32j to u + 32j + 31 into output word j, symbol i in output lane i. A word is complete four beats after its first symbol at the latest. Each payload is delayed by 0 to 3 beats so that its words complete in the clk_dsp cycle that ends with a clk_q edge. A word then waits in a one-word staging register that changes only at clk_q edges, and the clk_q output register takes it with ``o_fec_valid``. The first word of a burst has ``o_fec_sob``, the last ``o_fec_eob``, and every word carries the burst's ONU. The payload rate equals the clk_q word rate, so one staging word is enough.

Register ring node
~~~~~~~~~~~~~~~~~~

The node sits on a daisy-chained ring of 8-bit frames on clk_ring. It forwards every byte one cycle later and takes a frame whose hop count is zero. Reads and writes into clk_dsp and clk_h use four-phase handshakes (request and acknowledge through ``cfo_sync``), which return to idle when either side resets. Each domain's reset state reaches clk_ring through that domain's ready. The domain side drops its ready in the first cycle of a reset and keeps it low for at least 24 clk_dsp or 12 clk_h cycles (about 16 ns, over three clk_ring periods), so that the node sees every reset, however short. The node watches the ready from the command byte to the end of the handshake. This holds for clk_ring at 135 MHz or faster. An access into a domain in reset is refused at once, and one whose domain resets after it was accepted, before the domain side took its request, is dropped, so it is never performed after the reset. Only a read leaves a result, so a write never changes the last read's result. Memory accesses wait for a cycle that the datapath does not use:

- the pilot memory is busy while the cross-correlator reads a sequence, at most 64 beats, and a ring access goes ahead of the pilot search;
- the ONU table is busy at most one clk_h cycle in two.

An access therefore has its result in the node within 16 clk_ring cycles of its request, and the node is free for the next access within 17 (9 when the memory is free), counting one extra cycle at each ring-side synchronizer. The frame format and the register map are in the interface specification.

The pilot-to-NCO loop
---------------------

From the macro read of the word that holds the burst's last pilot symbol (of the chosen hypothesis) to the NCO using the combined word, at most 24 clk_dsp cycles may pass, since the 192-symbol gap is 24 beats. The count includes the extra cycle when that symbol lies in the word's second beat.

===========================================================  =========  ==============
step                                                         clock      clk_dsp cycles
===========================================================  =========  ==============
macro read to read register                                  clk_dsp    1
second beat of the word, worst case                          clk_dsp    1
read bus register across the middle band                     clk_dsp    1
derotator: table, multiply (2)                               clk_dsp    3
cross-correlator: align, lane sums, accumulate and select    clk_dsp    3
cross-correlator: products, vector sum, normalize            clk_dsp    3
realignment when the last symbol needs the next beat         clk_dsp    1
transfer to clk_h, worst phase                               dsp to h   1
capture and pre-fold select in clk_h                         clk_h      2
CORDIC: 3 stages of 3, 3 and 2 micro-rotations, fine word    clk_h      6
transfer to clk_dsp and load                                 h to dsp   1
total                                                                   23
===========================================================  =========  ==============

The RTL's own count is one clk_h cycle more than the plan's 21, because a clk_dsp register read by clk_h is timed at one clk_dsp period and the estimator therefore captures the fine vector before the pre-fold. The peak cannot wait for every hypothesis, since the latest ends up to HYPOTHESES - 1 symbols after the chosen one and a compare tree over 20 metrics takes about 4 cycles. It is decided from the partial sums at n_d, 64 symbols before the earliest hypothesis ends, and only the chosen hypothesis's sums go on. An assertion in the RTL measures the loop on every burst from the macro read, and the testbench runs pilot positions in both beats of a word.

Timing between the synchronous clocks
-------------------------------------

clk_h and clk_q come from clock gates on clk_dsp, so every path between the three clocks is timed at its real ratio. A register that a slower clock reads changes only at that clock's edges (the beat time says which cycle ends with a clk_h or clk_q edge), and a slower clock's output is taken once, in the clk_dsp cycle that ends with its edge. A valid bit in either direction lasts exactly one cycle of the slower clock.

Floorplan
---------

The outline is a 2.5:1 rectangle with the long edge south, sized from the synthesized area at 62% starting utilization, counting standard cells and memories over the core. The first synthesis at ``HYPOTHESES`` = 4 gives about 14,700 um2 of cells and 11,938 um2 of memories, so the core is about 42,900 um2: a die of 332.1 x 132.8 um with a 1.35 um margin. The die grows in steps of 1.35 x 0.54 um, which keeps the ratio and the site and row grid.

- North band: one row of the 16 buffer memories (16.72 x 42 um each) flush with the core's north edge, in four groups of four. Group g holds lanes 2g and 2g + 1 and sits above them. In each group two pairs face each other with their pin edges across a 5 um channel, and the pairs stand back to back, so the row has 8 pin channels of 4.99 to 5.01 um in 307.5 um.
- Middle band: the pilot memory and the ONU table (8.36 x 42 um) just south of the row at the middle, pin edges facing across a 10 um channel. The cross-correlator, autocorrelator, estimator and ring node are placed around them by the placer.
- South strip: the input registers, derotator lanes and gearbox, with the clock root, the clock muxes and the divider at the middle.
- Pins: the 1,041 south pins on M5 at a pitch of 7 tracks, in the team's order of ``flow/pin_order.txt`` (input lane k, then output lanes 4k to 4k + 3, lane 0 at the west end, ``clk_dsp`` and the resets at the middle). The 219 north pins carry the MAC link, the ring and scan.
- Keep-outs of 3 x 2 um around each memory.

The trial placement did not fence the units, and the derotator settles in the middle band rather than the south strip. Timing met this way, so no fence was added.

Clock tree
----------

One root, the clk_dsp clock mux, stands at the middle of the south edge, with the two divider clock gates just north of it. clk_ring has its own mux at the middle of the ring node. The tree is balanced and then scheduled, with these offsets against the bulk of the clk_dsp registers:

=============================================  ======
registers                                      offset
=============================================  ======
clk_dsp, no crossing                           0 ps
clk_dsp, exchanging data with clk_h or clk_q   +25 ps
clk_dsp memories                               -15 ps
clk_h, exchanging data with clk_dsp            +50 ps
clk_h, others                                  +80 ps
clk_h memory (ONU table)                       +65 ps
clk_q                                          +69 ps
=============================================  ======

A chain of buffers behind each mux sets the mean insertion delay at the slow corner to 380 ps for clk_dsp and 450 ps for clk_h and clk_q, each within 20 ps. Skew inside each domain, memory clock pins included, stays under 60 ps, and so does the difference between crossing flops. The memory clock pins hang on the register tree, at most about 20 ps early, and hold at their inputs is repaired at the fast corner. ``scripts/clock_report.tcl`` measures all of this on the routed database.

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, M7 straps at 10.8 um, and an M8 and M9 mesh of 1.6 um straps at 21.6 um, with the supply pins on M9. Over the memories the grid keeps to an M5 pair every 8 um and M6 and M7 pairs every 10.8 um, which leaves most of M5 to M7 to the signals that cross the memory row. The cut pitches between M6 and M7 (0.078 um) and between M8 and M9 (0.114 um) follow the kit's spacing rules. Signal routing stops at M7. Static IR drop is held to 3% per rail with 1.2 mW per 256x64 memory and 0.6 mW per 256x32.

Resets and scan
---------------

Each domain has its own asynchronous active-low reset, a ``cfo_reset_sync`` on that domain's clock, and a registered tree with one leaf per unit. The clk_h and clk_q leaves also stay asserted until a strobe has set the phase. What each reset alone does to a burst in flight is in the interface specification. Datapath registers have no reset and control registers a synchronous one, so every flop but the reset synchronizers' can be a scan flop.

In shift mode ``test_mode`` is 1, every clock mux selects clk_scan, the divider clock gates are held open and ``scan_en`` is 1. The layout swaps every flop for a scan flop and stitches 32 chains by location after global placement. The chains are balanced to within one flop. In the layout of release 1.4 (run record *Release 1.4: a coarse word behind a decided burst waits for its bound*) they hold 667 or 668 of the 21,353 scan flops, so a shift takes 668 clk_scan cycles. For that the clock domains are laid end to end, in the order that keeps the shared chains short, and three chains cross from one clock tree to the next (clk_q to clk_dsp, clk_dsp to clk_h and clk_h to clk_ring in that layout). clk_scan reaches the four trees with different insertion delays, so each crossing has a lockup latch (``DLLx1``, transparent while its clock is low) clocked from the tree that launches. The latch passes the bit half a clk_scan period after the launching edge, which leaves a hold margin of about 5 ns at the capturing flop whatever the skew between the trees. clk_q and clk_ring never meet in a chain, because no constraint bounds paths between them in the functional mode. No chain, and no part of a chain ahead of a latch, ends on a synchronizer's first stage. The chains invert, since the kit's scan flop has only an inverted output.

RTL freeze
----------

The RTL is frozen from the commit that declares it in the README. A later RTL change needs a reason from a report, a review finding or a failing test, and names it in its commit.

Error budget
------------

The figures come from the reference model (``model/``), whose run and settings are named with each table in the run records. The model adds white Gaussian noise at the stated symbol SNR to a burst with a random carrier phase on each polarization and a random frequency offset, quantizes to 8 bits at the equalizer's level, and runs the block's arithmetic bit for bit.

- Coarse range: ±11.8 GHz / (2L); ±369 MHz at L = 16.
- Fine range: ±11.8 GHz / Np. The coarse error must stay inside it.
- Fine resolution: after 8 micro-rotations the angle error reaches atan(2^-7), which is ±115 kHz at Np = 256 and ±229 kHz at Np = 128.
- The early decision sees no C2 at Np = 128, since n_d falls at the end of the first half. The model measured no loss of hit rate against a full-length decision at Np = 128 from 6 to 20 dB.
- The coarse range is reduced by the 4-bit truncation and the shortest preamble: with 48 preamble symbols at L = 16 the estimate aliases near ±350 MHz, and Np = 512 (fine range ±23 MHz) needs a preamble of at least 64 symbols.

With the pilot search, each value of ``HYPOTHESES`` gives the hit rates and outlier counts (combined errors beyond 5 MHz) below, as hit / outliers, over 766 to 800 detected bursts a point at Np = 128 and 256 and 394 to 400 at Np = 512. They come from the model's error budget run at commit f1a7772 (seed 2024, 100 trials per SNR and offset, 50 at Np = 512, T = 5, 48-symbol preamble). The first row is the bank of 16 hypotheses around s_w without the search, on the same bursts.

=================  ===========  ============  ============  ===========  ============  ============  ===========  ============  ============
HYPOTHESES         128 at 6 dB  128 at 10 dB  128 at 20 dB  256 at 6 dB  256 at 10 dB  256 at 20 dB  512 at 6 dB  512 at 10 dB  512 at 20 dB
=================  ===========  ============  ============  ===========  ============  ============  ===========  ============  ============
16 without search  0.970 / 23   0.995 / 4     1.000 / 0     0.985 / 14   0.990 / 8     1.000 / 0     0.975 / 31   0.990 / 13    1.000 / 1
4                  0.982 / 16   0.996 / 4     1.000 / 0     0.990 / 10   0.990 / 8     1.000 / 0     0.985 / 29   0.990 / 13    1.000 / 1
5 to 10            0.982 / 16   0.995 / 4     1.000 / 0     0.990 / 10   0.990 / 8     1.000 / 0     0.985 / 29   0.990 / 13    1.000 / 1
11                 0.983 / 15   0.995 / 4     1.000 / 0     0.990 / 10   0.990 / 8     1.000 / 0     0.985 / 29   0.990 / 13    1.000 / 1
12 to 14           0.982 / 15   0.995 / 4     1.000 / 0     0.990 / 10   0.990 / 8     1.000 / 0     0.985 / 29   0.990 / 13    1.000 / 1
15 to 20           0.982 / 15   0.995 / 4     1.000 / 0     0.991 / 9    0.990 / 8     1.000 / 0     0.985 / 29   0.990 / 13    1.000 / 1
=================  ===========  ============  ============  ===========  ============  ============  ===========  ============  ============

At 8, 12, 14 and 16 dB every value from 4 to 20 gives the same figures as 4, except at Np = 512 and 8 dB, where 5 to 12 have 18 outliers instead of 19.

``HYPOTHESES`` = 4 is no worse than the bank of 16 without the search at every Np (128, 256 and 512) and every SNR from 6 to 20 dB, in hit rate and in outliers, and so is every larger value. At Np = 256 it gives 0.990 at 10 dB and 1.000 at 16 and 20 dB. Values above 4 move the figures by at most one burst a point, either way, because the misses that remain come from aliased coarse words and from plateau ends out of the search's reach.

The measured tables are in the run record of the model (``runs/model_error_budget.rst``).

Unit connections
----------------

The units meet at the signals below. A clk_dsp signal that clk_h reads changes only at clk_h edges, and a valid that crosses lasts one clk_h cycle. Positions are 23-bit symbol indices and beat times 20 bits, both in the input frame.

================================  ============================  =========================================================
signal                            from, to                      content
================================  ============================  =========================================================
``beat_time[19:0]``               clocks to all clk_dsp         beat time of the beat in the input register
``h_phase``, ``q_phase``          clocks to clk_dsp units       1 in the clk_dsp cycle that ends with a clk_h (clk_q) edge
``beat_parity_next``              clocks to input               beat_time[0] of the next cycle, registered in eight copies by the input stage
``phase_set``                     clocks to resets              a strobe has set the phase since the last full reset
``all_reset``, ``hq_reset``       resets to clocks              all three datapath resets asserted; clk_h and clk_q both in reset
``in_beat4[127:0]``               input to autocorrelator       the same beat as 4-bit I and Q, lane k in bits 16k+15:16k
``wr_word[511:0]``, ``wr_valid``  input to buffer               gathered word and its write strobe (even beat times)
``rd_beat[255:0]``                buffer to derotator           read bus register
``rd_beat_time[19:0]``            buffer to derotator           input beat time of ``rd_beat``
``ev_*``                          autocorrelator to estimator   ``ev_valid``, ``ev_pos`` (s_w), ``ev_vec_re``, ``ev_vec_im`` (24 bits), ``ev_lag``; the pilot search reads ``ev_valid`` and ``ev_pos`` in clk_dsp
``in_signs[31:0]``                input to pilot search         sign bits of the beat, lane k in bits 4k+3:4k (X I, X Q, Y I, Y Q)
``sq_*``                          derotator to pilot search     oldest unsearched queue entry: ``sq_valid``, ``sq_index``, ``sq_pos``, ``sq_slot``; back ``sq_done``, ``sq_done_index``, ``sq_done_pos`` (s_r), ``sq_missed``
``search_pilot_*``                pilot search to xcorr         ``req``, ``addr[7:0]``; back ``grant`` in the cycle of the request, ``rdata[31:0]`` two cycles after the grant
``cw_*``                          estimator to derotator        coarse word: ``cw_valid``, ``cw_word``, ``cw_pos``, ``cw_pilots``, ``cw_slot``, ``cw_length``, ``cw_onu``, ``cw_tag``
``fw_*``                          estimator to derotator        combined word: ``fw_valid``, ``fw_word``, ``fw_tag``
``bs_*``                          derotator to xcorr            burst start at a coarse load: ``bs_valid``, ``bs_beat``, ``bs_pos``, ``bs_pilots``, ``bs_slot``, ``bs_length``, ``bs_onu``, ``bs_tag``, ``bs_orphan``, ``bs_missed``
``xc_sample[223:0]``              derotator to xcorr            y >>> 10 for lane k, fields X I, X Q, Y I, Y Q of 7 bits from bit 28k
``xc_beat[19:0]``                 derotator to xcorr            beat time of ``xc_sample``
``dec_*``                         xcorr to derotator, gearbox   ``dec_valid``, ``dec_start`` (u), ``dec_length``, ``dec_onu``, ``dec_hypothesis``; to the derotator also ``dec_wait`` (a burst is correlated and not yet decided) and ``dec_point`` (the beat of its n_d)
``fv_*``                          xcorr to estimator            fine vector: ``fv_valid``, ``fv_re``, ``fv_im`` (18 bits), ``fv_tag``, ``fv_overrun``, ``fv_hypothesis``
``soft_sample[191:0]``            derotator to gearbox          rounded symbol for lane k, 6-bit X I, X Q, Y I, Y Q from bit 24k
``soft_beat[19:0]``               derotator to gearbox          beat time of ``soft_sample``
``cfg_*``                         ring node to units            ``cfg_lag``, ``cfg_threshold``, ``cfg_min_power``, ``cfg_delay``, ``cfg_retire_margin``
``pilot_ring_*``                  ring node to xcorr            ``req``, ``write``, ``addr[7:0]``, ``wdata[31:0]``; back ``ack``, ``rdata[31:0]``
``onu_ring_*``                    ring node to estimator        the same on clk_h
status pulses                     units to ring node            ``strobe_error``, ``combined_late``, ``xcorr_overrun``, ``plateau_event``, ``dropped_plateau``, ``event_overflow``
reset leaves                      resets to units               ``reset_dsp_*``, ``reset_h_*``, ``reset_q_*``, ``reset_ring`` (active high, synchronous); the derotator and cross-correlator also read a clk_h leaf, and the estimator a clk_dsp leaf
================================  ============================  =========================================================

A ring memory request is held until ``ack``, which is one cycle long and carries the read data. The macro read of a buffer word comes two cycles before its first beat is in ``rd_beat`` and three before its second.
