top-1: first synthesis and placement of red_top
===============================================

The top was synthesized at full size, with the 16 tiles as macros of a
stand-in tile view (85 x 64 um, the plan's outline, with the real pin order)
and the 32 SRAMs, then floorplanned and placed on a 362.016 x 429.84 um die:
two rows of four tiles north of the spine, two mirrored rows south, channels
of 7.776 um between columns and 7.83 um between rows under hard blockages,
and the SRAM pairs in the spine. Pictures: ``red_top_floorplan.png`` and
``red_top_place.png``.

::

   synth_stat.txt:  47255  1.2E+05 cells
                       16  2.43E+04  fakeram7_64x256
                       16  902.96    fakeram7_64x21
                       16  86324.8   red_tile

   worst setup slack at clk endpoints: -379.7 ps
   worst setup slack at axil_clk endpoints: -69.9 ps
   worst setup slack at s_axil_aclk endpoints: 1045.9 ps
   tns max -24502.89

The spine has 47,255 cells of its own (ABC's fanout buffers left out), within
1.5 times the planned 38,000.

Diagnosis. The worst ``clk`` paths started at ``scan_en`` and ended on the
egress FIFO's flops, through the scan enable's fanout to every scan flop. The
func mode had left ``scan_en`` free under a ten-cycle multicycle path, which
no proof or assertion backed. The worst ``axil_clk`` paths ran from the
``rst_n`` pin into RDATA, through the pin's fanout.

Fix (commit after this run). The func mode holds ``scan_en`` at 0 by case
analysis, as the tile's func mode does, and the shift mode times the shift
paths. RDATA takes the core reset from a register. The next run also takes
the tile's real views (76.032 x 57.24 um), which need the die's columns
re-derived, since four tile columns and three channels then span 328 um
against the spine's 362 um.

Not run: timing after the fix, global route (started, not finished in this
session), clock tree, routing.
