.. ==========================================================================
.. latency_lt1.rst : run LT1, result latency around the empty slots
.. ==========================================================================

=================================================================
Run LT1: result latency with a tile ending in the empty slots
=================================================================

1. Purpose
==========

The specification (section 4) bounds the result latency at 2,400 cycles
from the last beat of an accumulation's last tile, or from the end of its
padding. The testbench's worst case was 2,212 cycles, but none of its cases
ends a tile while the reader runs the two empty slots after the previous
tile, where the new tile must wait for a slot to finish. Run LT1 measures
that case.

2. Run
======

LT1 is ``make latency`` (``tests/latency/run.sh``, Verilator 5.046, the RTL
at N = 32) on 26 December. The testbench sends a full tile to the idle
block and then a second tile, the last of its accumulation, with
``m_result_tready`` held high. One sweep steps the idle gap before the
second tile, and another holds back its last beat, so that the tile ends at
every cycle from the earliest reachable end to 2,208 cycles after the first
tile's last beat. Both run with BLOCKS = 1 and 2 and with a tile that ends
early at beat 924. Each case checks 1,024 words and ``m_result_tlast`` on
the last. The run took 53 s and printed the following summary.

.. code-block:: text

   gap sweep, blocks 1, length 1056: 286 cases, ends 2034 to 2209, worst 2214 cycles at end 2049
   held sweep, blocks 1, length 1056: 193 cases, ends 2037 to 2208, worst 2214 cycles at end 2049
   gap sweep, blocks 1, length 924: 375 cases, ends 2036 to 2209, worst 2213 cycles at end 2050
   worst: 2214 cycles with blocks 1, length 1056, gap 706, hold 0, end 2049 cycles after the previous tile
   LATENCY PASS worst=2214

The latency against the end of the second tile is given in the following
table. BLOCKS = 2 gives the same figures as BLOCKS = 1.

====================  ================  =============================================
End after previous    Latency (cycles)  Reader
====================  ================  =============================================
2,034 to 2,048        2,165 to 2,151    previous tile's slots; input throttled
2,049 to 2,112        2,214 to 2,151    first empty slot, waits for its end
2,113 to 2,176        2,214 to 2,151    second empty slot, waits for its end
2,177 and later       2,151             idle, as an isolated tile
====================  ================  =============================================

3. Result
=========

The worst latency is 2,214 cycles, 186 under the bound, for a tile whose
last beat comes in the first cycle of an empty slot. It waits out that slot
(63 cycles more than an isolated tile) but not the second one. With
``+bound=2213`` the same run printed ``LATENCY FAIL worst=2214 bound=2213
errors=1`` and exited with status 1.

4. Not covered
==============

The end of padding is not seen at the ports, and is taken as the last cycle
with ``s_tile_tready`` low after the early ``s_tile_tlast``. In the short
tile's cases that end from 2,036 to 2,160 cycles after the previous tile
the ready stays low for longer than the padding, so their latency may read
short. Their end
plus latency matches the full tiles' figures. Only N = 32 was run, on the
RTL, with BLOCKS of 1 and 2, one short length, ``m_result_tready`` held
high, and one tile before the gap.
