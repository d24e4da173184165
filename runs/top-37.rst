Run top-37: the tree fixes from run top-35r's paths, and the ECO stage routed
=============================================================================

Run top-37 is run top-35's build (synthesis to global placement kept) from
the detailed placement on, with the flow of commit a4b1eb8. Trials top-38
and top-39 branch from it at the tree step and at global placement. Timing
figures are the flow's (placement parasitics at the tree step, global-route
parasitics at the global route) unless a line says otherwise; those that rest
on the SRAMs' typical-only views are estimates.

Causes read on run top-35r
--------------------------

A timing session on run top-35's routed database (its extracted
parasitics, SS alone) read the worst paths:

- Hold: the five worst misses (-91.5 to -82.8 ps) are port 6's ingress
  registers, then -36 ps and less. Their region root
  ``clk_region_south_1`` follows three BUFx4 trim stages, and the second
  also fed three SRAM clock buffers (BUFx24 inputs): 32.4 fF, 112.6 ps of
  slew, so that the stage and the next took 60 and 50 ps against about 25
  each, and the region's registers were clocked about 100 ps after the
  SDC's reference register. Region ``north_1``'s two trim stages each fed
  three port chains that had moved up the branch.
- Setup: ``egr_ready`` to the enables of the egress output registers' gate
  copies (-95.3 ps). ``egr_ready`` had no buffer at its pin: the port's
  driver drove 29.4 fF over the north tiles (75.5 ps at the port, 195.6 ps
  of slew at the first buffer, in the spine 129 um from the pin). The gate
  copies stood from x = 11 to 325 um, since the placer had spread the 150
  egress output registers over the whole spine and into the south strip.
- Clock pin slew: the lock-up latches after the tiles were on the inner
  tiles' pin nets, whose BUFx4 also drove the wire to the latch.

Changes (commit a4b1eb8)
------------------------

- SRAM clock buffers and port chains hang only on nets of strong buffers,
  never on a trim stage or another chain (``cts_repair.tcl``,
  ``port_balance.tcl``).
- A gate copy whose registers are all port registers and late moves its
  clock pin one buffer up its branch where its enable's setup slack pays for
  it (``port_balance.tcl``).
- Each lock-up latch after a tile gets a BUFx4 of its own beside it, fed from
  the net ahead of the tile pin's buffer.
- ``egr_ready`` gets a BUFx16f at its pin in the north strip
  (``place_repair.tcl``).
- The ECO stage routes in a session of its own (``eco_route.tcl``), from a
  database in which every signal net has lost its wires and kept its guides.
  With the untouched nets' wires kept, run top-35's ECO route stood at
  866,377 violations at 20% of its first pass; stripped, the same route stood
  at 5,681, as the first route had (5,620).

Tree step and global route
--------------------------

.. table:: Tree step (placement parasitics, before hold repair) and global route

   ====================================  ================  ================  ================  ================
   figure                                top-35            top-37            trial top-38      trial top-39
   ====================================  ================  ================  ================  ================
   all registers, SS (spread)            n/a               560.8 to 696.9    560.8 to 696.9    561.0 to 670.8
                                                           (136.1)           (136.1)           (109.8)
   all registers, FF (spread)            n/a               352.0 to 453.8    352.0 to 453.8    352.1 to 434.0
                                                           (101.8)           (101.8)           (81.8)
   port registers about the mean, SS     -39.9 to +84.0    -28.6 to +66.3    -28.6 to +66.3    -25.8 to +25.4
   beyond 30 ps, SS / FF                 233 / n/a         10 / 5            10 / 5            0 / 0
   worst register clock pin slew         under 60 ps       57.1 ps           57.1 ps           53.0 ps
   setup after the tree's repair         -100.0 ps         -87.0 ps          -69.0 ps          -17.4 ps
   worst endpoint                        gate ENA          gate ENA          gate ENA          ``ing_credit``
   global route: overflow                0                 0                 0                 see below
   global route: setup / hold            -175.4 / -100.1   -136.5 / -44.2    -133.4 / -49.2    see below
   global route: port registers          -50.7 to +92.4    -38.9 to +71.1    -38.9 to +78.8    see below
   ====================================  ================  ================  ================  ================

The SRAMs' lead over their registers became 1.3 to 120.8 ps (-26.4 to
124.8 ps in run top-35). At the tree step no gate copy could move up: the
twelve late ones, all behind the egress output registers, had no enable
slack to pay for it.

Trial top-38 (commit e6a245e) adds one change at the tree step: a gate copy
whose registers are all port registers and early gets the delay stages ahead
of its clock pin instead of behind it, so that its enable's check moves
later with them. Eight gates got a stage; the setup at ``egr_ready``'s gates
went from -87.0 to -69.0 ps at the tree step, and the global route changed
little.

Trial top-39 (``RED_EGRESS_BAND=1``, ``flow/red_top/egress_band.tcl``, on
top of trial top-38) places the 151 egress output registers, after global
placement, in six rows between the north SRAM row and the north tiles (x
128.5 to 208.5 um, y 269.3 to 275.4 um, about the egress pins' column), with
the inverters and buffers of their output paths beside them (356 cells).
Its first attempt, a placement region for them, stopped the global placer
(GPL-0302, then GPL-0304); its second moved the registers alone, and the
cells of their output paths drew the outputs back (placement WNS -173.9 ps
at ``egr_data[60]``). With the output paths moved along, the placement's
setup repair ended at +10.3 ps (run top-37: -48.4 ps at ``egr_data[60]``),
and at the tree step every port register lay within 30 ps of the mean at SS
and FF, since the gate copies of the egress registers now stand in the band.

Detailed route of run top-37
----------------------------

From its global route (no overflow), the router reached no violation after
its eighth pass in 1 h 10 min on 12 threads, at a peak of 27.6 GB (35,852
violations after the first pass, 6,821 after the second, 244 after the
fourth, 9 after the sixth and seventh, 0 after the eighth). Run top-39's
route went the same way (35,810, 7,084, 5,362, 308, 41, 21, 21, 0) in
1 h 16 min on 11 threads beside the sign-off runs, at 26.7 GB. The lock-up latches' own buffers, the SRAM taps and the port
buffer of ``egr_ready`` routed without a violation of their own.

Sign-off of run top-37r
-----------------------

Run top-37r is run top-37's route before the ECO stage, finished (fill,
final report, GDS) in a copy of the build. ``signoff run`` ran its timing
group and ``clocks`` on it, each with its own ``--out``, through a scratch
configuration that names its database. Against run top-35r:

.. table:: Sign-off of run top-37r (before the ECO stage) against run top-35r

   ==========================  ==================================  ==================================
   item                        top-35r                             top-37r
   ==========================  ==================================  ==================================
   setup, SS                   -95.3 ps, 162 endpoints             -113.3 ps, 250 endpoints
                               (``egr_ready`` to a gate enable)    (``u_egress.read_ptr[0]`` to a
                                                                   gate enable)
   setup, TT                   n/a                                 -15.5 ps, 2 endpoints
   hold, SS / TT / FF          -91.5 / -71.5 / -66.8 ps            -24.4 / -23.9 / -33.7 ps
   hold endpoints at FF        3,018                               1,655
   slew over 0.32 ns, SS       866 pins                            802 pins
   capacitance                 1 pin                               1 pin (94.5 fF against 92.16)
   port registers, SS          93.6 ps, 53 over 50 ps              90.1 ps, 9 over (egress only)
   port registers, TT / FF     80.0 ps (27) / 78.3 ps (9)          84.1 ps (5) / 82.1 ps (5)
   clock pin slew, TT          89.2 ps, 4 pins over 60 ps          45.4 ps, none over
   sdc, constrained,           pass                                pass
   exceptions, corners,
   parasitics
   ==========================  ==================================  ==================================

The hold misses fell to a third at SS and TT and to a half at FF: the
region whose trim stage the SRAM buffers had loaded now comes with the
others. The clock pin slew item passes, with the lock-up latches on their
own buffers. What is left in the port window is the egress output
registers alone, late behind their gate copies, which trial top-39 answers
by placement. The worst setup paths are still the egress gates' enables,
now from ``read_ptr`` as well as ``egr_ready``.

Run top-39 routed, and its sign-off before the ECO stage (run top-39r)
----------------------------------------------------------------------

Trial top-39's global route had no overflow (27.75% of the resources,
1,686,790 um), so it was routed (see above) and finished (run top-39r).
``signoff run`` ran every group but ``drc`` and ``gatesim`` on it, each with
its own ``--out``:

.. table:: Sign-off of run top-39r (before the ECO stage)

   ==============================  ========  =====================================================
   check                           result    figure
   ==============================  ========  =====================================================
   placement, macros, grid,        PASS      0 router violations, 1,510,292 um of wire, 78,564
   routing                                   cells, taps within 12.42 um
   lvs                             PASS      7 of 7 items
   power, ir                       PASS      228.0 mW at TT (workload); drop 2.107% VSS, 2.035% VDD
   equiv, rtl, structure,          PASS      crossings with the scan inputs listed as static in
   crossings, size                           ``func``
   corners, parasitics             PASS
   slack                           open      setup -152.9 ps at SS (``u_reset.tile_rst_n[0]`` to
                                             gate enables, 183 endpoints), met at TT and FF; hold
                                             -14.9 ps at SS (30), -32.9 ps at TT (23), -48.6 ps at
                                             FF (830)
   electrical                      open      slew over 0.32 ns at 614 pins at SS, 387 at TT, 414
                                             at FF (worst the gate copies' test enables,
                                             ``clk_gate_clone_638/SE`` 0.462 ns); capacitance met
   sdc, constrained, exceptions    PASS
   clocks                          open      port registers within 45.9 ps of the mean at SS and
                                             48.8 ps at TT (pass), 51.8 ps at FF (3 of 2,578 over
                                             50 ps: port 15's ingress registers, early); clock pin
                                             slew 57.8 ps at TT, none over 60 ps
   ==============================  ========  =====================================================

``make targets-top`` on its database: feedthrough offsets 0, channels up to
7.830 um with no cell, hold buffers 3.85% (6,970 cells), SLVT 1.8%.
``make flat-timing`` (both netlists, slow and fast corners): clock arrival
spread over all 58,356 registers 101.0 ps at SS and 104.8 ps at FF (limit
100 ps; run top-35r: 193.6 and 128.1 ps), tile-to-spine hold +9.2 ps at SS
and -19.1 ps at FF (65 of 240; run top-35r: -26.7 and -58.4 ps),
spine-to-tile setup -5.8 ps at SS (one endpoint), tile-to-tile paths met.

The worst setup path now starts at the reset stage of a tile row,
``u_reset.tile_rst_n[0]``, whose output forces the clock gates' enables
open while reset is low (``enable | reset``). On run top-39's global route
(a timing session, SS alone) that path took 876 ps from the register to the
gate copies' enables in region north_7, through buffers of 37 and 24 loads.

ECO stage on run top-39
-----------------------

The ECO stage's repairs on run top-39's route (the flow's two-corner
session, the SDC read after the extraction) took 5 minutes::

   eco: before, slow corner: worst setup slack -152.9, worst hold slack -45.5
   eco: before, fast corner: worst setup slack 137.5, worst hold slack -146.1
   [INFO RSZ-0034] Found 440 slew violations.
   [INFO RSZ-0038] Inserted 83 buffers in 279 nets.
   [INFO RSZ-0046] Found 2253 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 732 hold buffers.
   eco: repaired, slow corner: worst setup slack 0.0, worst hold slack -20.8
   eco: repaired, fast corner: worst setup slack 137.5, worst hold slack -94.5
   eco: 2189 cells added, 188 resized or moved, 4781 nets to route again

The fast corner's hold figures in this session include the ``clk`` to
``axil_clk`` paths that the two-corner session times with the slow
corner's divider latency, which sign-off, one corner at a time, does not
(``eco.tcl``).

Its detailed route (``eco_route.tcl``, 10 threads, beside the sign-off runs
of run top-39r) stripped the wires of 84,558 signal nets, kept their guides
and reached no violation after its eighth pass (35,522, 6,493, 4,884, 274,
24, 13, 13, 0), from 23:13 to 00:41 by the machine's clock, about 1 h 28
min. The router's count of violations does not cover nets it was not given:
a sign-off run of the finished result (run top-39e: corners, parasitics,
slack, electrical) failed ``parasitics``, with 2,189 of 89,339 loaded nets
without parasitics, and the database shows those nets, which are the nets
that the repairs created (2,189 cells added), without a wire and without a
guide. ``eco.tcl`` calls ``global_route -start_incremental`` after the
repairs, so the incremental global route gave guides only to the nets that
existed before, whose pins it saw change. The slack and slew figures of run
top-39e (setup -77.2 ps at SS, hold -26.7 ps at FF on 26 endpoints, slew at
74 pins) leave those nets out and are not a sign-off result.
``eco_route.tcl`` now stops with an error when a signal net of two or more
pins has no guide; on this database it stops with "2189 signal nets have no
route guide". ``eco.tcl`` now starts the incremental global route ahead of the repairs.
Run again on run top-39's route, the repairs gave the same figures (setup
0.0 ps and hold -20.8 ps at SS, 2,189 cells added, 4,781 nets to route
again), the incremental global route ended in 5 seconds, and every signal
net of its database has a guide (the check above passes on it). Its
detailed route has not been run.
