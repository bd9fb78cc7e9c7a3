.. ==========================================================================
.. route_r4.rst : routed run with the two-pass eco
.. ==========================================================================

======================================
Run R4: routed run with two-pass eco
======================================

1. Result
=========

``make gds`` took R2's routed database (the stages through detailed
routing did not change) through the two-pass eco of commit f098cb5, and
``make signoff`` ran the whole ``signoff run`` and the project's scripts on
the result. Setup and hold now pass at sign-off in both modes at every
corner, the clock slew and port buffer misses of R2 are gone, and the
layout stays clean. Sign-off fails electrical on SRAM pins and IR drop by
0.058 points, and mutants stay open. The stage figures are given in the
following table (OpenROAD, nominal extraction).

==========================================  ======================
Figure                                      R4
==========================================  ======================
port buffers, eco_edit                      104 in, 220 out
clock leaves buffered, eco_edit             14 leaves, 48 flops
nets rerouted, eco_edit / eco               824 / 3,582
eco_edit run time, with its antenna rounds  1,165 s
setup / hold WNS slow, before eco           +0.674 / -0.099 ns
hold WNS fast, before eco                   -0.051 ns
repair in eco                               90 buffers, 99 resized, 595 hold buffers, 1 pin delay cell
eco run time                                1,101 s
setup WNS slow / fast, final                +0.370 / +2.803 ns
hold WNS slow / fast, final                 +0.107 / +0.038 ns
wire length, final                          4.94 m
design area, utilization                    2,545,861 um2, 59%
==========================================  ======================

2. Sign-off
===========

The whole run passed 24 checks: lock, design, size, bench, placement,
structure, antenna, grid, coverage (98.5% of lines, 96.5% of branches),
equiv, crossings, macros, parasitics, corners, constrained, exceptions,
sdc, power, routing, gatesim (24 of 24), lvs (11 of 11), rtl (7 of 7),
drc (862 rules, no marker, 3,624 s) and goals. Slack and clocks now pass
on their items, and failed only because three pending rows of R2 no
longer matched a miss (the rows are gone). The timing at sign-off is
given in the following table (ns, worst of each kind, TNS 0 everywhere).

==========  ========  ========  ========
Mode        Corner    Setup     Hold
==========  ========  ========  ========
func        slow      +0.082    +0.112
func        typical   +2.390    +0.077
func        fast      +2.883    +0.030
shift       slow      +18.816   +0.112
shift       typical   +19.474   +0.077
shift       fast      +19.566   +0.030
==========  ========  ========  ========

Recovery passes in both modes at every corner, and removal in the
functional mode (the shift mode gives no removal item).
The worst setup path ends at ``u_acc3.u_macro/A_DIN[30]``, and the worst
hold path at the fast corner at ``u_ct_v.u_macro/A_DIN[58]``. Port
registers lie within 0.250 ns of the mean arrival, and the worst clock
pin slew at the typical corner is 119.8 ps. The failing checks are given
in the following table.

===========  ==============================================================
Check        Items
===========  ==============================================================
electrical   slew at six A_DIN pins of ``u_ct_h.u_macro``, worst A_DIN[55]
             0.8999 ns against 0.5952 (slow) and 0.5261 against 0.476
             (typical); capacitance at three SRAM outputs, worst
             ``u_spectrum.u_macro/A_DOUT[15]`` 73.25 fF against 64
ir           VDD 3.058% (36.7 mV) against 3% at ``macro_diode_547``,
             (2654.16, 343.98) um
mutants      25 of 30 (open, as before)
===========  ==============================================================

The project's scripts on the final netlist gave the following results.

===================  =====================================================
Script               Result
===================  =====================================================
scan shift           pass, chains of 2,568, 2,569, 2,568 and 2,568 flops
                     and one lockup latch; fails on the copy with one SCD
                     moved
reset X simulation   pass, RTL and final netlist
clock report         fails its bounds: flop skew 1.49 ns slow (0.683 fast),
                     skew 2.161 ns, SRAMs 1.124 ns ahead of the mean,
                     latest flop 4.222 ns; utilization 58.6%
power                pass: 92.74, 52.25 and 13.04 mW sustained, half and
                     idle; idle 14.1%, half 56.3%; 99.4% of flops gated
grid current         pass: Metal1 VDD at 71.3% of its DC limit, Via1 to
                     Via4 at 16.1%, TopVia1 at 11.5%
===================  =====================================================

The grid current check feeds the grid at every TopMetal1 strap node, so it
gives no current in TopMetal1 itself, and the drop that OpenROAD prints
with it (396 mV on VDD) is not used; sign-off's drop check reads 36.7 mV.

3. Diagnosis
============

The SRAM input pins over their slew limit are six A_DIN pins of
``u_ct_h``, which the eco's hold repair drives through delay cells
(sg13g2_dlygate4sd*_1) placed away from the macro: the hold repair inserts
after the parasitics were read, so it sees the new nets without wire, and
repair_design ran before it. The A_DOUT nets over 64 fF are long nets from
the macro, which repair_design did not buffer even with a 30% margin on
extracted parasitics. The VDD drop of 3.058% lies at the east end of the
accumulate channel, where R4's added buffers raised the current over R2's
2.969%.

4. Open
=======

A trial (R5) ran the eco on a copy of the same routed database by hand,
with the hold repair moved into the first pass and a sg13g2_buf_4 at each
SRAM output whose net spans over 200 um (85 of them); its scripts were not
kept. Sign-off's electrical, slack and clocks checks on it gave the
following, against R4:

================================  =====================  =====================
Item                              R4                     R5 trial
================================  =====================  =====================
SRAM A_DIN pins over slew, slow   6, worst 0.900 ns      9, worst 0.778 ns
SRAM outputs over 64 fF           3, worst 73.3 fF       0
setup, func, slow                 +0.082 ns              -0.049 ns at
                                                         ``u_acc3`` A_DIN[30]
hold, fast                        +0.030 ns              +0.037 ns
clock pins over 150 ps, typical   0                      1 (203 ps)
================================  =====================  =====================

So the SRAM output buffers clear the capacitance misses, but the hold
repair's place is not what drives the A_DIN slews, which stay on
``u_ct_h`` in both. In R4's final database each of those pins hangs on a
wire repeater that repair_design added as sg13g2_buf_1, driving about
395 um of wire to the macro:

.. code-block:: text

   A_DIN[55] net net22475 span 394.692 driver wire22479 sg13g2_buf_1
   A_DIN[51] net net22474 span 395.652 driver wire22478 sg13g2_buf_1

The repeater's own net has no extracted wire in the eco session, so it
looked lightly loaded. A second trial (R6) reran only the eco pass of R4
with sg13g2_buf_1 and sg13g2_buf_2 left out of repair_design, and
sign-off's electrical, slack and clocks checks on it gave:

================================  =====================  =====================
Item                              R4                     R6 trial
================================  =====================  =====================
SRAM pins over slew               6, worst 0.900 ns      0
SRAM outputs over 64 fF, slow     3, worst 73.3 fF       5, worst 73.3 fF
setup, func, slow                 +0.082 ns              +0.076 ns
hold, worst corner                +0.030 ns              +0.028 ns
clocks                            pass                   pass
================================  =====================  =====================

That change is now in the eco stage; it has had no whole sign-off run. The SRAM outputs need R5's buffers as well, and the drop at
the channel's east end needs a strap or a wider grid there, which is a new
power grid and a full rebuild.
