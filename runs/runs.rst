.. ==========================================================================
.. runs.rst : table of Kokomo-SPP runs
.. ==========================================================================

====================
Kokomo-SPP run table
====================

1. Runs
=======

Every run that decided something is listed in the following table. Slack is
setup at the slow corner (1.08 V, 125 C) with the functional SDC, 5% derates
and 0.26 ns uncertainty, on placement parasitics with ideal clocks. Hold and
overflow need the clock tree and global route (G1, G2), with propagated
clocks and global-route parasitics.

=====  ===========  ===========  ========  ========  ======  ========  =====  ==============  ==========================
Run    Commit       Stage        WNS ns    TNS ns    Hold    Overflow  DRC    Area um2        Record
=====  ===========  ===========  ========  ========  ======  ========  =====  ==============  ==========================
S1     4fd1b7f      synthesis    .         .         .       .         .      1,240,626       first_synthesis.rst
P1     scratch      placement    +0.593    0         .       .         .      1,273,952       placement_p2.rst
P2     75752ea      placement    +0.736    0         .       .         .      2,424,661       placement_p2.rst
M1     75752ea      bench        .         .         .       .         .      .               mutants_m1.rst
C1     75752ea      scan         .         .         .       .         .      .               scan_c1.rst
G1     75752ea      groute       -0.497    -4.10     -0.518  33,606    .      2,522,835       groute_g1.rst
W1     75752ea      placement    .         .         .       .         .      .               power_placed.rst
G2     56ca23f      groute       -0.065    -0.065    +0.019  0         .      2,509,521       groute_g2.rst
=====  ===========  ===========  ========  ========  ======  ========  =====  ==============  ==========================

Area is the standard-cell area of the synthesized netlist (S1, P1) or the
placed design area that OpenROAD reports, macros included (P2, G1). G1's
hold figure is the slow corner's; the fast corner's is -0.312 ns. G2's
figures are after repair at global route, and its hold figure is the fast
corner's (slow +0.116 ns). P1 was a
scratch placement of the RTL at FFT_POINTS = 64, before the length was set.
A dot means that the run gives no such figure.
