.. ==========================================================================
.. route_r13.rst : R12 rebuilt from a clean checkout
.. ==========================================================================

==================================================
Run R13: R12 rebuilt from a clean checkout
==================================================

1. Run
======

R13 is ``make signoff`` in a fresh clone of commit ``69a01da`` (R12's flow,
views and records; the flow equals ``2c83430``'s, the views ``12a78ea``'s)
with no build folder, run as a new user would: ``HOME`` an empty folder,
no ``../shared`` beside the clone, OpenROAD at its 8 threads. It started at
15:00 UTC and built every stage from synthesis. Beside it ran, on the
other cores, trials T1 and T2 and run R14 (record ``route_r14.rst``), so
that the stages took longer than R10's.

=====================  ========  =====================  ========
Stage                  s         Stage                  s
=====================  ========  =====================  ========
synthesis              129       eco_edit               2,733
scan, floorplan, grid  25        eco_clock              1,154
placement              653       eco_clock2             1,180
stitch                 9         eco                    2,820
clock tree             684       eco_setup              1,190
global route           1,079     final, GDS             166
detailed route         3,327     extractions (5)        350
=====================  ========  =====================  ========

To GDS it took 15,499 s (4 h 18 min); the timing views followed (482 s).

2. Comparison with R12
======================

Each file of the fresh build was compared with the one of R12's build
folder (kept as it was before R14): every database from synthesis to the
final one, the netlists, DEFs, the LEF, both Liberty views and both SDCs
are equal byte for byte; every SPEF is equal once its ``*DATE`` line is left
out; the GDS differs only in its time stamps, and KLayout's ``strmcmp``
reads the two layouts as equal (it reads R12's and R14's GDS as different,
exit 1). So R13 is R12: the committed files rebuild R12's layout and views
exactly.

3. Sign-off
===========

``make signoff`` went on, after the GDS and the timing views, to the whole
sign-off run (``signoff run signoff/kokomo_spp.toml --record``, without the
release bars) beside the project's scripts, from 19:27 UTC, and read
SIGNOFF PASS: 29 checks passed; lock, frozen, levels, faults and record
not applicable (the clone has no lock folder beside it, nothing is frozen,
and the run wrote the record rather than comparing it). Among them rtl
passed 7 of 7 items and drc ran 862 KLayout rules, the kit's extra rules
included, with no marker (6,768 s); density was not checked (sign-off's
note). ``make signoff`` ended "signoff: every step passed" at 21:20 UTC,
6 h 20 min after it started.

The scripts passed: scan shift (four chains of 2,568 to 2,569 flops; the
broken copy fails on chain 1), reset X, the clock report, power (91.699,
51.527 and 12.586 mW, R12's figures to the last digit, POWER PASS in each
report), grid current and the views read-back (+22.9/-14.8 ps slow,
-16.8/+15.2 ps fast, as R12).

4. Status
=========

The committed files of ``69a01da`` rebuild R12 exactly from a clean
checkout. R13 says nothing new about timing or layout: its figures are
R12's.
