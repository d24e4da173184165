Run top-41: reset stages kept apart and AXI4-Lite budgets from the s_axil_aclk pin
===================================================================================

Run top-41 is a whole layout of both levels from an empty build folder, on
the commits that keep the spine's reset register apart from the tiles' and
count the AXI4-Lite budgets from the ``s_axil_aclk`` pin (f2fad3e and
6f3abd3). Trial top-41b is commit 6765d5f's flow, the release's constraints
and synthesis, run to the tree step on the same tile build, as the figure
before the fix. The top ran at 14 threads, the trial at 3, the tile at the
flow's default of 8. Timing figures are the flow's unless a line names
sign-off, and figures that rest on the SRAMs' typical-only views are
estimates.

The tile (run tile-6)
---------------------

The tile went from synthesis to its views in 28 minutes, and its route ended
with no violation. ``signoff run signoff/red_tile.toml`` gave SIGNOFF PASS
with 28 checks and the figures of run tile-5 (setup +32.6 ps at SS, hold
+5.9 ps at FF, 8.4843 mW), so the rebuild repeats run tile-5's build.

Reset stages
------------

``reset_ctrl`` has an input register, ``spine_rst_n`` and the 16
``tile_rst_n[k]``, all loaded from the input register. Synthesis marked only
the 16 tile registers ``keep``, so ``opt_merge`` folded ``spine_rst_n`` into
one of them, and it also merged the input register with ``axil_regs``' own
register of the pin (``reset_pin_held``). In commit 6765d5f's synthesized
netlist (trial top-41b) there is no ``spine_rst_n`` register, and
``u_reset.tile_rst_n[0]`` drives 926 loads, tile 0's ``rst_n`` and 925 of the
spine. This is the register at which the worst setup paths of runs top-37
and top-40 start.

The synthesis script now marks the input register, ``spine_rst_n``, the 16
tile registers and ``reset_pin_held`` ``keep`` and asserts 18 and 1 of them.
With the old marking the assertion fails on ``reset_ctrl`` alone::

   ERROR: Assertion failed: selection contains 16 elements instead of the asserted 17

(that run asserted 17, before the input register was added to the marking).
The first synthesis with 17 kept showed the input register merged with
``reset_pin_held``, which ``flow/red_top/reset_check.py`` reported, and the
script was extended to keep both.

.. table:: ``reset_check.py`` on the synthesized netlists

   ==========================  =========================================================================
   netlist                     result
   ==========================  =========================================================================
   commit 6765d5f (top-41b)    FAIL: the input stage ``u_regs.reset_pin_held`` also reaches 32 loads of
                               the read data (and tile 0's register drives 925 spine loads)
   17 kept (first try)         FAIL: the input stage ``u_reset.input_rst_n`` also reaches the read data
   run top-41                  PASS: spine register with 919 loads, each tile register with its tile
   run top-41, self-test       the netlist with tile 0 moved onto the spine register fails, as it must
   ==========================  =========================================================================

AXI4-Lite budgets
-----------------

The ``s_axil_*`` delays counted from the ``axil_clk`` register nearest the
mean, 42 to 66 ps after the ``s_axil_aclk`` pin. They now count from the
generated clock on the port, whose propagated latency OpenSTA adds to each
delay (a small netlist with one gate, one buffer to the port and three to
the registers showed 27.9 ps of launch latency against the port, 8.9 ps
against the gate).

The first run on commit f2fad3e was stopped in its tree step's hold repair,
which read AXI4-Lite input hold at -391.8 ps (``u_regs.write_value[1]``).
With slow and fast loaded, as in every session of the flow, the fast corner
gave ``axil_clk`` the slow latency up to its divider (566.3 ps at the
divider's gate) while ``s_axil_aclk`` kept its own (322.2 ps), which on trial
top-41b's database made the same path -290.7 ps. In a session with several
scenes the constraints now count these ports against ``axil_clk`` with the
port's driver as reference pin (commit 6f3abd3): on trial top-41b's database
that reads -30.0 ps at FF and -23.8 ps at SS, against -28.9 and -22.7 ps in
sessions of one corner with the generated clock, as sign-off reads them.

The figures below are ``make red_top-axil-slack`` (one corner a session, the
committed functional constraints, placement parasitics at the tree step),
counted from the ``s_axil_aclk`` pin.

.. table:: Worst AXI4-Lite slack from the ``s_axil_aclk`` pin

   ==========================  ==========================  ==========================  ==========================
   build, stage                input hold, FF              input hold, SS              output setup, SS
   ==========================  ==========================  ==========================  ==========================
   top-41b, tree step          -28.9 ps (``aresetn`` to    -22.7 ps                    +946.2 ps
                               ``u_regs.read_taken``)
   top-41, tree step           +3.2 ps (``wdata[15]`` to   +36.0 ps                    +918.4 ps
                               ``u_regs.write_value``)
   ==========================  ==========================  ==========================  ==========================

The tree step
-------------

.. table:: Tree step, trial top-41b against run top-41 (the flow's report, placement parasitics)

   ====================================  ========================  ========================
   figure                                top-41b                   top-41
   ====================================  ========================  ========================
   register arrival spread, SS / FF      109.9 / 76.9 ps           129.7 / 92.4 ps
   port registers about the mean, SS     -28.2 to +25.8 ps (0 of   -33.3 to +34.6 ps (3 of
                                         2,578 beyond 30)          2,579 beyond 30)
   setup after its repair, SS            -18.3 ps                  -38.9 ps
   hold after its repair                 48 endpoints left         134 endpoints left
   hold buffers of its repair            113 (+0.5% area)          2,033 (+0.6% area)
   ====================================  ========================  ========================

Trial top-41b repeats run top-40's tree step (spread 109.9 and 76.9 ps). Run
top-41's netlist differs by the kept reset registers, and its placement and
tree differ with it: the latest spine register arrives at 690.9 ps at SS
(671.0 ps in the trial), one egress register (``u_egress.inner_stage[54]``)
hangs on a south region buffer with 85.5 ps of clock slew, the one register
pin over 60 ps, and the setup misses after the repair start at the event
counters (``u_regs.counter[30]``). Before the hold repair it had more misses
from SRAMs and tiles to registers (225 against 13) and from registers
captured 30 ps or more late (277 against 91). Both repairs ended short of
their margin (RSZ-0064), the trial with 34 and run top-41 with 35 endpoints
left on ``clk`` to ``axil_clk`` paths, which the two-corner session reads
with the slow divider latency.

The route
---------

The global route ended with no overflow (1,730,914 um of wire), at setup
-56.4 ps and hold -130.0 ps in the flow's two-corner report, the hold figure
on ``clk`` to ``axil_clk`` paths. The detailed route at 14 threads reached no
violation after 9 passes (39,597, 8,117, 6,540, 412, 59, 12, 11, 11, 0) in
1 h 37 min, and the finishing stage followed at once, without the ECO stage.

The ECO stage's first round then started on the route (13 threads). Its
session repaired to setup -60.8 ps at SS (20 ps margin) with 1,945 buffers
for slew and long wires, 2,632 hold buffers at a 10 ps margin and 1,823 at
the SRAM inputs. Its leaf moves found no leaf for the worst registers
(``u_reset.spine_rst_n``, ``u_regs.write_addr``, the event counters and
``u_egress.egr_data``: no leaf 75 to 130 ps earlier or later within 60 um).
Its whole global route was still in its congestion rounds (19 of 30 after
an hour) when the session had to end, so no ECO figure stands for run
top-41.

Sign-off before the ECO stage
-----------------------------

``signoff run`` judged the finished route through a scratch configuration
that names a copy of its files (``build/red_top_41pre``), at commit 6f3abd3.
The first run (2 cores) was ended by mistake with the ECO session, in the
same process group, after 19 of its groups. The groups it had not reached
ran in a second run. Of the first run's groups, lock, size, design,
structure, crossings, grid, placement, lvs, equiv, power, parasitics,
corners, ir, macros, routing, rtl, bench, coverage and gatesim pass
(rebuilt, frozen and antenna have nothing to judge). Two fail::

   fail setup/func/SS: -0.07733 ns (at least 0), u_reset.spine_rst_n$_DFF_P_/QN to clk_gate_clone_1000/ENA; 302 of 48294 endpoints miss, by 8.627 ns in all
   fail hold/func/SS: -0.043553 ns (at least 0), ing_side[327] to gen_port[15].u_edge.beat_side[12]$_DFF_P_/D; 149 of 48326 endpoints miss, by 1.193 ns in all
   fail hold/func/FF: -0.059594 ns (at least 0), u_align.distance_q[15][8]$_SDFFCE_PN0P_/QN to u_align.distance_q[12][9]$_SDFFCE_PN0P_/SI; 2540 of 48326 endpoints miss, by 24.49 ns in all
   fail slew/func/SS: 607 pins over; worst clk_gate_clone_297/SE 0.5218 ns (at most 0.32), clk_gate_clone_234/SE 0.5216 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst place20752/Y 95.83 fF (at most 92.16)

The second run (12 cores) gave drc (271 of 1,353 windows, no marker
beyond the stock rules), mutants, sdc, constrained, exceptions and levels a
pass. Clocks fails::

   fail port_skew/func/SS/clk: 0.061098 ns (at most 0.05), u_egress.egr_data[58]$_DFFE_PP_/CLK at 0.7163, mean 0.6552; 2 of 2579 port registers over
   fail slew/func/TT: 68.065 ps (at most 60), u_egress.inner_stage[54]$_DFF_P_/CLK; 1 of 18175 pins over
   fail port_skew/func/FF/clk: 0.051039 ns (at most 0.05), u_regs.reset_pin_held$_DFF_P_/CLK at 0.3736, mean 0.4247; 2 of 2579 port registers over

The slew miss is the egress register on a south region buffer seen at the
tree step, and ``reset_pin_held``, now a register of its own, lies 51 ps
ahead of the mean at FF. Goals and record could not be judged in a run
without the bench (``--only``) and report errors there, as such a run must.

These are the misses that the ECO stage exists to repair. Run top-39's
route read setup -152.9 ps and hold -48.6 ps at sign-off before that stage
(run top-39r in ``runs.rst``). The worst setup path now starts at the spine's own reset
register, which drives the gate copies' ``enable | reset`` terms across the
spine.

The AXI4-Lite paths, by path group in the sign-off's reports (the generated
clock on the port, one corner a session):

.. table:: AXI4-Lite slack at sign-off, run top-41 before the ECO stage

   ==============================================  ======================================================
   check                                           worst
   ==============================================  ======================================================
   input hold, FF (``axil_clk`` group)             +0.1 ps, ``s_axil_wdata[14]`` to ``u_regs.write_value[14]``
   input hold, SS                                  at least +18.9 ps (the group's worst, register to register)
   output hold, FF / SS (``s_axil_aclk`` group)    +75.8 / +139.6 ps, ``u_regs.s_axil_rdata[9]``
   output setup, SS / FF                           +904.5 / +1,026.8 ps, ``u_regs.s_axil_rdata[3]``
   ==============================================  ======================================================

The project's scripts on the same build: feedthroughs (1,712 pairs, 0 nm),
channels, hold buffers (4.97%) and SLVT (1.3%) pass, the scan shift
simulation passes on all 32 chains (18,175 cells), and the idle power ratio
is 13.29% (limit 14%). Flat timing (``make flat-timing``, which stops at its
first failing run, func at SS) fails: setup -77.3 ps, hold -66.7 ps, spine
to tile setup -28.5 ps, tile to spine hold -12.3 ps, and ``clk`` arrivals
over the array spread 144.5 ps against 100 ps. Its other runs were not made.

.. image:: red_top_41_routed.png
   :width: 320
   :alt: GDS of red_top from run top-41, before the ECO stage
