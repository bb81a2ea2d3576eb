Final revision: operand reuse latch
===================================

The final revision adds an operand reuse latch to each bank group of the quadrant. In every lane the
latch holds the last word that lane's bank returned for a read, and for the whole group it keeps the row
of that read and a valid bit. Every bank read loads it: collector, SFU and merge reads alike.

When the arbiter grants a read for a source whose ``op_reuse`` bit is set, and the source's row is the
latch's row with the valid bit set, the banks of that group stay idle for the cycle. The read still goes
down the read return pipeline, and two edges later the latch's word stands in for the bank data. Staged
threads of the register are merged on top exactly as for a bank read, so the value delivered is the one
that a bank read would have given. A read served by the latch does not load it.

A write granted to the latch's row clears the valid bit, and a write to another row of the group leaves it
set. The hit is checked at the grant against the row of the group's last bank read, whose word has reached
the latch by the time the reuse read returns.

The bit applies to the three ALU sources and to source 0 of an SFU op. Reuse changes only how often the
banks are read: the grant edges, the latency of every op and the ports are those of the base revision.

Where it lands
--------------

.. list-table::
   :header-rows: 1

   * - unit
     - change
   * - op input register
     - holds the three reuse bits with the op
   * - collector, SFU sender
     - keep the reuse bits and show the bit of the source they ask a read for
   * - arbiter request terms
     - a granted read with its bit set and a latch hit is marked as a reuse read; the group's chip enable
       stays low
   * - bypass unit
     - a reuse read takes the latch's word where no staged word holds the thread
   * - lanes
     - a 128-bit latch word per bank, loaded from the bank's read data
   * - ring registers
     - ``ID`` reads revision 2

Applying it
-----------

``reuse_latch.patch`` is made against the base RTL in ``rtl/``. The build copies ``rtl/`` and applies every
patch in this folder with ``patch -p1`` from the copy's root (``make final-rtl``, or any target with
``REVISION=final``), so the base revision's RTL stays as it is.
