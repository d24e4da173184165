tile-2: red_tile at 20 guard bits, placement and clock tree
===========================================================

The outline was set from the synthesized area so that the cells reach 58%
after the clock tree: 2,014 um2 from synthesis, 184 um2 for the scan flops and
11% for tree, port and hold buffers and taps. The die is 76.032 x 57.240 um
(height to width 0.753), the core 75.168 x 56.16 um.

.. table:: Figures

   ==================================  ==============================
   item                                figure
   ==================================  ==============================
   cells after synthesis               15,681 (2,517 flops, 19 gates)
   utilization after placement         52.3%
   utilization after the tree          57.9%
   setup WNS at SS after placement     +113.0 ps, TNS 0
   setup WNS at SS after the tree      -63.5 ps (one endpoint)
   hold at FF after the tree           -5.2 ps before repair
   hold buffers after the tree         4.6% of cell area
   SLVT share after the tree           13.6% of cells
   pins                                362 south, 214 north, M5
   feedthrough pair offset             0 nm in all 214 pairs
   ==================================  ==============================

After the tree a single endpoint failed::

   u_gate_window.u_clk_gate.u_icg/ENA (ICGx2_ASAP7_75t_R)  967.96 1031.42  -63.46 (VIOLATED)

The enable of the root clock gate took ``~rst_n`` straight from the pin. The
gate is clocked about 60 ps after the clock pin, while the budget counts from
the mean arrival at the tile's registers, about 320 ps. The fix registers the
reset term on the ungated clock before it reaches the enable. The gate then
opens one cycle later in reset, well within the 16-cycle minimum reset. The
bench passed at both levels after the change. The next run (tile-3) takes the
tile to routing with it.

The global placement check was seen to fail on two bad constraint files (not
committed): a misspelled port gave ``[WARNING STA-0366] port 'gate_inn' not
found`` and unconstrained paths from ``gate_in``, and a file without the
outputs' ``-max`` delay gave ``unconstrained max path to ft_lead_out[0]``.
Its first run on the real design failed on 1,420 cells that global placement
had added without supply connections; a supply-joining hook after each
placement step cleared that.

Not run: routing, IR drop, scan stitching, and timing of the shift mode in the
flow (sign-off times it).
