.. ==========================================================================
.. route_r10.rst : clock tree rework and the lighter routed eco
.. ==========================================================================

===================================================
Runs R10a and R10b: clock tree rework, lighter eco
===================================================

1. Cause
========

R8's record and the project's clock report of R9 gave the cause of the
clock tree's spread: each clock gate is a sink of the register tree, so
every gated branch adds its own depth behind the free-running flops. R9's
final tree had 3,130 buffers on ``clk`` for 10,186 flops (2,928 from the
tree builder), and its report read at the slow
corner a flop skew of 1.46 ns (bound 0.5), a latest flop at 4.206 ns
(bound 3.0), and the SRAMs 1.131 ns ahead of the mean (bound 0.5).

The same report on R9's placement, with placement parasitics (trials, no
record of their own), split the spread as follows:

====================================================  ==================
Tree on R9's placement, slow corner, estimate          Register arrivals
====================================================  ==================
stock tree after the post-tree steps                   2.237 to 4.183 ns
gates at their registers' centroid, macro clustering   2.161 to 3.428 ns
the same with buffers every 400 um                     1.795 to 2.930 ns
the same, then repair_clock_nets at 300 um             1.964 to 3.448 ns
                                                       (313 buffers on
                                                       192 wires)
the same without repair_clock_nets                     1.800 to 3.151 ns
and the branch padding of clock_balance.tcl            2.726 to 3.134 ns
                                                       (742 cells)
====================================================  ==================

The spread inside one gate's group was 0.609 ns on the stock tree: the gate
stood where the tree builder had put it, far from most of its registers.

2. Changes (commit 6774083)
===========================

- ``flow/cts.tcl`` moves each clock gate to the centroid of its registers,
  builds the tree with a macro clustering of 8 within 150 um and a buffer
  every 400 um, and drops repair_clock_nets, whose 300 um buffers on the
  trunks made late branches later. SRAM clock pins go onto the nearest
  ungated leaf net of the tree. Leaf buffers for far flops (slew over
  0.17 ns at the slow corner) move here from the eco.
- ``flow/clock_balance.tcl`` pads early branches top-down into a window of
  0.30 ns below the latest register: delay cells behind the gates, and on
  SRAM clock pins sg13g2_buf_2 only, to 0.25 ns before the window.
- The repair step after the tree buffers the ports (buffer_ports) and every
  SRAM pin whose net spans over 150 um (inputs and outputs, sg13g2_buf_4),
  before repair_design, so that the routed eco does not add them.
- Global route repairs hold with a margin of 0.08 ns, with both corners
  loaded.

3. Run R10a: SRAM clock pins padded with delay cells
====================================================

The first version padded the SRAM clock pins to the middle of the window
with delay cells. At global route, setup was -1.152 ns at the slow corner:
hold repair had put seven sg13g2_dlygate4sd3_1 into ``u_acc0``'s A_DIN
paths. The SRAM clock arrived at 2.591 ns slow against a launch at 3.250
ns, but at the fast corner at 1.258 ns against 1.075 ns at the flops, since
the delay cells scale less with the corner than the buffers; the A_DIN hold
need at the fast corner was then about 0.4 ns. The tree step had put in 950
hold buffers. The run was stopped in detailed routing. The committed
version pads SRAM clock pins with buffers only, to 0.25 ns before the
window.

4. Run R10: whole build from an empty build folder
===================================================

R10 is the committed version: every stage from synthesis to GDS in an empty
build folder on a new machine, in the repository's checkout at commit
88e34a4 (flow files as in 6774083), then ``make views-timing``, the
partial ``signoff run --record`` that renewed the recorded figures, the
whole ``signoff run --release --record`` and the project's scripts. An
earlier start of the same commit on the previous machine was cut off by a
machine stop after eco_edit; its figures up to there were the same as
R10's. A second build of the same commit in a fresh clone with an empty
build folder ran beside it (section 7).

Stage figures (OpenROAD; slow setup and hold at both corners, ns):

==============================================  ==============================
Stage                                           R10
==============================================  ==============================
cts: gates moved to their registers             192
cts: SRAM pin, port buffers                     617 SRAM pin (buf_4), 254 input
                                                and 220 output port buffers
cts: balance cells, register window (estimate)  548, 2.889 to 3.250 ns
cts: hold buffers                               391 (R9: 719)
cts timing                                      setup +0.405, hold +0.094 slow,
                                                -0.003 fast
groute: hold buffers, overflow                  511, 0
groute timing                                   setup +0.102, hold +0.164 slow,
                                                +0.068 fast
route, extracted (before eco_edit)              setup +0.714, hold -0.085 slow,
                                                -0.090 fast (TNS -0.871)
eco_edit                                        31 leaf buffers, 0 SRAM output
                                                and 0 port buffers, 215 nets
                                                rerouted
eco                                             77 buffers, 109 resized (176
                                                slew misses), 468 hold buffers
                                                on 339 endpoints, 3,191 nets
                                                rerouted
eco, extracted                                  setup -0.238, hold +0.115 slow,
                                                +0.009 fast
eco_setup                                       7 delay cells to buf_4, 2 kept
                                                for hold, 14 nets rerouted;
                                                setup +0.439
final                                           setup +0.439, hold +0.115 slow,
                                                +0.009 fast; design area
                                                2,545,299 um2, 59%
==============================================  ==============================

Stage times (s): synth 133, place 718, cts tree 432, cts repair 185,
groute 831, route 2,910, eco_edit 2,398, eco 2,227, eco_setup 1,248,
final 190, gds 24. The fresh-clone build ran on seven other cores at the
same time, and route took 2,910 s against 1,271 s in the cut-off start on
the previous machine, which ran alone; the eco stage times are not
comparable with R8's for the same reason.

5. Clock tree before and after
==============================

R9's figures are those of its clock report and power reports (R9's tree is
R8's); R10's come from ``make clock-report`` and the power reports of
``make views`` on R10's final database with its SPEF.

=====================================  ==============  ==============  =========
Figure                                 R9              R10             Bound
=====================================  ==============  ==============  =========
tree buffers and delay cells (clk)     3,130           3,307 (548 of
                                                       them pads)
clock gates (clk, ring_clk)            186, 6          186, 6
flop skew, slow / fast (ns)            1.460 / 0.688   0.833 / 0.351   0.50
skew, slow (ns)                        2.147           0.932           1.00
SRAMs ahead of the mean, slow (ns)     1.131           0.389           0.50
latest flop, slow (ns)                 4.206           3.209           3.00
mean insertion clk, slow / fast (ns)   3.190 / 1.395   2.666 / 1.154
clock network, idle (mW, share)        7.954 (60.9%)   7.097 (56.2%)
clock network, sustained (mW)          44.295          42.411
idle / sustained, standard cells       14.1%           13.8%           15%
setup WNS, slow, sign-off (ns)         +0.382          +0.205
hold WNS, fast, sign-off (ns)          +0.037          +0.0004
=====================================  ==============  ==============  =========

The flop skew and the latest flop still miss the report's own bounds; the
whole skew and the SRAM offset now meet theirs.

6. What the routed eco does now
===============================

=====================================  ==============  ==============
Figure                                 R8              R10
=====================================  ==============  ==============
port buffers in the routed eco         324             0
SRAM output buffers                    84              0
clock leaf buffers                     25              31
hold buffers                           732             468
slew repair                            83 buffers,     77 buffers,
                                       108 resized     109 resized
nets rerouted, eco_edit / eco          1,172 / 4,440   215 / 3,191
=====================================  ==============  ==============

Port and SRAM buffering left the routed eco entirely. Hold repair did not:
global route left +0.068 ns at the fast corner with a margin of 0.08 ns,
but the extracted routed design read -0.090 ns on 339 endpoints, so the
eco still put in 468 hold buffers. The eco's hold cells on ``u_acc0``'s
A_DIN paths cost setup again (-0.238 ns), which eco_setup took back.

7. Sign-off and the project's scripts
=====================================

Sign-off's figures were first recorded by a partial run on commit f040209
(``signoff run ... --only bench,size,slack,power,routing,exceptions,
constrained,placement,goals,rebuilt,record --record``), committed as
6984285, since a release run compares its figures with the record and may
not write it. The release run on 6984285, ``signoff run
signoff/kokomo_spp.toml --release``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  mutants      2 of 2 items passed, 580 s
   PASS  electrical   19 of 19 items passed, 635 s
   PASS  slack        39 of 39 items passed, 650 s
   PASS  clocks       16 of 16 items passed, 1021 s
   PASS  power        4 of 4 items passed, 1292 s
   PASS  ir           2 of 2 items passed, 1588 s
   PASS  lvs          11 of 11 items passed, 1998 s
   PASS  drc          3 of 3 items passed, 2046 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kokomo_spp: 31 passed; not applicable: frozen, levels, faults

(Lines of the other 22 passing checks left out.) Its DRC ran 590 KLayout
rules with no marker; for a release of over 10,000 cells it left out the
kit's extra rules and density, which R9's whole run (862 rules) had run.

Timing at sign-off (ns, worst of each kind, TNS 0 everywhere):

==========  ========  ========  ========
Mode        Corner    Setup     Hold
==========  ========  ========  ========
func        slow      +0.205    +0.144
func        typical   +2.420    +0.063
func        fast      +2.883    +0.0004
shift       slow      +17.933   +0.144
shift       typical   +19.436   +0.063
shift       fast      +19.574   +0.0005
==========  ========  ========  ========

The worst setup path ends at ``u_acc0.u_macro/A_DIN[19]`` (from
``u_accumulator.write_select[1]``), the worst hold path at
``u_acc2.u_macro/A_DIN[53]`` (from ``u_accumulator.g_pair[1].hold_sums[53]``)
in both modes. In the clock report ``u_acc0``'s clock pin sits 0.221 ns
before the mean at the slow corner and ``u_acc2``'s 0.143 ns after it (0.084
fast): the first costs setup into the macro, the second hold. Port
registers lie within 0.280 ns of the mean (bound 0.5), the worst clock slew
at the typical corner is 108.4 ps, the worst SRAM input slew is 0.541 ns
against 0.5952 at the slow corner (``u_acc2`` A_ADDR[0], 54 ps of room; R9
had 4 ps) and the worst SRAM output load 34.59 fF against 64. IR drop is
0.166% on VDD and 0.130% on VSS. Wire length is 4.94 m, utilization 58.6%.

The project's scripts on R10's final netlist:

===================  =====================================================
Script               Result
===================  =====================================================
scan shift           pass, chains of 2,568, 2,569, 2,568 and 2,568 flops
                     and one lockup latch; the copy with one chain broken
                     fails
reset X simulation   pass, RTL and final netlist
clock report         fails its bounds: flop skew 0.833 ns slow (bound 0.5)
                     and latest flop 3.209 ns (bound 3.0); skew 0.932 ns,
                     SRAMs 0.389 ns ahead of the mean pass
power                pass after the counting fix (section 1 of the power
                     record): 91.38, 51.38 and 12.62 mW; idle 13.8%, half
                     56.2%; 99.4% of flops gated
grid current         pass: Metal1 VDD at 33.6% of its DC limit, Via1 at
                     8.2% (R9: 24.2% and 5.9%)
views read-back      fails at the slow corner: outputs differ from flat
                     timing by up to +95.3 ps in setup and -86.1 ps in
                     hold, against 50 ps; inputs within 2 ps; the fast
                     corner passes (worst 23.8 ps); the LEF pin check passes
===================  =====================================================

8. Fresh clone
==============

The same commit (88e34a4) was built a second time in a fresh clone with an
empty build folder, on seven other cores of the same machine, with
``make gds`` and then, on 6984285, ``make views-timing``. Every database
from synthesis to ``final.odb``, the final netlist, DEF and SPEF (but for
its date line), the LEF, both Liberty views and the netlist view are
byte for byte the same as R10's. The GDS files differ in 1,614 bytes, all
in the date fields of the library and structure records. The whole
sign-off run and the power runs were not repeated there; the figures of
this record hold for that build as they stand.

9. Open
=======

- The read-back check of the views fails at the slow corner (95 ps against
  50 ps, outputs only). On ``pt_out_valid`` (setup, slow corner) the
  read-back's 95 ps split into 85 ps of launch and 9 ps of capture. The
  read-back top's sg13g2_buf_4 drives the view's clock pin (0.1639 pF) in
  0.229 ns, where flat timing drives the block's clock net (0.184 pF) in
  0.261 ns (32 ps), and the view's arc from the clock pin (4.672 ns) is
  53 ps shorter than the flat path from the pin (4.725 ns). The arcs are
  written with an ideal clock port, while the flat root buffer sees the
  0.30 ns slew of the driven port: that is the likely cause, not yet
  mended. Flat timing with the clock port's driving cell left out gives a
  slack within 4 ps of the driven one (1.907 against 1.903 ns), but that
  moves launch and capture alike and so says nothing of the view. R9's views passed with a worst of +47.8 ps on
  ``ring_out_valid``. A change that makes the view's reference register
  the SDC's own was tried on the slow view and moved the rising-edge
  insertion by under 0.1 ps (the falling edge by up to 45 ps), so it is
  not the cause of the rising-edge outputs' miss; the change was not
  kept.
- The project's clock report misses two of its bounds (flop skew and the
  latest flop), as in section 5.
- Setup (+0.382 to +0.205 ns) and hold (+0.037 to +0.0004 ns) margins were
  traded away against R9, both on SRAM data inputs whose clock pins sit on
  either side of the mean.
- The routed eco still puts in 468 hold buffers: hold repair at global
  route did not hold up after extraction (+0.068 ns estimated, -0.090 ns
  extracted, at the fast corner).
