.. ==========================================================================
.. first_synthesis.rst : first synthesis, cell counts and FFT length
.. ==========================================================================

======================================
Run S1: first synthesis and FFT_POINTS
======================================

1. Purpose
==========

The first synthesis of the whole RTL gives the cell counts by unit that the
plan's size table only estimated (design review DR-07), and it decides
``FFT_POINTS``, which is set to the length whose count comes nearest the
33,000-cell estimate.

2. Counts by length
===================

Two mappings were run on the same RTL at N = 64 and N = 32. The area-mapped
count is Yosys ``synth`` with ABC's default area script and ``dfflibmap`` to
the slow-corner library. The flow count is ``make synth`` (the flow's
delay-oriented ABC script, buffers and ties left out).

==========  ==================  ==================  ==========
N           area-mapped cells   flow cells          flops
==========  ==================  ==================  ==========
64          73,004              92,205              10,596
32          69,391              91,059              10,273
==========  ==================  ==================  ==========

Both lengths are about twice the estimate, and N = 32 comes nearest it under
both mappings, so ``FFT_POINTS`` is 32. The whole testbench passes at both
lengths. At N = 128 the H spectrum needs 128 words, which the 64x64 macro
does not hold, so that length was not synthesized.

3. Counts by unit at N = 32
===========================

The flow's counts by unit (``build/kokomo_spp/reports/cells_by_unit.txt``)
are compared with the plan's split in the following table. The other units
are the tile input, result output, pass-through, ring node, register copy and
reset synchronizers.

======================  ========  ==========  ==========  ========
Unit                    plan      cells       area um2    flops
======================  ========  ==========  ==========  ========
spp_recohere            8,000     22,746      268,331     1,576
spp_corner_turn         1,500     7,419       185,332     2,936
spp_fft                 10,000    21,829      276,813     2,040
spp_cross_spectral      9,000     25,283      288,727     1,285
spp_accumulator         3,000     3,657       69,055      930
spp_moments             3,000     8,486       102,512     645
other units             2,500     1,642       49,856      861
total                   37,000    91,062      1,240,626   10,273
======================  ========  ==========  ==========  ========

3.1 Why the units exceed the plan
---------------------------------

The multipliers were sliced into narrow partial products and carry-save sums
so that no stage exceeds about 6.5 ns at the slow corner. The delay-oriented
ABC script then maps them with roughly twice the cells of the structural
minimum. The corner-turn write queues (30 and 42 entries of 32 bits) hold
2,300 flops that the plan did not count, and the FFT delay lines are flops.
The log units and squares of the moments unit are about 2,000 cells each.

4. What was not run
===================

No attempt was made yet to trade area against timing (a Booth recoding pass,
an area-oriented ABC script on the slack-rich units). The counts stay within
the sign-off ceiling for a synthesized netlist (1.5 times the 66,000-cell
limit, buffers and ties aside).
