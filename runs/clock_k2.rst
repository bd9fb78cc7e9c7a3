.. ==========================================================================
.. clock_k2.rst : clock tree trials at the tree step
.. ==========================================================================

===========================================
Run K2: clock tree trials at the tree step
===========================================

1. Runs
=======

Each trial ran the tree step of ``flow/cts.tcl`` (``CTS_STEP=tree``) on
R14's stitched database, from a copy of the flow folder taken at its start,
with its own build folder and OpenROAD at 8 threads. None was routed. The
figures are the census of ``flow/clock_cells.tcl`` (clk tree cells, clock
gates not counted) and the balance step's own log, whose register arrivals
are slow-corner placement estimates. Trials from K2c on estimate clock
wires with 0.4 of the platform's clock resistance (run K1, section 4), so
their arrivals read about 0.25 ns earlier than R14's for the same tree.

2. Trials
=========

The following table lists the trials in the order they ran. Pads are the
balance step's cells; the spread is that of the registers after it.

=====  ==========================================  ======  =====  =============
Trial  Change, on the trial before                 cells   pads   registers ns
=====  ==========================================  ======  =====  =============
R14    tree builder on every clock net             3,276   548    2.889-3.250
K2a    own trees below the gates, 1,426 buffers    2,526   812    2.529-3.138
K2b    clock resistance 0.4, pads below gates      2,527   814    2.333-2.935
K2c    gate copies (64 registers, 300 um)          .       .      stopped
K2d    tree builder's delay buffers out            1,954   254    2.169-2.674
K2e    window fixed in the first round             2,163   463    2.247-2.651
K2f    pads slowed only by a whole step            2,194   494    2.247-2.553
K2g    window 0.4 ns (from 0.3)                    2,081   381    2.134-2.553
K2h    split at gaps over 100 um (run K3)          2,353   555    2.325-2.719
K2i    window top at the 99th percentile           2,176   378    2.130-2.705
K2j    late gates onto earlier nets                2,088   290    2.127-2.722
=====  ==========================================  ======  =====  =============

K2a replaced the tree builder's H-trees below the 186 clock gates by the
clustering of ``flow/clock_gate_trees.tcl``: registers split by place
into groups of at most 8, each with a leaf buffer at its centre, and the
leaves grouped again until the gate drives 8 or fewer. Before balancing,
the registers spread over 1.68 to 3.13 ns. Their latency below the gate
is set by the depth of the gate's tree (0.20, 0.35, 0.55, 0.86 and
0.92 ns for depths 0 to 4), and within one gate it spread by 0.05 ns on
average; the gates' own clock arrivals spread over 0.35 to 1.88 ns. The
free-running registers came last (3.13 ns), behind 13 delay buffers that
the tree builder had added to match its estimate of the gated branches.
Padding everything up to them cost 812 cells.

K2c copied each gate whose registers spread over 300 um or numbered more
than 64, so that the trunk would reach each group. It made 628 copies (710
gate drivers); at 32 registers and 200 um, 1,126. Each copy adds a gate
that switches at idle and a trunk branch to reach it, so both were
stopped.

K2d took the tree builder's 17 delay buffers out, which brought the latest
register to 2.59 ns. From K2d on, a pad cell whose loads are all tree
cells is slowed by one cell size a round (sg13g2_buf_2 to buf_1 to
dlygate4sd1, sd2 and sd3) before a new chain is added. K2d's window moved
with each round's latest register, which the slowed pads kept pushing up,
and ended with 0.505 ns of spread; K2e to K2g fix the window in the first
round. K2d's global route failed in its antenna round with GRT-0232:
``gate_tree_127_net``, a branch of an accumulator gate from the channel
between u_acc1 and u_acc3 to leaves north of u_acc3, crossed u_acc3 where
the routing capacity is zero. K2h therefore splits the groups where the
members leave a gap of over 100 um, which cost 103 more tree buffers and
an extra level below some gates.

In K2h the latest registers were 1% of the register population: the
accumulator's product and hold gates, whose registers spread round the
SRAM stack, 0.13 ns above the 99th percentile. K2i sets the window's top
at that percentile and sizes their leaf buffers up, and K2j moves the two
product gates to ungated nets 0.069 and 0.165 ns earlier. Leaf sizing
down (early leaves to the next smaller buffer, kept where the slow-corner
slew at every register stays under 0.17 ns) ran in K2b and from K2d on,
and took 660 to 910 leaves down a size in its first round; a trial that also sized the gate drivers down
(K2k) raised the latest register to 2.81 ns and 404 pads, and was dropped.

3. Result
=========

The flow keeps K2j: own trees below the gates split at gaps of 100 um,
clock wires at 0.4 of the platform's resistance, the tree builder's delay
buffers out, leaf buffers sized by arrival, late gates moved to earlier
nets, and pads below the gates, slowed by whole steps inside a 0.4 ns
window under the 99th percentile. It leaves 2,088 clk tree cells at the
tree step (R14 3,276), 1,529 of them below the gates, 83 in the trunk and
290 pads. The spread of 0.6 ns between the earliest and the latest
register rests on the 1% above the top, which the eco_clock passes meet
after routing on extracted wires; their window is now the 0.37 ns that
holds the most registers, where it was fixed at R14's 2.53 to 2.90 ns.
Not run: global route, routing and power of K2j; K3 routes K2h.
