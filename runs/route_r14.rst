.. ==========================================================================
.. route_r14.rst : setup and hold margins won back in eco_setup
.. ==========================================================================

=================================================================
Run R14: setup and hold margins won back on the routed design
=================================================================

1. Cause
========

R12 passed sign-off with setup at +0.142 ns (slow corner) and hold at
+0.0206 ns (fast corner), below R9's +0.382 and +0.037 ns. The worst paths
of R12's release run (``signoff run --release`` on commit ``9dec3e3``,
timing reports of mode func) show why:

- Setup, +0.142 and +0.299 ns, ``u_accumulator.write_select[1]`` to
  ``u_acc0`` A_DIN[31] and A_DIN[19]: the select fans out through a chain of
  five sg13g2_buf_1 of fanout 8 (``place18958`` to ``place18952``,
  0.37 to 0.54 ns each, 2.3 ns in all), and each path then carries four
  sg13g2_dlygate4sd3_1 (0.60 to 0.69 ns each) that the eco stage put
  ahead of the SRAM data pins, whose hold time is 0.39 ns at the fast
  corner.
- Setup, +0.341 ns, ``u_cross_spectral.operand_vr[2]`` to
  ``u_cross_spectral.partial_vr_low[16]``: a chain of one sg13g2_buf_2 and
  three sg13g2_buf_1 of fanout 7 to 8 (1.8 ns), and no delay cell.
- Hold, +0.0206 ns, ``u_accumulator.product2_ph[14]`` to ``u_acc2``
  A_DIN[14]: three gates and the SRAM input buffer, against the SRAM's
  0.39 ns hold time and a clock pin 0.13 ns later than the flop's.

The eco stage (``flow/eco.tcl``) repairs setup to 0.05 ns before it puts in
its hold cells, and then repairs hold to 0.08 ns on estimated wires with
setup violations allowed. Read on eco_setup's input (its nominal
extraction), setup fell from +0.696 ns before the eco stage to +0.208 ns
after it, and hold at the fast corner came out at +0.045 ns instead of
0.08. The nominal extraction also reads setup high: R12's final database
read +0.364 ns there against sign-off's +0.142, and the third path above
+0.687 ns against +0.341 (its data path took 4.6% longer at sign-off's
slow corner, whose wires carry 12% more capacitance).

2. Change
=========

``flow/eco_setup.tcl`` (commit ``198140c``) gains two steps after its swaps
of delay cells on setup paths, both on the routed, extracted database:

- every delay cell is set dont_touch, and ``repair_timing -setup`` with a
  margin of 0.80 ns (no buffer removal, no gate cloning) sizes and buffers
  the rest of each path, so that the hold cells keep their delay;
- every data pin under 0.08 ns of hold, with scan_en free, gets a
  sg13g2_dlygate4sd1_1 of its own where its setup slack is at least four
  times the need plus 0.2 ns, as in the eco stage.

The changed cells' nets are rerouted by the stage's usual end.

3. Trials
=========

Both trials ran the changed stage and the final stage by hand, with 6
threads, on a copy of R12's build folder (R12's eco database as input), and
were judged by ``signoff run --only`` on their final databases.

=====  ======  ==========================  ==========================  =============
Trial  Margin  eco_setup                   Sign-off setup, slow        Hold, fast
=====  ======  ==========================  ==========================  =============
T1     0.65    3 endpoints, 3 cells        +0.341 ns                   +0.0596 ns
               upsized, 42 hold cells,     (partial_vr_low[16], not
               174 nets rerouted           touched: +0.687 nominal)
T2     0.80    28 endpoints, 27 cells      +0.416 ns                   +0.0651 ns
               upsized, 42 hold cells,     (partial_vr_low[16])        (u_acc2
               341 nets rerouted                                       A_DIN)
=====  ======  ==========================  ==========================  =============

T1's checks were slack, electrical and clocks, all passed; T2's slack and
electrical, both passed. The SRAM input slew stayed at 0.524 ns against
0.5952 ns in both (71 ps of room, u_acc2 A_ADDR[6]). In both trials the
stage ran about 50 minutes, beside another build, with one round of
antenna repair. T2's margin went into the commit.

4. Run
======

R14 ran ``make gds`` on commit ``198140c`` in the project's build folder,
which held R12's stages: only eco_setup, final and the GDS were redone (8
threads). Its final database is equal byte for byte to T2's, which ran with
6 threads.

=========================  =============================================
Stage                      Result
=========================  =============================================
eco_setup                  3 hold delay cells swapped to sg13g2_buf_4, 1
                           kept (as R12); 28 endpoints under 0.80 ns,
                           27 cells upsized, pins swapped on 1; 42 hold
                           delay cells (sg13g2_dlygate4sd1_1), none
                           refused for setup; 341 nets rerouted, one
                           antenna round; 2,660 s (R12: 6 nets, 1,100 s)
eco_setup, nominal         setup +0.364 to +0.753 ns after sizing, hold
                           at the fast corner +0.045 to +0.075 ns after
                           the top-up (estimated wires)
final, nominal             setup +0.729 ns slow, hold +0.080 ns fast
                           (R12 +0.364 and +0.045)
design area                2,547,300 um2 (R12 2,546,487)
=========================  =============================================

The views were rebuilt with ``make views-timing && make views-install`` and
committed in ``f952c20`` (the slow and fast Liberty changed; the LEF did
not). The figures were recorded with ``signoff run --only
rebuilt,size,bench,placement,slack,power,exceptions,constrained,routing,goals
--record`` on ``f952c20`` (``runs/signoff.csv`` in ``ba48b7a``).

5. Sign-off
===========

WNS from the recording run's timing reports (the release run's are the
same database's):

=======  ======  ==========  ==========  ==========
Mode     Check   slow        typical     fast
=======  ======  ==========  ==========  ==========
func     setup   +0.416      +2.424      +2.885
func     hold    +0.163      +0.133      +0.0651
shift    setup   +17.933     +19.436     +19.574
shift    hold    +0.163      +0.133      +0.0652
=======  ======  ==========  ==========  ==========

The worst setup path is ``u_cross_spectral.operand_vr[2]`` to
``partial_vr_low[16]`` (+0.416 ns; R12 +0.341 on the same path), and the
worst hold path ends on ``u_acc2`` A_DIN at the fast corner. TNS is 0. The
SRAM input slew is 0.524 ns at worst (u_acc2 A_ADDR[6]) against 0.5952 ns,
71 ps of room (R12 75 ps).

The release run, ``signoff run signoff/kokomo_spp.toml --release -j 6`` on
commit ``ba48b7a`` (18:47 to 19:38 UTC, beside R13's sign-off run), read
SIGNOFF FAIL: 30 checks passed and ``rtl`` failed. Its ``rtl`` check found
no partner for 406 registers of the final netlist that synthesis had
renamed (``_132600_`` and on) and for 315 of the RTL (the FFT stages'
delay lines ``line_re``/``line_im``, ``u_recohere`` and ``u_moments``
registers), and so read 255 registers' next states as different and 200
points as undecided. The same registers carry the same names in R12's
netlist, where R12's release run matched them, and no cell that eco_setup
changed lies in those units' logic. ``signoff run --only rtl -j 4`` on the
same commit and database (19:48 to 20:06 UTC) then passed, 7 of 7 items,
with 26 of 33,233 points on random cycles as in R12. The check thus gave
two verdicts on one input; the cause was not found (the two runs differed
only in the machine's load and the cores given). The equiv check (final
netlist against synthesis), gatesim and LVS passed in the failed run.
Every other check passed there: DRC 590 rules with no marker, LVS 11 of
11, IR drop 0.1665% VDD and 0.127% VSS, port registers within 0.167 ns of
the mean, clock slew 101.8 ps, mutants 26 of 30 and 19 of 20. A second
release run on the same commit (20:15 to 21:10 UTC, -j 6) read SIGNOFF
PASS, 31 checks passed, with frozen, levels and faults not applicable; its
rtl check passed as the run alone had, and its figures equal the first
run's.

6. Project scripts
==================

The project's scripts ran on R14's final database on commit ``f952c20``
(18:16 to 19:15 UTC):

===================  =====================================================
Script               Result
===================  =====================================================
clock report         pass: flop skew 0.407 ns slow and 0.251 ns fast,
                     latest flop 2.920 ns, skew 0.646 ns, SRAMs -0.393
                     to +0.135 ns from the mean; 3,454 tree buffers and
                     delay cells, 186 gates (R12 0.404, 2.916, 0.642)
scan shift           pass: the stitched netlist shifts, a broken copy
                     fails on chain 1
reset X              pass
power                pass: 91.708, 51.529 and 12.585 mW; idle 13.7%,
                     half 56.2%; clock network 42.745 mW sustained and
                     7.063 mW at idle (56.1% of idle); 99.4% of flops
                     gated (record ``power_final.rst``)
grid current         pass: Metal1 VDD at 23.3% of its DC limit, Via1 to
                     Via4 at 7.3%
views read-back      pass on R14's own views: worst +22.9 ps setup
                     (``rst_n``) and -14.8 ps hold slow, -16.8 ps setup
                     and +15.2 ps hold (``scan_en``) fast
===================  =====================================================

7. Status
=========

R14 passes the release run and wins back R9's margins: setup +0.416 ns at the slow corner (R9
+0.382) and hold +0.0651 ns at the fast corner (R9 +0.037), with the clock
report, power ratios and SRAM slew room as in R12. What it leaves:

- the routed eco still inserts 415 hold buffers and reroutes 2,850 nets
  (eco stage, unchanged), and eco_setup adds 42 delay cells and 341 nets;
- the rtl check failed once on R14 and passed twice on the same input,
  cause not found;
- R14 was built on R12's build folder from eco_setup on, and has not been
  rebuilt in a fresh clone with an empty build folder.
