top-7 and top-8: clock tree step trials on run top-6's placement
================================================================

Both start from run top-6's placed database and stop after the clock tree step
(``4_cts``). Figures are the flow's, with wires estimated from placement and
the SRAMs' typical views, so they are estimates.

top-7 (commit 5faf344): the chains enter their tile first, the scan inputs
get a port buffer, ``repair_design`` runs on the new scan nets before the
setup repair, and the hold margin is 5 ps::

   setup:  final | ... | -282.724 | ... | 166 | gen_tile\[4\].u_tile/scan_in[0]
   [INFO RSZ-0046] Found 12944 endpoints with hold violations.
   hold:   final | ... | 10441 | +0.7% | -206.413 | ... | u_regs.mask[1]$_SDFFE_PN0P_/D
   cts_repair: hold repair stopped: RSZ-0060

The scan input ports of the far tiles miss their 0.5 ns functional budget by
up to 339 ps: the tile's own path from its ``scan_in`` pin to its first flop
leaves about 190 ps for the 400 um from the south edge.

top-8 (commit 65e90aa): both ends of every chain on spine flops, with the tile in the middle of
the chain behind a lock-up latch (``top_stitch.tcl``)::

   scan: 18143 spine flops and 66 lock-up latches in 32 chains
   restitch: 18143 spine flops in 66 runs over 4368 clock leaves
   setup:  final | ... | -96.238 | ... | 174 | _63145_/ENA
   [INFO RSZ-0046] Found 14232 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 2897 hold buffers.

The scan ports' setup misses fell to four ``scan_out`` ports at up to 55 ps.
The hold repair stopped after 2,897 buffers with RSZ-0064 rather than at its
cap, and left 3,588 data inputs missing hold by 32 ps at the median and
1,857 scan inputs by 13 ps (fast corner). Its cause is not yet read.

Global route of top-8 after the tree, with the layer adjustments of
``grt_layers.tcl``: overflow 46 after five extra iterations, 4 after ten, then
none.

The targets on run top-6's global route (``make targets-top``)::

   feedthrough: 1712 placed pin pairs over 8 row channels, largest offset 0.000 um, limit 0.048 um (1 x M5 pitch)
   channels: 12 between columns up to 7.776 um, 8 between rows up to 7.830 um, limit 8 um
   channels: 0 of 79665 top-level instances inside the tile bands
   hold buffers: 10394 cells, 757.8 um2 of 12892.7 um2 cell area, 5.88% (limit 10%)
   slvt: 1763 SLVT, 12554 RVT, 58501 LVT of 72818 logic cells, SLVT 2.4% (limit 32%)
