Runs top-29 to top-32: ingress hold at the tree step
=====================================================

Runs top-29 to top-31 start from run top-23's placement (the grid of commit
ba5921f) and build the tree of run top-27. Their figures are the flow's, on
placement parasitics with both corners loaded, and rest on the SRAMs'
typical-only views (estimates).

Cause
-----

Before this set, about 2,400 ingress inputs missed hold at FF by 50 to 90 ps
(run top-24, 1,408 of them between -70 and -90 ps). An input's minimum delay
of zero counts from the mean arrival, and the sign-off's reference pin and
the capture register each carry a 5% derate on about 395 ps of insertion at
FF, with no common path credited between them. Run top-31's ingress path at
the tree step, before any hold buffer, reads so at FF::

   gen_port[12].u_buf.queue_tail[10]$_DFFE_PP_/CLK   446.6   (reference pin, early)
   gen_port[4].u_edge.beat_data[66]$_DFF_P_/CLK      494.2   (capture, late)
   clock uncertainty 10.0, library hold time 4.9

The ingress registers stand in the 5.4 um edge columns between the die's
edges and the outer SRAMs, which they fill to 62% with their port buffers
at placement (run top-27), so the repair's buffers there cannot be placed
near their registers.

Changes
-------

- The registers on port paths are balanced at the tree step as well as
  before the global route, and the registers that only capture inputs get a
  target 15 ps ahead of the mean (``RED_INPUT_LEAD``) within a 15 ps band.
- Each ingress port buffer that drives registers alone becomes an
  HB4xp67_ASAP7_75t_R in the same place (2,383 of them).
- The hold misses are tabled by kind before and after the tree step's
  repair (``flow/red_top/hold_kinds.tcl``).

Run top-29 (lead 15 ps) and run top-30 (lead 20 ps)
---------------------------------------------------

Both balanced the port registers ahead of the SRAMs' clock buffers. Run
top-30's 10 ps band moved 1,815 registers onto 183 chains and left them
from -32.0 to +27.8 ps; run top-29's moved 432 and left them from -21.4 to
+24.5 ps. The SRAMs' 32 BUFx24 clock buffers, the scan stitching and the
legalization that followed moved the mean by 17 ps, and at the tree report
the port registers lay from -35.4 to +71.6 ps (top-29), 1,136 beyond 30 ps
at SS and 85 at FF. Run top-30's hold repair met its cap (11,743 buffers,
-143.7 ps) and it was stopped. Run top-29's repair ended at -29.0 ps (the
``axil_clk`` registers), but the legalization after it failed::

   [ERROR DPL-0036] Detailed placement failed.

on hold buffers and ingress registers in the edge columns (the repair's own
count printed 1 buffer; the names run to hold35525).

Run top-31
----------

Run top-31 balanced the port registers again before the repair, in chains
of at most 6 registers within 20 um (a BUFx4 with 12 had given 90 ps of
clock slew at SS in run top-29), and left the ingress nets out of the hold
repair. The second balance met a mean 15 ps later than the first and its
one-stage chains overshot: the port registers lay from -30.0 to +79.3 ps,
1,007 beyond 30 ps at SS and 8 at FF. Hold by kind, worst of both corners
(ps):

.. table:: Run top-31, hold at the tree step

   ==================================================  =========  ========  ========  =========  ========  ========
   kind                                                before     worst     mean      after      worst     mean
   ==================================================  =========  ========  ========  =========  ========  ========
   input port to register                              2,245      -98.3     -29.4     2,206      -56.6     -28.9
   register to register, capture 0 to 30 ps late       822        -76.0     -10.2     0
   register to SRAM input                              587        -31.9     -11.3     0
   register to register, capture 30 ps or more late    76         -99.6     -20.1     0
   SRAM or tile to register                            73         -47.3     -21.3     0
   other (``axil_clk``)                                69         -243.1    -125.9    32         -80.5     -14.3
   scan enable to register                             107        -215.6    -93.0     0
   register to register, capture early                 61         -37.7     -5.6      0
   total                                               4,040                          2,238
   ==================================================  =========  ========  ========  =========  ========  ========

The repair added 4,469 buffers (+0.3% area) and the legalization passed.
The ``axil_clk`` misses are those of the flow's two-corner session
(``signoff/pending``). The ingress inputs keep about 29 ps each at the mean.
The step before the global route stopped at once: its port balance gave a
new chain an existing name (``dbInst_create`` returned NULL), since both
steps number their chains from 1. Chains now take the next free name.

Run top-32: edge columns of 8.1 um
----------------------------------

Run top-32 widened the edge columns from 5.4 to 8.1 um (``macros.tcl``), so
the SRAM pairs' gaps narrowed from 12.45 to 11.07 um, placed again from run
top-23's synthesis, balanced the port registers once, after the SRAMs'
clock buffers, and let the hold repair mend the ingress inputs too. Hold by
kind (ps):

.. table:: Run top-32, hold at the tree step

   ==================================================  =========  ========  ========  =========  ========  ========
   kind                                                before     worst     mean      after      worst     mean
   ==================================================  =========  ========  ========  =========  ========  ========
   input port to register                              2,265      -113.0    -37.5     0
   register to SRAM input                              815        -34.1     -17.3     0
   register to register, capture 0 to 30 ps late       759        -69.0     -10.2     5          -8.5      -3.4
   register to register, capture 30 ps or more late    191        -99.4     -38.7     29         -25.9     -11.2
   SRAM or tile to register                            78         -75.7     -29.9     20         -16.4     -7.4
   other (``axil_clk``)                                92         -228.1    -119.8    33         -129.9    -109.0
   scan enable to register                             97         -194.7    -90.1     0
   register to register, capture early                 56         -7.5      -2.6      0
   register to output port                             2          -49.7     -37.9     0
   total                                               4,355                          87
   ==================================================  =========  ========  ========  =========  ========  ========

Every ingress input met hold after the repair, but the legalization after
it failed on five of port 1's ingress registers (DPL-0036), so the wider
column nearly but not quite holds the ingress registers with their delay
cells. The port balance's one-stage chains again came out late (port
registers from -26.5 to +72.5 ps at SS): a chain's one BUFx4 stands at its
source's driver and drives the wire to its registers, which takes more than
the 25 ps estimated. A late one-stage chain now moves its head one buffer
up the branch. Run top-33 takes the plan's 9.0 um edge columns (pair gaps of
10.64 um).

Timing ECO stage on run top-10's routed database
------------------------------------------------

The ECO's hold repair had not ended a pass after 20 minutes in an earlier
trial. Stack samples of the stalled repair read::

   mazeRouteMSMD <- FastRouteCore::run <- GlobalRouter::findRouting
   <- GlobalRouter::updateDirtyRoutes <- est::EstimateParasitics::updateParasitics
   <- rsz::RepairHold::makeHoldDelay

The installed ``repair_timing`` sets the parasitics source to the detailed
routing whenever the design is routed (``design_is_routed``), and that
source keeps its estimates up to date by running the global router after
every inserted buffer. The extraction in the same session does not cause it:
with the SPEF read from a file the router ran on every buffer as well. The
stage (``flow/red_top/eco.tcl``) now reads the extraction over placement
estimates, stubs ``design_is_routed`` out while the repairs run, holds the
unchanged cells while the new ones are legalized (alone, the legalizer moved
27,178 cells by up to 134 um), and routes again every net whose cells or
pins changed. It is a step of ``make layout`` between the route and the
finishing stage.

.. table:: ECO repairs on run top-10's routed database (both corners in one session, 2 threads)

   ===================================  ===========  ===========  ==========  ==========
   figure (ps)                          SS setup     SS hold      FF setup    FF hold
   ===================================  ===========  ===========  ==========  ==========
   before                               -342.1       -317.9       -39.1       -219.9
   after the repairs (new nets          -181.4       -101.5       +73.0       -93.7
   estimated)
   ===================================  ===========  ===========  ==========  ==========

The hold repair took 333 to 357 s and the setup repair 600 to 690 s. They
added 9,532 cells and changed 246 (the repair's own count, RSZ-0032, gives
only its last pass), the legalization moved 9,778 cells by up to 135.8 um,
and 19,666 nets were left to route again. That detailed route was stopped in
its pin access after 3 minutes: on 2 threads it would not have ended within
the trial's 90 minutes, so the routed result of the stage is not measured.

Run top-33: edge columns of 9.0 um
----------------------------------

Run top-33 is run top-32 with the plan's 9.0 um edge columns (pair gaps of
10.64 um) and the one-stage chains' move up the branch. Before the hold
repair the port registers lay from -48.7 to +83.6 ps at SS (162 beyond
30 ps) and from -38.3 to +55.8 ps at FF (74). The ingress inputs missed
hold at 1,283 endpoints by 6.1 ps on average (worst -90.0 ps), against 2,265
by 37.5 ps in run top-32. The repair left only the 32 ``axil_clk`` endpoints
of the two-corner session (worst -45.4 ps), and the legalization passed.

The tree step's database holds 7,448 hold cells of 543.0 um2, 4.10% of the
top's 13,245.1 um2 of standard cells, and 2,322 ingress delay cells of 237.0
um2 (1.79%), against the top's limit of 10% (run top-31: 4,645 hold cells,
2.59%; a count by instance name and master on each ``4_cts.odb``).

The global route ended without overflow after 10 extra iterations. On its
parasitics (flow's two-corner session) setup is -178.2 ps on the AXI4-Lite
read data registers (``u_regs.s_axil_rdata``, ``axil_clk``) and -120.4 ps
on ``u_regs.counter`` (``clk``), and 1,032 endpoints miss hold, most of them
by a few picoseconds:

.. table:: Run top-33, hold on the global route

   ==================================================  =========  ========  ========
   kind                                                endpoints  worst     mean
   ==================================================  =========  ========  ========
   register to register, capture 30 ps or more late    325        -21.9     -6.8
   register to SRAM input                              267        -28.3     -11.5
   register to register, capture 0 to 30 ps late       219        -20.2     -3.7
   SRAM or tile to register                            178        -26.4     -8.6
   other (``axil_clk``)                                32         -36.9     -15.3
   input port to register                              6          -77.1     -59.8
   register to register, capture early                 5          -3.4      -1.4
   total                                               1,032
   ==================================================  =========  ========  ========

These are for the ECO stage. The port registers lay from -62.1 to +94.7 ps
about the mean at SS (439 beyond 30 ps): the legalization after the hold
repair moved cells by up to 61.8 um, and the egress output registers behind
their clock gates came up to 122 ps late. The run's detailed route was
started from this global route.

Run top-33's detailed route was stopped in its first pass after 43 minutes:
beside run top-31's router (24.4 GB) it had reached 19.2 GB of the
machine's 47 GB, and both were still growing. Its global-route database is
kept for a later route.

Logic checks on run top-31's netlist
------------------------------------

Sign-off's ``equiv`` and ``rtl`` checks ran on run top-31's global-route
database (a scratch configuration that names ``5_1_grt.odb`` in place of
the final database; the route changes no logic). Both passed every item,
and each failed only on its pending row, which no longer has a miss under
it::

   FAIL  equiv        6 of 7 items passed, 122 s
           fail pending/*: nothing fails under the pending row red_top:equiv: remove the row
   FAIL  rtl          7 of 8 items passed, 690 s
           note: not a full proof: 14 of 65042 compare points rest on 20000 random cycles (u_align.distance_q[0][0], ...)

So the register polarity of commit 7d91a0c and the chains that start at the
tiles' scan inputs (commit a4a5137) hold in a laid-out top.

Run top-34: port chains at their registers
------------------------------------------

Run top-34 repeated run top-33's tree step on its placement with every
buffer of a port chain at its registers' centre, the source net reaching it
there. Its scan chain file was run top-33's as restitched by that run's tree
step, the placement's own having been overwritten. Before the hold repair:

.. table:: Port chains, tree step before the hold repair (SS unless stated)

   ==============================  ======================  ======================
   figure                          run top-33 (at source)  run top-34 (at centre)
   ==============================  ======================  ======================
   register clock pins over 60 ps  84 (worst at a chain)   0
   port registers about the mean   -48.7 to +83.6 ps       -40.4 to +83.5 ps
   beyond 30 ps, SS / FF           162 / 74                233 / 79
   all registers                   561.2 to 707.5 ps       561.2 to 716.3 ps
   ==============================  ======================  ======================

The chain slew is cured, and the flow now places chains so. The port
registers are not: the same registers stay outside the window in both runs
(port 5's ingress registers up to 84 ps late, port 13's up to 40 ps early),
and after the hold repair and its legalization they lay from -50.3 to
+88.0 ps (409 beyond 30 ps). The hold repair left the 32 ``axil_clk``
endpoints only, and setup after the tree step's repair was -100.0 ps at a
clock gate copy's enable (``clk_gate_clone_2770/ENA``), which also stands
among run top-33's worst on its global route.

Run top-31's detailed route
---------------------------

Run top-31's detailed route (8 threads) started at once after its global
route and reached 24 GB, twice run top-10's peak, and its passes took far
longer than run top-10's, whose whole route took 1.9 hours::

   [INFO DRT-0199]   Number of violations = 36916.    (first pass, about 95 minutes)
   [INFO DRT-0199]   Number of violations = 7087.     (second pass, about 72 minutes)

For part of the first pass it shared the machine with run top-33's router
and the tree-step trials. It was stopped in its third pass, so the run has
no routed database, and the cause of the slower route (the clock tree's
non-default rule, the denser upper grid or the hold cells) is not known.
