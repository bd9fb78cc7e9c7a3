.. ==========================================================================
.. integration.rst : Kokomo-SPP integration notes for the chip
.. ==========================================================================

==================================
Kokomo-SPP integration notes
==================================

1. Design
=========

Kokomo-SPP is delivered as one flat hard block in IHP SG13G2, with about
33,000 standard cells and seven single-port SRAM macros inside. The outline
has an aspect ratio of 1.6:1 with the long axis west to east, and its area
follows from a core utilization of 54%. The final size is given by the LEF
view. The ports and their protocols are described in the Kokomo-SPP interface
datasheet. These notes cover what the chip must provide around the block.

2. Clocks
=========

The block has two clocks, listed in the following table. ``clk`` enters on
the north edge and ``ring_clk`` on the south edge with the ring ports. The
clock trees inside the block are built by the block flow.

==============  ==========  =====================================  =========================
Clock           Period      Source                                 Mode
==============  ==========  =====================================  =========================
``clk``         8.70 ns     signal processor clock of the chip     functional
``ring_clk``    50 ns       register ring clock, asynchronous to   functional
                            ``clk``
both            40 ns       one tester source                      shift
==============  ==========  =====================================  =========================

The only signals between the two domains are the configuration handshake and
the reset states, all synchronized inside the block, so no phase relation
between the clocks is needed in the functional mode. In the shift mode the
two clocks must come from one source, because the scan chains cross between
the domains through lockup latches. The block is timed with 0.26 ns of setup
and 0.05 ns of hold uncertainty and 5% on-chip variation. The clock insertion
delay of each clock will be given in the Liberty view, and the chip must
balance its own launch and capture flops against it.

3. Port timing
==============

3.1 Drive and load
------------------

Every input is timed as driven by an ``sg13g2_buf_4``, and every output as
loaded with 20 fF. A chip net that is weaker at an input, or heavier at an
output, must be buffered next to the pin.

3.2 Budgets
-----------

The clock period at each interface is split between the chip and the block.
The block's share is the period less the external budget and the 0.26 ns
setup uncertainty. The split is given in the following table for the
functional mode. Ring budgets are 45% of the ring period each way, and scan
budgets 40% of the period.

=========================  =========  ===========  =========  ==========
Ports                      Direction  Period (ns)  Chip (ns)  Block (ns)
=========================  =========  ===========  =========  ==========
``s_tile_*``               in, out    8.70         3.50       4.94
``m_result_*``             in, out    8.70         3.50       4.94
``pt_in_*``                in         8.70         4.70       3.74
``pt_out_*``               out        8.70         4.35       4.09
``ring_in_*``              in         50.0         22.50      27.24
``ring_out_*``             out        50.0         22.50      27.24
``scan_in``, ``scan_out``  in, out    8.70         3.48       4.96
=========================  =========  ===========  =========  ==========

In the shift mode both clocks are 40 ns, so the scan ports have 16.0 ns
outside the block and the ring ports 18.0 ns. The minimum external delay is
0 at every port, so the block meets hold at its pins without help from the
chip, and the chip must meet its own hold to the block's pins at both
corners.

``m_result_tready`` drives the result FIFO pop and the output register load
without a register in between, so its 4.94 ns inside the block include that
logic. The other inputs pass through at most a clock-gate enable or an
address decode before their first register, and every output comes from a
register.

4. Pin placement
================

The pins are placed by interface, as given in the following table. Signal
pins are on Metal1 to Metal5.

=========  ============================================================
Edge       Pins
=========  ============================================================
north      ``s_tile_*``, ``m_result_*``, ``clk``, ``rst_n``, ``scan_*``
west       ``pt_in_*``, at mid-height
east       ``pt_out_*``, at mid-height
south      ``ring_*``, with ``ring_clk`` and ``ring_rst_n``
=========  ============================================================

The pass-through pins face each other across the full width of the block, so
the chip's raw time-series bus can run straight through it.

5. Pass-through in the chip timing
==================================

The pass-through is exactly two ``clk`` register stages, and the chip's
time-series path counts on that latency. It has no reset and no flow control,
so neither reset changes the latency or cuts a packet. The 3.74 ns input
share and the 4.09 ns output share leave room for a short route and a flop
only, so the first stage is placed near the west pins and the second near the
east pins. The full cycle between the stages carries the route across the
block.

6. Supply
=========

The block has one supply pair, VDD and VSS, at a nominal 1.20 V. The block
grid has Metal1 rails and TopMetal1 straps (with Metal5 over the macros), and its TopMetal1 straps are the supply pins.
TopMetal2 is left to the chip, which connects its own grid to the TopMetal1
straps over the whole block. The macros' VDD!, VDDARRAY! and VSS! pins are
joined to the block grid inside the block.

The static IR drop may be at most 3% per rail (36 mV at 1.20 V), from the
chip's supply to every cell. This budget is shared between the chip grid and
the block grid. The block's own drop from its TopMetal1 pins will be reported
with the hand-off views, and the chip grid must keep its drop to the pins
within the remainder.

7. Reset sequencing
===================

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Both are asserted
asynchronously and released through synchronizers inside the block, and each
can be asserted alone. The recommended sequence at power-up is:

1. Hold ``rst_n`` and ``ring_rst_n`` low with ``scan_mode`` and ``scan_en``
   low.
2. Start both clocks, and keep both resets low for at least 200 ns with the
   clocks running.
3. Release the resets in either order.
4. Start the ring master on the fourth ``ring_clk`` edge after
   ``ring_rst_n`` rises, or later.

The 200 ns minimum applies to every later reset as well. STATUS[0] reads 1
while the core is in reset and returns to 0 once the first transfer after
the release has completed, which the ring master can poll. The pass-through needs no reset and runs from the first
``clk`` edges. In the shift mode ``scan_mode`` holds both reset synchronizers
released.

8. Configuration over the ring
==============================

The node answers ring addresses 0x0400 to 0x040F and adds one ``ring_clk``
cycle to the ring. A dwell is configured in the order given in the following
table.

====  ==================================================================
Step  Action
====  ==================================================================
1     Read ID (0x0400) and check 0x5350_0040 for N = 64.
2     Read STATUS (0x0403) until bit 0 is 0.
3     Write BLOCKS (0x0401) and SCALE (0x0402).
4     Wait at least eight ``ring_clk`` cycles for a transfer to the core.
5     Let the DMA send the dwell's first tile.
====  ==================================================================

The values must be changed only while no tile is pending, which is after a
reset or after the last result word of the previous dwell. After a core reset
the DMA must restart at the first tile of an accumulation.

9. Hand-off views
==================

The views to be delivered are listed in the following table. None has been
produced yet, and each will come from the block flow.

=============  ======================================================================
View           Content
=============  ======================================================================
GDS            full layout of the block
LEF            outline, signal pins, TopMetal1 supply pins, obstructions
Liberty        timing model at the slow corner (1.08 V, 125 C) and the fast corner
               (1.32 V, -55 C)
netlist        gate-level netlist with scan chains and lockup latches
SPEF           parasitics at both corners
SDC            one file for the functional mode and one for the shift mode
=============  ======================================================================

10. Status
==========

The RTL is being completed, and the flow is built through placement only.
Clock tree synthesis, scan stitching, routing, extraction and sign-off have
not run. Until the netlist with chains is delivered, ``scan_out`` is tied low.
Every figure in these notes is a target, and none has been checked on a
routed block.
