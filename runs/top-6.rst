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

The run's synthesis, floorplan and placement are those of commit 5faf344. Its
clock tree step ran before three changes of that commit, which run top-7 has:
the port buffers on the scan inputs, ``repair_design`` ahead of the setup
repair, and the hold margin of 5 ps (10 ps here). The chains entered their
tile first. The layer adjustments of the global route are in commit 5faf344.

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

Global route after the tree, with the platform's layer adjustments (a quarter
of every layer reserved): overflow 1,784 after five extra iterations (9,132 in
top-5) and 1,015 after ten, horizontal, spread thinly over the spine. That
route was stopped there. The same database was routed again with the upper
layers' reserve lowered (``grt_layers.tcl``: M2 0.30, M3 0.25, M4 and M5 0.15,
M6 and M7 0.10): overflow 16 after five extra iterations, 1 after ten, then
none, in 31 minutes.

Timing on the global route's parasitics (``estimate_parasitics
-global_routing``, estimates)::

   LAT flop             n=17813 min=  665.7 p10=  750.5 med=  785.6 p90=  828.7 max=  894.9
   LAT fakeram7_64x256  n=   16 min=  494.0 p10=  509.9 med=  631.8 p90=  693.9 max=  725.4
   LAT red_tile         n=   16 min=  383.5 p10=  385.0 med=  410.7 p90=  459.2 max=  473.1
   min axil_D               n=    61 worst=  -215.6 med=  -181.0
   min flop_SI              n=  2010 worst=  -127.0 med=   -17.0
   min flop_D               n=  5280 worst=   -68.6 med=   -18.8
   min sram_wd_in           n=   381 worst=   -50.8 med=   -17.9
   max axil_D               n=    29 worst=  -218.4 med=   -73.0
   max tile_scan_in         n=    13 worst=  -134.3 med=   -39.6
   max flop_D               n=   122 worst=   -61.2 med=    -8.4

(``min``: hold at the fast corner, ``max``: setup at the slow corner; ``n``
counts failing endpoints, grouped by the kind of endpoint.)

Detailed routing on 10 threads: 39,766 violations after the first pass (27
minutes), then 8,606, 7,352, 642, 193, 116, 100, 91, 91, 44, 37, 37, 30, 30
and 29 after the fifteenth (about 2 hours in all), and between 25 and 61
through the next 40 passes, at up to 4.5 minutes a pass. It was stopped in
its 56th pass (25 violations after the 55th, 2 hours 45 minutes in all), so
it left no routed database. The violations left after the
fifth pass lie at port 2's 64x256 SRAM (x 100 to 120 um, y 220 to
240 um: shorts between its ``read_data`` nets on M5 and M6 at its pins), at
the egress pins on the north edge (M7, x 140 to 160 um) and at the scan pins
on the south edge (M5).

A trial hold repair on this run's global route (``repair_timing -hold
-hold_margin 0 -max_buffer_percent 8`` on the global route's parasitics, no
rerouting) added 4,057 buffers and left 282 of the 9,705 endpoints that missed
hold, the worst at -96.7 ps on the ``clk`` to ``axil_clk`` paths above; setup
stayed at -218.4 ps. It became ``grt_hold.tcl``, which the flow runs after
the global route, and the detailed router now stops after 20 passes.

``red_top_place.png`` is this run's placement (``make red_top-images``): the
north edge strip holds only the ties and the egress ports' buffers.
