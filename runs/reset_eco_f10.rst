.. ==========================================================================
.. reset_eco_f10.rst : run F10, the reset mend as an ECO on release 1.2
.. ==========================================================================

=======================================================================
Run F10: release 1.2's layout with the reset mend made as an ECO; E3
=======================================================================

1. Why an ECO
=============

The reset mend of ``98dc625`` clears each reset synchronizer by its pin
ORed with ``scan_mode``, so that the scan chains shift whatever ``rst_n``
and ``ring_rst_n`` do. Its synthesized netlist differs from release 1.2's
by those two OR gates (two ``sg13g2_nand2b_1`` cells on ``scan_mode``'s
inverter). Laid out anew (F6, F7), the placement moved with them, the tree
step moved a late clock gate onto a far net, and F7 missed release 1.2's
bounds: 2,301 ``clk`` tree cells against 2,200, 191 hold cells added after
routing against 100, and a spare reach of 83.7% against release 1.2's
88.6% (``runs/scan_reset_f7.rst``, ``runs/clock_f8.rst``). F10 keeps
release 1.2's layout and makes only the mend on it.

2. Flow
=======

``flow/reset_eco.mk`` (commit ``9e3630b``) makes the mend the input of the
final stage while ``LAYOUT`` is ``release_eco``, the default:

- ``make base`` unpacks commit ``3d5918d``, which built release 1.2 (run
  F5), into ``build/base`` by ``git archive`` and runs its own ``make gds``
  there, stage by stage as in this tree; the unpacked tree is replaced only
  when the commit named in the fragment changes.
- ``make reset-eco`` runs ``flow/reset_eco.tcl`` on release 1.2's final
  database and SPEF. For each synchronizer it checks that both flops'
  ``RESET_B`` share one net that only buffers lead to from the reset pin,
  adds one ``sg13g2_or2_1`` between that net and the flops, with the
  ``scan_mode`` net that has a pin nearest the flops as its other input,
  and names the new net as synthesis does (``core_rst_pin_n``,
  ``ring_rst_pin_n``). Every other cell is held (status FIRM) while
  ``flow/eco_end.tcl`` legalizes, reroutes the nets of the new cells,
  fills and checks antennas, and gets its status back after. The stage
  leaves no database if any cell of the release but the fill changed
  master or place.
- ``make final`` then reads ``9_reset_eco.odb``; with ``LAYOUT=rtl`` it
  reads this tree's own eco stages, a new layout of the RTL, as F7 did.

Sign-off's netlist is the synthesis of this tree's RTL
(``build/kokomo_spp/synth.v``, byte-equal to F7's); ``equiv`` proves the
final database equal to it. ``make spare-census`` compares the final
database with release 1.2's spare stage, and ``make scan-shift-final`` reads
the chain lengths from release 1.2's stitch stage (``468f661``; before it,
``make signoff``'s step ``scan_shift`` stopped on the missing stitch
report of this tree's build, and the step was run again after the fix).

3. Run E3: the ECO on a stand-in
================================

Before release 1.2's database was rebuilt, the script ran on a scratch
copy of F7's final database with the mend taken out (each OR's input net
put back on the flops' ``RESET_B``, the OR and its net deleted, extracted
again). It added the two gates 21.5 and 20.7 um from the flops' ``scan_mode``
pins and rerouted their nets; its first try ended with "2 cells of the
release changed master or place", two filler cells that the fill step had
placed again, and the check now leaves the fill out. The final stage on
that result read F7's own timing: setup +0.581 ns slow, hold +0.155 ns
slow and +0.056 ns fast. Sign-off's ``equiv``, ``structure`` and
``crossings`` (a scratch configuration naming that database) passed. Run
on F7's final database, where the mend is already made, the script stopped
as it should: "the clears of u_core_reset_sync (core_rst_pin_n, driven by
sg13g2_nand2b_1) are not the buffered net of rst_n".

4. Run F10
==========

F10 ran in the project's checkout with an empty build folder, pinned to
eight cores with OpenROAD at its 8 threads, on 27 December: release 1.2's
tree of ``3d5918d`` from synthesis to GDS in ``build/base`` (global route
2,383 s), then ``make gds`` on ``9e3630b`` (reset ECO 372 s, final 64 s).
It was not a fresh clone of the repository.

The rebuilt release 1.2 gave F5's recorded figures wherever the record
gives them: 2,092 ``clk`` tree cells and 295 pad cells after the tree
step, 16 eco slew buffers in 14 nets, 118 eco hold endpoints and 78 eco
hold buffers, and a final timing of +0.539 ns setup slow, +0.168 ns hold
slow and +0.061 ns hold fast. Its synthesized netlist and its databases up
to the grid stage were also rebuilt once more in a second folder and were
byte-equal.

The ECO put ``eco_reset_rst_n_or`` at (958.08, 181.44) um and
``eco_reset_ring_rst_n_or`` at (923.04, 71.82) um, on ``scan_mode`` nets
34.7 and 153.6 um from the flops. It rerouted 5 nets; the detailed router
ended with 0 violations and no antenna violation. The final stage read the
same timing as release 1.2's: +0.539 ns setup slow, +0.168 ns hold slow,
+0.061 ns hold fast. The LEF written from F10 is byte-equal to the
committed one (release 1.0's); the Liberty views were written again
(``1c4e3b7``).

The main figures are given in the following table against F5's and F7's
records. F10's are from sign-off's record run (``signoff run --only
bench,size,placement,routing,power,slack,exceptions --record`` on
``1c4e3b7``, 27 December) and from ``make signoff``'s steps on ``468f661``'s
flow.

======================================  ==========  ==========  ==========
Figure                                  F5          F7          F10
======================================  ==========  ==========  ==========
setup, func, slow (ns)                  +0.539      +0.581      +0.539
setup, shift, slow (ns)                 .           +18.436     +18.362
hold, fast (ns)                         +0.0605     +0.0561     +0.0605
``clk`` tree cells                      2,146       2,301       2,146
routed hold cells (``cell-bounds``)     78          190         78
hold cells, final database              813         938         813
``clk`` flop skew, slow (ns)            0.479       0.428       0.479
``clk`` latest flop, slow (ns)          2.464       2.646       2.464
SRAM offsets, slow (ns)                 -0.399 to   -0.329 to   -0.399 to
                                        -0.130      +0.158      -0.130
standard-cell power, sustained (mW)     81.418      81.145      81.418
idle / half of sustained                12.1% /     12.4% /     12.1% /
                                        55.5%       55.6%       55.5%
clock group, sustained / idle (mW)      13.529 /    13.813 /    13.528 /
                                        3.022       3.398       3.021
sign-off power, sustained (mW)          85.829      85.593      85.829
wire (m)                                4.818       4.675       4.818
spare reach within 400 um               88.6%       83.7%       88.6%
worst sixth group (um)                  561.2       626         561.2
======================================  ==========  ==========  ==========

The spare reach counts 105,588 logic cells in F10 against F5's 105,586,
the two OR gates added; the worst cell is still ``output20712``. The grid current
check passed with Metal1 at 20.0% of its limit and every via at 4.6% or
less, as in F5.

5. Tree and hold cell bounds
============================

``make cell-bounds`` (``flow/cell_bounds.py``, in ``make signoff`` from
``9e3630b``) counts the ``clk`` tree's buffers, inverters and delay cells
in the final database (``flow/clock_cells.tcl``) and the hold cells that
the final database holds and the detailed route stage's database does not
(``flow/hold_cells.tcl``): the global route stage and the eco stage name
their cells alike, so the stage is told from the databases, not the name.
It fails above 2,200 tree cells or 100 routed hold cells, and when a count
cannot be read.

=============================  ===========  ===========  ===========
Database                       Tree cells   Routed hold  Verdict
=============================  ===========  ===========  ===========
F7's final                     2,301        190          FAIL (both)
release 1.2 rebuilt (F5)       2,146        78           PASS
F10's final                    2,146        78           PASS
=============================  ===========  ===========  ===========

F7's 190 are 161 ``hold*`` cells of the eco stage and 29
``eco_setup_hold_*`` cells; F7's record gives 191, counting the 30
insertions that eco_setup's log reports, one of which the final database
no longer holds.

6. Sign-off
===========

The locked testbench was copied in ``55d7bf0`` (``pulse_resets`` no longer
waits ``#0`` before it asserts a reset). With it, ``signoff run --only
lock,design,bench`` on the RTL passed 16 of 16 runs and ``--only
coverage,mutants`` passed (98.5% of lines, 96.5% of branches; mutants 26
of 30 and 19 of 20), each noting that nothing failed under the ``tool:``
rows, which ``55d7bf0`` removed with the bench stand-in.

``signoff run signoff/kokomo_spp.toml --release`` on ``1d30a2f`` with F10's
build (27 December, 06:01 to 06:26 UTC) read SIGNOFF PASS: 31 checks
passed, and ``frozen``, ``levels`` and ``faults`` had nothing to judge,
since that configuration freezes nothing. Among them:
bench 16 of 16 runs, gatesim, coverage and mutants as above; equiv of the
final database against this tree's synthesized netlist; DRC 0 markers of
590 rules; LVS 11 of 11 (275,064 instances, 108,217 nets, 481 ports); IR
drop 0.094% on VDD and 0.090% on VSS; clock slew 108.2 ps at the typical
corner; port registers within 0.159 ns (``clk``) and 0.325 ns
(``ring_clk``) of the mean; the worst SRAM input slew 0.4468 ns at the slow
corner (``u_ct_v`` ``A_BM[17]``, limit 0.5952 ns); record within 2% of
``runs/signoff.csv``.

The first ``make signoff`` on F10's build (started on ``1d30a2f``) ended
with "failed: scan_shift spare_reach". Its whole sign-off run (``--record``)
read SIGNOFF PASS, 30 checks passed (``record`` not applicable while it
writes); ``runs/signoff.csv`` then took its 44,207 timed endpoints
(``841d47a``; the record run had counted 44,211). ``scan_shift`` stopped
on the stitch report missing from this tree's build (section 2); run
again after ``468f661``, every chain passed with both reset pins high,
with ``rst_n`` low and with ``ring_rst_n`` low, and the broken copy failed
on chain 1, as it should. The other steps passed: ``spares`` (SPARES
PASS), ``reset_x`` (RESET X PASS), ``clocks`` (CLOCK REPORT PASS),
``cell_bounds`` (PASS), ``power``, ``grid_current`` (GRID CURRENT PASS)
and ``views_check`` (PASS at both corners). ``spare_reach`` failed, the
listed miss of the ``spare_reach`` row of ``signoff/pending``.

A second ``make signoff`` on ``841d47a`` (27 December, 07:02 to 08:00 UTC)
ended with "failed: spare_reach" alone: its whole sign-off run read SIGNOFF
PASS (30 passed, ``runs/signoff.csv`` unchanged), the shift simulation
passed on every chain in all three reset cases, and every other step
passed as above.

7. Sign-off as an ECO
=====================

``signoff/kokomo_spp_reset_eco.toml`` (``9ff0f58``) includes
``signoff/kokomo_spp.toml`` whole and adds a ``[frozen]`` table, whose
start is release 1.2's final database as ``make base`` rebuilds it
(``build/base/build/kokomo_spp/final.odb``) and which keeps placement,
clock tree, pins and outline with no exception, and the ECO's targets as
goals: ``cells_added`` 2, ``cells_removed``, ``cells_resized`` and
``cells_moved`` 0. ``make signoff`` runs it while ``LAYOUT`` is
``release_eco``.

``make signoff`` on ``9ff0f58`` with F10's build (27 December, 12:51 to
13:35 UTC; no layout or view stage ran again) ended with "failed: spare_reach" alone. Its
whole sign-off run (``--record``) read SIGNOFF PASS, 31 checks passed
(``record`` not applicable while it writes the configuration's first rows
of ``runs/signoff.csv``, committed in ``b18539b``). The other steps gave
the figures of section 6: the shift simulation passed on every chain in
all three reset cases and the broken copy failed on chain 1; 2,146 tree
cells and 78 routed hold cells; flop skew 0.479 ns; spare reach 88.6%,
worst 561.2 um.

``signoff run signoff/kokomo_spp_reset_eco.toml --release`` on ``b18539b``
with F10's build (13:42 to 13:58 UTC) read SIGNOFF PASS: 32 checks passed,
``levels`` and ``faults`` had nothing to judge. ``frozen`` passed 4 of 4
(placement, clock tree, pins and outline: 0 changes) with
cells_added = 2, cells_removed = 0, cells_resized = 0, cells_moved = 0 and
nets_rerouted = 5; ``goals`` passed 7 of 7; ``record`` 17 of 17. The
main figures equal the first release run's (+0.539 ns setup, +0.0605 ns
hold, 85.829 mW, 0.094% IR drop, 0 DRC markers). Its check lines, with
the items of ``frozen`` and ``goals``, are in
``runs/reset_eco_f10/release_run.txt``.
