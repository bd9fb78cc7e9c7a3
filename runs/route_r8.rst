.. ==========================================================================
.. route_r8.rst : first rebuild from a clean checkout, and its setup eco
.. ==========================================================================

=================================================================
Runs R7 to R9: power grid fix, clean-checkout rebuild, setup eco
=================================================================

1. What changed since R4
========================

Three faults of R4 were read from its reports before these runs.

- IR drop (3.058%). In sign-off's voltage file of R4 the whole VDD rail at
  y = 343.98 um, from x = 1168 to 2657 um, sat at 1.1633 V, while every
  other VDD point was within 2.6 mV (0.22%) of 1.2 V. The rail had no via
  stack to the TopMetal1 straps that cross it: pdngen drops core-grid vias
  inside the macro grid's halo, and that rail is the top edge of the last
  row under u_acc2 and u_acc3. The same held for the VSS rails at
  y = 234.36 um (above u_acc0 and u_acc1) and 1459.08 um (under u_ct_h and
  u_ct_v): 63 crossings in all. Fix (commit 08d8d3c): the macro grid's halo
  is 19 um, 1 um inside the placement halo, and a new check
  (``flow/check_rails.tcl``, run by the pdn stage) fails on any rail and
  strap crossing of one net without a stack. On R4's grid it fails with
  22 VDD and 41 VSS crossings; on the new grid it reads 0 of 5,617 and
  0 of 5,728.
- SRAM outputs over 64 fF (three in R4). The first eco pass now puts a
  sg13g2_buf_4 at each SRAM output whose net spans over 200 um (84 of them
  on R4's routed database), as trial R5 did by hand.
- SRAM input slews: the eco leaves sg13g2_buf_1 and buf_2 out of its
  electrical repair since commit d00216b (trial R6).

2. Trial R7
===========

R7 ran the eco stages of commit 08d8d3c on a copy of R4's routed database
(R4's grid, so no IR figure), and sign-off's electrical, slack and clocks
checks alone on the result:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 102 s
   PASS  slack        39 of 39 items passed, 102 s
   FAIL  clocks       14 of 16 items passed, 235 s
           fail slew/func/typ_1p20V_25C: 155.43 ps (at most 150),
           u_cross_spectral.cs_pv[4]$_SDFF_PP1_/CLK; 1 of 10274 pins over

The leaf buffer of that flop, placed at the mean of its two far flops
(y = 339 and 606 um), fell inside u_acc2 and was legalized above it, so the
flop in the accumulate channel hung on 166 fF of wire round the macro.
Fix (commit d185711): the far flops of a leaf are grouped by place (60 um),
one buffer a group. The same trial with it gave 20 leaf buffers for 14 and:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 98 s
   PASS  slack        39 of 39 items passed, 99 s
   PASS  clocks       16 of 16 items passed, 228 s
   figures: period_ns=8.7 setup_slack_ns=0.20438 hold_slack_ns=0.019919

3. Run R8: clean checkout
=========================

R8 is ``make signoff`` in a fresh clone with an empty build folder: every
stage from synthesis to GDS, the whole ``signoff run`` and the project's
scripts. It started on commit 08d8d3c; its eco stages were stopped and run
again on d185711 (the stages up to detailed routing were kept, since their
inputs did not change). Stage figures (OpenROAD, nominal extraction):

=========================================== =========================
Figure                                      R8
=========================================== =========================
pdn: rail and strap crossings without stack 0 (VDD 5,617, VSS 5,728)
global route                                0 overflow, 6.65 m
setup / hold WNS after global route         +0.103 ns slow / +0.004 ns fast
eco_edit: port, leaf and SRAM output        324 port, 25 leaf, 84 SRAM
buffers
eco: repair                                 83 buffers, 108 resized,
                                            732 hold buffers
nets rerouted, eco_edit / eco               1,172 / 4,440
stage times (s)                             synth 50, place 318, cts 198,
                                            groute 307, route 1,633,
                                            eco_edit 1,518, eco 1,036
setup / hold WNS, final, slow               -0.855 / +0.138 ns
hold WNS, final, fast                       +0.051 ns
design area, utilization                    2,548,338 um2, 59%
=========================================== =========================

The sign-off run's lines:

.. code-block:: text

   FAIL  electrical   19 of 21 items passed, 188 s
           fail pending/slew/*: nothing fails under the pending row
           fail pending/capacitance/*: nothing fails under the pending row
   FAIL  slack        38 of 39 items passed, 192 s
           fail setup/func/slow_1p08V_125C: -1.0494 ns (at least 0),
           u_cross_spectral.round_up_bits[1]$_DFF_P_/Q to
           u_cross_spectral.cs_pv[26]$_SDFF_PP1_/D; 1 of 21558 endpoints miss
   FAIL  ir           2 of 3 items passed, 585 s
           fail pending/drop/VDD: nothing fails under the pending row
   PASS  lvs          11 of 11 items passed, 777 s
   PASS  drc          3 of 3 items passed, 2840 s
   SIGNOFF FAIL kokomo_spp (not signed off): 24 passed; failed: ir, slack,
   electrical; open: mutants

So electrical (worst SRAM input slew 0.5909 ns against 0.5952, worst SRAM
output 58.65 fF) and IR (VDD 0.110%, VSS 0.102%) now pass on their items;
they failed only on their R4 pending rows, which are removed. Hold passes
everywhere (worst +0.037 ns, fast, both modes), clocks pass (port skew
0.257 ns, clock slew 116.4 ps), routing has no violation, DRC no marker
(862 rules) and LVS 11 of 11. The project's scripts: scan shift passes
(2,568, 2,569, 2,568 and 2,568 flops, one lockup latch; the broken copy
fails), reset X passes, power passes (92.82, 52.30 and 13.05 mW, idle
14.1%, half 56.3%, 99.4% of flops gated), grid current passes (Metal1
24.2% of its DC limit, down from 71.3% in R4, now that every rail is fed at
every strap), and the clock report misses its own bounds as before.

4. Diagnosis of R8's setup miss
===============================

The one failing endpoint, from the final stage's path report:

.. code-block:: text

   2  0.106  0.300  0.433  11.238 v _109899_/X (sg13g2_a21o_2)
   1  0.141  0.735  1.345  12.583 v hold22618/X (sg13g2_dlygate4sd3_1)
                  0.738  0.037  12.620 v u_cross_spectral.cs_pv[26]$_SDFF_PP1_/D
                                 -0.855   slack (VIOLATED)

The flop sits in the accumulate channel (y = 336 um) and its logic above
u_acc2 (y = 590 um). The eco's hold repair put the delay cell beside the
driver, and it was sized on an estimated straight wire; the routed wire
goes round the macro (141 fF), and the cell took 1.35 ns. Hold through
that cell was +0.56 ns at the fast corner, so the cell was not needed at
its full delay.

Fix (commit 3099c25): a last eco stage, ``eco_setup``, extracts the eco
result and, for each endpoint under 0.30 ns of setup, swaps the delay cells
of its worst path to sg13g2_buf_4 (narrower, so nothing moves), the slowest
first, while the worst hold through each stays at 0.10 ns or more with
scan_en free. On R8's database:

.. code-block:: text

   swap hold22618 sg13g2_dlygate4sd3_1 -> sg13g2_buf_4 on
        u_cross_spectral.cs_pv[26]$_SDFF_PP1_/D: setup -0.855 -> 0.252 ns,
        hold through it 0.159 ns
   swap hold22617 sg13g2_dlygate4sd3_1 -> sg13g2_buf_4 on
        u_cross_spectral.cs_pv[26]$_SDFF_PP1_/D: setup 0.252 -> 0.771 ns,
        hold through it 0.195 ns
   delay cells swapped to sg13g2_buf_4: 2, kept for hold: 0
   nets rerouted: 4

The stage's own slow setup WNS went from -0.855 to +0.497 ns, with hold
unchanged (+0.138 ns slow, +0.051 ns fast).

5. Run R9: clean checkout with the setup eco
============================================

R9 is ``make signoff`` again in the same clone, on commit 053147b (the
eco_setup stage, and the pending rows of R4 for electrical and IR
removed). The stages up to ``eco`` were kept from R8, since their inputs did
not change; ``eco_extract``, ``eco_setup``, ``final`` and ``gds`` ran, then
the whole sign-off run and the project's scripts. eco_setup swapped the same
two cells as on R8's database (own slow setup +0.497 ns, hold +0.138 ns
slow and +0.051 ns fast). The sign-off run's lines:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 190 s
   PASS  slack        39 of 39 items passed, 194 s
   OPEN  mutants      1 of 2 items passed, 230 s
   PASS  clocks       16 of 16 items passed, 369 s
   PASS  ir           2 of 2 items passed, 617 s
   PASS  lvs          11 of 11 items passed, 804 s
   PASS  drc          3 of 3 items passed, 2862 s
   SIGNOFF OPEN kokomo_spp (not signed off): 27 passed; open: mutants

Timing at sign-off (ns, worst of each kind, TNS 0 everywhere):

==========  ========  ========  ========
Mode        Corner    Setup     Hold
==========  ========  ========  ========
func        slow      +0.382    +0.168
func        typical   +2.386    +0.100
func        fast      +2.881    +0.037
shift       slow      +18.769   +0.179
shift       typical   +19.475   +0.100
shift       fast      +19.566   +0.037
==========  ========  ========  ========

The worst setup path at the slow corner ends in the FFT's twiddle stage
(``u_fft.g_stage[3].g_twiddle``); the worst hold at the fast corner is a
scan path from ``scan_in[1]`` in both modes. Port registers lie within
0.257 ns of the mean arrival, the worst clock pin slew at the typical
corner is 116.4 ps, the worst SRAM input slew is 0.5909 ns against 0.5952
and the worst SRAM output load 58.65 fF against 64. IR drop is 0.110% on
VDD and 0.102% on VSS. DRC has no marker (862 rules) and LVS passes 11 of
11 items. Wire length is 4.94 m, utilization 58.6%.

The project's scripts on R9's final netlist:

===================  =====================================================
Script               Result
===================  =====================================================
scan shift           pass, chains of 2,568, 2,569, 2,568 and 2,568 flops
                     and one lockup latch; fails on the copy with one SCD
                     moved
reset X simulation   pass, RTL and final netlist
clock report         fails its bounds: flop skew 1.46 ns slow (0.688
                     fast), skew 2.147 ns, SRAMs 1.131 ns ahead of the
                     mean, latest flop 4.206 ns; utilization 58.63%
power                pass: 92.82, 52.30 and 13.05 mW sustained, half and
                     idle; idle 14.1%, half 56.3%; 99.4% of flops gated
                     (10,216 of 10,273)
grid current         pass: Metal1 VDD at 24.2% of its DC limit, Via1 at
                     5.9%
===================  =====================================================

6. Open
=======

- mutants: 25 of 30 caught against 26 (unchanged; see the mutant record).
- The project's clock report misses its own bounds as in R4: each clock
  gate is a sink of the register tree, so every gated branch adds its own
  depth behind the free-running flops. Sign-off's clocks check (port skew,
  slew) passes.
- The worst SRAM input slew (0.5909 ns against 0.5952 at the slow corner)
  has 4 ps of room.
- The eco_setup stage was seen to act on R8's database only; on R9 it found
  the same two cells, and no other design has exercised it.
