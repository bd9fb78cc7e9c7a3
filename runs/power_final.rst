.. ==========================================================================
.. power_final.rst : power reports of the final netlist, run R9
.. ==========================================================================

==========================================
Kokomo-SPP final-netlist power reports, R9
==========================================

1. Runs
=======

The three reports below were written on R9's final database and SPEF
(commit 053147b) by the current report script: ``flow/power/power.tcl``,
``power_check.py`` and ``power_runs.sh`` as extended to write one report per
run. The netlist, the bench and its three runs are those of R9, so the
standard-cell figures, ratios and gated count match R9's power run to the
last digit. The new parts are the groups per run, the SRAM macros beside
them, the clock network and the ratios with the macros included. The
command, from a checkout of commit 96bdc66 with the new scripts, was:

.. code-block:: text

   POWER_DIR=/var/cache/kokomo-power/power_final make power-final \
       BUILD_DIR=/var/cache/kokomo-clean/build/kokomo_spp \
       -o /var/cache/kokomo-clean/build/kokomo_spp/final.odb

It took 651 s with two jobs and ended with POWER PASS. The reports then
had trailing blanks on the SRAM rows, so ``power_check.py`` was run again on
the same results with that fixed. The figures did not change.

The clock group is OpenSTA's: every cell whose outputs are all clocks, which
here is 3,165 clock buffers and 192 clock gates (checked against the group
total), with the switching power of the clock nets they drive. OpenSTA books
the internal power of a flop's own clock pin in the sequential group. The
script finds it by setting every other pin of the 10,274 flops and latches
to zero toggles at its own duty, and adds it to the clock group to give the
clock network. The runs are summarized in the following table.

================================  ==========  ==========  ==========
Figure (mW)                       sustained   half        idle
================================  ==========  ==========  ==========
standard cells                    92.817      52.299      13.051
clock group                       25.291      15.801      6.731
flop and latch clock pins         19.004      10.146      1.223
clock network                     44.295      25.947      7.954
SRAM macros (estimate)            22.518      6.662       0.002
all (estimate)                    115.335     58.961      13.054
================================  ==========  ==========  ==========

Idle is 14.1% and half load 56.3% of the sustained standard-cell power
(limits 15% and 60%), and 11.3% and 51.1% with the SRAM macros. The clock
network takes 60.9% of the idle standard-cell power. 10,216 of 10,273 flops
(99.4%) sit behind a clock gate.

2. Idle run
===========

.. code-block:: text

   Kokomo-SPP power, idle run
   bench                   pass, window of 3072 cycles
   pass-through            0.500 toggles per bit and cycle in, 0.500 out, 4444 cycles checked

   group                         internal  switching   leakage     total    share
   sequential                       2.390      0.475     0.007     2.872    22.0%
   combinational                    1.036      2.400     0.012     3.448    26.4%
   clock                            4.047      2.682     0.003     6.731    51.6%
   standard cells                   7.473      5.557     0.021    13.051   100.0%
   SRAM macros (estimate)           0.000      0.000     0.002     0.002
   all (estimate)                   7.473      5.557     0.024    13.054

   clock network                                   7.954
   share of standard-cell power                    60.9%
   idle / sustained, standard cells                14.1%   limit 15%
   idle / sustained, all (estimate)                11.3%
   flops behind clock gates                        99.4%   10216 of 10273, limit 90%
   POWER PASS

3. Half-load run
================

.. code-block:: text

   Kokomo-SPP power, half run
   bench                   pass, window of 8192 cycles
   pass-through            0.500 toggles per bit and cycle in, 0.500 out, 19154 cycles checked

   group                         internal  switching   leakage     total    share
   sequential                      19.647      2.303     0.007    21.957    42.0%
   combinational                    4.837      9.692     0.012    14.542    27.8%
   clock                            8.979      6.819     0.002    15.801    30.2%
   standard cells                  33.463     18.814     0.022    52.299   100.0%
   SRAM macros (estimate)           6.659      0.000     0.002     6.662
   all (estimate)                  40.122     18.814     0.024    58.961

   clock network                                  25.947
   share of standard-cell power                    49.6%
   half / sustained, standard cells                56.3%   limit 60%
   half / sustained, all (estimate)                51.1%
   POWER PASS

4. Sustained run
================

.. code-block:: text

   Kokomo-SPP power, sustained run
   bench                   pass, window of 8192 cycles
   pass-through            0.500 toggles per bit and cycle in, 0.500 out, 14883 cycles checked

   group                         internal  switching   leakage     total    share
   sequential                      36.990      4.330     0.007    41.327    44.5%
   combinational                    8.860     17.328     0.012    26.199    28.2%
   clock                           14.157     11.132     0.002    25.291    27.2%
   standard cells                  60.006     32.789     0.022    92.817   100.0%
   SRAM macros (estimate)          22.516      0.000     0.002    22.518
   all (estimate)                  82.522     32.789     0.024   115.335

   clock group                                    25.291   3165 buffers and inverters, 192 clock gates
   flop and latch clock pins                      19.004   internal power of 10274 cells
   clock network                                  44.295
   share of standard-cell power                    47.7%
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
- The views build does not yet call the power runs. It must set
  ``POWER_REPORT_DIR`` to its folder for the reports to appear among the
  views.
