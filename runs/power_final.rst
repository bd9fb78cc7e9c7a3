.. ==========================================================================
.. power_final.rst : power reports of the final netlist, run F2 (release 1.1)
.. ==========================================================================

=========================================================
Kokomo-SPP final-netlist power reports, F2 (release 1.1)
=========================================================

1. Runs
=======

The three reports below were written by ``make views`` on F2's final
database and SPEF, within ``make signoff`` in F2's clone on commit
``f6822e6`` (the flow field reads "f6822e6"; record ``runs/release_f2.rst``).
The power runs are ``flow/power/power_runs.sh``, with ``power.tcl`` and
``power_check.py``; each run is a gate-level simulation of the testbench with
pass-through traffic, and OpenSTA's power at the typical corner from its
activity. The report bodies are quoted below without their closing notes on
the clock group and the SRAM estimate, which section 5 gives. Paths in the
reports are relative to the project's root.

The clock network is the clock group (the tree's buffers, delay cells,
inverters and clock gates, with the switching power of the nets they drive)
plus the internal power of the flops' and latches' own clock pins, which
OpenSTA books in the sequential group.

================================  ==========  ==========  ==========  ==========
Figure (mW)                       sustained   half        idle        R14 sust.
================================  ==========  ==========  ==========  ==========
standard cells                    81.072      44.944      9.781       91.708
clock group                       13.604      8.271       3.085       23.745
flop and latch clock pins         18.843      10.066      1.218       19.000
clock network                     32.447      18.337      4.303       42.745
SRAM macros (estimate)            22.518      6.662       0.002       22.518
all (estimate)                    103.590     51.606      9.783       114.226
================================  ==========  ==========  ==========  ==========

Idle is 12.1% and half load 55.4% of the sustained standard-cell power
(limits 15% and 60%; release 1.1's targets 14.0% and 58.0%), and 9.4% and
49.8% with the SRAM macros. The clock network takes 44.0% of the idle
standard-cell power. 10,216 of 10,273 flops (99.4%) sit behind a clock
gate. R14's figures, from the same script (the reports that this record
held before release 1.1), were 91.708, 51.529 and 12.585 mW, idle 13.7%,
half 56.2%, with a clock group of 23.745, 14.580 and 5.841 mW and a clock
network of 42.745, 24.724 and 7.063 mW; R12's (release 1.0) were 91.699,
51.527 and 12.586 mW.

2. Idle run
===========

.. code-block:: text

   Kokomo-SPP power, idle run

   database                build/kokomo_spp/final.odb
   parasitics              extracted, read from build/kokomo_spp/final.spef
   clock tree              in the database
   corner                  typ_1p20V_25C, clk 8.70 ns
   flow                    f6822e6
   bench                   pass, window of 3072 cycles
   pass-through            0.500 toggles per bit and cycle in, 0.500 out, 4444 cycles checked

   Power by group (mW)
   group                         internal  switching   leakage     total    share
   sequential                       2.387      0.449     0.007     2.842    29.1%
   combinational                    1.213      2.629     0.012     3.853    39.4%
   clock                            1.521      1.564     0.001     3.085    31.5%
   standard cells                   5.120      4.641     0.019     9.781   100.0%
   SRAM macros (estimate)           0.000      0.000     0.002     0.002
   all (estimate)                   5.120      4.641     0.022     9.783

   Clock network (mW)
   clock group                                     3.085   2206 buffers, delay cells and inverters, 192 clock gates
   flop and latch clock pins                       1.218   internal power of 10274 cells
   clock network                                   4.303
   share of standard-cell power                    44.0%
   share of all power (estimate)                   44.0%

   Ratios over the three runs
   idle / sustained, standard cells                12.1%   limit 15%
   half / sustained, standard cells                55.4%   limit 60%
   idle / sustained, all (estimate)                 9.4%
   half / sustained, all (estimate)                49.8%
   clock network share of idle, standard cells     44.0%
   clock network share of idle, all (estimate)     44.0%
   flops behind clock gates                        99.4%   10216 of 10273, limit 90%

   POWER PASS

3. Half-load run
================

.. code-block:: text

   Kokomo-SPP power, half run

   database                build/kokomo_spp/final.odb
   parasitics              extracted, read from build/kokomo_spp/final.spef
   clock tree              in the database
   corner                  typ_1p20V_25C, clk 8.70 ns
   flow                    f6822e6
   bench                   pass, window of 8192 cycles
   pass-through            0.500 toggles per bit and cycle in, 0.500 out, 19154 cycles checked

   Power by group (mW)
   group                         internal  switching   leakage     total    share
   sequential                      19.565      2.269     0.007    21.841    48.6%
   combinational                    4.955      9.865     0.012    14.832    33.0%
   clock                            3.764      4.506     0.001     8.271    18.4%
   standard cells                  28.284     16.640     0.020    44.944   100.0%
   SRAM macros (estimate)           6.659      0.000     0.002     6.662
   all (estimate)                  34.943     16.640     0.022    51.606

   Clock network (mW)
   clock group                                     8.271   2206 buffers, delay cells and inverters, 192 clock gates
   flop and latch clock pins                      10.066   internal power of 10274 cells
   clock network                                  18.337
   share of standard-cell power                    40.8%
   share of all power (estimate)                   35.5%

   Ratios over the three runs
   idle / sustained, standard cells                12.1%   limit 15%
   half / sustained, standard cells                55.4%   limit 60%
   idle / sustained, all (estimate)                 9.4%
   half / sustained, all (estimate)                49.8%
   clock network share of idle, standard cells     44.0%
   clock network share of idle, all (estimate)     44.0%
   flops behind clock gates                        99.4%   10216 of 10273, limit 90%

   POWER PASS

4. Sustained run
================

.. code-block:: text

   Kokomo-SPP power, sustained run

   database                build/kokomo_spp/final.odb
   parasitics              extracted, read from build/kokomo_spp/final.spef
   clock tree              in the database
   corner                  typ_1p20V_25C, clk 8.70 ns
   flow                    f6822e6
   bench                   pass, window of 8192 cycles
   pass-through            0.500 toggles per bit and cycle in, 0.500 out, 14883 cycles checked

   Power by group (mW)
   group                         internal  switching   leakage     total    share
   sequential                      36.823      4.293     0.007    41.124    50.7%
   combinational                    8.899     17.434     0.012    26.344    32.5%
   clock                            6.041      7.562     0.001    13.604    16.8%
   standard cells                  51.763     29.289     0.020    81.072   100.0%
   SRAM macros (estimate)          22.516      0.000     0.002    22.518
   all (estimate)                  74.279     29.289     0.022   103.590

   Clock network (mW)
   clock group                                    13.604   2206 buffers, delay cells and inverters, 192 clock gates
   flop and latch clock pins                      18.843   internal power of 10274 cells
   clock network                                  32.447
   share of standard-cell power                    40.0%
   share of all power (estimate)                   31.3%

   Ratios over the three runs
   idle / sustained, standard cells                12.1%   limit 15%
   half / sustained, standard cells                55.4%   limit 60%
   idle / sustained, all (estimate)                 9.4%
   half / sustained, all (estimate)                49.8%
   clock network share of idle, standard cells     44.0%
   clock network share of idle, all (estimate)     44.0%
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
