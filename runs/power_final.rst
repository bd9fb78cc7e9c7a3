.. ==========================================================================
.. power_final.rst : power reports of the final netlist, run R12
.. ==========================================================================

===========================================
Kokomo-SPP final-netlist power reports, R12
===========================================

1. Runs
=======

The three reports below were written by ``make views`` on R12's final
database and SPEF (build of commit 2c83430, views commit 12a78ea; the
working tree held uncommitted records, hence "12a78ea-dirty"). The power
runs are ``flow/power/power_runs.sh``, with ``power.tcl`` and
``power_check.py``; each run is a gate-level simulation of the testbench
with pass-through traffic, and OpenSTA's power at the typical corner from
its activity. The report bodies are quoted below without their closing
notes on the clock group and the SRAM estimate, which section 5 gives.

The clock network is the clock group (the tree's buffers, delay cells,
inverters and clock gates, with the switching power of the nets they drive)
plus the internal power of the flops' and latches' own clock pins, which
OpenSTA books in the sequential group.

================================  ==========  ==========  ==========
Figure (mW)                       sustained   half        idle
================================  ==========  ==========  ==========
standard cells                    91.699      51.527      12.586
clock group                       23.747      14.582      5.842
flop and latch clock pins         19.000      10.143      1.222
clock network                     42.747      24.726      7.064
SRAM macros (estimate)            22.518      6.662       0.002
all (estimate)                    114.217     58.188      12.589
================================  ==========  ==========  ==========

Idle is 13.7% and half load 56.2% of the sustained standard-cell power
(limits 15% and 60%), and 11.0% and 50.9% with the SRAM macros. The clock
network takes 56.1% of the idle standard-cell power. 10,216 of 10,273 flops
(99.4%) sit behind a clock gate. R10's figures, from the same script, were
91.377, 51.382 and 12.620 mW, idle 13.8%, half 56.2%, and a clock network
of 42.411 mW sustained and 7.097 mW (56.2%) at idle.

2. Idle run
===========

.. code-block:: text

   Kokomo-SPP power, idle run

   database                /work/main/build/kokomo_spp/final.odb
   parasitics              extracted, read from /work/main/build/kokomo_spp/final.spef
   clock tree              in the database
   corner                  typ_1p20V_25C, clk 8.70 ns
   flow                    12a78ea-dirty
   bench                   pass, window of 3072 cycles
   pass-through            0.500 toggles per bit and cycle in, 0.500 out, 4444 cycles checked

   Power by group (mW)
   group                         internal  switching   leakage     total    share
   sequential                       2.391      0.455     0.007     2.852    22.7%
   combinational                    1.217      2.663     0.012     3.892    30.9%
   clock                            3.388      2.452     0.002     5.842    46.4%
   standard cells                   6.996      5.570     0.021    12.586   100.0%
   SRAM macros (estimate)           0.000      0.000     0.002     0.002
   all (estimate)                   6.996      5.570     0.023    12.589

   Clock network (mW)
   clock group                                     5.842   3489 buffers, delay cells and inverters, 192 clock gates
   flop and latch clock pins                       1.222   internal power of 10274 cells
   clock network                                   7.064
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
   flow                    12a78ea-dirty
   bench                   pass, window of 8192 cycles
   pass-through            0.500 toggles per bit and cycle in, 0.500 out, 19154 cycles checked

   Power by group (mW)
   group                         internal  switching   leakage     total    share
   sequential                      19.645      2.278     0.007    21.930    42.6%
   combinational                    5.059      9.943     0.012    15.014    29.1%
   clock                            8.038      6.542     0.002    14.582    28.3%
   standard cells                  32.741     18.764     0.021    51.527   100.0%
   SRAM macros (estimate)           6.659      0.000     0.002     6.662
   all (estimate)                  39.400     18.764     0.024    58.188

   Clock network (mW)
   clock group                                    14.582   3489 buffers, delay cells and inverters, 192 clock gates
   flop and latch clock pins                      10.143   internal power of 10274 cells
   clock network                                  24.726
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
   flow                    12a78ea-dirty
   bench                   pass, window of 8192 cycles
   pass-through            0.500 toggles per bit and cycle in, 0.500 out, 14883 cycles checked

   Power by group (mW)
   group                         internal  switching   leakage     total    share
   sequential                      36.985      4.310     0.007    41.302    45.0%
   combinational                    9.080     17.558     0.012    26.650    29.1%
   clock                           12.935     10.809     0.002    23.747    25.9%
   standard cells                  59.000     32.677     0.021    91.699   100.0%
   SRAM macros (estimate)          22.516      0.000     0.002    22.518
   all (estimate)                  81.516     32.677     0.024   114.217

   Clock network (mW)
   clock group                                    23.747   3489 buffers, delay cells and inverters, 192 clock gates
   flop and latch clock pins                      19.000   internal power of 10274 cells
   clock network                                  42.747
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
