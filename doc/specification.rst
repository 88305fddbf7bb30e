..
   ==========================================================================
   specification.rst
   Coded PHY analyzer specification
   ==========================================================================

======================================================
LE Coded PHY Transmitter Analyzer: Block Specification
======================================================

1 Design
========

The analyzer measures the transmissions of two devices under test at once.
Each of its two ports takes complex baseband samples from the capture front
end, finds the LE Coded PHY preamble, stores the symbol frequencies of the
packet, decodes it at S=8 or S=2, checks its CRC and measures the transmitter
against the ideal symbol sequence. A shared sequencer runs the candidate loop
of both ports and writes each packet's PDU and measurement record into a
two-port buffer per port. The host bridge reads those buffers on the host
clock, and configuration arrives over the chip's register ring.

The top module is ``coded_analyzer``. It is implemented flat as one level of
the same name. The sizing parameter ``TRACEBACK_DEPTH`` is the survivor length
of the Viterbi decoder in trellis steps, an even number from 24 to 48. The
first synthesis counted about 71,000 cells, and the depth moves that by only
about 370 cells a decoder from 24 to 32, so it is set to 24, the value nearest
the planned 33,000.

The units of one port are listed in the following table with their rates and
their sizes at the first synthesis (cells without buffers, depth 32).
Instance names are those that the flow scripts query.

========================  =========================  ==============================================  =====================  ==========
Unit                      Instance                   Function                                        Rate                   Cells
========================  =========================  ==============================================  =====================  ==========
Front end                 ``u_port*/u_front_end``    input registers, discriminator, moving sum,     1 sample per cycle     3,890
                                                     sample power
Preamble correlator       ``u_port*/u_correlator``   ten-repeat correlation, phase choice,           1 sample per cycle     5,770
                                                     candidates, timing tracking, burst control
Trace store               ``u_port*/u_trace``        symbol packing, six bank wrappers, registered   2 words per cycle      4,000
                                                     bank outputs, bank mux
Decoder                   ``u_port*/u_decoder``      demapper, radix-4 branch metrics, 8-state       2 bits per cycle       12,600
                                                     add-compare-select, register-exchange
                                                     survivors, access address, CRC-24 check
Re-encoder                ``u_port*/u_reencoder``    convolutional encoder, pattern mapper, offset,  8 symbols per cycle    4,160
                                                     deviation and drift sums
========================  =========================  ==============================================  =====================  ==========

The shared units are the sequencer (``u_sequencer``, with the arithmetic unit
that both ports share, 6,290 cells), the two record buffer wrappers
(``u_record0``, ``u_record1``), the host bridge (``u_host``, 210 cells), the
ring node with the configuration and counter registers (``u_ring``, 2,410
cells) and the core's configuration copy (``u_config``, 990 cells). The plan
gave 36,800 cells in all. The decoder's demapper multipliers and
add-compare-select array, the shared radix-4 divider and the re-encoder's
eight-symbol sums account for most of the difference.

A packet moves through a port as follows. The front end registers each sample
at the pin and forms the discriminator output, the eight-sample moving sum and
the sample power. The correlator matches the signs of the moving sum against
ten repeats of the preamble pattern and declares sync when the match count
first reaches the configured threshold. It then chooses the symbol phase,
opens the burst, and passes one symbol frequency per symbol to the trace
store, tracking the symbol timing as the packet goes on. The decoder starts on
the best of up to four candidate start positions while the packet is still
arriving. When a candidate fails, the sequencer starts the next one. When the
CRC passes, the re-encoder rebuilds the ideal symbols, and the sequencer forms
the frequency offset, deviation and drift, writes the record and hands the
slot to the host.

2 Clocks, resets and modes
==========================

The block has three clocks, which are mutually asynchronous. Every crossing
between them goes through a synchronizer wrapper.

========  ============  ===========  ===============  ====================================================
Clock     Port          Frequency    Period (SDC)     Domain
========  ============  ===========  ===============  ====================================================
Core      ``core_clk``  117.5 MHz    8.51 ns          both ports, sequencer, record buffer port A
Host      ``host_clk``  100 MHz      10.0 ns          host bridge, record buffer port B
Ring      ``ring_clk``  25 MHz       40.0 ns          ring node, configuration transfer, counter copies
========  ============  ===========  ===============  ====================================================

Each clock has its own active-low reset port, asserted asynchronously and
released through a two-stage reset synchronizer in its domain. Each domain's
synchronized reset is also taken by a two-stage synchronizer into the domains
that it exchanges handshakes with, where it clears the handshake at an edge
of the receiving clock. A handshake is therefore cleared from both sides, and
no register changes between the edges of its own clock because another
domain was reset. These peer synchronizers have no reset of their own. The
effect of each reset alone and the minimum reset length are given in the
interface datasheet, section 7.

Each synchronized reset that reaches 64 registers or more is distributed by
a balanced buffer tree, which the flow builds after the clock tree in place
of the placer's buffering. Its sinks are grouped by location in eights, the
kit's fanout limit, with each buffer at the centroid of its group.

The block has two timing modes.

========  ==============  ===========  ====================================================
Mode      ``test_mode``   ``scan_en``  Clocks
========  ==============  ===========  ====================================================
func      0               0            as above
shift     1               free         all three at 50 ns (20 MHz); shift and capture timed
========  ==============  ===========  ====================================================

Every flip-flop is on a scan chain. Chains do not mix clock domains: eight core
chains, one host chain and one ring chain (``scan_in[9:0]``,
``scan_out[9:0]``). The scan ports are declared in the RTL with the outputs
tied low, and scan insertion connects them. The chains are stitched by
location after global placement and ordered again once the clock tree is
built, by clock leaf in the order of the tree, so that neighbours share a
leaf or a branch and their scan data inputs need few hold buffers. Each
chain then keeps its flip-flops and its first and last flip-flop. No chain
ends on a synchronizer's first stage, which is stitched right before the
register that it feeds. In test mode the reset
synchronizers are bypassed so that the reset ports act directly. Clock gates
are the kit's ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with
``scan_en`` on the test enable. The gated groups of each port are the
correlator's history, the trace reader, the decoder, the re-encoder and the
sequencer's context of that port.

3 Memories
==========

The block contains 14 SRAM macros from the kit, each behind a wrapper that ties
the BIST ports inactive, ties ``A_DLY`` and ``B_DLY`` high as the datasheet
requires, and sets every bit-mask bit.

=============================  =====================================  =====  =================================
Use                            Macro                                  Count  Instances
=============================  =====================================  =====  =================================
Trace store, six banks a port  ``RM_IHPSG13_1P_512x64_c2_bm_bist``    12     ``u_port*/u_trace/u_bank[0-5]``
                               (784.5 x 191.3 um)
Record buffer, one a port      ``RM_IHPSG13_2P_256x32_c2_bm_bist``    2      ``u_record0``, ``u_record1``
                               (702.8 x 137.0 um)
=============================  =====================================  =====  =================================

A trace word w (symbol index divided by 8, 0 to 3,071) lies in bank w mod 6
at row w div 6. Symbol 8w + j is held in bits 8j+7 to 8j of word w. The store
holds 24,576 symbols, and a maximum-length S=8 packet needs 16,960 from the
access address onwards, so a candidate at trace word 15 (120 symbols after
the phase sample) also fits.
At S=8 the decoder reads two consecutive words per cycle, which always lie in
two different banks. The reader has priority over the writer. A packed word
waits at most two cycles for its bank, because a reader that reads moves on by
two banks every cycle, a waiting reader issues no read, and no read is issued
in the cycle of a new stream's start or cancel, while the writer produces at
most one word every eight symbols. The count of written words
advances on the bank write, not on packing, and it is what a reader waits on.

The slow-corner Liberty gives a clock-to-output time of 6.42 to 6.59 ns for
the 512x64 macro and 5.25 to 5.39 ns for the read port of the 256x32 macro.
Every macro output is therefore captured by a register placed at its pin, with
no logic in between. The bank mux and the demapper follow in later pipeline
stages, each with a full cycle.

Each record buffer holds two slots of 128 words. Words 0 to 15 of a slot are
the measurement record (section 9), and word 15 is a spare that reads zero.
Words 16 to 80 hold the PDU, up to 257 bytes, four bytes a word with the first
byte in bits 7 to 0. The core uses port A, and the host reads through port B
only slots that the core has handed over, so the two ports never meet on one
word.

4 Front end
===========

Samples of one port are numbered n = 0, 1, 2, ... in the order in which they
arrive with ``pN_sample_valid`` high, counting from the end of the core reset.
I[n] and Q[n] are 12-bit two's complement values. Samples before n = 0 count
as zero.

======================  ==========================================================  =========
Quantity                Definition                                                  Width
======================  ==========================================================  =========
discriminator d[n]      I[n-1] Q[n] - Q[n-1] I[n]                                    25 bits
moving sum m[n]         d[n] + d[n-1] + ... + d[n-7]                                 28 bits
symbol frequency s[n]   m[n] shifted right arithmetically by sh, saturated to        8 bits
                        -128 to 127
sign b[n]               1 when m[n] >= 0, else 0                                    1 bit
sample power p[n]       I[n]^2 + Q[n]^2                                             24 bits
======================  ==========================================================  =========

The shift sh is 8 plus the value of the port's ``FREQ_SHIFT`` register (0 to
15). The front end produces these values for each sample in the fifth cycle
after the sample is captured at the pin, and they advance one sample per
cycle at most.

5 Preamble correlator and capture
=================================

5.1 Correlation
---------------

The preamble of the LE Coded PHY is ten repeats of the symbol pattern
0, 0, 1, 1, 1, 1, 0, 0. At eight samples per symbol one repeat spans 64
samples, and pattern bit PAT[i] of sample position i (0 to 63) is the pattern
symbol i div 8. The correlator keeps the signs of the last 640 samples. For
each residue r of the sample index modulo 64 it keeps the count C[r] (0 to 10)
of ones among the ten stored signs with that residue. After sample n is taken
in, the match count is

   M[n] = sum over i = 0..63 of ( C[(n + 1 + i) mod 64] if PAT[i] = 1, else 10 - C[(n + 1 + i) mod 64] )

M ranges from 0 to 640 and reaches 640 when the last 640 signs are exactly ten
repeats of the pattern ending at sample n. A cleared history holds 640 zero
signs, for which M is 320.

5.2 Sync, phase and candidates
------------------------------

Each port's capture control is in one of four states: armed, capturing,
dropping and waiting.

========== ==========================================================================================
State      Behaviour
========== ==========================================================================================
armed      The history takes in every sample. The first sample n0 with M[n0] >= ``SYNC_THRESHOLD``
           is a sync. The sync is accepted when the port is enabled and its previous packet has
           been handed to the host (the port is idle). An accepted sync pulses ``status_sync``,
           opens a burst and moves to capturing. A sync while the port is not idle is an overrun:
           the overrun count goes up by one, ``status_sync`` stays low, and a dropped burst opens.
capturing  The burst is stored. The state moves to waiting when the burst closes.
dropping   Nothing is stored. The state moves to waiting when the dropped burst closes.
waiting    The history is cleared (640 zero signs, every count zero) at the edge of the close,
           so the sample after the burst's last one is already judged in the armed state.
========== ==========================================================================================

A disabled port stays armed, holds its history cleared and accepts no sync.
While the port is enabled, the history takes in every sample in every state,
but only the armed state looks for a sync, because a payload of all ones
codes to exactly the preamble pattern and must not restart the capture. The
history is cleared when any burst closes, so that a preamble inside a dropped
packet cannot be found once the port is armed again.

The symbol phase is chosen from samples n0 to n0 + 7. Let Mpk be the largest
M among them, and let first and last be the lowest and highest sample index
in that range whose M equals Mpk. The phase sample is n* = (first + last) div
2. The sign of the moving sum lags the symbols by half a symbol, so the
correlation peaks about four samples after a symbol ends, and sample n* - 4
is taken as the last sample of the final preamble symbol. Where
the burst closes within that range, only the samples up to the close count.

The candidates are placed from the peak of M over the pattern repeats that
follow the sync. Position k (k = 0 to 15) is the sample n* + 64 k, and M_k
is M at that sample. The correlator takes the positions in order while they
lie in the burst. After each position, kpk is the latest position taken with
the largest M_k so far, and the window starts at

   b = min(12, max(0, kpk - 1))

The search ends at position b + 3, or at the close of the burst when that
comes first. Candidate q (q = 0 to 3) is position b + q. It assumes that the
access address starts with the symbol that ends at sample n* + 64 (b + q) + 4,
which is trace symbol 8 (b + q), the first symbol of trace word b + q. Its
metric is M_(b+q), and its frequency offset sum is

   O[q] = s[n* + 64 (b + q)] + s[n* + 64 (b + q) - 8] + ... + s[n* + 64 (b + q) - 56]

which is eight times the mean symbol frequency of the last pattern repeat
before the assumed access address. A candidate exists when its position was
taken before the search ended. The candidates are ranked by metric, highest
first, and equal metrics by q, lowest first. The sequencer tries them in that
order. Candidate 0 always exists, because b is at most kpk. Ranks without a
candidate list the missing q values in increasing order.

The symbol timing (section 5.3) starts from n* and takes the phase again at
each new peak. Every position k from 1 on that is taken during the search
gets a window of samples n* + 64 k - 8 to n* + 64 k + 7, in which the phase
n*_k is chosen as in the first window, from the first and last sample with
the window's largest M. Where position k becomes kpk, the symbol timing
moves to the phase of n*_k, on which trace symbol 8 k lies at sample
n*_k + 4. Section 5.3 gives the sample that decides the move, its limits and
the closes that prevent it. The positions and the metrics M_k stay on the
samples n* + 64 k. A sync early in the preamble places n* while older signs
still fill part of the history, and at a large frequency offset they pull the peak of M by up to four samples from
the middle of the peak that the full preamble gives (model run below). The phase at the last peak is taken
with the whole preamble in view.

The reset value of ``SYNC_THRESHOLD`` is 540. A standard packet is found
when its preamble reaches the threshold by the end of repeat 10 and the
position of its access address lies in the window, and the window follows
the peak of M wherever in the preamble the sync falls.

At the end of repeat r the history holds r repeats of the pattern and
640 - 64 r older signs. A repeat of the pattern adds up to 64 to M, and a
cleared history adds half of its signs, so that M is 320 + 32 r for a
packet without frequency offset. Receiver noise ahead of the preamble gives
older signs that match the pattern at random. Neighbouring signs of the
moving sum share seven of its eight terms, and for noise two signs k samples
apart agree with a correlation of about (2 / pi) arcsin(1 - \|k\| / 8).
Summed over a repeat, where signs on the two sides of a change of the
pattern count against each other, this spreads M by about 9.0 for each
repeat of older signs, or 9.0 sqrt(10 - r) at the end of repeat r (8.9 a
repeat in the model run below). At repeat 10 the history holds the preamble alone. An
offset moves the sign changes of the moving sum at the symbol edges by whole
samples, the same in every repeat, so M at repeat 10 falls in steps of 10.

Each position after the sync adds a repeat of the pattern and drops a repeat
of older signs, so M_k rises by about 32 a position up to the position of
the access address, where the history holds the ten repeats alone. There M
is highest. The position after it replaces the first preamble repeat by the
first coded bit pair of the access address, which matches half of the
pattern, so M falls by about 30. Noise in the repeat that the address's
position drops can make the position before the address the peak, and the
window, which starts one position before kpk, still holds the address. The
address lies outside the window only when kpk falls three positions before
it or later than it, which needs the noise of three repeats to outweigh
three repeats of the pattern.

The following table gives the margins of the reset value from a model run
of 56,000 clean standard packets over the standard's transmitter tolerances
(modulation index 0.45 to 0.55, carrier offset up to 150 kHz including drift,
symbol clock within 50 ppm), half of them after 60 to 800 samples of receiver
noise of 30 LSB a rail (``scripts/acquisition_margins.py --packets 1000
--seed 2 --noise-samples 16777216 --separate 20 --cleared 200 --bodies
100``, output ``runs/27_acquisition_margins.txt``; 2,000 packets in each of
27 index and offset corners and in one corner drawn over the whole range).

=======================================================  =============================================
Quantity                                                 Model run
=======================================================  =============================================
Largest M at repeat 10, index 0.45, 145 to 150 kHz        570, 30 above the threshold
Largest M at repeat 10, index 0.50 and 0.55, 150 kHz      580 and 590
Largest M over 16.8 million samples of noise alone        464 (mean 320, spread 28.3), 76 below
Sync repeat, history cleared at the packet                7 to 9
Sync repeat, after noise                                  5 or earlier in 3, 6 in 311, else 7 to 10
kpk against the address position, after noise             one before in 11 of 28,000, else at it
Packets whose address lies outside the window             none
Packets lost after decoding, thresholds 520 to 570        none
=======================================================  =============================================

A threshold between the largest M of noise alone and the weakest legal
preamble finds every standard packet, because the window does not depend on
the repeat of the sync. The reset value lies 30 below the weakest corner,
three steps of the offset's quantization, 76 above the largest M that noise
alone reached and 7.8 spreads above its mean. Where the sync falls early, the symbol timing
takes the phase again at each new peak (above). With neither that nor the
centre of the timing error (section 5.3), the packets of the corners at
130 kHz and more failed at the header or CRC in about one case in six in
the model run (366 of 2,000 at index 0.45 and 140 kHz).

The window holds the access address of every packet of the model run, and
every packet passes from its address's trace word at every threshold from
520 to 570, with the history cleared at the packet as well as after noise.

A history cleared during the preamble, by the close of a burst or by
enabling the port, leaves fewer repeats in view. Where it is cleared after
the first 64 samples of the preamble, the access address's first bit pairs
replace cleared signs without lowering M, the peak of M becomes a flat run
of positions, and kpk, the latest of them, can lie four or more positions
after the address, so that such a packet can be lost. A port that is armed
over the coded body of a packet, for example when it is enabled during one,
can sync on it, more often at this threshold than at a higher one, and each
such sync gives a failed record.

The mean power of the burst is

   P = ( p[n* + 1] + p[n* + 2] + ... + p[n* + 256] ) div 256

with only the samples of the burst counted where it closes earlier.

5.3 Symbol timing and the trace
-------------------------------

Trace symbol k is the symbol frequency s[t(k)] at sample t(k). The first is
t(0) = n* + 4. The timing error is measured from the centre

   c = O 2^(sh - 3),   O = s[n*] + s[n*-8] + ... + s[n*-56]

which is the mean moving sum of the pattern repeat that ends at n*, with sh
the shift that sample n* was taken with. The centre is taken once a burst
and is kept through the retimes. After each symbol the timing error e(k) is
the sign (-1, 0 or +1) of ``|m[t(k) + 1] - c| - |m[t(k) - 1] - c|``, and the
accumulator A, zero at the start of the burst, takes e(k) in:

=================  ====================  =====================
After adding e(k)  Next sample t(k+1)    Accumulator
=================  ====================  =====================
A >= 32            t(k) + 9              set to 0
A <= -32           t(k) + 7              set to 0
otherwise          t(k) + 8              kept
=================  ====================  =====================

This follows a symbol clock error of 50 ppm, which moves the ideal sampling
point by one sample every 2,500 symbols, while a correct phase leaves the
accumulator near zero. Symbol k is stored when sample t(k) is in the burst.

The centre removes the carrier offset from the error. At an offset near
150 kHz the symbols on the side opposite the offset pass near zero
frequency, where magnitudes of m alone fold them over and pull the timing
toward a point half a symbol away. Measured from c, each symbol's moving
sum peaks at its ideal sample whatever the offset. Over a pattern repeat,
which holds four symbols of each value, O depends little on the phase of
n*, so a phase a few samples off still gives the right centre.

A new peak of M at position k during the search (section 5.2) is decided at
sample x = n* + 64 k + 7. The symbols whose samples lie up to x - 4 keep
them. The next symbol, trace symbol j, is taken at sample
u = n*_k + 4 + 8 (j - 8 k), with j - 8 k limited to -3 to 3, and A is set
to 0. Where u lies before x - 3, symbol j is taken at x - 3 instead, and the
step after it is shortened by x - 3 - u, but by 6 at most, so that symbol
j + 1 returns to the new phase where x - 3 - u is 6 or less. Where u lies
beyond x + 11, the symbol is taken at x + 11. A window that the close cuts
or ends changes nothing, which is the case where the burst's last sample
lies before x, or is x and carries the last flag. The idle rule closes a
burst cycles after its last sample, so a burst whose last sample is x is
still retimed.

A burst closes at the first of these events, and the record states which.

==========  ======  ======================================================================================
Close       Code    Event
==========  ======  ======================================================================================
last        0       the sample with ``pN_sample_last`` high; it is the burst's last sample
full        1       the 24,576th symbol is stored; that symbol's sample is the last
idle        2       ``IDLE_CYCLES`` core cycles pass without a valid sample (0 disables this); a gap of
                    ``IDLE_CYCLES`` cycles closes the burst, and a gap of one cycle less does not; the
                    last valid sample is the burst's last
==========  ======  ======================================================================================

When the full store and the last flag fall on one sample, the close code is
0. A dropped burst closes on its last flag or on the idle rule. When a burst
closes, the symbols stored so far are K, the partial last word is written with
zero symbols above K, and K is passed to the decoder and the sequencer.

6 Decoder
=========

6.1 Framing
-----------

A candidate at trace symbol c = 8 (b + q) is decoded in two FEC blocks, both
convolutionally coded at rate 1/2 from state 0 and terminated by three zero
bits.

============  ==============================  ============  ===================================
Block         Bits in order                   Coding        Trace symbols
============  ==============================  ============  ===================================
FEC block 1   access address (32), CI (2),    S=8           c to c + 295
              TERM1 (3)
FEC block 2   PDU header (16), payload        S=8 or S=2    c + 296 to c + 295 + N2
              (8 L), CRC (24), TERM2 (3)
============  ==============================  ============  ===================================

Every field is sent least significant bit first, except the CRC, which is sent
from bit 23 down to bit 0. The length L is the second header byte. CI = 0 (first
bit 0, second bit 0) selects S=8 and CI = 1 (first bit 1) selects S=2 for
FEC block 2, and the other values fail the candidate. Block 2 holds
B2 = 8 L + 43 bits and N2 = 2 B2 symbols at S=2 or 8 B2 at S=8.

The encoder state holds the last three input bits, with the newest in bit 2.
For input u in state (x2, x1, x0) the coded bits are a0 = u ^ x2 ^ x1 ^ x0 and
a1 = u ^ x1 ^ x0, sent a0 first, and the next state is (u, x2, x1). At S=8 the
pattern mapper sends coded bit 1 as the symbols 1, 1, 0, 0 and coded bit 0 as
0, 0, 1, 1. At S=2 each coded bit is sent as one symbol of its own value.
Symbol value 1 is a positive frequency.

The PDU and the CRC are whitened before coding when ``CTRL.WHITEN`` is set.
The whitening register w[0..6] starts with w[0] = 1 and w[1..6] = the channel
index, most significant bit in w[1]. For each bit, the output is the bit xor
w[6], and the register then moves to w[0] = w[6], w[1] = w[0], w[2] = w[1],
w[3] = w[2], w[4] = w[3] ^ w[6], w[5] = w[4], w[6] = w[5].

The CRC register c[23:0] starts at ``CRC_INIT``. For each PDU bit x in the
order sent, f = x ^ c[23], c moves left by one, and when f is 1 it is
exclusive-ored with 0x00065B. The CRC passes when the 24 received CRC bits
equal the final c, bit 23 first.

6.2 Demapper
------------

The demapper forms a soft value v for each coded bit from the trace symbols f
of the candidate.

==========  =============================================================  ================
Coding      v for coded bit j of the block                                 Range
==========  =============================================================  ================
S=8         f[4j] + f[4j+1] - f[4j+2] - f[4j+3]                            -512 to 508
S=2         8 f[j] - O[q]                                                  -2,040 to 2,040
==========  =============================================================  ================

Here f[i] is the i-th trace symbol of the block. The pattern of S=8 has no
mean, so the offset drops out there. The scaled value is t = (v x
``DEMAP_SCALE``) shifted right arithmetically by 6. The costs of the two
hypotheses are cost(0) = min(31, max(0, t)) and cost(1) = min(31, max(0, -t)),
so each lies from 0 to 31. A block of odd length B gets one more information
bit whose two coded bits have cost 0 for both hypotheses (an erasure), so that
it fills whole bit pairs.

6.3 Radix-4 add-compare-select
------------------------------

The decoder resolves two information bits per cycle. For a step from state
p = (p2, p1, p0) with the bits u1 then u2, the branch metric is the sum of the
costs of the four coded bits a0, a1 (after u1) and a0', a1' (after u2) in the
order sent, and the new state is s = (u2, u1, p2). Each state s therefore has
four predecessors p = (s0, j1, j0), numbered j = 2 j1 + j0 from 0 to 3.

Path metrics are 10-bit unsigned and wrap. At the start of each block state 0
holds 0 and every other state holds 96. A metric a is less than b when
(a - b) mod 1024 >= 512, and equal when a = b. Each state takes the least of
its four sums pm[p] + BM mod 1024. When two or more sums are equal and least,
the base design takes the highest-numbered predecessor among them.

Every comparison of a decoder takes the sign of a + ~b + c mod 1024, with the
carry c from one kit tie cell (``sg13g2_tiehi``, so c = 1 and the sign is that
of a - b). Synthesis cannot fold a cell output into the comparators, so the tie
rule can be reversed by exchanging that cell for ``sg13g2_tielo``, because with
c = 0 the same selection takes the lowest-numbered of equal least sums.

The survivor of each state is the list of information bits along its path.
The new survivor of s is the survivor of the chosen predecessor followed by
u1 and u2. With D = ``TRACEBACK_DEPTH``, a survivor holds at most D bits:
when the new survivor of state 0 after the update of a pair holds more than D
bits, its two oldest bits are released and removed from every survivor. After
the last pair of a block, the remaining bits of state 0's new survivor are
released oldest first. The erasure bit of an odd block is dropped.

The length L of FEC block 2 is the length byte as released from the
survivors. The decode of block 2 continues, on the following trace symbols
where needed, until those 16 header bits are released. When 4 L + 22 is not
above the pair that releases them (L = 0 at a depth of 32), the block ends at
pair 4 L + 22: the header is taken as released, and the remaining bits are
state 0's flush at that pair, with the erasure as the second bit of its last
pair. A candidate can therefore read a few pairs past K before it knows L,
which changes no outcome.

6.4 Candidate outcome
---------------------

The outcomes are checked in the order of the following table, and the first
that applies ends the candidate.

=====  ==========  ============================================================================
Code   Outcome     Condition
=====  ==========  ============================================================================
5      short       c + 296 > K: the burst closed before the end of FEC block 1
1      address     the decoded access address differs from ``ACCESS_ADDRESS``
2      coding      CI is 2 or 3
3      truncated   c + 296 + N2 > K: TERM2 ends beyond the burst's last stored symbol
4      crc         the CRC fails
0      pass        the CRC passes
=====  ==========  ============================================================================

K is the number of stored symbols once the burst has closed. While the burst
is open the reader waits for the words that it needs, and the conditions that
use K are judged as soon as the burst closes, so no candidate decodes past the
last stored symbol and none waits after the close.

7 Re-encoder
============

After a pass, the re-encoder takes the PDU back from the record buffer,
computes its CRC, whitens, codes and maps it as in section 6.1, and forms the
ideal symbols i[k] = +1 or -1 for k = 0 to N2 - 1 of FEC block 2. Against the
trace symbols f[k] of that block it forms these sums.

========  ================================================  ============================
Sum       Definition                                        Range
========  ================================================  ============================
F         sum of f[k]                                       ``|F| < 2^22``
D         sum of f[k] i[k]                                  ``|D| < 2^22``
NUM       sum of (2k - N2 + 1) f[k]                         ``|NUM| < 2^35``
DEN       sum of (2k - N2 + 1)^2, or N2 (N2^2 - 1) / 3       DEN < 2^41
========  ================================================  ============================

8 Measurement arithmetic
========================

The sequencer forms the measurements with the shared arithmetic unit. A
division trunc(a / b) rounds toward zero, gives 0 when b is 0, and its result
saturates to the 32-bit range where it is reported. With sh from section 4:

===========  ===========================================================  ===================================
Result       Definition                                                   Meaning
===========  ===========================================================  ===================================
offset       trunc( F 2^(sh+12) / (N2 P) )                                2^15 sin of the mean phase step
deviation    trunc( D 2^(sh+12) / (N2 P) )                                2^15 sin of the deviation phase step
drift        trunc( trunc( NUM 2^27 / DEN ) 2^(sh+2) / P )                2^31 x slope of sin(phase step)
                                                                          per symbol
===========  ===========================================================  ===================================

The discriminator gives A^2 sin(phase step) for a signal of amplitude A, and
P measures A^2, so the three results do not depend on the signal level. A
phase step of 2 pi x 250 kHz / 8 MHz gives sin = 0.195, an offset or
deviation of 6,390.

9 Measurement record
====================

The record of each packet is written to words 0 to 15 of its slot. Fields
that a failed packet does not reach read zero.

====  ========  ==========================================================================
Word  Bits      Content
====  ========  ==========================================================================
0     2:0       outcome code of the reported candidate (section 6.4)
0     3         coding of FEC block 2: 1 for S=2
0     5:4       close code of the burst (section 5.3)
0     7:6       q of the reported candidate
0     10:8      candidates that exist (0 to 4)
0     13:11     candidates tried
0     23:16     length L (when the header was decoded)
1     31:0      decoded access address of the reported candidate
2     15:0      records handed over on this port since the core reset, this one included
2     31:16     overruns on this port since the core reset, counted when the record is
                written
3     15:0      K, the stored symbols
3     25:16     metric M of the reported candidate
4     15:0      outcome codes by rank, 4 bits each, rank 0 in bits 3:0 (untried: 0xF)
4     23:16     q by rank, 2 bits each, rank 0 in bits 17:16
4     27:24     b, the position of candidate 0 (section 5.2)
5     23:0      mean power P
6     31:0      O[q] of the reported candidate, sign-extended
7     31:0      F, sign-extended
8     31:0      D, sign-extended
9     31:0      offset
10    31:0      deviation
11    31:0      drift
12    15:0      N2
13    23:0      received CRC
14    31:0      n0, the index of the sync sample, modulo 2^32
15    31:0      spare, reads zero
====  ========  ==========================================================================

The record is written once the packet's burst has closed, so that K and the
close code are known. The reported candidate is the one that passed, or else
the last one tried. The decoded access address is zero for a short
candidate, the coding bit is set only when the address matched and CI is 0 or
1, the length only for the outcomes truncated, crc and pass, and the received
CRC only for crc and pass.
Words 7 to 12 are written only for a pass and read zero otherwise. The PDU
words are defined only for a pass, and only up to the PDU's last word, whose
bytes past the PDU read zero.

10 Timing budgets
=================

10.1 Add-compare-select
-----------------------

The 8-state radix-4 add-compare-select is a recurrence and stays in one cycle.
The demapper saturates each coded bit's cost to 0 to 31, so two competing sums
differ by at most 10 x 31 = 310, which is below the 512 that a 10-bit wrapped
difference can resolve, and no rescaling step is needed. Each new metric is
the least of four sums, chosen by six pairwise comparisons of wrapped
differences and a 4:1 select. The first placement gave 7.82 ns for this
loop at the slow corner with scan flops, against about 7.9 ns left after
uncertainty, derate and setup, so it is the first path to watch after the
clock tree. The branch metrics are computed and registered one cycle
ahead, so that their fanout to the 32 adders is a registered net.

10.2 Macro reads
----------------

After 5% derate, setup and uncertainty, the 512x64 read leaves about 1.2 ns
for the wire to its output register and the clock skew between them. The
banks are not clocked early, because their address inputs already need
about 0.77 ns of hold at the slow corner, and hold buffers are planned on
the bank inputs instead.

10.3 Sync strobe
----------------

``status_sync`` leaves the block 11 core cycles after the sample that
completes the preamble: the edge that captures sample n0 at the pin is
followed by exactly 11 edges until the first edge at which a register outside
samples the strobe high. The limit is 12.

==============================================  ======
Stage                                           Cycles
==============================================  ======
Input register at the pin                       1
Discriminator (two multiplies, difference)      3
Moving sum                                      1
Correlator (counts, match sum, threshold)       3
Transport to the west edge                      2
Output register                                 1
Spare                                           1
==============================================  ======

10.4 Analysis time
------------------

An S=8 packet with four candidates must be analyzed within 1,000 cycles plus
24 per payload byte after its last sample. The bound applies to a burst that
ends with its packet. For a payload of L bytes, a candidate that reads S=8
decodes at most 8 L + 80 information bits at two per cycle, because no
candidate decodes past the stored burst. A candidate misaligned by one to
three information bits can pass the access address check only when the
address repeats with that period. The budget below therefore takes the worst
case, in which the first three candidates pass the access address check and
fail at the CRC. On the address 0xFFFFFFFF the candidate one bit early can
pass that check, read S=2 and decode more bits, which the budget does not
cover.

==============================================  ===========
Step                                            Cycles
==============================================  ===========
End of the first candidate after the last       60
sample
Candidates two to four, 4 L + 70 each           12 L + 210
Re-encoding FEC block 2 at 8 symbols a cycle    8 L + 43
Arithmetic (four divisions, two ports queued)   300
Record writes                                   30
Total                                           20 L + 643
==============================================  ===========

The figure ``analysis_overhead_cycles`` is the cycle count from the last
sample to the record's hand-over, less 24 per payload byte. The budget leaves
a margin of 357 cycles at L = 0 and more for longer packets.

10.5 Ports
----------

The sample inputs arrive 3.4 ns after the clock, which leaves about 4.8 ns to
a register that must sit at the pin. Status outputs must leave 4.2 ns before
the next edge, so they come from registers within a few hundred micrometres of
the west edge. Host and ring ports are registered at their edges too.
Registers on port paths must lie within the sign-off skew window of the mean
clock arrival, so the tree is balanced across the notch edges, the south edge
and the west edge.

11 Floorplan
============

The outline is a 1.6:1 rectangle of width W and height H with its northeast
corner notched out, 0.35 W wide and 0.40 H tall, so the core holds 0.86 W H.
It was fixed at RTL freeze so that the standard cells and macros of the first
full layout (1.642 mm2 of cells and 1.994 mm2 of macros) fill 54% of the
notched core: W = 3,568 um and H = 2,230 um (7.957 mm2), and the notch spans
x > 2,319 um and y > 1,338 um. In the block's own floorplan the notch has no
rows and is covered by a hard placement blockage and a routing obstruction on
every layer, and the sample pins lie on its two edges. The hand-off LEF
describes the notched footprint as a rectilinear outline on the OVERLAP layer
and leaves the notch free on every layer.

All macros keep their pins facing the logic that they serve, in orientation R0
(pins south) or MX (pins north). None is rotated by 90 degrees, because their
supply pins are vertical Metal4 stripes that the horizontal Metal5 straps must
cross. The macros obstruct Metal1 to Metal4, and Metal5 carries the straps, so
no signal crosses a macro row vertically. The regions are given in the
following table. The floorplan script computes them from the outline and the
macro sizes.

======  ==================================  ================================================================
Region  Place (um)                          Contents
======  ==================================  ================================================================
N1      y 2,019 to 2,210, x 20 to 1,759     port 0 banks 0 and 1, R0
C0      y 1,539 to 2,019, x 10 to 1,759     port 0 decoder, near bank mux, reader, demapper, re-encoder,
                                            trace writer
N2      y 1,348 to 1,539, x 20 to 1,759     port 0 banks 2 and 3, MX
S1      y 1,137 to 1,328, x 20 to 1,759     port 0 banks 4 and 5, R0, back to back with N2
B0      y 987 to 1,137, x 20 to 1,759       port 0 far bank mux
F0      x 1,859 to 2,319, y 1,137 to 2,220  port 0 front end and correlator
F1      y 934 to 1,338, x 1,849 to 3,558    port 1 front end and correlator; far bank mux in its lowest
                                            150 um
P1C     y 743 to 934, x 1,849 to 3,548      port 1 banks 4 and 5, MX, back to back with P1B
P1B     y 531 to 723, x 1,849 to 3,548      port 1 banks 2 and 3, R0
C1      y 211 to 531, x 1,769 to 3,558      port 1 decoder, near bank mux, reader, demapper, re-encoder,
                                            trace writer
P1A     y 20 to 211, x 1,849 to 3,548       port 1 banks 0 and 1, MX
W       x 0 to 1,769, y 217 to 987          sequencer, ring node, status registers, host bridge
R       y 80 to 217, x 20 to 1,769          record buffers, R0
H       y 0 to 80, x 0 to 1,769             host address and data registers
======  ==================================  ================================================================

The 20 um gaps between back-to-back rows (S1 and N2, P1B and P1C) face no
macro pin and have no rows, because a cell there could be reached only along
the gap from a channel. Where such a gap leaves less than 20 um of row
between a macro and the core's edge, that piece has no row either, since
its rails and straps would join nothing else of the grid.

During global placement the units of C0, B0, C1 and the lowest band of F1
are held in those regions; the regions are removed before repair, so that
buffers from repair and the clock tree are placed freely. Without them, the
placer put port 0's decoder south of its banks and half of each far mux on
the side of its rows away from the bank pins, and those nets had to cross
macro rows.

Global placement is wirelength-driven, neither timing-driven nor
routability-driven. In its timing-driven mode the placer buffers and
weights the nets in timing iterations, and early in placement the regions
clamp cells on their edges, so that up to 36 loads of one net lie on one
point, which the resizer cannot buffer within the kit's fanout limit of 8
(RSZ-2008). With one timing iteration at 14% overflow the mode took the
rows floorplan's placed database from -1.92 to +0.19 ns of setup (runs 14
and 15), but on the edges floorplan it ended the placement stage's repair
at -5.46 ns (run 16), against -0.38 ns for the wirelength-driven placement
(run 14e). The routability-driven mode counts 30% of the placer's tiles as
overflowing, inflates cells by 9.7%, and left 185 overflow on the rows
floorplan against 106 and a 0.9% longer route.

Four vertical channels carry the nets between these regions. Two lie
between the columns of each port's banks (port 0 at x 805 to 975 um, 170 um wide,
port 1 at x 2,634 to 2,764 um, 130 um wide) and carry the far banks' read
beat, write data and addresses. The third lies between the record buffers
and port 1's banks (x 1,769 to 1,849 um) and carries the core clock trunk.
The fourth runs from below S1 north to C0 (x 1,759 to 1,859 um) beside
port 0's banks. The widths follow from the nets that cross the bank rows
(flow settings of the floorplan).

The power grid uses Metal1 follower rails, horizontal Metal5 straps and
vertical TopMetal1 straps, which are the block's supply pins. The Metal5
straps cross every macro and connect to its Metal4 supply stripes. No
TopMetal2 shape is drawn. Static drop is judged with the supply entering only
where the chip's TopMetal2 rails cross the TopMetal1 straps, on a 200 um
pitch, and must stay within 3% on each rail.

The core clock is distributed by region, so that no clock wire has to
cross or go round a macro row. Its sinks are divided among the boxes of the
following table, each free of macros, and each box gets a root buffer and
a tree of its own, which the tree builder makes inside the box. A clock gate
whose registers lie in several boxes is cloned, one gate a box, with the
same enable and test enable, so that no gated tree leaves its box either.

========  ==================================  ===============================================
Box       Place (um)                          Root and trunk path from the pin (x 1,809, y 0)
========  ==================================  ===============================================
east      x 1,759 to 2,319, y 934 to 2,230    north along channel 2 to the hub at y 1,035
north     x 0 to 1,759, y 1,539 to 2,019      hub, north to y 1,779, west to x 1,739
front1    x 2,319 to 3,568, y 934 to 1,338    hub, east to x 2,339
channel4  x 805 to 975, y 1,137 to 1,539      north to y 1,107, west to x 890, north into the channel
west      x 0 to 1,849, y 217 to 1,137        north to y 677, west to x 1,729
channel1  x 2,634 to 2,764, y 531 to 934      north to y 371, east to x 2,699, north into the channel
decode1   x 1,849 to 3,568, y 211 to 531      north to y 371, east to x 1,869
host      x 0 to 1,849, y 0 to 217            beside the pin at y 40
========  ==================================  ===============================================

The trunk runs from the pin along these paths through the channels, with
a buffer every 150 um, and paths that share their start share their
buffers. A clock group is the set of registers behind one top: a clock
gate, the register tree that the builder splits from a root that also
drives macros or gates, or a root itself. Every group that arrives early
gets delay cells at its top until its mean lies within 0.03 ns of the
latest group's, first on the tree stage's placement parasitics and again on
the global routes of the clock nets. Early leaves are then delayed to their
clock's mean, and each bank's clock pin is matched to its output registers.
On the routed database the closure stage moves each core clock leaf whose
registers lie more than 0.11 ns from the registers' mean onto a net of its
own group, within 400 um and under the fanout limit, that brings it at
least 0.05 ns nearer; no net above a bank clock pin takes a moved leaf, so
that the bank offsets stand. The bank clocks are the only sinks kept apart
on purpose. Each bank's read
path takes 6.95 ns at the slow corner, so each bank is clocked from the
net of the free tree, within 500 um of its clock pin, whose arrival lies
nearest to 0.3 ns before its output registers' mean. The following table
gives the offsets of run 18's tree stage (edges floorplan, placement
parasitics, slow corner), a negative offset being early. Where no net
within reach lies near the aim, the bank takes the nearest that it finds:
port 0's bank 0 and port 1's bank 3 hang on group pads 0.9 to 1.0 ns
early.

==========  ==============  ==============
Bank        Port 0 (ns)     Port 1 (ns)
==========  ==============  ==============
0           -1.02           -0.03
1           -0.03           -0.18
2           -0.07           -0.05
3           -0.11           -0.89
4           -0.41           +0.10
5           +0.05           +0.04
==========  ==============  ==============

Clock nets are routed on Metal3 to Metal5, to keep
off Metal2, which carries most pin access, with the default width and
spacing. Leaves are clustered eight at most, since every cell of the kit
has a fanout limit of 8.

The arrangement above (``FLOORPLAN_VARIANT=rows``) left 157 and 51
overflow on the global routes of runs 13 and 14, and paths torn across the
double row in the middle of the block. The second arrangement
(``FLOORPLAN_VARIANT=edges``), which is the default, stacks each port's
banks against die edges, so that no band of logic lies between two macro
rows.
Each pair of facing banks encloses a bay that holds their output registers
and opens toward the port's decoder band, and the far bank mux lies in the
bay of banks 4 and 5. Port 1's sample pins lie on the part of the notch's
horizontal edge west of its column, since the band under the rest of that
edge belongs to the pins of bank 3. The regions of the edges variant are
given in the following table.

======  ==================================  ================================================================
Region  Place (um)                          Contents
======  ==================================  ================================================================
P0      x 20 to 805, y 602 to 2,210         port 0 banks from the north edge down: 0 R0, 1 MX, 2 R0, 3 MX,
                                            4 R0, 5 MX
A0      y 1,879 to 2,019, x 10 to 805       bay of port 0 banks 0 and 1
B0      y 1,336 to 1,476, x 10 to 805       bay of port 0 banks 2 and 3
C0      y 793 to 933, x 10 to 805           bay of port 0 banks 4 and 5, far bank mux
D0      x 805 to 1,705, y 933 to 1,879      port 0 decoder, near mux beat, reader, demapper, re-encoder,
                                            trace writer, bank control
P1      x 2,764 to 3,548, y 20 to 1,257     port 1 banks from the south edge up: 4 MX, 5 R0, 0 MX, 1 R0,
                                            3 MX; bank 2 MX at x 1,959 to 2,744, y 20 to 211
A1      y 211 to 331, x 2,764 to 3,558      bay of port 1 banks 4 and 5, far bank mux
B1      y 734 to 854, x 2,764 to 3,558      bay of port 1 banks 0 and 1
E1      y 1,257 to 1,338, x 2,764 to 3,558  band under the notch before bank 3's pins
D1      x 1,864 to 2,764, y 271 to 1,065    port 1 decoder and the same units as D0
R       y 80 to 217, x 20 to 723 and        record buffers, R0 (pins south)
        1,166 to 1,869
H       y 0 to 80, x 0 to 1,959             host address and data registers
======  ==================================  ================================================================

The bays are 140 um for port 0 and 120 um for port 1, whose column must
leave room under the notch for bank 3's pins. A bay takes about 215 nets
through its open end (the read data and write data of its two banks and
their addresses and controls), which fills about half of the horizontal
tracks of Metal3 and Metal5 there. Channel 2 between record buffer 1 and
port 1's bank 2 is 90 um, so that a TopMetal1 strap crosses its rows. The
front ends, the sequencer, the ring node and the host bridge are placed
freely in the open middle of the block. The core clock is split into the
boxes of the following table, all free of macros and tested in the order
given, and its trunk runs north from the pin (x 1,914, y 0) through
channel 2 and turns west or east to each root.

======  ==================================  ==============================
Box     Place (um)                          Root
======  ==================================  ==============================
bay0a   x 0 to 805, y 1,879 to 2,019        x 784, y 1,949
bay0b   x 0 to 805, y 1,336 to 1,476        x 784, y 1,406
bay0c   x 0 to 805, y 793 to 933            x 784, y 863
bay1a   x 2,764 to 3,568, y 211 to 331      x 2,784, y 271
bay1b   x 2,764 to 3,568, y 734 to 854      x 2,784, y 794
face1   x 2,764 to 3,568, y 1,257 to 1,338  x 2,784, y 1,297
port1   x 1,864 to 2,764, y 271 to 1,338    x 2,314, y 805
port0   x 805 to 2,319, y 933 to 2,230      x 1,562, y 1,582
shared  x 805 to 1,864, y 217 to 933        x 1,334, y 575
west    x 0 to 805, y 217 to 602            x 784, y 409
host    x 0 to 1,959, y 0 to 80             beside the pin at y 40
======  ==================================  ==============================

Setup, hold, slew and capacitance misses left on the routed database are
repaired on it with parasitics extracted at both corners, 12% more
capacitance at the slow corner and 12% less at the fast one, as at
sign-off. Cells that the repair leaves alone keep their places, the new
and resized cells are legalized around them, and only the nets whose pins
changed or moved are routed again. The result is the final database of
the block.

12 Unit interfaces
==================

The units of a port and the sequencer are joined by the signals below. Every
output is a register unless the table says otherwise, and a strobe is high
for exactly one cycle.

12.1 Front end to correlator
----------------------------

``fe_valid``, ``fe_last``, ``fe_m``, ``fe_sym`` and ``fe_power`` carry m[n],
s[n] and p[n] of section 4 and the last flag of sample n. They are updated by
the fourth edge after the edge E that captures the sample at the pin, so that
they hold the sample's values in the cycle after edge E + 4. ``fe_valid`` is
high for one cycle a sample.

12.2 Correlator to trace store and sequencer
--------------------------------------------

``sync_accepted`` is the strobe of an accepted sync, updated by edge E + 7 for
the sample n0 captured at edge E. The top adds two transport registers and
the output register, so that ``status_sync`` is seen at edge E + 11.
``overrun`` is the strobe of a sync that was not accepted.

``cap_open`` is a strobe that precedes the first ``cap_sym_valid`` of a
burst. Each ``cap_sym_valid`` strobe carries the next trace symbol in
``cap_sym``. ``cap_close`` is the strobe that closes the burst, after its last
symbol, with ``cap_close_code``. ``trace_full`` from the trace store is high
from the edge that takes the 24,576th symbol until the next ``cap_open``, and
the correlator closes the burst with code 1 on it. Symbols of one burst come
at most once a cycle. The steps between them are 7 to 9 samples, and only a
retime of the symbol phase (section 5.3) shortens two of them, the one into
the moved symbol to as little as one sample and the one after it to as
little as two, so that a word's eight symbols still span at least 38 cycles.

``cand_valid`` is a strobe that comes once a burst opens, after the last
candidate's metric and offset and the mean power are known, or after the
close when that comes first. With it, ``cand_count`` gives the number of
candidates, ``cand_base`` the position b of candidate 0, ``cand_rank_q``
the q of each rank (rank 0 in bits 1:0),
``cand_metric`` and ``cand_offset`` the metric and O of each q (q = 0 in the
lowest bits), ``burst_power`` P and ``sync_index`` n0. These hold until the
next ``cand_valid``.

12.3 Trace store
----------------

``burst_closed`` is low from ``cap_open`` until the edge that writes the last
word of the closed burst to its bank (the close edge itself when no word is
pending), and ``stored_symbols`` (K) and ``close_code`` are valid while it is
high. No stream is active when ``cap_open`` comes, because a sync is accepted
only on an idle port. ``rd_valid`` of a stream's first beat rises at the fifth
edge after the edge that takes ``rd_start``, and at most five beats are in
flight.

A reader starts a stream with the strobe ``rd_start``, giving the first word
``rd_word`` and the number of words ``rd_count``. The stream comes in beats of
two words: ``rd_data[63:0]`` holds word w and ``rd_data[127:64]`` word w + 1.
A beat is passed at each edge at which ``rd_valid`` and ``rd_ready`` are both
high. The last beat of an odd count carries zero in its upper word. While the
burst is open a beat is read only when both of its words have been written;
once it has closed, words at and beyond K div 8 (rounded up) read as zero.
``rd_start`` or ``rd_cancel`` ends any stream in progress, and no beat of the
old stream follows them. The decoder and the re-encoder never read at the
same time, and the port joins their requests with an or.

12.4 Decoder
------------

The strobe ``start`` with ``word`` (b + q) and ``offset`` (O[q]) starts a
candidate. The decoder streams FEC block 1 from trace word b + q and FEC
block 2 from word b + q + 37, and
ends with the strobe ``done``, with ``outcome``, ``coding_s2``, ``length``,
``decoded_address`` and ``crc_received`` held until the next ``start``. During
FEC block 2 each decoded PDU byte (after dewhitening) comes as a strobe
``pdu_valid`` with ``pdu_byte``, from byte 0 in order. A byte never comes
within three cycles of the previous one.

12.5 Re-encoder
---------------

The strobe ``start`` with ``word`` (b + q), ``coding_s2`` and ``length`` starts the
re-encoding of a passed candidate. The re-encoder reads PDU word i (record
word 16 + i) with the strobe ``pdu_read`` and ``pdu_index``, and the
sequencer answers each read with one strobe ``pdu_valid`` with ``pdu_data``,
in order. The re-encoder streams FEC block 2 from word b + q + 37 and ends with
the strobe ``done``, with the sums of section 7 and ``symbols`` (N2) held
until the next ``start``.

12.6 Sequencer
--------------

``port_busy`` rises at the edge after ``sync_accepted`` and falls at the edge
that raises ``record_done``, and ``port_idle`` is its inverse. The
correlator treats the port as busy from the edge of its own accepted sync, so
that a burst that closes on its sync sample cannot let the next sample open
another. The top delays
``port_busy``, ``record_done`` and ``record_crc_ok`` by one transport register
and the output register, so that ``status_busy`` rises with ``status_sync``
and falls with ``status_done``. ``handover_toggle`` changes at the edge after
the last record word is written, with ``handover_slot`` already stable, and
``record_done`` rises at the same edge. The host bridge answers with
``release_toggle`` and ``release_slot`` in the same way.

The host list can take ``handover_slot`` up to 48.5 ns after the toggle
changes (8.51 ns of crossing path, then four host edges when the
synchronizer resolves late). The sequencer therefore takes no slot within
six core edges of the hand-over, so that ``handover_slot`` stays still for
at least seven core periods (59.6 ns) after the toggle. Without the hold, a
burst that closes on its own sync sample in the first idle cycle takes its
slot five core edges (42.55 ns) after the toggle. The release handshake
holds ``release_slot`` for six host cycles after its toggle for the same
reason.

The hand-over toggle restarts only with the host reset, and the release
toggle and ``release_slot`` only with the core reset, so that neither side
sees a toggle move while only its own domain is in reset. While the core
sees the host reset, a port with a finished record waits in ``HANDOVER``.
A host reset can reach the host list before a toggle that the core changed
just earlier, and the core sees that reset up to 82.5 ns after the toggle
(48.5 ns until the list takes the slot, 8.51 ns of crossing path and three
core edges). A hand-over is therefore sent again, with the same slot, at the
first edge at which the core sees the host side out of reset, when the
sequencer first samples its ``host_rst_n`` input low at one of the ten core
edges that follow the edge of the toggle (``RESEND_WINDOW``). At the pins
this is the window that the interface datasheet gives in section 7, because
``status_done`` rises two core edges after the toggle and the sequencer first
samples the host reset low at the third core edge after the ``host_rst_n``
port falls, or the fourth when the synchronizer resolves late. Its slot stays
handed over in the meantime, and its record is counted and reported once. The
host lists it after its reset even where it had already listed it before,
unless the core has taken the host's release of that slot before it sees the
host reset, which ends the window. A release that reaches the core only once
it sees the host reset is not taken, and that record is listed again too.

The ring node keeps the held configuration words (``cfg_hold``) over a ring
reset and clears them only with the core reset. The ring reset reaches the
ring node before it reaches the core's handshake, so the core can still copy
the words at an edge after the reset has begun in the ring domain. They must
then still be the words of the last transfer.
