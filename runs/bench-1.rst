bench-1: first testbench runs on the full RTL, and mutants
==========================================================

The testbench (``tb/red_tb.sv``) was run in Verilator on the full design, 16
tiles and 32 SRAM models, in its twelve configurations. Nine passed. Three
failed on the AXI4-Lite registers:

::

   BENCH FAIL: ... BLOCKS: 106 read before clears plus 10 after, 125 dispatched
   BENCH FAIL: cycle 1292: core reset 1 cycles after a CTRL read: answered after the reset with 00000001, expected the reset value 0
   (reset run) RDATA changed from 1 to 0 while RVALID was high and RREADY low

Diagnosis. A read sampled the registers at its acceptance edge, while a write
accepted at the same edge reached the ``clk`` domain three cycles later, so a
counter cleared together with a read lost the events in between. A held
response was zeroed after a core reset whatever the state of RVALID, which
changed RDATA under RVALID, and a response raised in the last ``axil_clk``
cycle before the clock stopped kept its old data although the master saw it
only after the reset.

Fix. Reads sample the registers in the first ``clk`` cycle after acceptance,
the cycle in which a write accepted at the same edge is applied. RDATA loads
only when RVALID rises, and takes the reset values when ``rst_n`` is low at
that edge. The specification now counts a read's response from the cycle in
which RVALID rises, and the reset run judges by that cycle, sampled at the
``clk`` rate.

.. table:: Bench and mutants through signoff

   ==============================================  ========================  ======================
   check                                           red_tile                  red_top
   ==============================================  ========================  ======================
   lock, design, bench                             PASS (51 s bench)         PASS (63 s bench)
   mutants                                         PASS, 4 survivors, 166 s  PASS, 4 survivors, 631 s
   egress cycles per block (workload)              2.000                     2.000
   ingress to egress (bench)                       30 cycles                 30 cycles
   ==============================================  ========================  ======================

Survivors, which need better tests: tile mutants 2 (the level-4 load of tree A
inverted where it feeds tree B's level-3 shift), 25 (a stuck bit in the
leading-one detector's upper window), 91 and 98 (load inverted on the scale
tree's levels 3 and 4); top mutants 5 (a bit of the renormalizing shift in
the rounding comparison), 14 (a constant bit in the scale floor), 20 (the gate
window counter's decrement) and 103 (``align``'s misaligned condition stuck
at 0).
