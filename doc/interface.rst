.. ==========================================================================
.. interface.rst : Kokomo-SPP port interface datasheet
.. ==========================================================================

==================================
Kokomo-SPP interface datasheet
==================================

1. Design
=========

Kokomo-SPP has five interfaces. Tiles of dwell data arrive on an AXI4-Stream
slave (``s_tile``) and spectral moments leave on an AXI4-Stream master
(``m_result``), both on ``clk``. Configuration and status are reached through
one node of the register ring on ``ring_clk``. The receiver's raw time-series
bus crosses the block through the pass-through, and four scan chains are
reached through the scan ports. The arithmetic behind the streams is defined
in the Kokomo-SPP design specification. This datasheet covers what is seen at
the pins. Widths do not depend on ``FFT_POINTS``, and figures are for
``FFT_POINTS`` = 64 (N = 64, G = 16 gates per tile).

2. Ports
========

2.1 Clocks and resets
---------------------

The clock and reset ports are listed in the following table.

==============  ===  =====  ==========  ==================================================
Port            Dir  Width  Clock       Description
==============  ===  =====  ==========  ==================================================
``clk``         in   1      --          core clock, 8.70 ns
``rst_n``       in   1      async       core reset, active low
``ring_clk``    in   1      --          ring clock, 50 ns, asynchronous to ``clk``
``ring_rst_n``  in   1      async       ring reset, active low
==============  ===  =====  ==========  ==================================================

2.2 Tile stream
---------------

The tile stream ports are listed in the following table. Reset values are
those held while ``rst_n`` is low.

===================  ===  =====  =====  =====  ============================================
Port                 Dir  Width  Clock  Reset  Description
===================  ===  =====  =====  =====  ============================================
``s_tile_tdata``     in   64     clk    --     header or data beat (section 3.1)
``s_tile_tvalid``    in   1      clk    --     beat valid
``s_tile_tready``    out  1      clk    0      beat accepted when high with tvalid,
                                               from a register
``s_tile_tlast``     in   1      clk    --     last beat of a tile
``s_tile_tuser``     in   1      clk    --     1 on a header beat, 0 on a data beat
===================  ===  =====  =====  =====  ============================================

2.3 Result stream
-----------------

The result stream ports are listed in the following table.

=====================  ===  =====  =====  =====  ==========================================
Port                   Dir  Width  Clock  Reset  Description
=====================  ===  =====  =====  =====  ==========================================
``m_result_tdata``     out  32     clk    0      result word (section 4.1), from a register
``m_result_tvalid``    out  1      clk    0      word valid, from a register
``m_result_tready``    in   1      clk    --     word taken when high with tvalid
``m_result_tlast``     out  1      clk    0      last word of an accumulation
=====================  ===  =====  =====  =====  ==========================================

2.4 Register ring
-----------------

The ring ports are listed in the following table. Reset values are those held
while the ring node is in reset.

=====================  ===  =====  ========  =====  ===================================
Port                   Dir  Width  Clock     Reset  Description
=====================  ===  =====  ========  =====  ===================================
``ring_in_valid``      in   1      ring_clk  --     beat valid
``ring_in_write``      in   1      ring_clk  --     1 write, 0 read
``ring_in_addr``       in   16     ring_clk  --     register address
``ring_in_data``       in   32     ring_clk  --     write data, or the data of a read
                                                    beat not yet answered
``ring_out_valid``     out  1      ring_clk  0      beat valid, one cycle after
                                                    ``ring_in_valid``
``ring_out_write``     out  1      ring_clk  0      as received
``ring_out_addr``      out  16     ring_clk  0      as received
``ring_out_data``      out  32     ring_clk  0      as received, or the register read
=====================  ===  =====  ========  =====  ===================================

While ``ring_out_valid`` is low, ``ring_out_write``, ``ring_out_addr`` and
``ring_out_data`` hold the last beat passed on and carry no meaning.

2.5 Pass-through
----------------

The pass-through ports are listed in the following table. The pass-through
has no reset, and its outputs are unknown after power-up until two ``clk``
edges have sampled a known ``pt_in_valid``.

==================  ===  =====  =====  ==================================================
Port                Dir  Width  Clock  Description
==================  ===  =====  =====  ==================================================
``pt_in_data``      in   128    clk    raw time-series word
``pt_in_valid``     in   1      clk    word valid
``pt_in_sop``       in   1      clk    start of packet
``pt_in_eop``       in   1      clk    end of packet
``pt_out_data``     out  128    clk    ``pt_in_data`` of the last valid word, two cycles on
``pt_out_valid``    out  1      clk    ``pt_in_valid`` two cycles later
``pt_out_sop``      out  1      clk    ``pt_in_sop`` two cycles later
``pt_out_eop``      out  1      clk    ``pt_in_eop`` two cycles later
==================  ===  =====  =====  ==================================================

2.6 Scan
--------

The scan ports are listed in the following table.

===============  ===  =====  ========  ==================================================
Port             Dir  Width  Clock     Description
===============  ===  =====  ========  ==================================================
``scan_mode``    in   1      static    1 in test, holds both reset synchronizers released
``scan_en``      in   1      shift     1 during shift, opens every clock gate
``scan_in``      in   4      shift     chain inputs, one per chain
``scan_out``     out  4      shift     chain outputs, one per chain
===============  ===  =====  ========  ==================================================

The chains are stitched after synthesis, so ``scan_out`` is tied low until
the netlist with chains is delivered. In the functional mode ``scan_mode`` and
``scan_en`` must be held low. While ``scan_mode`` is 1, neither ``rst_n`` nor
``ring_rst_n`` clears any flop, the synchronizers' own flops included.

3. Tile stream
==============

3.1 Beats
---------

A tile is N rows, one per pulse, and each row is one header beat followed by
G data beats in gate order. A tile is therefore N (G + 1) = 1,088 beats long,
with ``s_tile_tlast`` on the last. The beat formats are given in the
following table. All fields are two's complement except the phase at gate 0.

============  ============  ============  ================================================
Beat          tuser         Bits          Field
============  ============  ============  ================================================
header        1             [23:0]        phase at gate 0, unsigned, in 2\ :sup:`-24` turn
                            [47:24]       phase step per gate, signed, in 2\ :sup:`-24` turn
                            [63:48]       ignored
data          0             [15:0]        H I
                            [31:16]       H Q
                            [47:32]       V I
                            [63:48]       V Q
============  ============  ============  ================================================

Every beat is a full 64 bits. The block has no ``tkeep`` or ``tstrb``.

3.2 Handshake
-------------

``s_tile_tready`` comes from a register and does not depend on
``s_tile_tvalid``. It is low while the core is in reset
(section 8), while a short tile is padded, and while the corner-turn queues
cannot take every beat that may already be on its way. It can fall at any beat
of a tile, including a header and the last beat, and the DMA may hold
``s_tile_tvalid`` low at any beat. Neither changes the data processed.

The back end consumes one tile per 2,048 cycles. A DMA that offers a beat
every cycle is throttled to an average of 1,088 beats per 2,048 cycles, and a
slower DMA only stretches the processing. A DMA with gaps can stretch the
processing even when its average rate exceeds 1,088 beats per 2,048 cycles.
The reader starts a tile once its
last beat has been accepted, or padded, and the corner-turn writer never runs
more than one tile ahead of the reader.

3.3 Framing errors
------------------

Beats are used by their position in the tile, whatever ``s_tile_tuser``
says. The three framing errors are handled as follows, and each tile that
shows any of them is counted once in STATUS (section 5.2).

- A beat whose ``s_tile_tuser`` differs from its position's kind is used as
  the kind of its position.
- An ``s_tile_tlast`` before the last position ends the tile. The rest is
  padded inside the block with zero headers and zero samples while
  ``s_tile_tready`` is low. ``s_tile_tready`` falls one cycle after the early
  ``s_tile_tlast``, and a beat accepted in that cycle is kept as the first
  beat of the next tile.
- A last position without ``s_tile_tlast`` ends the tile. The following beats
  are accepted at the normal rate and discarded up to and including the next
  beat with ``s_tile_tlast``.

A malformed tile is processed as one block of its accumulation. Each
``s_tile_tlast`` ends one tile, so alignment holds when a tile ends at the
DMA's ``s_tile_tlast`` (a wrong ``s_tile_tuser``, a short or long tile, a
lost or doubled beat), while a lost ``s_tile_tlast`` also discards the next
tile and a stray one adds a block, which shifts the accumulation boundaries
until a core reset.

4. Result stream
================

4.1 Result word
---------------

The result word is laid out as in the following table. The special codes for
empty and saturated sums are given in the Kokomo-SPP design specification,
section 3.6.

=========  =============  ============================================
Bits       Field          Format
=========  =============  ============================================
[31:20]    ZDR            signed, 1/16 dB
[19:10]    correlation    unsigned Q0.10
[9:0]      H power        unsigned, 1/8 dB, mean over the blocks
=========  =============  ============================================

4.2 Order and handshake
-----------------------

An accumulation of B tiles produces 1,024 words after its last tile, gate 0
bins 0 to N-1 first, then gate 1 and so on. ``m_result_tlast`` is high on
the last word (gate G-1, bin N-1) and low on every other word.

``m_result_tvalid``, ``m_result_tdata`` and ``m_result_tlast`` come from
registers. Once ``m_result_tvalid`` is high, it stays high and the word stays
unchanged until the word is taken, except at a core reset. ``m_result_tready``
may change at any edge, with single-cycle pulses and gaps. It drives the load
of the output register and the pop of the result FIFO without a register in
between, because a registered copy would be one cycle stale and would repeat
or lose a word.

Words come in bursts of up to N words at one per cycle, one burst per gate
slot. With B = 1 the sustained rate is 1,024 words per 2,048 cycles, and a
consumer that takes fewer holds the back end, and then the tile stream, back.
``tile_cycles`` stays 2,048 only if the consumer takes each burst at one word
per cycle; one that takes a word every other cycle stretches it to 2,752
cycles at N = 32 (2,912 at N = 64).
No word is lost or repeated for any pattern of ``m_result_tready``. With
``m_result_tready`` held high, the last word of an accumulation leaves at
most 2,400 cycles after the last beat of its last tile, or, for a tile that
ended early, after the end of its padding.

5. Register ring
================

5.1 Ring protocol
-----------------

A ring beat is one ``ring_clk`` cycle with ``ring_in_valid`` high. The node
samples every beat and presents it at ``ring_out_*`` in the next cycle, so
each node adds one cycle to the ring. The node answers addresses 0x0400 to
0x040F (``ring_in_addr[15:4]`` = 0x040). Its handling of a beat is given in
the following table.

=====================  ===============================================================
Beat                   Beat passed on
=====================  ===============================================================
read, in range         address and write bit unchanged, data replaced by the register
                       value at the sampling edge
write, in range        unchanged, and the register updated at the sampling edge
any beat, other        unchanged
address
=====================  ===============================================================

A read in the cycle after a write to the same register returns the new
value. A read of an unlisted address in the range returns 0, and a write to
it, to ID or to STATUS is passed on and has no effect. While the node is in
reset, ``ring_out_valid`` is low and incoming beats are dropped.

5.2 Registers
-------------

The registers are listed in the following table. Bits not listed read as 0
and ignore writes. Reset values are those after a ring reset.

=======  ========  ======  ============  =========  ====================================
Address  Name      Access  Reset         Bits       Field
=======  ========  ======  ============  =========  ====================================
0x0400   ID        RO      0x5350_0040   [31:0]     0x5350_0000 + N
0x0401   BLOCKS    RW      0x0000_0001   [4:0]      blocks per accumulation
0x0402   SCALE     RW      0x0000_0008   [4:0]      product scale c
0x0403   STATUS    RO      0x0000_0001   [0]        core in reset, or no transfer
                                                    completed since a reset
                                         [15:8]     malformed tiles since the core
                                                    reset, stops at 255
=======  ========  ======  ============  =========  ====================================

BLOCKS and SCALE read back the five bits written. The core uses the clamped
values: a BLOCKS field of 0 counts as 1, BLOCKS above 16 counts as 16 and
SCALE above 16 counts as 16. A write of 0x21 to BLOCKS therefore reads back
as 0x01 and gives B = 1.

Reads have no side effect. STATUS is not cleared by a read, and its count
clears only at a core reset.

5.3 Transfer to the core
------------------------

BLOCKS and SCALE are held in the ring node, and the core works from its own
copy. Transfers between the two run continuously, one every four
``ring_clk`` cycles with ``clk`` at 8.70 ns. Each transfer carries BLOCKS and
SCALE as they were at its start to the core, and brings STATUS back.

A written value reaches the core copy within eight ``ring_clk`` cycles of
the edge that sampled the write (2.0 to 5.2 cycles were measured at the unit
level). A malformed tile is counted in STATUS within ten ``ring_clk`` cycles
of the beat that shows the error or, for a beat taken while the previous
tile is padded, of the end of that padding (4.1 to 8.1 cycles measured from
the internal count pulse).
The core copy takes effect at the start of the next accumulation, which is
when the reader starts an accumulation's first tile. An accumulation always
uses one set of values.

6. Pass-through
===============

Stage 1 loads ``pt_in_data`` at each ``clk`` edge at which ``pt_in_valid``
is high, and stage 2 loads stage 1's data at each edge at which stage 1 holds
a valid word. The valid, start and end bits of both stages are loaded at
every edge. So every output follows its input by exactly two ``clk`` cycles,
including ``pt_out_sop`` and ``pt_out_eop`` in cycles without a valid word,
and ``pt_out_data`` holds the last valid word while ``pt_out_valid`` is low.
There is no flow control. ``rst_n`` and ``ring_rst_n`` have no effect on the
pass-through. Its flops are part of the scan chains, so its outputs toggle
during shift and are valid again two cycles after shift ends.

7. Scan
=======

The block has two modes. In the functional mode ``scan_mode`` and ``scan_en``
are low. In the shift mode both are high, both ``clk`` and ``ring_clk`` run
at 40 ns from one tester source, every clock gate is open, and ``rst_n`` and
``ring_rst_n`` have no effect. Lockup latches sit at every chain crossing
between the two clock domains. The SRAM macros are not in the chains, and
their BIST ports are tied off.

8. Resets
=========

8.1 Timing at the ports
-----------------------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. Each must be held low for at least 200 ns.
The behaviour at the ports is given in the following table, with edges
counted from the change of the reset pin. Every output with a reset value
takes it at once when its reset is asserted.

====================  =============================================================
Event                 Ports
====================  =============================================================
``rst_n`` falls       ``s_tile_tready`` and ``m_result_tvalid`` fall at once.
                      STATUS reads 0x0000_0001 for every read sampled from the
                      fifth ``ring_clk`` edge on.
``rst_n`` rises       ``s_tile_tready`` stays low through the second ``clk`` edge
                      and rises at the fourth or fifth ``clk`` edge. The first
                      read that returns STATUS[0] = 0 is sampled at the eighth,
                      ninth or tenth ``ring_clk`` edge, once the first transfer
                      after the reset has completed.
``ring_rst_n`` falls  ``ring_out_valid`` falls at once, and incoming beats are
                      dropped.
``ring_rst_n`` rises  The master may send its first beat on the fourth
                      ``ring_clk`` edge. Reads sampled up to the ninth
                      ``ring_clk`` edge after the release return 0x0000_0001,
                      and the core is shown from the tenth or eleventh.
====================  =============================================================

8.2 Effect on the core
----------------------

A core reset drops the partial tile and the accumulation in progress,
together with every result word still inside the block. Words of that
accumulation that left before the reset are not followed by
``m_result_tlast``. The malformed count clears. The core copy of BLOCKS and
SCALE returns to the defaults and is overwritten with the ring's values by
the first transfer. The pass-through is not affected.

A ring reset returns BLOCKS and SCALE to their defaults. The core copy takes
the defaults at the next transfer, and they apply from the next accumulation.
Tile processing continues, and the core's malformed count is kept.

8.3 Sending after a reset
-------------------------

The DMA may offer beats at any time. Beats are taken once ``s_tile_tready``
rises, and the first tile after a core reset starts a new accumulation, so
the DMA must restart at an accumulation's first tile. The first transfer
completes long before the reader starts that tile (at least 1,088 cycles
after ``s_tile_tready`` rises), so the first accumulation uses the ring's
values.

To configure a dwell, the master writes BLOCKS and
SCALE, waits eight ``ring_clk`` cycles for a transfer, and then lets the DMA
send the dwell's first tile. Values written while tiles are in flight take
effect at an accumulation boundary, but which boundary depends on how far the
reader trails the input. The configuration is therefore changed only while
no tile is pending, that is after a reset or after the last word of the last
accumulation sent.

9. Concurrent requests
======================

Requests that can meet on one address or one resource are resolved as given
in the following table. None of them loses or repeats data.

================================  ================================================================
Requests                          Outcome
================================  ================================================================
corner-turn read of tile t and    The read is made first and the word is overwritten after it.
write of tile t+1, one word       A write that would come first waits (overrun stall) and the
                                  queue absorbs it. When a queue fills, ``s_tile_tready`` falls.
corner-turn read and a word not   The read waits until both pulses of the word have been
yet written                       written (underrun stall, ``advance`` low).
corner-turn read and write in     The read has priority and the write uses a free cycle. Read
one cycle, one bank               data is captured in the next cycle, so a later write never
                                  disturbs it.
accumulator read, write and       A bin is read two steps before its sum is written. Bins
drain, one bank                   alternate between the pairs acc0/acc1 and acc2/acc3 every two
                                  positions, so the pair written is never the pair read. The
                                  drain reads only in the H phase, when no V product is
                                  accumulated.
spectrum store, write of gate     H bin s is written in the H phase and read when V bin s
g+1 and read of gate g            arrives. The next gate's H bins are written only after the
                                  V phase has read every bin.
ring write and a running          The ring copy changes at once. A write at or after the start
transfer                          of a transfer goes out with the next transfer. Of several
                                  writes between two transfers, the last is carried.
ring read and the core copy       A read returns the ring copy, even before the core has it.
ring read of STATUS and a status  The read returns the status held before that edge. Both
update at the same edge           fields always come from one transfer.
ring reset and a transfer         A captured set is used only if the ring stays out of reset for
                                  the four ``clk`` cycles it is held. Otherwise the core loads
                                  the defaults.
``m_result_tready`` low at any    ``advance`` falls and every back-end stage and SRAM access
step of a gate slot               holds in place. Processing resumes at the same step.
``s_tile_tvalid`` low at any      The reader stalls at the first word not yet written and
beat                              resumes when it is.
================================  ================================================================

The outcomes of the back-end rows hold at every step of a gate slot,
including the empty slots after the last tile and the steps of a drain.
