.. ==========================================================================
.. clock_k4.rst : new clock tree routed and signed off, corner parasitics
.. ==========================================================================

===========================================================
Run K4: new clock tree routed, sign-off's corner parasitics
===========================================================

1. Runs
=======

K4 took the clock tree and global route of K3b (flow of ``a871b71``)
through detailed routing, the eco stages and the whole sign-off run. It
ran as ``make signoff`` in a copy of the repository whose build folder
held R14's databases up to the stitched one and K3b's tree and
global-route databases, their stamps rewritten for the copy's paths, so
that make began at detailed routing. Detailed routing and extraction ran
on ``a871b71``; make was then stopped and started again on ``296d96a``, so
that every eco stage, the final stage, the views and sign-off ran with the
corner parasitics of section 2. OpenROAD ran at its 8 threads from 14:10
UTC on 25 December, beside trials L1 to L4 and, from 14:15 to 15:50, a
fresh-clone build that was stopped.

The sign-off run read SIGNOFF FAIL on one check, ``rebuilt``, which
compares the views built with the committed ones: release 1.0's Liberty
views are still committed, and K4's differ, as release 1.1's will. Its
``lock`` check did not apply, since the copy had no lock beside it. The
other 28 checks that apply passed, drc among them (5,759 s, no marker;
density was not checked). Of the project's scripts, reset X, power, grid
current and the view read-back passed; the clock report failed on flop
skew (section 4); the scan shift check stopped because the copied build
folder held no stitch report, and passed on all four chains when run again
with R14's, which is the same stitch.

2. Sign-off's corner parasitics
===============================

Sign-off extracts once with the kit's nominal rules and writes one SPEF a
corner. Read from R14's release run, both files equal the flow's
``final.spef`` but for the date and the capacitance unit, ``*C_UNIT 1.12
PF`` at the slow corner and ``*C_UNIT 0.88 PF`` at the fast one, so wire
capacitance is scaled and resistance is not. Until ``296d96a`` every
routed stage read the nominal file at both corners and carried margins in
its place. ``flow/corner_spef.tcl`` now writes each corner's copy with
sign-off's unit and reads it, and refuses a file whose unit is not ``1 PF``
or that has none (seen failing on both). The eco stages, the final report
and the clock report read it. The following table compares the readings on
R14's final database.

==========================  ==========  ==========  ==========
Reading of R14's final      nominal     scaled      sign-off
==========================  ==========  ==========  ==========
setup, slow (ns)            +0.729      +0.4160     +0.416
hold, fast (ns)             +0.080      +0.0651     +0.0651
==========================  ==========  ==========  ==========

K4's final stage read +0.529 ns of setup at the slow corner and +0.061 ns
of hold at the fast one, and its sign-off run +0.5288 and +0.0609 ns. The
eco margins that stood in for the scale came down to the goals and a
guard: the eco's hold margin and eco_setup's hold top-up from 0.08 to 0.06
ns, eco_setup's swap target from 0.30 to 0.42 ns and its hold guard from
0.10 to 0.08 ns, and its sizing margin from 0.80 to 0.50 ns. On R14's eco
input, 279 endpoints lay under 0.08 ns on the nominal reading and 128
under 0.06 ns on the scaled one.

3. Detailed routing and eco stages
==================================

Detailed routing took 2,441 s (R14 3,142 s in R15) and left no violation
and no antenna, with 4.78 m of wire and 693,765 vias. The picture of K4's
final GDS, written by the gds stage's ``flow/gds_picture.py``, is
``runs/clock_k4.png``. The following table
gives the eco stages against R14's.

==============================  ==========  ==========
Figure                          R14         K4
==============================  ==========  ==========
eco_edit leaf buffers           31          11
eco_clock cells bypassed        25          6
eco_clock pads                  172         23
eco slew violations repaired    174         302
eco buffers for slew            76          123
eco hold endpoints              280         145
eco hold cells                  415         129
eco_setup hold top-up cells     42          5
nets rerouted, eco              2,850       2,325
nets rerouted, eco_setup        341         29
stage time, eco_edit (s)        3,111       1,679
stage time, eco (s)             2,506       2,594
stage time, eco_setup (s)       2,423       900
==============================  ==========  ==========

The eco's electrical repair found more slew violations, because its slew
and capacitance margins (20% and 30%), set for the nominal reading, now
apply on top of the slow corner's scale. eco_setup's sizing changed
nothing, since setup stood at +0.529 ns, over its margin of 0.50 ns.

At detailed routing, on the scaled reading, 82 endpoints lay under 0.06 ns
of hold (57 scan inputs, 17 data, 8 SRAM pins), against 185 in R14. The
balance pass after routing then bypassed the root buffer of the register
half of the trunk (``clkbuf_0_clk_regs``), which moved about 1,000
registers 0.19 ns earlier and changed hold on the paths between them and
the rest, so the eco found 145 endpoints. On the eco's input database, 142
endpoints lay under 0.06 ns, 119 under 0.055 and 104 under 0.05, so no
eco margin that keeps the goal of 0.05 ns would have met the target of 100
cells on this route. Those 142 endpoints (67 scan inputs, 43 SRAM pins, 32
data pins) had held 0.08 to 0.21 ns at global route and lost 0.083 ns on
average (sd 0.034), mostly in data arrival, while all endpoints under 0.2
ns lost 0.007 ns (sd 0.024). A higher global-route margin alone would have
had to reach about 0.2 ns.

4. Clock tree
=============

The following table gives the clock report on each final database, both
read with sign-off's corner scale (slow corner, ns), and the census of
``flow/clock_cells.tcl``.

==============================  ==========  ==========
Figure                          R14         K4
==============================  ==========  ==========
earliest flop                   2.608       1.958
latest flop                     3.053       2.607
flop skew, slow                 0.445       0.649
flop skew, fast                 0.234       0.264
skew, slow                      0.677       0.816
SRAM pins from the mean         -0.396 to   -0.375 to
                                +0.156      -0.162
clk tree cells                  3,454       2,116
of them in the trunk            292         82
of them below the gates         3,081       1,953
of them pads                    702         313
hold cells in the database      1,387       760
of them ahead of SRAM pins      34          33
==============================  ==========  ==========

Read with sign-off's scale, R14's latest flop comes at 3.053 ns, over the
project's bound of 3.0 ns (its report on the nominal reading gave 2.920
ns). K4 fails the flop skew bound of 0.5 ns at the slow corner. The cause
is the trunk's long Metal5 nets. On K4's routed block, nets that run
mostly on one layer extracted 0.136, 0.162, 0.125 and 0.176 fF/um on
Metal2 to Metal5 (2,037 nets on Metal5), where the platform's values give
0.169, 0.183, 0.166 and 0.086 fF/um. The root net ``clknet_0_clk_regs``
(693 um, 654 um of it on Metal5) was estimated at 0.066 pF at global route
and extracted at 0.178 pF. Against global-route parasitics, the
accumulator's and cross-spectral unit's registers came out 0.15 to 0.35 ns
later once extracted (sd of all clock arrivals 0.088 ns). The tree step's
own estimate had them late already (2.70 ns against a window top of 2.57
ns), behind two sg13g2_buf_8 levels below their gates that drive 0.3 to
0.4 pF, and the eco_clock passes, which could only take cells out, left
them at 2.612 ns.

5. Power
========

The project's power script ran on K4's final database with its SPEF, all
three bench runs passed, and it read POWER PASS. The following table
compares it with R14's (``runs/power_final.rst``), in mW.

==============================  ==========  ==========  ==========  ==========
Figure (mW)                     R14 sust.   K4 sust.    R14 idle    K4 idle
==============================  ==========  ==========  ==========  ==========
sequential                      41.303      41.124      2.852       2.842
combinational                   26.661      26.411      3.892       3.896
clock group                     23.745      13.429      5.841       3.088
standard cells                  91.708      80.965      12.585      9.826
clock network                   42.745      32.272      7.063       4.306
==============================  ==========  ==========  ==========  ==========

At half load K4 reads 44.902 mW (R14 51.529), with a clock group of 8.176
mW (14.580) and a clock network of 18.241 mW (24.724). Idle is 12.1% and
half load 55.5% of sustained (R14 13.7% and 56.2%), and 99.4% of the flops
sit behind clock gates.

6. Sign-off
===========

The sign-off run's main lines follow, shortened.

::

    FAIL  rebuilt      1 of 3 items passed, 1 s
            fail views/kokomo_spp_slow_1p08V_125C.lib: 2123 entries differ from
            build/kokomo_spp/views/kokomo_spp_slow_1p08V_125C.lib
            fail views/kokomo_spp_fast_1p32V_m40C.lib: 2071 entries differ from
            build/kokomo_spp/views/kokomo_spp_fast_1p32V_m40C.lib
    PASS  slack        39 of 39 items passed, 623 s
    PASS  corners      12 of 12 items passed, 643 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are
            its capacitance times 1.12 and 0.88
    PASS  electrical   19 of 19 items passed, 616 s
    PASS  clocks       16 of 16 items passed, 1096 s
    PASS  power        4 of 4 items passed, 1432 s
    PASS  lvs          11 of 11 items passed, 2140 s
    PASS  rtl          7 of 7 items passed, 2266 s
    PASS  drc          3 of 3 items passed, 5759 s
    SIGNOFF FAIL kokomo_spp (not signed off): 28 passed; failed: rebuilt;
    not applicable: lock, frozen, levels, faults, record

Timing at sign-off, TNS 0 everywhere:

=========  ========  ========  ========  ========  ========  ========
Mode       setup     setup     setup     hold      hold      hold
           slow      typical   fast      slow      typical   fast
=========  ========  ========  ========  ========  ========  ========
func       +0.5288   +2.4710   +2.9181   +0.1505   +0.0995   +0.0609
shift      +18.414   +19.353   +19.496   +0.1505   +0.0995   +0.0609
=========  ========  ========  ========  ========  ========  ========

The worst setup path ends in the FFT's stage-3 twiddle product; the worst
fast hold path on the SRAM input ``u_acc0.u_macro/A_DIN[47]``.

7. Trials after K4
==================

L1 ran ``flow/eco_clock.tcl`` with a step that sizes up the tree buffers
whose registers are all late, on a copy of K4's eco_edit database. Its
first version, which also sized leaf buffers, sized 184, 80 and 16 cells
in three rounds, and the extracted result of that pass held the registers
at 1.959 to 2.453 ns (flop skew 0.494 ns), against 1.960 to 2.612 ns in
K4. The version in ``80c21df`` sizes only buffers that drive other tree
cells and undoes a round that gains less than 5 ps; on the same database it
sized 32 buffers and timed the latest register at 2.512 ns against 2.713,
where the first version had timed 2.512 ns and then extracted 2.453 ns.
Its second pass was not run.

L2 read global-route parasitics with the per-layer capacitance of section
4, scaled per corner as sign-off scales it. On K3b's global-route database
against K4's extraction, the clock arrivals' sd fell from 0.088 to 0.054
ns at the slow corner (r 0.90 to 0.96) and from 0.031 to 0.020 ns at the
fast one, and the hold slack of endpoints under 0.3 ns from 0.024 to 0.015
ns (r 0.89 to 0.95). L3 added the same sizing to the tree step, where the
placement estimate sized 2 buffers and moved the latest register from
2.732 to 2.703 ns; its global route with L2's values found 289 hold
endpoints (K3b 235) and its hold repair had run 50 minutes in its first
iteration, as in K3a, when it was stopped. L4 sized the late branches at
global route with L2's values (12 buffers, latest register 2.690 to 2.533
ns on the estimate) and stopped in the next repair with EST-0104
(inconsistent parasitics state) in four tries: the sizing outside an
incremental route, inside one, inside one with ``replace_cell`` in place
of ``swapMaster``, and followed by a second full global route, after
which the estimate found no route on any net (EST-0026). L2 to L4 are not
in the flow.

8. Run F2
=========

F2 is ``make signoff`` on commit ``80c21df`` in a fresh clone with an
empty build folder and an empty ``HOME``, started at 17:43 UTC. Every
database through detailed routing (synthesis, placement, stitch, tree,
global route, detailed route) equals K4's byte for byte, and its routed
SPEF equals K4's but for the date line; detailed routing took 2,383 s.
Its eco_edit database equals K4's too. Its eco_clock stage, the first one
that differs, sized 32 late-branch buffers (latest register 2.713 to 2.512
ns on the timing after the swaps), bypassed 3 cells and added 23 pads, and
expected its registers at 1.961 to 2.495 ns before rerouting; it was
stopped there at the end of the session, and make resumes F2 from the last
stage that finished.

9. Open
=======

- Flop skew at the slow corner: 0.649 ns in K4 against 0.5. The sizing of
  ``80c21df`` is in the flow and was timed, not routed, on K4's database.
- Routed eco hold cells: 134 in K4 (129 and 5) against at most 100 (R14
  457). The balance pass after routing moves clock arrivals after the hold
  repair of global route; sizing the late branches there (L4) needs the
  EST-0104 stop solved, for example by a session of its own ahead of the
  global-route repairs, as the tree step is split from its repair.
- The eco's slew and capacitance margins still carry the nominal
  reading's allowance.
- The slow hold repair of K3a and L3 is not explained.
