.. ==========================================================================
.. placement_p2.rst : trial placement and its timing
.. ==========================================================================

=======================================
Run P2: trial netlist through placement
=======================================

1. Result
=========

The whole design at FFT_POINTS = 32, with scan flops and clock gates, was
synthesized and placed by ``make ci`` in a clean clone of commit 75752ea. CI
passed in 11 minutes. The placed setup slack at the slow corner meets the
8.70 ns period with margin, so no RTL path had to be cut at this stage.
The figures are given in the following table.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
synthesized cells               91,062 (10,273 flops, all scan flops)
die                             2677.44 x 1693.44 um
core                            2637.12 x 1648.08 um
utilization at the floorplan    53.86% (target 54%)
utilization after placement     56% (repair buffers and tie cells)
setup WNS / TNS                 +0.736 ns / 0
run time                        synthesis 60 s, placement 382 s
==============================  ==========================================

The worst path is inside an FFT twiddle multiplier:

.. code-block:: text

   Startpoint: u_fft.g_stage[3].g_twiddle.u_twiddle.weight_re[12]
   Endpoint:   u_fft.g_stage[3].g_twiddle.u_twiddle.product_re[35]
      7.241   data arrival time
      7.976   data required time
      0.736   slack (MET)

Its first 2 ns are a register with a fanout of 5 that placement buffered
three times. The SRAM read paths (A_DOUT to the holding registers) arrive at
about 7.3 ns.

2. Earlier run P1
=================

A scratch placement at FFT_POINTS = 64 gave WNS +0.593 ns. One run of the
same flow took 776 s in placement, because the tie cells of the 9,760 flops
without reset were one per load. Grouping at most eight loads per tie cell
before timing-driven placement cut the run to about 310 s and the tie cells
from 21,762 to about 3,750.

3. Floorplan check
==================

``make check-floorplan`` (``flow/check_floorplan.tcl``) passed its 38 checks
on this database. On a copy of the database with u_acc2 flipped to MX it
failed as it should:

.. code-block:: text

   FAIL macro_orientation: u_acc2.u_macro MX, pins face north, want south
   37 passed, 1 failed

4. What was not checked
=======================

The clock is ideal and the parasitics are placement estimates. Hold, the
clock tree, routing and the SRAM hold budget (design review DR-06) are not
checked yet. ``check_placement`` crashed in one earlier run and passed in
this one.
