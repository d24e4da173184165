Plan of Itajai-RED
==================

Itajai-RED is hardened in ASAP7 at 1.0 GHz as one top level, ``red_top``, and
16 placed copies of one logic-only tile, ``red_tile``. The top holds the spine
across the middle of the die. For each of the 16 ports it contains a 64x256
SRAM of mantissas, a 64x21 SRAM of scale and sequence and their buffer logic,
and once for the engine the sequence alignment, dispatch, the block-maximum
merge, egress and the AXI4-Lite registers. Two rows of four tiles stand to the
north of the spine and a mirrored two rows to the south. Tile ``k`` reduces
element positions ``k`` and ``k+16`` of every block.

Ports, registers, the function, the resets and the tile's schedule are given
in Interface of Itajai-RED and are not repeated here. Figures marked planned
rest on estimates. The outline figures are fixed from the first routed tile at
RTL freeze, and the remaining planned figures from the RTL and the runs that
this document names.

Units
-----

.. table:: Units

   ==============  ======  ==================================================================
   unit            copies  contents
   ==============  ======  ==================================================================
   ``ing_edge``    16      input registers of valid, data and sideband, credit output register
   ``port_buf``    16      beat pairing, write staging, both SRAMs, pointers, credit return,
                           operand register and beat-1 holding register
   ``align``       1       two-entry head queue per port, sequence comparison, drop counting
   ``dispatch``    1       read issue, scale broadcast, tile gate requests, side pipeline of
                           sequence, ``e_max`` and NaN
   ``bmax_merge``  1       de-skew of the inner tiles' leading-one positions, maximum of 16,
                           broadcast register
   ``egress``      1       result de-skew, beat assembly, output scale, NaN, output FIFO
   ``axil_regs``   1       AXI4-Lite slave and registers on ``axil_clk``, counters on ``clk``
   ``red_tile``    16      scale tree, trees A and B, leading-one detection, root delay line,
                           renormalization, feedthrough registers, root clock gate
   ==============  ======  ==================================================================

SRAMs, clock gates and the divider are reached only through the wrappers
``sram_64x256``, ``sram_64x21``, ``clk_gate`` and ``clk_div2``. The kit ships
no behavioural model of the 64x256 macro, so the project's model behaves as
the kit's 64x21 model does. Its output changes at every enabled access, writes
included, and is unknown while ``ce_in`` is low. Both macros have a
typical-only Liberty view, so every SRAM timing and power figure is an
estimate and the SRAM instances are timed with a 10% derate.

Port buffer
-----------

A row of the 64x256 SRAM holds one block, so a write stores both beats and a
read returns both. Writes take the even cycles and reads the odd cycles of a
phase bit that ``rst_n`` clears. Because the read data changes at the next
access, the write included, both halves are captured in the cycle after the
read. Beat 0 goes into the operand register and beat 1 into a 128-bit holding
register, which loads the operand register one cycle later. The 64x21 SRAM is
written with the same row and read ahead of use into the port's head queue.

The write staging and the credit count follow the sizing of a single-ported
buffer shared by a writer and a reader in "Design of SDRAM Controller with
Arbiter for TFT-LCD Driver", section 2.2. The writer keeps up only if
``f_equal(1 - beta) >= f_write``, and its FIFO must hold what arrives at the
port's rate while the writer is locked out.

.. table:: Port buffer sizes

   ======================  ===================  ===============================================
   quantity                value                derivation
   ======================  ===================  ===============================================
   ``f_equal``             1 access a cycle     single port, one access a cycle
   ``beta``                1/2                  reads own the odd cycles
   ``f_equal(1 - beta)``   1/2 block a cycle    one row a write
   ``f_write``             1/2 block a cycle    one beat a cycle, two beats a block
   lock-out                1 cycle              one read slot between write slots
   ``STAGING_DEPTH``       1 block              1 access a cycle times 1 cycle
   ``BUF_DEPTH``           64 blocks            rows of the 64x256 SRAM
   ``INGRESS_CREDITS``     63                   64 rows less the one kept free
   ======================  ===================  ===============================================

The equality case holds, so no write slot may be lost and the writer is given
every even cycle unconditionally. A completed block waits at most one cycle
for its slot. In that cycle the next block can have delivered only its beat 0,
which the pairing register holds, so one block of staging is enough. A staged
block already owns a row, since its sender spent a credit on it. One row is
kept free so that equal write and read pointers always mean an empty buffer,
which leaves 63 credits. A port whose sender runs ahead of the slowest
participating port is held back by its credits after 63 blocks (126 cycles at
full rate) and loses no block.

Latency and egress FIFO
-----------------------

Cycle ``R`` is the one in which the mantissa read is issued, and ``I`` the one
in which a block's beat 1 is on the ingress pins. The inner tile's ``T`` is
``R+2``. The rows marked tile schedule follow from Interface of Itajai-RED,
section Tile schedule. The spine's own stages are planned and are confirmed
by the RTL.

.. table:: Latency from read to egress

   ==============  ================================================================  ===============
   cycle           step                                                              source
   ==============  ================================================================  ===============
   I+1             ``ing_edge`` register, block complete, written in I+1 or I+2      planned
   I+4 or I+5      head valid after the 64x21 read, this is R-2                      planned
   R-2             alignment decision, gate request registered by dispatch           planned
   R-1             ``gate_in`` high at the inner tiles (``T-3``)                     tile schedule
   R, R+1          scales of ports 0 to 7, then 8 to 15 on ``bcast_in``              tile schedule
   R+1             read data valid, captured into operand and holding registers      planned
   R+2, R+3        beats 0 and 1 on the inner tiles' ``lane_in`` (outer +1)          tile schedule
   R+11            inner tiles' ``lead_out`` (``T+9``)                               tile schedule
   R+13            outer tiles' positions on ``ft_lead_out``, all 16 captured        tile schedule
   R+14            maximum of 16 into the broadcast register                         tile schedule
   R+15            ``bmax_in`` at the inner tiles (``T+13``), outer tiles R+16       tile schedule
   R+18, R+19      inner tiles' results (``T+16``, ``T+17``)                         tile schedule
   R+20, R+21      outer tiles' results on ``ft_res_out``                            tile schedule
   R+21            beat 0's 16 results in the spine's capture registers              planned
   R+22            beat register with output scale and NaN applied                   planned
   R+23            ``egr_valid`` with beat 0, beat 1 at R+24                         planned
   ==============  ================================================================  ===============

The plan spends 23 of the 28 cycles allowed from the read to ``egr_valid``.
The other 5 are kept for register stages that timing may need on the long
wires of the spine. The read is issued 6 or 7 cycles after ``I``, depending
on the write phase, so an empty engine gives 29 or 30 cycles from ``I`` to
``egr_valid``.

.. table:: Measured latency

   ===========================================  =======  =========================
   figure                                       planned  measured
   ===========================================  =======  =========================
   ``ingress_to_egress_cycles`` (from ``I``)    29, 30   30 (run bench-1)
   read to ``egr_valid`` (``R`` to beat 0)      23       23, from the RTL's stages
   ===========================================  =======  =========================

Both are printed by bench run workload. The second is the first less the
ingress path of the RTL.

Dispatch reserves an egress FIFO slot with each decision and frees it when the
counter sees beat 1 leave. With ``egr_ready`` high and a latency ``L`` from
``R`` to ``egr_valid``, a slot is held from the decision at ``R-2`` until
``R+L+2``, that is ``L+4`` cycles. At one decision every 2 cycles,
``ceil((L+4)/2)`` slots are taken at once. This is 14 at the planned
``L = 23`` and 16 at the bound ``L = 28``, so ``EGRESS_FIFO_BLOCKS = 16``
never throttles dispatch at any latency that the bound allows.

Floorplan
---------

Tile outline
~~~~~~~~~~~~

The tile is sized from its cell area. The plan expected about 2,700 um2 of
cells after synthesis. The first synthesis at 20 guard bits gave 2,014 um2
(run tile-2). The scan flops add 184 um2, and the tree, port and hold buffers
and taps about 11%, which gives about 2,440 um2 after the clock tree. At 58%
utilization the core needs 4,210 um2, and at 3:4 height to width the die is
76.032 x 57.240 um with a core of 75.168 x 56.160 um (4,221 um2, 208 rows of
0.27 um). The clock tree run of tile-2 reached 57.9%. The outline is fixed
from the routed tile at RTL freeze.

The tile routes on M2 to M5. Its pins are on M5, whose 48 nm pitch gives
about 1,580 tracks across 76 um, less those under the M5 straps. The south edge carries 362 pins and the north edge
214, so about one track in five is used on the south edge. Each north pin of a
feedthrough stands at the x offset of its partner on the south edge, so the
inner tile's ``ft_lane_out`` meets the outer tile's ``lane_in`` across the
channel in a straight M5 segment. Every such pair must align within one track.
North tiles are placed R0 and south tiles MX, which keeps x offsets.

Die outline
~~~~~~~~~~~

Tiles 0 to 3 form the inner north row and tiles 4 to 7 the outer north row.
Tiles 8 to 11 and 12 to 15 form the inner and outer south rows. Tile ``k``
stands in column ``k mod 4``, counted from the west.

.. table:: Die rows, south to north (planned)

   ===============  ======  ===========  ===========================================================
   region           height  y (um)       contents
   ===============  ======  ===========  ===========================================================
   south strip      6       0 to 6       AXI4-Lite, clock, reset and scan pin buffers, ties
   outer south row  64      6 to 70      tiles 12 to 15, MX
   channel          8       70 to 78     wires only
   inner south row  64      78 to 142    tiles 8 to 11, MX
   spine            146     142 to 288   6 um strip, SRAM row, 40 um band, SRAM row, 6 um strip
   inner north row  64      288 to 352   tiles 0 to 3, R0
   channel          8       352 to 360   wires only
   outer north row  64      360 to 424   tiles 4 to 7, R0
   north strip      6       424 to 430   egress pin buffers, ties
   ===============  ======  ===========  ===========================================================

The height is ``2 x (6 + 64 + 8 + 64) + 146 = 430`` um, where the spine is two
SRAM rows of 46.8 um, the 40 um band and a 6 um strip against each inner tile
row.

Four tile columns and three channels take ``4 x 85 + 3 x 8 = 364`` um. A row
of eight 64x256 SRAMs in four facing pairs (MY, R0), with 24 um between the
two of a pair, takes ``8 x 33.25 + 4 x 24 = 362`` um of that, which leaves no
room for the ``ing_edge`` columns. The die is therefore about 380 um wide. The
spine has a 9 um edge column at each end, and the tile rows have an 8 um strip
at each end that holds top-level cells like the north and south strips.

.. table:: Die columns, west to east (planned)

   ============  =====================================================================
   level         widths (um)
   ============  =====================================================================
   tile rows     strip 8, four tiles of 85 with channels of 8 between them, strip 8
   spine         edge column 9, four facing pairs of 90.5, edge column 9
   ============  =====================================================================

Each SRAM pair holds the ``port_buf`` logic of its two ports in the 24 um
between them, where both macros' pins face. Ports 0 to 7 are in the west
half and 8 to 15 in the east half. The central band holds ``align``,
``dispatch``, ``bmax_merge``, ``egress``, ``axil_regs``, the 16 64x21 SRAMs
and the repeaters of the horizontal buses. Every channel holds wires and no
top-level cell. The outer tiles' unused inputs are tied from cells outside the
channels, those on the north edge from the die's strips and ``ft_lane_in``
from the spine with its nets carried over the inner tile on M6 or M7. The top
routes on M2 to M7 and crosses the tiles on M6 and M7. The north strip is
closed to the global placer (``flow/red_top/north_strip.tcl``), so that the
egress FIFO and its output registers stay in the spine and only the ties and
the egress ports' buffers stand there: left open, it drew 1,485 cells of the
FIFO (run top-5), whose row clock gates then drove subtrees across two tile
rows.

The egress output registers (``egr_valid``, ``egr_data``, ``egr_side`` and
``out_beat``, 151 flops) stand in a band of the rows between the north SRAM
row and the north tiles, 80 um wide about the egress pins' column (x 128.5
to 208.5 um, y 269.3 to 275.4 um), with the inverters and buffers of their
output paths beside them (``flow/red_top/egress_band.tcl``, after global
placement). The timing-driven placer had spread them over the whole spine
and into the south strip, towards the FIFO rows that feed them, so that
``egr_ready`` reached their clock gates' enables across the die and the
gates could not be clocked earlier. In the band, the gate copies stand
beside their registers and ``egr_ready``'s path is the wire over the north
tiles: run top-39 met setup at placement (+10.3 ps, against -48.4 ps on
the outputs without the band) and held every port register within 30 ps
of the mean arrival at its tree step and global route (``runs/top-37.rst``).

The ingress registers stand beside their port in the spine. One that the
global placer leaves in an edge strip while its pin lies beside the spine
goes back, with its input buffers and the cells that its output alone
drives, to the port's register nearest the pin
(``flow/red_top/ingress_strays.tcl``, after global placement): in the strip
it is clocked from the strip's region, and three such registers of port 15
were the array's earliest clock pins at the sign-off of runs top-39r and
top-39f, 52.4 ps before the port registers' mean at FF against the 50 ps
window (``runs/top-40.rst``).

Wires across the spine
~~~~~~~~~~~~~~~~~~~~~~

The SRAMs block M1 to M4, so over the SRAM rows only M6 runs horizontally,
with 731 tracks a row at 64 nm. The central band has 833 M4 and 625 M6
tracks, 1,458 in all, or 1,166 at 80% use. About 1,200 bits cross the die's
vertical centre line: 1,024 lane bits (8 ports times 2 tile columns times 32
bits, each way), the broadcasts and the far inner tiles' results. The band
carries most of them and the rest run on M6 over the SRAM rows, which gives
2,920 horizontal tracks for 1,200 bits (41%). Away from the centre the
ingress buses add to the load. Across the line between the two west pairs,
768 lane bits and the 600 ingress wires of the four ports in the inner pairs
make about 1,370 bits on the same 2,920 tracks (47%). The congestion map of
the top's global route is the first result to read.

Power grid
----------

The 3% static drop allowed on each rail is shared as 0.5% inside a tile and
2.5% at the top, because the two levels' drops add. Tiles have M1 and M2
rails and M3 and M5 straps, with supply pins on M5 and nothing above M5. The
top has its own rails and straps up to M9, joins each tile's M5 straps from M6
in a macro grid, and straps over the SRAMs' M4 supply pins.

.. table:: SRAM power on the spine

   =============  =====  ================  ===========
   macro          count  power each (mW)   total (mW)
   =============  =====  ================  ===========
   64x256         16     3.0               48.0
   64x21          16     0.6               9.6
   all                                     57.6
   =============  =====  ================  ===========

The 57.6 mW are drawn on a spine of about 380 x 146 um (0.055 mm2), about
1.0 W/mm2 before the spine's logic. In this kit, one feed point per bump on a
50 um grid gives 2.7% at 1.6 W/mm2, above the top's share. The top is
therefore fed at points along its M9 straps under 16 um pads, which stand for
the switch's supply bumps. The pads form an array of 9 columns and 11 rows on
a 37.8 um pitch, centred on the die, with VDD and VSS alternating along every
row and column, so that each rail has 49 or 50 bumps and one within 13 um of
every edge. The pitch is seven M9 strap pitches and each pad lies midway
between a VDD and a VSS strap, so each pad feeds three straps of its rail.
M8 and M9 carry no signal and have 1.6 um straps on a 5.4 um pitch. M7 keeps
0.544 um straps on 10.8 um, since it is the last signal layer, and M6 0.288 um
straps on 8.64 um. Each 64x21 SRAM has a macro grid of three 0.312 um M5
straps a rail over its M4 supply pins: the single spine strap of each rail
over it gave 3.6% of drop in run top-10. The first row's VSS rail lies on the
die's south edge and is joined to the grid in the floorplan step. A scratch
analysis of this grid on run top-10's routed database, with the sign-off's
resistances and powers, gave 2.04% on VDD and 2.12% on VSS (estimates, on
the SRAMs' typical-only power). The drop is measured by the sign-off at both
levels with these sources.

Clocks
------

.. table:: Clocks

   ===============  ===================================================  ======  ===========================
   clock            source                                               period  place
   ===============  ===================================================  ======  ===========================
   ``clk``          port ``clk``, south edge middle                      1.0 ns  spine and every tile
   ``axil_clk``     ``clk_div2`` gate on ``clk``, enabled every second   2.0 ns  band, beside ``axil_regs``
                    cycle, 25% high
   ``s_axil_aclk``  ``axil_clk`` forwarded to its output port            2.0 ns  south edge
   ===============  ===================================================  ======  ===========================

.. table:: Modes

   ======  ======  =========  =======================================================
   mode    clk     scan_en    clock gates
   ======  ======  =========  =======================================================
   func    1.0 ns  low        by their enables
   shift   10 ns   high       test enable high, so ``axil_clk`` follows ``clk`` and
                              every flop is in one domain
   ======  ======  =========  =======================================================

Clock tree
~~~~~~~~~~

``clk`` enters at the middle of the south edge (x 163.728 um). The spine
lies between the tile bands (y 128.52 to 275.40 um), and the tile bands and
the channels between the tiles have no rows, so the top's clock cells stand
in the spine and in the edge strips only. The distribution is built by
``flow/red_top/cts_tree.tcl`` before the tree builder runs and by
``cts_repair.tcl`` after it:

1. Trunk. Three BUFx24 buffers stand in the column channel's line: at the
   pin in the south strip, at the spine's south edge, 127 um further and the
   longest wire without rows, and at the spine's centre (y 201.96 um).
2. Spine tree. From the centre buffer, three levels of binary branches run
   along the spine's centre line, which passes between the two rows of 64x21
   SRAMs and crosses no macro. Branches of a quarter, an eighth and a
   sixteenth of the die's width (81.864, 40.932, 20.466 um) end at the
   centres of eight slices, each 40.932 um wide, so every path from the
   centre to a slice tap has the same length and load. The trunk and the
   spine tree carry a rule of twice the spacing. Its width, also doubled
   for the global route, is the layers' own in the detailed route
   (``flow/red_top/drt_rules.tcl``): at double width run top-35's router
   was left with 94 violations on these nets alone, 90 of them Rect Only
   shapes on M4 and M5 at the spine buffers' vias.
3. Regions. A slice tap feeds two roots for each of its halves north and
   south of the centre line: one for the half's clock gates and one for its
   ungated registers, 16 regions of 40.9 x 73.4 um. The edge strips are cut
   into quarters, fed by a buffer beside the trunk's first one. The stock
   tree builder builds only the trees below these roots, with leaves of at
   most 12 sinks within 20 um, and nothing above them is buffered again.
4. Clock gates. Every gate drives its registers directly. In run top-13's
   netlist 149 gates held 13,882 registers, 128 at the median, and many
   spanned the whole spine, so the trees behind them were up to ten stages
   deep. A gate whose registers lie in more than one region, or more than 16
   of them or a spread of more than 24 um in one, is copied for each compact
   group (halving a group along its longer side), with the same enable and
   test enable, at the register nearest the group's centre, as an ICGx4.
   An ICGx4 drives 20 fF with 60 ps of slew at SS. The divider's gate of
   ``axil_clk``, which also drives ``s_axil_aclk``, stays whole, and its
   registers get a buffer and a tree of their own. Such a gate hangs on a
   root of its own, so that the region trim can bring its registers to the
   spine's.
5. Region trim. A gate root's registers come one gate delay after those of
   an ungated root, so every root earlier than the median of the spine's
   gate roots by more than half a stage gets that many BUFx4 stages (about
   25 ps each at SS) ahead of it. The strips' roots start before the spine
   tree, and the stages that all of a strip's roots need stand once ahead of
   the strip's feed buffer. Each chain is listed in the tree step's log.
6. Tiles. A tree from the trunk's buffer at the spine's south edge runs to
   the spine's centre, along the centre line to a buffer for each half of
   the die and one for each tile column, and from each column buffer to a
   buffer at the spine's north and south edges. There the inner tile's pin
   has a BUFx4 beside it, and the outer tile's pin, 65 um beyond it over the
   inner tile, a BUFx24. A tile's registers follow its pin by 262 to 318 ps
   at SS (its slow view's minimum and maximum clock tree paths). The tiles
   and the spine are brought together at the slow corner by a delay line on
   whichever tree is faster, on the spine ahead of the trunk's centre
   buffer, which then drives the spine tree's long first branches. That
   line, about 200 ps, lies on the part of every tile to spine path that the
   two clocks do not share, where the 5% derates cost about 55 ps at SS.
7. SRAMs. Each SRAM is clocked by a BUFx24 of its own (its clock pin has
   25 fF), fed from the region
   tree net that brings its clock about 100 ps ahead of the earliest
   register that drives its inputs, at the slow corner. Each of the 4,688
   SRAM input pins needs 50 ps of hold at every corner, which hold buffers
   would pay for in area, and the lead shrinks by about 40% at FF while the
   SRAMs' typical-only view does not. The lead costs the same on the setup of the write paths,
   which start at registers beside the macro, and the read paths gain it.
   An SRAM's buffer taps only a net that a strong buffer drives, never a
   region trim stage: in run top-35 three SRAM buffers on one BUFx4 trim
   stage (32.4 fF, 112.6 ps of slew at SS) made region south_1 about 80 ps
   late, and with it port 6's ingress registers.

The insertion delay has a floor set by the tiles. An outer north tile's pin
lies about 465 um of wire from the ``clk`` pin, with three spans that have
no rows (127 um to the spine, 65 um over the inner tile, and the channel
crossings), and the trials' trees reach it about 305 ps after the pin at
SS. Its registers follow by a further 290 ps on average, so the spine's
registers must be clocked about 600 ps after the pin at SS, not the 450 ps
that a spine alone would need (its own registers come 420 to 440 ps after
the pin before the delay line). The trunk and the spine tree take about
290 ps to a slice tap, the region trees about 130 ps.

.. table:: Tree trials (SS, placement parasitics, before hold repair; run top-13's placement unless stated)

   =======  ====================================  ===============  =============  ==============
   trial    structure                             all registers    port           clock pin
                                                  (spread)         registers      slew, worst
   =======  ====================================  ===============  =============  ==============
   top-13   stock builder, delay-chain balance    680 to 895 ps    -85 to +168    220.6 ps (TT,
                                                  (214.5)          ps             top-10)
   top-17   one root a region, gates in groups    365 to 686 ps    -79 to +72 ps  431 ps
            of 24, tiles late by 109 ps           (320)
   top-19   region and gate roots, spine delay    564 to 728 ps    -77 to +55 ps  266 ps
            line, groups of 24 over a region      (164)
   top-20   groups of 16 within 16 um, trim       590 to 687 ps    -42 to +42 ps  89 ps (strip)
            before and after the tile offset      (97)
   top-27   the structure above, on the new grid  561 to 705 ps    -40 to +65 ps  66.5 ps (120 at
            (placement of run top-23)             (144)                           gate pins)
   top-37   no SRAM buffer or port chain on a     561 to 697 ps    -29 to +66 ps  57.1 ps
            trim stage (placement of run top-35)  (136)
   top-39   and the egress output registers in    561 to 671 ps    -26 to +25 ps  53.0 ps
            their band                            (110)
   =======  ====================================  ===============  =============  ==============

At the tree step, before the hold repair, ``flow/red_top/port_balance.tcl``
moves every register on a port path that lies more than 20 ps from its
target at the slow corner onto a chain of delay buffers from its leaf, or,
if it is late, from a net one or two buffers up its branch, never a net
that a BUFx4 drives (a trim stage or another chain). A clock gate copy
whose registers are all port registers and late moves its own clock pin
one buffer up, where its enable's setup slack allows it. A second balance
before the global route made the spread worse (run top-31) and is off. The target is the mean arrival
of ``clk``, from which the port budgets count, and the sign-off holds the
registers on port paths within 50 ps of it at every corner (5% of the
period). Registers that only capture inputs have a target 15 ps ahead of
the mean and a band of 15 ps about it, so they stay within 30 ps of the
mean, because every picosecond of lead is hold that the ingress inputs need
not buy.

The timing ECO on the routed top (``flow/red_top/eco.tcl``) may move a
register from its leaf to another (``flow/red_top/eco_skew.tcl``): a
register on a path under the ECO's setup margin that launches late, or
captures early, while the paths on its other side have slack, takes the
nearest leaf (within 60 um) that arrives early or late enough, by no more
than 30 ps beyond what it needs, and only a leaf below the same clock gate,
or none, traced up through the tree's buffers. The port registers' leaves
(``clk_port_*``) neither give nor take a register, so the port budgets keep
their reference. Every move is listed in the ECO's log. This is the only
useful skew in the tree; the structure above balances everything else. In
run top-40m it moved 15 registers, among them six event counters
(``u_regs.event_q[26:31]``) from region south_6 to region south_7, 34 to
38 ps earlier at SS, whose launch had missed setup by up to 23.3 ps at the
strip's ``u_regs.increment`` registers with 440 ps or more to spare at
their own inputs.

Ingress hold
~~~~~~~~~~~~

An ingress input has a minimum delay of zero from the mean arrival, and its
register is clocked near that mean, so the derates alone decide its hold:
5% early on the reference register's clock path and 5% late on the capture
register's, about 10% of 395 ps at FF, with no common path credited between
an input's reference pin and its register. With the 10 ps hold uncertainty
and the flip-flop's 5 ps, an input needs about 55 ps at FF, less what its
wire and port buffer give. Each ingress port buffer that drives registers
alone is therefore an HB4xp67_ASAP7_75t_R in the BUFx2's place (38 ps at FF,
and at SS 75 ps rising and up to 124 ps falling, at a light load). Before
the hold repair of run top-31, with its registers from 31 ps before to 79 ps
after the mean at SS, 2,245 ingress inputs still missed hold, by 29.4 ps on
average and 98.3 ps at worst.

The 2,400 ingress registers stand in the edge columns between the die's west
and east edges and the outer SRAMs, 147 um tall. At 5.4 um wide they were
62% full at placement (run top-27, with the port buffers), and a second
delay cell for each input did not fit: run top-28's cells were spread by
legalization and cost 776 ps of setup, and the hold repair's buffers could
not be legalized in run top-29 (nor at 8.1 um, in run top-32, where five
registers were left over). The columns are therefore 9.0 um wide, and the SRAM
pairs' gaps narrow from 12.45 to 10.64 um. Run
top-33 then mended every ingress input at the tree step and routed globally
without overflow. Run top-31, on the 5.4 um columns, left the ingress nets out
of the repair, as ``RED_INGRESS_HOLD=0`` now does (their nets are marked
do-not-touch while it runs), and 2,206 of its ingress inputs keep up to 56.6 ps
(28.9 ps on average) of hold to mend.

``axil_clk`` is the output of the divider's clock gate, whose enable is a
phase flop that toggles every ``clk`` cycle. It is high for 0.5 ns of its
2.0 ns, and its rising edges fall on rising edges of ``clk``. Paths between
the two clocks are synchronous and are timed on their common edges.
``s_axil_aclk`` is a branch of the same gated clock, led to the south edge,
and is a generated clock on its port.

Tile clock gate
~~~~~~~~~~~~~~~

Each tile has a root clock gate. Its request leaves the spine with the
dispatch decision and arrives on ``gate_in`` at ``T-3``, where the tile
registers it on the ungated clock, so the wire to the farthest tile has a
whole cycle. The gate then gives the edges that end cycles ``T-2`` to
``T+19``, 22 edges a block, counted by a 5-bit counter on the ungated clock.
The first of them captures the first scale beat. The last one captures zero
in the inner tile's feedthrough register after the outer tile's last result,
which reaches the inner tile at ``T+18``. The outer tile's request is the
inner tile's registered request, so its window is the same in its own
schedule. Blocks every 2 cycles keep the gate open. In the spine, registers
are gated by their load enables.

Idle power
~~~~~~~~~~

Between collective phases the engine stays clocked and empty. The clock then
runs in the tree up to the tiles' root gates and the spine's gates, in each
tile's request register and counter, in the phase and divider flops, the
reset stages and the AXI4-Lite domain. Idle standard-cell power must be at
most 14% of the full-load standard-cell power. Both are taken from the
sign-off's power with the activity of bench runs idle and workload.

.. table:: Idle power

   =========================================  ========  ===========
   figure                                     target    measured
   =========================================  ========  ===========
   idle over full-load standard-cell power    14% max   not yet run
   =========================================  ========  ===========

Port budgets
------------

Budgets on ``clk`` ports count from the mean clock arrival over all of
``clk``'s registers (the sign-off's ``at_mean_arrival``, which names the
register nearest that mean). The AXI4-Lite master is clocked by
``s_axil_aclk`` as it leaves the block, so the AXI4-Lite budgets count from
the ``s_axil_aclk`` pin: the constraints time them against the generated
clock on that port, whose propagated latency is the arrival at the pin. The
``axil_clk`` registers lie 42 to 66 ps after the pin (run top-40g), so an
input must be held that long plus the registers' hold time inside the block,
and hold repair adds that delay on the input paths. What is left inside is
the period less the budget and the 30 ps setup uncertainty.

.. table:: Port budgets

   ============================================  =====  =======  ========  ====================================
   ports                                         clock  outside  inside    register
   ============================================  =====  =======  ========  ====================================
   ``ing_valid``, ``ing_data``, ``ing_side``     clk    550 ps   420 ps    ``ing_edge``, spine edge columns
   ``ing_credit``                                clk    550 ps   420 ps    ``ing_edge``, spine edge columns
   ``egr_valid``, ``egr_data``, ``egr_side``     clk    450 ps   520 ps    egress output register, band
   ``egr_ready``                                 clk    450 ps   520 ps    egress FIFO head, band
   ``s_axil_*``                                  aclk   800 ps   1,170 ps  ``axil_regs``, band
   ``rst_n``                                     clk    500 ps   470 ps    first reset stage, south strip
   ============================================  =====  =======  ========  ====================================

The egress registers sit about 195 um from the north edge, a route over two
tile rows on M6 and M7 with repeaters only in the strips. ``egr_ready`` gets
a BUFx16f at its pin in the north strip (``place_repair.tcl``): without it,
the port's driver drove the wire over the tiles (29.4 fF, 195.6 ps of slew
at SS in run top-35r) on the way to the egress clock gates' enables. The AXI4-Lite
registers are as far from the south edge and have more than twice the time.

The budgets hold only if the switch clocks its own registers at the time at
which ``clk`` reaches the engine's port registers. That insertion delay, from
the ``clk`` pin to the mean arrival at the port registers, is a requirement
handed to switch integration. It is given for each corner from the built
clock tree.

.. table:: Clock insertion at the port registers (run top-40g, the release 1.0 build)

   ========================  ===================================
   corner                    insertion delay, mean of 2,578
   ========================  ===================================
   SS, 0.63 V, 100 C         620.9 ps (606.2 to 664.1 ps)
   TT, 0.70 V, 25 C          482.6 ps (459.4 to 520.3 ps)
   FF, 0.77 V, 0 C           401.1 ps (370.4 to 436.7 ps)
   ========================  ===================================

The figures are ``make handoff``'s on the routed database, one corner a
session, with ``clk`` an ideal edge at the pin (``doc/integration.rst``,
Clocks, which also gives the means over every register).

Resets
------

``rst_n`` and ``s_axil_aresetn`` are synchronous and active low, because no
ASAP7 scan flop has an asynchronous reset. ``rst_n`` is registered once in
``reset_ctrl`` and then distributed by a second stage of 17 registers, one
for the spine and one for each tile, so that no register drives both the
spine and a tile row. Synthesis keeps these 17 and the input register apart
from each other and from ``axil_regs``' own sample of the pin, and the
synthesized netlist is checked for it (``flow/red_top/reset_check.py``). Edge ``E0`` is
the first ``clk`` edge at which ``rst_n`` is sampled low, and ``H0`` the
first at which it is sampled high again.

.. table:: Core reset stages

   ===========================  ====================================================  ===============
   driver                       resets                                                takes effect
   ===========================  ====================================================  ===============
   the ``rst_n`` pin            ingress valid and credit registers, ``egr_valid``,    E0
                                the divider's phase flop
   ``spine_rst_n``, after the   ``port_buf``, ``align``, ``dispatch``,                E2
   input register               ``bmax_merge``, ``egress``, ``axil_regs``
                                registers and counters, the credit start
   ``tile_rst_n[k]``, after     tile ``k``'s ``rst_n`` pin                            E2
   the input register
   ===========================  ====================================================  ===============

Every clock gate's enable is forced on while its reset is low
(``enable | reset``), so every synchronous reset reaches its flops. The one
exception is the divider, whose clock stays stopped while the core is in
reset. Its phase flop is cleared at E0 from the ``rst_n`` pin itself, so
``s_axil_aclk`` gives no rising edge after E0. The feedthrough registers
carry no reset and are flushed by the cleared broadcast within two more
edges.

Every flop is reset by E2, three edges after ``rst_n`` is first sampled low,
and ``RESET_MIN_CYCLES`` (16) leaves the rest for reset stages that timing
may add on the long wires. The phase flop toggles from H0, so the first
``s_axil_aclk`` rising edge after the reset is at H0+1. The registers behind
the second stage leave reset at H0+2, and every port raises ``ing_credit``
at H0+8 (``CREDIT_START_DELAY``).

The core reset clears the AXI4-Lite registers, which are held in the
``clk`` domain. It does not touch the AXI4-Lite handshake.
``s_axil_aresetn`` resets the handshake alone, at the edge that samples it,
without an input register. The minimum lengths of both resets are given in
Interface of Itajai-RED, section Clocks and resets.

Scan
----

Scan is full, with ``SDFHx1`` flops swapped and stitched by the project's own
script after placement. Each tile has two chains. At the top each of the 32
chains starts at its tile: ``scan_in[2k+i]`` drives tile ``k``'s chain
``i`` through buffers only, so every tile scan input is connected as in the
RTL. From the tile's ``scan_out`` the chain passes a lock-up latch, an equal
share of the spine's flops, those nearest its tile, and any ``axil_clk``
flops behind a second latch, and ends at ``scan_out[2k+i]``, about 1,830
flops a chain. The lock-up latch after each tile is clocked from the tile's
clock pin, which the tile's own insertion delay puts ahead of the tile's
flops. Once the clock tree is built, each run of spine flops
between two such elements is reordered leaf by leaf of the tree
(``flow/scan/top_restitch.tcl``), so that only the changes of leaf are scan
paths between different clock branches. The design has no synchronizer, because every clock is
derived from ``clk``. Should one be added, no chain may end on its first
stage. Shift runs at 10 ns with ``scan_en`` high and every gate's test enable
high.

Sizes
-----

.. table:: Sizes

   ============  ==========================================  =================  =================================
   level         planned cells                               first synthesis    area
   ============  ==========================================  =================  =================================
   ``red_tile``  20,000 (two trees, ``GUARD_BITS`` 16)       15,681 at G = 20   2,014 um2 of cells, 76.0 x 57.2 um
   ``red_top``   55,428 of its own, before repair and hold   55,428 (top-13)    16 x 1,556 + 16 x 61.7 um2 SRAM
                 buffers (first estimate 19,000)
   total         about 340,000 placed cells, 32 SRAMs        301,375 (synth.)   die 327.456 x 403.920 um (0.132 mm2)
   ============  ==========================================  =================  =================================

The tile stays under its planned 20,000 cells at the largest accepted guard
bit count, so its planned size is corrected to the measured 15,681 cells; no
logic was added to reach the plan's figure.

The top's first estimate of 19,000 cells counted the spine's registers but
not the logic that synthesis maps around them on ASAP7 without an adder map
and with the registers kept in the RTL's polarity, so the plan takes the
measured 55,428 cells of run top-13's synthesis (73,110.7 um2). The sign-off
configuration's setting of 38,000 cells is a reference for the size check,
which allows 1.5 times it (57,000), and not a planned figure.

The egress FIFO, the beat-1 holding registers and the port buffers account
for the top's range. Hold buffers must stay under 8% of cell area in the tile
and 10% at the top.

``GUARD_BITS`` is set in ``red_pkg`` within 12 to 20, from the first
synthesis, to the value that brings the tile nearest 20,000 cells. The tile
takes it as a parameter default, the spine and the model read the same
package, and the top never overrides it.

.. table:: Guard bits

   ===================  ======  ===========================
   item                 value   from
   ===================  ======  ===========================
   ``GUARD_BITS``       16      plan, until first synthesis
   tile at 16           14,013  cells, first synthesis (run tile-1)
   tile at 20           15,681  cells, synthesis (run tile-2)
   chosen value         20      nearest 20,000 cells within 12 to 20
   ===================  ======  ===========================

RTL freeze
----------

The RTL is frozen from commit b3eedd5 on, with the outlines that the routed
tile gives:

.. table:: Outlines at RTL freeze

   ============  ==========================  ===============================================
   level         outline                     from
   ============  ==========================  ===============================================
   ``red_tile``  76.032 x 57.240 um (0.753)  run tile-4, 58.3% standard-cell utilization
   ``red_top``   327.456 x 403.920 um        four tile columns and three 7.776 um channels;
                                             two tile rows, a 7.83 um row channel and a
                                             6.21 um edge strip on each side of a 146.88 um spine
   ============  ==========================  ===============================================

The last RTL changes before the freeze came from the placed top (run top-3):
the alignment's newest-head maximum was split over two cycles, and each tile
got its own reset register. A later RTL change needs a reason from a report,
a review finding or a failing test, given in its commit.

Rules from the second review
----------------------------

1. A port outside the mask discards its queued blocks and every block that
   arrives, and returns a credit for each. It joins only at a block boundary
   with an empty buffer, so it never brings a stale head into the alignment.
   The mask is sampled at each decision and carried with the block
   (Interface of Itajai-RED, section Sequence alignment and participation).
2. A sender's credit count is zero while ``rst_n`` is low. Each port issues
   its ``INGRESS_CREDITS`` credits, one a cycle, once the logic behind it
   has left reset, starting ``CREDIT_START_DELAY`` (8) ``clk`` edges after
   the first edge that samples ``rst_n`` high (Interface of Itajai-RED,
   section Clocks and resets).
3. A core reset alone does not clear the AXI4-Lite handshake. An access
   accepted before the reset completes when ``s_axil_aclk`` runs again
   (Interface of Itajai-RED, section Clocks and resets).
4. One credit is returned for every two beats dropped by a sideband mismatch,
   because a sender always delivers two beats for each credit (Interface of
   Itajai-RED, section Ingress).
5. Budgets on ``clk`` ports count from the mean clock arrival at the port
   registers, and the clock insertion delay to those registers is a
   requirement handed to switch integration (section Port budgets above).
