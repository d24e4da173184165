top-3: red_top on the real tile outline, placed and repaired
============================================================

The die was re-derived for the routed tile's 76.032 x 57.24 um outline:
327.456 x 403.92 um, four tile columns with 7.776 um channels, 7.83 um row
channels, 6.21 um edge strips and a 146.88 um spine. The SRAM pair gap is
12.42 um. The tiles' timing views came from the routed tile (tile-3). Setup
repair ran after placement; no clock tree, hold repair or scan stitching.
Figures use ideal clocks, placement-estimated wires and the SRAMs' typical
view, so they are estimates. Pictures: ``red_top_place.png`` and
``red_top_congestion.png``.

::

   timing: worst setup slack at clk endpoints: -20.2 ps
   worst setup slack at axil_clk endpoints: 727.0 ps
   worst setup slack at s_axil_aclk endpoints: 1024.9 ps
   global route: total overflow 2,414 (M2 461, M4 962, M6 954), usage 26%

All 24 failing endpoints are ``u_align.newest_q[*]``, 33 logic levels from
``distance_q``; the 16-way maximum needs a second stage. The overflow lies in
two vertical strips through the central band at the inner SRAM pairs' gaps,
where the 64x21 SRAMs face each other across the crossing traffic; the band
needs another floorplan iteration before detailed routing. Synthesis merged
the 16 per-tile reset registers into one, which needs keep attributes.
