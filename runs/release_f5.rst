.. ==========================================================================
.. release_f5.rst : release 1.2 built from a fresh clone; runs F4, E1, E2
.. ==========================================================================

=====================================================================
Run F5: release 1.2 from a fresh clone; rehearsal F4, changes E1, E2
=====================================================================

1. Runs
=======

F4 was a rehearsal of the clock balance fix of commit ``3d5918d`` on a copy
of F3's build folder, redone from the eco_clock stage. Its eco_clock stage
printed one late gate driver sized alone, two clock cells bypassed, a pad
floor of 1.997 ns and an expected register window of 1.987 to 2.467 ns with
three pad groups and one chain for each wholly early branch. The machine
was then replaced, and F4's build folder was lost before its later stages
ended, so F4 gives no other figure.

F5 is ``make signoff`` in a fresh clone of commit ``3d5918d`` with no build
folder and an empty ``HOME``, started at 06:50 UTC on 26 December on a new
machine, pinned to eight cores with OpenROAD at its 8 threads. It ran from
synthesis to the project's checks without a stop and was not advanced:
every layout stage ran on ``3d5918d``. Its stage times are given in the
following table beside F3's (another machine of the same kind).

=================  ========  ========
Stage              F3 (s)    F5 (s)
=================  ========  ========
spares             13        8
cts tree           546       305
cts repair         146       81
global route       4,117     2,679
route              2,512     1,353
eco_edit           740       437
eco_clock          860       508
eco_clock2         813       434
eco                1,658     946
eco_setup          776       397
final              126       67
power runs         .         778
=================  ========  ========

Global route again spent most of its time in hold repair (251 endpoints,
2 hold buffers), as in F3. Before eco_clock, F5's figures equal every
one that F3's record gives (cts repair: 500 hold buffers; global route:
1,404 slew violations, 663 buffers in 579 nets, setup +0.111 ns slow and
hold +0.040 ns fast), since no layout-stage input changed between F3's
commits and ``3d5918d`` before eco_clock; F5's cts repair also repaired
296 slew violations with 385 buffers.

After the layout, ``make views-timing`` wrote the Liberty views, which were
committed in ``8966d71`` (``make views-install`` in the clone, into the
project's checkout; the LEF is byte-equal to release 1.0's). The clone's
own ``signoff run --record`` was then stopped, since its checkout held the
old views; ``make signoff`` therefore ended with ``failed: spare_reach
signoff``, where ``spare_reach`` is the listed miss of section 3. F5's
figures were recorded by ``signoff run --only
bench,size,placement,routing,power,slack,exceptions --record`` from the
project's checkout with its build folder linked to F5's (``be15a2b``), and
the release run ran on the same commit and build (section 8).

2. Clock balance
================

F3's ``clk`` flop skew at the slow corner was 0.603 ns against the
project's bound of 0.5 ns. Its latest registers, the sums of
``u_accumulator.g_pair[0]`` under the clock gate ``u_hold_gate``, sat below
a gate driver (``u_cell_drive``) that stayed ``sg13g2_buf_8`` (F2:
``sg13g2_buf_16``) on a 1,422 um net with five loads, so the slow slew at
its leaf drivers' inputs made them 0.08 ns slower. The first balance round
had sized it up together with two other drivers, the global latest register
elsewhere got 6 ps later, and the round undid all three. Commit ``3d5918d``
tries each driver that such an undo left on its own (kept when the latest
register below it is at least 5 ps earlier and no register anywhere gets
later), and pads the early branches up to a floor that follows the latest
register (the latest less a goal of 0.47 ns), with one chain for each wholly
early branch. F5's balance passes printed the following.

=========================================  ==================  ==================
Figure                                     eco_clock           eco_clock2
=========================================  ==================  ==================
registers before (ns)                      1.950 to 2.658      .
late drivers sized up, in rounds / alone   28 / 1              0 / 0
clock cells bypassed                       2                   0
pad floor (ns)                             1.997               1.996
branch pad cells / group pad cells         29 / 3              2 / 2
expected registers after the pass (ns)     1.987 to 2.467      1.987 to 2.466
=========================================  ==================  ==================

The driver sized alone was ``u_accumulator.g_pair[0].u_hold_gate.u_cell_drive``
(``sg13g2_buf_8`` to ``sg13g2_buf_16``, latest register below it 2.536 to
2.467 ns). The clock report on F5's final database (``make clock-report``,
sign-off's capacitance scale at each corner) gives the following, against
F2's and F3's reports.

=================================  ============  ============  ============
Figure                             F2            F3            F5
=================================  ============  ============  ============
``clk`` flop skew, slow (ns)       0.479         0.603         0.479
``clk`` flop skew, fast (ns)       .             0.282         0.241
``clk`` insertion, slow (ns)       1.801-2.465   1.742-2.562   1.747-2.464
``clk`` latest flop, slow (ns)     2.465         2.562         2.464
SRAM offsets, slow (ns)            -0.352 to     -0.399 to     -0.399 to
                                   -0.147        -0.131        -0.130
``ring_clk`` flop skew, slow (ns)  .             .             0.449
clk tree cells                     2,186         2,132         2,146
verdict                            PASS          FAIL          PASS
=================================  ============  ============  ============

Every bound of the clock report passes on F5 (CLOCK REPORT PASS), and the
clk tree has 2,146 buffers and delay cells (bound 2,200) and 186 clock
gates.

3. Spare cells
==============

F5's spares stage placed 120 groups, with F3's area, cover and regions.
The census of the final database against the spares stage (``make
spare-census``) passed:
all 1,920 spare cells kept their master, place, orientation, placement
status, supplies and connections, all 120 groups are complete, they take
29,829 um^2, 1.89% of the final cell area of 1,579,700 um^2, and the worst
logic cell is 178.0 um from its nearest group
(``u_accumulator.g_pair[1].save_sums[25]``). The register node (131
flops), the result output register (34) and the tile framing (29) each
have at least two complete groups within 100 um of every register; the
moments' special-code registers (142, spread over 1.6 mm) have none at the
worst. The cells by kind and the groups by region are given in the
following tables.

====================  =====
Cell                  Count
====================  =====
``sg13g2_sdfrbpq_1``  240
``sg13g2_inv_1``      120
``sg13g2_buf_1``      120
``sg13g2_nand2_1``    240
``sg13g2_nor2_1``     240
``sg13g2_xor2_1``     120
``sg13g2_mux2_1``     120
``sg13g2_a21oi_1``    120
``sg13g2_o21ai_1``    120
``sg13g2_tiehi``      120
``sg13g2_tielo``      360
====================  =====

====================  ======
Region                Groups
====================  ======
``u_corner_turn``     20
``u_accumulator``     19
``u_recohere``        19
``u_cross_spectral``  16
``u_fft``             15
``u_result_out``      9
``u_moments``         7
``u_ring_node``       6
``u_passthrough``     2
``u_tile_in``         1
no register near      6
====================  ======

The reach of a change (``make spare-reach``) fails as in F3: 88.6% of the
105,586 logic cells have six complete groups within 400 um, and the worst
has its sixth at 561.2 um (``output20712``). By unit, every register of
``u_regs``, ``u_result_out`` and ``u_ring_node`` has them; the accumulator
has 69.6%. The row ``spare_reach`` of ``signoff/pending`` stands. The
spare cells draw 0.0003 mW in each power run.

4. Slew and hold repair after routing
=====================================

The routed stages are compared in the following table; timing is the
flow's own reading of the final database with sign-off's corner
parasitics.

==================================  ==========  ==========  ==========
Figure                              F2          F3          F5
==================================  ==========  ==========  ==========
eco slew violations repaired        302         17          17
eco buffers for slew                124         16          16
eco hold endpoints                  116         132         118
eco hold cells                      86          93          78
eco_setup hold top-up cells         0           2           0
routed hold cells, total            86          95          78
nets rerouted, eco                  2,094       653         578
hold cells, final database          712         830         813
setup, slow (ns)                    +0.529      +0.542      +0.539
hold, slow (ns)                     +0.189      +0.187      +0.168
hold, fast (ns)                     +0.060      +0.061      +0.061
==================================  ==========  ==========  ==========

5. Power and grid
=================

The power runs on F5's final netlist with its SPEF (``make views``) read
POWER PASS with the figures of the following table.

==============================  ==========  ==========  ==========
Figure (mW)                     F2          F3          F5
==============================  ==========  ==========  ==========
standard cells, sustained       81.072      81.471      81.418
standard cells, half            44.944      45.200      45.148
standard cells, idle            9.781       9.897       9.843
idle / sustained                12.1%       12.1%       12.1%
half / sustained                55.4%       55.5%       55.5%
clock group, sustained          13.604      13.574      13.529
clock group, idle               3.085       3.075       3.022
clock network, sustained        32.447      32.416      32.370
spare cells, each run           .           0.0003      0.0003
flops behind clock gates        99.4%       99.4%       99.4%
==============================  ==========  ==========  ==========

SRAM macros add 22.518 mW sustained (typical-only model: an estimate).
The grid current check (``make grid-current``, sustained activity) passed,
with Metal1 at 20.0% of its limit (VDD) and every via at 4.6% or less; its
own drop analysis read 2.63 mV on VDD and 5.77 mV on VSS.

6. View read-back
=================

``make views-check`` read F5's LEF and Liberty views back in a small top
and passed at both corners: the worst differences from the block's flat
timing were -0.6 ps setup (``m_result_tready``) and +0.6 ps hold
(``s_tile_tvalid``) at the slow corner, and -0.1 ps setup
(``m_result_tready``) and +0.2 ps hold (``pt_in_data[56]``) at the fast
one, against F2's 44.8 ps (section 4 of ``runs/release_f3.rst`` gives the
cause and the fix). The LEF's 481 pins match the RTL top's 479 ports and
their edges. The views' clock insertion is given in the following table.

==============  ======  ==========  ==========
Clock           Corner  Min (ns)    Max (ns)
==============  ======  ==========  ==========
``clk``         slow    1.809       2.000
``clk``         fast    0.733       0.810
``ring_clk``    slow    0.597       0.660
``ring_clk``    fast    0.245       0.271
==============  ======  ==========  ==========

7. Metal-only changes E1 and E2
===============================

E1 rehearsed a metal-only change on F5's final database with ``make
spare-change`` (commit ``dd55043``): a new state bit beside the register
file, ``spare_g082_flop0``, loaded each cycle with the NAND
(``spare_g082_nand0``) of two configuration bits and read by nothing, so
the function stays. The flop's clock is the leaf ``gate_tree_1443_net`` of
the configuration registers (five loads, six after), 10 um away, and its
reset is their reset net. ``flow/spare_connect.tcl`` made six edits,
``flow/spare_route.tcl`` routed the seven touched nets again in 5 minutes
46 seconds (16 minutes of processor time), and then read no cell added,
moved or resized, no antenna violation and no changed net over eight
loads; the detailed router ended with no violation. The census with the two
cells listed as used passed (119 complete groups, one in use). Sign-off's
``frozen`` check of ``signoff/kokomo_spp_metal.toml`` (base layers, pins
and outline of the release's final database kept) passed its three items.

The first try of E1 routed only the nets on the used cells' pins. The
tie-high net of group 82 then lost three pins (the NAND's inputs and the
flop's reset) and was not in the list of rerouted nets, so its old wires
still reached pins that belonged to other nets. ``flow/spare_connect.tcl``
now writes every net that an edit touched, and the route reads that list.

The route script was seen to fail on a bad input: the same edits with the
flop clocked from ``u_regs.malformed_clk``, a leaf that already drives
eight loads (``tests/spares/fault_fanout_edits.txt``), routed clean but
ended with ``fanout: u_regs.malformed_clk has 9 loads`` and ``spare route:
FAIL`` (exit status 1).

E1 was then extracted and timed with ``flow/spare_timing.tcl`` (added
after it to ``make spare-change``): the design reads +0.539 ns setup
(slow) and +0.061 ns hold (fast), as the release, and the paths through the
new cells +7.41 ns setup at the slow corner and +0.248 ns hold at the fast
one. Sign-off was run on E1 for ``frozen`` alone; ``equiv`` of a change
needs the change's resynthesized RTL, which a rehearsal of an unobserved bit
does not have.

E2 rehearsed a change that puts a spare flop into a scan chain (design
review, SP-10), on the same final database with ``make spare-change
SPARE_CHANGE=spare_chain``: ``spare_g082_flop1`` takes the scan input of
``u_regs.cfg_blocks[1]`` (the output of ``cfg_blocks[2]``) and gives that
flop its output, with the clock leaf and reset of E1. It needs an edit of a
functional cell's pin, which ``flow/spare_connect.tcl`` refused until then
(design review, SP-12); it now allows such edits and names them. Its first
try took the scan enable of the two registers, ``net5330``, which already
had eight loads: the route script ended with ``fanout: net5330 has 9
loads`` and ``spare route: FAIL``. With ``net5349`` (four loads, its driver
28 um away) the seven touched nets routed in 2 minutes 45 seconds with no
router or antenna violation and no cell moved, the census passed with the
cell in use, ``frozen`` passed, and the timing script read hold +0.222 ns
into the spare flop's scan input and +0.169 ns from its output at the fast
corner with ``scan_en`` free, so hold is met without a delay cell. The
shift simulation of E2's netlist (``tests/scan/run_shift.sh``, with the
stitch report's length of chain 3 raised from 2,568 to 2,569 as the
procedure asks) traced chain 3 with 2,569 flops, 10,274 scan flops on
``scan_en`` and 239 spare flops left out, and passed on all four chains;
its broken copy failed on chain 1 as it should.

8. Release run
==============

``signoff run signoff/kokomo_spp.toml --release`` ran from the project's
checkout on ``be15a2b``, with its build folder linked to F5's, from 09:22
UTC (1,725 s). It read SIGNOFF PASS with 31 checks passed and frozen,
levels and faults not applicable; its lines, without the notes, are:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  bench        16 of 16 items passed, 59 s
   PASS  structure    7 of 7 items passed, 101 s
   PASS  coverage     3 of 3 items passed, 112 s
   PASS  placement    3 of 3 items passed, 112 s
   PASS  antenna      1 of 1 items passed, 200 s
   PASS  grid         7 of 7 items passed, 221 s
   PASS  crossings    8 of 8 items passed, 233 s
   PASS  equiv        6 of 6 items passed, 241 s
   PASS  parasitics   3 of 3 items passed, 403 s
   PASS  electrical   19 of 19 items passed, 403 s
   PASS  slack        39 of 39 items passed, 408 s
   PASS  corners      12 of 12 items passed, 410 s
   PASS  macros       11 of 11 items passed, 708 s
   PASS  exceptions   3 of 3 items passed, 728 s
   PASS  clocks       16 of 16 items passed, 728 s
   PASS  constrained  19 of 19 items passed, 728 s
   PASS  sdc          21 of 21 items passed, 729 s
   PASS  power        4 of 4 items passed, 875 s
   PASS  routing      6 of 6 items passed, 1013 s
   PASS  lvs          11 of 11 items passed, 1072 s
   PASS  ir           2 of 2 items passed, 1206 s
   PASS  drc          3 of 3 items passed, 1257 s
   PASS  gatesim      24 of 24 items passed, 1386 s
   PASS  mutants      2 of 2 items passed, 1460 s
   PASS  rtl          7 of 7 items passed, 1725 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kokomo_spp: 31 passed; not applicable: frozen, levels, faults

Its figures are given in the following table against F2's release run and
F3's (which failed on ``record`` alone).

===============================  ============  ============  ============
Figure                           F2            F3            F5
===============================  ============  ============  ============
setup, func, slow (ns)           +0.5294       +0.5421       +0.5394
setup, shift, slow (ns)          +18.414       .             +18.362
hold, func, slow (ns)            .             .             +0.1679
hold, func, fast (ns)            +0.0604       +0.0613       +0.0605
hold, shift, fast (ns)           +0.0604       .             +0.0605
port registers, clk / ring_clk   0.189 /       .             0.159 /
from the mean, slow (ns)         0.315                       0.325
clock slew, typical (ps)         107.5         .             108.2
SRAM input slew, slow (ns)       0.4746        .             0.4468
IR drop, VDD / VSS               0.098% /      .             0.094% /
                                 0.089%                      0.090%
wire length (m)                  4.79          4.818         4.818
power, sign-off (mW)             .             85.881        85.829
coverage, lines / branches       98.5% /       .             98.5% /
                                 96.5%                       96.5%
mutants, all / control           26 of 30 /    .             26 of 30 /
                                 19 of 20                    19 of 20
synthesized cells                91,064        91,064        91,064
===============================  ============  ============  ============

The typical corner reads setup +2.470 ns and hold +0.104 ns in both modes;
the fast corner's setup is +2.916 ns (func). The SRAM input slew leaves
148 ps under the limit of 0.5952 ns (``u_ct_v`` ``A_BM[17]``). LVS compared
275,060 instances, 108,215 nets and 481 ports; the DRC deck ran 590 rules
with no marker (density is not checked, and the kit's extra rules are not
run on a release of over 10,000 cells, as sign-off notes). The ``rtl``
check rests 26 of 33,233 compare points on random cycles.

9. Not run
==========

Sign-off's whole run was not repeated on the clone's own checkout after the
views were committed; the release run above is the sign-off of release 1.2.
Neither E1 nor E2 had sign-off's whole run or ``equiv``; each was judged
by the project's route, census and timing scripts and by ``frozen``.
