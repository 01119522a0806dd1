thornback-nlpt interface
========================

The macro ``nlpt`` takes 16 symbols per ``clk`` cycle on its west edge and
returns them, with the predicted nonlinear phase removed, 49 cycles later on
its east edge. It exchanges exact powers with the instances north and south of
it, and an APB slave on ``pclk`` gives access to its adaptation. The function
and the pipeline are in *thornback-nlpt specification*.

Top ports
---------

N is ``SHORT_HALF_LENGTH`` (9), S the number of scan chains (9).

==========================  =====  =====  ========================================
port                        dir    clock  function
==========================  =====  =====  ========================================
``clk``                     in            compute clock, 952 ps
``rst_n``                   in     async  compute-domain reset, active low
``pclk``                    in            APB clock, 5 ns
``presetn``                 in     async  APB-domain reset, active low
``sym_in_data[511:0]``      in     clk    lane l in bits 32l+31 to 32l as
                                          {XI, XQ, YI, YQ}, lane 0 earliest
``sym_in_valid``            in     clk    the group on ``sym_in_data`` is valid
``sym_out_data[511:0]``     out    clk    rotated symbols, same layout, zero
                                          when ``sym_out_valid`` is low
``sym_out_valid``           out    clk    valid of the group that leaves
``north_pwr_out[10N-1:0]``  out    clk    field i: P of lane i
``south_pwr_out[10N-1:0]``  out    clk    field i: P of lane 16-N+i
``north_pwr_in[10N-1:0]``   in     clk    field i: P of the symbol N-i
                                          positions before lane 0
``south_pwr_in[10N-1:0]``   in     clk    field i: P of the symbol i+1
                                          positions after lane 15
``apb_psel``                in     pclk   APB select
``apb_penable``             in     pclk   APB enable (access phase)
``apb_pwrite``              in     pclk   1 for a write
``apb_paddr[11:0]``         in     pclk   byte address, bits 1:0 ignored
``apb_pwdata[31:0]``        in     pclk   write data
``apb_prdata[31:0]``        out    pclk   read data, zero unless
                                          ``apb_pready`` is high on a read
``apb_pready``              out    pclk   transfer ends at the next edge
``apb_pslverr``             out    pclk   error, valid with ``apb_pready``
``scan_en``                 in            1 in scan shift, 0 in function
``scan_in[S-1:0]``          in            chain inputs; chain S-1 is ``pclk``
``scan_out[S-1:0]``         out           chain outputs
==========================  =====  =====  ========================================

Each field of a power port is 10 bits, field i in bits 10i+9 to 10i. Field i
of a power output holds, after edge T0+3 of a group, the exact power of that
symbol, zero for an invalid group. A power input is taken at edge T0+4 of the
group. Every output port comes from a register that reset clears.

Symbol timing
-------------

A group is taken at edge s when ``sym_in_valid`` is high and the compute
domain is out of reset. Its rotated symbols and a high ``sym_out_valid`` are
on the outputs from edge s+49 to edge s+50. In every other cycle
``sym_out_valid`` is low and ``sym_out_data`` is zero. Throughput is one group
per cycle with no stall, and any pattern of ``sym_in_valid`` is accepted.

Tile ports
----------

``nlpt_tile`` is instantiated 16 times without parameter overrides; instance
``g_lane[l].u_tile`` serves lane l. Times are edges of the group that the tile holds
at T0 = s+36.

========================  =====  ===========================================
port                      dir    function
========================  =====  ===========================================
``clk``                   in     compute clock
``tile_reset``            in     synchronous reset, active high, from the last
                                 level of the top's reset tree
``scan_en``               in     scan shift enable
``scan_in``               in     chain input
``scan_out``              out    chain output
``sym_in[31:0]``          in     the lane's symbol, SRAM read data, taken at T0
``valid_in``              in     its valid, taken at T0
``pwr_out[9:0]``          out    P of the lane after T0+2, zero when invalid
``pwr_north[10N-1:0]``    in     field i: P of lane l-N+i, taken at T0+5
``pwr_south[10N-1:0]``    in     field i: P of lane l+1+i, taken at T0+5
``taps[12N+11:0]``        in     h0 to hN, field k in bits 12k+11 to 12k,
                                 taken into the tile tap register every edge
``long_term[29:0]``       in     L of the group, taken at T0+6
``ring_sums[63:0]``       in     R0 to R3, field j in bits 16j+15 to 16j,
                                 taken at T0+13
``chain_in[20N+99:0]``    in     chain from the tile to the north, zero at tile 0
``chain_out[20N+99:0]``   out    the tile's chain register
``sym_out[31:0]``         out    rotated symbol after T0+12, zero when invalid
``valid_out``             out    its valid
========================  =====  ===========================================

The top feeds ``pwr_north`` and ``pwr_south`` from its alignment registers
(T0+4) for lanes inside the instance and from its neighbor input port
registers for lanes outside it, and registers ``sym_out`` into its output port
registers at T0+13.

The tile takes a group at edge T0 when ``valid_in`` is high and
``tile_reset`` is low at that edge. The tap register takes ``taps`` at every
edge, and the products of a group read the taps present at its edge T0+5.
Its gradient enters the chain at edge T0+15, where ``chain_out`` takes
``chain_in`` plus the gradient fields of the group that the tile holds at
that stage, or ``chain_in`` alone when no valid group is there.

Tile reset
~~~~~~~~~~

``tile_reset`` is sampled at every ``clk`` edge, and one edge with it high is
a complete reset, so the tile honours a reset of any length from one cycle.
At each edge where ``tile_reset`` is high:

* no group is taken, whatever ``valid_in`` and ``sym_in`` hold;
* every group that the tile holds is dropped;
* ``pwr_out``, ``sym_out``, ``valid_out`` and ``chain_out`` are loaded with
  zero, and ``chain_in`` is not added;
* ``taps`` is still taken into the tap register.

A dropped group, whether it was taken before the reset or was offered during
it, never appears on the outputs again. It gives no further ``pwr_out``,
``sym_out`` or ``valid_out``, and where its gradient would have entered the
chain, ``chain_out`` takes ``chain_in`` alone. The values of ``pwr_north``,
``pwr_south``, ``long_term`` and ``ring_sums`` at the edges where a dropped
group would have taken them have no effect.

A group taken at the first edge with ``tile_reset`` low follows the normal
timing above, and nothing that the tile held before the reset affects its
outputs. Until the first such group reaches them, ``pwr_out``, ``sym_out``
and ``valid_out`` stay zero, and ``chain_out`` takes ``chain_in`` at each
edge.

APB
---

The APB slave runs on ``pclk`` and has registered outputs, so every transfer
has at least one wait state. Addresses are byte addresses of 32-bit words.

=============  ======  ====================================================
address        access  contents
=============  ======  ====================================================
0x000          RW      CONTROL: bit 0 freeze, bit 1 freeze_long, bits 7:4
                       step, bits 12:8 leak; other bits read 0. Reset
                       0x0000_0080
0x004          RO      STATUS: bit 0 the compute reset as seen on pclk
                       at the edge that takes the read (``rst_n`` low at
                       pclk edge t-2 for a read taken at edge t); bits
                       11:8 N; other bits 0
0x100 + 4k     RW      TAP k, k = 0 to N+4: ``acc_k`` sign-extended to 32
                       bits (h0 to hN, then g0 to g3). A write loads
                       ``acc_k`` with ``apb_pwdata[23:0]``, two's
                       complement; bits 31:24 are ignored
=============  ======  ====================================================

A write to STATUS, and any access to another address, ends with
``apb_pslverr`` and has no effect. A TAP read returns bits 31:24 equal to bit
23, so a value read from a TAP, of this instance or another, loads the same
accumulator value when it is written back. Releases 1.1 and earlier ended a
TAP write with ``apb_pslverr``.

CONTROL bit 0 (freeze) holds every accumulator and bit 1 (freeze_long) holds
g0 to g3 alone (*thornback-nlpt specification*, Tap update). freeze_long is
new in release 1.4. Releases 1.3 and earlier ignore bit 1 of a CONTROL write
and read it as 0.

Transfer sequence
~~~~~~~~~~~~~~~~~

The APB side has one state machine, with states IDLE, WAIT and RESPOND, and
the registers ``req`` (a toggle), ``ack_meta`` and ``ack_sync``. The compute
side has ``req_meta``, ``req_sync`` and ``req_seen``. At each pclk edge, in
this order of priority:

1. The APB-domain reset puts every APB register at its reset value: the state
   machine in IDLE, ``req``, ``ack_meta`` and ``ack_sync`` at 0, CONTROL at
   0x0000_0080 (freeze and freeze_long 0, step 8, leak 0), the stored index
   at 0, the TAP write flag at 0 and ``refresh`` set. The compute reset
   as seen on pclk clears ``req``, ``ack_meta`` and ``ack_sync`` and sets
   ``refresh``; a transfer in WAIT then goes to RESPOND with ``apb_pslverr``
   (a refresh goes to IDLE), and the other states go on as below.
2. In RESPOND, ``apb_pready`` is high; the edge ends the transfer and the
   state machine returns to IDLE.
3. In IDLE with ``refresh`` set and no compute reset seen: ``req`` toggles and the state becomes WAIT
   (a refresh transfer). An access waiting meanwhile sees ``apb_pready`` low.
4. In IDLE with ``apb_psel`` and ``apb_penable`` high:

   * CONTROL write: CONTROL takes ``apb_pwdata``, the TAP write flag is
     cleared, ``req`` toggles, WAIT.
   * TAP k read: the index k is stored, the TAP write flag is cleared,
     ``req`` toggles, WAIT.
   * TAP k write: the index k is stored, the tap value takes
     ``apb_pwdata[23:0]``, the TAP write flag is set, ``req`` toggles, WAIT.
   * CONTROL or STATUS read: RESPOND with the data.
   * anything else: RESPOND with ``apb_pslverr``.

   A CONTROL write, TAP read or TAP write while the compute reset is seen on
   pclk goes to RESPOND with ``apb_pslverr`` and no effect. A refresh also
   clears the TAP write flag.
5. In WAIT, when ``ack_sync`` equals ``req``: RESPOND with ``apb_pslverr``
   low (read data from the hold register for a TAP read, 0 for a write); a
   refresh goes back to IDLE and clears ``refresh``.

``ack_meta`` takes ``req_seen`` and ``ack_sync`` takes ``ack_meta`` at every
pclk edge. At each clk edge ``req_meta`` takes ``req``, ``req_sync`` takes
``req_meta`` and ``req_seen`` takes ``req_sync``. When ``req_sync`` differs
from ``req_seen`` before the edge, the edge also copies CONTROL into the
compute-side freeze, freeze_long, step and leak, and the hold register takes
``acc_k`` of the stored index as it stands after the previous edge. Every
transfer, refresh and write alike, captures the tap of the last stored index
(0 after reset). CONTROL, the stored index, the tap value and the TAP write
flag are held while the request is open. The compute reset sets the
compute-side freeze and freeze_long to 0, step to 8 and leak to 0. The
APB-domain reset leaves them as they are until the refresh after it copies
CONTROL's reset value.

When the TAP write flag is set, that edge also loads the tap value into
``acc_k`` of the stored index, in place of the update that the edge would
otherwise give ``acc_k``. The other accumulators take their usual update, or
hold under freeze or, for g0 to g3, under freeze_long, so a TAP write works
whether the LMS is frozen or running.
The taps, the long terms and the readback follow the loaded value at their
usual latency.

In zero-delay simulation, with no clk edge at the same time as a pclk edge, a
transfer started at pclk edge A therefore applies at the third clk edge after
A (c3), and the accumulators see the new freeze, freeze_long, step and leak
from edge c4 on.
A TAP write loads ``acc_k`` at edge c3. The hold register holds ``acc_k``
after edge c2. The transfer reaches RESPOND
at the third pclk edge after c3. In silicon the first synchronizer may resolve
one edge later in either direction, so each of these edges may lie one cycle
later. Software that needs a change at a known group uses freeze.

Requests that meet
~~~~~~~~~~~~~~~~~~

* SRAM read and write: never the same address in one cycle (34 cycles apart).
* An APB access during a refresh waits until the refresh ends, then runs as
  above. A refresh copies the CONTROL value that stood when it started, so a
  CONTROL write that waits for it reaches the compute side, freeze_long
  included, only at the write's own c3.
* An APB access during the APB-domain reset is not answered: ``apb_pready``
  stays low until the reset has ended and the access is taken in IDLE.
* A CONTROL write, TAP read or TAP write during the compute reset, or in
  WAIT when the compute reset arrives, ends with ``apb_pslverr``; CONTROL
  keeps its value if it had been written, and is transferred by the refresh
  after the compute reset ends. A TAP write that had already loaded its
  accumulator before the compute reset arrived leaves nothing, since the
  reset clears every accumulator.
* ``presetn`` in the middle of a TAP write clears both halves of the
  handshake. In zero-delay simulation ``acc_k`` is loaded at c3 if and only
  if ``presetn`` is still high at clk edge c1; otherwise nothing is loaded.
  In silicon that edge may lie one cycle either way, so software writes again
  a TAP whose write got no answer. The access is then treated as any access
  during the APB-domain reset. If the master keeps it, it is taken again
  only after the refresh that follows the reset, which has copied CONTROL's
  reset value (freeze and freeze_long 0) to the compute side, so a warm start
  that relies on freeze or freeze_long writes CONTROL again first.
* A CONTROL change in mid-traffic takes effect for the accumulator update at
  edge c4; groups already in the pipeline use the taps their stage reads.
* A readback during adaptation returns the accumulator after edge c2.
* A TAP write while the LMS runs replaces that edge's update of ``acc_k``
  alone; the next edge updates the loaded value as usual.
* A TAP write to g0 to g3 while freeze_long holds them loads ``acc_k`` at c3
  as at any other edge. From c4 on ``acc_k`` keeps the loaded value for as
  long as freeze_long stays 1.
* With freeze and freeze_long both 1, every accumulator holds, as with freeze
  alone. The two bits travel in one transfer and change together at its c3,
  so a CONTROL write that clears freeze and keeps freeze_long lets h0 to hN
  update from c4 on while g0 to g3 go on holding at every edge.
* The compute reset alone clears the compute-side freeze_long with the
  accumulators, while CONTROL keeps bit 1. The refresh after the reset copies
  it back at the refresh's c3, and g0 to g3 hold again from its c4. Until
  then they update as without freeze_long, but they stay zero. The refresh
  starts within four pclk periods of the rise of ``rst_n`` (five in silicon)
  and applies three clk edges later, long before edge s+68, at which the first group taken
  after the reset can move an accumulator.
* The APB-domain reset sets CONTROL to its reset value, freeze_long 0
  included. The compute-side freeze_long keeps its value until the refresh
  after the reset copies CONTROL at the refresh's c3, and g0 to g3 update
  from its c4 on. When both resets meet, freeze_long is 0 from the compute
  reset on, and the refresh after the later of the two copies CONTROL's
  reset value, so freeze_long stays 0 until the next CONTROL write.
