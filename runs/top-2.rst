top-2: red_top placed again with the top-1 fixes
================================================

The top was synthesized and placed again, with ``scan_en`` held by case
analysis in the func mode and RDATA's reset taken from a register, on the
same floorplan and stand-in tile view as top-1. No setup repair ran after
placement.

::

   timing: worst setup slack at clk endpoints: -292.7 ps
   worst setup slack at axil_clk endpoints: 737.7 ps
   worst setup slack at s_axil_aclk endpoints: 1043.2 ps
   tns max -22883.90
   -292.7 u_align.distance_q[1][25]$_SDFFCE_PN0P_ -> u_align.newest_q[5]$_DFF_P_

.. table:: Before and after

   ==================  ===============  ===============
   clock               top-1            top-2
   ==================  ===============  ===============
   ``clk``             -379.7 ps        -292.7 ps
   ``axil_clk``        -69.9 ps         +737.7 ps
   ``s_axil_aclk``     +1045.9 ps       +1043.2 ps
   TNS                 -24502.9 ps      -22883.9 ps
   ==================  ===============  ===============

Diagnosis. The ``axil_clk`` miss is gone. The worst ``clk`` paths are now in
``align``: the largest of the 16 signed 13-bit sequence distances is taken in
one cycle, from ``distance_q`` to ``newest_q``. That maximum is needed only to
choose which heads to drop after a mismatch, not to dispatch equal heads, so
it can take a second stage without lengthening the two-cycle decision loop of
a dispatch. That change is the next RTL step; it was not made in this run.

Not run: the flow's setup repair after placement, the clock tree, global
route.
