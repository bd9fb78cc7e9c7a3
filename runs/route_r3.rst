.. ==========================================================================
.. route_r3.rst : one-pass eco with clock leaf splits, not kept
.. ==========================================================================

==============================================
Run R3: one-pass eco with clock leaf splits
==============================================

1. Result
=========

The eco stage of R2's flow was extended with port buffers, a split of long
clock leaves and wider repair margins, and run by hand on R2's routed
database and its extraction, in a build folder of its own. It routed clean
(0 violations, 0 antenna nets), but the final timing and electrical
figures were worse than R2's, so it was not kept and no sign-off run was
made on it. The figures, on OpenRCX's nominal extraction, are given in the
following table.

====================================  ================  ================
Figure                                R2 final          R3 final
====================================  ================  ================
port buffers                          0                 104 in, 220 out
clock leaf driver copies              0                 269
hold buffers in the eco               211               656
nets rerouted                         1,467             6,103
setup WNS, slow                       +0.638 ns         +0.629 ns
hold WNS, slow / fast                 +0.083 / +0.034   -0.061 / -0.041
worst SRAM input slew, slow           0.63 ns           0.83 ns
clock buffers over fanout 8           0                 12, up to 11
====================================  ================  ================

2. Cause
========

Each long leaf's far loads moved to a copy of its driver fed from the same
net, so every split added a load to the parent net, and twelve parents
went over the fanout limit. The splits were made after the extracted
parasitics had been read: the changed clock nets lost them, so the hold
repair that followed saw the new leaves without wire, and missed by up to
61 ps once the result was extracted again. The SRAM input slews grew for
the same reason, on nets that repair_design had buffered without
parasitics of their own.

3. Fix
======

The eco now runs in two stages with an extraction between them. The first
(eco_edit) inserts the port buffers and puts the flops whose clock slew
exceeds 0.17 ns at the slow corner behind a new sg13g2_buf_8 among them,
which adds no load to the parent net. Its result is routed and extracted,
and the second stage (eco) repairs slew, capacitance, setup and hold on
those parasitics. Run R4 gives the figures.
