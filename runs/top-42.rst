Run top-42: the SRAM clock feeds at the tree step and the ECO's first global route
===================================================================================

Run top-42 is the top's layout from synthesis on commit e6f0af8, with a
tile rebuilt from an empty build folder on the same commit (14 threads, about
14 minutes, no router violation, its timing views written one corner a
session). Trial top-42c and run top-42d repeat its tree step with changes to
``flow/red_top/cts_repair.tcl``: top-42c with a first form of the change
(uncommitted, "part"), top-42d with the form of commit 606682b, and top-42d
went on through the route and the ECO stage's first round. The top ran at 14
threads. Timing figures are the flow's (its two-corner sessions, placement
parasitics at the tree step) unless a line says otherwise, and figures that
rest on the SRAMs' typical-only views are estimates. No run of this record
reached sign-off.

What commit e6f0af8 gives at the tree step
------------------------------------------

The tree step moves each SRAM's clock buffer to a tap of the spine tree
that arrives early enough for the SRAM's clock to lead the port's registers
(the lead, at SS). On run top-42 it left the SRAMs' leads between -35.2 and
120.8 ps. Four SRAMs, those of ports 2 and 3 (data and side) and port 10's
side SRAM, had been moved onto one gate feed net,
``clkbuf_0_clk_gates_north_4_net``, about 100 um from their clock pins. A
timing session on the tree step's database with the M5 clock wire values
read port 3's data SRAM at a lead of -26.9 ps, ports 2's and 3's side SRAMs
at -21.6 and -18.7 ps and port 10's side SRAM at -3.0 ps. The moves chose
their taps by arrivals read once, before any SRAM buffer loaded a tap, and
kept a move without reading its effect.

The tree step's hold repair then added 2,033 hold buffers, and its setup
repair ended at -38.9 ps (``u_regs.counter[30]``). The global route and the
first passes of the detailed route followed; the route was stopped in its
second pass once the cause was found.

The change (commit 606682b)
---------------------------

Each round of moves now reads the taps' arrivals again, predicts the wire
from a tap to the SRAM's buffer at the rate that the buffer's present wire
shows, picks the latest tap whose predicted arrival gives the lead that is
missing, and reads the lead again after the move. A move that does not
lengthen the lead by 5 ps or more is undone, and that tap is not tried
again for that SRAM. Up to six rounds run.

.. table:: SRAM leads and the tree step's repair (SS, placement parasitics)

   ===============================  ==================  ==================  ==================
   figure                           top-42 (e6f0af8)    top-42c (part)      top-42d (606682b)
   ===============================  ==================  ==================  ==================
   SRAM leads                       -35.2 to 120.8 ps   1.8 to 133.1 ps     88.8 to 115.5 ps
   hold buffers of the repair       2,033               902                 475
   setup after the repair           -38.9 ps            not read            -38.9 ps
   register arrival spread, SS/FF   not read            112.7 / 85.6 ps     132.4 / 95.1 ps
   ===============================  ==================  ==================  ==================

Trial top-42c read fresh arrivals and took the nearest tap, with the undo
guard, and still left one SRAM at 1.8 ps. In run top-42d the first round
made 32 moves and undid 12 of them (the moves onto
``clk_gates_north_4_net`` gave leads of -18.3 to 34.7 ps); rounds 2 to 4
made 13, 8 and 2 moves, and every SRAM's clock feed ends on a
``clk_spine_3_*`` net. Top-42d's spread figures are before the repair
(561.2 to 693.6 ps at SS). Its port registers lie -33.0 to +47.5 ps about
their mean at SS (25 of 2,579 beyond 30 ps), which puts sign-off's port
skew limit of 50 ps at risk. The repair's hold figure after it, -128.4 ps,
is on ``clk`` to ``axil_clk`` paths, which the two-corner session reads
with the slow divider latency at FF.

The route of run top-42d
------------------------

The flow's global route ended with no overflow (1,707,639 um of wire, setup
-65.8 ps in its two-corner report) in 6 min 29 s. The detailed route at 14
threads reached no violation after 9 passes (36,508, 7,071, 5,640, 356,
118, 5, 4, 4, 0), 1 h 24 min for the stage, at a peak of 28.1 GB.

The ECO stage's first round on run top-42d
------------------------------------------

``make red_top-eco`` (14 threads) ran on that route. Its session read setup
-78.1 ps and hold -108.7 ps at SS and hold -138.1 ps at FF before its
repairs. It split slow nets with 571 buffers; after the first hold pass,
with the SRAM inputs back in, hold read +10.1 ps at SS and +10.0 ps at FF,
and the SRAM-input pass needed no buffer (run top-41's added 1,823). After
its repairs the session read setup -62.1 ps and hold -18.6 ps at SS. It
added 7,146 cells (4,566 of them BUFx2_R), resized or moved 670 and changed
13,689 nets.

Its whole global route ended with no overflow after 23 of its 30 extra
iterations (1,271 s, 1,842,385 um of wire). This is the step that ended in
``GRT-0116`` on commit e6f0af8 (the whole top with 1,823 SRAM-input hold
buffers), and in run top-41 was still in its congestion rounds after 80
minutes. The round's detailed route started and counted 43,646 violations
after its first pass; the session ended before it did, so the round has no
route, and the second round, the finishing stage and sign-off did not run
on run top-42d.

The stage's handling of a first round whose global route ends with
``GRT-0116`` (``flow/red_top/top.mk``, target ``red_top-eco``) was run with
a stand-in for the flow's command in three modes: overflow (the stage keeps
the router's route, writes ``5_4_eco_dropped.txt`` and goes on), another
error (the stage stops with exit 2) and success (every round runs).

Runs tile-7 and top-43: ``make signoff``'s steps on commit 606682b
-------------------------------------------------------------------

Runs tile-7 and top-43 are the steps of ``make signoff`` from an empty build
folder on commit 606682b (the scripts of commit 0f02993 differ from it in
comments only), with the tile's sign-off run beside the top's layout, at 14
threads for both levels' flows.

The tile went from synthesis to its views in 36 minutes, and ``signoff run
signoff/red_tile.toml`` (2 cores, 52 minutes) gave SIGNOFF PASS with 28
checks and the figures of run tile-5 (setup +32.6 ps at SS, hold +5.9 ps at
FF, 8.4843 mW). ``make targets-tile`` passes (utilization, feedthroughs with
0 nm offset in 214 pairs, hold buffers 5.17%, SLVT 9.2%), and ``make
scan-sim-tile`` passes on both chains (2,518 cells).

The top repeated run top-42d to its route: the same SRAM leads (88.8 to
115.5 ps), the same global route (no overflow, 1,707,639 um, setup -65.8 ps)
and the same detailed route (no violation after 9 passes with the same
counts). The detailed route took 3 h 3 min against 1 h 24 min for run
top-42d at the same thread count; the cause was not found. The ECO stage
started at 19:25 UTC and the session ended before its first round's route,
so neither the top's ECO, its finishing stage, its sign-off nor the
project's checks of the top ran in this build, and ``make signoff`` has not
been run to its end on this commit.
