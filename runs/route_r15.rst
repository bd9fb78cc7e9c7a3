.. ==========================================================================
.. route_r15.rst : R14 rebuilt from a clean checkout
.. ==========================================================================

==================================================
Run R15: R14 rebuilt from a clean checkout
==================================================

1. Run
======

R15 is ``make signoff`` in a fresh clone of commit ``65124e2`` (R14's flow,
views and records; the flow equals ``198140c``'s, the views ``f952c20``'s)
with no build folder, run as a new user would: ``HOME`` an empty folder,
no ``../shared`` beside the clone, OpenROAD at its 8 threads. It started at
21:50 UTC on 24 December and built every stage from synthesis. Beside it
ran only one sign-off DRC run on R14's GDS (section 3), from 00:31 UTC.

=====================  ========  =====================  ========
Stage                  s         Stage                  s
=====================  ========  =====================  ========
synthesis              160       eco_edit               3,111
scan, floorplan, grid  32        eco_clock              1,157
placement              884       eco_clock2             1,076
stitch                 7         eco                    2,506
clock tree             749       eco_setup              2,423
global route           1,105     final, GDS             223
detailed route         3,142     extractions (5)        308
=====================  ========  =====================  ========

To GDS it took 16,883 s (4 h 41 min, GDS written at 02:31 UTC); the
timing views followed (about 8 minutes).

2. Comparison with R14
======================

Each file of the fresh build was compared with the one of R14's build
folder: every database from synthesis to the final one, the netlists,
DEFs, the LEF, both Liberty views and both SDCs are equal byte for byte;
every SPEF is equal once its ``*DATE`` line is left out; the GDS differs
only in its time stamps, and KLayout's ``strmcmp`` reads the two layouts
as equal (exit 0). The LEF and both Liberty views also equal the committed
copies under ``views/``. So R15 is R14: the committed files rebuild R14's
layout and views exactly, the stages from eco_setup on included, which R14
had built only on R12's build folder.

3. Sign-off
===========

``make signoff`` went on, after the GDS and the timing views, to the whole
sign-off run (``signoff run signoff/kokomo_spp.toml --record``, without the
release bars) beside the project's scripts, from 02:41 UTC. By 03:19 UTC
every check but drc had passed: rebuilt, design, size, bench, placement,
coverage, structure, grid, antenna, macros, crossings, equiv, mutants (26
of 30, 19 of 20 in control logic, the survivors of R14), parasitics,
electrical, slack, corners, exceptions, constrained, clocks, sdc, routing,
power, gatesim, ir, lvs (11 of 11) and rtl (7 of 7, 26 of 33,233 points on
random cycles as in R12 and R14); lock and frozen were not applicable (the
clone has no lock folder beside it, and nothing is frozen). The drc check,
which runs the kit's whole deck without the release bars, passed at
04:36 UTC: 862 KLayout rules in nine jobs, the kit's extra rules
included, with no marker (6,917 s); density was not checked (sign-off's
note). The run read SIGNOFF PASS, 29 checks passed, with lock, frozen,
levels, faults and record not applicable (the run wrote the record rather
than comparing it; the ``runs/signoff.csv`` it wrote equals the committed
one). ``make signoff`` ended "signoff: every step passed" at 04:36 UTC,
6 h 46 min after it started.

Beside R15, ``signoff run signoff/kokomo_spp.toml --only drc -j 2`` ran on
R14's GDS in the project's build folder (00:31 to 03:41 UTC), to have the
kit's whole deck on R14's layout, which its release runs had checked under
the release bars only (590 rules). With two cores the check ran the extra
rules as one KLayout job, and it ended in ERROR: "klayout had not finished
after 180 minutes" (the check's time-out), 2 of 3 items passed. It gives no
verdict on R14's layout. With its default cores, the check in R15's run
split those rules into six jobs and passed, on a GDS that ``strmcmp`` reads
as equal to R14's.

WNS from this run's timing reports, equal to R14's:

=======  ======  ==========  ==========  ==========
Mode     Check   slow        typical     fast
=======  ======  ==========  ==========  ==========
func     setup   +0.416      +2.424      +2.885
func     hold    +0.163      +0.133      +0.0651
shift    setup   +17.933     +19.436     +19.574
shift    hold    +0.163      +0.133      +0.0652
=======  ======  ==========  ==========  ==========

The worst setup path ends on ``u_cross_spectral.partial_vr_low[16]`` at the
slow corner and the worst hold path on ``u_acc2`` A_DIN at the fast corner,
as in R14. The shift figures are those of the ``ring_clk`` group at setup
and of ``clk`` at hold.

4. Project scripts
==================

The scripts, run by ``make signoff`` on the fresh build:

===================  =====================================================
Script               Result
===================  =====================================================
scan shift           pass: four chains of 2,568 to 2,569 flops shift; the
                     broken copy fails on chain 1
reset X              pass
clock report         pass, the report equal to R14's but for the
                     database path: flop skew 0.407 ns slow and 0.251 ns
                     fast, latest flop 2.920 ns, skew 0.646 ns, SRAMs
                     -0.393 to +0.135 ns from the mean; 3,454 tree buffers
                     and delay cells, 186 gates
power                pass, the three reports equal to R14's but for the
                     paths and the flow's version: 91.708, 51.529 and
                     12.585 mW; idle 13.7%, half 56.2%; clock network
                     56.1% of idle (1,926 s)
grid current         pass: Metal1 VDD at 23.3% of its DC limit, Via1 to
                     Via4 at 7.3%
views read-back      pass: LEF against the RTL's ports; worst +22.9 ps
                     setup (``rst_n``) and -14.8 ps hold slow, -16.8 ps
                     setup and +15.2 ps hold (``scan_en``) fast, as R14
===================  =====================================================

5. Status
=========

The committed files of ``65124e2`` rebuild R14 exactly from a clean
checkout, and every project script passes on the rebuild. R15 says nothing
new about timing or layout: its figures are R14's. Its sign-off run read
SIGNOFF PASS (29 passed, drc 862 rules with no marker) and ``make
signoff`` ended with every step passed.
