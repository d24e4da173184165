Release 1.0
===========

Release 1.0 is the best routed build of each level, judged by ``signoff`` in
one whole run at each level. ``red_tile`` is signed off; ``red_top`` is not.
The release was made without one clean ``make signoff``: the top's layout
flow takes longer than a session, so each level's build comes from the run
named below, and the sign-off runs read those builds at commit 2ade6f2.

Builds
------

.. table:: The released builds

   =========  ===========================================  ==================  ==============
   level      build                                        layout commit       route threads
   =========  ===========================================  ==================  ==============
   red_tile   run tile-5 (``runs/tile-5.rst``)             47ea67a             flow default
   red_top    run top-40g (``runs/top-40.rst``): run       3a61f70             14
              top-40's route, the ECO stage's two rounds
   =========  ===========================================  ==================  ==============

Run top-40g's stages ran one by one in a work folder of their own, its
detailed routes at 14 threads; ``make layout`` runs the same scripts with the
flow's defaults of ``flow/red_top/top.mk`` (2 ECO rounds, detoured clock nets
keeping their guides), but at its own thread count, so a rebuild by ``make``
is not shown to repeat run top-40g's wires exactly. The tile's build was
merged to GDS again after run tile-5's sign-off (same database, new GDS
stamp), which is why the tile was signed off again below.

Sign-off runs
-------------

.. table:: Whole sign-off runs of the release (commit 2ade6f2)

   ==================================================  =====================  =========================================
   run                                                 verdict                figures
   ==================================================  =====================  =========================================
   ``signoff run signoff/red_tile.toml --release``     SIGNOFF PASS, 28       setup +32.6 ps (SS), hold +5.9 ps (FF),
                                                       checks passed          power 8.4843 mW, drop 0.242% (VDD)
   ``signoff run signoff/red_top.toml --record``       SIGNOFF OPEN, 27       setup -26.8 ps (SS), hold -27.1 ps (FF),
                                                       checks passed; slack   power 367.9 mW (tiles counted), drop
                                                       and electrical open    2.122% (VSS) / 2.044% (VDD)
   ==================================================  =====================  =========================================

The top's run took 55 minutes at 12 cores. It wrote its figures to
``runs/signoff.csv`` (``--record``), where run top-10's had stood. A run of
the top with ``--release`` fails by definition while an item is open, and was
not made.

What the top's run passed: lock, design, bench, coverage, mutants (one
survivor, the gate window's counter, listed in ``tb/README.rst``), gatesim
(12 tests on the synthesised and the final netlist, from three random starts
and all ones), size, equiv, rtl, structure, crossings, placement, macros,
grid, routing (0 of 98,838 signal nets open, no violation), power, ir, drc
(258 rules on 271 of 1,353 windows, no marker beyond the stock rules), lvs,
corners, parasitics, clocks (port registers within 29.9, 34.5 and 41.1 ps of
the mean at SS, TT and FF; clock pin slew 56.96 ps at TT), sdc, constrained,
exceptions, levels (the tile's run above) and goals (die area, throughput).

What it left open, each in ``signoff/pending``:

- slack: setup -26.8 ps at SS on 38 of 48,328 endpoints (the reset stage
  ``u_reset.tile_rst_n[0]`` and the dispatch stage to gate copies' enables,
  the event counters); hold -6.0 ps at TT (5 endpoints) and -27.1 ps at FF
  (67), port 2's ingress to buffer registers behind a detoured clock net.
- electrical: slew over 0.32 ns at 68 pins at SS (69 at TT, 86 at FF), worst
  0.430 ns, the gate copies' scan enables behind one repair buffer.

The project's own checks on the released top (run top-40g,
``runs/top-40.rst``): hold buffers 7.60% of cell area, SLVT 1.8%,
feedthrough pairs and channels pass, the scan shift simulation of all 32
chains passes, idle power ratio 12.64%. The SRAM read to ``egr_valid``
(``make latency``, 23 cycles against 28 in all 400 blocks) was measured on
the release's RTL by ``make check`` on a clean clone of dc73905, not on the
released netlists. Flat timing misses: register clock spread 134.1 ps at SS and 127.4 ps
at FF against 100 ps, setup -26.8 ps at SS, hold -27.1 ps at FF, tile to
spine hold -6.1 ps at FF; tile-to-tile paths meet setup and hold at both
corners.

Hand-off views of both levels (``make handoff-views``) were written from
these builds (run top-40g) and ``doc/integration.rst`` describes them.
