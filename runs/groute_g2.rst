.. ==========================================================================
.. groute_g2.rst : global route without overflow
.. ==========================================================================

=====================================
Run G2: global route without overflow
=====================================

1. Result
=========

``make route`` was started from a clean placement of commit 56ca23f plus the
clock-tree settings below (committed with this record). Global route has no
overflow, and after repair against global-route parasitics the slow corner
misses setup by 0.065 ns on one endpoint, with hold met at both corners.
Detailed routing was started from this database. The figures before and
after are given in the following table.

=================================  ================  ================
Figure                             G1                G2
=================================  ================  ================
overflow                           33,606            0
wire length (m)                    6.92              6.62
clock buffers (sg13g2_buf_8)       3,668             2,928
setup WNS / TNS, slow, unrepaired  -0.497 / -4.10    -0.235 / -1.53
hold WNS, slow / fast, unrepaired  -0.518 / -0.312   -0.107 / -0.105
setup WNS / TNS, slow, repaired    .                 -0.065 / -0.065
hold WNS, slow / fast, repaired    .                 +0.116 / +0.019
fast setup WNS                     +2.899            +2.894
port registers, clk, slow          within 0.221 ns   within 0.714 ns
design area (um2, macros in)       2,522,835         2,509,521
=================================  ================  ================

The router's own lines:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          319838        144787           45.27%             0 /  0 /  0
   Metal3          556235        280732           50.47%             0 /  0 /  0
   Metal4          788872         70237            8.90%             0 /  0 /  0
   Metal5          944591        175473           18.58%             0 /  0 /  0
   Total          2609536        671229           25.72%             0 /  0 /  0

2. Cause and fix
================

G1's congestion report put 32,855 of its overflow in global-route cells of
zero vertical capacity, all on rows 9 to 12 um and 48 to 52 um above each
75.6 um step of the core, which are the rows of the core's Metal5 straps.
Each strap lay on a rail of its own net and was joined to it, so pdngen put
vias along its whole length, and these walls left Metal2 and Metal4 no track
to cross. The core grid now joins the rails to the TopMetal1 straps only, as
the kit's own grid does, and keeps Metal5 straps over the SRAMs.

The tree was built with buffers every 200 um and balanced levels. A trial
on the same placement gave 2,928 clock buffers against 3,673 and moved the
latest flop from 4.60 to 3.94 ns. The tree builder still treats the 186
clock gates as a macro tree, so the gated branches differ: the flop skew is
well above the 0.5 ns that the project's clock report asks for.

3. Open
=======

The one setup miss is left to the routed run, where setup is expected to read
better once extracted. Port registers now lie up to 0.714 ns from the mean
arrival at the slow corner, against 0.221 ns in G1, which eats into the port
budgets. Scan-path hold is repaired with scan_en free, so shift-mode hold is
not reported separately here.
