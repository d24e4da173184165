top-6: red_top with the north strip closed, a balanced register tree and SRAM taps by arrival
==============================================================================================

Changes against run top-5, each from a finding of that run:

* The north edge strip is closed to the global placer (``north_strip.tcl``).
  In top-5 it held 1,485 cells of the egress FIFO and its read multiplexer,
  so the FIFO rows' clock gates drove subtrees over two tile rows, and the
  global route after the tree overflowed in the strip above the north SRAMs.
* The tree's nets carry no non-default rule (``-apply_ndr none``), since the
  rule on the FIFO rows' nets took the tracks that the router then lacked.
* The register tree is balanced after the tree builder (``cts_balance.tcl``):
  every branch whose earliest register is clocked well before the 90th
  percentile gets delay buffers ahead of its driver, in two rounds.
* Each SRAM gets a clock buffer of its own, fed from the register tree net
  that brings it about 75 ps ahead of the earliest register that drives its
  inputs, corrected in up to three rounds by the measured lead.
* Each chain enters its tile first and ends on spine flops, and after the
  tree each run of spine flops is reordered leaf by leaf (``top_restitch.tcl``).

Clock tree step (slow corner, wires estimated from placement, the SRAMs'
typical views, so estimates)::

   cts_repair: register tree before balance: 18177 registers, 488.2 / 589.7 / 634.6 / 686.0 / 756.7 ps (min, p10, p50, p90, max, slow)
   cts_repair: register tree after round 1, 54 delay chains of 103 buffers: 18177 registers, 599.2 / 679.6 / 702.8 / 733.0 / 759.7 ps
   cts_repair: register tree after round 2, 6 delay chains of 6 buffers: 18177 registers, 599.2 / 681.3 / 702.8 / 733.0 / 760.4 ps
   cts_repair: spine registers at 700.6 ps, tile registers at 617.5 ps (slow)
   cts_repair: 3 delay stages on the tile tree
   cts_repair: 32 SRAM clock pins on their own buffers, lead over their registers 36.9 to 221.8 ps (slow)
   restitch: 18143 spine flops in 34 runs over 3545 clock leaves
   setup:  final | ... | -371.776 | ... | 81 | gen_tile\[4\].u_tile/scan_in[0]
   [INFO RSZ-0046] Found 14528 endpoints with hold violations.
   hold:   final | ... | 10394 | +0.7% | -206.340 | ... | u_regs.mask[1]$_SDFFE_PN0P_/D
   cts_repair: hold repair stopped: RSZ-0060

The spread of the spine's register arrivals from the 10th to the 90th
percentile fell from 111 ps (top-5) to 52 ps. What the repair left (read on
the tree step's database, fast corner for hold): 58 AXI4-Lite registers
missing hold by up to 201 ps, all on ``clk`` to ``axil_clk`` paths, where the
flow's session with both corners loaded gives the divided clock the slow
corner's latency up to its divider; 2,097 scan inputs and 4,031 data inputs
missing hold by 15 ps at the median. The worst setup endpoints are the scan
inputs of the far tiles, whose wires from the south edge are left to the
0.5 ns functional budget of ``scan_in``.

Global route after the tree, with the platform's layer adjustments: overflow
1,784 after five extra iterations (9,132 in top-5), horizontal, spread thinly
over the spine.
