.. ==========================================================================
.. density_dn1.rst : runs DN1 and DN2, the kit's density rules on the block
.. ==========================================================================

==============================================
Run DN1: the kit's density rules on the block
==============================================

1. Run
======

Sign-off checks density only when its ``[decks]`` table asks for it, and
the project's configuration does not, because the block carries no fill.
Run DN1 measured the densities of F7's final GDS for the integration notes.
It is ``signoff run`` with ``--only drc`` on a scratch copy of
``signoff/kokomo_spp.toml`` with these two lines added, on 26 December with
``signoff`` 1.6d, from the project's checkout with its build folder linked
to F7's:

.. code-block:: text

   [decks]
   density = true

The check took 2,397 s and failed on the density rules alone.

.. code-block:: text

   FAIL  drc          3 of 16 items passed, 2397 s
   fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
   fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
   fail rule/M2Fil.h: 24 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage
        ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'

2. Figures
==========

The deck's density table over the block is given in the following table,
with the count of 800 x 800 um windows that its ``Fil.h`` rules flagged.

==========  ========  =============  ==================
Layer       Density   Kit's bounds   Windows flagged
==========  ========  =============  ==================
Activ       32.32%    35% to 55%     .
GatPoly     21.84%    at least 15%   .
Metal1      26.47%    35% to 60%     2
Metal2      13.79%    35% to 60%     24
Metal3      17.69%    35% to 60%     21
Metal4      12.20%    35% to 60%     22
Metal5      9.56%     35% to 60%     24
TopMetal1   5.60%     25% to 70%     .
TopMetal2   0.00%     25% to 70%     .
==========  ========  =============  ==================

3. Result
=========

Without fill the block misses the kit's minimum density on Activ, Metal1 to
Metal5, TopMetal1 and TopMetal2. The integration notes (section 6.3) give
these figures and leave the fill to the chip, which must extract the block
again with it. No fill was tried inside the block, and the block's timing
with fill is not known.

4. Run DN2 on F10
=================

Run DN2 is the same check on F10's final GDS (27 December, ``signoff``
1.6d, the same two lines added to a scratch copy of the configuration of
``1d468f6``, from the project's checkout with F10's build). It took 2,953 s
and failed on the density rules alone, with as many windows flagged as in
DN1: Metal1 2, Metal2 24, Metal3 21, Metal4 22, Metal5 24. The deck's
density table over the block gave Activ 32.33%, GatPoly 21.83%, Metal1
26.48%, Metal2 13.87%, Metal3 17.86%, Metal4 12.30%, Metal5 9.84%,
TopMetal1 5.60% and TopMetal2 0.00%.
