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

=====  ===========  ===========  ========  ========  ======= ========  =====  ==============  ==========================
Run    Commit       Stage        WNS ns    TNS ns    Hold    Overflow  DRC    Area um2        Record
=====  ===========  ===========  ========  ========  ======= ========  =====  ==============  ==========================
S1     4fd1b7f      synthesis    .         .         .       .         .      1,240,626       first_synthesis.rst
P1     scratch      placement    +0.593    0         .       .         .      1,273,952       placement_p2.rst
P2     75752ea      placement    +0.736    0         .       .         .      2,424,661       placement_p2.rst
M1     75752ea      bench        .         .         .       .         .      .               mutants_m1.rst
C1     75752ea      scan         .         .         .       .         .      .               scan_c1.rst
G1     75752ea      groute       -0.497    -4.10     -0.518  33,606    .      2,522,835       groute_g1.rst
W1     75752ea      placement    .         .         .       .         .      .               power_placed.rst
G2     56ca23f      groute       -0.065    -0.065    +0.019  0         .      2,509,521       groute_g2.rst
R1     ccae0d7      sign-off     -0.826    .         -0.554  0         .      .               route_r1.rst
R2     ea65acd      sign-off     +0.308    0         -0.0015 0         0      2,533,781       route_r2.rst
R3     scratch      eco          +0.629    0         -0.061  .         .      .               route_r3.rst
R4     f098cb5      sign-off     +0.082    0         +0.030  0         0      2,545,861       route_r4.rst
R5     scratch      timing       -0.049    -0.049    +0.037  .         .      .               route_r4.rst
R6     scratch      timing       +0.076    0         +0.028  .         .      .               route_r4.rst
R7     scratch      timing       +0.204    0         +0.020  .         .      .               route_r8.rst
R8     d185711      sign-off     -1.049    -1.049    +0.037  0         0      2,548,338       route_r8.rst
R9     053147b      sign-off     +0.382    0         +0.037  0         0      2,548,334       route_r8.rst
R10a   scratch      groute       -1.152    .         .       .         .      .               route_r10.rst
R10    f040209      sign-off     +0.205    0         +0.0004 0         0      2,545,299       route_r10.rst
V1     7b0ea20      views        .         .         .       .         .      .               views_r10.rst
R11a   scratch      timing       +0.407    0         +0.0357 .         .      .               route_r11.rst
R11    scratch      timing       +0.103    0         +0.030  0         .      2,546,025       route_r11.rst
R12    12a78ea      sign-off     +0.142    0         +0.0206 0         0      2,546,487       route_r12.rst
T1     scratch      timing       +0.341    0         +0.0596 .         .      .               route_r14.rst
T2     scratch      timing       +0.416    0         +0.0651 .         .      .               route_r14.rst
R13    69a01da      rebuild      +0.142    0         +0.0206 0         .      2,546,487       route_r13.rst
R14    f952c20      sign-off     +0.416    0         +0.0651 0         0      2,547,300       route_r14.rst
R15    65124e2      rebuild      +0.416    0         +0.0651 0         .      2,547,300       route_r15.rst
K1     scratch      power        .         .         .       .         .      .               clock_k1.rst
K2     scratch      tree         .         .         .       .         .      .               clock_k2.rst
K3a    scratch      groute       +0.055    0         -0.022  0         .      .               clock_k3.rst
K3b    a871b71      groute       +0.112    0         +0.068  0         .      .               clock_k3.rst
K4     296d96a      sign-off     +0.529    0         +0.0609 0         0      2,498,723       clock_k4.rst
L1     scratch      eco_clock    .         .         .       .         .      .               clock_k4.rst
L2     scratch      correlation  .         .         .       .         .      .               clock_k4.rst
L3     scratch      groute       .         .         .       .         .      .               clock_k4.rst
L4     scratch      groute       .         .         .       .         .      .               clock_k4.rst
F2     f6822e6      release      +0.529    0         +0.0604 0         0      2,499,640       release_f2.rst
L5     7a5fb22      groute       .         .         .       .         .      .               release_f2.rst
L6     c34d9ba      tree         +0.551    0         +0.080  .         .      .               release_f2.rst
L7     scratch      groute       .         .         .       .         .      .               release_f3.rst
L8     scratch      groute       +0.110    0         +0.063  0         .      .               release_f3.rst
F3     b80b7ba      release      +0.542    0         +0.0613 0         0      .               release_f3.rst
F4     3d5918d      eco_clock    .         .         .       .         .      .               release_f5.rst
F5     be15a2b      release      +0.539    0         +0.0605 0         0      2,536,982       release_f5.rst
E1     dd55043      metal eco    +0.539    0         +0.061  .         0      .               release_f5.rst
E2     bf00cb9      metal eco    +0.539    0         +0.061  .         0      .               release_f5.rst
F6     98dc625      sign-off     +0.579    0         +0.0595 0         0      2,535,438       scan_reset_f7.rst
F7     33813f4      sign-off     +0.581    0         +0.0561 0         0      2,535,559       scan_reset_f7.rst
F8     9296619      layout       +0.579    0         +0.051  0         .      2,535,040       clock_f8.rst
F9     0ef4b1f      layout       +0.579    0         +0.055  0         .      2,533,320       clock_f8.rst
Z1     fa6dcbd      simulation   .         .         .       .         .      .               zero_delay.rst
LT1    7016c9c      simulation   .         .         .       .         .      .               latency_lt1.rst
DN1    33813f4      drc          .         .         .       .         .      .               density_dn1.rst
E3     scratch      eco          +0.581    0         +0.056  .         .      .               reset_eco_f10.rst
F10    b18539b      release      +0.539    0         +0.0605 0         0      2,537,000       reset_eco_f10.rst
DN2    1d468f6      drc          .         .         .       .         .      .               density_dn1.rst
=====  ===========  ===========  ========  ========  ======= ========  =====  ==============  ==========================

Area is the standard-cell area of the synthesized netlist (S1, P1) or the
placed design area that OpenROAD reports, macros included (P2, G1). G1's
hold figure is the slow corner's; the fast corner's is -0.312 ns. G2's
figures are after repair at global route, and its hold figure is the fast
corner's (slow +0.116 ns). P1 was a
scratch placement of the RTL at FFT_POINTS = 64, before the length was set.
R1 and R2 give the whole sign-off run's figures on the routed design,
with extracted parasitics: setup at the slow corner, and the worst hold of
either mode at any corner (R1 at the slow corner, R2 and R4 at the fast
one). R3 was a trial of the eco stage on R2's routed database, judged on
OpenRCX's nominal extraction, with no sign-off run; R5 and R6 were trials on the
same database, judged by sign-off's electrical, slack and clocks checks
alone, as was R7 (the eco of commit d185711 on R4's routed database). R8
and R9 are rebuilds from a clean checkout; R9 kept R8's stages up to the
eco and added the eco_setup pass. R1's
DRC check had not ended when the machine stopped, and its area was not
kept. R2's area is OpenROAD's design area of the final database.
R10a was a trial of the clock tree rework with the SRAM clock pins padded
by delay cells, stopped in detailed routing; its figure is setup at global
route. R10 is the build of every stage from an empty build folder on
commit 88e34a4 (flow of 6774083), with its views committed in f040209 and
the sign-off run made on 6984285; its hold figure is the fast corner's in
both modes (+0.000431 ns func).
V1 rebuilt R10's Liberty views with a driven clock port, and its
read-back check passes. R11a and R11 were trials of flow/eco_clock.tcl on
a copy of R10's build folder, from the eco_edit database to GDS, judged by
sign-off's slack and clocks checks (R11a) and by a sign-off run whose DRC
had not finished at the session's end (R11); their hold figures are the
fast corner's.
R12 ran flow/eco_clock.tcl in two passes in make's chain (commit 2c83430) on
a build folder whose stages up to eco_edit were R10's; its views are
committed in 12a78ea, its figures recorded in 309f4ff and its release run
made on 9dec3e3. Its hold figure is the fast corner's (+0.020596 ns func).
T1 and T2 were trials of the setup and hold steps of flow/eco_setup.tcl
on a copy of R12's build folder, judged by sign-off's slack and electrical
checks (and clocks, T1); their hold figures are the fast corner's. R13 is
make signoff in a fresh clone of commit 69a01da with no build folder: every
database equals R12's byte for byte, so its figures are R12's. R14 is R12
with eco_setup of commit 198140c; its views are committed in f952c20 and
its figures recorded in ba48b7a. Its hold figure is the fast corner's
(+0.065139 ns func). Its first release run failed on the rtl check alone,
which passed when run again on the same input; its second release run
passed (record route_r14.rst).
R15 is make signoff in a fresh clone of commit 65124e2 with no build folder:
every database equals R14's byte for byte, so its figures are R14's.
K1 measured R14's build for the power recovery that leads to release 1.1:
clock cells by place and origin, hold cells by stage, clock and hold
correlation with extraction, and power at global route. K2 are trials of
the clock tree step alone on R14's stitched database, judged by cell count
and the spread of register arrivals. K3a took trial K2h through the
clock tree step into global route, whose hold repair took most of 6,595 s
and ended short; K3b took the flow of a871b71 through global route. Their
hold figures are the fast corner's after the stage's repair.
K4 took K3b's tree and global route through detailed routing (flow of
a871b71) and the eco stages, views and sign-off of 296d96a, whose routed
stages read sign-off's corner parasitics; its figures are sign-off's, and
its area is OpenROAD's design area of the final database. L1 ran the
eco_clock stage with late-branch sizing on a copy of K4's eco_edit
database, L2 compared global-route parasitics with extracted layer values
against K4's extraction, L3 took a tree step with late-branch sizing and
L2's values into global route and was stopped in its hold repair, and L4
sized late branches at global route and stopped on EST-0104. F2 is make
signoff in a fresh clone, begun on 80c21df and advanced at stage
boundaries to f6822e6 with no stage redone; its databases through eco_edit
equal K4's, its views are committed in f6822e6, and its figures are its
release run's (record release_f2.rst). L5 raised global route's hold
margin to 0.16 ns and was stopped in that stage's hold repair; L6 raised
the tree step's hold margin to 0.12 ns and was stopped at global route;
its figures are the tree step's, on placement parasitics, hold at the fast
corner. L5 and L6 ran on commits of a scratch branch, which is not in this
repository; each changed only the margin named.
L7 and L8 ran the global-route stage of ``be3f887``'s forerunners on F2's
tree database: L7 read the calibrated layer values for timing repair too
and was stopped in its hold repair; L8 read them for slew repair only, as
the flow does. F3 is ``make signoff`` in a fresh clone, begun on
``b3ad5f8`` and advanced at stage boundaries, with spare cells and slew
repair at global route; its figures are its release run's, which failed
only on the recorded figures, and F3 misses the project's clock skew
bound, so it is not a release.
F4 reran F3's build from the eco_clock stage with the clock balance of
``3d5918d`` and was lost with its machine after that stage. F5 is ``make
signoff`` in a fresh clone of ``3d5918d``, not advanced; its views are
committed in ``8966d71``, its figures recorded and its release run made on
``be15a2b``, and its area is OpenROAD's design area of the final database.
E1 and E2 rehearsed metal-only changes on F5's final database (``make
spare-change``): a new state bit, and a spare flop put into a scan chain.
Their slacks are ``flow/spare_timing.tcl``'s on their own extraction, hold
at the fast corner; their DRC figure is the detailed router's. E1 was
routed with the scripts of ``dd55043`` and timed with those of
``bf00cb9``, on which E2 ran; ``bf00cb9`` lets an edit move a functional
cell's pin.
F6 is ``make signoff`` in a fresh clone of ``98dc625``, whose reset
synchronizers are cleared through an OR with ``scan_mode``; its pins moved
with the netlist, so it is not a release. F7 is ``make signoff`` in a fresh
clone of ``33813f4``, which places the pins from release 1.0's table; its
views are committed in ``dfab547`` and its figures recorded in
``5e7e768``. F6's and F7's slack and hold are their sign-off runs'
(``slack``); neither is signed off, since the locked bench's run
``test=reset_min`` fails under sign-off's simulator with the OR in place
(``signoff/pending``, ``tool:`` rows).
F8 and F9 were stopped after the layout; their slack and hold are the
flow's final report at the slow and fast corners, and their area is the
final design area that OpenROAD reports.
E3 ran the reset ECO script (``flow/reset_eco.tcl``) on a scratch copy of
F7's final database with the reset mend taken out; its slack and hold are
the flow's final report. F10 is release 1.2's layout rebuilt from
``3d5918d`` in the project's checkout (not a fresh clone), with the reset
mend made on it by ``make reset-eco`` on ``9e3630b``; its views are
committed in ``1c4e3b7``, and its release run as an ECO on release 1.2
(``signoff/kokomo_spp_reset_eco.toml``) on ``b18539b`` read SIGNOFF PASS. Its area is OpenROAD's
design area of the final database (F5's 2,536,982 um2 with the two OR
gates).
A dot means that the run gives no such figure.
