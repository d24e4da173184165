Runs tile-8 and top-44: ``make signoff`` with the ECO's first round on the global route
=======================================================================================

Runs tile-8 and top-44 are one build in a fresh clone with an empty build
folder, at 14 threads for both levels' flows. Its front (the tile's layout
and views, the top from synthesis to the tree step) was made on commit
182486a by ``make red_tile-final``, ``make red_tile-views`` and ``make
red_top-cts``; ``make signoff`` then ran on commit 6a4f57a in the same clone
and build folder. The commits between them change ``Makefile`` (target
``signoff``), ``flow/signoff_steps.sh``, ``flow/red_top/top.mk`` (targets
``red_top-route`` and ``red_top-eco``), ``flow/red_top/eco.tcl`` and
``flow/red_top/eco_route.tcl``, none of which the front's steps read, so
``make signoff`` found the front up to date. The run was stopped in the
top's ECO stage, whose first round's whole global route had not ended after
2 h 46 min, so ``make signoff`` did not end, and no sign-off of ``red_top``
was made. Timing figures are the flow's (two-corner sessions) unless a line
says otherwise; figures that rest on the SRAMs' typical-only views are
estimates.

What commit 6a4f57a changes
---------------------------

``make signoff`` on commit 606682b was longer than a session: the flow's
detailed route (1 h 24 min to 3 h 3 min, runs top-42d and top-43), the
ECO's first round with a whole global route and a whole detailed route
again (97 min for the detailed route, run top-40c), a second round with
another whole detailed route (1 h 16 min, run top-40g), then finishing and
sign-off. Commit 6a4f57a makes the first ECO round repair the flow's global
route (``RED_TOP_ECO_START=global``, the default): the flow's route step
writes its global route as its result (the flow's ``SKIP_DETAILED_ROUTE``),
the round times it on the global route's parasitics (the estimate of its
guides, written as SPEF, one file a corner, and read back as an extraction
is), and the round's route is the top's only detailed route. One round runs
unless ``RED_TOP_ECO_ROUNDS`` is set. ``make signoff`` runs the tile's
sign-off and checks beside the top's layout and the top's checks beside its
sign-off (``flow/signoff_steps.sh``), with each step's log, status and time
under ``build/signoff/steps``.

The steps and their times
-------------------------

.. table:: Steps of runs tile-8 and top-44 (UTC, 2026-12-30 to 31)

   ==============================  ==============  ===============  ==========================================
   step                            commit          time             result
   ==============================  ==============  ===============  ==========================================
   tile layout, synthesis to GDS   182486a         27 min 43 s      routed, finished
   tile views                      182486a         80 s             three corners, one a session
   top, synthesis to tree step     182486a         38 min 30 s      tree step written
   ``make signoff``: tile layout   6a4f57a         14 s             up to date
   tile views                      6a4f57a         86 s             no view changed
   tile sign-off (-j 2)            6a4f57a         42 min 29 s      SIGNOFF PASS, exit 0
   ``make targets-tile``           6a4f57a         5 s              passes, exit 0
   ``make scan-sim-tile``          6a4f57a         43 s             passes, exit 0
   top global route step           6a4f57a         21 min 56 s      no overflow
   top detailed route step         6a4f57a         33 s             global route written as its result
   top fill step                   6a4f57a         29 s             fillers placed
   ECO round 1, session            6a4f57a         15 min 18 s      repaired (below)
   ECO round 1, whole global       6a4f57a         2 h 46 min,      overflow not ended; stopped at 03:36
   route                                           stopped
   ==============================  ==============  ===============  ==========================================

The top's ECO route, threshold-voltage swaps, finishing stage and views,
its sign-off and the project's checks of the top did not run.

The tile (run tile-8)
---------------------

``signoff run signoff/red_tile.toml --record`` gave SIGNOFF PASS: 26 checks
passed, and lock, frozen, macros, antenna, rebuilt, levels, faults and record
were not applicable. Lock was not applicable because the clone stood in a
folder with no locked limits beside it; record because ``--record`` wrote
the figures instead of comparing them. The figures are run tile-5's (setup
+32.6 ps at SS, hold +5.9 ps at FF, 8.4843 mW, 15,850 cells after synthesis),
and the rewritten ``runs/signoff.csv`` was the same as the committed one.

The top's global route (run top-44)
-----------------------------------

The flow's global route ended with no overflow (1,707,639 um of wire, 10 min
46 s of routing in a 21 min 56 s step) with setup -65.8 ps and hold -128.9
ps in its two-corner report: the same as runs top-42d and top-43. Its port
balance report puts the 2,579 port registers between -34.0 and +56.7 ps
about their mean of 649.2 ps at SS, 36 beyond 30 ps, the latest
``gen_port[14].u_edge.ing_credit`` (placement parasitics, an estimate), over
sign-off's 50 ps port-skew limit.

The ECO's first round on the global route
-----------------------------------------

The session read the global route's parasitics from its SPEF files (87,283
nets with guides, none with wires): setup -56.8 ps and hold -120.4 ps at SS,
hold -128.5 ps at FF, before its repairs. It moved 19 registers between
leaves, split slow nets with 262 buffers, and its slew repair inserted 1,650
buffers and resized 400 cells. The hold repair to 10 ps, with the
``clk`` to ``axil_clk`` paths and the SRAM inputs left out, found 5,412
endpoints and stopped short of its margin at -16.3 ps
(``u_align.newest_half_q[0][1]``, scan input, at FF); with the SRAM inputs
back, hold read +2.2 ps at SS and -16.3 ps at FF, and the SRAM-input pass
to 5 ps added 12 buffers. The setup repair to 20 ps took setup from -56.7 to
-33.7 ps at SS (``u_regs.counter[30]``; 64 buffers, 134 cells resized, 115 of
them to another threshold flavour), and hold then read -32.5 ps at SS. The
session counted 8,154 cells added (6,177 of them ``BUFx2_ASAP7_75t_R``), 417
resized or moved and 15,555 nets changed; legalization with the other cells
held moved 1,857 of 8,571 free cells by more than 10 um.

On run top-42d's detailed route the same round, timed on the extraction,
added 7,146 cells and read setup -62.1 ps and hold -18.6 ps at SS after its
repairs, and its whole global route ended with no overflow after 23 of its
30 extra iterations in 21 minutes. Here the whole global route ran its 30
extra iterations with overflow left, dropped the non-default rule of
``clk_spine_3_7_net`` (``GRT-0273``) and began another 30; at 03:36 it was
in the 18th of those, 2 h 46 min after it started, and the run was stopped.
The router drops one rule at a time and starts its iterations again, so the
stage has no bound on its time in this state. Where the congestion lies was
not read: the router writes its congestion report only when it ends.

What this leaves open
---------------------

* ``make signoff`` on commit 6a4f57a has not ended: the ECO's first round on
  the global route adds more cells than on a detailed route (8,154 against
  7,146) and its whole global route does not end within a session. The
  likely cause, not measured, is the hold buffers that the global route's
  parasitics call for and the 1,857 cells that legalization moved by more
  than 10 um.
* The flow's global route is still kept as the fallback only when the whole
  global route ends with ``GRT-0116``; a route that does not end within a
  bound is not yet handled, so the stage can run past a session.
* The top's last finished layout is run top-40g (commit 3a61f70), signed off
  as SIGNOFF OPEN at commit 2ade6f2 (release 1.0).
