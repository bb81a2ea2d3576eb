Interface of the SM register file
=================================

The block ``smrf`` holds the registers of one streaming multiprocessor and delivers
operands to four ALU pipes and one shared SFU pipe. This page gives everything that
can be seen at its ports: the signals, the protocols, the ring-accessible registers,
the two latency contracts and the outcome wherever two requests can meet on one
register or resource. A testbench written from this page alone can check the block.

Data layout
-----------

A warp has 32 threads and each quadrant has eight lanes. Thread ``t`` is in lane
``t mod 8`` and thread group ``g = t div 8``. Every data bus of 256 bits carries one
thread group, with thread ``8g + l`` on bits ``[32l+31:32l]``. An 8-bit mask on a
beat has bit ``l`` for thread ``8g + l``, and a 32-bit op mask has bit ``t`` for
thread ``t``.

A register is named by quadrant, warp (0 to 15) and register number (0 to 31), and
holds 32 values of 32 bits. The quadrants have separate register files. The register
contents are not cleared by any reset.

Ports
-----

All ports except the ring are synchronous to ``clk``. ``<q>`` is the quadrant, 0 to 3.

.. list-table:: Clocks, resets and test
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock, 1.40 GHz (714 ps) in function, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously, minimum length below
   * - ``ring_clk``
     - in
     - 1
     - register ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asserted asynchronously
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in function
   * - ``test_mode``
     - in
     - 1
     - test mode: partition resets come straight from ``rst_n``; 0 in function
   * - ``scan_in``
     - in
     - 40
     - scan chain inputs
   * - ``scan_out``
     - out
     - 40
     - scan chain outputs

.. list-table:: Scheduler of quadrant q (prefix ``sched<q>_``)
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``op_valid``
     - in
     - 1
     - a decoded warp instruction is offered
   * - ``op_ready``
     - out
     - 1
     - the quadrant takes the op at this edge; driven from registers only
   * - ``op_unit``
     - in
     - 1
     - 0 for the ALU pipe, 1 for the SFU pipe
   * - ``op_opcode``
     - in
     - 8
     - passed to the pipe unchanged
   * - ``op_warp``
     - in
     - 4
     - warp
   * - ``op_dst``
     - in
     - 5
     - destination register, passed to the pipe
   * - ``op_src0``, ``op_src1``, ``op_src2``
     - in
     - 5 each
     - source registers
   * - ``op_src_en``
     - in
     - 3
     - bit i enables source i; an SFU op uses source 0 only and ignores bits 2:1
   * - ``op_reuse``
     - in
     - 3
     - bit i marks source i for the reuse latch (final revision; ignored in the base)
   * - ``op_mask``
     - in
     - 32
     - active threads, passed to the pipe

.. list-table:: ALU pipe of quadrant q (prefix ``alu<q>_``)
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``opd_valid``
     - out
     - 1
     - one thread group of operands
   * - ``opd_ctrl``
     - out
     - 27
     - ``{opcode[26:19], warp[18:15], dst[14:10], group[9:8], mask[7:0]}``
   * - ``opd_a``, ``opd_b``, ``opd_c``
     - out
     - 256 each
     - sources 0, 1 and 2; a disabled source reads as zero
   * - ``res_valid``
     - in
     - 1
     - one thread group of a result
   * - ``res_warp``
     - in
     - 4
     - warp
   * - ``res_dst``
     - in
     - 5
     - destination register
   * - ``res_group``
     - in
     - 2
     - thread group
   * - ``res_mask``
     - in
     - 8
     - threads written
   * - ``res_data``
     - in
     - 256
     - values

.. list-table:: SFU pipe (prefix ``sfu_``)
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``req_valid``
     - out
     - 1
     - one thread group of an SFU operand
   * - ``req_ready``
     - in
     - 1
     - the pipe takes the beat at this edge
   * - ``req_ctrl``
     - out
     - 29
     - ``{quadrant[28:27], opcode[26:19], warp[18:15], dst[14:10], group[9:8], mask[7:0]}``
   * - ``req_data``
     - out
     - 256
     - source 0 values, zero when source 0 is disabled
   * - ``rsp_valid``
     - in
     - 1
     - one thread group of an SFU result
   * - ``rsp_ready``
     - out
     - 1
     - driven from registers only
   * - ``rsp_tag``
     - in
     - 21
     - ``{quadrant[20:19], warp[18:15], dst[14:10], group[9:8], mask[7:0]}``
   * - ``rsp_data``
     - in
     - 256
     - values

.. list-table:: Memory pipe (prefix ``mem_``)
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``ld_valid``
     - in
     - 1
     - one thread group of load data
   * - ``ld_ready``
     - out
     - 1
     - driven from registers only
   * - ``ld_tag``
     - in
     - 21
     - same fields as ``sfu_rsp_tag``
   * - ``ld_data``
     - in
     - 256
     - values

.. list-table:: Register ring (prefix ``ring_``, clock ``ring_clk``)
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``in_valid``
     - in
     - 1
     - a ring packet is offered
   * - ``in_ready``
     - out
     - 1
     - driven from registers only; low while ``ring_rst_n`` is low
   * - ``in_data``
     - in
     - 48
     - packet
   * - ``out_valid``
     - out
     - 1
     - a packet is offered to the next node
   * - ``out_ready``
     - in
     - 1
     - the next node takes it at this edge
   * - ``out_data``
     - out
     - 48
     - packet

A ready output is the AND of at most a few registers (for example the quadrant's own
ready and its clock root's state), with no path from an input port. The scan chains
are bits 8q to 8q+7 for quadrant q, 32 to 35 for the SFU partition, 36 to 38 for the
top's core-clock chains and 39 for the top's ring-clock chain, which shifts on
``ring_clk``.

Every handshake follows one rule: a transfer happens at a rising edge where valid and
ready are both high. A valid that is high is held, with its data, until the transfer.
Ready may be high without valid, but a valid must not wait for its ready. A stopped
quadrant raises ``op_ready`` only after it has seen ``op_valid``, so a scheduler that
waits for ready before it offers an op hangs.

Scheduler interface
-------------------

An op is accepted at the edge where ``op_valid`` and ``op_ready`` are both high. The
scheduler keeps ALU ops to one quadrant at least four edges apart, because an ALU op
occupies its ALU pipe for four cycles. SFU ops may come in any cycle where
``op_ready`` is high, including between ALU ops. ``op_ready`` is low while the
quadrant is in reset, while its clock root is closed, while the quadrant is disabled
in ``CTRL``, and for whole issue slots in which it could not keep the latency bound
below.

Every ALU op produces exactly one result of four beats on its quadrant's ALU result
port, and every SFU op one result of four beats on ``sfu_rsp``.

ALU pipe
--------

The operands of an ALU op leave as four beats on consecutive cycles, groups 0, 1, 2
and 3, with ``opd_ctrl.mask`` carrying that group's eight bits of ``op_mask``. ALU ops
of one quadrant leave in the order in which they were accepted.

The ALU pipe returns the four beats of each result on consecutive cycles, in group
order, in the order of its ops, and never more results than ops sent. It has no ready:
the quadrant takes every beat. At most 62 ALU ops of a quadrant may be outstanding,
each from the edge that loads its group 0 until the edge at which its result's last beat
arrives, which allows about 245 cycles of latency at one op every 4 cycles. More can fire
an assertion in the quadrant and lose results. A result beat that
arrives while no ALU op of that quadrant is outstanding, or while the quadrant is in
reset, is dropped.

SFU pipe
--------

Each SFU op leaves on ``sfu_req`` as four beats, groups 0 to 3, sent back to back:
once group 0 has been taken, ``req_valid`` stays high until group 3 has been taken.
``req_ctrl.quadrant`` names the quadrant that issued it. The ops of one quadrant leave
in the order in which they were accepted. Between quadrants the block takes turns
(round robin) among those that have a whole op waiting.

SFU results may return in any order and after any delay. For each quadrant, the four
beats of a result come in group order and are not interleaved with the beats of
another result for that quadrant. Beats for different quadrants may interleave.
``sfu_rsp_ready`` is high only while every quadrant can take a whole warp register.

Memory pipe
-----------

Load data follows the rules of ``sfu_rsp``: for each quadrant the four beats of a
register come in group order, not interleaved with another register for that
quadrant. ``mem_ld_ready`` is high only while every quadrant can take a whole warp
register.

Write-back
----------

A result (from the ALU, the SFU or a load) writes the threads of its destination
register whose mask bit is 1, and leaves the other threads unchanged. A mask of all
zeros writes nothing. A result takes effect when its last beat (group 3) arrives: an
incomplete result is never seen in part.

Results for one register take effect in the order of their last beats' arrival at the
ports. Two results for one register from different sources whose last beats arrive
fewer than four cycles apart take effect in either order, thread by thread one of the
two values; the scheduler avoids this case. Results from one source always keep their
order.

Latency contracts
-----------------

Operand latency. If an ALU op is accepted at edge ``e``, the ALU output register holds
its group 0 by edge ``e + 7``, so ``opd_valid`` is high for group 0 in the cycle after
that edge at the latest.

Read after write. If the last beat of a result arrives at edge ``t``, every op accepted
at edge ``t + 3`` or later reads the new value. An op accepted earlier reads, for the
whole register, either the value before that result or the value after it.

Write after read. An op accepted at edge ``e`` never sees a result whose last beat
arrives after edge ``e + 8``. The scheduler relies on this for SFU ops, whose operands
may leave much later than their reads.

Put together, an op accepted at edge ``e`` reads each source as the register after
some prefix of its results in order, containing every result whose last beat arrived
by edge ``e - 3`` and none whose last beat arrived after edge ``e + 8``. The same holds
for each source of one op separately.

Slot return. Each quadrant has room for two registers of loads and two of SFU
results. A register takes a place with its group 0 beat and frees it once it has
been written to its bank. If its last beat is taken at edge ``t``, the place counts
as free again for ``mem_ld_ready`` (or ``sfu_rsp_ready``) from the edge given below,
so the ready is high after that edge if every quadrant then has a free place.
``sfu_rsp_ready`` can still be low while the SFU partition's clock is stopped, until
the cycle after a beat is offered.

.. list-table::
   :header-rows: 1

   * - case
     - place free by edge
   * - mask all ones
     - ``t + 14``
   * - any other mask
     - ``t + 24``
   * - a newer result for the same register, from any source, whose last beat
       arrives at edge ``t2`` before that edge
     - ``t2 + 24``, as the older word is written together with the newer one

Reuse bit
---------

In the final revision a source with its ``op_reuse`` bit set may be taken from the
quadrant's reuse latch in place of a bank read. The latch is invalidated by any write
to its register, so the value delivered is always the one defined above, and the bit
changes only how often the banks are read. The base revision ignores the bit.

Register ring
-------------

The ring carries 48-bit packets from node to node. This block forwards every packet
that is not for it after one ``ring_clk`` cycle, and answers the requests addressed to
it.

.. list-table:: Ring packet
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 47:42
     - ``hops``
     - nodes still to pass; a request with 0 is for this node
   * - 41
     - ``response``
     - 0 for a request, 1 for a response
   * - 40
     - ``write``
     - 1 for a write
   * - 39:38
     - ``status``
     - in a response: 0 done, 1 not available, 2 no such register
   * - 37:32
     - ``address``
     - register address
   * - 31:0
     - ``data``
     - write data, or read data in a response

A request with ``hops`` above 0 is forwarded with ``hops`` one lower. A response is
forwarded unchanged. A request with ``hops`` equal to 0 is answered by this node: the
packet leaves as a response with ``hops`` 0, the request's write bit and address,
``status`` set and ``data`` holding the read value (for a write, the data written).

A local access crosses into the core clock by a request and acknowledge handshake. While
``clk`` runs at its functional period, the response leaves within 8 ``ring_clk`` cycles
of the request's acceptance, and ``ring_in_ready`` is low meanwhile. While ``rst_n``
is asserted (as seen in the ring clock), or while the previous handshake is still
returning to idle, a local request is answered at once with status 1 (not available)
and has no effect. At the functional clock a handshake is back at idle two ``ring_clk``
cycles after its response is loaded, so the local requests taken at the next two ring
edges are answered with status 1.

A local access whose handshake is under way when ``rst_n`` falls is answered either
with status 1 or with status 0 and the value read (for a write, the data written). A
read answered with status 0 carries the value from before the reset. In both cases the
reset then returns every register to its reset value, so neither answer leaves an
effect behind.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - read
     - 0x534D0001
     - block code ``0x534D`` in bits 31:16, revision in bits 15:0 (1 base, 2 final)
   * - 0x01
     - ``CTRL``
     - read, write
     - 0x0000001F
     - bits 3:0 enable quadrants 0 to 3; bit 4 enables idle clock gating
   * - 0x02
     - ``STATUS``
     - read
     - \-
     - bits 3:0 clock root of quadrants 0 to 3 open; bit 4 SFU partition root open
   * - 0x04 to 0x07
     - ``ISSUE0`` to ``ISSUE3``
     - read, write
     - 0
     - ops accepted by quadrant 0 to 3, ALU and SFU, wrapping at 2^32; a write sets the count
   * - 0x08
     - ``SFU_ISSUE``
     - read, write
     - 0
     - SFU ops sent on ``sfu_req``, counted when group 3 is taken; a write sets the count

Other addresses answer with status 2, and a write to a read-only register answers with
status 2 and has no effect. A response with status 1 or 2 carries data 0. The register
bits not listed read as 0. A write takes effect before its response leaves. A quadrant
disabled in ``CTRL`` takes no new op, finishes the ops that it already holds, and still
takes loads and SFU results.

Clock gating
------------

Each partition's clock stops after four idle cycles and starts again when work
arrives. Nothing of this is seen at the ports except through ``op_ready``,
``sfu_rsp_ready`` and ``STATUS``: a transfer offered to a stopped partition waits until
its clock runs again, and no transfer is lost. A stopped quadrant raises ``op_ready`` at
the first edge at which ``op_valid`` is high, so it takes the op one edge later than a
running quadrant. ALU result beats are never offered to a stopped quadrant, because its
clock runs while any of its ALU ops is outstanding. With ``CTRL`` bit 4 at 0 the clocks
run at all times.

Resets
------

``rst_n`` (core) and ``ring_rst_n`` (ring) can be asserted alone or together, in any
state and in the middle of any transfer.

.. list-table:: What a reset does
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_n``
     - 64 ``clk`` cycles, and at least 4 ``ring_clk`` cycles
     - every ``clk`` register returns to its reset value, including ``CTRL`` and the
       counters; ops, staged results and credits in flight are dropped; register
       contents in the banks keep their values, except that a write in progress may be
       lost
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - the ring node drops the packet that it holds; ``ring_in_ready`` and
       ``ring_out_valid`` are low from the moment ``ring_rst_n`` falls; a local write
       whose handshake has started may or may not take effect

The ALU, SFU and memory pipes are reset with ``rst_n``: a pipe discards every
outstanding result before ``rst_n`` is released. ``rst_n`` puts the logic in reset as
soon as it falls, and its release passes through a synchronizer and a registered
fan-out. The registers take the reset at the following ``clk`` edges, so the readies and
``sfu_req_valid`` fall by the second ``clk`` edge after ``rst_n`` falls, also at power-on. A transfer taken at those two edges is dropped
with everything else in flight. From then until release the block drives ``op_ready``,
``sfu_rsp_ready`` and ``mem_ld_ready`` low, drops ALU result beats, and sends nothing on
``opd_valid`` and ``sfu_req_valid``. The ready outputs rise within 16
cycles after ``rst_n`` is released. A transfer offered in the first cycle after either
reset ends waits for its ready and is then taken normally.

During ``rst_n`` alone the ring keeps forwarding, and a local request is answered with
status 1. During ``ring_rst_n`` alone the core keeps working.
