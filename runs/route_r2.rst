.. ==========================================================================
.. route_r2.rst : second routed run, with the eco stage
.. ==========================================================================

=========================================
Run R2: routed run with the eco stage
=========================================

1. Result
=========

``make gds`` rebuilt the design from synthesis with the flow of commit
ea65acd (the fixes of Run R1, port registers near the mean arrival, and the
eco stage), and ``make signoff`` then ran the whole ``signoff run`` and the
project's own scripts on it. The layout closes setup and hold in the
flow's own timing and passes LVS, routing, antenna, IR drop and the
gate-level simulations at sign-off. Sign-off still fails electrical, slack
(one input hold path, by 1.5 ps), clocks (slew) and mutants. The figures
through the stages are given in the following table (OpenROAD, slow
corner unless named; the eco and final rows are on OpenRCX's nominal
extraction).

==========================================  =====================  ==================
Figure                                      Stage                  R2
==========================================  =====================  ==================
worst port register off the mean arrival    tree, before / after   0.723 / 0.295 ns
setup / hold WNS, slow                      tree, repaired         +0.310 / +0.153 ns
hold WNS, fast                              tree, repaired         +0.042 ns
overflow                                    global route           0
wire length                                 global route           6.65 m
setup WNS, slow                             global route           +0.103 ns
hold WNS, slow / fast                       global route           -0.028 / -0.131 ns
detailed route time, 8 threads              route                  1,702 s
routing violations, antenna nets            route                  0, 0
wire length                                 route                  4.92 m
setup WNS, slow                             extracted, before eco  +0.681 ns
hold WNS, slow / fast                       extracted, before eco  -0.097 / -0.057 ns
hold buffers, nets rerouted                 eco                    211, 1,467
setup WNS, slow / fast                      final                  +0.638 / +2.721 ns
hold WNS, slow / fast                       final                  +0.083 / +0.034 ns
design area, utilization                    final                  2,533,781 um2, 58%
==========================================  =====================  ==================

The first eco run stopped in the detailed router on 42 wires that it read
as non-orthogonal:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2676.96, 814.38) end=(2433.6, 815.64), layer Metal4 on net pt_out_data[29]

The routed database read cleanly in a router of its own, so the wires had
been changed in the eco session, whose only other writer of wires was
OpenRCX. Extraction now runs in a session of its own (stage 9_extract),
and the rerun read no such wire.

2. Sign-off
===========

The whole run passed lock, design, bench, size, structure, antenna,
placement, coverage, grid, equiv, macros, crossings, parasitics, corners,
exceptions, constrained, sdc, power, routing, gatesim (24 of 24), ir, lvs
(11 of 11) and rtl (7 of 7). It failed the checks in the following table.

==========  ===============================================================
Check       Items
==========  ===============================================================
electrical  slew 0.7006 ns at ``u_ct_h.u_macro/A_DIN[31]`` (at most
            0.5952), slow corner; 66.05 fF at ``u_acc0.u_macro/A_DOUT[42]``
            and 65.8 fF at ``u_acc2.u_macro/A_DOUT[12]`` (at most 64);
            159 ports meet logic with no buffer between
slack       hold -0.0015 ns at the fast corner, ``pt_in_data[44]`` to
            ``u_passthrough.stage1_data[44]``, in both modes
clocks      slew 250 ps at the typical corner (at most 150) on 37 of 10,274
            clock pins, worst ``u_accumulator.product2_ci[5]``
mutants     25 of 30, as in Run M1 (listed in pending)
==========  ===============================================================

The project's own scripts gave the following results on the final
netlist.

===================  =====================================================
Script               Result
===================  =====================================================
scan shift           pass: chains of 2,568, 2,569, 2,568 and 2,568 flops,
                     one lockup latch; fails on the copy with one SCD moved
reset X simulation   pass, RTL and final netlist
clock report         fails its bounds: flop skew 1.324 ns slow (0.596 fast)
                     against 0.5, skew 1.993 ns against 1.0, SRAMs 1.122 ns
                     ahead of the mean against 0.5, latest flop 4.053 ns
                     against 3.0; utilization 58.3%
power                pass: 92.16, 51.79 and 12.70 mW sustained, half and
                     idle; idle 13.8%, half 56.2%; 99.4% of flops gated
===================  =====================================================

3. Diagnosis and fix
====================

No stage inserted port buffers, so ports met flops and gates directly. The
SRAM pins and the input hold path miss by the difference between the eco
stage's nominal extraction and sign-off's corners (12% more capacitance at
slow, 12% less at fast). The clock-slew misses lie on leaf nets of the
gated branches that span up to 500 um, such as one sg13g2_buf_8 driving
three flops over 164 x 344 um.

The fix adds sg13g2_buf_4 port buffers, buffers the far flops of long
clock leaves, and repairs with slew and capacitance margins of 20% and 30%
and a hold margin of 0.08 ns. A first try in one eco pass (Run R3) made
things worse; the two-pass eco of Run R4 followed.

The clock report's skew and insertion misses come from the tree's
structure: each clock gate is a sink of the register tree, so every gated
branch adds its own depth, about 0.6 ns at the slow corner, behind the
free-running flops. These stay open in pending.
