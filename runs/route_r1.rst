.. ==========================================================================
.. route_r1.rst : first detailed route and its whole sign-off run
.. ==========================================================================

===================================================
Run R1: first detailed route and whole sign-off run
===================================================

1. Result
=========

The G2 database of commit ccae0d7 (global route without overflow, see Run
G2) was taken through detailed routing, fill, antenna repair, final
extraction and GDS, and the whole ``signoff run signoff/kokomo_spp.toml``
was run on it. The layout is clean (no routing DRC violation, no antenna
net left), but the run missed setup, hold, slew, capacitance, fanout,
clock skew and IR drop. It decided the flow changes of commit 3f99f9a,
which Run R2 carries.

==========================================  ==========================
Figure                                      R1
==========================================  ==========================
detailed route, 8 threads                   1,834 s
routing violations after the last pass      0
antenna nets after rounds 1, 2, 3           3, 1, 0
wire length after detailed route            4.904 m
antenna diodes beside the SRAM pins         1,067
setup WNS / TNS, slow, OpenRCX nominal      -0.344 / -0.677 ns
hold WNS / TNS, slow, OpenRCX nominal       -0.434 / -23.3 ns
hold WNS / TNS, fast, OpenRCX nominal       -0.200 / -13.6 ns
==========================================  ==========================

2. Sign-off
===========

The whole run passed lock, design, size, bench, placement, structure,
grid, antenna, coverage (lines 98.5%, branches 96.5%), equiv, macros,
crossings, parasitics, corners, exceptions, constrained, sdc, power,
routing, gatesim (24 of 24 points, 533 s), lvs (11 of 11) and rtl (7 of 7,
26 random points). Its drc check had not ended when the machine stopped,
so the run has no DRC figure. It failed the following checks.

==========  ===============================================================
Check       Worst item
==========  ===============================================================
slack       func setup -0.826 ns at ``u_magnitude.real_b[15]``; func hold
            -0.554 ns slow, -0.304 ns typical, -0.151 ns fast, all in
            ``u_accumulator.product2_*``; removal -0.0095 ns fast; shift
            hold -2.17 ns on paths from ``ring_clk`` flops to ``clk`` flop
            D pins; shift output hold at ``scan_out[3]`` -1.47 ns
electrical  slew 3.3 ns at the D pin of ``cs_pv[6]``; 342 fF on one
            placement buffer's net; fanout 16 on ``clkbuf_0_*`` roots of
            gated branches; 72.9 fF on an SRAM ``A_DOUT`` pin against 64 fF
            at the typical corner; slew at ``A_ADDR[0]``, typical corner
clocks      port skew 0.638 ns against 0.5 ns at ``u_tile_in.beat_data[48]``;
            clock slew 236 ps against 150 ps on 37 pins, typical corner
ir          VDD drop 3.198% against 3% at an antenna diode near
            (2608, 344) um
mutants     25 of 30, as before (see Run M1)
==========  ===============================================================

3. Diagnosis
============

Each miss was traced in the routed database and its timing reports.

- Hold in ``u_accumulator.product2_*``: the clock gate of that register,
  sg13g2_slgcp_1, drove 0.166 pF of gated clock with 1.05 ns of slew, so
  its flops were clocked about 1 ns after their launching flops. This one
  gate gave most of the 202 hold misses.
- Setup at ``u_magnitude.real_b[15]`` and the 3.3 ns slew: extraction put
  up to twice the estimated capacitance on long nets, and repair had left
  sg13g2_buf_1 drivers on nets of 0.2 pF (1.3 ns of slew).
- Fanout 16 on clock roots: the tree built with buffers every 200 um put up
  to 16 sinks on a root buffer of a gated branch, over the kit's fanout
  limit of 8.
- IR drop: a Metal1 rail on the edge of an SRAM halo had no via stack to
  TopMetal1 over 1.6 mm, since the halo blocked the stack.
- Shift hold at ``scan_out[3]`` and from ``ring_clk`` to ``clk``: chain 3
  ended on a ``ring_clk`` flop, and the shift SDC timed the functional D
  input of scan flops, which ``scan_en`` deselects in shift mode.

4. Fix
======

Commit 3f99f9a: a clock gate whose gated net spans more than 40 um gets an
sg13g2_buf_8 beside it; clock buffers over a fanout of 8 are split into
copies fed from the same net; repair keeps slew under 0.8 ns and
capacitance 20% under the limits, and setup repair at global route keeps
0.1 ns of margin; a new eco stage extracts the routed design and repairs on
those parasitics; rows stop 1 um short of the macro halos; chains walk the
``ring_clk`` domain first, so each ends on a ``clk`` flop with a reset; and
the shift SDC no longer times the D input of scan flops. Run R2 gives the
figures after.
