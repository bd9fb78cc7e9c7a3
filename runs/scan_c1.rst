.. ==========================================================================
.. scan_c1.rst : scan stitching and the shift simulation
.. ==========================================================================

=========================================
Run C1: scan chains and shift simulation
=========================================

1. Result
=========

``make stitch`` was run on a copy of the placed database of run P2 (commit
75752ea). The 10,273 scan flops form four chains, given in the following
table, whose lengths differ by one flop.

=====  =======  =======  ===================
Chain  Flops    Lockups  Manhattan length um
=====  =======  =======  ===================
0      2,568    0        42,256
1      2,569    0        45,433
2      2,568    0        58,143
3      2,568    1        55,688
=====  =======  =======  ===================

Each clock domain is walked on its own in 20 um bands from the north edge, so
the chains cross between ``clk`` and ``ring_clk`` flops once, with one lockup
latch (sg13g2_dllrq_1) between ``u_regs.transfer_malformed[7]`` and
``u_ring_node.transfer_scale[4]``. Every synchronizer's first stage is
stitched straight into its own second stage, so no chain ends on one.
Detailed placement moved only the new cells, and ``check_placement`` passed.

2. Shift simulation
===================

``make scan-shift`` writes the stitched netlist and simulates it in Verilator
with cell models generated from the typical Liberty, ``scan_mode`` and
``scan_en`` at 1, and both clocks from one 40 ns source. A pseudo-random
pattern came out of every chain after exactly its length, and at no other
offset within 16 shifts, also from two random power-up states. On a copy of
the netlist with one SCD in chain 1 moved to the previous flop's input, chain
1 came out after 2,568 shifts and was reported as a failure, while the other
three chains passed. The run takes about 90 s.

3. What was not checked
=======================

Shift-mode timing and hold of the scan connections, and whether the shift SDC
covers the lockup latch, were not run. The stitch stage is not yet in CI.
