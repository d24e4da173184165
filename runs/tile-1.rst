tile-1: first synthesis of red_tile and the guard-bit setting
=============================================================

The tile was synthesized by the ORFS flow with its own clock-gating script,
with ``GUARD_BITS`` at the plan's 16, and taken through placement and the
clock tree on a first outline.

::

   synth_stat.txt:   14013 1.81E+03 cells
   Chip area for module '\red_tile': 1812.148200

The plan asks for the guard-bit count within 12 to 20 that brings the tile
nearest 20,000 cells. A second synthesis at 20 gave 15,681 cells
(2,014 um2), still 4,300 under the plan. Setting 20 is the nearest, so
``red_pkg`` now holds 20 and the cases were regenerated from the model at
that value. The tile is smaller than planned because the two trees map to
fewer cells than the plan's estimate; the planned size in ``doc/plan.rst`` is
corrected to the measured one, and no logic was added.

.. table:: Cells against guard bits (ORFS synthesis, red_tile)

   ============  ========  ========  ======
   GUARD_BITS    cells     um2       flops
   ============  ========  ========  ======
   16            14,013    1,812     2,273
   20            15,681    2,014     2,517
   ============  ========  ========  ======

The worst setup path reported after the tree at 16 guard bits had +37 ps; hold at
FF was short by up to 10.9 ps on feedthrough inputs before repair.
