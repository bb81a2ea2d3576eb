Integration notes
=================

The SM register file ``smrf`` is a hardened block with four quadrant partitions and one
SFU partition, built on ASAP7 for 1.40 GHz and placed once in each of the 48 SMs. It
routes on M1 to M7, and its supply pins are the M7 straps that cover it. Its ports,
protocols and registers are specified in the *Interface of the SM register file*, and its
design in the block specification. These notes give what the SM integration needs on top
of that.

Revisions
---------

Two revisions are handed over. The base revision ignores ``op_reuse``, and the final
revision adds the operand reuse latch. The final revision keeps the base's outline,
partition shapes, macro placement and every pin, so it drops into the same place in the
SM without changes around it. ``ID`` reads revision 1 for the base and 2 for the final
revision.

Hand-off views
--------------

Each revision is handed over as the set below, built by the block's Makefile from a clean
checkout.

.. list-table::
   :header-rows: 1

   * - view
     - content
     - location
   * - GDS
     - the merged layout, partitions and macros included
     - to fill (hand-off target of the Makefile)
   * - LEF
     - the abstract with the outline, the pins and their layers, the M7 supply pins and
       the obstructions
     - to fill
   * - Liberty
     - one timing view per corner (slow at SS, 0.63 V and 100 C, fast at FF, and typical), each
       written in a session with only that corner loaded
     - to fill
   * - netlist
     - the top's Verilog netlist and each partition's, after routing
     - to fill
   * - SPEF
     - the extracted parasitics of the top and of each partition
     - to fill
   * - SDC
     - the top's constraints for the functional and scan shift modes
     - to fill
   * - pin order
     - the order, edge, layer and position of every pin
     - to fill

The timing views describe the block as seen from its pins. Paths inside the partitions
are in the views only through their boundary arcs, so the SM's timing should be run
with the views rather than flat, unless the SPEF of each level is read.

Outline and supply
------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - outline
     - 1.3:1 rectangle, about 598 x 460 um from our pre-synthesis estimate, to fill
       from runs/ at RTL freeze
   * - routing layers
     - M1 to M7, partitions M1 to M5
   * - supply pins
     - VDD and VSS straps on M7 over the whole block, pitch and width to fill from the
       top's power grid
   * - static IR drop inside the block
     - at most 3% per rail from the M7 pins (1.0% in the top's grid, 2.0% in each
       partition)
   * - macro power (for the SM's grid)
     - 64 banks at 1.1 mW and 16 FIFO macros at 0.5 mW, 78.4 mW in all
   * - standard-cell power at full load and idle
     - to fill from runs/ (workload run)

The chip grid lands on the M7 straps. The 3% is measured from those straps, so the drop in
the SM's grid down to M7 comes on top of it.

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
     - enters at the north edge, centre
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - asynchronous to ``clk``
   * - ``rst_n``
     - at least 64 ``clk`` cycles and 4 ``ring_clk`` cycles
     - held high
     - asserted asynchronously, synchronized inside
   * - ``ring_rst_n``
     - at least 4 ``ring_clk`` cycles
     - held high
     - asserted asynchronously, synchronized inside
   * - ``scan_en``, ``test_mode``
     - 0
     - 1
     - in test mode each partition takes its reset straight from ``rst_n``

The two resets may be asserted alone or together, in any state. Port budgets count from
the mean arrival of ``clk`` at the block's registers. The timing views carry the block's
insertion delay in their arcs, so the SM's clock tree can balance the block against its
neighbours from them. The insertion delay itself is to fill from runs/ (routed top at
each corner).

Ports by edge
-------------

Every port has a buffer inside the block. The budgets below are the time outside the
block, counted from the mean clock arrival at the block's registers. Inputs are timed
with a ``BUFx2_ASAP7_75t_L`` driver and outputs with a 5 fF load, and all ports have a
0 ps minimum delay.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - place on the edge
     - budget outside
   * - ``sched0_`` to ``sched3_``
     - north
     - to fill from the pin order file
     - 320 ps
   * - ``ring_``, ``ring_clk``, ``ring_rst_n``
     - north
     - to fill from the pin order file
     - 5 ns
   * - ``clk``, ``rst_n``
     - north
     - centre
     - \-
   * - ``alu0_``, ``alu1_``
     - west
     - beside quadrants 0 (upper) and 1 (lower)
     - 285 ps
   * - ``alu2_``, ``alu3_``
     - east
     - beside quadrants 2 (upper) and 3 (lower)
     - 285 ps
   * - ``sfu_``
     - south
     - to fill from the pin order file
     - 355 ps
   * - ``mem_``
     - south
     - to fill from the pin order file
     - 355 ps
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - south
     - to fill from the pin order file
     - 355 ps in function, 5 ns in shift

Inside the block, a quadrant's ALU pins run from north to south as lanes 0 to 3, the
control group, then lanes 4 to 7, and lane ``l`` carries bits ``32l`` to ``32l+31`` of
``opd_a``, ``opd_b``, ``opd_c`` and ``res_data`` side by side. An ALU pipe that keeps its
lanes in the same order meets short, parallel wires. The pin order file gives the exact
order of the block's ports on each edge.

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

Scan
----

The block has 40 scan chains, all shifted at 100 MHz with ``scan_en`` and ``test_mode``
at 1. Bits 0 to 31 of ``scan_in`` and ``scan_out`` are the chains of quadrants 0 to 3
(eight each), bits 32 to 35 those of the SFU partition, bits 36 to 38 the top's
core-clock chains and bit 39 the top's ring-clock chain, which shifts on ``ring_clk``.
A chain may invert its data, and the chain lengths are to fill from runs/ (scan
stitching of each level).

Figures to fill
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final
   * - outline and pin positions
     - to fill from runs/
     - must equal the base, to fill from the comparison run in runs/
   * - clock insertion delay at each corner
     - to fill from runs/
     - to fill from runs/
   * - worst setup and hold slack at the ports
     - to fill from runs/
     - to fill from runs/
   * - standard-cell power at full load and idle
     - to fill from runs/
     - to fill from runs/
   * - sign-off verdict of each level
     - to fill from runs/
     - to fill from runs/
