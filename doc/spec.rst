.. ==========================================================================
.. spec.rst : Kokomo-SPP design specification
.. ==========================================================================

=====================================
Kokomo-SPP design specification
=====================================

1. Design
=========

Kokomo-SPP is the long-dwell spectral polarimetric processor of a weather
radar's signal processor. It takes dwell data from the DMA block as tiles of
1,024 H/V sample pairs, removes the magnetron's random transmit phase from
every sample, windows each pulse, and forms the Doppler spectrum of every range
gate for H and V. For every Doppler bin it accumulates :math:`|H|^2`,
:math:`|V|^2` and :math:`HV^*` over 1 to 16 blocks and then emits spectral
ZDR, correlation and H power as one 32-bit word. One engine processes one pair
per two cycles at 115 MHz. The block also carries the receiver's raw
time-series bus from its west edge to its east edge through exactly two
register stages.

The design is one flat level, ``kokomo_spp``, in IHP SG13G2 with seven
single-port SRAM macros. The sizing parameter is ``FFT_POINTS`` (N), the
Doppler FFT length, which may be 32, 64 or 128. A tile always holds 1,024
pairs, so it covers G = 1024/N range gates. The first synthesis set N to 32
(G = 32), the length whose cell count comes nearest the 33,000-cell estimate
(section 12). Worked figures below are given for N = 64, the length of the
plan, where the formula alone would be unclear.

1.1 Units
---------

The units are listed in data-flow order in the following table. Each is one
module in ``rtl/``.

============================  ======================================================
Module                        Function
============================  ======================================================
``spp_tile_in``               AXI4-Stream slave, framing, padding of short tiles
``spp_recohere``              phase ramp, sine table, Hann window, rotation of H and V
``spp_corner_turn``           H and V write queues, in-place transpose, gate-slot reader
``spp_fft``                   N-point radix-2\ :sup:`2` single-path delay feedback FFT
``spp_cross_spectral``        H spectrum store, the four products, rounding
``spp_accumulator``           one-cycle accumulate in four banks, drain in bin order
``spp_moments``               ZDR, correlation, H power, word packing
``spp_result_out``            result FIFO, AXI4-Stream master, result room
``spp_passthrough``           two register stages, west to east
``spp_ring_node``             ring node and master register copy (``ring_clk``)
``spp_regs``                  core register copy and the clock-domain handshake
``spp_sram_512x64``           wrapper of RM_IHPSG13_1P_512x64_c2_bm_bist
``spp_sram_64x64``            wrapper of RM_IHPSG13_1P_64x64_c2_bm_bist
``spp_clock_gate``            wrapper of sg13g2_slgcp_1
``spp_sync``                  two-flop synchronizer
``spp_lockup``                wrapper of the scan lockup latch sg13g2_dllrq_1
``kokomo_spp``                top level, macros, reset synchronizers
============================  ======================================================

1.2 Back-end timing
-------------------

The back end (corner-turn reader to result FIFO) runs in gate slots of 2N
steps. A step is a clock cycle in which the registered enable ``advance`` is
high. In steps 0 to N-1 of a slot the reader delivers the H samples of one
gate in pulse order, and in steps N to 2N-1 the V samples of the same gate.
Every back-end register and every back-end SRAM access is qualified by
``advance``, so a stall freezes the whole back end in place. ``advance`` is
low when the result FIFO has no room for the words in flight, when the next
corner-turn word has not been fully written (underrun), or when no slot is
running.

A slot runs when a complete tile is waiting (the reader starts tile *t* once
the tile input has accepted or padded the tile's last beat) or when the pipe
still holds data. After the last tile the reader runs two empty slots (valid
low), which push the last gate through the FFT and give the accumulator the H
phase in which it drains that gate. The back end then stops and holds no data.

In steady state the input delivers one tile per 2,048 cycles and the back end
consumes one tile per 2N x G = 2,048 steps, so ``tile_cycles`` is 2,048.

2. Number formats
=================

2.1 Rounding and saturation
---------------------------

Every narrowing of a sample, product or sum rounds to nearest, ties to even,
and then saturates. For an integer *v* and a shift *n* > 0,
``rne(v, n)`` is *v* / 2\ :sup:`n` rounded to the nearest integer, with a
tie going to the even one. ``sat(v, lo, hi)`` clamps *v* to [lo, hi]. Phase
is the exception: it wraps modulo one turn (2\ :sup:`24`) everywhere, and its
rounding to the table index wraps too.

2.2 Stream formats
------------------

The stream formats are given in the following table.

=====================  ==========================================================
Quantity               Format
=====================  ==========================================================
Data beat              [15:0] H I, [31:16] H Q, [47:32] V I, [63:48] V Q, signed
Header beat            [23:0] phase at gate 0, [47:24] phase step per gate
                       (signed), [63:48] ignored; both in 24-bit turns
Tile                   N rows (pulses) of one header beat and G data beats in
                       gate order, ``s_tile_tlast`` on beat N (G + 1), which is
                       1,088 for N = 64
Result word            [31:20] ZDR (signed, 1/16 dB), [19:10] correlation
                       (Q0.10), [9:0] H power of the block mean (1/8 dB)
=====================  ==========================================================

The header's ``s_tile_tuser`` is 1 and a data beat's is 0. Rows are pulses
p = 0 to N-1.

3. Signal processing
====================

3.1 Recoherence
---------------

For pulse *p* with header phase :math:`\phi_0` and step :math:`\Delta`, the
phase of gate *g* is :math:`\phi = (\phi_0 + g\Delta) \bmod 2^{24}`. The
table index is ``i = rne(phi, 14) mod 1024``.

The quarter-wave table holds 257 entries,
``S[k] = round(32767 * sin(pi/2 * k/256))`` for k = 0 to 256, so S[256] is
32,767. With q = i[9:8] and k = i[7:0], sine and cosine are:

=====  ==============  ==============
q      sin             cos
=====  ==============  ==============
0      S[k]            S[256-k]
1      S[256-k]        -S[k]
2      -S[k]           -S[256-k]
3      -S[256-k]       S[k]
=====  ==============  ==============

The window is the periodic Hann window scaled by 1/sqrt(2),
``W[p] = round(32768 * sin(pi*p/N)**2 / sqrt(2))`` (23,170 at its peak), so a
rotated full-scale sample never saturates by more than one LSB. The windowed
conjugate phasor is

- ``cr = sat16(rne(W[p] * cos, 15))``
- ``ci = sat16(rne(-W[p] * sin, 15))``

and each sample x = xr + j xi (H and V alike) becomes

- ``yr = sat16(rne(xr*cr - xi*ci, 15))``
- ``yi = sat16(rne(xr*ci + xi*cr, 15))``

where sat16 clamps to [-32768, 32767]. The sums are formed exactly before
rounding, so a three-multiplier complex product gives the same result.

3.2 Corner turn
---------------

The tile is a matrix of 512 words, N/2 pulse pairs by G gates. Word (m, g)
holds pulses 2m and 2m+1 of gate g: bits [31:0] pulse 2m ({Q, I}), bits
[63:32] pulse 2m+1. Its write index is i = m x G + g and its read position is
j = g x N/2 + m.

Tile *k* (counted from 0 after a core reset) stores write index *i* at
address ``i * S_k mod 511``, and write index 511 at 511, with S_0 = 1 and
S_{k+1} = 16 S_k mod 511 (for N = 64; in general S_{k+1} = G S_k mod 511).
The reader of tile *k* reads position *j* from the address where write index
*j* of tile *k+1* will be written, so each word is overwritten right after it
is read. Each sample is written alone, as a half word through the bit mask.

The H and V samples of a pair go into separate write queues, so each bank
writes in its own free cycles. A bank is read once every two steps during its
half of the slot, which leaves 3N/2 of every 2N cycles free against the N
writes needed. In steady state the first V write of a row pair waits up to N
cycles for the V read of its address, and at N = 32 the H writes lag as well,
because a row holds more gates than a slot has pulse pairs. The queues hold
H = 14 + L and V = 10 + N/2 + L entries, with L = max(0, G - N/2) and a
reserve of five pairs, which is 30 and 42 entries at N = 32. With 8 and 24
entries at N = 64 the tile took 3,302 cycles in simulation.

Two checks order the reader and the writer of each bank, word by word:

- A read of word (m, g) of tile *t* waits until the half-write of pulse 2m+1,
  gate g of tile *t* has been made (underrun; ``advance`` drops).
- A write of tile *t*+1 to write index *i* waits until the read of position
  *i* of tile *t* has been made. The writer never runs more than one tile
  ahead of the reader. When a queue fills, ``s_tile_tready`` falls.

Every corner-turn read is captured in the cycle after it, whether or not
``advance`` is high, and the reader continues from that holding register after
a stall. The macro's read data is therefore never needed after a later access.

3.3 Doppler FFT
---------------

The FFT is a decimation-in-frequency radix-2\ :sup:`2` transform of N points
with natural-order input and bit-reversed output: output position *s* holds
bin k = bitrev(s) over log2 N bits. Butterflies add one bit per radix-2 stage
and are exact, so the output is 16 + log2 N bits (22 bits for N = 64). The
trivial factor -j is exact. After each pair of stages but the last, the data
is multiplied by the twiddle factors and rounded back to its own width:

- twiddle ``w = round(16384 * exp(-2j*pi*e/L))`` for a transform of length L,
  each part a 16-bit signed value;
- ``re = sat(rne(ar*wr - ai*wi, 14))`` and ``im = sat(rne(ar*wi + ai*wr, 14))``
  at the stage's width.

The decomposition is, for a transform of length L with input y:

- n = (L/2) n1 + (L/4) n2 + n3 and k = k1 + 2 k2 + 4 k3;
- A(k1, k2, n3) = [y(n3) + (-1)^k1 y(n3 + L/2)] +
  (-j)^(k1 + 2 k2) [y(n3 + L/4) + (-1)^k1 y(n3 + 3L/4)];
- B = A x W_L^(n3 (k1 + 2 k2)), rounded as above, unless L = 4;
- the outputs k3 are the length-L/4 transform of B(k1, k2, ·).

For L = 2 the transform is the butterfly y(0) +/- y(1). This covers N = 32 and
N = 128, which end with one radix-2 stage. The window bounds every output to
2\ :sup:`20` in magnitude for N = 64, so the last stage never saturates.

3.4 Cross-spectral products
---------------------------

The H spectrum of a gate is written into ``u_spectrum`` at address *s*
([21:0] I, [43:22] Q, upper bits zero for N = 64). When V bin *s* arrives, H
bin *s* is read back and the four products are formed exactly:

- PH = Hr^2 + Hi^2, PV = Vr^2 + Vi^2
- CR = Hr Vr + Hi Vi, CI = Hi Vr - Hr Vi

With c = min(SCALE, 16), each is narrowed to 28 bits:

- powers: ``sat(rne(P, c), 0, 2**28 - 1)`` (no shift when c = 0)
- cross products: ``sat(rne(C, c), -(2**27 - 1), 2**27 - 1)``

A product that is clamped is marked saturated.

3.5 Accumulation
----------------

The sums are SH and SV (unsigned 32 bits) and CR and CI (signed 32 bits),
over B = BLOCKS blocks (1 to 16). A power sum that has seen a saturated
product is held at 0xFFFFFFFF, and a cross sum at 0x80000000, for the rest of
the accumulation. No valid sum reaches either value (16 x (2^28 - 1) and
16 x (2^27 - 1) are below them), so the moments unit decodes them as
saturated. The first block writes its products without a read.

A bin word is 128 bits: acc0 or acc2 hold SH [31:0] and SV [63:32], acc1 or
acc3 hold CR [31:0] and CI [63:32]. The bin at FFT output position *s* of gate
*g* lies in pair (s div 2) mod 2 (pair A is acc0 and acc1, pair B acc2 and
acc3) at address (N/2) g + 2 (s div 4) + (s mod 2). A bin is read, its read
data registered, and the sum written two steps after the read, so the pair
written is never the pair read. After the last block's V phase of gate *g*,
the drain reads that gate's bins in natural bin order during the following H
phase and passes them to the moments unit.

3.6 Moments
-----------

Logarithms are in units of 1/256 of an octave. For an integer x >= 1 with
e = floor(log2 x):

- m = (x - 2^e) << (8 - e) when e <= 8, else m = rne(x - 2^e, e - 8);
- if m = 256 then e = e + 1 and m = 0;
- ``L(x) = 256 e + LOG[m]`` with ``LOG[m] = round(256 * log2(1 + m/256))``
  for m = 0 to 255.

ZDR, with LH = L(SH) and LV = L(SV):
``Z = sat(rne((LH - LV) * 12330, 16), -2047, 2047)``.

H power, with ``LN[B] = round(256 * log2 B)``:
``P = sat(rne((LH - LN[B]) * 6165, 16), 0, 1022)``.

Correlation. With a = \|CR\|, b = \|CI\| and n = max(a, b): if n = 0 the
correlation is 0. Otherwise h = max(0, floor(log2 n) - 15),
a' = rne(a, h) and b' = rne(b, h) (unshifted when h = 0),
M = a'^2 + b'^2 and LC = L(M) + 512 h. Then u2 = LH + LV - LC and
u = rne(u2, 1). If u <= 0 the correlation is 1,023. Otherwise, with
e = u >> 8 and f = u & 255, ``R = min(1023, rne(EXP[f], e))`` where
``EXP[f] = round(1024 * 2**(-f/256))`` (EXP[0] = 1024, no shift when e = 0,
and R = 0 when e > 11).

The special codes are given in the following table. They are checked in the
order shown.

==================================  =======  ============  =======
Case                                ZDR      Correlation   Power
==================================  =======  ============  =======
any sum at its saturation value     -2048    0             1023
SH = 0 and SV = 0                   -2048    0             0
SH = 0, SV > 0                      -2047    0             0
SH > 0, SV = 0                      2047     0             P
SH > 0, SV > 0                      Z        R             P
==================================  =======  ============  =======

``round`` in the tables above is Python's round of the exact real value.

4. Result order and latency
===========================

An accumulation of B tiles produces 1,024 result words after its last tile:
gate 0 bins 0 to N-1, then gate 1, and so on. ``m_result_tlast`` is set on the
last word (gate G-1, bin N-1). With ``m_result_tready`` high, the last word of
an accumulation leaves at most 2,400 cycles after the last beat of its last
tile or, for a tile that ended early, after the end of its padding.

5. Registers
============

The node answers ring addresses 0x0400 to 0x040F. The registers are listed in
the following table. Unlisted addresses in the range read as 0 and ignore
writes.

=======  ========  ======  ========  ===============================================
Address  Name      Access  Reset     Fields
=======  ========  ======  ========  ===============================================
0x0400   ID        RO      see text  0x5350_0000 + N
0x0401   BLOCKS    RW      0x1       [4:0] blocks per accumulation; 0 counts as 1,
                                     values over 16 as 16
0x0402   SCALE     RW      0x8       [4:0] product scale c; values over 16 as 16
0x0403   STATUS    RO      0x1       [0] core in reset, [15:8] malformed tiles
                                     since the core reset (saturating)
=======  ========  ======  ========  ===============================================

A write keeps bits [4:0] of the data and drops the rest, and the clamp is
applied to that five-bit value, so BLOCKS written with 0x21 gives B = 1.
BLOCKS and SCALE read back the five bits written, not the clamped values.
The malformed count clears at a core reset and stops at 255. A read has no
side effect.

BLOCKS and SCALE reach the core at the next transfer and take effect at the
start of the next accumulation, so an accumulation always uses one set. The
set used is the core copy at the moment the reader starts the accumulation's
first tile. Because the reader may trail the input by up to one tile, the
ring master changes BLOCKS and SCALE only while no tile is pending, that is
after a reset or after the last result word of the previous accumulation.

6. Tile input and framing errors
================================

The tile input counts beats by position: beat *b* of a tile is row b div
(G+1) and, within the row, the header at 0 and gate g at g+1. A beat is used
by its position. A tile is malformed, and counted once in STATUS, when any of
the following occurs:

- ``s_tile_tuser`` differs from the position's kind;
- ``s_tile_tlast`` arrives before the last position. The rest of the tile is
  then padded internally with zero samples and zero headers, with
  ``s_tile_tready`` low, and the tile counts as one block;
- the last position arrives without ``s_tile_tlast``. The tile is complete,
  and the following beats are accepted and discarded up to and including the
  next beat with ``s_tile_tlast``.

Every malformed tile is processed as one block of its accumulation. Each
``s_tile_tlast`` ends one tile, so alignment holds when a tile ends at the
DMA's ``s_tile_tlast``, while a lost ``s_tile_tlast`` also discards the next
tile and a stray one adds a block, which shifts the accumulation boundaries
until a core reset. A padded sample is
zero, and so is its rotated value. After a core reset the next tile is the
first block of an accumulation, so the DMA must restart at an accumulation's
first tile.

7. Clocks, resets and modes
===========================

7.1 Clocks
----------

The clocks are listed in the following table.

==============  ============================  ==============================
Clock           Period                        Domain
==============  ============================  ==============================
``clk``         8.70 ns (115 MHz)             everything but the ring node
``ring_clk``    50 ns (20 MHz), asynchronous  ring node and its register copy
==============  ============================  ==============================

In the scan shift mode both clocks run at 40 ns from one tester source.

7.2 Clock-domain transfer
-------------------------

The ring node holds the master copy of BLOCKS and SCALE. Transfers run
continuously through a toggle handshake. The ring side copies BLOCKS and SCALE
into a held register and toggles its request. The core side synchronizes the
request, captures the held set into a pending register, and waits four
``clk`` cycles. It then accepts the set if its synchronized view of the ring
reset stayed inactive throughout, and otherwise loads the defaults. It copies
its status into a held register and toggles its acknowledge. The ring side
synchronizes the acknowledge, captures the status, and starts the next
transfer.

With ``clk`` at 8.70 ns a transfer takes four ``ring_clk`` cycles. A set
is loaded into the held register at the edge that starts a transfer, so a
write sampled at that edge goes with the next transfer, and a written value
reaches the core copy within eight ``ring_clk`` cycles of its write. Of
several writes between two transfers only the last is carried.

Each domain sees the other's reset state through a synchronizer, and the
handshake flops of both sides are reset while either reset is active. So a
transfer starts only when both sides are out of reset, and after either reset
the whole set is transferred again. These are the only signals that cross
between the domains.

7.3 Resets
----------

Each domain has its own active-low reset, asserted asynchronously and released
through a two-flop reset synchronizer. Either can be asserted alone, with the
outcomes below.

- Core reset alone (``rst_n``): the core logic clears, ``s_tile_tready`` and
  ``m_result_tvalid`` are low from the start of the reset until the second
  ``clk`` edge after its release, and STATUS[0] reads 1. The partial tile and
  the accumulation in progress are dropped, and the malformed count clears.
  STATUS[0] returns to 0 when the first transfer after the release has
  completed. The core copy of the configuration returns to the defaults and
  is then overwritten by the next transfer, so the ring's values are kept.
  Results in flight are lost. The pass-through is not affected.
- Ring reset alone (``ring_rst_n``): the ring node's registers return to their
  defaults and ``ring_out_valid`` is low. Reads sampled up to the ninth
  ``ring_clk`` edge after the release return 0x1, and from the tenth or
  eleventh STATUS shows the core's state and its malformed count, which the ring reset does not clear. The core copy
  returns to the defaults at the next transfer, and they take effect at the
  next accumulation. Tile processing continues.

Each reset must be held low for at least 200 ns (four ``ring_clk`` periods),
which lets the other domain's synchronizer see it and clears both ends of the
handshake. The ring master may send its first beat on the fourth ``ring_clk``
edge after ``ring_rst_n`` rises. ``scan_mode`` holds both reset synchronizers
released and keeps every flop's clear inactive, their own flops included, so
the chains shift whatever ``rst_n`` and ``ring_rst_n`` do; ``scan_en`` opens
every clock gate.

7.4 Modes
---------

The two modes are given in the following table.

=========  =======================================  ==========================
Mode       Case analysis                            Clocks
=========  =======================================  ==========================
``func``   ``scan_mode`` = 0, ``scan_en`` = 0       ``clk`` 8.70 ns, ``ring_clk`` 50 ns
``shift``  ``scan_mode`` = 1, ``scan_en`` = 1       both 40 ns
=========  =======================================  ==========================

8. Ring
=======

Each ``ring_clk`` cycle the node registers the incoming beat and presents it
at ``ring_out_*`` one cycle later. A read (``ring_in_write`` = 0) of an
address in the node's range returns the register in ``ring_out_data``; a write
updates the register at that edge and is passed on unchanged. Beats to other
addresses are passed on unchanged. A read in the cycle after a write to the
same register returns the new value. A read of STATUS at the edge at which a
transfer updates it returns the status held before that edge, so both
fields always come from one transfer. While the ring node is in reset,
``ring_out_valid`` is low and incoming beats are dropped.

9. Pass-through
===============

The pass-through has no reset. Stage 1 loads ``pt_in_data`` when
``pt_in_valid`` is high and stage 2 loads stage 1's data when stage 1's valid
bit is high; the valid, start and end bits of both stages are registered every
cycle. ``pt_out_*`` therefore follow ``pt_in_*`` by exactly two cycles, and
the data holds its last valid value while valid is low.

10. Unit interfaces
===================

All signals in this section are in the ``clk`` domain, reset by the
synchronized core reset ``core_rst_n``, and every back-end signal changes only
in ``advance`` cycles. Widths are for N = 64 (pulse index 6 bits, gate index
4 bits); in general they are log2 N and log2 G. The interfaces are given in
the following table.

===============================  =====  ====================================================
Signal                           Width  Meaning
===============================  =====  ====================================================
*corner turn to all back-end units*
--------------------------------------------------------------------------------------------
``advance``                      1      registered step enable of the back end
*corner turn to FFT*
--------------------------------------------------------------------------------------------
``ct_valid``                     1      sample valid (low in empty slots)
``ct_sample``                    32     {Q, I} of one pulse
``ct_pol``                       1      0 H, 1 V
``ct_pulse``                     6      pulse index p, counts in empty slots too
``ct_gate``                      4      gate g
``ct_first``, ``ct_last``        1, 1   tile is the first, or last, block of its accumulation
``ct_blocks``                    5      B of the accumulation (1 to 16)
``ct_scale``                     5      c of the accumulation (0 to 16)
*FFT to cross-spectral*
--------------------------------------------------------------------------------------------
``fft_valid``                    1      bin valid
``fft_re``, ``fft_im``           22     bin value
``fft_pos``                      6      output position s
``fft_pol``, ``fft_gate``        1, 4   as above
``fft_first``, ``fft_last``      1, 1   as above
``fft_blocks``, ``fft_scale``    5, 5   as above
*cross-spectral to accumulator (V bins only)*
--------------------------------------------------------------------------------------------
``cs_valid``                     1      products valid
``cs_pos``, ``cs_gate``          6, 4   position and gate
``cs_first``, ``cs_last``        1, 1   block flags
``cs_blocks``                    5      B
``cs_ph``, ``cs_pv``             28     narrowed powers (unsigned)
``cs_cr``, ``cs_ci``             28     narrowed cross products (signed)
``cs_saturated``                 4      {CI, CR, PV, PH} clamped
*accumulator to moments*
--------------------------------------------------------------------------------------------
``acc_valid``                    1      drained bin valid
``acc_sh``, ``acc_sv``           32     power sums
``acc_cr``, ``acc_ci``           32     cross sums
``acc_blocks``                   5      B
``acc_end``                      1      last bin of the accumulation
*moments to result output*
--------------------------------------------------------------------------------------------
``mom_valid``                    1      result word valid
``mom_word``                     32     result word
``mom_end``                      1      last word of the accumulation
*result output to corner turn*
--------------------------------------------------------------------------------------------
``result_room``                  1      registered: the FIFO can take every word that
                                        can arrive before a low ``advance`` takes effect
*registers to corner turn*
--------------------------------------------------------------------------------------------
``cfg_blocks``, ``cfg_scale``    5, 5   effective B (1 to 16) and c (0 to 16)
*tile input to registers*
--------------------------------------------------------------------------------------------
``tile_malformed``               1      one-cycle pulse per malformed tile
===============================  =====  ====================================================

The corner turn, FFT, cross-spectral unit, accumulator and moments unit pass
their tags along with their data at a fixed latency counted in ``advance``
cycles. Each of these units holds the ports of its SRAMs (``ct_h_*``,
``ct_v_*``, ``spec_*``, ``acc0_*`` to ``acc3_*`` in the wrapper's port
names), and the wrappers are instantiated in ``kokomo_spp`` as ``u_ct_h``,
``u_ct_v``, ``u_spectrum`` and ``u_acc0`` to ``u_acc3``. Read data of every
macro is registered in the cycle after the read, before any logic.

Every register group sits behind an ``spp_clock_gate`` whose enable is the
stage's ``advance`` and valid, or the group's own load condition, and whose
test enable is ``scan_en``.

11. Power
=========

The standard-cell power, without the SRAM macros, is held to the limits in
the following table.

=====================================================  ==============
Figure                                                 Limit
=====================================================  ==============
idle power, as a fraction of sustained power           at most 15%
half-load power, as a fraction of sustained power      at most 60%
flops behind an ``spp_clock_gate``                     at least 90%
=====================================================  ==============

The sustained load is one tile per 2,048 cycles, half load is one pair per
four cycles, and idle means both clocks running with no tile. The
pass-through carries the same traffic in all three. The idle floor, made up
of the pass-through, the clock trunk and the flops without a clock gate, is
expected at 55 to 75 pJ per cycle, so the sustained power must be about 42
to 58 mW for the idle ratio to hold.

The ratios are checked directly on the placed netlist, with an estimate of
the clock tree included, from the switching activity of the sustained, half
and idle runs of the testbench. The idle ratio is not replaced by a fixed
sustained figure, because a fixed figure can pass an idle floor above 15%.

12. Size
========

The first synthesis (flow script, delay-oriented mapping, buffers and ties
left out) gave 92,205 cells at N = 64 and 91,059 at N = 32, against the
plan's estimate of 33,000 to 37,000. N = 32 comes nearest the estimate, so
``FFT_POINTS`` is 32. At N = 128 the H spectrum needs 128 words, which the
64x64 macro does not hold, so that length is not supported. The counts by unit
are given in the following table.

======================  ========  ==========  ========
Unit                    plan      cells       flops
======================  ========  ==========  ========
spp_recohere            8,000     22,746      1,576
spp_corner_turn         1,500     7,419       2,936
spp_fft                 10,000    21,829      2,040
spp_cross_spectral      9,000     25,283      1,285
spp_accumulator         3,000     3,657       930
spp_moments             3,000     8,486       645
other units             2,500     1,642       861
======================  ========  ==========  ========

The multipliers are sliced into short carry chains to meet 8.70 ns at the
slow corner, and the write queues and FFT delay lines are flops, which the
plan did not count.

13. Floorplan
=============

Utilization is the standard-cell area of the scan-inserted netlist plus the
macro area, over the core area, and is 54% at the floorplan. With 1.390 mm^2
of standard cells and 0.951 mm^2 of macros the core is 4.35 mm^2, which at
1.6:1 gives the outline in the following table.

=====================  ============================
Figure                 Value
=====================  ============================
core                   2637.12 x 1648.08 um
die                    2677.44 x 1693.44 um
core margin            20.16 um (x), 22.68 um (y)
macro halo             20 um
gap between banks      40 um, soft blockage
accumulate channel     150 um
west strip             1007.68 um wide, no macro
middle band            799 um high
=====================  ============================

The corner-turn banks sit side by side at the east end of the north edge with
their pins facing south. The accumulator banks form a stack at the east end of
the south edge: u_acc0 and u_acc1 at the bottom facing north into the
accumulate channel, u_acc2 and u_acc3 above it facing south, and u_spectrum
on top facing north. The tile, result, clock, reset and scan pins lie on the
north edge in the west strip, the pass-through input on the west edge and its
output on the east edge at mid-height (Metal3), and the ring pins on the south
edge. Signals use Metal1 to Metal5. The grid has Metal1 rails joined by via
stacks to TopMetal1 straps of 2.2 um at a 75.6 um pitch (TopMetal1 carries
the block's supply pins), and Metal5 straps at a 20.16 um pitch over the
macros, joining their Metal4 supply pins. The macro grid's halo is 19 um,
1 um inside the 20 um placement halo, so that the rails along the macros'
edges keep their via stacks; the power grid stage fails if any crossing of a
rail and a strap of the same net has no stack.

13.1 Spare cells
----------------

The block carries spare cells in its base layers, so that a late change of
function can be made in the metal layers alone. They come in groups of one
mix, which can build a small control change such as a new state bit with its
next-state logic. The mix is given in the following table.

=============  ====================  =====  ======================================
Role           Cell                  Count  Inputs tied to
=============  ====================  =====  ======================================
flop0, flop1   ``sg13g2_sdfrbpq_1``  2      D, SCD, SCE and CLK low, RESET_B high
inv            ``sg13g2_inv_1``      1      low
buf            ``sg13g2_buf_1``      1      low
nand0, nand1   ``sg13g2_nand2_1``    2      high
nor0, nor1     ``sg13g2_nor2_1``     2      low
xor            ``sg13g2_xor2_1``     1      low
mux            ``sg13g2_mux2_1``     1      low
aoi            ``sg13g2_a21oi_1``    1      low
oai            ``sg13g2_o21ai_1``    1      A1, A2 high, B1 low
tiehi0         ``sg13g2_tiehi``      1      drives 8 inputs
tielo0..2      ``sg13g2_tielo``      3      drive 8, 8 and 7 inputs
=============  ====================  =====  ======================================

A group holds 16 cells and 248.6 um^2, of which 29.0 um^2 are its own tie
cells. Every input is tied through a tie cell of its own group, and no tie
net serves more than eight inputs, the Liberty fanout limit. Outputs are
left open. A spare flop has its clock held low, its reset inactive and its
scan enable low, so it never toggles and is in no scan chain. Cells are
named ``spare_gNNN_ROLE`` and tie nets ``spare_gNNN_TIE_net``.

The block has 120 groups, 29,829 um^2 or about 1.9% of the standard-cell
area. They are placed in four passes over the stitched placement:

1. A staggered lattice of 160 um pitch, with points of alternate rows offset
   by one pitch, covers the standard-cell area, since any point lies within
   160 um (Manhattan) of the lattice. Points with little logic around them
   are left out (76 groups in the first build).
2. The register node (``u_ring_node``, ``u_regs``), the result output
   register (``m_result_*``) and the tile reader's framing registers (row,
   column, mode, error and handshake flops of ``u_tile_in``) get groups
   until each such register has two within 85 um (25 groups).
3. Any logic left more than 180 um from a group gets one (6 groups).
4. The remaining groups go where most registers still have fewer than six
   groups within 390 um, with registers of the ring node, register file, tile
   input, result output and moments units counted twice, because control
   changes are likeliest there (13 groups). The moments unit's special codes
   lie in this weighting, not in pass 2, because their registers span 1.6 mm.

Each group's cells take the free sites nearest its point and are placed
FIRM, and legalization moves the functional cells under them aside (22 um at
most in the first build). The targets are measured on the final database by
``make spare-census``, given in the following table.

===========================================================  ==========
Target                                                        Bound
===========================================================  ==========
spare area, share of standard-cell area                       1.5 to 2%
every logic cell to its nearest complete group                200 um
focus registers (pass 2 sets), complete groups within 100 um  2
every logic cell, sixth-nearest complete group                400 um
===========================================================  ==========

Distance is Manhattan from the cell's centre to the farthest cell of the
group, so that the whole group lies within it. Six groups hold the 8 flops and
60 gates of a change. The last target needs about 160 groups (2.6% of the
area) at the band edges beside the macro banks and is not met within 2%.
It is checked apart from the census (``make spare-reach``), which prints the
share of each unit's registers within reach.

The spares are made by the flow step ``spares`` after scan stitching and
before the clock tree, and later steps are kept from them as follows.

- The legalizers of the clock tree, repair, eco and fill steps move no FIRM
  cell, and filler goes around them.
- Gates, tie cells and tie nets are dont_touch, so repair neither resizes,
  buffers nor removes them. Their supply pins are connected before
  dont_touch is set, since global connection skips dont_touch cells. The
  flow never calls ``remove_buffers``, which removes a dont_touch buffer
  named in its argument.
- Spare flops are not dont_touch, because a dont_touch flop stops the tree
  builder. With the clock tied and the output open they have no timing path,
  so neither repair nor the clock tree reaches them.
- The census compares each spare's master, place, orientation, placement
  status, supplies and every connection in the final database with the
  stage that created them, and fails on any difference. It also fails on a
  missing or incomplete group, a tie net that reaches another cell, and an
  output with a load. Cells listed in ``flow/spare_used.tsv`` may change
  their connections, and their groups no longer count as complete. With
  cells in use, the cover and focus bounds, which are the release's, are
  printed but not judged.

The clock report counts spare flops apart from its sinks, the scan check
leaves them out of the shift-enable check, and the power reports give their
share of each run.

A metal-only change follows these steps on the released database:

1. Pick the nearest complete groups from the census inventory
   (``spare_census.rpt``), write the edits in ``flow/NAME_edits.txt`` and
   list every cell taken in ``flow/NAME_used.tsv``; once the change is
   released, its cells join ``flow/spare_used.tsv``, which the release
   census reads.
2. Connect the used pins with ``flow/spare_connect.tcl``, which clears
   dont_touch on the cell, its tie net and the new net for each edit and
   sets it again after. An edit may also move a functional cell's input
   onto a spare's output, such as the input that takes the new logic or
   the scan input after a new chain flop; the script names each such edit.
   Unused inputs stay tied.
3. Connect a spare flop's CLK to the nearest leaf net of the same clock
   gate as the registers beside it in the function that has fewer than
   eight loads, its RESET_B to the same reset net as those registers, and
   its SCE and SCD to the tie low net unless it must join a chain. Up to
   100 um of Metal2 or Metal3 to a ``sg13g2_buf_8`` leaf adds about 20 fF,
   which delays that leaf's sinks by roughly 10 ps and the new flop by 10
   to 20 ps more at the slow corner. Many leaves are full: on the first
   build's tree, 876 of 1,417 register clock nets had eight loads, and 12
   focus registers had no leaf of their own gate with room within 100 um.
4. A flop that must join a chain takes the SCD of the chain's next flop and
   gives that flop its Q, SCE goes to the nearest ``scan_en`` buffer, and
   the chain length given to the scan shift run grows by one. The group has
   no delay cell, so hold on such a shift path rests on the spare buffer
   and wire.
5. Route again every net that an edit touched, the tie nets that lost
   pins included (``flow/spare_route.tcl``). The router may move
   neighbouring wires, which the base layers allow. The script fails on an
   added, moved or resized cell, an antenna violation or a net over eight
   loads. Antennas are repaired by changing layers, since a diode is a
   base-layer change; the smallest spare input allows about 240 um of
   Metal2 and Metal3. ``make spare-change SPARE_CHANGE=NAME`` runs steps 2
   and 5, the census and the timing of step 6 on the edits in
   ``flow/NAME_edits.txt`` and the cells in ``flow/NAME_used.tsv``.
6. Time the changed database (``flow/spare_timing.tcl``: the design and
   the paths through the used cells, setup and hold with ``scan_en`` at 0
   and hold with it free). Run sign-off with ``frozen`` keeping the base
   layers, pins and outline
   (``signoff/kokomo_spp_metal.toml`` with ``-D change=NAME``), ``equiv``
   against the resynthesized RTL and the whole run on the changed
   database, and the census with the list of used cells.

14. RTL freeze
==============

The RTL was frozen at commit 046cf59, with ``design.json`` as of commit
f302d37. One change has been made since, the reset mend of commit 98dc625
(each reset synchronizer held released by ``scan_mode``, section 7.3), and it
was made on release 1.2's layout as an ECO with its own sign-off
configuration, ``signoff/kokomo_spp_reset_eco.toml``. The outline at freeze
is given in the following table.

=====================  =================================
Figure                 Value
=====================  =================================
die                    2677.44 x 1693.44 um, 4.534 mm^2
core                   2637.12 x 1648.08 um, 4.346 mm^2
=====================  =================================

After freeze, a change to the RTL needs a reason from a report, a review or
a failing test, written in its commit message.

One width difference stands in the frozen RTL: at N = 32 the spectrum
address is 5 bits and the 64x64 macro's address port 6 bits, so the top
address bit is tied to 0 by the port connection, and Icarus warns of it. The
upper half of that macro is unused at N = 32.
