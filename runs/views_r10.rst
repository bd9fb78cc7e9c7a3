.. ==========================================================================
.. views_r10.rst : Liberty views of R10 with a driven clock port
.. ==========================================================================

=========================================
Run V1: Liberty views with a driven clock
=========================================

1. Cause
========

The read-back check of R10's first views failed at the slow corner. Every
output port of the Liberty view read a setup slack about 91 ps better and
a hold slack about 82 ps worse than the block's flat timing, by the same
amount on all 220 clock-to-output arcs, so the error lay on the common
launch clock. The views were written with the clock port ideal, to keep the
driving cell out of the arcs. The root clock buffer then saw a sharp edge,
where flat timing gives it the 0.324 ns slew of the driven port net
(0.184 pF, 0.15 pF of it wire). The flat path shows it on ``pt_out_valid``
(slow corner, OpenSTA on ``final.v`` and ``final.spef``):

.. code-block:: text

   0.1839    0.3015    0.2609    8.9609 ^ clk (in)
             0.3242    0.0000    8.9609 ^ clkbuf_0_clk/A (sg13g2_buf_8)
   0.1074    0.1113    0.2851    9.2460 ^ clkbuf_0_clk/X (sg13g2_buf_8)

2. Change
=========

``flow/views_liberty.tcl`` keeps the SDC's driving cell on the clock ports
while ``write_timing_model`` runs, and takes the driver's nominal delay off
every clock-to-output arc (0.172 ns on ``clk`` and 0.047 ns on
``ring_clk`` at the slow corner, 0.060 and 0.022 ns at the fast one). Data
inputs stay undriven. The setup and hold values of the inputs and the clock
insertion delays are unchanged, within 0.02 ps, because they were already
taken against sign-off's conditions. ``tests/views/faults.sh`` gained a
damaged view with ``pt_out_valid``'s arc 85 ps early, which the check
fails (+88.4 ps setup, -79.9 ps hold).

3. Result
=========

``make views-timing views-check views-fault`` on R10's final database
gave the following differences, view slack less flat slack.

================  ========================  ========================
Corner            First views (f040209)     This run
================  ========================  ========================
slow, setup       +95.3 ps (pt_out_eop)     +22.9 ps (rst_n)
slow, hold        -86.1 ps (pt_out_valid)   -14.9 ps (pt_in_data[41])
fast, setup       +23.8 ps                  -17.4 ps (scan_en)
fast, hold        -21.5 ps                  +15.8 ps (scan_en)
outputs, worst    95.3 ps                   2 ps
================  ========================  ========================

Sign-off's rebuilt check passes on the new committed views. The clock pin
capacitance that ``write_timing_model`` gives (0.164 pF on ``clk``, against
the net's 0.184 pF) was left as it is. The read-back top's driver reaches
the pin in 0.229 ns, where flat timing reads 0.261 ns at the root buffer,
and the port budgets do not see the difference, because they are counted
from the block's clock pin. The full sign-off run was not repeated
for this change.
