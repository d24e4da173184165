Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it and recomputing its budgets. Every finding
was shown with a failing case and is fixed in Plan of Itajai-RED or in
Interface of Itajai-RED. The cover names the bench run or the flow run that
must show the fix.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - 
     - failing case
     - severity
     - fix
     - cover
   * - R1
     - At full rate the edge after a read is a write slot, so beat 1 taken at
       R+2 is the row just written and elements 16 to 31 of every block are
       wrong.
     - high
     - Both beats are captured at R+1, beat 1 into a holding register per
       port. The project's 64x256 model changes its output at every access,
       as the kit's 64x21 model does.
     - bench run workload, on RTL and on the netlist
   * - R2
     - An 18 um band had 375 M4 and 281 M6 tracks for about 1,200 bits
       crossing the centre line, and the SRAMs block M1 to M4.
     - high
     - The band is about 40 um and the rest of the crossing runs on M6 over
       the SRAM rows, with repeaters in the band. The die is about 430 um
       tall.
     - top global route congestion map
   * - R3
     - A gate request registered at R+1 opened the tile gate after the scale
       beats, so the first block after a gap used stale scales, and the
       window closed before the outer tile's last result had passed.
     - high
     - The request leaves with the dispatch decision, is registered on the
       ungated clock at T-3 and opens the gate from T-2 to T+19.
     - bench run idle with the gate window checks (one block after a long
       idle, single blocks, gaps of 1 to 30 cycles)
   * - R4
     - With both resets low and released together, ``axil_clk`` is stopped
       throughout, so the synchronous AXI4-Lite reset never acts.
     - high
     - The AXI4-Lite registers live in the ``clk`` domain and the core
       reset clears them there. The handshake is reset by
       ``s_axil_aresetn`` alone, which must stay low for 4 ``s_axil_aclk``
       edges after ``rst_n`` rises at power-up.
     - bench run reset, bench run axil, four-state simulation
   * - R5
     - Dispatch drives the tile gate requests low in reset, so flops behind
       closed gates see no edge and keep their power-up state.
     - high
     - Every gate enable is forced on in reset, except the divider's, and the
       minimum reset length covers the reset stages to the outer tiles.
     - bench run reset from random and all-ones states, four-state
       simulation
   * - R6
     - One feed point per bump on a 50 um grid gives 2.7% drop at
       1.6 W/mm2 in this kit, above the top's share.
     - high
     - Feed points along the M9 straps under 16 um pads in a checkerboard
       array on a 37.8 um pitch with three straps of the rail under each pad,
       and the 3% shared as 0.5% in the tile and 2.5% at the top.
     - signoff ir at both levels
   * - R7
     - A 78 x 58 um tile holds 2,700 um2 at 59.7% before scan, tree and
       repair add 8 to 24%.
     - medium
     - The outline is sized from the routed area, about 85 x 64 um, and fixed
       at RTL freeze.
     - utilization script on the routed tile
   * - R8
     - Hold buffers for 50 ps of hold on 4,688 SRAM input pins take 13 to
       35% of the top's cell area against a 10% limit.
     - medium
     - The SRAMs are taken off the macro tree and clocked about 40 ps ahead
       of their flops.
     - hold-buffer share script at the top, hold at FF in signoff
   * - R9
     - A second copy of ``GUARD_BITS`` in the top makes every output scale
       wrong once the tile's value changes.
     - medium
     - One constant in ``red_pkg``, read by the tile, the spine and the
       model.
     - bench run workload at ``GUARD_BITS`` 12 and 20
   * - R10
     - Counters on ``axil_clk`` miss one-cycle events between its edges and
       count 15 heads dropped in one decision as one.
     - medium
     - The counters count on ``clk`` by up to 16 a cycle, and AXI4-Lite only
       reads them.
     - bench run errors
   * - R11
     - The outer tiles' 8 x 128 ``ft_lane_in`` pins face channels that may
       hold no cell, and had no driver.
     - medium
     - Tie cells in the spine and the strips, within their Liberty limits,
       with nets over the tiles on M6 or M7.
     - channel check script, signoff structure check at the top
   * - R12
     - A port that rejoins the mask with a head 4,096 or more sequences old
       makes the other heads look stale in serial comparison.
     - note
     - A port joins only at a block boundary with an empty buffer (second
       review, case 1).
     - bench run mask, rejoin after more than 4,096 blocks

A second review of the plan worked the cases below. Each held, since the plan
either left the outcome open or gave a wrong one, and each is now a rule of
the plan.

.. list-table:: Second review
   :header-rows: 1
   :widths: 5 30 17 28 20

   * - 
     - case
     - held
     - fix
     - cover
   * - 1
     - A port rejoins the mask with blocks queued from before it left.
     - yes, the buffer's content on entry was not stated
     - Ports outside the mask discard queued and arriving blocks with their
       credits returned, and join at a block boundary with an empty buffer.
       The mask is sampled at each decision and carried with the block.
     - bench run mask
   * - 2
     - After a core reset the sender and the port disagree on the credits
       held.
     - yes, no credit state was given across a reset
     - The sender's count is zero in reset, and each port returns its 63
       credits as pulses from ``CREDIT_START_DELAY`` cycles after ``rst_n``
       rises.
     - bench run reset
   * - 3
     - A core reset alone clears the AXI4-Lite handshake while a master
       waits for a response, which then never comes.
     - yes, the plan's core reset cleared the whole AXI4-Lite domain
     - The core reset clears the registers only. An accepted
       access completes when ``s_axil_aclk`` restarts.
     - bench run axil, bench run reset
   * - 4
     - Beats dropped by a sideband mismatch never return their credits, so
       the port stalls after 126 dropped beats.
     - yes, the plan returned no credit for them
     - One credit is returned for every two dropped beats, since a sender
       always delivers two beats for each credit.
     - bench run errors
   * - 5
     - Budgets on ``clk`` ports count from the mean clock arrival at the port
       registers, which the switch cannot meet without knowing it.
     - yes, the insertion delay was not handed over
     - The insertion delay at the port registers, for each corner, is a
       requirement handed to switch integration.
     - signoff port budgets at the top, figures from the routed top in runs/

The top's clock distribution built by structure (Plan of Itajai-RED, Clock
tree) was reviewed against the requirements before its first whole run, on
the scripts and on the tree step of trial top-20 (placement parasitics,
before repair). The cases below came out of it. The cover names the report
line or run that must show the fix.

.. list-table:: Clock tree review
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - 
     - failing case
     - severity
     - fix
     - cover
   * - C1
     - The divider's gate of ``axil_clk`` hung on a gate root, with a buffer,
       a tree and a nested gate behind it, so its 71 registers came 160 to
       220 ps after the ``clk`` registers, and ``clk`` to ``axil_clk`` hold
       missed by up to 146.8 ps at SS.
     - high
     - A gate kept whole gets a root of its own, which the region trim
       brings to the spine's registers.
     - ``tree_report`` line for the ``axil_clk`` registers at both corners;
       hold from ``clk`` to ``axil_clk`` at SS and FF
   * - C2
     - The SRAM clock lead was sized at SS only. It shrinks by about 40% at
       FF while the typical-only SRAM view keeps its 50 ps hold, and 877 of
       the 4,688 SRAM input pins missed hold at FF (worst -35.1 ps).
     - high
     - The lead is 100 ps at SS; the tree step's hold repair takes the rest.
     - hold at the SRAM input pins at FF after the tree step and at sign-off
   * - C3
     - One gate drives the enables of about 790 gate copies over the whole
       die, and a copy's clock comes 100 to 170 ps before its registers, so
       the enable distribution has less than a cycle.
     - medium
     - The tree step's slew and setup repair buffer the enable nets; an
       enable register per region is the fallback.
     - worst setup at the gate copies' enable pins after the tree step's
       repair, at SS
   * - C4
     - Tile pins came at 350 ps (inner), 358 ps (outer north) and 378 ps
       (outer south) at SS, with 135 ps of slew at the outer south pins, and
       the tile's view gives one insertion whatever the slew.
     - medium
     - The outer pins are driven by BUFx24.
     - ``tree_report`` slew at the tile pins; flat skew on a routed run
   * - C5
     - The spine's delay line ended on a BUFx4 that drove both 82 um first
       branches (58 ps, 120 ps of slew), and its nets had no wire rule.
     - medium
     - The delay line stands ahead of the trunk's centre buffer, which
       drives the first branches.
     - ``tree_report`` slew at clock buffer and gate clock pins
   * - C6
     - Each strip root carried its own delay line of up to 19 stages.
     - low
     - The stages that all of a strip's roots need are shared ahead of the
       strip's feed buffer.
     - ``cts_tree`` trim lines of the tree step
   * - C7
     - ``tree_report`` failures were caught and printed, and slew was read at
       register clock pins only.
     - medium
     - A report failure stops the tree step, and slew is read at every
       clock buffer and gate clock pin too.
     - tree step log
   * - C8
     - The idle power with about 3,000 gate copies, 1,000 BUFx24 tree
       buffers and the strip delay lines, all clocked while idle, has not
       been measured.
     - medium
     - Measured on the routed top with the bench's idle and workload runs.
     - ``make power-ratio`` on the next routed run
   * - C9
     - A gate that drives no register, only a port, would stop the gate
       copying with a division by zero, and the divider's gate stays whole
       only because a buffer sits on its output.
     - low
     - A gate whose output net has a port or no register stays whole.
     - the tree step of every run (``cts_tree`` whole gate line)

The spine's wider edge columns and the ingress delay cells (Plan of
Itajai-RED, Clock tree, Ingress hold) were reviewed against the requirements
by reading the plan and the scripts and working the cases by hand from the
kit's LEF and Liberty figures. The cases with a fault are below. Cases
worked without one: the 9.0 um column holds its registers, port buffers and
one hold cell an input at about 54% (63% with two), the 10.64 um pair gap
has 222 M5 and 297 M3 tracks for the 521 signal pins of a 64x256's M4 edge,
the SRAM inputs keep about 20 ps of hold at FF from the 100 ps lead, and the
ingress inputs meet hold at SS by about 26 ps.

.. list-table:: Edge column review
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - 
     - failing case
     - severity
     - fix
     - cover
   * - E1
     - A 10.64 um pair gap gives 500 um2 per pair row, and the two ports'
       640 registers each (operand, holding, pairing and one staged block)
       take 467 um2 of it as SDFHx1, so about 350 of them are placed in the
       band, up to 47 um from the SRAMs' write pins.
     - medium
     - Not fixed yet. The operand and holding registers alone fit (37%);
       the pairing and staging registers would get a band region beside
       their pair.
     - run top-33's placed database: cell area in each gap, ``gen_port``
       registers outside it and the write paths' slack at SS (not yet read)
   * - E2
     - The plan's die outline and its pair gap (24 um, ``port_buf`` in the
       gap) are those of the 380 um die first planned, not the 327.456 um
       die that ``macros.tcl`` builds.
     - medium
     - The Ingress hold section gives the built figures (9.0 um columns,
       10.64 um gaps); the Die outline section keeps the first derivation
       and is not yet rewritten.
     - the ``macros:`` line of every floorplan step
   * - E3
     - The plan's ingress hold figures disagreed with each other and with
       the scripts' comments (55, 30, 57 and 75 ps), and by the kit's
       figures a register at the mean is short by only 6 to 12 ps once its
       port buffer is a delay cell.
     - medium
     - The plan quotes run top-31's measured misses before and after the
       repair, where the registers lay up to 79 ps after the mean.
     - ``hold_kinds`` lines of the tree step
   * - E4
     - The capture registers' band (15 ps ahead of the mean, within 15 ps)
       admits a register at the mean, with no lead at all, and 15 ps at SS
       is about 10 ps at FF.
     - low
     - None yet: a narrower band needs finer steps than the 25 ps chain
       stage.
     - ``port_balance`` spread lines
   * - E5
     - HB4xp67_ASAP7_75t_R takes 94 to 124 ps at SS on its falling arc, not
       the 75 ps of its rising one, so three hold cells an input would fail
       ingress setup.
     - low
     - The comment gives both arcs. The repair's cells are not capped per
       input.
     - ingress setup at SS on the routed top
   * - E6
     - A comment in ``port_balance.tcl`` gave the sign-off's port window as
       30 ps, the plan as 50 ps (5% of the period, as the sign-off's report
       states).
     - low
     - The comment gives 50 ps.
     - reading the script
   * - E7
     - A comment in ``cts_repair.tcl`` still spoke of a 5 um column.
     - low
     - Corrected to the 9.0 um column.
     - reading the script
