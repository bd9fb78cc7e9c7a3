.. ==========================================================================
.. route_r11.rst : clock branches balanced on extracted wires
.. ==========================================================================

==============================================
Run R11: clock branches balanced after routing
==============================================

1. Cause
========

R10's tree step balanced the registers into 2.889 to 3.250 ns at the slow
corner on its own wire estimate, and the extracted final database read
2.376 to 3.209 ns, a flop skew of 0.833 ns against the clock report's bound
of 0.5 ns and a latest flop over its bound of 3.0 ns. The register arrivals
of R10's tree stage and final database were compared flop by flop (OpenROAD,
slow corner, placement estimate against the final SPEF). Most branches came
out 0.35 to 0.55 ns faster once extracted, because the estimate puts more
resistance on the long top-level wires than the router gave them. A few
branches hardly sped up at all:

- the free-running registers behind the tree builder's ten delay buffers
  and the pad cells of ``clock_balance.tcl``, where an sg13g2_buf_1 pad
  drove 683 to 1,093 um of leaf wire;
- registers behind the leaf buffers that eco_edit adds for slew, about
  0.2 to 0.4 ns after their leaf net;
- gated branches of the accumulator whose long leaf wires were routed with
  a slower slew than estimated.

No tree built on the estimate can know which branches those are, so R11
balances the clock again on the extracted wires of eco_edit, before the
routed repair.

2. Change
=========

A new stage, ``flow/eco_clock.tcl``, is written to run between eco_edit
and eco on eco_edit's database and SPEF. For R11a and R11 it was put into
make's chain in a second working tree. It moves the registers of ``clk`` into a
window of 2.53 to 2.90 ns at the slow corner, midway between early and
late arrival, as the clock report reads them:

- a pad cell (sg13g2_buf_1, buf_2 or a delay cell) that drives over 150 um
  above a late register becomes an sg13g2_buf_8, and the arrivals are then
  timed again, since the nets and their extracted wires stay;
- a buffer or delay cell above late registers is taken out, its loads
  joining the net above, where every register below it stays inside the
  window, no SRAM hangs below it, the fanout limit holds and the driver
  above is at least as strong;
- registers under the window get a buffer and delay cells of their own,
  grouped by leaf net and by need within 0.1 ns;
- SRAM clock pins are not moved.

Changed nets are rerouted as in the other eco stages, and the eco stage
then repairs on the stage's extracted result.

3. First try (R11a)
===================

R11a ran the stage from R10's eco_edit database to GDS (``make gds`` in a
copy of R10's build folder, in a second working tree whose flow had the
stage between eco_edit and eco). On the
extracted eco_clock database the clock report passed: flop skew 0.460 ns
and the latest flop at 2.959 ns at the slow corner. The routed repair
then moved three flops behind one accumulator leaf from 2.959 to 2.999 ns,
and the final database read:

===========================  ==========  ==========
Figure, slow corner          R10         R11a
===========================  ==========  ==========
flop skew (bound 0.5)        0.833       0.503
latest flop (bound 3.0)      3.209       2.999
skew (bound 1.0)             0.932       0.703
SRAMs ahead of the mean      -0.389      -0.374
flop skew, fast corner       0.351       0.252
===========================  ==========  ==========

The stage upsized 2 pad cells, bypassed 28 cells, added 57 pad cells and
rerouted 164 nets (1,246 s). The eco stage after it inserted 79 buffers,
resized 107 cells, put in 442 hold buffers and rerouted 3,033 nets
(2,214 s). Sign-off's slack and clocks checks alone on R11a's final
database gave setup +0.407 ns and hold +0.0357 ns (slack passes), but the
clocks check failed: 22 flops saw up to 183.6 ps of clock slew at the
typical corner (limit 150 ps). All of them sat behind the stage's own pad
buffers, sg13g2_buf_2 cells placed at the mean of flops grouped by need
only.

Two changes followed. A cell above late registers may now come out where
at most 48 registers fall under the window, since those are padded in the
same pass; this takes out the 0.29 ns delay cell above the three
accumulator flops. The early flops are grouped by place (within 60 um) as
well as by need, and each group sits behind an sg13g2_buf_4.
A second start with the first change alone was stopped in its first minutes, once the
slew failure had been read.

4. R11
======

R11 ran the stage as committed here, from R10's eco_edit database to GDS
in the same way. The stage upsized 2 pad cells, bypassed 23 cells and added 137
pad cells in 132 groups, and 428 nets were rerouted (955 s). It expected
the registers at 2.520 to 2.936 ns, and the extracted eco_clock database
read a flop skew of 0.464 ns and the latest flop at 2.955 ns. The eco
stage then inserted 76 buffers, resized 108 cells, put in 416 hold buffers
and rerouted 2,854 nets (2,426 s), and eco_setup swapped 3 delay cells
(1,028 s).

The clock report of the final database, against R10's:

============================ ==========  ==========
Figure                       R10         R11
============================ ==========  ==========
flop skew, slow (bound 0.5)  0.833       0.503
flop skew, fast              0.351       0.269
latest flop, slow (3.0)      3.209       2.982
skew, slow (bound 1.0)       0.932       0.727
SRAMs ahead of the mean      -0.389      -0.393
mean insertion, slow         2.666       2.648
mean insertion, fast         1.154       1.146
tree buffers and delay cells 3,307       3,421
============================ ==========  ==========

The flop skew still misses its bound by 3 ps. Three flops of the
accumulator's product2 branch (``product2_ci[1]``, ``[5]`` and ``[17]``)
sit behind one of eco_edit's leaf buffers at 2.982 ns, 0.07 ns above the
next register, and the repair after the stage moved them 0.027 ns later.
The earliest flop, ``u_accumulator.g_pair[0].hold_sums[115]``, is at
2.479 ns. Both ends are single leaves, which the stage does not yet move.

5. Sign-off of R11
==================

``signoff run signoff/kokomo_spp.toml --record`` ran on R11's final
database in the second working tree, where the lock is not compared. When
the session ended, 27 checks had passed (rebuilt, design, size, bench,
placement, structure, coverage, grid, antenna, macros, crossings, equiv,
mutants, parasitics, electrical, slack, corners, clocks, exceptions,
constrained, sdc, routing, power, gatesim, ir, lvs and rtl) and DRC, which
runs the kit's extra rules and density as well, was still running after
55 minutes. Nothing was recorded, so ``runs/signoff.csv`` keeps R10's
figures. The worst slacks, read from the run's timing tables:

=========  =======================  ==========  ==========
Mode       Check                    R10         R11
=========  =======================  ==========  ==========
func       setup, slow              +0.205      +0.103
func       hold, fast               +0.0004     +0.030
func       setup, typical           +2.420      +2.429
shift      hold, fast               +0.0005     +0.030
=========  =======================  ==========  ==========

R11's worst setup path ends on ``u_acc0`` A_DIN[31] and its worst hold
path on ``u_acc2`` A_DIN[14], the same SRAM inputs as in R10. Hold has
come back to R9's margin, but setup fell by another 0.10 ns, so R11 trades
the setup margin further. The sign-off clocks check passed (clock slew
within 150 ps at the typical corner, after the R11a fix).

The project's scripts on R11's final netlist:

===================  =====================================================
Script               Result
===================  =====================================================
scan shift           pass: four chains, 2,568 to 2,569 flops; the broken
                     copy fails on chain 1
reset X              pass
clock report         fails flop skew (0.503 ns against 0.5); every other
                     bound passes
power                pass: 91.62, 51.49 and 12.59 mW; idle 13.7%, half
                     56.2%; clock network 7.063 mW, 56.1% of idle; 99.4%
                     of flops gated
grid current         pass: Metal1 VDD at 23.3% of its DC limit, Via1 at
                     7.3% (R10: 33.6% and 8.2%)
views read-back      pass on R11's own views: worst +22.9 ps setup and
                     -14.8 ps hold slow, -16.9 ps setup and +15.3 ps hold
                     fast
===================  =====================================================

6. Status
=========

R11 is a trial and R10 stays the signed-off build. ``flow/eco_clock.tcl``
is committed as R11 ran it, but it is not yet in make's chain, because its
run had not finished sign-off and it costs 0.10 ns of setup. Its next
steps are a move of single late leaves (the three product2 flops) onto a
timely leaf of the same gate, a hold of the setup margin on the SRAM data
inputs, and a finished sign-off run. The second working tree ran the
stage on a copy of R10's build folder, so R11's stages were not rebuilt
from an empty build folder.

R12 (record ``route_r12.rst``) put the stage into make's chain, run twice
on extracted wires, and closed the clock report.
