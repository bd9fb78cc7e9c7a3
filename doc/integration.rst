.. ==========================================================================
.. integration.rst : Kokomo-SPP integration notes for the chip
.. ==========================================================================

==================================
Kokomo-SPP integration notes
==================================

1. Design
=========

Kokomo-SPP is delivered as one flat hard block in IHP SG13G2. It holds
91,064 standard cells after synthesis and seven single-port SRAM macros, and
its die is 2677.44 x 1693.44 um (4.534 mm\ :sup:`2`) with the long axis west
to east. It has one supply pair, two clocks and no analogue or pad
connection. The ports and their protocols are described in the Kokomo-SPP
interface datasheet, and the processing in the Kokomo-SPP design
specification. These notes give what the chip must provide around the
block.

These notes are for the block of run F10 (``make gds`` in the project's
checkout on commit 9e3630b, views committed in 1c4e3b7), whose views the
repository holds; every figure below comes from F10 unless another run is
named. F10 is release 1.2's layout (run F5, rebuilt from commit 3d5918d)
with one OR gate added in front of each reset synchronizer's clear, so
that no flop is cleared by a reset pin while ``scan_mode`` is 1 and the
scan chains shift whatever ``rst_n`` and ``ring_rst_n`` do (section 8.2).
It is signed off as an ECO on release 1.2 by the configuration
``signoff/kokomo_spp_reset_eco.toml``: ``signoff run --release`` on commit
b18539b read SIGNOFF PASS, its ``frozen`` check finding release 1.2's
placement, clock tree, pins and outline unchanged, with 2 cells added and
none removed, resized or moved. Every figure below that does not involve
the two reset pins therefore equals release 1.2's. Its layout lies
inside release 1.0's outline, and its pins, LEF abstract and scan chain
lengths are those of release 1.0 (R12), whose pins and LEF are R10's. The
run table of the repository lists the runs.

2. Pins
=======

2.1 Placement by edge
---------------------

Signal pins are grouped by interface. The tile, result, clock, reset and
scan pins lie on the north edge in the west strip, which holds no macro. The
pass-through input lies on the west edge and its output on the east edge,
both within the 200 um band at mid-height, so that the chip's time-series
bus can run straight across the block. The ring pins lie on the south edge
in the west strip. Pins on the north and south edges are on Metal2, pins on
the west and east edges on Metal3.

The pin groups of R10 are given in the following table. Positions are pin
centres along the edge, x on the north and south edges and y on the west and
east edges, counted from the die's south-west corner. Within a group the
bits are placed in the order chosen by the pin placer, not in bit order, so
the position of each bit is given in section 10.

======================  ======  =======  =====  ======================
Port                    Edge    Layer    Pins   Position (um)
======================  ======  =======  =====  ======================
``s_tile_tdata``        north   Metal2   64     23.52 to 498.72
``m_result_tdata``      north   Metal2   32     176.16 to 756.96
``m_result_tready``     north   Metal2   1      396.96
``m_result_tvalid``     north   Metal2   1      397.92
``s_tile_tlast``        north   Metal2   1      501.60
``s_tile_tready``       north   Metal2   1      504.48
``s_tile_tuser``        north   Metal2   1      505.44
``s_tile_tvalid``       north   Metal2   1      506.40
``m_result_tlast``      north   Metal2   1      756.00
``scan_in``             north   Metal2   4      1017.12 to 1020.00
``scan_en``             north   Metal2   1      1020.96
``clk``                 north   Metal2   1      1021.92
``scan_out``            north   Metal2   4      1022.88 to 1026.72
``scan_mode``           north   Metal2   1      1023.84
``rst_n``               north   Metal2   1      1027.68
``pt_out_data``         east    Metal3   128    747.18 to 854.70
``pt_out_valid``        east    Metal3   1      770.70
``pt_out_eop``          east    Metal3   1      945.42
``pt_out_sop``          east    Metal3   1      946.26
``ring_in_write``       south   Metal2   1      930.72
``ring_rst_n``          south   Metal2   1      931.68
``ring_out_write``      south   Metal2   1      932.64
``ring_out_valid``      south   Metal2   1      933.60
``ring_out_data``       south   Metal2   32     934.56 to 964.32
``ring_out_addr``       south   Metal2   16     965.28 to 979.68
``ring_in_data``        south   Metal2   32     980.64 to 1027.68
``ring_in_addr``        south   Metal2   16     985.44 to 1025.76
``ring_clk``            south   Metal2   1      1014.24
``ring_in_valid``       south   Metal2   1      1020.00
``pt_in_data``          west    Metal3   128    747.18 to 854.70
``pt_in_valid``         west    Metal3   1      853.86
``pt_in_eop``           west    Metal3   1      945.42
``pt_in_sop``           west    Metal3   1      946.26
======================  ======  =======  =====  ======================

2.2 Source of the tables
------------------------

The pin tables of these notes were written by ``flow/pin_table.tcl``
(``make pin-table``) from R10's final database; they equal those of R9.
The script reads every block terminal, finds the die edge that its shape
touches and prints the layer and the centre of the shape. The LEF abstract of section 9 is written from the
same database.

3. Clocks
=========

3.1 Clock sources
-----------------

The block has two clocks, listed in the following table.

==============  ==========  ===========  ============================================
Clock           Period      Pin          Source
==============  ==========  ===========  ============================================
``clk``         8.70 ns     north, x =   signal processor clock of the chip
                            1021.92 um
``ring_clk``    50 ns       south, x =   register ring clock, asynchronous to
                            1014.24 um   ``clk``
==============  ==========  ===========  ============================================

The only signals between the two domains are the configuration handshake
and the reset states, all synchronized inside the block, so the chip needs
no phase relation between the clocks in the functional mode. The ring clock
drives only the ring node and its register copy, 87 flops and one scan
lockup latch behind 20 buffers and 6 clock gates. ``clk`` drives
10,186 flops and the seven SRAM macros behind 2,146 buffers and delay
cells and 186 clock gates. The 240 spare flops have their clock pins tied
low. In the shift mode both clocks must come from one tester source at 40 ns,
because the scan chains cross from the ``ring_clk`` flops to the ``clk``
flops through a lockup latch.

The block is timed with 0.26 ns of setup and 0.05 ns of hold uncertainty and
with derates of 0.95 (early) and 1.05 (late) on cell and net delays.

3.2 Insertion delay
-------------------

The clock insertion delay from each clock pin to the block's clock sinks is
given in the following table for the slow corner (1.08 V, 125 C) and the
fast corner (1.32 V, -40 C, SRAM macros at -55 C). The figures are those of
the project's clock report on F10's final database with its extracted
parasitics, read with sign-off's capacitance scale of each corner (1.12 slow,
0.88 fast), over every flop, latch and SRAM clock pin.

==============  ======  ==========  ==========  ==========
Clock           Corner  Min (ns)    Mean (ns)   Max (ns)
==============  ======  ==========  ==========  ==========
``clk``         slow    1.747       2.145       2.464
``clk``         fast    0.698       0.857       1.029
``ring_clk``    slow    0.440       0.765       0.890
``ring_clk``    fast    0.182       0.315       0.365
==============  ======  ==========  ==========  ==========

The minimum of ``clk`` is at the clock pin of the SRAM macro
``u_spectrum``; the earliest ``clk`` flop arrives at 1.985 ns at the slow
corner, so the flops lie within 0.479 ns.

The Liberty views of section 9 carry the insertion delay that the chip
balances to: the clock arrival at the registers of the port paths, as
``min_clock_tree_path`` and ``max_clock_tree_path`` on each clock pin. Their
values are given in the following table. The views are timed with each
corner's scaled parasitics, as sign-off times the block, and with the clock
ports loaded as the chip loads them.

==============  ======  ==========  ==========
Clock           Corner  Min (ns)    Max (ns)
==============  ======  ==========  ==========
``clk``         slow    1.809       2.000
``clk``         fast    0.733       0.810
``ring_clk``    slow    0.597       0.660
``ring_clk``    fast    0.245       0.271
==============  ======  ==========  ==========

The port budgets of section 4 are counted from the clock arrival at the
block register closest to the mean, and every register on a port path lies
within 0.159 ns of the mean at the slow corner (sign-off; the bound is
0.5 ns), and every ``ring_clk`` port register within 0.325 ns (bound 1.5
ns). The chip must therefore clock its own registers on these paths
within the Liberty views' window after the edge at the block's clock pin;
a chip timed with the Liberty views gets these delays from them.

4. Port timing
==============

4.1 Drive and load
------------------

Every input is timed as driven by an ``sg13g2_buf_4``, and every output as
loaded with 20 fF. A chip net that is weaker at an input, or heavier at an
output, must be buffered next to the pin.

4.2 Budgets
-----------

The clock period at each interface is split between the chip and the
block. The block's share is the period less the chip's share and the
0.26 ns setup uncertainty. The split in the functional mode is given in the
following table.

=========================  =========  ===========  =========  ==========
Ports                      Direction  Period (ns)  Chip (ns)  Block (ns)
=========================  =========  ===========  =========  ==========
``s_tile_*``               in, out    8.70         3.50       4.94
``m_result_*``             in, out    8.70         3.50       4.94
``pt_in_*``                in         8.70         4.70       3.74
``pt_out_*``               out        8.70         4.35       4.09
``ring_in_*``              in         50.0         22.50      27.24
``ring_out_*``             out        50.0         22.50      27.24
``scan_*``                 in, out    8.70         3.48       4.96
=========================  =========  ===========  =========  ==========

The ring budgets are 45% of the ring period each way and the scan budgets
40% of the period. In the shift mode both clocks run at 40 ns, so the scan
ports have 16.0 ns outside the block and the ring ports 18.0 ns. The minimum
external delay is 0 at every port, so the block meets hold at its pins
without help from the chip, and the chip must meet its own hold to the
block's pins at both corners.

``m_result_tready`` drives the result FIFO pop and the output register load
without a register in between, so its 4.94 ns inside the block include that
logic. The other inputs pass through at most a clock-gate enable or an
address decode before their first register, and every output comes from a
register.

``rst_n`` and ``ring_rst_n`` are asynchronous. Their delay inside the block
is bounded to one ``clk`` period (8.70 ns), and they have no setup or hold
relation to either clock.

5. Pass-through
===============

The pass-through is exactly two ``clk`` register stages, so every
``pt_out_*`` pin follows its ``pt_in_*`` pin by two cycles, and the chip's
time-series path must count that latency. The pass-through has no reset and
no flow control, so neither reset changes the latency or cuts a packet. Its
outputs are unknown after power-up until two ``clk`` edges have sampled a
known ``pt_in_valid``.

The 3.74 ns input share and the 4.09 ns output share leave room for a short
route and a flop only. The first stage is therefore placed near the west
pins and the second near the east pins, and the full cycle between them
carries the route across the block. The chip has 4.70 ns from its register
to ``pt_in_*`` and 4.35 ns from ``pt_out_*`` to its register.

6. Supply
=========

6.1 Grid and supply pins
------------------------

The block has one supply pair, VDD and VSS, at a nominal 1.20 V. Its grid
has Metal1 rails along the standard-cell rows, joined by via stacks to
vertical TopMetal1 straps, and Metal5 straps over the SRAM macros that join
the macros' Metal4 supply pins to TopMetal1. The macros' VDD!, VDDARRAY!
and VSS! pins are joined to the block grid inside the block. The TopMetal1
straps are the block's supply pins, as given in the following table.

======  =========  ======  ==========  ================  ==========  ===================
Net     Layer      Straps  Width (um)  x (um)            Pitch (um)  y (um)
======  =========  ======  ==========  ================  ==========  ===================
VSS     TopMetal1  35      2.20        33.76 to 2604.16  75.60       22.05 to 1671.39
VDD     TopMetal1  35      2.20        71.56 to 2641.96  75.60       22.46 to 1670.98
======  =========  ======  ==========  ================  ==========  ===================

The straps alternate VSS and VDD, 37.8 um apart. TopMetal2 belongs to the
chip, which must connect its own grid to every TopMetal1 strap over the
whole height of the block, with TopVia2 at each crossing of a chip strap and
a block strap of the same net. The block uses no TopMetal2.

6.2 IR drop
-----------

The static IR drop may be at most 3% per rail (36 mV at 1.20 V), from the
chip's supply to every cell. This budget is shared between the chip grid and
the block grid. The block's own drop from its TopMetal1 pins to its cells
is given in the following table (sign-off, static, with every TopMetal1
pin shape as a source).

=====  =========  ==================
Rail   Drop       Left to the chip
=====  =========  ==================
VDD    0.094%     2.906% (34.9 mV)
VSS    0.090%     2.910% (34.9 mV)
=====  =========  ==================

6.3 Fill
--------

The block holds filler and decap cells in its rows but no Activ, GatPoly or
metal fill, so it does not meet the kit's density rules alone. The
densities over the whole block, from the kit's density deck on the final
GDS (run DN2), are given in the following table.

==========  ========  =============  =====================================
Layer       Density   Kit's bounds   800 x 800 um windows flagged at 25%
==========  ========  =============  =====================================
Activ       32.3%     35% to 55%     .
GatPoly     21.8%     at least 15%   .
Metal1      26.5%     35% to 60%     2
Metal2      13.9%     35% to 60%     24
Metal3      17.9%     35% to 60%     21
Metal4      12.3%     35% to 60%     22
Metal5      9.8%      35% to 60%     24
TopMetal1   5.6%      25% to 70%     .
TopMetal2   0.0%      25% to 70%     .
==========  ========  =============  =====================================

The chip's fill must bring every layer inside the block's outline up to the
kit's bounds. The block's timing, power and IR figures were extracted
without fill, so the chip must extract the block again with its fill in
place and time it flat.

6.4 Power
---------

The block's power at the typical corner (1.20 V, 25 C) with ``clk`` at
8.70 ns is given in the following table for the three testbench loads, each
with pass-through traffic. The figures come from the power reports of
section 9, written by ``make views`` on F10's final database and SPEF. The
SRAM macros have a typical power model only, so every figure that includes
them is an estimate. The chip grid must be sized for the sustained
load.

=========  ==============  ==============  ==============  ==============
Load       Standard cells  SRAM macros     Total           Clock network
           (mW)            (mW, estimate)  (mW, estimate)  (mW)
=========  ==============  ==============  ==============  ==============
sustained  81.42           22.52           103.94          32.37
half       45.15           6.66            51.81           18.26
idle       9.84            0.002           9.85            4.24
=========  ==============  ==============  ==============  ==============

Idle and half-load standard-cell power are 12.1% and 55.5% of the
sustained figure. The clock network (clock buffers and delay cells, clock
gates, clock wires and the flops' clock pins) takes 43.1% of the idle
standard-cell power. The spare cells draw 0.0003 mW in each run.

7. Resets
=========

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Both are active
low, asserted asynchronously and released through two-flop synchronizers
inside the block, and each can be asserted alone. Each must be held low for
at least 200 ns (four ``ring_clk`` periods) with both clocks running, so that
the other domain sees it. The sequence at power-up is:

1. Hold ``rst_n`` and ``ring_rst_n`` low, with ``scan_mode`` and ``scan_en``
   low.
2. Start both clocks, and keep both resets low for at least 200 ns with the
   clocks running.
3. Release the resets in either order.
4. Let the ring master send its first beat on the fourth ``ring_clk`` edge
   after ``ring_rst_n`` rises, or later.

The 200 ns minimum applies to every later reset as well. STATUS[0] reads 1
while the core is in reset and returns to 0 once the first transfer after
the release has completed, which the ring master can poll. The pass-through
needs no reset. The DMA may offer tiles at any time, and ``s_tile_tready``
stays low until the core is out of reset.

8. Scan and memory test
=======================

8.1 Scan ports
--------------

The scan ports are listed in the following table. In the functional mode
``scan_mode`` and ``scan_en`` must be held low.

===============  ===  =====  ==============================================
Port             Dir  Width  Use
===============  ===  =====  ==============================================
``scan_mode``    in   1      1 in test, holds both reset synchronizers
                             released
``scan_en``      in   1      1 during shift, opens every clock gate
``scan_in``      in   4      chain inputs, one per chain
``scan_out``     out  4      chain outputs, one per chain
===============  ===  =====  ==============================================

8.2 Chains
----------

The four chains are stitched in placement order, and their lengths in R10 are
given in the following table. Chain 0 begins with the ``ring_clk`` flops and
passes to the ``clk`` flops through the block's one lockup latch
(``sg13g2_dllrq_1``). Every chain ends on a flop with a reset, so
``scan_out`` is defined after a reset in the functional mode too.

=====  ======  ==============
Chain  Flops   Lockup latches
=====  ======  ==============
0      2,568   1
1      2,569   0
2      2,568   0
3      2,568   0
=====  ======  ==============

In the shift mode both clocks run at 40 ns from one source, ``rst_n`` and
``ring_rst_n`` have no effect (``scan_mode`` keeps every flop's clear
inactive, the reset synchronizers' own flops included), and the
pass-through outputs toggle with the chains. The shift simulation of F10's
final netlist passes on all four chains with both reset pins high, with
``rst_n`` held low and with ``ring_rst_n`` held low; the 240 spare flops
are in no chain.

8.3 SRAM test pins
------------------

The SRAM macros are not in the chains, and the block has no memory test pin.
Inside the block every macro's BIST port (``A_BIST_CLK``, ``A_BIST_EN``,
``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``, ``A_BIST_ADDR``,
``A_BIST_DIN`` and ``A_BIST_BM``) is tied low, and ``A_DLY`` is tied high as
the macro's datasheet asks, all through tie cells of the final netlist. The
chip has nothing to connect for them.

9. Hand-off views
=================

The views are built by ``make views`` from the final database into
``build/kokomo_spp/views``, and each is listed in the following table. The
physical-only cells are the fill, decap, tap, end-cap and antenna cells.

=====================================  ====================================  ==============
View                                   File                                  Make target
=====================================  ====================================  ==============
layout                                 ``kokomo_spp.gds``                    ``make views``
netlist without physical-only cells    ``kokomo_spp.v``                      ``make views``
netlist with physical-only cells       ``kokomo_spp_physical.v``             ``make views``
parasitics, one nominal extraction     ``kokomo_spp.spef``                   ``make views``
constraints, functional mode           ``kokomo_spp_func.sdc``               ``make views``
constraints, shift mode                ``kokomo_spp_shift.sdc``              ``make views``
abstract: outline, pins, obstructions  ``kokomo_spp.lef``                    ``make views``
timing, slow (1.08 V, 125 C)           ``kokomo_spp_slow_1p08V_125C.lib``    ``make views``
timing, fast (1.32 V, -40 C)           ``kokomo_spp_fast_1p32V_m40C.lib``    ``make views``
power, idle run                        ``kokomo_spp_power_idle.rpt``         ``make views``
power, half-load run                   ``kokomo_spp_power_half.rpt``         ``make views``
power, sustained run                   ``kokomo_spp_power_sustained.rpt``    ``make views``
=====================================  ====================================  ==============

Both netlists hold the scan chains and the lockup latch. The power reports
are written by the power runs, which ``make views`` calls with the views
folder as their report folder. The LEF abstract and both Liberty views are
also committed in the repository's ``views`` folder (``make
views-install``), and sign-off compares those copies with the ones just
built. ``make views-check`` reads the LEF and Liberty views back in a small
top, timed by OpenSTA at both corners with the port budgets of section 4,
and holds each port's slack to the block's flat timing within 50 ps and the
LEF's pins to the RTL top's ports and edges.

The clock-to-output arcs are written with the clock port driven by the
SDC's driving cell, and that cell's delay into the chip's lumped load is
taken off them, so the arcs hold the slew that a driven clock pin puts on
the block's first clock buffer. The Liberty views, the view SDCs and the
flat timing of the check read each corner's parasitics with sign-off's
capacitance scale, and the views read the parasitics again after the port
loads are set and keep the clock ports loaded while the model is written.
Each view is written in a session of its own, with one corner loaded. On F10's
final database the check passes at both corners, with worst differences
of -0.6 ps setup (``m_result_tready``) and +0.5 ps hold
(``s_tile_tvalid``) at the slow corner and -0.1 ps setup
(``m_result_tready``) and +0.1 ps hold (``pt_in_data[56]``) at the fast
one.

10. Pin list
============

Every signal pin of R10 is listed in the following table, by edge and then
by position along the edge.

======================  ======  =======  =========  =========
Pin                     Edge    Layer    x (um)     y (um)
======================  ======  =======  =========  =========
``s_tile_tdata[5]``     north   Metal2   23.52      1693.08
``s_tile_tdata[0]``     north   Metal2   24.48      1693.08
``s_tile_tdata[4]``     north   Metal2   25.44      1693.08
``s_tile_tdata[1]``     north   Metal2   26.40      1693.08
``s_tile_tdata[2]``     north   Metal2   27.36      1693.08
``s_tile_tdata[30]``    north   Metal2   28.32      1693.08
``s_tile_tdata[16]``    north   Metal2   29.28      1693.08
``s_tile_tdata[3]``     north   Metal2   30.24      1693.08
``s_tile_tdata[12]``    north   Metal2   31.20      1693.08
``s_tile_tdata[25]``    north   Metal2   34.08      1693.08
``s_tile_tdata[28]``    north   Metal2   37.92      1693.08
``s_tile_tdata[20]``    north   Metal2   38.88      1693.08
``s_tile_tdata[31]``    north   Metal2   40.80      1693.08
``s_tile_tdata[17]``    north   Metal2   41.76      1693.08
``s_tile_tdata[26]``    north   Metal2   43.68      1693.08
``s_tile_tdata[23]``    north   Metal2   44.64      1693.08
``s_tile_tdata[24]``    north   Metal2   46.56      1693.08
``s_tile_tdata[22]``    north   Metal2   47.52      1693.08
``s_tile_tdata[18]``    north   Metal2   48.48      1693.08
``s_tile_tdata[19]``    north   Metal2   58.08      1693.08
``s_tile_tdata[27]``    north   Metal2   63.84      1693.08
``s_tile_tdata[10]``    north   Metal2   64.80      1693.08
``s_tile_tdata[6]``     north   Metal2   65.76      1693.08
``s_tile_tdata[7]``     north   Metal2   66.72      1693.08
``s_tile_tdata[44]``    north   Metal2   67.68      1693.08
``s_tile_tdata[43]``    north   Metal2   108.96     1693.08
``s_tile_tdata[21]``    north   Metal2   113.76     1693.08
``s_tile_tdata[29]``    north   Metal2   116.64     1693.08
``s_tile_tdata[41]``    north   Metal2   123.36     1693.08
``s_tile_tdata[13]``    north   Metal2   153.12     1693.08
``s_tile_tdata[8]``     north   Metal2   155.04     1693.08
``s_tile_tdata[47]``    north   Metal2   156.96     1693.08
``s_tile_tdata[9]``     north   Metal2   171.36     1693.08
``s_tile_tdata[14]``    north   Metal2   172.32     1693.08
``m_result_tdata[26]``  north   Metal2   176.16     1693.08
``m_result_tdata[23]``  north   Metal2   177.12     1693.08
``m_result_tdata[7]``   north   Metal2   180.00     1693.08
``s_tile_tdata[42]``    north   Metal2   180.96     1693.08
``s_tile_tdata[45]``    north   Metal2   181.92     1693.08
``m_result_tdata[3]``   north   Metal2   182.88     1693.08
``s_tile_tdata[15]``    north   Metal2   191.52     1693.08
``s_tile_tdata[11]``    north   Metal2   201.12     1693.08
``s_tile_tdata[40]``    north   Metal2   203.04     1693.08
``m_result_tdata[6]``   north   Metal2   207.84     1693.08
``m_result_tdata[4]``   north   Metal2   210.72     1693.08
``s_tile_tdata[35]``    north   Metal2   215.52     1693.08
``s_tile_tdata[62]``    north   Metal2   228.00     1693.08
``s_tile_tdata[33]``    north   Metal2   234.72     1693.08
``s_tile_tdata[63]``    north   Metal2   235.68     1693.08
``s_tile_tdata[61]``    north   Metal2   242.40     1693.08
``m_result_tdata[0]``   north   Metal2   243.36     1693.08
``s_tile_tdata[38]``    north   Metal2   245.28     1693.08
``m_result_tdata[2]``   north   Metal2   249.12     1693.08
``s_tile_tdata[46]``    north   Metal2   252.96     1693.08
``m_result_tdata[9]``   north   Metal2   253.92     1693.08
``s_tile_tdata[39]``    north   Metal2   263.52     1693.08
``s_tile_tdata[60]``    north   Metal2   267.36     1693.08
``m_result_tdata[8]``   north   Metal2   276.00     1693.08
``m_result_tdata[1]``   north   Metal2   278.88     1693.08
``s_tile_tdata[32]``    north   Metal2   284.64     1693.08
``s_tile_tdata[58]``    north   Metal2   296.16     1693.08
``s_tile_tdata[36]``    north   Metal2   299.04     1693.08
``s_tile_tdata[37]``    north   Metal2   300.96     1693.08
``m_result_tdata[27]``  north   Metal2   308.64     1693.08
``s_tile_tdata[34]``    north   Metal2   309.60     1693.08
``s_tile_tdata[56]``    north   Metal2   310.56     1693.08
``m_result_tdata[22]``  north   Metal2   313.44     1693.08
``s_tile_tdata[59]``    north   Metal2   335.52     1693.08
``s_tile_tdata[55]``    north   Metal2   338.40     1693.08
``m_result_tdata[20]``  north   Metal2   348.96     1693.08
``m_result_tdata[5]``   north   Metal2   361.44     1693.08
``s_tile_tdata[54]``    north   Metal2   366.24     1693.08
``s_tile_tdata[52]``    north   Metal2   372.96     1693.08
``s_tile_tdata[53]``    north   Metal2   374.88     1693.08
``s_tile_tdata[57]``    north   Metal2   378.72     1693.08
``m_result_tdata[15]``  north   Metal2   380.64     1693.08
``m_result_tready``     north   Metal2   396.96     1693.08
``m_result_tvalid``     north   Metal2   397.92     1693.08
``s_tile_tdata[51]``    north   Metal2   408.48     1693.08
``m_result_tdata[18]``  north   Metal2   409.44     1693.08
``s_tile_tdata[50]``    north   Metal2   410.40     1693.08
``s_tile_tdata[48]``    north   Metal2   454.56     1693.08
``m_result_tdata[19]``  north   Metal2   471.84     1693.08
``s_tile_tdata[49]``    north   Metal2   498.72     1693.08
``s_tile_tlast``        north   Metal2   501.60     1693.08
``s_tile_tready``       north   Metal2   504.48     1693.08
``s_tile_tuser``        north   Metal2   505.44     1693.08
``s_tile_tvalid``       north   Metal2   506.40     1693.08
``m_result_tdata[24]``  north   Metal2   531.36     1693.08
``m_result_tdata[21]``  north   Metal2   577.44     1693.08
``m_result_tdata[16]``  north   Metal2   612.00     1693.08
``m_result_tdata[25]``  north   Metal2   621.60     1693.08
``m_result_tdata[10]``  north   Metal2   639.84     1693.08
``m_result_tdata[13]``  north   Metal2   649.44     1693.08
``m_result_tdata[31]``  north   Metal2   660.00     1693.08
``m_result_tdata[30]``  north   Metal2   681.12     1693.08
``m_result_tdata[29]``  north   Metal2   710.88     1693.08
``m_result_tdata[11]``  north   Metal2   735.84     1693.08
``m_result_tdata[28]``  north   Metal2   749.28     1693.08
``m_result_tdata[12]``  north   Metal2   753.12     1693.08
``m_result_tdata[14]``  north   Metal2   755.04     1693.08
``m_result_tlast``      north   Metal2   756.00     1693.08
``m_result_tdata[17]``  north   Metal2   756.96     1693.08
``scan_in[3]``          north   Metal2   1017.12    1693.08
``scan_in[2]``          north   Metal2   1018.08    1693.08
``scan_in[1]``          north   Metal2   1019.04    1693.08
``scan_in[0]``          north   Metal2   1020.00    1693.08
``scan_en``             north   Metal2   1020.96    1693.08
``clk``                 north   Metal2   1021.92    1693.08
``scan_out[0]``         north   Metal2   1022.88    1693.08
``scan_mode``           north   Metal2   1023.84    1693.08
``scan_out[2]``         north   Metal2   1024.80    1693.08
``scan_out[3]``         north   Metal2   1025.76    1693.08
``scan_out[1]``         north   Metal2   1026.72    1693.08
``rst_n``               north   Metal2   1027.68    1693.08
``pt_out_data[93]``     east    Metal3   2677.08    747.18
``pt_out_data[2]``      east    Metal3   2677.08    748.02
``pt_out_data[19]``     east    Metal3   2677.08    748.86
``pt_out_data[60]``     east    Metal3   2677.08    749.70
``pt_out_data[33]``     east    Metal3   2677.08    750.54
``pt_out_data[17]``     east    Metal3   2677.08    751.38
``pt_out_data[46]``     east    Metal3   2677.08    752.22
``pt_out_data[24]``     east    Metal3   2677.08    753.06
``pt_out_data[6]``      east    Metal3   2677.08    753.90
``pt_out_data[101]``    east    Metal3   2677.08    754.74
``pt_out_data[79]``     east    Metal3   2677.08    755.58
``pt_out_data[84]``     east    Metal3   2677.08    756.42
``pt_out_data[105]``    east    Metal3   2677.08    757.26
``pt_out_data[55]``     east    Metal3   2677.08    758.10
``pt_out_data[80]``     east    Metal3   2677.08    758.94
``pt_out_data[10]``     east    Metal3   2677.08    759.78
``pt_out_data[64]``     east    Metal3   2677.08    760.62
``pt_out_data[120]``    east    Metal3   2677.08    761.46
``pt_out_data[88]``     east    Metal3   2677.08    762.30
``pt_out_data[115]``    east    Metal3   2677.08    763.14
``pt_out_data[21]``     east    Metal3   2677.08    763.98
``pt_out_data[4]``      east    Metal3   2677.08    764.82
``pt_out_data[82]``     east    Metal3   2677.08    765.66
``pt_out_data[27]``     east    Metal3   2677.08    766.50
``pt_out_data[99]``     east    Metal3   2677.08    767.34
``pt_out_data[16]``     east    Metal3   2677.08    768.18
``pt_out_data[40]``     east    Metal3   2677.08    769.02
``pt_out_data[13]``     east    Metal3   2677.08    769.86
``pt_out_valid``        east    Metal3   2677.08    770.70
``pt_out_data[38]``     east    Metal3   2677.08    771.54
``pt_out_data[22]``     east    Metal3   2677.08    772.38
``pt_out_data[8]``      east    Metal3   2677.08    773.22
``pt_out_data[43]``     east    Metal3   2677.08    774.06
``pt_out_data[86]``     east    Metal3   2677.08    774.90
``pt_out_data[47]``     east    Metal3   2677.08    775.74
``pt_out_data[49]``     east    Metal3   2677.08    776.58
``pt_out_data[95]``     east    Metal3   2677.08    777.42
``pt_out_data[123]``    east    Metal3   2677.08    778.26
``pt_out_data[54]``     east    Metal3   2677.08    779.10
``pt_out_data[102]``    east    Metal3   2677.08    779.94
``pt_out_data[51]``     east    Metal3   2677.08    780.78
``pt_out_data[108]``    east    Metal3   2677.08    781.62
``pt_out_data[61]``     east    Metal3   2677.08    782.46
``pt_out_data[113]``    east    Metal3   2677.08    783.30
``pt_out_data[65]``     east    Metal3   2677.08    784.14
``pt_out_data[119]``    east    Metal3   2677.08    784.98
``pt_out_data[69]``     east    Metal3   2677.08    785.82
``pt_out_data[124]``    east    Metal3   2677.08    786.66
``pt_out_data[72]``     east    Metal3   2677.08    787.50
``pt_out_data[14]``     east    Metal3   2677.08    788.34
``pt_out_data[76]``     east    Metal3   2677.08    789.18
``pt_out_data[44]``     east    Metal3   2677.08    790.02
``pt_out_data[7]``      east    Metal3   2677.08    790.86
``pt_out_data[25]``     east    Metal3   2677.08    791.70
``pt_out_data[58]``     east    Metal3   2677.08    792.54
``pt_out_data[112]``    east    Metal3   2677.08    793.38
``pt_out_data[87]``     east    Metal3   2677.08    794.22
``pt_out_data[66]``     east    Metal3   2677.08    795.06
``pt_out_data[68]``     east    Metal3   2677.08    795.90
``pt_out_data[41]``     east    Metal3   2677.08    796.74
``pt_out_data[94]``     east    Metal3   2677.08    797.58
``pt_out_data[96]``     east    Metal3   2677.08    798.42
``pt_out_data[77]``     east    Metal3   2677.08    799.26
``pt_out_data[52]``     east    Metal3   2677.08    800.10
``pt_out_data[100]``    east    Metal3   2677.08    800.94
``pt_out_data[59]``     east    Metal3   2677.08    801.78
``pt_out_data[106]``    east    Metal3   2677.08    802.62
``pt_out_data[109]``    east    Metal3   2677.08    803.46
``pt_out_data[111]``    east    Metal3   2677.08    804.30
``pt_out_data[32]``     east    Metal3   2677.08    805.14
``pt_out_data[117]``    east    Metal3   2677.08    805.98
``pt_out_data[11]``     east    Metal3   2677.08    806.82
``pt_out_data[75]``     east    Metal3   2677.08    807.66
``pt_out_data[83]``     east    Metal3   2677.08    808.50
``pt_out_data[12]``     east    Metal3   2677.08    809.34
``pt_out_data[90]``     east    Metal3   2677.08    810.18
``pt_out_data[18]``     east    Metal3   2677.08    811.02
``pt_out_data[98]``     east    Metal3   2677.08    811.86
``pt_out_data[23]``     east    Metal3   2677.08    812.70
``pt_out_data[104]``    east    Metal3   2677.08    813.54
``pt_out_data[29]``     east    Metal3   2677.08    814.38
``pt_out_data[31]``     east    Metal3   2677.08    815.22
``pt_out_data[34]``     east    Metal3   2677.08    816.06
``pt_out_data[37]``     east    Metal3   2677.08    816.90
``pt_out_data[3]``      east    Metal3   2677.08    817.74
``pt_out_data[42]``     east    Metal3   2677.08    818.58
``pt_out_data[45]``     east    Metal3   2677.08    819.42
``pt_out_data[48]``     east    Metal3   2677.08    820.26
``pt_out_data[126]``    east    Metal3   2677.08    821.10
``pt_out_data[53]``     east    Metal3   2677.08    821.94
``pt_out_data[56]``     east    Metal3   2677.08    822.78
``pt_out_data[5]``      east    Metal3   2677.08    823.62
``pt_out_data[63]``     east    Metal3   2677.08    824.46
``pt_out_data[62]``     east    Metal3   2677.08    825.30
``pt_out_data[70]``     east    Metal3   2677.08    826.14
``pt_out_data[74]``     east    Metal3   2677.08    826.98
``pt_out_data[71]``     east    Metal3   2677.08    827.82
``pt_out_data[81]``     east    Metal3   2677.08    828.66
``pt_out_data[67]``     east    Metal3   2677.08    829.50
``pt_out_data[89]``     east    Metal3   2677.08    830.34
``pt_out_data[92]``     east    Metal3   2677.08    831.18
``pt_out_data[97]``     east    Metal3   2677.08    832.02
``pt_out_data[78]``     east    Metal3   2677.08    832.86
``pt_out_data[103]``    east    Metal3   2677.08    833.70
``pt_out_data[107]``    east    Metal3   2677.08    834.54
``pt_out_data[110]``    east    Metal3   2677.08    835.38
``pt_out_data[114]``    east    Metal3   2677.08    836.22
``pt_out_data[118]``    east    Metal3   2677.08    837.06
``pt_out_data[121]``    east    Metal3   2677.08    837.90
``pt_out_data[125]``    east    Metal3   2677.08    838.74
``pt_out_data[15]``     east    Metal3   2677.08    839.58
``pt_out_data[122]``    east    Metal3   2677.08    840.42
``pt_out_data[26]``     east    Metal3   2677.08    841.26
``pt_out_data[30]``     east    Metal3   2677.08    842.10
``pt_out_data[35]``     east    Metal3   2677.08    842.94
``pt_out_data[39]``     east    Metal3   2677.08    843.78
``pt_out_data[73]``     east    Metal3   2677.08    844.62
``pt_out_data[85]``     east    Metal3   2677.08    845.46
``pt_out_data[91]``     east    Metal3   2677.08    846.30
``pt_out_data[116]``    east    Metal3   2677.08    847.14
``pt_out_data[127]``    east    Metal3   2677.08    847.98
``pt_out_data[1]``      east    Metal3   2677.08    848.82
``pt_out_data[36]``     east    Metal3   2677.08    849.66
``pt_out_data[50]``     east    Metal3   2677.08    850.50
``pt_out_data[9]``      east    Metal3   2677.08    851.34
``pt_out_data[20]``     east    Metal3   2677.08    852.18
``pt_out_data[57]``     east    Metal3   2677.08    853.02
``pt_out_data[28]``     east    Metal3   2677.08    853.86
``pt_out_data[0]``      east    Metal3   2677.08    854.70
``pt_out_eop``          east    Metal3   2677.08    945.42
``pt_out_sop``          east    Metal3   2677.08    946.26
``ring_in_write``       south   Metal2   930.72     0.36
``ring_rst_n``          south   Metal2   931.68     0.36
``ring_out_write``      south   Metal2   932.64     0.36
``ring_out_valid``      south   Metal2   933.60     0.36
``ring_out_data[9]``    south   Metal2   934.56     0.36
``ring_out_data[8]``    south   Metal2   935.52     0.36
``ring_out_data[7]``    south   Metal2   936.48     0.36
``ring_out_data[6]``    south   Metal2   937.44     0.36
``ring_out_data[5]``    south   Metal2   938.40     0.36
``ring_out_data[4]``    south   Metal2   939.36     0.36
``ring_out_data[3]``    south   Metal2   940.32     0.36
``ring_out_data[31]``   south   Metal2   941.28     0.36
``ring_out_data[30]``   south   Metal2   942.24     0.36
``ring_out_data[2]``    south   Metal2   943.20     0.36
``ring_out_data[29]``   south   Metal2   944.16     0.36
``ring_out_data[28]``   south   Metal2   945.12     0.36
``ring_out_data[27]``   south   Metal2   946.08     0.36
``ring_out_data[26]``   south   Metal2   947.04     0.36
``ring_out_data[25]``   south   Metal2   948.00     0.36
``ring_out_data[24]``   south   Metal2   948.96     0.36
``ring_out_data[23]``   south   Metal2   949.92     0.36
``ring_out_data[22]``   south   Metal2   950.88     0.36
``ring_out_data[21]``   south   Metal2   951.84     0.36
``ring_out_data[20]``   south   Metal2   952.80     0.36
``ring_out_data[1]``    south   Metal2   953.76     0.36
``ring_out_data[19]``   south   Metal2   954.72     0.36
``ring_out_data[18]``   south   Metal2   955.68     0.36
``ring_out_data[17]``   south   Metal2   956.64     0.36
``ring_out_data[16]``   south   Metal2   957.60     0.36
``ring_out_data[15]``   south   Metal2   958.56     0.36
``ring_out_data[14]``   south   Metal2   959.52     0.36
``ring_out_data[13]``   south   Metal2   960.48     0.36
``ring_out_data[12]``   south   Metal2   961.44     0.36
``ring_out_data[11]``   south   Metal2   962.40     0.36
``ring_out_data[10]``   south   Metal2   963.36     0.36
``ring_out_data[0]``    south   Metal2   964.32     0.36
``ring_out_addr[9]``    south   Metal2   965.28     0.36
``ring_out_addr[8]``    south   Metal2   966.24     0.36
``ring_out_addr[7]``    south   Metal2   967.20     0.36
``ring_out_addr[6]``    south   Metal2   968.16     0.36
``ring_out_addr[5]``    south   Metal2   969.12     0.36
``ring_out_addr[4]``    south   Metal2   970.08     0.36
``ring_out_addr[3]``    south   Metal2   971.04     0.36
``ring_out_addr[2]``    south   Metal2   972.00     0.36
``ring_out_addr[1]``    south   Metal2   972.96     0.36
``ring_out_addr[15]``   south   Metal2   973.92     0.36
``ring_out_addr[14]``   south   Metal2   974.88     0.36
``ring_out_addr[13]``   south   Metal2   975.84     0.36
``ring_out_addr[12]``   south   Metal2   976.80     0.36
``ring_out_addr[11]``   south   Metal2   977.76     0.36
``ring_out_addr[10]``   south   Metal2   978.72     0.36
``ring_out_addr[0]``    south   Metal2   979.68     0.36
``ring_in_data[21]``    south   Metal2   980.64     0.36
``ring_in_data[23]``    south   Metal2   981.60     0.36
``ring_in_data[9]``     south   Metal2   982.56     0.36
``ring_in_data[27]``    south   Metal2   983.52     0.36
``ring_in_data[18]``    south   Metal2   984.48     0.36
``ring_in_addr[5]``     south   Metal2   985.44     0.36
``ring_in_data[5]``     south   Metal2   986.40     0.36
``ring_in_data[6]``     south   Metal2   987.36     0.36
``ring_in_addr[0]``     south   Metal2   988.32     0.36
``ring_in_data[7]``     south   Metal2   989.28     0.36
``ring_in_data[30]``    south   Metal2   990.24     0.36
``ring_in_data[20]``    south   Metal2   991.20     0.36
``ring_in_addr[10]``    south   Metal2   992.16     0.36
``ring_in_data[29]``    south   Metal2   993.12     0.36
``ring_in_addr[11]``    south   Metal2   994.08     0.36
``ring_in_data[28]``    south   Metal2   995.04     0.36
``ring_in_data[3]``     south   Metal2   996.00     0.36
``ring_in_addr[14]``    south   Metal2   996.96     0.36
``ring_in_data[19]``    south   Metal2   997.92     0.36
``ring_in_addr[3]``     south   Metal2   998.88     0.36
``ring_in_data[24]``    south   Metal2   999.84     0.36
``ring_in_addr[7]``     south   Metal2   1000.80    0.36
``ring_in_data[1]``     south   Metal2   1001.76    0.36
``ring_in_data[4]``     south   Metal2   1002.72    0.36
``ring_in_addr[6]``     south   Metal2   1003.68    0.36
``ring_in_addr[1]``     south   Metal2   1004.64    0.36
``ring_in_data[14]``    south   Metal2   1005.60    0.36
``ring_in_addr[12]``    south   Metal2   1006.56    0.36
``ring_in_addr[8]``     south   Metal2   1007.52    0.36
``ring_in_data[0]``     south   Metal2   1008.48    0.36
``ring_in_addr[4]``     south   Metal2   1009.44    0.36
``ring_in_data[13]``    south   Metal2   1010.40    0.36
``ring_in_addr[15]``    south   Metal2   1011.36    0.36
``ring_in_data[26]``    south   Metal2   1012.32    0.36
``ring_in_data[15]``    south   Metal2   1013.28    0.36
``ring_clk``            south   Metal2   1014.24    0.36
``ring_in_data[25]``    south   Metal2   1015.20    0.36
``ring_in_data[10]``    south   Metal2   1016.16    0.36
``ring_in_data[12]``    south   Metal2   1017.12    0.36
``ring_in_addr[13]``    south   Metal2   1018.08    0.36
``ring_in_data[17]``    south   Metal2   1019.04    0.36
``ring_in_valid``       south   Metal2   1020.00    0.36
``ring_in_data[22]``    south   Metal2   1020.96    0.36
``ring_in_addr[2]``     south   Metal2   1021.92    0.36
``ring_in_data[8]``     south   Metal2   1022.88    0.36
``ring_in_data[31]``    south   Metal2   1023.84    0.36
``ring_in_data[2]``     south   Metal2   1024.80    0.36
``ring_in_addr[9]``     south   Metal2   1025.76    0.36
``ring_in_data[11]``    south   Metal2   1026.72    0.36
``ring_in_data[16]``    south   Metal2   1027.68    0.36
``pt_in_data[127]``     west    Metal3   0.36       747.18
``pt_in_data[17]``      west    Metal3   0.36       748.02
``pt_in_data[101]``     west    Metal3   0.36       748.86
``pt_in_data[124]``     west    Metal3   0.36       749.70
``pt_in_data[119]``     west    Metal3   0.36       750.54
``pt_in_data[125]``     west    Metal3   0.36       751.38
``pt_in_data[107]``     west    Metal3   0.36       752.22
``pt_in_data[106]``     west    Metal3   0.36       753.06
``pt_in_data[0]``       west    Metal3   0.36       753.90
``pt_in_data[102]``     west    Metal3   0.36       754.74
``pt_in_data[16]``      west    Metal3   0.36       755.58
``pt_in_data[12]``      west    Metal3   0.36       756.42
``pt_in_data[120]``     west    Metal3   0.36       757.26
``pt_in_data[105]``     west    Metal3   0.36       758.10
``pt_in_data[113]``     west    Metal3   0.36       758.94
``pt_in_data[115]``     west    Metal3   0.36       759.78
``pt_in_data[121]``     west    Metal3   0.36       760.62
``pt_in_data[117]``     west    Metal3   0.36       761.46
``pt_in_data[103]``     west    Metal3   0.36       762.30
``pt_in_data[116]``     west    Metal3   0.36       763.14
``pt_in_data[123]``     west    Metal3   0.36       763.98
``pt_in_data[11]``      west    Metal3   0.36       764.82
``pt_in_data[18]``      west    Metal3   0.36       765.66
``pt_in_data[122]``     west    Metal3   0.36       766.50
``pt_in_data[100]``     west    Metal3   0.36       767.34
``pt_in_data[104]``     west    Metal3   0.36       768.18
``pt_in_data[126]``     west    Metal3   0.36       769.02
``pt_in_data[14]``      west    Metal3   0.36       769.86
``pt_in_data[118]``     west    Metal3   0.36       770.70
``pt_in_data[10]``      west    Metal3   0.36       771.54
``pt_in_data[108]``     west    Metal3   0.36       772.38
``pt_in_data[13]``      west    Metal3   0.36       773.22
``pt_in_data[110]``     west    Metal3   0.36       774.06
``pt_in_data[109]``     west    Metal3   0.36       774.90
``pt_in_data[111]``     west    Metal3   0.36       775.74
``pt_in_data[114]``     west    Metal3   0.36       776.58
``pt_in_data[15]``      west    Metal3   0.36       777.42
``pt_in_data[112]``     west    Metal3   0.36       778.26
``pt_in_data[1]``       west    Metal3   0.36       779.10
``pt_in_data[20]``      west    Metal3   0.36       779.94
``pt_in_data[21]``      west    Metal3   0.36       780.78
``pt_in_data[22]``      west    Metal3   0.36       781.62
``pt_in_data[23]``      west    Metal3   0.36       782.46
``pt_in_data[24]``      west    Metal3   0.36       783.30
``pt_in_data[25]``      west    Metal3   0.36       784.14
``pt_in_data[26]``      west    Metal3   0.36       784.98
``pt_in_data[27]``      west    Metal3   0.36       785.82
``pt_in_data[28]``      west    Metal3   0.36       786.66
``pt_in_data[29]``      west    Metal3   0.36       787.50
``pt_in_data[2]``       west    Metal3   0.36       788.34
``pt_in_data[30]``      west    Metal3   0.36       789.18
``pt_in_data[31]``      west    Metal3   0.36       790.02
``pt_in_data[32]``      west    Metal3   0.36       790.86
``pt_in_data[33]``      west    Metal3   0.36       791.70
``pt_in_data[34]``      west    Metal3   0.36       792.54
``pt_in_data[35]``      west    Metal3   0.36       793.38
``pt_in_data[36]``      west    Metal3   0.36       794.22
``pt_in_data[37]``      west    Metal3   0.36       795.06
``pt_in_data[38]``      west    Metal3   0.36       795.90
``pt_in_data[39]``      west    Metal3   0.36       796.74
``pt_in_data[3]``       west    Metal3   0.36       797.58
``pt_in_data[40]``      west    Metal3   0.36       798.42
``pt_in_data[41]``      west    Metal3   0.36       799.26
``pt_in_data[42]``      west    Metal3   0.36       800.10
``pt_in_data[43]``      west    Metal3   0.36       800.94
``pt_in_data[44]``      west    Metal3   0.36       801.78
``pt_in_data[45]``      west    Metal3   0.36       802.62
``pt_in_data[46]``      west    Metal3   0.36       803.46
``pt_in_data[47]``      west    Metal3   0.36       804.30
``pt_in_data[48]``      west    Metal3   0.36       805.14
``pt_in_data[49]``      west    Metal3   0.36       805.98
``pt_in_data[4]``       west    Metal3   0.36       806.82
``pt_in_data[50]``      west    Metal3   0.36       807.66
``pt_in_data[51]``      west    Metal3   0.36       808.50
``pt_in_data[52]``      west    Metal3   0.36       809.34
``pt_in_data[53]``      west    Metal3   0.36       810.18
``pt_in_data[54]``      west    Metal3   0.36       811.02
``pt_in_data[55]``      west    Metal3   0.36       811.86
``pt_in_data[56]``      west    Metal3   0.36       812.70
``pt_in_data[57]``      west    Metal3   0.36       813.54
``pt_in_data[58]``      west    Metal3   0.36       814.38
``pt_in_data[59]``      west    Metal3   0.36       815.22
``pt_in_data[5]``       west    Metal3   0.36       816.06
``pt_in_data[60]``      west    Metal3   0.36       816.90
``pt_in_data[61]``      west    Metal3   0.36       817.74
``pt_in_data[62]``      west    Metal3   0.36       818.58
``pt_in_data[63]``      west    Metal3   0.36       819.42
``pt_in_data[64]``      west    Metal3   0.36       820.26
``pt_in_data[65]``      west    Metal3   0.36       821.10
``pt_in_data[66]``      west    Metal3   0.36       821.94
``pt_in_data[67]``      west    Metal3   0.36       822.78
``pt_in_data[68]``      west    Metal3   0.36       823.62
``pt_in_data[69]``      west    Metal3   0.36       824.46
``pt_in_data[6]``       west    Metal3   0.36       825.30
``pt_in_data[70]``      west    Metal3   0.36       826.14
``pt_in_data[71]``      west    Metal3   0.36       826.98
``pt_in_data[72]``      west    Metal3   0.36       827.82
``pt_in_data[73]``      west    Metal3   0.36       828.66
``pt_in_data[74]``      west    Metal3   0.36       829.50
``pt_in_data[75]``      west    Metal3   0.36       830.34
``pt_in_data[76]``      west    Metal3   0.36       831.18
``pt_in_data[77]``      west    Metal3   0.36       832.02
``pt_in_data[78]``      west    Metal3   0.36       832.86
``pt_in_data[79]``      west    Metal3   0.36       833.70
``pt_in_data[7]``       west    Metal3   0.36       834.54
``pt_in_data[80]``      west    Metal3   0.36       835.38
``pt_in_data[81]``      west    Metal3   0.36       836.22
``pt_in_data[82]``      west    Metal3   0.36       837.06
``pt_in_data[83]``      west    Metal3   0.36       837.90
``pt_in_data[84]``      west    Metal3   0.36       838.74
``pt_in_data[85]``      west    Metal3   0.36       839.58
``pt_in_data[86]``      west    Metal3   0.36       840.42
``pt_in_data[87]``      west    Metal3   0.36       841.26
``pt_in_data[88]``      west    Metal3   0.36       842.10
``pt_in_data[89]``      west    Metal3   0.36       842.94
``pt_in_data[8]``       west    Metal3   0.36       843.78
``pt_in_data[90]``      west    Metal3   0.36       844.62
``pt_in_data[91]``      west    Metal3   0.36       845.46
``pt_in_data[92]``      west    Metal3   0.36       846.30
``pt_in_data[93]``      west    Metal3   0.36       847.14
``pt_in_data[94]``      west    Metal3   0.36       847.98
``pt_in_data[95]``      west    Metal3   0.36       848.82
``pt_in_data[96]``      west    Metal3   0.36       849.66
``pt_in_data[97]``      west    Metal3   0.36       850.50
``pt_in_data[98]``      west    Metal3   0.36       851.34
``pt_in_data[99]``      west    Metal3   0.36       852.18
``pt_in_data[9]``       west    Metal3   0.36       853.02
``pt_in_valid``         west    Metal3   0.36       853.86
``pt_in_data[19]``      west    Metal3   0.36       854.70
``pt_in_eop``           west    Metal3   0.36       945.42
``pt_in_sop``           west    Metal3   0.36       946.26
======================  ======  =======  =========  =========

11. Spare cells
===============

The block carries 120 groups of spare cells in its base layers, so that a
late change of function can be made in the metal layers alone. Each group
holds two scan flops with reset (``sg13g2_sdfrbpq_1``), an inverter, a
buffer, two NAND2, two NOR2, an XOR2, a MUX2, an A21OI and an O21AI, with
one tie-high and three tie-low cells of its own. The inventory of
F10 (census of its final database) is given by kind in the following
table.

====================  =====
Cell                  Count
====================  =====
``sg13g2_sdfrbpq_1``  240
``sg13g2_inv_1``      120
``sg13g2_buf_1``      120
``sg13g2_nand2_1``    240
``sg13g2_nor2_1``     240
``sg13g2_xor2_1``     120
``sg13g2_mux2_1``     120
``sg13g2_a21oi_1``    120
``sg13g2_o21ai_1``    120
``sg13g2_tiehi``      120
``sg13g2_tielo``      360
====================  =====

The groups take 29,829 um^2, about 1.9% of the standard-cell area. By the
unit with most registers within 150 um of each group, they lie as given in
the following table.

====================  ======
Region                Groups
====================  ======
``u_corner_turn``     20
``u_accumulator``     19
``u_recohere``        19
``u_cross_spectral``  16
``u_fft``             15
``u_result_out``      9
``u_moments``         7
``u_ring_node``       6
``u_passthrough``     2
``u_tile_in``         1
no register near      6
====================  ======

In F10's final database every logic cell has a complete group within 178.0
um (Manhattan, to the group's farthest cell), and every register of the
ring node and register file, of the result output register and of the tile
reader's framing has two within 100 um. Six groups, which hold the 8 flops
and 60 gates of a small change, lie within 400 um of 88.6% of the logic
cells, and within 561.2 um of every one; this misses the specification's
400 um for every cell and stands as an open item of the release. The
census of that database found every spare as its stage placed it.

Every input is tied to a tie cell of its own group, each tie cell driving at
most eight inputs. Spare flops have D, SCD, SCE and CLK low and RESET_B
high, so they never switch and belong to no scan chain, and every output is
open. The cells are named ``spare_gNNN_ROLE`` and placed FIRM. Gates, tie
cells and tie nets are dont_touch. The spares add leakage only, which the
power reports give for each run.

A metal-only change picks its groups from ``make spare-census``'s inventory,
writes its edits in ``flow/NAME_edits.txt`` and lists the cells it takes
in ``flow/NAME_used.tsv``. ``make spare-change SPARE_CHANGE=NAME`` connects
them with ``flow/spare_connect.tcl``, which clears dont_touch around each
edit, routes again every net that an edit touched with
``flow/spare_route.tcl`` (no cell may move, no antenna violation and no net
over eight loads) and runs the census with the cells in use. A spare flop
is clocked from the nearest leaf of the same clock gate that has fewer
than eight loads, and antennas are repaired by changing layers. Sign-off then judges the change with
``frozen`` (base layers, pins and outline kept, in
``signoff/kokomo_spp_metal.toml``) and ``equiv`` against the resynthesized
RTL, and the census with the list of used cells. Runs E1 and E2 rehearsed
such changes on release 1.2's final database: a spare flop and NAND beside
the register file, and a spare flop put into scan chain 3 (which grows to
2,569 flops). Each made six edits and rerouted seven nets in under six
minutes with no router or antenna violation, no cell moved, census and
``frozen`` passing, and the design's slack unchanged; the chain flop held
+0.169 ns at the fast corner without a delay cell, and the shift
simulation passed. Their edit files (``flow/spare_rehearsal_edits.txt``,
``flow/spare_chain_edits.txt`` and their ``_used.tsv`` lists) name release
1.2's cells, which F10 keeps, and ran at commit bf00cb9 on release
1.2's build; they were not run on F10. The full procedure is in section 13.1 of the
specification.
