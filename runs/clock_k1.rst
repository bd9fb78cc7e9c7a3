.. ==========================================================================
.. clock_k1.rst : clock network power of R14 and where it comes from
.. ==========================================================================

====================================================
Run K1: clock network power of R14 and its causes
====================================================

1. Runs
=======

K1 reads R14's build (commit ``f952c20``'s flow, rebuilt as R15) and adds
no stage of its own. Three things were run on it on 25 December:
``flow/clock_cells.tcl`` and ``flow/hold_cells.tcl`` on the database of
every stage from the clock tree to the final one; OpenSTA's per-instance
power of every clock cell, with the final SPEF and the idle and sustained
activity files of R14's ``make views``; and the project's power script
(``flow/power/power_runs.sh``) on R14's global-route database with
global-route parasitics, as the reference for judging trees at that stage.
A placement estimate of R14's final database was compared, sink by sink,
with sign-off's extraction of it.

2. Power by group
=================

The following table gives R14's power by group from ``make views`` on the
final netlist and SPEF (``runs/power_final.rst`` before this job), and the
same script on the global-route database.

==========================  =========  ======  ======  ==================
Figure (mW)                 sustained  half    idle    sustained, groute
==========================  =========  ======  ======  ==================
sequential                  41.303     21.930  2.852   41.577
combinational               26.661     15.019  3.892   27.547
clock group                 23.745     14.580  5.841   24.289
standard cells              91.708     51.529  12.585  93.413
flop and latch clock pins   19.000     10.143  1.222   .
clock network               42.745     24.724  7.063   43.264
==========================  =========  ======  ======  ==================

At global route the idle and half-load runs read 11.554 and 51.801 mW,
with a clock group of 5.993 and 14.921 mW. The global-route figures lie
within 2% of the final ones, so trees are judged at that stage.

3. Clock cells
==============

The clk tree of the final database holds 3,454 buffers and delay cells
(no inverters) and 186 clock gates; ring_clk has 35 more and 6 gates. By
master they are 2,754 sg13g2_buf_8, 167 buf_4, 45 buf_2, 428 buf_1, 32
dlygate4sd1 and 28 dlygate4sd2. The following table gives them by place
(trunk: a clock gate lies below; gated: below a gate; free: neither) and
by the step that made them, with their power in the idle and sustained
runs (clk and ring_clk together).

========================  =====  =====  ==========  ============
Place                     cells  gates  idle (mW)   sustained
========================  =====  =====  ==========  ============
trunk                     292           3.036       3.036
free-running leaves       116           1.052       1.052
below the gates           3,081         1.415       18.927
clock gates                      192    0.335       0.727
========================  =====  =====  ==========  ============

======================================  =====
Origin (clk, final database)            cells
======================================  =====
tree builder, below the gates           2,432
tree builder, trunk and free leaves     78
tree builder's delay buffers (trunk)    134
balance pads                            702
leaf and fanout buffers (tree step)     67
gate drivers                            10
eco_edit leaf buffers                   31
======================================  =====

The tree step left 3,276 cells, 548 of them pads; the two eco_clock
passes added 172 pads and bypassed 25 cells, and eco_edit 31 leaf
buffers. The 10,216 gated registers
sit behind 186 gates; a tree that keeps Liberty's fanout limit of 8 needs
1,426 buffers below them, and the tree builder's H-trees used 2,432, since
each branching point of each gated net takes a buffer. The trunk costs
10 uW a cell at idle, where it switches on every cycle: of its 292 cells,
134 are the tree builder's delay buffers, which hold the free-running
registers back to its estimate of the gated branches, and 97 are pads
ahead of clock gates.

4. Wires
========

The tree step estimates clock wires with the platform's clock resistance
and capacitance. On R14's final database that estimate put the registers'
clock 0.276 ns late at the slow corner and 0.188 ns late at the fast one
against sign-off's extraction, sink by sink (r = 0.91). With the clock
resistance at 0.4 of the platform's value and the capacitance unchanged,
the mean difference fell to 0.041 ns slow and 0.017 ns fast (standard
deviation 0.074 and 0.030 ns, r = 0.93); halving the resistance alone left
0.076 and 0.043 ns, and 0.7 of the capacitance alone 0.082 and 0.044 ns.
The fit points at clock nets of lower resistance than the platform's
single clock value; the layers that they use were not read. The R14 tree step, on the
late estimate, padded branches into 2.89 to 3.25 ns; extracted, they lay
2.38 to 3.21 ns, and the two eco_clock passes after routing added 172 pads.

Hold slack correlates well at both stages. At the final database the
estimate reads hold 0.004 ns above the extraction on endpoints under
0.3 ns (standard deviation 0.033 ns). R14's global-route database, read
with global-route parasitics against the final extraction, reads 0.009 ns
optimistic with a standard deviation of 0.042 ns on the same endpoints,
which include the changes of every eco stage between them.

5. Hold cells
=============

The following table counts the cells that hold repair named (hold*,
eco_hold_*, eco_setup_hold_*) in each of R14's databases.

==============  =====  ==========  ==============
Database        cells  added       ahead of SRAMs
==============  =====  ==========  ==============
clock tree      391    391         29
global route    930    539         29
detailed route  930    0           29
eco             1,345  415         31
eco_setup       1,387  42          34
==============  =====  ==========  ==============

Detailed routing left 280 endpoints under the eco's 0.08 ns margin (fast
hold -0.090 ns before any eco, against +0.068 ns at global route). At
global route 981 endpoints lay between 0.08 and 0.12 ns and 3,612 between
0.12 and 0.17 ns, mostly scan and short register-to-register paths, so a
larger margin there would cost thousands of cells.

6. Synthesized cells
====================

The following table gives R14's synthesized cells by unit (buffers and
ties left out of the logic count).

=================  ======  ==========  ======
Unit               cells   area (um2)  flops
=================  ======  ==========  ======
u_cross_spectral   25,283  288,727     1,285
u_recohere         22,746  268,331     1,576
u_fft              21,829  276,813     2,040
u_moments          8,486   102,512     645
u_corner_turn      7,419   185,332     2,936
u_accumulator      3,657   69,055      930
other units        1,642   49,856      861
total              91,062  1,240,626   10,273
=================  ======  ==========  ======
