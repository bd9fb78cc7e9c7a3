.. ==========================================================================
.. groute_g1.rst : first clock tree and global route
.. ==========================================================================

=========================================
Run G1: first clock tree and global route
=========================================

1. Result
=========

``make cts groute`` was run on copies of the placed database of run P2
(commit 75752ea, before scan stitching). The clock tree and its repair met
timing, but global route overflowed on the vertical layers and lost setup
and hold at the slow corner. The run failed its purpose and decides the next
work. The figures are given in the following table.

=============================  =====================  =====================
Figure                         after tree and repair  at global route
=============================  =====================  =====================
setup WNS / TNS, slow (ns)     +0.039 / 0             -0.497 / -4.10
hold WNS / TNS, slow (ns)      +0.172 / 0             -0.518 / -28.9
setup WNS, fast (ns)           +2.875                 +2.899
hold WNS / TNS, fast (ns)      +0.040 / 0             -0.312 / -27.0
overflow                       .                      33,606
wire length (m)                .                      6.92
=============================  =====================  =====================

The router's own lines:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total          2355891        714843           30.34%             3 / 15 / 33606
   [INFO GRT-0018] Total wirelength: 6915211 um

The overflow lies on Metal2 (23,054) and Metal4 (10,305), almost all vertical
and spread over the whole core. The tree has 193 roots (every clock gate is a
branch point), 10,462 sinks and 3,668 sg13g2_buf_8, all at a fanout of 8 or
less. The SRAM clock pins hang on the nearest ungated leaves of the register
tree and are clocked 0.5 to 1.3 ns before the register mean. Port registers
lie within 0.24 ns of the mean arrival at the slow corner.

2. Diagnosis
============

Usage is only 30% in total, so the overflow comes from the layer adjustments
(Metal2 0.65, Metal3 0.5) starving the vertical layers, not from the
design's wire demand. Thirty rounds of rip-up made it worse (36,053, with
clock latency up to 14 ns), so the script keeps eight. The timing misses
follow the skew between gated branches: the worst setup path launches at
4.19 ns and captures at 3.43 ns, and the worst hold path has 1.3 ns of skew
inside the cross-spectral unit.

3. Next run
===========

Lower the Metal2 and Metal4 adjustments toward the kit note's 0.3, balance the
gated branches (or build the gated subtrees with a common insertion target),
repair timing after global route, and start from the stitched database.
Detailed routing starts only once overflow is zero and timing nearly met.
