golmud_cfo interface
====================

This is what is seen at the ports and in the registers of golmud_cfo. Internal structure is in the specification.

Ports
-----

=====================  =====  ======  ==========  ============================================================
port                   dir    width   clock       function
=====================  =====  ======  ==========  ============================================================
``clk_dsp``            in     1                   1.475 GHz master clock
``rst_dsp_n``          in     1       async       clk_dsp domain reset, active low
``rst_h_n``            in     1       async       clk_h domain reset, active low
``rst_q_n``            in     1       async       clk_q domain reset, active low
``i_eq_valid``         in     1       clk_dsp     beat valid; an invalid beat counts as zeros
``i_eq_sync``          in     1       clk_dsp     spine strobe that sets the divider phase and the timestamp
``i_eq_data``          in     256     clk_dsp     8 symbols, lane k in bits 32k+31:32k
``o_fec_valid``        out    1       clk_q       output word valid
``o_fec_sob``          out    1       clk_q       first word of a payload
``o_fec_eob``          out    1       clk_q       last word of a payload
``o_fec_onu``          out    8       clk_q       ONU of the payload
``o_fec_data``         out    768     clk_q       32 symbols, lane j in bits 24j+23:24j
``i_mac_desc_valid``   in     1       clk_h       descriptor valid
``i_mac_desc_data``    in     64      clk_h       descriptor
``o_mac_desc_ready``   out    1       clk_h       descriptor ready
``o_mac_rpt_valid``    out    1       clk_h       report valid
``o_mac_rpt_data``     out    64      clk_h       report
``i_mac_rpt_ready``    in     1       clk_h       report ready
``clk_ring``           in     1                   200 MHz ring clock, asynchronous to the others
``rst_ring_n``         in     1       async       ring node reset, active low
``i_ring_frame``       in     1       clk_ring    first byte of a frame
``i_ring_data``        in     8       clk_ring    ring byte in
``o_ring_frame``       out    1       clk_ring    first byte of a frame, one cycle after the input
``o_ring_data``        out    8       clk_ring    ring byte out
``clk_scan``           in     1                   100 MHz shift clock, used only when ``test_mode`` is 1
``test_mode``          in     1       static      1 selects clk_scan for every clock and opens the divider's gates
``scan_en``            in     1       clk_scan    scan shift enable
``scan_in``            in     32      clk_scan    chain inputs
``scan_out``           out    32      clk_scan    chain outputs (0 in the RTL; the chains are stitched in the layout)
=====================  =====  ======  ==========  ============================================================

An input symbol holds X I, X Q, Y I and Y Q as 8-bit signed bytes from the low end. An output symbol holds the same four as 6-bit signed fields from the low end, in -31 to 31.

Clocks and the strobe
---------------------

clk_h and clk_q are clk_dsp divided by 2 and 4 on the block. The spine sends ``i_eq_sync`` to every block for one clk_dsp cycle. clk_h and clk_q rise on the clk_dsp edge after the one that samples the strobe high, so the MAC and the FEC run in phase with the block.

- After power-up, and after all of ``rst_dsp_n``, ``rst_h_n`` and ``rst_q_n`` have been asserted together, the divider runs in a free phase and the clk_h and clk_q ports stay idle (ready and valid low) until the first strobe. That strobe sets the phase and starts the timestamp at 0.
- A later strobe that agrees with the running phase changes nothing.
- A strobe that disagrees is obeyed only while clk_h and clk_q are both in reset, and then restarts the phase and the timestamp. Otherwise it is ignored and sets ``strobe_error``. A strobe while the clk_dsp leaf is asserted sets no ``strobe_error``.

The timestamp counts clk_h cycles from the strobe, modulo 2^16. Timestamp t covers the beats sampled at the clk_dsp edge that starts clk_h cycle t and the one after it. The MAC keeps the same count and restarts it on the same strobes.

Equalizer input
---------------

There is no back-pressure. A beat is taken every clk_dsp cycle, and one with ``i_eq_valid`` low is taken as 8 zero symbols. While ``rst_dsp_n`` is asserted the input is ignored. Symbol n of the stream (n = 8 x beat time + lane) is the frame in which descriptors give their start times.

FEC output
----------

Each payload of 32 x length symbols leaves as length words, one per clk_q cycle with ``o_fec_valid`` high, in order, lane j holding symbol 32 x word + j of the payload. ``o_fec_sob`` marks the first word and ``o_fec_eob`` the last (both on a one-word payload). ``o_fec_onu`` holds the descriptor's ONU on every word. Words of one payload leave in consecutive clk_q cycles. ``o_fec_data``, ``o_fec_sob``, ``o_fec_eob`` and ``o_fec_onu`` are 0 while ``o_fec_valid`` is low. The payload leaves a fixed delay after it entered, set by ``delay``, so a whole burst leaves whatever ``i_eq_valid`` does after it. The first word of every payload is on ``o_fec_*`` from the first clk_q edge at least 2D + 19 clk_dsp cycles after the edge that samples the beat holding the payload's first symbol (D in 16-symbol words).

MAC link
--------

Both directions use valid and ready on clk_h: a transfer happens at a clk_h edge where both are high. A valid stays high with its data unchanged until the transfer.

Descriptor (MAC to block):

======  ============  ================================================================
bits    field         meaning
======  ============  ================================================================
7:0     onu           ONU index, also the ONU table address
23:8    start         timestamp of the burst's first pilot symbol at ``i_eq_data``
31:24   tolerance     half width of the pairing window, in clk_h cycles
35:32   slot          pilot sequence: pilot memory words 16 x slot onward
37:36   pilots        Np: 0 is 128, 1 is 256, 2 is 512, 3 is an error
49:38   length        payload length in units of 32 symbols, 1 to 4,095; 0 is an error
63:50   reserved      must be 0; nonzero is an error
======  ============  ================================================================

A descriptor is also an error when Np is 512 and slot is above 12, or when its window (start - tolerance) does not begin after the window of the previous accepted descriptor ends. Windows are compared modulo 2^16 as signed differences.

An error descriptor is answered with status 2. A MAC may send error descriptors on every clk_h cycle. At most one error report enters the report queue ahead of a waiting no-burst report, so each retirement ahead of a pairing holds the pairing for at most four clk_h cycles, one more for each report of the fine exit in that time (three cycles without error descriptors). Error descriptors do hold back the aborted reports of a clk_dsp reset sweep, which take only free cycles of the report queue. Release 1.0 needed a MAC not to send error descriptors back to back for long, because they could keep a no-burst report, and the pairing behind it, waiting for as long as they came.

A descriptor must be in the descriptor queue when its burst's plateau event reaches the estimator, since an event that finds the queue empty is dropped. At the ports, with n_e the plateau end of the burst (symbol index, specification *Autocorrelator*), a descriptor transferred in the clk_h cycle of timestamp floor(n_e / 16) + 3 or earlier pairs, and one transferred at floor(n_e / 16) + 5 or later finds the event dropped. At floor(n_e / 16) + 4 the outcome depends on n_e's place in its clk_h cycle. Successive windows should be at least 4 clk_h cycles apart (from the end of one to the start of the next). Then at most three retirements can stand between a plateau event and its pairing, which the lower bound of ``delay`` allows for. Closer windows are accepted, but a burst behind a longer chain of retirements can have its coarse word too late for the buffer delay.

Report (block to MAC):

======  ============  ================================================================
bits    field         meaning
======  ============  ================================================================
7:0     onu           the descriptor's ONU
9:8     status        0 done, 1 no burst, 2 descriptor error, 3 aborted
33:10   word          combined frequency word (status 0), else 0
57:34   previous      the ONU table entry's word when the descriptor was taken (0 for status 2)
58      previous_ok   the ONU table entry held a word (0 for status 2)
62:59   hypothesis    chosen hypothesis h* modulo 16 (status 0), else 0
63      reserved      0
======  ============  ================================================================

Every accepted descriptor returns exactly one report, and so does every error descriptor. Reports do not come in descriptor order. They leave in the order in which they enter the report queue, one a clk_h cycle, and a report that enters in cycle E is on ``o_mac_rpt_data`` from E + 1 when the queue holds no other. In a cycle where several are ready they enter in this order, and the others enter in the next free cycles:

1. a done report, or an aborted report from the fine exit, in the cycle of the CORDIC's fine exit;
2. an error report, in the cycle after its descriptor's transfer;
3. a no-burst report, two cycles after its descriptor is taken for retirement;
4. an aborted report of the clk_dsp reset sweep.

A MAC can match them by status and ONU, because errors keep their transfer order, no-burst reports the order of the descriptor queue, and reports from the fine exit the order of their pairing. Status 3 is given to bursts in flight when clk_dsp is reset alone, to a burst that came while the cross-correlator was still busy, and to a burst whose pilot search found no capture (``search_missed``). ``o_mac_desc_ready`` is high only while the descriptor queue has room (the queue's entries in the cycle before and the descriptors transferred in the two cycles before, error descriptors included, are fewer than 8) and a report entry can be reserved, it drops for one clk_h cycle ahead of each report from the fine exit (done or aborted), and ahead of a fine request that a clk_dsp reset then cancels, so that an error report and a report from the fine exit never meet at the report queue, and it is low from the second cycle after a descriptor is taken for retirement up to and including the cycle after its no-burst report enters the report queue, so a MAC that holds ``i_mac_rpt_ready`` low stops the descriptor link after at most 16 outstanding descriptors and loses nothing. Outside its resets and before the strobe (table below), the ready is high in every cycle in which none of these applies.

Register ring
-------------

The ring carries 8-byte frames. ``i_ring_frame`` is high with byte 0. The node forwards every byte one clk_ring cycle later, changing only the bytes below.

====  ==========  =================================================================
byte  field       meaning
====  ==========  =================================================================
0     hop         0 addresses this node; forwarded as hop - 1 (0 becomes 0xFF)
1     address_hi  byte address bits 15:8
2     address_lo  byte address bits 7:0 (bits 1:0 are ignored)
3     command     in: 0x01 write, 0x02 read, 0x03 fetch, others no operation; out: see below
4-7   data        32-bit data, low byte first; a fetch returns the read data here
====  ==========  =================================================================

In a frame for this node the node replaces byte 3 with a status, and bits 3:0 keep the command:

- bit 4 accepted: a write or read was started;
- bit 5 refused: the node was busy, or the addressed domain is in reset, or the address is not mapped;
- bit 6 result valid: a fetch found a completed read, whose data are in bytes 4 to 7;
- bit 7 result error: the last read failed, because its domain entered reset during it.

A no-operation command returns bits 3:0 of the command with bits 7:4 at 0.

A write or read takes its domain's handshake in the background. Its result is in the node within 16 clk_ring cycles, and the node accepts the next write or read within 17, counted from the edge that samples the frame's byte 7 to the command byte of the fetch, or of the next write or read. A new write or read while one is in progress is refused. A write or read that a reset of its domain cuts is not performed after the reset, so a written register then holds its reset value. The node sees a domain's reset through the domain's ready, which passes a two-flop synchronizer on clk_ring. The ready falls at the third edge of the domain's clock after the reset pin falls, and the node sees it 2 to 3 clk_ring cycles later. A write or read whose command byte comes in that window may be accepted, and is then cut, or refused. After the pin rises the ready stays low up to the fifth edge of the domain's clock, and for at least 25 clk_dsp or 13 clk_h cycles from the start of the reset, so accesses are refused up to 2 clk_ring cycles after that and may be accepted or refused in the next. A cut write returns bit 4 and leaves nothing else. A cut read returns bit 4 and makes the next fetch return bit 7 with data 0. A write, cut or not, does not change the last read's result. A fetch is answered at once with the last read's result, and bytes 4 to 7 are 0 when no result is valid. Frames for other nodes pass unchanged apart from the hop count. From the third clk_ring edge after rst_ring_n falls until forwarding resumes, ``o_ring_frame`` and ``o_ring_data`` are 0.

Register map
------------

================  ==================  =======  ===============================================================
address           name                domain   content
================  ==================  =======  ===============================================================
0x0000            dsp_config          clk_dsp  [1:0] lag code (L = 8 << code), reset 1; [6:4] threshold T, reset 5 (0 acts as 1); [19:8] min_power, reset 64
0x0004            delay               clk_dsp  [8:0] D in 16-symbol words, reset 80; used clamped to 80 to 256
0x0008            dsp_status          clk_dsp  sticky, write 1 to clear: [0] strobe_error, [1] combined_late, [2] xcorr_overrun, [3] search_missed
0x000C            plateau_count       clk_dsp  [15:0] plateau events, wrapping; read only
0x0400 - 0x07FC   pilot memory        clk_dsp  word (address - 0x400) / 4
0x1000            h_config            clk_h    [3:0] retire_margin, reset 8
0x1004            dropped_plateaus    clk_h    [15:0] events that pairing rule 1 drops, wrapping; read only
0x1008            h_status            clk_h    sticky, write 1 to clear: [0] event_overflow (event queue full, event lost)
0x1400 - 0x17FC   ONU table           clk_h    entry (address - 0x1400) / 4: [23:0] word, [24] valid
================  ==================  =======  ===============================================================

Bits outside the fields read 0 and ignore writes. A ring write sets an ONU table entry's valid bit from data bit 24, and an entry whose valid bit is clear reads 0 in every bit. ``dropped_plateaus`` counts the events that pairing rule 1 drops (specification, *Estimator*). Events lost to a full event queue or to a reset are not counted. Unmapped addresses are refused. Configuration registers live in their domain and reset with it, so a ring reset clears only the node. A change of ``lag``, ``threshold``, ``min_power`` or ``delay`` while bursts are in flight corrupts those bursts.

Shared resources
----------------

Where requests can meet on one resource the outcome is fixed as follows.

======================  ==========================================  =====================================================
resource                requests that can meet                      outcome
======================  ==========================================  =====================================================
buffer macros           write and read                              never meet: writes use even, reads odd beat times
pilot memory            cross-correlator read, ring read or write,  the cross-correlator wins, then the ring, then the search; the ring
                        pilot search read                           and the search wait for a free cycle
ONU table               report write, descriptor-taken read, ring   write first, then read, then ring; a read sees every earlier write
CORDIC entry            coarse and fine request in one cycle        fine first, coarse one cycle later
CORDIC exits            coarse and fine results                     separate exits, never meet
descriptor queue        MAC push and take (pair or retire) pop      both in one cycle; the count stays
report queue entry      fine exit, error, no-burst, sweep report    one a cycle, in that order; the others wait
report queue            new report and MAC pop                      both in one cycle; the count stays
coarse-word queue       push from clk_h, search write-back, load    push and pop in one cycle; the queue never overflows; the head
                        pop                                         loads only after its write-back
combined-word register  new word and load                           the load takes the held word; a new word for the next burst cannot come before it
event queue             new event and pairing pop                   both in one cycle; a new event to a full queue is lost and sets ``event_overflow``
======================  ==========================================  =====================================================

Ready and valid around resets
-----------------------------

No port accepts a transfer while the logic behind it is in reset. The ready and valid outputs of the MAC and FEC links are forced low while their domain's reset leaf is asserted, and that leaf is released no earlier than the logic behind it, so the first cycle after release already accepts and offers transfers normally. The ring node's output registers are cleared by its leaf. A leaf asserts at the second edge of its domain's clock after the pin falls and releases at the fourth edge after it rises. The clk_h and clk_q leaves also wait for the strobe.

====================  =====================================================  ==============================================================================================================================
output                low or 0                                               after release
====================  =====================================================  ==============================================================================================================================
``o_mac_desc_ready``  rst_h_n leaf asserted, or no strobe                    high in the first clk_h cycle if there is room
``o_mac_rpt_valid``   rst_h_n leaf asserted, or no strobe                    reports queued before the reset are gone
``o_fec_valid``       rst_q_n leaf asserted, or no strobe                    words in the staging register are gone
``o_ring_frame``      0 from the third clk_ring edge after rst_ring_n falls  forwarding resumes with a frame whose byte 0 comes from the fifth clk_ring edge after rst_ring_n rises; an earlier one is lost
====================  =====================================================  ==============================================================================================================================

What each reset alone does to a burst in flight:

- ``rst_dsp_n``: input, buffer pointers, autocorrelator, derotator, cross-correlator and the clk_dsp half of the gearbox are cleared, with the clk_dsp configuration registers. Buffer and pilot memory contents stay. Bursts in flight are lost: the estimator answers each with status 3. Descriptors not yet paired stay queued. Plateau events not yet paired are lost and not counted, so their descriptors stay queued and are retired with a no-burst report. A burst whose event pairs at once, with n_e its plateau end, loses its event if the clk_dsp leaf, which asserts at the second clk_dsp edge after rst_dsp_n falls, asserts 0 to 4 clk_h cycles after the cycle of timestamp floor(n_e / 16), and is answered with status 3 from 6 cycles on. At 5 it is answered with status 3 when n_e mod 16 is below 8, and loses its event otherwise. Either clk_dsp edge of a clk_h cycle gives the same outcome. A pairing held back moves these bounds later.
- ``rst_h_n``: the estimator's queues, its table of bursts in flight, its configuration, the ONU valid bits and the last accepted window (for the order check) are cleared, and their reports are lost. Every ONU table entry then reads 0 (word 0, previous_ok 0) until it is written again, though the macro keeps its words. The timestamp keeps counting. Coarse words already queued on the read side still load, marked orphan, so those payloads leave with the coarse word alone.
- ``rst_q_n``: the FEC output registers are cleared and the words in the staging register are lost. Later words of a payload in progress leave normally, so that payload is cut.
- ``rst_ring_n``: only the node. A handshake in progress completes on the domain side and its result is dropped.

With all three of ``rst_dsp_n``, ``rst_h_n`` and ``rst_q_n`` asserted together the divider keeps running and the timestamp stops, and the block waits for a strobe as after power-up.
