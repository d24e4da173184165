Run top-35: the whole layout from a clean build
===============================================

Run top-35 is ``make layout`` from an empty ``build/`` on commit f05b2e8
(the flow of run top-34: tree built by structure, port chains at their
registers' centre, 9.0 um edge columns, ingress delay cells), with 14 threads
for the tile and 12 to 14 for the top (``RED_TILE_CORES``,
``RED_TOP_CORES``). Timing figures are the flow's unless a line says
otherwise, and those that rest on the SRAMs' typical-only views are
estimates.

Tile
----

The tile went from synthesis to its views in 20 minutes, and ``signoff run
signoff/red_tile.toml`` on it gave SIGNOFF PASS with the figures of run
tile-5 (+32.6 ps setup at SS, +5.9 ps hold at FF, 10,566 timed endpoints,
15,850 synthesized cells): the flow repeats exactly on a new machine.

Top, to the global route
------------------------

Synthesis to placement took 9 minutes, the tree step 11 and the global
route 13 (4.3 GB). The tree step's log::

   cts_repair: register tree after the region trim: 18173 registers, 618.9 / 638.6 / 648.3 / 663.3 / 695.2 ps
   port_balance: 2578 port registers, mean arrival of clk 624.6 ps (slow)
   port_balance: 1251 registers outside 20 ps of the mean; 1203 moved onto 233 chains of 320 buffers
   port_balance: 2578 port registers from -39.9 to 84.0 ps about the mean (623.4 ps, slow); 233 beyond 30 ps
   tree_report: before repair 0 register clock pins over 60 ps of slew
   cts_repair: 2366 ingress input buffers made delay cells
   hold_kinds: before hold repair | total   |   3495
   hold_kinds: after hold repair | other (divided clock, latch) | 32 | -45.4 | -28.0

These repeat run top-34's figures. The setup repair ended at -100.0 ps
(``clk_gate_clone_2770/ENA``, 169 endpoints). The global route had no
overflow (27.99% of the resources used, 1,700,664 um of wire), and on its
parasitics the port registers lay from -66.9 to +121.9 ps about the mean
(723 beyond 30 ps): port 13's ingress registers early, the egress output
registers late. ``make targets-top`` on the global route's database::

   feedthrough: 1712 placed pin pairs over 8 row channels, largest offset 0.000 um, limit 0.048 um (1 x M5 pitch)
   channels: 12 between columns up to 7.776 um, 8 between rows up to 7.830 um, limit 8 um
   hold buffers: 7342 cells, 535.2 um2 of 13279.7 um2 cell area, 4.03% (limit 10%)
   slvt: 1450 SLVT, 13131 RVT, 64674 LVT of 79255 logic cells, SLVT 1.8% (limit 32%)

Paths behind the setup figures
------------------------------

Timing sessions on the tree step's and the global route's databases, with
the slow corner alone loaded, read the worst paths. Three causes stand out:

- The SDC's port delays count from the register clock pin nearest the mean
  arrival at the time the SDC is read (``at_mean_arrival``). Read before
  the global route's parasitics, it picked
  ``gen_port[3].u_buf.lanes[18]``, which those parasitics made 96 ps late
  (714.7 ps at SS), and every port path then read about 96 ps short: the
  ingress inputs -87.3 ps, ``rst_n`` -31.9 ps. The global route's report and
  the ECO stage now read the SDC after the parasitics (commit a48c4f0).
- The egress output registers each have a gate copy of their own, on the
  gate tree of their region, four buffer levels deep there: on the global
  route ``u_egress.egr_data[77]`` is clocked at 704.1 ps against the mean's
  618.8 ps, and ``egr_ready``, whose register enables these gates, misses
  setup at their enables by up to 128.3 ps (60 endpoints, tree step
  -112.9 ps). The port balance leaves registers behind a gate alone.
- Register paths that read -28 to -74 ps on the global route:
  ``u_regs.write_addr`` (``axil_clk``) through the counters' carry logic to
  ``u_regs.counter`` (17 endpoints), ``u_regs.mask`` to
  ``u_align.distance_q`` (67), and ``u_align.distance_q`` to
  ``u_align.newest_half_q`` (18).

The late side of the port window at the tree step is port 5's ingress
registers (+84 ps). Their region root, ``clk_region_south_1``, follows a
trim chain of BUFx4 stages, and the middle stage
(``clk_region_south_1_trima_1``) also drives the heads of port chains that
moved up the branch onto its net: 4 loads, 21.6 fF and 73.5 ps of slew at
SS, so that it and the next stage take 41 and 40 ps against about 25 each,
and every register of the region comes later. A chain that moves up thus
delays the region it leaves.

An ingress delay cell (``input2558``, HB4xp67) drove 14.9 fF to its register
with 356 ps of slew at SS on the global route, over the 320 ps limit; the
ECO stage now repairs slew and capacitance on the extracted wires before
its timing repairs.

Trial top-36: egress registers ungated, six correction rounds
-------------------------------------------------------------

A trial build from synthesis turned the enables of the registers that drive
an output port into multiplexers ahead of the clock gating, so that the port
balance can move them, and gave the port balance six correction rounds in
place of three (with three, a chain of port 13 that moved up its branch in
the third round was left 40 ps early). At its tree step:

.. table:: Trial top-36 against run top-35, tree step (SS)

   =================================  ===================  ===================
   figure                             run top-35           trial top-36
   =================================  ===================  ===================
   port registers about the mean      -39.9 to +84.0 ps    -37.1 to +60.6 ps
   beyond 30 ps                       233                  368
   worst setup, slow corner alone     -112.9 ps            -311.4 ps
   ``egr_ready`` to the gates         -112.9 ps (48)       none
   egress outputs                     -34.3 ps (9)         -311.4 ps (8)
   ingress inputs                     none                 -74.7 ps (193)
   hold misses after the repair       32                   84
   =================================  ===================  ===================

Ungated, ``u_egress.egr_data[1]`` stood at x = 56.8 um, 112 um west of its
pin, and its output net took 535 ps of wire; the chain corrections
oscillated (267 stages added in the fifth round). Its global route ran
with overflow and was stopped. Both changes were taken back; the egress
registers' lateness stays open.

First detailed route
--------------------

The first detailed route (14 threads) went from 38,242 violations after its
first pass to 594 after its fourth and 94 after its 15th, in 1 h 24 min, and
was then killed by the kernel at 44.8 GB in its 16th pass (a stubborn-tiles
pass, whose memory rose from 25 to 45 GB), beside timing sessions and the
trial's global route. Every one of the 94 was on the clock trunk and spine
nets, which carried a rule of double width and spacing: 90 "Rect Only"
shapes on M4 and M5 where the wide wires meet their vias at the spine's
buffers, and 4 spacings to VDD on M4 at the centre line. The rule now keeps
its double spacing at the layers' own width for the detailed route
(``flow/red_top/drt_rules.tcl``, commit ee0f505), and the route was started
again from the same global route with 12 threads and nothing else running.

Second detailed route
---------------------

With the spine's rule at the layers' width, the router reached no violation
after its seventh pass, in 1 h 8 min on 12 threads at a peak of 27.4 GB::

   [INFO DRT-0199]   Number of violations = 36799.   (first pass)
   [INFO DRT-0199]   Number of violations = 6465.
   [INFO DRT-0199]   Number of violations = 5366.
   [INFO DRT-0199]   Number of violations = 240.
   [INFO DRT-0199]   Number of violations = 15.
   [INFO DRT-0199]   Number of violations = 15.
   [INFO DRT-0199]   Number of violations = 0.
   route_repair: 0 violations left (0 signal nets)

ECO stage
---------

The ECO stage (``make red_top-eco``) ran on this routed database twice. Its
first attempt was killed by the kernel beside the sign-off runs of the
routed copy. Its second, on 8 threads, read (both corners loaded, the SDC
read after the extraction)::

   eco: before, slow corner: worst setup slack -194.6, worst hold slack -90.4
   eco: before, fast corner: worst setup slack 51.2, worst hold slack -66.9
   [INFO RSZ-0034] Found 460 slew violations.
   [INFO RSZ-0038] Inserted 92 buffers in 292 nets.
   [INFO RSZ-0046] Found 4656 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   eco: repaired, slow corner: worst setup slack -77.0, worst hold slack -89.3
   eco: repaired, fast corner: worst setup slack 57.7, worst hold slack -87.9
   eco: 4438 cells added, 226 resized or moved, 9409 nets to route again

The repairs took about 10 minutes. The worst hold miss left is an ingress
input (``gen_port[6].u_edge.beat_side[17]``), and the worst setup a gate
copy's enable (``clk_gate_clone_2770/ENA``, ``egr_ready``). The detailed
route that follows did not route the 9,409 nets alone: its track assignment
took every wire of the design (396,661 vertical and 321,904 horizontal),
and its first pass stood at 866,377 violations at 20% and 30.6 GB after 6
minutes, a route of the whole top again. It was stopped there, so the
stage has still no routed result; the sign-off runs below are on the
route before the ECO, finished on its own (run top-35r).

The routed database keeps the global route's guides: 87,764 of its 89,626
signal nets have guides, as many as have wires, and the router takes every
net with guides as a net to route. A trial on the routed tile
(``5_route.odb``, 4 threads) added one buffer on one load of a net, routed
the two changed nets globally, cleared the guides of the 18,142 others and
ran five passes of the detailed route: track assignment then took only the
changed nets' 12 wires, but each pass still went over the whole tile
(about 2.5 minutes each, 985 s in all), 140 violations were left, and the
new net, which the incremental global route had given no guide, stayed
unrouted. Clearing the guides alone is thus no cure.

Sign-off of run top-35r
-----------------------

Run top-35r is run top-35's route before the ECO stage, finished on its own
(fill, final report, GDS), in a copy of the build. ``signoff run`` ran on
it in groups, each with its own ``--out``, through a scratch configuration
that names its database; ``drc`` was not run (2.4 hours at run top-10).
The results, with every pending row of ``signoff/pending`` as it stood:

.. table:: Sign-off of run top-35r (before the ECO stage)

   ===========  ========  ===========================================================
   check        result    figure
   ===========  ========  ===========================================================
   placement    PASS      legal, taps within 12.42 um
   macros       PASS      15 of 15 items
   grid         pass      every item; only the pending row fails (nothing under it)
   routing      pass      0 violations, 0 opens, 0 shorts, 1,522,901 um of wire
   antenna      N/A       the kit has no antenna rules
   lvs          PASS      every pin and port on its net (traced, no LVS deck)
   power        PASS      229.5 mW at TT on the workload (SRAM estimates)
   ir           pass      VSS 2.107%, VDD 2.040% (limit 2.5%) at port 12's
                          sideband SRAM; only the pending row fails
   equiv        pass      every item; only the pending row fails
   rtl          pass      every item; 13 of 65,042 compare points on random
                          cycles; only the pending row fails
   structure    PASS      7 of 7 items
   size         PASS      2 of 2 items
   crossings    FAIL      32 crossings from ``scan_in[*]`` to the tiles' scan
                          inputs taken as asynchronous (below)
   parasitics   PASS      3 of 3 items
   corners      PASS      11 of 11 items
   sdc          PASS      20 of 20 items
   constrained  PASS      19 of 19 items
   exceptions   PASS      3 of 3 items (the ``scan_in`` setup false path among
                          them matches real paths)
   slack        FAIL      setup -95.3 ps at SS (``egr_ready`` to
                          ``clk_gate_clone_2770/ENA``, 162 of 48,402 endpoints),
                          egress output -2.8 ps (1); hold -91.5 ps at SS (208),
                          -71.5 ps at TT (329), -66.8 ps at FF (3,018), worst
                          ``ing_data[867]`` to ``gen_port[6].u_edge.beat_data[99]``
   electrical   FAIL      slew over 0.32 ns at 866 pins at SS, 607 at TT, 628 at
                          FF (worst ``wire24442/A`` 0.645 ns); one pin 0.8 fF over
                          its capacitance limit
   clocks       FAIL      port registers up to 93.6 ps from the mean at SS (53 of
                          2,578 over 50 ps), 80.0 ps at TT (27), 78.3 ps at FF (9);
                          clock pin slew 89.2 ps at TT at 4 of 18,173 pins
                          (``scan_lockup_tile_28/CLK``); 4,411 s
   ===========  ========  ===========================================================

Against run top-10, the last routed sign-off, setup went from -342.1 to
-95.3 ps and hold at FF from -166.5 ps at 6,211 endpoints to -66.8 ps at
3,018; IR drop from 3.624% to 2.107%; the router's last violation and the
grid's cut-off bottom row are gone; equiv and rtl pass on a routed top for
the first time; the port registers' worst distance from the mean went from
147.0 to 93.6 ps at SS (475 to 53 registers over), and clock pin slew over
60 ps from 1,354 pins to 4.

The crossings miss is new. Since the chains start at the tiles' scan inputs
(commit a4a5137), each ``scan_in`` port drives a tile's scan input straight,
and the functional SDC's ``set_false_path -setup -from [get_ports
{scan_in[*]}]`` makes the check take those ports as asynchronous inputs.

The project's checks on the same layout:

- ``make flat-timing``: tile-to-tile setup +461.9 ps at SS and +724.4 ps at
  FF, hold +115.3 and +37.0 ps (1,712 paths each); spine to tile setup
  +7.0 ps at SS, hold +16.3 ps at FF; tile to spine hold -26.7 ps at SS
  (5 of 240) and -58.4 ps at FF (66 of 240); the spread of all 58,356
  register clock pins 193.6 ps at SS (546.9 to 740.5 ps; the tiles 89.6 ps)
  and 128.1 ps at FF, against 100 ps.
- ``make power-ratio``: idle 33.310 mW, full load 251.128 mW of standard-cell
  power, 13.26% (limit 14%).
- ``make targets-top``: as on the global route (feedthrough offset 0,
  channels 7.776 and 7.830 um, hold buffers 4.03%, SLVT 1.8%).
- The routed picture is ``runs/red_top_routed.png`` (the GDS, all layers).
- ``make scan-sim-top``: 32 chains, 18,173 cells, 1,890 shift cycles and
  2,085 output checks, PASS.
- ``make handoff-views`` (4 threads, about 20 minutes for the top) wrote all
  24 views of both levels from this build into ``build/handoff``, with their
  notes. The notes' clock table gives the port registers' mean arrival from
  the ``clk`` pin as 585.0, 463.5 and 396.2 ps at SS, TT and FF (all
  registers 599.6, 477.4 and 409.5 ps). These views are of a build that is
  not signed off.
