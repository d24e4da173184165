Interface of Itajai-RED
=======================

Itajai-RED takes one stream of MXINT8 gradient blocks from each of 16 switch
ports and sends one stream of reduced blocks. A block of every participating
port with one sequence number is summed element by element, renormalized to
MXINT8 and sent on egress. This document gives what is seen at the ports and
registers of ``red_top`` and at the pins of ``red_tile``. All numbers that
verification needs are given here, once. The constants named in capitals are
those of the package ``red_pkg``.

Block format
------------

A block is 32 signed 8-bit elements ``m[0..31]``, one E8M0 scale ``e`` and a
13-bit sequence number. The block's value is element ``m[i]`` times
2^(e-127). The scale 255 is NaN.

A block is carried in two 128-bit beats. Beat 0 holds elements 0 to 15 and
beat 1 holds elements 16 to 31, element ``i`` of a beat in bits
``8i+7:8i``. Both beats carry the same 21-bit sideband.

.. table:: Sideband

   ========  ========================
   bits      field
   ========  ========================
   20:8      sequence number
   7:0       scale (E8M0)
   ========  ========================

Function
--------

Let ``G`` be ``GUARD_BITS`` (20). For each element position ``i``, the
participating ports' elements are summed by a 16-input binary tree.

* A leaf of port ``p`` is the value ``m[i] * 2^G`` (``8+G`` bits, signed) at
  the scale ``e_p``. A port that does not participate in the block gives the
  value 0 at scale 0.
* Leaves are paired in port order: level 1 adds ports (0,1), (2,3) and so on,
  level 2 adds the results of (0,1) and (2,3), and so on up to the root.
* At each node the scale is the larger of the two children's scales. Each
  child is shifted right arithmetically by the difference between the node's
  scale and its own, dropping the bits below the LSB (rounding toward minus
  infinity). A shift of 31 or more leaves only sign bits. The two shifted
  children are added with one bit of growth, so a root is ``ROOT_BITS``
  (``8+G+4``) bits wide and exact within that width.
* The root's scale ``e_max`` is the largest scale of the participating ports.
  It is the same for all 32 element positions.

The leading-one position of a root ``r`` is the bit length of ``r`` when
``r`` is zero or positive, and the bit length of ``-r-1`` (the one's
complement) when it is negative. It is 0 for 0 and -1, and at most
``ROOT_BITS-1``. The block's leading-one position ``L`` is the largest over
its 32 roots.

The renormalizing shift is

``s = max(0, L - 7, G - e_max)``

and every root is divided by 2^s and rounded to nearest, ties to even. A
result above 127 is set to 127, and one below -127 is set to -127. The output
scale is ``e_out = e_max - G + s``. The term ``G - e_max`` keeps ``e_out`` at
0 or above: a block whose exact scale would fall below 0 loses the low bits
instead. A shift of ``ROOT_BITS`` or more gives 0.

Special blocks:

* An all-zero sum gives elements 0 and scale ``max(0, e_max - G)``. There is
  no other special case for it.
* If ``e_out`` is above 254, the block is NaN.
* If any participating port's scale is 255, the block is NaN.
* A NaN output block has scale 255 and all 32 elements 0.

The output block carries the sequence number of the blocks that were summed.

Python's ``model/red_model.py`` computes every bit of this and is the
reference where this text is unclear.

Ports of red_top
----------------

.. table:: Ports

   ==================  =====  =====  ===============  ======================================
   port                dir    bits   clock            function
   ==================  =====  =====  ===============  ======================================
   clk                 in     1                       core clock, 1.0 GHz
   rst_n               in     1      clk              core reset, synchronous, active low
   ing_valid           in     16     clk              beat valid, bit ``p`` for port ``p``
   ing_data            in     2048   clk              beat data, port ``p`` at ``128p``
   ing_side            in     336    clk              beat sideband, port ``p`` at ``21p``
   ing_credit          out    16     clk              credit return pulse, one per block
   egr_valid           out    1      clk              egress beat valid
   egr_ready           in     1      clk              egress beat ready
   egr_data            out    128    clk              egress beat data
   egr_side            out    21     clk              egress sideband
   s_axil_aclk         out    1                       AXI4-Lite clock, ``clk`` divided by 2
   s_axil_aresetn      in     1      s_axil_aclk      AXI4-Lite reset, synchronous, active low
   s_axil_awvalid      in     1      s_axil_aclk      write address valid
   s_axil_awready      out    1      s_axil_aclk      write address ready
   s_axil_awaddr       in     8      s_axil_aclk      write byte address
   s_axil_wvalid       in     1      s_axil_aclk      write data valid
   s_axil_wready       out    1      s_axil_aclk      write data ready
   s_axil_wdata        in     32     s_axil_aclk      write data
   s_axil_wstrb        in     4      s_axil_aclk      write byte strobes
   s_axil_bvalid       out    1      s_axil_aclk      write response valid
   s_axil_bready       in     1      s_axil_aclk      write response ready
   s_axil_bresp        out    2      s_axil_aclk      write response, always OKAY (0)
   s_axil_arvalid      in     1      s_axil_aclk      read address valid
   s_axil_arready      out    1      s_axil_aclk      read address ready
   s_axil_araddr       in     8      s_axil_aclk      read byte address
   s_axil_rvalid       out    1      s_axil_aclk      read data valid
   s_axil_rready       in     1      s_axil_aclk      read data ready
   s_axil_rdata        out    32     s_axil_aclk      read data
   s_axil_rresp        out    2      s_axil_aclk      read response, always OKAY (0)
   scan_en             in     1                       scan shift enable, 0 in function
   scan_in             in     32                      scan chain inputs
   scan_out            out    32                      scan chain outputs
   ==================  =====  =====  ===============  ======================================

Ingress
~~~~~~~

Each port is a credit-based stream of beats with no ready signal. A beat is
transferred in every cycle in which its ``ing_valid`` bit is high. A sender
sends one block, two beats, for each credit that it holds. The two beats of a
block are sent beat 0 first and may be separated by idle cycles. Each cycle in
which ``ing_credit[p]`` is high gives port ``p``'s sender one credit.

The buffer of a port holds ``BUF_DEPTH`` (64) blocks, of which
``INGRESS_CREDITS`` (63) are given as credits. One row is kept free so that
equal write and read pointers always mean an empty buffer.

Beats are paired in order. A beat whose sideband differs from that of the
beat held before it is a sideband mismatch: the held (older) beat is dropped
and counted in ``ERR_SIDEBAND``, and the new beat is held in its place. A beat
whose sideband equals the held beat's completes the block. For every two
dropped beats one credit is returned.

A completed block that finds the buffer full is dropped and counted in
``ERR_CREDIT``. No credit is returned for it, since its sender held none.

A credit is returned when a block leaves the buffer: when it is read for a
reduction, dropped by sequence alignment, or discarded because its port does
not participate. A port returns at most one credit a cycle. Credits due in the
same cycle are kept and returned in the following cycles.

Egress
~~~~~~

Egress is a valid/ready stream of beats. A beat is transferred in a cycle in
which ``egr_valid`` and ``egr_ready`` are both high. Beat 0 of a block is sent
first. While ``egr_valid`` is high, ``egr_data`` and ``egr_side`` are stable
and ``egr_valid`` stays high until the beat is taken. ``egr_side`` holds the
output sequence number and scale on both beats. With ``egr_ready`` held high
the engine sends one block every 2 cycles at full rate.

The engine holds up to ``EGRESS_FIFO_BLOCKS`` (16) finished or in-flight
blocks. It dispatches a reduction only when the egress FIFO has room for it,
counting every block in flight.

Sequence alignment and participation
------------------------------------

A port takes part in reductions when its bit in ``MASK`` is set and it has
joined. A port leaves at once when its mask bit is cleared. It joins once its
mask bit is set, its buffer is empty and no beat 0 is held, so that it joins
at a block boundary with no old blocks. While a port does not take part, its
buffered blocks are discarded at up to one every 2 cycles, completed blocks
that arrive are not written, and a credit is returned for each.

With ``CTRL.enable`` set and at least one port taking part, the alignment
waits until every taking-part port has a block at the head of its buffer. It
then compares their sequence numbers in 13-bit serial arithmetic, against the
head of the lowest-numbered taking-part port: for each port ``d_p`` is
``(seq_p - seq_ref) mod 8192`` read as a signed 13-bit number. If all ``d_p``
are 0, the blocks are reduced together. Otherwise every head whose ``d_p`` is
below the largest is dropped, each counted once in ``ERR_SEQUENCE``, and the
alignment waits again. The participation mask is sampled at each decision and
carried with the reduction.

A decision is made every 2 cycles at most. The mask and enable seen by a
decision are those of the ``clk`` cycle in which it is made.

Clearing ``CTRL.enable`` stops new decisions. Reductions already dispatched
are completed and sent. Ingress goes on filling the buffers, and credits are
returned only as blocks leave them.

Registers
---------

Registers are reached over AXI4-Lite at byte addresses. The low two address
bits are ignored. A read of an address not listed returns 0. A write to it is
ignored. Every response is OKAY.

.. table:: Register map

   =======  ================  ======  ========  =================================================
   address  name              access  reset     contents
   =======  ================  ======  ========  =================================================
   0x00     CTRL              RW      0         bit 0: enable
   0x04     MASK              RW      0         bits 15:0: participation mask, bit ``p`` port ``p``
   0x08     STATUS            RO      0         bits 15:0: ports taking part; bit 16: busy
   0x0C     ERR_CREDIT        WC      0         blocks dropped for want of buffer space
   0x10     ERR_SIDEBAND      WC      0         beats dropped by a sideband mismatch
   0x14     ERR_SEQUENCE      WC      0         heads dropped by sequence alignment
   0x18     BLOCKS            WC      0         reductions dispatched
   =======  ================  ======  ========  =================================================

RW registers take the bytes whose ``s_axil_wstrb`` bit is set, and a write
to an RO register is ignored. Unused bits read 0. The WC counters are 32 bits
wide and wrap at 2^32. Any write to a counter's address clears it, whatever
the data and strobes, and a read leaves it unchanged. Busy is set while any
dispatched block has not been sent on egress in full.

The counters count in the ``clk`` domain and can add up to 16 in one cycle.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. table:: Outcomes of colliding requests

   ============================================================  ==========================================================
   requests                                                      outcome
   ============================================================  ==========================================================
   AXI4-Lite write and read of one register accepted together    the read returns the value from before the write
   counter clear and an increment in the same ``clk`` cycle      the counter holds that cycle's increment (clear, then add)
   write to CTRL or MASK and an alignment decision in one cycle  the decision uses the old value if the write takes effect
                                                                 in that cycle, the new one afterwards
   SRAM write and read of one port                               never meet: writes use even cycles, reads odd ones
   credit return and an arriving beat on one port                independent, both take effect
   several credits due on one port in one cycle                  each is returned, one a cycle
   ============================================================  ==========================================================

The slave has at most one write and one read in progress. ``AWREADY`` and
``WREADY`` may be given in either order. A write's effect on a register is
visible to a read accepted after its ``BVALID``.

Clocks and resets
-----------------

``s_axil_aclk`` is ``clk`` divided by 2, high for one quarter of its period,
with its rising edges on rising edges of ``clk``. The AXI4-Lite master uses it.
It stops while ``rst_n`` is low.

In this section E0 is the first ``clk`` edge that samples ``rst_n`` low, and
H0 the first that samples it high again. A'0 is the first ``s_axil_aclk``
edge that samples ``s_axil_aresetn`` high. Later edges count on from these,
so E1 is the ``clk`` edge after E0 and A'1 the ``s_axil_aclk`` edge after
A'0.

``rst_n`` is the core reset. It must be held low for at least
``RESET_MIN_CYCLES`` (16) rising edges of ``clk``. It clears the buffers,
pointers, alignment, tiles, egress FIFO and the registers (CTRL, MASK and the
counters). It does not clear the AXI4-Lite handshake, so an access accepted
before the reset completes once ``s_axil_aclk`` runs again. A write whose
address and data are both accepted at or before E0 is applied and then
cleared by the reset, and a write whose second half is accepted after the
reset takes effect. For a read, count ``clk`` edges from the
``s_axil_aclk`` edge A that accepts it. The read returns the register's reset
value if E0 is A or A+1. If E0 is A+2, the edge that raises ``RVALID``, or a
later edge, the response keeps the value from before the reset, even where
the master sees it only after the reset.

``s_axil_aresetn`` is the AXI4-Lite reset. It must be held low for at least 4
rising edges of ``s_axil_aclk``, which only occur while ``rst_n`` is high. It
clears the slave's handshake state and any access in progress, and nothing
else. A write whose address and data were both accepted before the first edge
that samples ``s_axil_aresetn`` low takes effect, and only its response is
dropped. A write of which only the address or only the data was accepted has
no effect. Both resets must be asserted at power-up, and ``s_axil_aresetn``
must then stay low for 4 ``s_axil_aclk`` edges after ``rst_n`` rises.

No port accepts a transfer while the logic behind it is in reset. Each reset
takes effect at the outputs by the second edge of its clock that samples it
low. While ``rst_n`` is low, ``ing_valid`` is ignored, and ``ing_credit`` and
``egr_valid`` are low from E1 until the reset ends. The phase flop of the
``s_axil_aclk`` divider is cleared at E0 from the ``rst_n`` pin itself, so
``s_axil_aclk`` gives no rising edge after E0 until the reset ends. Its
first rising edge after the reset is at H0+1, and an access at that edge is
handled normally. The credits restart at H0+8, as given below.

``s_axil_aresetn`` is not registered and acts at the edge that samples it.
``AWREADY``, ``WREADY``, ``ARREADY``, ``BVALID`` and ``RVALID`` are low after
the first ``s_axil_aclk`` edge that samples it low. The three ready outputs
are high again after A'0, so a master that raises ``AWVALID``, ``WVALID`` or
``ARVALID`` after A'0 has its transfer accepted at A'1.

A sender's credit count is zero at reset. Each sender clears its count while
``rst_n`` is low and sends nothing until it has a credit. At H0+8, the eighth
``clk`` edge after H0 (``CREDIT_START_DELAY``), every port raises
``ing_credit`` and holds it high for 63 cycles (``INGRESS_CREDITS``), one
credit a cycle.

Pins of red_tile
----------------

``red_tile`` reduces elements ``t`` and ``t+16`` of every block. The tile
instance ``k`` holds element position ``k``. Tiles 0 to 3 and 8 to 11 are
inner tiles, next to the spine. Tile ``k+4`` is the outer tile beyond inner
tile ``k``, and its inputs and outputs pass through the inner tile's
feedthrough registers, one cycle each way.

.. table:: Tile pins

   ============  ====  =====  ==========================================================
   pin           dir   bits   function
   ============  ====  =====  ==========================================================
   clk           in    1      core clock
   rst_n         in    1      core reset, synchronous, active low
   lane_in       in    128    own element of each port, port ``p`` at ``8p``
   ft_lane_in    in    128    outer tile's lanes
   ft_lane_out   out   128    ``ft_lane_in`` one cycle later
   bcast_in      in    66     scale broadcast
   bcast_out     out   66     ``bcast_in`` one cycle later
   bmax_in       in    6      block leading-one position ``L``
   bmax_out      out   6      ``bmax_in`` one cycle later
   gate_in       in    1      gate request, one cycle per block
   gate_out      out   1      ``gate_in`` one cycle later
   res_out       out   8      own results, element ``t`` then ``t+16``
   lead_out      out   5      largest leading-one position of the two roots
   ft_res_in     in    8      outer tile's results
   ft_lead_in    in    5      outer tile's leading-one position
   ft_res_out    out   8      ``ft_res_in`` one cycle later
   ft_lead_out   out   5      ``ft_lead_in`` one cycle later
   scan_en       in    1      scan shift enable
   scan_in       in    2      scan chain inputs
   scan_out      out   2      scan chain outputs
   ============  ====  =====  ==========================================================

The scale broadcast carries 8 scales a cycle. Bits ``8j+7:8j`` hold the scale
of port ``8h+j``, bit 64 is ``h`` and bit 65 is valid. A port that does not
take part is sent with scale 0 and lane value 0.

Tile schedule
~~~~~~~~~~~~~

The tile is a pipeline of fixed latency with no stall. Cycle ``T`` is the one
in which ``lane_in`` carries beat 0's elements. All other cycles count from
it, at the tile's own pins.

.. table:: Tile schedule

   ===============================  ===========================================
   cycle                            pins
   ===============================  ===========================================
   ``T - TILE_GATE_LEAD`` (T-3)     ``gate_in`` high
   ``T - 2``                        ``bcast_in`` valid, ``h`` = 0
   ``T - 1``                        ``bcast_in`` valid, ``h`` = 1
   ``T``                            ``lane_in``: element ``t`` of each port
   ``T + 1``                        ``lane_in``: element ``t+16`` of each port
   ``T + TILE_LEAD_LAT`` (T+9)      ``lead_out`` valid
   ``T + TILE_BMAX_LAT`` (T+13)     ``bmax_in`` must hold ``L``
   ``T + TILE_RES_LAT`` (T+16)      ``res_out``: result element ``t``
   ``T + TILE_RES_LAT + 1``         ``res_out``: result element ``t+16``
   ===============================  ===========================================

Blocks may follow each other every 2 cycles. ``lead_out`` and ``res_out``
are 0 in cycles that carry no result. An outer tile sees every input one cycle
after the inner tile, and its outputs reach the spine one cycle after its own
schedule, so two cycles after the inner tile's.

The tile's clock is gated at its root. ``gate_in`` opens the gate for the
block's whole passage, including the outer tile's last result through the
feedthrough registers, and the tile is clocked by no edge while it is idle
apart from the gate's own register and counter.
