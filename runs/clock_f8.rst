.. ==========================================================================
.. clock_f8.rst : runs F8 and F9, the clock tree's extra cells
.. ==========================================================================

=================================================================
Runs F8 and F9: the clock tree's extra cells and hold cells
=================================================================

1. Cause in F7
==============

F7 missed two of the project's bounds that release 1.2 (F5) met: 2,301
``clk`` tree cells against 2,200, and 191 hold cells added after routing
against 100. The clock cell census (``flow/clock_cells.tcl``) was run on
each of F7's stage databases, and F5's tree step was run again on release
1.2's stitched database, which gave F5's recorded repair figures exactly.
The extra cells were already there after the tree step.

==============================  ==========  ==========
Tree step                       F5          F7
==============================  ==========  ==========
pad cells                       295         494
``clk`` tree cells              2,092       2,276
==============================  ==========  ==========

In F7's tree step, ``advance_late_gates`` (``flow/cts.tcl``) moved the clock
pin of ``u_accumulator.g_pair[0].u_hold_gate.u_cell``, 0.029 ns late, onto
``clknet_leaf_55_clk``, whose driver lies 1,018 um away. Nothing timed the
move. Its 256 registers went from 2.765 to 2.889 ns on the estimate, and as
2.5% of the flops, more than the 1% late share, they set the balance
window's top at 2.839 ns. The balance then padded every other branch up
towards it. Extracted, that branch was no longer late, but the pads stayed,
so every register and the SRAM pad chains came out about 0.15 ns later than
in F5, three SRAM clocks arrived after the registers' mean, and 41 of the
routed hold cells went to the data and address pins of ``u_acc0``,
``u_acc2`` and ``u_spectrum``.

2. Runs
=======

F8 is ``make signoff`` in a fresh clone of ``9296619``, started at 00:17
UTC on 27 December on eight cores. That commit undoes a gate's move unless
its latest register then comes at least 5 ps earlier. F9 is the same clone
brought to ``0ef4b1f`` at eco_clock, so that every stage from eco_clock on
ran again. That commit starts a balance chain ahead of several tree cells
with an ``sg13g2_buf_4`` in place of an ``sg13g2_buf_1``. Both were stopped
after the layout, without sign-off. The figures are the flow's own reports
(F7's final timing is sign-off's) and the clock cell census. They are compared with F7 in the following
table.

==========================================  ==========  ==========  ==========
Figure                                      F7          F8          F9
==========================================  ==========  ==========  ==========
tree step pad cells                         494         305         305
registers before eco_clock (ns)             2.149 to    2.094 to    2.094 to
                                            2.767       2.741       2.741
eco_clock2 floor (ns)                       2.225       2.184       2.185
eco_clock2 branch and group pads            4 + 1       74 + 27     80 + 18
global route hold buffers                   318         196         196
slow hold before eco (ns)                   -0.018      -0.152      -0.082
eco hold endpoints / buffers                134 / 161   389 / 436   279 / 328
eco_setup hold top-ups                      30          26          20
final ``clk`` tree cells                    2,301       2,232       2,229
routed hold cells (eco and eco_setup)       191         462         348
final setup slow / hold fast (ns)           +0.581 /    +0.579 /    +0.579 /
                                            +0.056      +0.051      +0.055
==========================================  ==========  ==========  ==========

3. Diagnosis
============

The undone move gave a tree like F5's. The first balance pass then took
the late branches in by sizing 29 drivers up, expecting the latest register
at 2.627 ns, but it came out at 2.654 ns. Since the floor of the pads
follows the latest register less 0.47 ns, the second pass raised it by
0.027 ns and padded about a hundred branches that sat just under it. In F8
one ``sg13g2_buf_1``, counted at 0.11 ns, went ahead of the four buffers
below the pass-through's first-stage gate and added 0.41 ns. The
pass-through registers came at 2.583 ns, against 2.122 ns at the
registers' mean where the port budgets start, and their input ports missed
hold by 0.152 ns at the slow corner.

.. code-block:: text

   0.199    2.068 ^ gate_tree_1150/X (sg13g2_buf_8)
   0.249    2.317 ^ clock_pad_7325690/X (sg13g2_buf_1)
   0.265    2.583 ^ gate_tree_1136/X (sg13g2_buf_4)
   0.001    2.583 ^ u_passthrough.stage1_data[95]$_DFF_P_/CLK
           -0.152   slack (VIOLATED)

In F9 the ``sg13g2_buf_4`` added 0.18 ns there, and the pass-through
registers came at 2.421 ns, within 0.012 ns of hold at the slow corner.
The endpoints within 0.05 ns of hold after eco_clock2, counted by unit in a
session with the eco stage's timing setup on each ``9_eco_clock2``
database, slow and fast corners together, are given in the following
table.

=================================  ==========  ==========
Endpoints                          F7          F9
=================================  ==========  ==========
SRAMs ``u_acc0`` and ``u_acc2``    81          121
``u_passthrough``                  1           113
``u_accumulator``                  17          31
``u_tile_in``                      0           22
others                             9           5
=================================  ==========  ==========

The balance pads the port registers like any other, up to the floor, but
their input ports' minimum delay counts from the registers' mean, so a
port register padded above the mean needs hold cells on its inputs. The
SRAM hold cells did not fall either.

4. Result
=========

Neither run met the bounds, and both added more hold cells than F7, so the
tree and balance scripts were put back to F7's (``483b70a``) and F7
remains the design of record. Not tried: leaving the port registers out of
the balance pads, and a floor for the second pass that does not follow a
late register the first pass could not take in. Nothing of F8 or F9 was
signed off.
