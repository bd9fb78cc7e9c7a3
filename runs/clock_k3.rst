.. ==========================================================================
.. clock_k3.rst : new clock tree into global route, and a logic power trial
.. ==========================================================================

===========================================================
Run K3: new clock tree into global route, logic power trial
===========================================================

1. Run
======

K3 is ``make gds`` in a copy of the repository with the flow of trial K2h
(``runs/clock_k2.rst``), on a build folder that holds R14's databases up
to the stitched one, their stamps rewritten for the copy's paths, so that
make began at the clock tree step. OpenROAD ran at its 8 threads from
10:29 UTC on 25 December, beside other trials. K2h differs from the flow
that this record lands with by the window's top (the latest register, not
the 99th percentile) and by the late gates, which it did not move.

2. Clock tree step
==================

The tree step took 763 s and the repair step 203 s. The following table
compares them with R14's (R15's logs, equal to R14's build).

==============================  ==========  ==========
Figure                          R14         K3
==============================  ==========  ==========
clk tree cells                  3,276       2,353
below the gates                 2,882       2,173
trunk                           292         97
balance pads                    548         555
setup, slow (ns)                +0.405      +0.428
hold, fast (ns)                 -0.003      +0.010
hold cells inserted             391         359
==============================  ==========  ==========

The same tree step with the flow of K2j, run by mistake into R14's own
build folder by a census target that still had the final database as its
prerequisite, gave +0.551 ns setup at the slow corner and +0.025 ns hold at
the fast one after repair; its databases were moved to a scratch folder
and R14's copies from R15 put back. The census target now reads whatever
database it is given and builds none.

3. Global route
===============

Global routing overflowed nowhere (25.0% of the resources used, R14
25.1%). Before repair, setup read -0.177 ns at the slow corner (R14
-0.007 ns) and fast hold -0.072 ns with 312 endpoints under the 0.08 ns
margin (R14 -0.159 ns and 499 endpoints). Setup repair reached +0.054 ns
(R14 +0.102 ns). Hold repair then ran over an hour, legalizing after every
few cells: after 21 rounds of detailed placement it had added about 80
cells, where R14's added 511 in 5 rounds and 14 minutes for the whole
stage. The cause is not found. Trial K2d's global route (the same hold
repair on a tree 0.5 ns wide) had shown the same pattern, 21 rounds for
7 cells, before it failed on congestion.

4. Logic power trial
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
