.. ==========================================================================
.. route_r12.rst : clock balance in two passes, in make's chain
.. ==========================================================================

==================================================
Run R12: clock balance in two passes after routing
==================================================

1. Cause
========

R11 (record ``route_r11.rst``) balanced the registers of ``clk`` once on
eco_edit's extracted wires and missed the clock report's flop skew bound by
3 ps. Its first pass expected the registers at 2.520 to 2.936 ns at the
slow corner, but the extracted eco_clock database read 2.490 to 2.955 ns.
The late end was the accumulator's product2 branch: the pass took out
``clkbuf_0_u_accumulator.product2_clk`` and counted its own delay (0.234 ns)
as the gain, but the gate's drive buffer then drove the merged 1,088 um net,
and the branch came out about 0.08 ns later than expected. A scratch run
of the same script on R11's extracted eco_clock database (the edits only,
with no routing) took out the 0.28 ns delay cell then above that branch and
expected 2.520 to 2.933 ns: an estimate made on extracted wires corrects the
one made before.

2. Change
=========

``flow/eco_clock.tcl`` runs twice in make's chain, between eco_edit and
eco (commit ``2c83430``): pass 1 (stage eco_clock) on eco_edit's database
and SPEF, pass 2 (stage eco_clock2, ``ECO_CLOCK_PASS=2``) on pass 1's
database and its own extraction. The script itself is R11's; eco reads
eco_clock2's database. No other flow file changed.

3. Run
======

R12 ran ``make gds`` on commit ``2c83430`` in the build folder of R11, a
copy of R10's build folder whose stages after eco_edit R11 had rebuilt.
Every stage up to eco_edit was R10's and was not redone (their inputs are
unchanged). Pass 1 was redone, because its script file had changed, and
wrote a database equal byte for byte to R11's (same MD5), so its
extraction was kept.

=========================  =============================================
Stage                      Result
=========================  =============================================
eco_clock (pass 1)         as R11: 2 pad cells upsized, 23 cells
                           bypassed, 137 pad cells in 132 groups; 1,132 s
eco_clock2 (pass 2)        0 upsized, 2 cells bypassed (the 0.28 ns delay
                           cell and a 0.14 ns buffer above the product2
                           branch), 35 pad cells in 35 groups, 109 nets
                           rerouted; expected 2.520 to 2.933 ns; 1,178 s
eco_clock2 extracted       flop skew 0.416 ns, latest flop 2.933 ns, skew
                           0.671 ns, SRAMs -0.403 ns (clock report,
                           slow corner)
eco                        76 buffers inserted, 107 cells resized, 415
                           hold buffers, 2,850 nets rerouted, 3 diodes;
                           2,431 s (R11: 76, 108, 416, 2,854)
eco_setup                  3 hold delay cells on ``u_acc0`` A_DIN[23] and
                           A_DIN[31] swapped to sg13g2_buf_4, 1 kept for
                           hold, 6 nets rerouted; 1,093 s
=========================  =============================================

4. Clock report
===============

The project's clock report (``make clock-report``) on R12's final database
with its SPEF passes every bound. Against R10 and R11:

===============================  ========  ========  ========
Figure                           R10       R11       R12
===============================  ========  ========  ========
flop skew, slow (bound 0.5)      0.833     0.503     0.404
flop skew, fast                  0.351     0.269     0.252
latest flop, slow (bound 3.0)    3.209     2.982     2.916
skew, slow (bound 1.0)           0.932     0.727     0.642
SRAMs ahead of the mean, slow    -0.389    -0.393    -0.393
SRAMs after the mean, slow       .         .         +0.131
mean insertion, slow             2.666     2.648     2.667
mean insertion, fast             1.154     1.146     1.154
clk tree buffers (report)        .         .         3,454
===============================  ========  ========  ========

The routed repair after eco_clock2 moved the registers by at most
0.017 ns at the late end (2.933 to 2.916 ns) and left the flop skew at
0.404 ns (0.416 ns on eco_clock2's extraction). The clock tree of ``clk``
has 3,454 buffers and delay cells and 186 clock gates for 10,186 flops and
7 SRAMs.

The Liberty views of R12 carry a clock insertion of 2.339 to 2.585 ns
(slow) and 1.027 to 1.135 ns (fast) on ``clk``, against R10's 2.335 to
2.581 and 1.025 to 1.133 ns.

5. Sign-off
===========

The figures were recorded with ``signoff run signoff/kokomo_spp.toml
--only rebuilt,size,bench,placement,slack,power,exceptions,constrained,routing,goals
--record`` on commit ``12a78ea`` (``runs/signoff.csv`` in ``309f4ff``).
``signoff run signoff/kokomo_spp.toml --release`` on commit ``9dec3e3``,
with the pending list empty, read SIGNOFF PASS: 31 checks passed, with
frozen, levels and faults not applicable (50 minutes, 8 cores). Its DRC ran
590 KLayout rules with no marker; the release bars leave out the kit's
extra rules for a design over 10,000 cells, and density was not checked
(sign-off's note).

=========  =======================  ==========  ==========  ==========
Mode       Check                    R10         R11         R12
=========  =======================  ==========  ==========  ==========
func       setup, slow              +0.205      +0.103      +0.142
func       setup, typical           +2.420      +2.429      +2.424
func       setup, fast              +2.883      +2.889      +2.885
func       hold, slow               +0.144      +0.165      +0.147
func       hold, typical            +0.063      +0.089      +0.072
func       hold, fast               +0.0004     +0.030      +0.0206
shift      setup, slow              +17.933     +17.933     +17.933
shift      hold, fast               +0.0005     +0.030      +0.0206
=========  =======================  ==========  ==========  ==========

R12's worst setup path runs from ``u_accumulator.write_select[1]`` to
``u_acc0`` A_DIN[31], and its worst hold path from
``u_accumulator.product2_ph[14]`` to ``u_acc2`` A_DIN[14], the same SRAM
inputs as in R10 and R11. Setup is 0.06 ns below R10's and 0.24 ns below
R9's; hold is 0.02 ns above R10's and 0.016 ns below R9's. Other figures of
the release run: port registers within 0.167 ns of the mean arrival (R10
0.280), clock slew 104.0 ps at the typical corner, worst SRAM input slew
0.520 ns on ``u_acc2`` A_ADDR[6] against 0.5952 ns (75 ps of room), IR drop
0.167% VDD and 0.128% VSS, LVS 11 of 11, 0 router violations, wire length
4.94 m, mutants 26 of 30 (19 of 20 in control logic), coverage 98.5% of
lines and 96.5% of branches.

The whole run without the release bars, ``signoff run
signoff/kokomo_spp.toml`` on commit ``d136c90`` (flow and views as
``9dec3e3``; 6 cores), also read SIGNOFF PASS, 31 checks passed, with the
same timing figures. Its DRC ran 862 KLayout rules, the kit's extra rules
included, with no marker, in 6,381 s; density was not checked (sign-off's
note; an earlier version of this record said that it was).

6. Project scripts
==================

The project's scripts ran on R12's final database and netlist, on commit
``12a78ea`` (clock report, scan shift, reset X, power, grid current and
view read-back, in that order, 08:10 to 08:51 UTC):

===================  =====================================================
Script               Result
===================  =====================================================
clock report         pass: flop skew 0.404 ns slow and 0.252 ns fast,
                     latest flop 2.916 ns, skew 0.642 ns, SRAMs -0.393
                     to +0.131 ns from the mean
scan shift           pass: four chains, 2,568 to 2,569 flops
reset X              pass
power                pass: 91.699, 51.527 and 12.586 mW; idle 13.7%, half
                     56.2%; clock network 42.747 mW sustained and
                     7.064 mW at idle (56.1% of idle); 99.4% of flops
                     gated (record ``power_final.rst``)
grid current         pass: Metal1 VDD at 23.3% of its DC limit, Via1 to
                     Via4 at 7.3%
views read-back      pass on R12's own views: worst +22.9 ps setup
                     (``rst_n``) and -14.8 ps hold slow, -16.8 ps setup
                     and +15.2 ps hold (``scan_en``) fast
===================  =====================================================

7. Status
=========

R12 closes the clock report, and with it every project script, on a
layout that passes the release run. What it leaves:

- setup at the slow corner (+0.142 ns) and hold at the fast corner
  (+0.0206 ns) stay below R9's margins (+0.382 and +0.037 ns), both on SRAM
  data inputs;
- the routed eco still inserts 415 hold buffers and reroutes 2,850 nets;
- R12's stages after eco_edit ran in a build folder that held R10's
  earlier stages; R12 was not rebuilt in a fresh clone with an empty build
  folder (the whole sign-off run was made on it, as above, but not
  through ``make signoff`` from a clean checkout).
