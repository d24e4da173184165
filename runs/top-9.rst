top-9 to top-11: routing from run top-8's clock tree
====================================================

All three start from run top-8's database after the clock tree step
(``4_cts``, commit 65e90aa's scripts, which later commits leave unchanged up
to that stage) and differ in the hooks around the global route. Figures up to
the detailed route are the flow's, on global-route parasitics and the SRAMs'
typical views: estimates.

Pins off the straps (all three, commit 03c6a6c)
-----------------------------------------------

``pin_clear.tcl`` moved 33 die pins by 0.144 to 0.528 um: 11 egress pins on M7
at the north edge and 14 AXI4-Lite and 8 scan pins on M5 at the south edge,
each of which stood over the end of a VSS strap or beside it (the violations
that run top-6's router could not clear)::

   pin_clear: egr_data[0] on M7 moved by 0.448 um
   ...
   pin_clear: 33 pins moved clear of the straps

Global route: overflow 0 after 11 extra iterations, 1,728,825 um of wire,
no antenna violation (``Took 645 seconds: pin_access``, ``Took 1331 seconds:
global_route``, 10 and 8 threads).

top-9 (commits 03c6a6c, 4a82a71)
--------------------------------

The hold repair after the global route ran inside the router's incremental
mode (``grt_hold.tcl`` as of commit 386a5f5)::

   [INFO RSZ-0046] Found 7195 endpoints with hold violations.
   0 | 0 | 0 | 0 | +0.0% | -321.906 | -182135.094 | u_regs.mask[1]$_SDFFE_PN0P_/D

It had printed nothing more after 57 minutes, when the run was stopped in
favour of top-10. No database.

top-10 (commit a24ab0b)
-----------------------

The hook after the global route first brought the port registers to the mean
clock arrival (``port_balance.tcl``) inside the router's incremental mode,
then ran the hold repair outside it::

   port_balance: 2633 port registers from -74.5 to 152.1 ps about the mean (738.7 ps, slow); 1077 beyond 30 ps
   port_balance: 1528 registers outside 20 ps of the mean; 1526 moved onto 237 chains of 457 buffers
   port_balance: round 1: 55 stages added, 26 taken out
   port_balance: round 2: 0 stages added, 0 taken out
   port_balance: 2633 port registers from -25.5 to 152.3 ps about the mean (742.1 ps, slow); 951 beyond 30 ps
   [ERROR EST-0104] inconsistent parasitics state
   grt_hold: hold repair stopped: EST-0104
   worst slack min -322.7
   worst slack max -245.6

So its global route carries no hold repair after the tree step's (2,897
buffers, run top-8), and 951 port registers stay more than 30 ps from the
mean. The second round's count of zero, where the same code on placement
parasitics went on correcting (below), suggests that the arrivals were not
read afresh inside the incremental mode; this was not looked into further.
Commit c4bdc0c moves the port balance ahead of the global route.

The trial that the port balance rests on, on run top-8's tree with placement
parasitics (``port_balance.tcl``'s header)::

   port_balance: 2633 port registers from -96.2 to 108.5 ps about the mean (806.0 ps, slow); 1693 beyond 30 ps
   port_balance: 2024 registers outside 20 ps of the mean; 2024 moved onto 325 chains of 632 buffers
   port_balance: round 1: 65 stages added, 20 taken out
   port_balance: round 2: 0 stages added, 31 taken out
   port_balance: 2633 port registers from -26.5 to 160.4 ps about the mean (809.0 ps, slow); 41 beyond 30 ps

Detailed route of top-10 (13 threads, 20 passes, 1 h 54 min), violations
after each pass from the 0th::

   45412 10487 9197 777 245 163 93 78 64 63 32 19 19 3 2 2 1 1 1 1 1
   route_repair: 1 violations left (1 signal nets)

The last one is an M3 spacing between net ``_05812_`` and port 0's data SRAM
(``gen_port[0].u_buf.u_data.u_ram``) at (24.084, 269.280). The die-edge
violations of run top-6 are gone; the router's count is the only record of
DRC before the sign-off's deck. The repair round is off by default
(``RED_ROUTE_REPAIR_ROUNDS``), so that violation stayed.

The final report then stopped at the flow's connectivity check of VSS
(PSM-0069): the 417 cells of the bottom row have a VSS rail without a via to
the grid (``bottom_rail.tcl``, commit 662a599, mends it for later runs). The
final report and the GDS of top-10 were made with the flow's drop analysis of
VSS left out (``GND_NETS_VOLTAGES=`` on make's command line for that step
only); the sign-off's grid check judges the rail.

``make targets-top`` on top-10's ``6_final.odb``::

   feedthrough: 1712 placed pin pairs over 8 row channels, largest offset 0.000 um, limit 0.048 um (1 x M5 pitch)
   channels: 12 between columns up to 7.776 um, 8 between rows up to 7.830 um, limit 8 um
   channels: 0 of 176173 top-level instances inside the tile bands
   hold buffers: 16061 cells, 1170.8 um2 of 13446.2 um2 cell area, 8.71% (limit 10%)
   slvt: 1891 SLVT, 18412 RVT, 59017 LVT of 79320 logic cells, SLVT 2.4% (limit 32%)

The routed top's picture is ``red_top_routed.png`` (the GDS, all layers).

top-11 (commit c4bdc0c)
-----------------------

The global route alone (2 threads), with the port balance before it and the
hold repair after it outside the incremental mode. The port balance before
the global route repeated the trial's figures::

   port_balance: 2024 registers outside 20 ps of the mean; 2024 moved onto 325 chains of 632 buffers
   port_balance: 2633 port registers from -26.5 to 160.4 ps about the mean (809.0 ps, slow); 41 beyond 30 ps

Global route: overflow 0 after 11 extra iterations, 1,743,982 um of wire, no
antenna violation; then ``[INFO RSZ-0046] Found 7069 endpoints with hold
violations.``, and the hold repair had not ended more than two hours later,
when the session's runs ended. No database. The hold repair after the global
route is therefore slow whether or not the incremental mode is open; how
long the trial on run top-6's route took was not recorded.

Sign-off of top-10
------------------

``signoff run signoff/red_top.toml`` in groups, each with its own ``--out``
(``build/signoff/top_timing``, ``top_layout``, ``top_logic``, ``top_rest``,
``top_decks``), on top-10's ``6_final`` database and GDS::

   PASS  lock, design, size, crossings, placement, macros, lvs, corners, parasitics, power, gatesim, levels
   N/A   antenna      the kit has no antenna rules
   FAIL  grid         connected/VSS: 419 pins and shapes are cut off: PHY_EDGE_ROW_0_Left_8/VSS, FILLER_0_2/VSS, ...
   FAIL  routing      rules/Metal_Spacing/M3: 1 ...: _05812_ and inst:gen_port[0].u_buf.u_data.u_ram at 24.093 269.286 um
   FAIL  slack        setup/func/SS: -0.34212 ns, u_regs.enable$_SDFFE_PN0P_/QN to u_dispatch.u_scale_gate.u_icg/ENA; 660 of 45565 endpoints miss
                      output_setup/func/SS: -0.012224 ns, gen_port[5].u_buf.lanes[38]$_DFF_P_/QN to scan_out[16]
                      hold/func/SS: -0.19396 ns, ing_data[942] to gen_port[7].u_edge.beat_data[46]$_DFF_P_/D; 4330 of 45565 endpoints miss
                      hold/func/FF: -0.1665 ns, rst_n to u_axil_clock.phase$_SDFF_PN0_/D; 6211 of 45565 endpoints miss
   FAIL  electrical   slew/func/SS: 583 pins over; worst _53651_/Y 0.495 ns (at most 0.32); TT 135, FF 146
   FAIL  ir           drop/VDD: 3.624 % (at most 2.5), 25.4 mV at gen_port[7].u_buf.u_side.u_ram (153.145, 189.024)
   FAIL  equiv        macros: 32 of 10304 macro inputs differ from the synthesised netlist: gen_tile[9].u_tile/scan_in[0], ...
   FAIL  rtl          outputs: 149 of 208 outputs differ from the RTL; registers: 14975 of 17873 ...; 570 registers of the RTL have no partner
   FAIL  structure    constant_output: s_axil_bresp, s_axil_rresp; unread_input: 22 AXI4-Lite address, data and strobe bits
   ERROR goals        the group left out the bench, whose figure the goal reads
   ERROR record       runs/signoff.csv has no row for red_top

The structure check passed on the same netlist once ``signoff/red_top.toml``
listed the AXI4-Lite fields that the specification leaves unused
(``build/signoff/top_logic2``). The DRC deck and the timing checks clocks,
sdc, constrained and exceptions had not finished when the session's runs
ended; on the top's synthesized netlist (``--early``) sdc, constrained and
exceptions pass. The deck runs in 271 windows; the 52 that had ended after an
hour held 68,439 items, most of them on via rules of the grid's via arrays::

   14964 V7.M8.AUX.2   14562 V5.M6.AUX.2   10964 V4.M5.AUX.2   6060 M4.S.5
    5495 V2.M3.AUX.2    5008 LIG.S.4-5      3368 V6.M7.AUX.2   1142 M5.S.5

``pdn.tcl`` gives the M5 to M6 and the M7 to M8 connections no cut pitch;
that is the first thing to look at.

The project's own scripts on top-10:

* ``make red_top-views``: ``red_top.lef`` and ``red_top_slow.lib``,
  ``red_top_fast.lib``, ``red_top_typ.lib``, one corner a session, from
  ``constraints/red_top/func.sdc``.

* ``make scan-sim-top``: ``scan shift: 32 chains, 18209 cells, 1890 shift
  cycles, 2081 output checks``, PASS.
* ``make power-ratio`` on the routed netlists and parasitics of top-10 and
  tile-5: ``power: idle 24.223 mW, full load 259.795 mW, ratio 9.32% (limit
  14%)``, standard cells only (the SRAMs draw about 90 mW in both runs, from
  their typical-only views), PASS.
* ``make flat-timing`` (SS, func): setup -342.1 ps at 696 endpoints, hold
  -207.3 ps at 4,552; tile to tile setup +476.3 ps and hold +110.9 ps over
  1,712 feedthrough paths; spine to tile setup -107.9 ps at 42 of 3,240; tile
  to spine hold -119.1 ps at 71 of 240. FF: setup -13.0 ps at 6 endpoints,
  hold -185.9 ps at 6,461; tile to tile hold +34.6 ps. Clock arrival over all 58,360 edge-triggered
  registers of the tiles and the spine at SS: 680.6 to 895.0 ps, a spread of
  214.5 ps against the 100 ps limit (tiles alone 105.3 ps; earliest
  ``gen_port[8].u_buf.lanes[97]``, latest ``u_regs.counter[1]``); the SRAM
  clock pins 490.2 to 664.8 ps. At FF: 200.5 ps (tiles 91.6 ps), tile to
  spine hold -142.8 ps at 131 of 240.
