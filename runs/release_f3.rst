.. ==========================================================================
.. release_f3.rst : spare cells and release 1.2 candidate
.. ==========================================================================

=====================================================================
Run F3: spare cells, slew repair at global route; trials L7, L8
=====================================================================

1. Run
======

F3 is ``make signoff`` in a fresh clone of the repository with no build
folder and an empty ``HOME``, started on commit ``b3ad5f8`` at 00:48 UTC on
26 December with OpenROAD at its 8 threads. Make's stamps hash each stage's
inputs, so a restarted run redoes only a stage whose inputs changed. It was
restarted twice in the spares stage:

- the stage failed at once, because ``flow/spares.tcl`` still called the
  plan with a subcommand that the split of the census had removed (fixed
  in ``b69a539``);
- the stage was stopped after five minutes in its closing dump, which
  listed the 100,000 pins of VDD or VSS for each supply pin of a spare
  (fixed in ``6387e5b``, which also writes each spare's supply nets).

The clone was then advanced at stage boundaries, before the stage that
reads a changed file: to ``be3f887`` before global route (section 3), and
to later commits whose changes touch no layout stage (census, views,
documents). Synthesis through stitching equal F2's byte for byte
(``6_stitch.odb`` compared). The stage times so far are given in the
following table.

=================  ========  ========
Stage              F2 (s)    F3 (s)
=================  ========  ========
spares             .         13
cts tree           595       546
cts repair         165       146
global route       938       4,117
route              2,383     2,512
eco_edit           1,447     740
eco_clock          795       860
eco_clock2         823       813
eco                2,452     1,658
eco_setup          679       776
final              164       126
=================  ========  ========

Global route took 69 minutes in its hold repair, 20 legalization rounds
that ended with 2 hold buffers (F2: 10 rounds, 2 buffers), the slow hold
repair already met in trials K3a, L3 and L5. The clock tree step's repair
inserted 500 hold buffers (F2: 395).

2. Spare cells
==============

The spares stage (``flow/spares.tcl``) reads the stitched placement, plans
the groups with ``flow/spares.py``, places each cell FIRM on the free sites
nearest its group's point and legalizes the functional cells under them
aside. It placed 120 groups of 16 cells, 29,829 um^2 (1.99% of the stitched
cell area), and moved the cells under them by 0.1 um on average and 22.3 um
at most. The groups came from the plan's passes as given in the following
table.

===========================================  ======
Pass                                         Groups
===========================================  ======
lattice, 160 um pitch                        76
focus registers, two within 85 um            25
logic over 180 um from a group               6
registers short of six groups in 390 um      13
===========================================  ======

The census of the stage against itself reads all 120 groups complete, the
worst logic cell 178.0 um from its nearest group, and two groups within
100 um of every register of the register node (131), the result output
register (34) and the tile framing (29). The moments' special-code
registers span 1.6 mm and have none within 100 um at the worst.

Six groups within 400 um of every logic cell is not met. Before the area
cap was set, plans on F2's placement with strict reach needed 169 groups
with a lattice pitch of 150 um and 186 with 170 um, 2.7 to 3.0% of the
cell area, because the cells beside the macro banks and in the die corners
see half a diamond or less. The flow's plan stops at 120 groups and spends
the last 13 where registers lack most groups; on F2's placement its plan
gives 89.1% of logic cells six groups within 400 um, the worst at 549 um. A
variant that places the focus groups first and leaves out lattice points
with a group within 100 um gave 89.0% and 549 um, and is not used. On F3's tree database 88.7%
of logic cells have six groups within 400 um, and the worst has its sixth
at 561 um (``signoff/pending``, row ``spare_reach``).

A first trial of the stage set dont_touch before connecting supplies, and
global connection skips dont_touch cells, so every spare gate had VDD and
VSS open. The census, once it read supplies, failed that database with one
line per open cell (its first lines: ``FAIL spare_g000_aoi: supplies
{'VSS': '-', 'VDD': '-'}``). The flow connects supplies first.

Sign-off on F3's tree database with spares: ``signoff run --early`` passed
lock, exceptions, constrained (19 of 19, 44,209 timed endpoints) and sdc,
and ``--only structure,equiv`` passed structure (7 of 7) and equiv (6 of
6), so the tied spares need no entry there.

3. Slew repair before routing
=============================

F2's routed eco repaired 302 slew violations and inserted 124 buffers. A
replay on F2's eco_clock2 database with its scaled extraction and
``scan_en`` free gives exactly those 302 nets, 63 over the limit of 0.8 ns
and 239 over the eco's 20% margin only. Their classes are given in the
following table.

==============================  ====  ========  ========
Class                           Nets  Over 0.8  Margin
==============================  ====  ========  ========
functional, over 150 um         221   51        170
placement and fanout buffers    57    7         50
functional, up to 150 um        13    1         12
``scan_en`` buffer tree         11    4         7
==============================  ====  ========  ========

Global route had held ``scan_en`` at 0 during its repair, so its tree was
never seen there, and its estimate took the platform's layer values, whose
Metal5 capacitance (0.086 fF/um) is under half the extracted 0.203 fF/um at
the slow corner (a fit of 18,166 routed nets per layer). Long nets run on
Metal5, so the routed slow slew of the 302 nets was 1.80 times the global
route reading at the median (2.42 at the 90th percentile). With each layer
scaled as sign-off scales the corner and Metal5 at 0.181 fF/um, the ratio
falls to 1.06 (1.26). Global route now repairs slew on that calibrated
reading with ``scan_en`` free and margins of 30% on slew and capacitance
(``be3f887``); the eco's 20% and 30% stay for the new buffers' estimated
nets.

Trial L7 read the calibrated values for timing repair too, on F2's tree
database. Its hold repair found 300 endpoints (WNS -0.051 ns) and was still
in its first iteration after 14 minutes, as in L3, when it was stopped.
Trial L8, with the calibrated reading for slew repair only, found 1,393
slew violations, resized 889 cells, inserted 664 buffers (+0.4% area), left
no setup violation and inserted 250 hold buffers; its timing ended at
+0.110 ns setup (slow) and +0.063 ns hold (fast) against F2's +0.112 and
+0.068. F3's global route found 1,404 slew violations and inserted 663
buffers in 579 nets; its timing is given in the following table.

=====================  ========  ========
Global route, ns       F2        F3
=====================  ========  ========
setup, slow            +0.112    +0.111
hold, slow             +0.240    +0.163
setup, fast            +2.841    +2.894
hold, fast             +0.068    +0.040
overflow               0         0
=====================  ========  ========

The routed stages are compared with F2's in the following table. Timing
is the flow's own reading of the final database with sign-off's corner
parasitics.

==================================  ==========  ==========
Figure                              F2          F3
==================================  ==========  ==========
eco slew violations repaired        302         17
eco buffers for slew                124         16
eco hold endpoints                  116         132
eco hold cells                      86          93
eco_setup hold top-up cells         0           2
routed hold cells, total            86          95
nets rerouted, eco                  2,094       653
hold cells, final database          712         830
clk tree cells, final database      2,186       2,132
setup, slow (ns)                    +0.529      +0.542
hold, slow (ns)                     +0.189      +0.187
hold, fast (ns)                     +0.060      +0.061
==================================  ==========  ==========

The routed eco found 17 slew violations, under the target of 100, because
global route had repaired the scan_en tree and the long nets on a reading
close to the extraction.

The census of the final database against the spares stage passed: all
1,920 spare cells kept their master, place, orientation, placement status,
supplies and connections, all 120 groups are complete, they take 1.89% of
the final cell area, and the worst logic cell is 178.0 um from its nearest
group. Reach on the final database: 88.6% of logic cells, the worst at
561.2 um (``output20712``). The census failed on a copy of the final dump
with group 17 taken out (17 lines, 16 of them ``removed``), as on the trial
database with open supplies. The scan check on the final netlist found
the four chains at 2,568 to 2,569 flops, 10,273 scan flops on
``scan_en`` and 240 spare flops left out, after a fix for the spare
buffer's open output (``tests/scan/scan_chains.py``); reset X passed on
the final netlist.

The clock report fails one of the project's bounds: ``clk`` flop skew at
the slow corner is 0.603 ns (bound 0.5; F2 0.479), with the registers at
1.742 to 2.562 ns and the SRAMs -0.399 to -0.131 ns from the mean. Every
other bound passes (fast flop skew 0.282 ns, latest register 2.562 ns).
The late registers are the sums of ``u_accumulator.g_pair[0]``
(``save_sums``, ``hold_sums``) on the leaves ``gate_tree_19`` to
``gate_tree_26`` of one clock gate, at 2.68 to 2.69 ns of late arrival with
the derate. The first balance pass sized up 28 late-branch drivers and
took the latest register from 2.658 to 2.566 ns, against F2's 2.612 to
2.512, and padded the early ones up to 1.961 ns, so the window it could
reach was 0.575 ns wide. F3 is therefore not a release; the fix belongs in
the balance pass and needs the routed stages from eco_clock on again. The
clock tree step and the legalization around the spares are the only
differences ahead of it, and which of them made the branch late is not
read yet.

4. View read-back
=================

The read-back's 44.8 ps on ``scan_in[0]`` came from the views. The path
ends on a ``ring_clk`` flop under ``set_max_delay -ignore_clock_latency``,
which drops the capture latency and keeps the launch latency, so an error
in the view's ``clk`` latency shows there alone. That latency was 41.7 ps
short: the SDC's mean-arrival budgets time the block while the SDC is read,
so the port loads that ``flow/views_liberty.tcl`` set afterwards never
reached the clock net (0.1815 pF timed, 0.2015 pF set), and the driver
delay taken off the insertion was read at the loads, with 33.5 ps of the
block's own port wire in it. The views now read the parasitics again after
the port loads, keep the clock ports loaded while the model is written,
take the driver delays into a lumped load as the chip drives the pin, and
move the clock-to-output arcs to the nominal arrival at the port load
(``a9a30ed``). Rebuilt on F2's final database in a scratch folder, the
read-back differences are given in the following table.

================  ====================  ===================
Corner, check     F2's views (ps)       New views (ps)
================  ====================  ===================
slow, setup       +3.3 to +44.8         -0.5 to +0.1
slow, hold        -37.8 to +3.8         -0.1 to +0.5
fast, setup       up to +30.4           -0.2 to +0.1
fast, hold        -26.6 to +2.7         0.0 to +0.2
================  ====================  ===================

The ``clk`` insertion at the slow corner becomes 1.820 to 2.012 ns (F2's
views: 1.782 to 1.970 ns). The read-back covers the functional mode only.

F3's routed layout, drawn from its GDS, is ``runs/release_f3.png``.

The power runs on F3's final netlist with its SPEF (``make views``) read
POWER PASS with the figures of the following table.

==============================  ==========  ==========
Figure (mW)                     F2          F3
==============================  ==========  ==========
standard cells, sustained       81.072      81.471
standard cells, half            44.944      45.200
standard cells, idle            9.781       9.897
idle / sustained                12.1%       12.1%
half / sustained                55.4%       55.5%
clock group, sustained / idle   13.604      13.574
                                / 3.085     / 3.075
clock network, sustained        32.447      32.416
spare cells, each run           .           0.0003
flops behind clock gates        99.4%       99.4%
==============================  ==========  ==========

6. Release run
==============

``signoff run signoff/kokomo_spp.toml --release`` ran from the project's
checkout on ``b80b7ba`` with its build folder linked to F3's (1,850 s). It
read SIGNOFF FAIL with 30 checks passed (frozen, levels and faults not
applicable), among them rebuilt, structure, equiv, rtl, lvs (11 of 11),
drc (no marker), antenna, electrical, slack, clocks and ir, and one failed:
record, because ``runs/signoff.csv`` holds F2's figures (cell area 1.5861e+06
against 1.5485e+06 recorded, excepted endpoints 10,085 against 10,089). Its
figures: setup slack 0.54205 ns, hold slack 0.061339 ns, power 85.881 mW,
wire length 4.818 m, 44,209 timed endpoints. F3's figures are not recorded,
since F3 is not a release.

5. Not run
==========

F3 reached GDS at 04:41 UTC. Its ``make signoff`` then wrote the views
(committed in ``b80b7ba``; LEF equal to release 1.0's) and ran the
project's steps; its own whole sign-off run was stopped, and ``signoff run
--release`` was run from the project's checkout on ``b80b7ba`` with the
build folder linked to F3's (section 6). The grid current and the views
read-back on F3's views had not finished at the end of the session. F3 is
not a release because of its clock skew.
