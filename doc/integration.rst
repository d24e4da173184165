Integration of Itajai-RED
=========================

Itajai-RED goes into the switch as one hard block, ``red_top``, placed four
times, once for each group of 16 ports. Each copy holds 16 placed copies of
``red_tile`` and 32 SRAM macros, with one supply and one clock input. Its
ports, registers and function are those of Interface of Itajai-RED.

``red_top`` is not signed off. Its figures come from run top-40g, the
routed top of commit 3a61f70 after both rounds of the timing ECO, from its
sign-off by groups and from ``make handoff-views`` on it, and the tile's from
run tile-5, which is signed off (``runs/top-40.rst``). The figures will be
replaced from the released build. Figures that rest on the SRAMs'
typical-only views are marked as estimates.

Views
-----

``make handoff`` writes the views of both levels from their routed databases
into ``build/handoff``, with a generated ``NOTES`` file that names the
databases by checksum, says how each view was written, marks the estimates and
lists the clock arrivals of the section Clocks for every corner. The tile's
views are needed to time the top's netlist, which instantiates ``red_tile``.

.. table:: Hand-off views of each level (``red_top`` shown)

   ==============================  ==============================================================
   file                            contents
   ==============================  ==============================================================
   ``red_top.gds``                 layout, with the 16 tile layouts merged and the SRAM cells
                                   empty, since the kit has no SRAM layout
   ``red_top.lef``                 abstract with outline, pins and obstructions
   ``red_top.v``                   netlist without taps, fill and decap
   ``red_top_SS.lib``, ``_TT``,    timing model of one corner each, written with that corner alone
   ``_FF``
   ``red_top_SS.spef``, ``_TT``,   extraction of the top's own nets, the same in the three files
   ``_FF``                         because the kit has one set of rules
   ``red_top_func.sdc``,           constraints of each mode as read on the routed database at SS
   ``red_top_shift.sdc``
   ``red_top_scan_chains.txt``     order, length and inversion parity of every scan chain
   ==============================  ==============================================================

The Liberty views are written from the functional constraints without the
ports' driving cell, which the model would otherwise count into every arc.
``scan_en`` is left free in them, so that the scan pins keep their checks. The
top's views are timed with the tile's views of the same corner. The top's
SPEF equals the sign-off's extraction of run top-40g line for line, apart
from its date, and the tile's equals that of run tile-5.

Outline and pins
----------------

.. table:: Outlines

   ============  =======================  ========================================
   block         outline (um)             routing
   ============  =======================  ========================================
   ``red_top``   327.456 x 403.920        signals on M2 to M7, supply up to M9
   ``red_tile``  76.032 x 57.240          signals on M2 to M5, supply pins on M5
   ============  =======================  ========================================

Every signal pin of ``red_top`` lies on the die's edge. Offsets below are pin
centres measured from the south-west corner, along y on the west and east
edges and along x on the south and north edges, in run top-40g, as
``flow/handoff/pin_groups.py`` reads them from the hand-off abstract. The
floorplan script fixes the regions, and the pin placer sets the offsets
within them, so these can move by a few tracks in the released build.

.. table:: Pin groups of ``red_top`` (run top-40g)

   ===============  =====  =====  ===============  ====  =============
   group            edge   layer  offset (um)      pins  pitch (um)
   ===============  =====  =====  ===============  ====  =============
   ingress port 0   west   M4     260.460-274.860  151   0.096
   ingress port 1   west   M4     242.124-256.524  151   0.096
   ingress port 2   west   M4     223.692-238.092  151   0.096
   ingress port 3   west   M4     205.356-219.756  151   0.096
   ingress port 4   west   M4     187.020-201.420  151   0.096
   ingress port 5   west   M4     168.684-183.084  151   0.096
   ingress port 6   west   M4     150.252-164.652  151   0.096
   ingress port 7   west   M4     131.916-146.316  151   0.096
   ingress port 8   east   M4     257.580-271.980  151   0.096
   ingress port 9   east   M4     239.244-253.644  151   0.096
   ingress port 10  east   M4     220.908-235.308  151   0.096
   ingress port 11  east   M4     202.476-216.876  151   0.096
   ingress port 12  east   M4     184.140-198.540  151   0.096
   ingress port 13  east   M4     165.804-180.204  151   0.096
   ingress port 14  east   M4     147.468-161.868  151   0.096
   ingress port 15  east   M4     129.036-143.436  151   0.096
   egress           north  M7     168.464-187.664  151   0.128
   AXI4-Lite        south  M5     123.756-133.260  100   0.048 or more
   ``clk``          south  M5     163.308          1
   ``rst_n``        south  M5     164.748          1
   scan             south  M5     167.820-174.252  65    0.048 or more
   ===============  =====  =====  ===============  ====  =============

Within a group the pins follow the order of their names, from the lower
offset up, but where a group passes a supply strap the pin placer set a few
pins at half the pitch and out of that order (in run top-40g
``s_axil_wdata[10]`` to ``[21]``, ``s_axil_rdata[3]`` to ``[13]``,
``scan_in[14]`` to ``[23]`` and ``scan_out[27]`` to ``[31]``); the abstract
gives every pin's place. An ingress port runs ``ing_valid[p]``, ``ing_data[128p]`` to
``ing_data[128p+127]``, ``ing_side[21p]`` to ``ing_side[21p+20]`` and
``ing_credit[p]``. Egress runs ``egr_valid``, ``egr_ready``, ``egr_data[0]``
to ``egr_data[127]`` and ``egr_side[0]`` to ``egr_side[20]``. The AXI4-Lite
group starts with ``s_axil_aclk`` and ``s_axil_aresetn``, followed by the
write address, write data, write response, read address and read data
channels. Scan runs ``scan_en``, ``scan_in[0]`` to ``scan_in[31]`` and
``scan_out[0]`` to ``scan_out[31]``. Pins are 0.084 x 0.024 um on M4, 0.024 x
0.084 um on M5 and 0.032 x 0.069 um on M7. Gaps wider than the pitch are where
a pin was kept clear of a supply strap.

The supply pins are the M9 straps, 1.6 um wide over the whole height of the
die, 26 for each net at a pitch of 12.5 um for each. The left edges of the
VSS straps lie at ``x = 2.2 + 12.5k`` um and those of the VDD straps at ``x =
5.8 + 12.5k`` um. The abstract also lists the rails' and lower straps' ends on
M1, M2, M6 and M8 at the die's edges.

The abstract obstructs M1 to M9 over the whole outline, so no switch wire may
cross the block. The switch reaches the block's signal pins at the edge on the
pin's layer and its supply from above M9. Wire ends reach up to 0.022 um
beyond the south and north edges (M1, M2, M5 and M9), which abutting layout
must allow for.

Inside, tiles 12 to 15 stand at the south edge and tiles 8 to 11 above them,
mirrored about x, tiles 0 to 3 and 4 to 7 in the same columns north of the
spine. The 16 64x256 SRAMs form two rows of the spine between y = 133.92 and
269.28 um, with the 16 64x21 SRAMs in the band between the rows. Plan of
Itajai-RED, section Floorplan, gives the derivation.

Clocks
------

``clk`` is the only clock input. The block's port budgets count from its
registers, so the switch must clock its own registers on these ports at the
time at which ``clk`` reaches the block's port registers. That insertion
delay, from the ``clk`` pin to the mean arrival at the port registers, is the
requirement handed to the switch.

.. table:: ``clk`` insertion from the pin (run top-40g, routed)

   ======  ==================  =================  ===================  =======================
   corner  port registers,     port registers,    every register,      every register, with
           mean                earliest, latest   mean                 sign-off's driver
   ======  ==================  =================  ===================  =======================
   SS      620.9 ps            606.2, 664.1 ps    634.3 ps             644.5 ps
   TT      482.6 ps            459.4, 520.3 ps    493.9 ps             500.5 ps
   FF      401.1 ps            370.4, 436.7 ps    411.6 ps             416.3 ps
   ======  ==================  =================  ===================  =======================

All but the last column were measured by ``make handoff`` on run top-40g's
routed database (``flow/handoff/clocks.tcl``, in each corner's Liberty
session). Each session loads one corner, the hand-off's extraction, which is
the sign-off's, and the functional constraints without drivers, so ``clk``
starts as an ideal edge at the pin. A register's arrival is taken midway
between its early and late arrival, as the sign-off takes it. The port
registers are the 2,578 flip-flops that paths from or to the ``clk`` ports
start or end at (2,416 in the ingress edge, 155 in egress, 5 in dispatch, the
reset's first stage and the divider's phase flop), with clock gates and
lock-up latches left out, as the flow's port balance finds them; the
sign-off's clocks check counts the same 2,578 in the functional mode (2,604
in shift) on run top-40g. The last column is the sign-off's mean over every register of
run top-40g, with the constraints' ``BUFx4_ASAP7_75t_R`` driving the pin.
The switch's own driver and wire to the pin add their delay in the same way.

The port budgets count from the register nearest the mean over every
register, 13.4 ps after the port registers' mean at SS. The sign-off holds
the port registers within 50 ps of that mean at every corner; run top-40g
holds them within 29.9 ps at SS, 34.5 ps at TT and 41.1 ps at FF (0 of 2,578
over), and the ``axil_clk`` port registers within 33.1 ps.

.. table:: Port budgets (constraints by mode, the specification's limits)

   =================================================  =====  =========  =================  =================
   ports                                              mode   clock      input max / min    output max / min
   =================================================  =====  =========  =================  =================
   ``ing_valid``, ``ing_data``, ``ing_side``          func   clk        550 / 0 ps
   ``ing_credit``                                     func   clk                           550 / 0 ps
   ``egr_ready``                                      func   clk        450 / 0 ps
   ``egr_valid``, ``egr_data``, ``egr_side``          func   clk                           450 / 0 ps
   ``rst_n``                                          func   clk        500 / 0 ps
   ``scan_en``, ``scan_in``                           func   clk        0 / 0 ps
   ``scan_out``                                       func   clk                           0 / 0 ps
   ``s_axil_*`` inputs                                func   aclk pin   800 / 0 ps
   ``s_axil_*`` outputs, ``s_axil_aclk``              func   aclk pin                      800 / 0 ps
   every port                                         shift  clk        4,000 / 0 ps       4,000 / 0 ps
   =================================================  =====  =========  =================  =================

In both modes the AXI4-Lite ports count from the ``s_axil_aclk`` pin (aclk
pin in the table), against the generated clock on that port, and every other
port counts from the mean arrival at ``clk``'s registers.

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output loaded with
5 fF in the constraints. Uncertainty is 30 ps for setup and 10 ps for hold on
every clock, and cells and nets carry 5% early and late derates, the SRAMs
10%. The functional period of ``clk`` is 1.0 ns, so an ingress input leaves
420 ps inside the block and an egress output 520 ps. The minimum of 0 means
that the switch must hold an input until the block's edge, and that the block
changes an output no earlier than its edge. In the functional mode
``scan_en`` is held at 0 and the setup of paths from ``scan_in`` and to
``scan_out`` is cut, so their zero delays serve the hold checks alone. Run
top-10's sign-off read an earlier version of these constraints, with budgets of
500 ps on the scan ports in the functional mode; run top-40g's read these.

The AXI4-Lite master sees one clock, ``s_axil_aclk``, the block's ``clk``
divided by two. It is high for 0.5 ns of its 2.0 ns period and its rising
edges fall on rising edges of ``clk``. Inside, it is the branch of
``axil_clk``, the output of the divider's clock gate, that leads to the south
edge. The AXI4-Lite budgets count from the ``s_axil_aclk`` pin, the edge
that the master sees.

.. table:: ``s_axil_aclk`` and ``axil_clk`` from the ``clk`` pin (run top-40g, routed)

   ======  =====================  =========================  ======================
   corner  ``s_axil_aclk`` pin    ``axil_clk`` registers,    registers after the
                                  mean                       ``s_axil_aclk`` pin
   ======  =====================  =========================  ======================
   SS      562.2 ps               628.3 ps                   66.1 ps
   TT      416.8 ps               467.4 ps                   50.6 ps
   FF      331.6 ps               373.6 ps                   42.0 ps
   ======  =====================  =========================  ======================

An input is therefore sampled 42.0 to 66.1 ps after the edge leaves the
``s_axil_aclk`` pin, and the block holds that much more delay on its input
paths than a register at the pin would need. These figures were measured in
the same sessions as the ``clk`` insertion.

Resets
------

Both resets are synchronous and active low. Interface of Itajai-RED, section
Clocks and resets, specifies them, and this section repeats what integration
must drive.

.. list-table:: Resets
   :header-rows: 1
   :widths: 16 14 26 44

   * - reset
     - clock
     - minimum length
     - what it does alone
   * - ``rst_n``
     - ``clk``
     - 16 rising edges of ``clk`` (``RESET_MIN_CYCLES``)
     - Clears the buffers, pointers, alignment, tiles, egress FIFO and the
       registers CTRL, MASK and the counters, and stops ``s_axil_aclk``. An
       AXI4-Lite access accepted before it completes when the clock runs
       again.
   * - ``s_axil_aresetn``
     - ``s_axil_aclk``
     - 4 rising edges of ``s_axil_aclk``, which occur only while ``rst_n`` is
       high
     - Clears the slave's handshake and any access in progress, and nothing
       else.

At power-up both resets must be asserted, and ``s_axil_aresetn`` must stay low
for 4 ``s_axil_aclk`` edges after ``rst_n`` rises. Here E0 is the first
``clk`` edge that samples ``rst_n`` low and H0 the first that samples it high
again. Each reset acts at the outputs by the second edge of its clock that
samples it low, and ``s_axil_aresetn`` acts at the first. While ``rst_n`` is
low the block ignores ``ing_valid`` and holds ``ing_credit`` and
``egr_valid`` low. ``s_axil_aclk`` gives no rising edge after E0, and its
first rising edge after the reset is at H0+1. The AXI4-Lite ready outputs
are high again after the first ``s_axil_aclk`` edge that samples
``s_axil_aresetn`` high, so a transfer can be accepted at the next edge.

Each sender must hold its credit count at zero while ``rst_n`` is low. The
block restarts the credits itself. At H0+8 (``CREDIT_START_DELAY``) every
port raises ``ing_credit`` and holds it high for 63 cycles
(``INGRESS_CREDITS``), one credit a cycle.
The specification defines this restart for ``rst_n`` only.

Power
-----

The block has one supply, VDD, with ground VSS, at the corners' voltages of
0.63 V (SS, 100 C), 0.70 V (TT, 25 C) and 0.77 V (FF, 0 C). It has no power
switch and no retention.

.. table:: Power at full load, TT, bench run workload (run top-40g sign-off, tiles counted)

   ======================================================  ==========  =========
   part                                                    power       estimate
   ======================================================  ==========  =========
   standard cells of the top                               82.3 mW
   32 SRAMs, their typical view and the specification's    149.8 mW    yes
   3.0 and 0.6 mW per macro
   16 tiles, 8.4843 mW each (the tile's own sign-off)      135.7 mW
   total, as the sign-off's power check counts it          367.9 mW    yes
   supply current, VDD and VSS each                        526 mA      yes
   ======================================================  ==========  =========

The current is the total divided by 0.70 V. The sign-off computes power at TT
only, so no SS or FF figure exists. The parts come from the sign-off's power
of each instance (its ``instances.tsv``); each tile instance counts at the
power of the tile's own sign-off run on the same GDS (its ``levels`` check,
run tile-5's build signed off again with the release bars at commit
2ade6f2). Run top-40g's earlier sign-off groups ran without that check and
gave the tiles no power (232.1 mW).

Between collective phases the engine stays clocked and empty. With the
activity of bench runs idle and workload, on the routed netlists and
parasitics of runs top-40g and tile-5, the standard cells of both levels draw
32.165 mW idle and 254.523 mW at full load (``make power-ratio``), a ratio of
12.64% against the specification's 14%. The SRAMs' power comes on top in
both runs, from their typical-only views.

The specification allows 3% static drop on each rail, counted from the bumps.
The engine takes all of it, 0.5% inside a tile and 2.5% in the top's grid,
because the two levels' drops add. The sign-off assumes the bump arrangement
below, with every bump an ideal source, so the drop in the switch's grid above
the bumps and in the package is not part of these figures.

.. table:: Bumps assumed by the sign-off's drop analysis

   =====  ================================  =====  =========================================
   net    centres (um)                      bumps  feed points
   =====  ================================  =====  =========================================
   VDD    x = 12.45 + 37.8i,                50     three M9 straps under each 16 um pad,
          y = 12.96 + 37.8j, i + j even            three points each (450)
   VSS    the same with i + j odd           49     the same (441)
   =====  ================================  =====  =========================================

The 99 bumps form an array of 9 columns and 11 rows on a 37.8 um pitch,
centred on the die, with VDD and VSS alternating along every row and column,
so that each rail has a bump within 13 um of every edge. It replaces the
50 um grid of run top-10. Run tile-5 dropped 0.24% inside the tile. Run
top-40g's sign-off, with the tiles' power counted, drops 2.122% on VSS
(14.9 mV at port 1's 64x21 SRAM) and 2.044% on VDD (14.3 mV at port 12's),
within the top's 2.5%; without the tiles' power it read 2.116% and 2.039%.
Both rest on the SRAMs' estimated power.

Scan
----

Every flop is a scan flop, ``SDFHx1``, whose only output is inverting, so
every chain inverts at each flop. The block has 32 chains, from
``scan_in[i]`` to ``scan_out[i]``. There is no test-mode input. ``scan_en``
high selects the shift path of every flop and is the test enable of every
clock gate, so all gates pass the clock and the divider's gate passes every
``clk`` pulse, and ``axil_clk`` and ``s_axil_aclk`` follow ``clk`` during
shift. Shift runs at 10 ns (100 MHz). With ``scan_en`` low the block runs
its functional clocks.

.. table:: Scan chains (run top-40g)

   ===========================  ===========================================================
   item                         value
   ===========================  ===========================================================
   chains                       32, ``scan_in[i]`` to ``scan_out[i]``
   length                       1,826 shift cycles (27 chains), 1,825 (5 chains)
   one chain                    one tile chain of 1,259 flops first, fed from its
                                ``scan_in``, a lock-up latch, then about 566 top flops
   lock-up latches              34, transparent while their clock is low: a
                                ``DLLx1_ASAP7_75t_R`` after each tile segment, and two
                                ``DLLx2_ASAP7_75t_R`` where a chain passes between ``clk``
                                and ``axil_clk`` flops
   shift                        ``scan_en`` high, ``clk`` at 10 ns
   ===========================  ===========================================================

The chain file of the hand-off gives each chain's order and the inversion
parity after every element. ``make scan-sim-top`` shifted a pattern through
all 32 chains of run top-40g (18,173 top cells, 1,890 shift cycles) and
passed.

What was checked and what was not
---------------------------------

The tile is signed off (run tile-5). Run top-40g was signed off in groups
(``runs/top-40.rst``). It passes placement, macros, grid, routing, LVS,
gatesim (the bench on the netlist), power, IR drop, equiv, rtl, structure,
crossings, size, corners, parasitics, sdc, constrained and exceptions;
clocks (port registers within 29.9, 34.5 and 41.1 ps of the mean at SS, TT
and FF, clock pin slew at most 57.0 ps at TT) and DRC (no marker beyond the
stock blocks' rules on 271 of 1,353 windows) pass as well. These stay open:

* Setup misses by 26.8 ps at SS (38 endpoints: the reset and dispatch
  stages to clock gate copies' enables, the event counters' increments).
* Hold misses by 6.0 ps at TT and 27.1 ps at FF (5 and 67 endpoints), the
  listed ones all port 2's ingress to buffer registers, behind a gate copies'
  clock net that the route drew 61 um longer than needed.
* Slew is over the limit at 68 pins at SS, the gate copies' scan enables
  behind one buffer.

Flat timing of run top-40g (``make flat-timing``) spreads the clock over
134.1 ps across the array at SS and 127.4 ps at FF, against 100 ps, misses
hold from the tiles to the top by 6.1 ps at FF (18 of 240 paths), and meets
setup and hold on every tile-to-tile path at both corners. Every SRAM timing
and power figure, the top's Liberty views at every corner, the supply current
and the drop are estimates, because the SRAMs have a typical-only Liberty
view, read at every corner with 10% derates. The SRAM cells of the GDS are
empty, so nothing inside the SRAMs was checked by DRC or LVS. No ATPG was
run, and no capture mode is constrained beyond the functional one. The
hand-off's Liberty views are not compared against the layout by the
sign-off, and the SDC written at SS holds the reference register of that
corner.

The top's Liberty views carry no arc on the 99 AXI4-Lite data and handshake
pins, because their clock, ``axil_clk``, has no port of the block. The arcs
from ``s_axil_aclk`` to itself are not usable: one of them read -498 ps in
one run and 831 ns in another from the same inputs. The AXI4-Lite interface
must therefore be timed from the budgets and arrivals of section Clocks, or
from the netlist and SPEF. Two of the 32 ``scan_out`` pins carry no arc
either (``scan_out[26]`` and ``[27]`` in run top-40g's views), which was not
looked into.
