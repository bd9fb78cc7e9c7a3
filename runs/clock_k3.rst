.. ==========================================================================
.. clock_k3.rst : new clock tree into global route, and a logic power trial
.. ==========================================================================

===========================================================
Run K3: new clock tree into global route, logic power trial
===========================================================

1. Runs
=======

K3a is ``make gds`` in a copy of the repository with the flow of trial
K2h (``runs/clock_k2.rst``), on a build folder that holds R14's databases
up to the stitched one, their stamps rewritten for the copy's paths, so
that make began at the clock tree step. OpenROAD ran at its 8 threads from
10:29 UTC on 25 December, beside other trials. K2h differs from the flow
of commit ``a871b71`` by the window's top (the latest register, not the
99th percentile) and by the late gates, which it did not move.

K3b is the flow of ``a871b71`` (trial K2j) through the clock tree step and
global route. Its tree and repair steps ran by mistake into R14's own
build folder, started by a census target that still had the final
database as its prerequisite; its two databases were moved to a scratch
folder at once and R14's copies from R15 put back, and the census target
now reads whatever database it is given and builds none. Global route ran
in the scratch folder from a copy of the flow, and the project's power
script on its database with global-route parasitics.

2. Clock tree step
==================

The following table compares the tree and repair steps with R14's (R15's
logs and databases, equal to R14's).

==============================  ==========  ==========  ==========
Figure                          R14         K3a         K3b
==============================  ==========  ==========  ==========
clk tree cells                  3,276       2,353       2,088
below the gates                 2,882       2,173       .
trunk                           292         97          83
balance pads                    548         555         290
setup, slow (ns)                +0.405      +0.428      +0.551
hold, fast (ns)                 -0.003      +0.010      +0.025
hold cells inserted             391         359         395
==============================  ==========  ==========  ==========

The tree step took 763 s in K3a.

3. Global route
===============

Neither run overflowed in global routing (25.0% of the resources used,
R14 25.1%). The following table gives the figures before and after the
stage's repairs.

==============================  ==========  ==========  ==========
Figure                          R14         K3a         K3b
==============================  ==========  ==========  ==========
setup before repair (ns)        -0.007      -0.177      -0.091
fast hold before repair (ns)    -0.088      -0.072      -0.003
endpoints under 0.08 ns hold    499         312         235
setup after repair (ns)         +0.102      +0.054      +0.112
fast hold after repair (ns)     +0.068      -0.022      +0.068
hold cells in the database      930         636         626
of them ahead of SRAM pins      29          32          30
clk tree cells                  3,276       2,353       2,088
==============================  ==========  ==========  ==========

With global-route parasitics the clk registers arrive as follows (slow
corner, ns; the same reading of R14's global-route database beside it).
The eco_clock passes after routing took R14 from 0.812 ns of flop skew
here to 0.407 ns at the final database.

==============================  ==========  ==========
Figure                          R14         K3b
==============================  ==========  ==========
earliest register               2.356       1.934
1st and 99th percentile         2.452       1.953
                                2.958       2.326
latest register                 3.168       2.435
flop skew, slow                 0.812       0.501
flop skew, fast                 0.356       0.250
SRAM clock pins                 2.252 to    1.766 to
                                2.637       1.922
==============================  ==========  ==========

K3a's hold repair legalized after every few cells: it took 30 rounds of
detailed placement, gave up with RSZ-0064 at -0.022 ns (TNS -0.035 ns),
and the stage took 6,595 s, where R14's repair added 511 cells in 5
rounds and the stage took 1,105 s in R15. K3b's took 10 rounds and left
+0.068 ns (RSZ-0064, within the 0.08 ns margin but above zero), as R14's
did. The cause of K3a's slow repair is not found; trial K2d's global
route had shown the same pattern before it failed on congestion.

K3a went on into detailed routing, whose first pass ended with no
violation after three optimization iterations and the guide-tile pass
(R14: four). It was stopped in the antenna rounds that follow, at the end
of the session; nothing of it was extracted.

4. Power at global route
========================

The project's power script ran on K3b's global-route database with
global-route parasitics, as it had on R14's (run K1); all three bench runs
passed and the script read POWER PASS. The following table gives both, in
mW. The clock group's split by place comes from OpenSTA's per-instance
power of the clock cells with the same activity files.

==============================  ==========  ==========  ==========  ==========
Figure (mW)                     R14 sust.   K3b sust.   R14 idle    K3b idle
==============================  ==========  ==========  ==========  ==========
sequential                      41.577      41.403      2.753       2.747
combinational                   27.547      27.433      2.808       2.796
clock group                     24.289      14.322      5.993       3.132
of it the trunk                 3.206       1.528       3.206       1.528
of it free-running leaves       1.014       0.562       1.014       0.562
of it below the gates           19.317      11.597      1.435       0.709
of it the clock gates           0.749       0.635       0.335       0.333
standard cells                  93.413      83.158      11.554      8.675
clock network                   43.264      33.112      7.214       4.346
==============================  ==========  ==========  ==========  ==========

At half load K3b reads 45.365 mW (R14 51.801) with a clock group of 8.638
mW (14.921). Idle is 10.4% and half load 54.6% of sustained (R14 12.4% and
55.5% at this stage), and 99.4% of the flops sit behind clock gates. The
clock group's internal power fell from 12.539 to 5.855 mW and its switching
power from 11.748 to 8.466 mW. These are global-route estimates; R14's
final figures lay 1.8% under its global-route ones, and the routed stages
still add cells.

5. Logic power trial
====================

Synthesis mapped every unit for delay in R14. A trial on a branch mapped
the units with setup slack to spare (u_recohere, u_corner_turn,
u_moments, u_accumulator and the small units) with an area script of ABC
(``&dch -f; &nf -R 1000``, no buffering), and kept u_fft,
u_cross_spectral and the magnitude stage of u_moments on the delay
script. It ran synthesis and placement in a build folder of its own at 4
threads, and the placed power runs with the tree estimate. The following
table gives cells and the worst placed setup slack by unit.

=================  ========  ==========  ===========  ===========
Unit               R14       trial       slack R14    slack trial
=================  ========  ==========  ===========  ===========
u_cross_spectral   25,283    25,283      0.912        1.067
u_fft              21,829    21,829      0.736        0.722
u_recohere         22,746    17,362      1.820        1.072
u_moments          8,486     7,244       1.937        1.945
u_corner_turn      7,419     5,939       0.773        0.808
u_accumulator      3,657     3,076       1.021        1.237
other units        1,642     1,478       .            .
total              91,062    82,211      0.736        0.722
=================  ========  ==========  ===========  ===========

Placed sustained power fell from 71.48 to 70.47 mW (combinational 24.22
to 23.31 mW); half load 39.35 to 38.71 mW, idle 7.18 to 6.90 mW; the
bench passed in all three runs. Flops, clock gates and register names are
unchanged. Mapping the magnitude stage for area as well cost it 2.2 ns of
slack (-0.132 ns), and an area script with ``dc2`` that also took the FFT
butterflies under 80,000 cells (79,980) turned the accumulator's adders
into ripple chains that missed setup at the SRAM inputs by 0.324 ns. The
trial is not merged: the floorplan sizes the core from the cell area, so
the outline shrank to 2653.44 by 1678.32 um, and release 1.1 keeps release
1.0's outline, which needs a floorplan from the frozen outline and a
floorplan check that holds it. Nothing of it was routed.

A second trial sized logic down after global route:
``repair_timing -recover_power 100 -setup_margin 0.3`` on K3b's
global-route database, both corners loaded, resized 2,210 instances.
With K3b's sustained activity file, combinational power fell from 27.433
to 27.111 mW and the standard cells from 83.158 to 82.811 mW, while setup
at the slow corner fell from +0.112 to +0.057 ns and hold at the fast
corner from +0.068 to +0.040 ns. The gain did not pay for the margin, and
the step is not in the flow.
