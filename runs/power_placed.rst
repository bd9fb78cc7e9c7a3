.. ==========================================================================
.. power_placed.rst : power of the placed netlist, three bench runs
.. ==========================================================================

===============================
Kokomo-SPP placed-netlist power
===============================

1. Result
=========

Run W1 took the placed database of run P2 (``make ci`` in a clean clone of
commit 75752ea, FFT_POINTS = 32) through ``make power-placed``. The placed
netlist meets the three power limits of the Kokomo-SPP design specification
(section 11): idle power is 9.8% of sustained power, half-load power is
54.9%, and 99.4% of the flops sit behind an ``spp_clock_gate``. All three
bench runs pass on the netlist. The Liberty views are at typ_1p20V_25C.

The standard-cell figures per run are given in the following table. The
clock figure holds the clock gates and the clock tree estimate of section 2.4,
and the SRAM macros are listed apart.

==============================  ==========  ==========  ==========
Figure                          sustained   half        idle
==============================  ==========  ==========  ==========
window (cycles)                 8,192       8,192       3,072
pins annotated from the VCD     100.0%      100.0%      100.0%
total (mW)                      71.01       39.01       6.97
internal (mW)                   42.89       23.27       3.13
switching (mW)                  28.10       15.72       3.83
leakage (mW)                    0.018       0.018       0.018
clock (mW)                      11.44       6.76        2.03
clock tree estimate (mW)        8.60        5.09        1.57
energy per cycle (pJ)           617.8       339.4       60.7
SRAM macros (mW)                22.52       6.66        0.002
==============================  ==========  ==========  ==========

The checks against the limits are given in the following table.

==========================  ==========  =========
Check                       Result      Limit
==========================  ==========  =========
idle / sustained            9.8%        <= 15%
half / sustained            54.9%       <= 60%
flops behind a clock gate   99.4%       >= 90%
==========================  ==========  =========

The gated count is 10,216 of 10,273 flops. The idle floor of 60.7 pJ per
cycle lies inside the expected 55 to 75 pJ. Sustained power is 71.0 mW, which
is above the 42 to 58 mW that the specification expects, and the idle ratio
holds with room. An earlier run of the same step on a scratch placement of
commit 4fd1b7f gave 9.9% and 55.0%.

2. Method
=========

2.1 Netlist and cell models
---------------------------

The netlist is written from the placed database with ``write_verilog``, so it
holds the buffers and tie cells of placement. A generator
(``flow/power/liberty_models.py``) writes one zero-delay model per cell that
the netlist uses. It reads the ``function`` of every output, the ``ff`` and
``latch`` groups, and the ``statetable`` of ``sg13g2_slgcp_1``. The scan flop
takes its main ``ff`` group, not the one in its ``test_cell``. The SRAMs use
the kit's Verilog with ``+define+FUNCTIONAL``.

2.2 Activity runs
-----------------

The testbench is compiled unchanged with Verilator (``--trace
--trace-underscore``) and run once for each of ``+test=sustained``,
``+test=half`` and ``+test=idle`` at 8.70 ns. Scan inputs are held at 0 by the
bench. A small module bound into the bench starts the VCD at the window start
and prints the window end, and the VCD is then cut at that time. The windows
are given in the following table.

===========  ====================================================  ==========
Run          Window                                                Cycles
===========  ====================================================  ==========
sustained    last beat of tile 1 to last beat of tile 5 accepted   8,192
half         last beat of tile 0 to last beat of tile 2 accepted   8,192
idle         clk cycles 1,024 to 4,096 after the core reset        3,072
===========  ====================================================  ==========

The sustained window is the same one that the bench uses for ``FIGURE
tile_cycles`` (2,048 in this run). The bench lines of the three runs were:

.. code-block:: text

   POWER window sustained from 36031.050 ns to 107301.450 ns, 8192 cycles
   POWER window half from 37553.550 ns to 108823.950 ns, 8192 cycles
   POWER window idle from 9304.650 ns to 36031.050 ns, 3072 cycles

2.3 Power analysis
------------------

OpenROAD reads the placed database, the standard-cell and SRAM Liberty at
typ_1p20V_25C and the functional SDC. Wire parasitics are estimated with
``estimate_parasitics -placement`` after the platform's layer RC is set. The
VCD is read with scope ``kokomo_spp_tb/dut``. Every one of the 330,590 pins
is annotated. Clock pins keep the SDC clock activity, and every gated clock
net carries the toggle rate of its simulated enable. Standard-cell power is
the design total less the Macro group. Energy per cycle is that power times
8.70 ns.

The placement report for the sustained run was:

.. code-block:: text

   Group                  Internal  Switching    Leakage      Total
   Sequential           3.1944e-02 4.0213e-03 7.1923e-06 3.5973e-02  42.7%
   Combinational        7.1105e-03 1.5889e-02 1.0348e-05 2.3010e-02  27.3%
   Clock                5.2636e-04 2.2926e-03 8.0543e-08 2.8191e-03   3.3%
   Macro                2.2516e-02 0.0000e+00 2.4257e-06 2.2518e-02  26.7%
   Total                6.2097e-02 2.2203e-02 2.0051e-05 8.4320e-02 100.0%

2.4 Clock tree estimate
-----------------------

The placed design has no clock tree, and the parasitic estimate gives clock
nets no wire. A tree is therefore estimated for each of the 194 clock nets
(``clk``, ``ring_clk`` and the output of every clock gate) and added to every
run.

For a net with *n* sinks, a tree with a fanout of 8 needs
ceil(n/8) + ceil(n/64) + ... buffers, counted until one level drives at most 8
loads. The buffer is ``sg13g2_buf_4``. Its internal energy is taken from the
Liberty at 0.10 ns input slew and at the mean load per buffer.

The wire length follows from the sink spread. At each level a Steiner tree
over *m* points in an area *A* is about 0.7 sqrt(mA) long, and *m* shrinks by
8 from one level to the next, so the levels sum to

  L = 0.7 sqrt(nA) / (1 - 1/sqrt(8)) = 1.08 sqrt(nA)

where *A* is the bounding box of the sinks. L is never taken below the
half-perimeter of that box. The wire capacitance is 0.1448 fF/um, the
platform's clock wire value. For ``clk`` and ``ring_clk`` the sink pin
capacitance is added too, because a port drives those nets and the report
has no driving cell to charge it to.

Every net's tree switches at that net's own toggle rate, so a stopped gate
stops its subtree. In total the estimate has 1,455 buffers and 377 mm of wire.

3. Effect of the tree estimate
==============================

The standard-cell power from the placement report alone and with the tree
estimate is given in the following table.

======================  ===============  ===============
Figure                  report alone     with the tree
======================  ===============  ===============
sustained (mW)          61.80            69.90
half (mW)               33.56            38.41
idle (mW)               5.32             6.90
idle / sustained        8.6%             9.9%
half / sustained        54.3%            55.0%
======================  ===============  ===============

The tree raises the idle ratio by 1.3 points, mostly through the ungated
``clk`` trunk.

4. Failures and unchecked items
===============================

The ratio check was run once with the idle and sustained results swapped. It
reported ``idle/sustained 1013.6% is above 15%`` and
``half/sustained 557.0% is above 60%`` and ended in ``POWER FAIL`` with exit
status 1.

In the earlier scratch run ``check_placement`` crashed with signal 11, and
the database written just before it was used. In run P2 the place step,
``check_placement`` included, completed.

Placement names each extra tie cell and its net alike (for example
``_000002__tie1``). Verilog does not allow that, and Verilator stops on it.
The netlist copy for simulation renames those 3,822 nets, which leaves the
instance names and so the pin matching unchanged.

A first trial on the N = 64 placement failed the sustained and half benches
(6,144 and 2,048 mismatches), as expected for an N = 32 bench. Its ratios
were 8.3% and 55.5%. The script rejects such a run.

The following are not covered. Glitches are not counted in zero-delay
simulation. Parasitics are placement estimates, not extraction. The clock
tree is an estimate until CTS runs.

5. Repeating the run
====================

``make power-placed`` runs ``flow/power/power_placed.sh`` on
``$(BUILD_DIR)/5_place.odb`` and writes to ``build/power_placed``
(``PLACE_ODB`` and ``POWER_DIR`` override both). It fails when a bench run
fails on the netlist, when fewer than 95% of the pins are annotated, or when
a limit is missed. The figures are in ``power_summary.txt``. With three
threads the run takes about 7 minutes, of which the Verilator build takes
4.6 minutes and each bench run under 40 seconds.
