Integration notes
=================

The SM register file ``smrf`` is a hardened block with four quadrant partitions and one
SFU partition, built on ASAP7 for 1.40 GHz and placed once in each of the 48 SMs. It
routes on M1 to M7 (the partitions on M1 to M5), and its supply pins are the M7 straps
that cover it. Its ports, protocols and registers are specified in the *Interface of the
SM register file*, and its design in *SM register file and operand collector*. These notes
give what the SM integration needs on top of that: where the block's pins are, what it
expects of its neighbours, and which views are handed over.

Revisions
---------

Two revisions are handed over. The base revision ignores ``op_reuse``, and the final
revision adds the operand reuse latch. ``ID`` reads revision 1 for the base and 2 for the
final revision. The final revision keeps the base revision's outline, partition shapes,
macro placement and every pin, so it drops into the same place in the SM without changes
around it. This is checked at every level against the base revision's routed layout:

.. list-table::
   :header-rows: 1

   * - level
     - ports, pin shapes, pin order and outline
     - macros (name, place, orientation)
   * - ``smrf``
     - kept: sign-off frozen check, F16 against P26 (4 of 4 kinds)
     - 5 of 5 partitions kept (``make macro-placement``, F16 against P26)
   * - ``smrf_quad``
     - kept: sign-off frozen check, final Q19 against base Q19 (4 of 4 kinds)
     - 16 of 16 banks kept (final Q19 against base Q19)
   * - ``smrf_sfu``
     - open in a ``tool:`` row: the final SFU column's DEF is the base one byte for
       byte (S17), which the frozen check refuses as its own start; the own check
       finds the outline, rows and all 2,832 pins equal
     - 16 of 16 FIFO macros kept (S17 in both revisions)

Placing the block
-----------------

The tables below are generated from the hand-off views by ``make integration-tables``
(after ``make handoff`` for both revisions), so that they follow the layout. The outline
is expected to shrink, and every figure in them is then refreshed in the same way. The
pin files in the hand-off views list every signal pin with its edge, its order on that
edge (counted from the south-west corner, counter-clockwise), its layer and its centre,
and they are what the SM floorplan places against.

.. include:: integration_layout.rst

Port budgets count from the mean arrival of ``clk`` at the block's registers. The clock
arrival table gives that mean for each level, counted from its own clock pin. Inputs are
timed with a ``BUFx2_ASAP7_75t_L`` driver and outputs with a 5 fF load, and every port
has a 0 ps minimum delay. Every port has a buffer inside the block. ``scan_in[39]`` and
``scan_out[39]`` belong to the ring-clock chain and are timed against ``ring_clk``.

Power and IR drop
-----------------

The chip grid lands on the M7 straps listed above. The supply pins also have M1, M2 and
M6 shapes along the west and east die edges, where the block's own rails and M6 straps
end, and the power grid plan connects nothing to them. The static IR drop limit inside
the block is 3% of the supply per rail, counted from the M7 pins: 1.0% in the top's grid
and 2.0% in each partition (*SM register file and operand collector*, Power grid and IR
drop). Whatever drop the chip allows from its bumps to a cell, the SM's grid down to the
M7 straps must fit in the rest. If the chip allows 5% in all, that rest is 2% (14 mV of
the 0.7 V typical supply).

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final
     - run
   * - block power at the typical corner, sustained workload
     - 692.3 mW
     - 707.0 mW
     - whole sign-off runs of P26 (150f2be) and F16 (383cafd)
   * - power of one partition (quadrant, SFU column)
     - 132.3 mW, 152.3 mW
     - 135.8 mW, 152.3 mW
     - whole sign-off runs of Q19 (238da95, 773994e) and S17 (c6299df)
   * - standard-cell power at full load, idle share
     - 235.8 mW, 4.3%
     - 250.0 mW, 4.1%
     - own power check on P26 and F16 with their partitions (248f5b8)
   * - static IR drop in a partition, worst rail
     - 0.66% (quadrant), 1.10% (SFU column)
     - 0.60% (quadrant), 1.10% (SFU column)
     - whole sign-off runs of Q19 and S17
   * - static IR drop in the top's grid, worst rail
     - 0.570%
     - 0.570%
     - own check ``make top-ir`` on P26 and F16

The sign-off command's own IR check at the top stays open in a ``tool:`` row, because
it feeds each partition's power into one terminal at its centre. The own check spreads
each partition's current over its M5 supply pins instead.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - function
     - shift
     - notes
   * - ``clk``
     - 714 ps (1.40 GHz)
     - 10 ns
     - enters at the north edge (pin table above)
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - asynchronous to ``clk``, with its own small tree at the north edge
   * - ``rst_n``
     - at least 64 ``clk`` cycles and at least 4 ``ring_clk`` cycles
     - held high
     - asserted asynchronously, released through a synchronizer
   * - ``ring_rst_n``
     - at least 4 ``ring_clk`` cycles
     - held high
     - asserted asynchronously, released through a synchronizer

The two resets may be asserted alone or together, in any state. The ALU, SFU and memory
pipes are reset with ``rst_n`` and must discard their outstanding returns within its 64
cycles. The readies fall by the second ``clk`` edge after ``rst_n`` falls and rise within
16 cycles of its release. The lengths are derived in *SM register file and operand
collector*, Minimum lengths.

Each partition's tree sits behind its clock pin, and the top balances its own registers
to the partitions'. The SM's tree should therefore balance the block against its
neighbours by the mean arrival in the clock arrival table, or by the arcs of the timing
views, which carry the same insertion.

Idle clock gating
-----------------

Each partition has a clock-gate root at the die centre. A root closes after 4 consecutive
idle cycles of its partition and opens again when work arrives at the block's ports, so
nothing of it is seen outside except through ``op_ready``, ``sfu_rsp_ready`` and
``STATUS``. The roots are held open while a partition is in reset and for 4 cycles after,
and at all times while ``CTRL`` bit 4 is 0. The SM needs no gating of its own around the
block, and the idle share of standard-cell power above is measured with the roots working.

Scan and test modes
-------------------

The block is full scan, with 40 chains whose bits and lengths are in the scan chain table
above. Every chain is shifted at 100 MHz with ``scan_en`` and ``test_mode`` at 1, and
chain 39 shifts on ``ring_clk``, the others on ``clk``. A chain may invert its data, since
the kit's scan flop has only an inverted output. In test mode every partition takes its
reset straight from ``rst_n``, and with ``scan_en`` at 1 every clock gate is open
through its test enable.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - timed at
   * - function
     - 0
     - 0
     - 714 ps, with the budgets above
   * - scan shift
     - 1
     - 1
     - 10 ns, with 5 ns outside at every port

These two modes are the ones that sign-off times and that the SDC views describe. A
capture cycle with ``scan_en`` at 0 and ``test_mode`` at 1 is not timed as a mode of its
own.

Hand-off views
--------------

``make handoff REVISION=base`` and ``REVISION=final`` write each revision's views to
``build/handoff/<revision>``, with ``SHA256SUMS`` over every file. In a clean checkout
they follow ``make synth`` for the revision, and run the layout targets (``make gds``)
first, which redo only the stages whose inputs changed. With ``HANDOFF_LAYOUT=<folder>``
the same target reads a still copy of the layouts instead and builds nothing.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - content
   * - GDS
     - ``gds/<level>.gds``
     - the merged layout of each level; the top's includes the partitions
   * - netlist
     - ``netlist/<level>.v``
     - the routed Verilog netlist of each level
   * - DEF
     - ``def/<level>.def``
     - the routed layout of each level
   * - SPEF
     - ``spef/<level>_slow.spef``, ``_fast.spef``
     - extracted parasitics of each level; the kit has one set of wire values, so both
       files are the same extraction, and the flow writes no typical one
   * - LEF
     - ``lef/<level>.lef``
     - the abstract of each level, with its pins, the M7 supply pins (top) and
       obstructions
   * - Liberty
     - ``lib/<level>_<corner>.lib``
     - a timing view of each level at ``slow`` (SS, 0.63 V, 100 C), ``typical`` (TT,
       0.7 V, 25 C) and ``fast`` (FF, 0.77 V, 0 C), each written in a session with only
       that corner loaded
   * - SDC
     - ``sdc/<level>_<mode>_<corner>.sdc``
     - the constraints of each level in the ``func`` and ``shift`` modes, resolved on
       the routed level
   * - clock arrival
     - ``sdc/clock_arrival.csv``
     - the mean clock arrival at each level's registers, by mode and corner
   * - pin order
     - ``pins/<level>.csv``
     - the edge, order, layer and place of every signal pin

The SDC files are written from the block's own constraints after the routed netlist and
its wires are loaded, so the port delays name the register nearest the mean clock arrival
as their reference pin, as sign-off does. That register differs between corners, which is
why each mode has one file a corner. At the top it is one of the top's own registers, and
the partitions' registers are clocked 25 to 50 ps after the top's (specification, "Top
tree"). The SM's clock must therefore be balanced to the named reference register. Balanced
to the mean of every register in the block instead, the budgets count from about 35 ps later,
and the block's timing read flat is then worse than its sign-off figures. Read into a fresh session on the same netlist and
wires, the written files give the same worst setup and hold slack and the same total
negative slack as the source constraints (F6 with Q13 and S11, both modes, slow corner).

The timing views describe each level as seen from its pins. Paths inside the partitions
appear only through their boundary arcs, and the view writer leaves out path exceptions
with ``-through`` or ``-to``, which can make a view slightly pessimistic. The SM's timing
should be run with the views, or flat with each level's netlist and SPEF.

Estimates from the bank model
-----------------------------

The kit's bank and FIFO macros have a single typical timing and power view, which sign-off
uses at every corner with a 10% derate on its cell delays. Figures that rest on it are
estimates until real memory views replace it:

* every path into or out of a bank or FIFO macro at the slow and fast corners, and so the
  slack figures below and the partitions' Liberty arcs that pass through a macro;
* the banks' hold at their inputs, which the quadrant meets mostly by clocking the banks
  up to 50 ps early and leaves the rest to hold repair;
* the macro power (1.1 mW a bank, 0.5 mW a FIFO macro) inside the block and partition
  power figures above, and the IR drop figures, which follow from them.

Figures by revision
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final
     - run
   * - worst setup slack, slow corner
     - -18.9 ps (13 ends, the worst ``sfu_rsp_valid`` into ``u_sfu``), outputs
       +22.7 ps
     - -46.3 ps (71 ends, the worst ``sfu_rsp_tag[19]`` into ``u_sfu``), outputs
       -30.4 ps (``sched3_op_ready``) and -28.7 ps (``sched1_op_ready``)
     - whole sign-off runs of P26 (150f2be) and F16 (383cafd)
   * - worst hold slack, fast corner
     - +1.0 ps
     - +1.9 ps
     - whole sign-off runs of P26 and F16
   * - sign-off verdict, ``smrf_quad``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - whole runs of Q19 (238da95 and 773994e)
   * - sign-off verdict, ``smrf_sfu``
     - SIGNOFF PASS
     - SIGNOFF OPEN (its frozen check, an open ``tool:`` row; every other check
       passes)
     - whole runs of S17 (c6299df)
   * - sign-off verdict, ``smrf``
     - SIGNOFF OPEN (slack, ir as a ``tool:`` row, goals)
     - SIGNOFF OPEN (slack, mutants, ir as a ``tool:`` row, levels, goals)
     - whole runs of P26 and F16

The block is not signed off. The misses at the top's ports are crossings between the
partitions and the ports: the SFU column's response inputs have a window at their pins
that is narrower than their budget, and the final quadrant drives ``op_ready`` about 50
ps later than the base quadrant. Each miss stands in the pending list with its figure.

Rules the neighbours keep
-------------------------

The interface specification states each of these in full. They are listed here because
the block relies on them and does not check them at its ports.

* The scheduler keeps ALU ops to one quadrant at least four edges apart.
* The scheduler avoids two results for one register from different sources whose last
  beats arrive fewer than four cycles apart, since their order is then free.
* The ALU, SFU and memory pipes are reset with ``rst_n`` and discard all outstanding
  returns before ``rst_n`` is released.
* The ALU pipe returns the four beats of each result in group order and in op order, and
  no more results than ops sent. It has no ready.
* The SFU pipe and the memory pipe send the four beats of one register in group order and
  do not interleave them with another register for the same quadrant. Beats for
  different quadrants may interleave.
* The SFU pipe takes each op's four beats on ``sfu_req`` under valid and ready, and a
  result may come back after any delay and in any order.
* Ring packets follow the format of the *Interface of the SM register file*, section
  Register ring. The block forwards packets that are not for it after one ``ring_clk``
  cycle.
