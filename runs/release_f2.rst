.. ==========================================================================
.. release_f2.rst : release 1.1 built from a fresh clone, and hold trials
.. ==========================================================================

=====================================================
Run F2: release 1.1 from a fresh clone; trials L5, L6
=====================================================

1. Runs
=======

F2 is ``make signoff`` in a fresh clone of the repository with no build
folder and an empty ``HOME``, started on commit ``80c21df`` at 17:43 UTC on
25 December with OpenROAD at its 8 threads. It was stopped twice at a
stage's start and resumed by make, whose stamps hash each stage's inputs,
so that a stage is redone only when one of them changed:

- at 19:45, in the eco_clock stage, at the end of a session;
- at 20:22, a minute into the eco stage, to advance the clone to
  ``0e5e23e``, whose views read sign-off's corner parasitics (section 6).
  Its files differ from ``80c21df``'s in records and in the views and
  read-back scripts only, so make redid no finished stage. The clone was
  advanced to ``f3e156e`` (power reports with relative paths) during the
  eco stage, which reads none of the changed files.

The layout stages ended at 21:18 UTC. ``make views-timing`` was then run
alone on ``c04163e`` (the Liberty header names the corner's scale), the
Liberty views it wrote were committed in ``f6822e6``, and ``make signoff``
was run again on that commit: it rebuilt nothing and ran sign-off and the
project's checks. The release run, ``signoff run signoff/kokomo_spp.toml
--release``, ran from the project's own checkout on the same commit, with
its build folder linked to F2's, so that the lock was compared too.

Every database of F2 through the eco_edit stage equals K4's byte for byte
(``runs/clock_k4.rst``), and its SPEFs equal K4's but for the date line.
The first stage that differs is eco_clock, which in ``80c21df`` sizes up the
drivers of late clock branches.

2. Eco stages
=============

The following table gives the routed stages against K4's.

==============================  ==========  ==========  ==========
Figure                          R14         K4          F2
==============================  ==========  ==========  ==========
eco_clock late drivers sized    .           .           32
eco_clock cells bypassed        25          6           3
eco_clock pads                  172         23          90
eco slew violations repaired    174         302         302
eco buffers for slew            76          123         124
eco hold endpoints              280         145         116
eco hold cells                  415         129         86
eco_setup hold top-up cells     42          5           0
routed hold cells, total        457         134         86
nets rerouted, eco              2,850       2,325       2,094
nets rerouted, eco_setup        341         29          0
stage time, eco (s)             2,506       2,594       2,452
stage time, eco_setup (s)       2,423       900         679
==============================  ==========  ==========  ==========

The first eco_clock pass sized 32 buffers one step up, which timed the
latest register at 2.512 ns against 2.713 before, bypassed three cells
(among them ``clkbuf_0_clk_regs``, as in K4) and added 23 pads; it expected
the registers at 1.961 to 2.495 ns. The second pass, on the first pass's
extraction, found the registers at 1.960 to 2.483 ns, changed no driver and
added 67 pads (expected 1.988 to 2.483 ns). eco_setup changed nothing:
setup stood at +0.529 ns, over its sizing margin of 0.50 ns, and no data
pin lay under its top-up target. The routed eco and eco_setup together
inserted 86 hold cells, under the target of 100.

The global-route estimate that hold repair uses is the platform's wire
values scaled by sign-off's corner factors (``flow/groute.tcl``). Its
correlation with extraction was read on K4's databases, which equal F2's
through global route and detailed routing: endpoints under 0.2 ns of hold
at global route lost 0.007 ns on average (sd 0.024 ns) by the eco's input,
while the 142 endpoints under 0.06 ns there had lost 0.083 ns (sd 0.034),
most of it where the balance pass after routing moved their launching
branches earlier (``runs/clock_k4.rst``, section 3). The extracted layer
values of trial L2 cut that sd to 0.015 ns but are not in the flow.

3. Clock tree
=============

The following table gives the clock report (``make clock-report``, read
with sign-off's corner scale, slow corner unless named, ns) and the census
of ``flow/clock_cells.tcl`` and ``flow/hold_cells.tcl`` on the final
database.

==============================  ==========  ==========  ==========
Figure                          R14         K4          F2
==============================  ==========  ==========  ==========
earliest flop                   2.608       1.958       1.986
latest flop                     3.053       2.607       2.465
flop skew, slow                 0.445       0.649       0.479
flop skew, fast                 0.234       0.264       0.237
skew, slow                      0.677       0.816       0.665
SRAM pins from the mean         -0.396 to   -0.375 to   -0.352 to
                                +0.156      -0.162      -0.147
clk tree cells                  3,454       2,116       2,186
of them in the trunk            292         82          82
of them below the gates         3,081       1,953       2,023
of them pads                    702         313         380
hold cells in the database      1,387       760         712
of them ahead of SRAM pins      34          33          33
==============================  ==========  ==========  ==========

The clock report read CLOCK REPORT PASS: every bound of the project holds
(flop skew at most 0.5 ns and latest flop at most 3.0 ns at the slow
corner, SRAM clock pins within 0.5 ns of the mean). The earliest flop is
the latest flop less the flop skew; the report's minimum over all sinks,
1.801 ns, is the SRAM ``u_spectrum``. The mean arrival of ``clk`` is 2.153
ns slow and 0.858 ns fast.

The delay cells ahead of SRAM pins stay at 33 (R14 34): no change in this
run places or clocks the launching registers of the SRAM data pins
differently, and their hold at the fast corner (0.39 ns) is met by those
delay cells.

4. Power
========

The project's power script ran on F2's final database with its SPEF within
``make views`` (1,991 s); all three bench runs passed and it read POWER
PASS. The following table compares it with R14's and K4's, in mW; the
reports are quoted in ``runs/power_final.rst``.

==============================  ==========  ==========  ==========
Figure (mW)                     R14         K4          F2
==============================  ==========  ==========  ==========
standard cells, sustained       91.708      80.965      81.072
standard cells, half            51.529      44.902      44.944
standard cells, idle            12.585      9.826       9.781
clock group, sustained          23.745      13.429      13.604
clock group, half               14.580      8.176       8.271
clock group, idle               5.841       3.088       3.085
clock network, sustained        42.745      32.272      32.447
clock network, half             24.724      18.241      18.337
clock network, idle             7.063       4.306       4.303
sequential, sustained           41.303      41.124      41.124
combinational, sustained        26.661      26.411      26.344
==============================  ==========  ==========  ==========

Idle is 12.1% and half load 55.4% of sustained (R14 13.7% and 56.2%), and
99.4% of the flops sit behind clock gates. F2's clock group is 0.175 mW
over K4's at the sustained load, with 70 tree cells more (the pads of the
second balance pass); its combinational power is 0.067 mW under K4's, with
48 fewer hold cells.

5. Sign-off
===========

``make signoff`` on ``f6822e6`` rebuilt nothing and ran sign-off and the
project's checks. Of those checks, scan shift (stitched netlist passes on
all four chains, the broken copy fails on chain 1), reset X, the clock
report, the power script, grid current (Metal1 19.6% and Via1 4.5% of
their limits on VDD) and the view read-back (worst setup difference 44.8
ps slow and 30.4 ps fast, bound 50 ps) passed.

The release run on ``f6822e6`` (from the project's checkout, build folder
linked to F2's) took 2,304 s. Its main lines follow, shortened.

::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  mutants      2 of 2 items passed, 688 s
    PASS  electrical   19 of 19 items passed, 572 s
    PASS  slack        39 of 39 items passed, 585 s
    PASS  clocks       16 of 16 items passed, 1156 s
    PASS  ir           2 of 2 items passed, 1758 s
    PASS  lvs          11 of 11 items passed, 2097 s
    PASS  drc          3 of 3 items passed, 2116 s
            note: the kit's extra rules were not run: this is a release of
            over 10,000 cells
            note: density was not checked
    PASS  rtl          7 of 7 items passed, 2304 s
    FAIL  record       13 of 17 items passed, 0 s
            fail cell_area_um2: 1.5485e+06, recorded as 1.5962e+06
            fail excepted_endpoints: 10089, recorded as 10085
            fail power_mw: 85.533, recorded as 94.872 (within 1.9)
            fail wire_length_um: 4.7886e+06, recorded as 4.9401e+06
    SIGNOFF FAIL kokomo_spp (not signed off): 30 passed; failed: record;
    not applicable: frozen, levels, faults

``runs/signoff.csv`` still held R14's figures. F2's were recorded with
``signoff run signoff/kokomo_spp.toml --only
bench,size,placement,routing,power,slack,exceptions --record`` on the same
build, and the release run was made again on the commit that records
them.

Timing at sign-off (release run), TNS 0 everywhere:

=========  ========  ========  ========  ========  ========  ========
Mode       setup     setup     setup     hold      hold      hold
           slow      typical   fast      slow      typical   fast
=========  ========  ========  ========  ========  ========  ========
func       +0.5294   +2.4817   +2.9231   +0.1887   +0.1125   +0.0604
shift      +18.414   +19.355   +19.497   +0.1887   +0.1124   +0.0604
=========  ========  ========  ========  ========  ========  ========

The worst setup path ends in the FFT's stage-3 twiddle product, as in K4;
the worst fast hold path at ``u_accumulator.product2_pos[4]``. The worst
SRAM input slew at the slow corner is 0.4746 ns on ``u_acc2``'s
``A_ADDR[6]`` (limit 0.5952 ns), the clock slew at the typical corner
107.5 ps, the port registers lie within 0.189 ns (clk) and 0.315 ns
(ring_clk) of their clock's mean, and IR drop is 0.098% on VDD and 0.089%
on VSS. Routing left no violation, with 4.79 m of wire and 695,815 vias;
the design area is 2,499,640 um2 (cells 1,548,536, macros 951,104).
The routed picture is ``runs/final.png``.

6. Views
========

Until ``0e5e23e`` the Liberty views, the view SDCs and the read-back's flat
timing read the nominal SPEF at both corners. They now read each corner's
copy with sign-off's capacitance scale (1.12 slow, 0.88 fast;
``read_view_spef`` in ``flow/views_corners.tcl``). On K4's final database
the slow view's ``clk`` insertion at the port registers rose from 1.718 to
1.795 ns (rise, min) and the read-back still passed at that corner (worst
setup difference 44.0 ps, hold 37.9 ps, bound 50 ps).

F2's LEF equals release 1.0's byte for byte. Its Liberty views give the
following clock insertion (``min_clock_tree_path`` and
``max_clock_tree_path``, rise edge, ns) against release 1.0's.

==============  ======  ==================  ==================
Clock           Corner  Release 1.0         Release 1.1 (F2)
==============  ======  ==================  ==================
``clk``         slow    2.339 to 2.585      1.782 to 1.970
``clk``         fast    1.027 to 1.135      0.709 to 0.784
``ring_clk``    slow    0.690 to 0.763      0.570 to 0.630
``ring_clk``    fast    0.291 to 0.322      0.236 to 0.261
==============  ======  ==================  ==================

7. Trials L5 and L6
===================

Both trials looked for a way to meet the target of 100 routed hold cells
on K4's route, before F2 showed that its own eco stages insert 86. Both
ran in a second fresh clone beside F2, at 8 threads on 7 cores, on
commits of a scratch branch (not in this repository) that each changed
only the margin named below.

L5 (``7a5fb22``) raised global route's hold margin from 0.08
to 0.16 ns. On K4's databases, raising each endpoint to a margin and
subtracting the loss that it had between global route and the eco's input
left 142, 55 and 32 endpoints under the eco's 0.06 ns at margins of 0.08,
0.14 and 0.16 ns. Global route's hold repair found 2,703 endpoints under
0.16 ns (K3b 235 under 0.08) and, as in K3a and L3, legalized after every
few cells: after 20 minutes it had done about ten rounds and its first
iteration line, and it was stopped.

L6 (``c34d9ba``) raised the tree step's hold margin from 0.05
to 0.12 ns, where repair uses placement parasitics and takes minutes. The
same model on the tree step's slack gave 142, 93 and 55 endpoints under
0.06 ns at the eco for margins of 0.05, 0.10 and 0.12 ns. Its repair
found 1,446 endpoints (F2 463) and inserted 1,286 hold cells (F2 395) in
174 s, with fast hold at +0.080 ns and setup at +0.551 ns slow after the
stage. It was stopped at global route once F2's eco had inserted 86 cells,
since its extra 891 delay cells would have cost power for a target that F2
met. Neither trial is in the flow.

8. Open
=======

- Synthesized cells: 91,064 against the aim of 80,000 (``signoff/pending``
  row ``logic_cells``; three trials in ``runs/clock_k3.rst``, section 5).
- Hold repair at global route slows to a few cells a legalization round
  with hundreds of endpoints (K3a, L3, L5); the cause is not found.
- The eco's slew and capacitance margins still carry the nominal reading's
  allowance.
- The view read-back's worst difference, 44.8 ps, is 5.2 ps inside its
  bound; its cause in ``scan_in[0]``'s path is not read.
- Delay cells ahead of SRAM pins did not fall (33 against R14's 34): no
  run changed the placement or clocking of their launching registers.

9. Release run on the tag
=========================

The release run was made again on ``49b1e8c``, which records F2's figures
and differs from ``f6822e6`` in records and documents only, from the
project's checkout with its build folder linked to F2's. It read SIGNOFF
PASS, 31 checks passed (frozen, levels and faults not applicable; drc 590
rules, no marker; record 17 of 17) in 1511 s. ``make signoff``'s own
sign-off run in F2's clone (the whole run, with the kit's extra DRC rules)
read SIGNOFF PASS, 29 checks passed (lock, frozen, levels, faults and
record not applicable; drc 862 rules in 5,831 s, no marker, density not
checked), and make signoff ended "every step passed"; its whole run
recorded all 15 figures, and the one that the partial run had left at R14's
value, timed_endpoints (44,209), is 44,211 in the commit after the tag.
