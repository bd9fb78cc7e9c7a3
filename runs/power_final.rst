.. ==========================================================================
.. power_final.rst : power reports of the final netlist, run R14
.. ==========================================================================

===========================================
Kokomo-SPP final-netlist power reports, R14
===========================================

1. Runs
=======

The three reports below were written by ``make views`` on R14's final
database and SPEF (commit f952c20, whose views are R14's; the flow field
reads "v1.0-4-gf952c20"). The power runs are ``flow/power/power_runs.sh``,
with ``power.tcl`` and ``power_check.py``; each run is a gate-level
simulation of the testbench with pass-through traffic, and OpenSTA's power
at the typical corner from its activity. The report bodies are quoted below
without their closing notes on the clock group and the SRAM estimate, which
section 5 gives.

The clock network is the clock group (the tree's buffers, delay cells,
inverters and clock gates, with the switching power of the nets they drive)
plus the internal power of the flops' and latches' own clock pins, which
OpenSTA books in the sequential group.

================================  ==========  ==========  ==========
Figure (mW)                       sustained   half        idle
================================  ==========  ==========  ==========
standard cells                    91.708      51.529      12.585
clock group                       23.745      14.580      5.841
flop and latch clock pins         19.000      10.143      1.222
clock network                     42.745      24.724      7.063
SRAM macros (estimate)            22.518      6.662       0.002
all (estimate)                    114.226     58.191      12.587
================================  ==========  ==========  ==========

Idle is 13.7% and half load 56.2% of the sustained standard-cell power
(limits 15% and 60%), and 11.0% and 50.9% with the SRAM macros. The clock
network takes 56.1% of the idle standard-cell power. 10,216 of 10,273 flops
(99.4%) sit behind a clock gate. R12's figures, from the same script, were
91.699, 51.527 and 12.586 mW, with the same ratios and a clock network of
42.747 mW sustained and 7.064 mW at idle; R10's were 91.377, 51.382 and
12.620 mW, idle 13.8%, half 56.2%.

2. Idle run
===========

.. code-block:: text

   Kokomo-SPP power, idle run

   database                /work/main/build/kokomo_spp/final.odb
   parasitics              extracted, read from /work/main/build/kokomo_spp/final.spef
   clock tree              in the database
   corner                  typ_1p20V_25C, clk 8.70 ns
   flow                    v1.0-4-gf952c20
   bench                   pass, window of 3072 cycles
   pass-through            0.500 toggles per bit and cycle in, 0.500 out, 4444 cycles checked

   Power by group (mW)
   group                         internal  switching   leakage     total    share
   sequential                       2.391      0.455     0.007     2.852    22.7%
   combinational                    1.217      2.663     0.012     3.892    30.9%
   clock                            3.388      2.450     0.002     5.841    46.4%
   standard cells                   6.996      5.568     0.021    12.585   100.0%
   SRAM macros (estimate)           0.000      0.000     0.002     0.002
   all (estimate)                   6.996      5.568     0.023    12.587

   Clock network (mW)
   clock group                                     5.841   3489 buffers, delay cells and inverters, 192 clock gates
   flop and latch clock pins                       1.222   internal power of 10274 cells
   clock network                                   7.063
   share of standard-cell power                    56.1%
   share of all power (estimate)                   56.1%

   Ratios over the three runs
   idle / sustained, standard cells                13.7%   limit 15%
   half / sustained, standard cells                56.2%   limit 60%
   idle / sustained, all (estimate)                11.0%
   half / sustained, all (estimate)                50.9%
   clock network share of idle, standard cells     56.1%
   clock network share of idle, all (estimate)     56.1%
   flops behind clock gates                        99.4%   10216 of 10273, limit 90%

   POWER PASS

3. Half-load run
================

.. code-block:: text

   Kokomo-SPP power, half run

   database                /work/main/build/kokomo_spp/final.odb
   parasitics              extracted, read from /work/main/build/kokomo_spp/final.spef
   clock tree              in the database
   corner                  typ_1p20V_25C, clk 8.70 ns
   flow                    v1.0-4-gf952c20
   bench                   pass, window of 8192 cycles
   pass-through            0.500 toggles per bit and cycle in, 0.500 out, 19154 cycles checked

   Power by group (mW)
   group                         internal  switching   leakage     total    share
   sequential                      19.645      2.278     0.007    21.930    42.6%
   combinational                    5.064      9.943     0.012    15.019    29.1%
   clock                            8.038      6.540     0.002    14.580    28.3%
   standard cells                  32.746     18.762     0.022    51.529   100.0%
   SRAM macros (estimate)           6.659      0.000     0.002     6.662
   all (estimate)                  39.405     18.762     0.024    58.191

   Clock network (mW)
   clock group                                    14.580   3489 buffers, delay cells and inverters, 192 clock gates
   flop and latch clock pins                      10.143   internal power of 10274 cells
   clock network                                  24.724
   share of standard-cell power                    48.0%
   share of all power (estimate)                   42.5%

   Ratios over the three runs
   idle / sustained, standard cells                13.7%   limit 15%
   half / sustained, standard cells                56.2%   limit 60%
   idle / sustained, all (estimate)                11.0%
   half / sustained, all (estimate)                50.9%
   clock network share of idle, standard cells     56.1%
   clock network share of idle, all (estimate)     56.1%
   flops behind clock gates                        99.4%   10216 of 10273, limit 90%

   POWER PASS

4. Sustained run
================

.. code-block:: text

   Kokomo-SPP power, sustained run

   database                /work/main/build/kokomo_spp/final.odb
   parasitics              extracted, read from /work/main/build/kokomo_spp/final.spef
   clock tree              in the database
   corner                  typ_1p20V_25C, clk 8.70 ns
   flow                    v1.0-4-gf952c20
   bench                   pass, window of 8192 cycles
   pass-through            0.500 toggles per bit and cycle in, 0.500 out, 14883 cycles checked

   Power by group (mW)
   group                         internal  switching   leakage     total    share
   sequential                      36.985      4.310     0.007    41.303    45.0%
   combinational                    9.091     17.558     0.012    26.661    29.1%
   clock                           12.935     10.807     0.002    23.745    25.9%
   standard cells                  59.011     32.675     0.021    91.708   100.0%
   SRAM macros (estimate)          22.516      0.000     0.002    22.518
   all (estimate)                  81.527     32.675     0.024   114.226

   Clock network (mW)
   clock group                                    23.745   3489 buffers, delay cells and inverters, 192 clock gates
   flop and latch clock pins                      19.000   internal power of 10274 cells
   clock network                                  42.745
   share of standard-cell power                    46.6%
   share of all power (estimate)                   37.4%

   Ratios over the three runs
   idle / sustained, standard cells                13.7%   limit 15%
   half / sustained, standard cells                56.2%   limit 60%
   idle / sustained, all (estimate)                11.0%
   half / sustained, all (estimate)                50.9%
   clock network share of idle, standard cells     56.1%
   clock network share of idle, all (estimate)     56.1%
   flops behind clock gates                        99.4%   10216 of 10273, limit 90%

   POWER PASS

5. Not covered
==============

- The SRAM power comes from the kit's typical Liberty alone, with one energy
  per access, so every figure that includes the macros is an estimate.
- The clock network leaves out the clock power inside the SRAM macros and
  the net from each clock pin to its first buffer, which has no driving cell
  in the block.
- Every figure is at the typical corner. No power figure exists for the slow
  or fast corner.
