.. ==========================================================================
.. power_final.rst : power reports of the final netlist, run R10
.. ==========================================================================

===========================================
Kokomo-SPP final-netlist power reports, R10
===========================================

1. Runs
=======

The three reports below were written by ``make views`` on R10's final
database and SPEF (build of commit 88e34a4; report script of the working
tree on 6984285 with the fix below, hence "6984285-dirty"). The power runs are
``flow/power/power_runs.sh``, with ``power.tcl`` and ``power_check.py``;
each run is a gate-level simulation of the testbench with pass-through
traffic, and OpenSTA's power at the typical corner from its activity.

The first ``make views`` on R10 ended with POWER FAIL on all three runs:
"clock group holds more than the clock buffers, inverters and gates". The
clock group now holds the 548 sg13g2_dlygate4sd* cells with which
``flow/clock_balance.tcl`` pads early branches, and the script counted
buffers and inverters only (3,266 cells). The script now counts the delay
cells whose outputs are all clocks too (3,342 cells) and still fails if
the group holds anything else; the second run passed, and its figures are
those below. The standard-cell totals and ratios of the two runs are the
same (idle 12.620, sustained 91.377 mW).

The clock network is the clock group (the tree's buffers, delay cells,
inverters and clock gates, with the switching power of the nets they drive)
plus the internal power of the flops' and latches' own clock pins, which
OpenSTA books in the sequential group.

================================  ==========  ==========  ==========
Figure (mW)                       sustained   half        idle
================================  ==========  ==========  ==========
standard cells                    91.377      51.382      12.620
clock group                       23.413      14.430      5.875
flop and latch clock pins         18.998      10.143      1.222
clock network                     42.411      24.573      7.097
SRAM macros (estimate)            22.518      6.662       0.002
all (estimate)                    113.896     58.043      12.622
================================  ==========  ==========  ==========

Idle is 13.8% and half load 56.2% of the sustained standard-cell power
(limits 15% and 60%), and 11.1% and 51.0% with the SRAM macros. The clock
network takes 56.2% of the idle standard-cell power. 10,216 of 10,273 flops
(99.4%) sit behind a clock gate. R9's figures, from the same script before
the fix, were 92.817, 52.299 and 13.051 mW, idle 14.1%, half 56.3%, and a
clock network of 44.295 mW sustained and 7.954 mW (60.9%) at idle.

2. Idle run
===========

.. code-block:: text

   Kokomo-SPP power, idle run

   database                /work/main/build/kokomo_spp/final.odb
   parasitics              extracted, read from /work/main/build/kokomo_spp/final.spef
   clock tree              in the database
   corner                  typ_1p20V_25C, clk 8.70 ns
   flow                    6984285-dirty
   bench                   pass, window of 3072 cycles
   pass-through            0.500 toggles per bit and cycle in, 0.500 out, 4444 cycles checked

   Power by group (mW)
   group                         internal  switching   leakage     total    share
   sequential                       2.391      0.454     0.007     2.851    22.6%
   combinational                    1.217      2.665     0.012     3.894    30.9%
   clock                            3.410      2.463     0.002     5.875    46.6%
   standard cells                   7.017      5.582     0.021    12.620   100.0%
   SRAM macros (estimate)           0.000      0.000     0.002     0.002
   all (estimate)                   7.017      5.582     0.023    12.622

   Clock network (mW)
   clock group                                     5.875   3342 buffers, delay cells and inverters, 192 clock gates
   flop and latch clock pins                       1.222   internal power of 10274 cells
   clock network                                   7.097
   share of standard-cell power                    56.2%
   share of all power (estimate)                   56.2%

   Ratios over the three runs
   idle / sustained, standard cells                13.8%   limit 15%
   half / sustained, standard cells                56.2%   limit 60%
   idle / sustained, all (estimate)                11.1%
   half / sustained, all (estimate)                51.0%
   clock network share of idle, standard cells     56.2%
   clock network share of idle, all (estimate)     56.2%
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
   flow                    6984285-dirty
   bench                   pass, window of 8192 cycles
   pass-through            0.500 toggles per bit and cycle in, 0.500 out, 19154 cycles checked

   Power by group (mW)
   group                         internal  switching   leakage     total    share
   sequential                      19.644      2.279     0.007    21.931    42.7%
   combinational                    5.066      9.943     0.012    15.021    29.2%
   clock                            7.909      6.519     0.002    14.430    28.1%
   standard cells                  32.619     18.742     0.021    51.382   100.0%
   SRAM macros (estimate)           6.659      0.000     0.002     6.662
   all (estimate)                  39.278     18.742     0.024    58.043

   Clock network (mW)
   clock group                                    14.430   3342 buffers, delay cells and inverters, 192 clock gates
   flop and latch clock pins                      10.143   internal power of 10274 cells
   clock network                                  24.573
   share of standard-cell power                    47.8%
   share of all power (estimate)                   42.3%

   Ratios over the three runs
   idle / sustained, standard cells                13.8%   limit 15%
   half / sustained, standard cells                56.2%   limit 60%
   idle / sustained, all (estimate)                11.1%
   half / sustained, all (estimate)                51.0%
   clock network share of idle, standard cells     56.2%
   clock network share of idle, all (estimate)     56.2%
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
   flow                    6984285-dirty
   bench                   pass, window of 8192 cycles
   pass-through            0.500 toggles per bit and cycle in, 0.500 out, 14883 cycles checked

   Power by group (mW)
   group                         internal  switching   leakage     total    share
   sequential                      36.984      4.312     0.007    41.303    45.2%
   combinational                    9.095     17.555     0.012    26.662    29.2%
   clock                           12.658     10.752     0.002    23.413    25.6%
   standard cells                  58.737     32.619     0.021    91.377   100.0%
   SRAM macros (estimate)          22.516      0.000     0.002    22.518
   all (estimate)                  81.253     32.619     0.024   113.896

   Clock network (mW)
   clock group                                    23.413   3342 buffers, delay cells and inverters, 192 clock gates
   flop and latch clock pins                      18.998   internal power of 10274 cells
   clock network                                  42.411
   share of standard-cell power                    46.4%
   share of all power (estimate)                   37.2%

   Ratios over the three runs
   idle / sustained, standard cells                13.8%   limit 15%
   half / sustained, standard cells                56.2%   limit 60%
   idle / sustained, all (estimate)                11.1%
   half / sustained, all (estimate)                51.0%
   clock network share of idle, standard cells     56.2%
   clock network share of idle, all (estimate)     56.2%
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
