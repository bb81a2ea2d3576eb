First synthesis of every level, base revision
=============================================

We synthesized each level as soon as its RTL linted, to check the size
estimates before the floorplan is fixed. The partitions were synthesized alone
and the top with both partitions as black boxes, at the SS corner with LVT and
SLVT cells, the functional clock of 714 ps and the flow mode of the level's
constraints. The commands were ``make synth-sfu``, ``make synth-quad``,
``make synth-quad-trial NUM_COLLECTORS=2`` and ``make synth-top``. The tool's
own lines are kept in ``tools/logs/``.

The SFU partition and the top were read from their first commits (0b8ea74 and
f4a32ca), and gave the same netlists again at commit 1289058. The quadrant
linted before it was committed, so it was first synthesized from the working
tree. That RTL was rewritten before it landed, and the quadrant was synthesized
again from a clean export of commit 1289058 (``make synth-quad
RTL_ROOT=build/rtl_1289058/rtl``). Both are given below, and the committed one
is the reference.

Size
----

Cells count every instance of the netlist, macros included. Clock gates are
not counted as flops, and the SLVT share is taken over the standard cells.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - planned
     - flops
     - area (um2)
     - SLVT
     - clock gates
     - macros
   * - ``smrf_quad``, 3 collectors, 1289058
     - 89,189
     - 75,000
     - 22,102
     - 35,966
     - 6.1%
     - 328
     - 16
   * - ``smrf_quad``, 2 collectors, 1289058
     - 80,493
     - 
     - 18,938
     - 34,381
     - 5.4%
     - 279
     - 16
   * - ``smrf_quad``, 3 collectors, before commit
     - 101,779
     - 
     - 21,518
     - 37,811
     - 11.6%
     - 328
     - 16
   * - ``smrf_quad``, 2 collectors, before commit
     - 93,221
     - 
     - 18,356
     - 36,256
     - 11.0%
     - 279
     - 16
   * - ``smrf_sfu``
     - 20,681
     - 22,000
     - 6,642
     - 6,787
     - 2.0%
     - 100
     - 16
   * - ``smrf`` without its partitions
     - 4,796
     - 25,000
     - 1,773
     - 735
     - 3.0%
     - 30
     - 5 (partitions)

The top's count includes its five partition instances. With three collectors
the committed RTL comes to 4 x 89,189 + 20,681 + 4,796 = 382,233 cells, 10%
above the planned 347,000. With two collectors it is 347,449. The quadrant is
19% above its estimate and the top is a fifth of its own, so the total hides a
shift of logic into the partitions. About a fifth of the quadrant's cells are
inverters and buffers, most of them one inverter behind each register. The kit's flops that the flow can swap for scan flops (DFFHQN)
have only a QN output, as have the scan flops (SDFH), and synthesis keeps every register at the polarity of the RTL
so that sign-off can pair registers by name. Dropping one collector saves 8,700 cells
(10%), far less than a third of the quadrant, because staging, banks and
serializer do not scale with it.

Every level is under the 1.5 times the planned cells that sign-off allows, and
the quadrant is under the roughly 110,000 synthesized cells that sign-off fits
on this machine in one level. Nothing was padded or cut to reach these counts.

Timing at synthesis
-------------------

The synthesis estimate, with wires, a clock tree and port buffers, misses the
clock by 15 ps in the SFU partition and by 19 ps in the quadrant, and meets it
with 3 ps to spare at the top. Timed with ideal clocks and wires by fan-out,
before any repair:

.. list-table::
   :header-rows: 1

   * - level
     - WNS (ps)
     - TNS (ps)
     - worst endpoint
   * - ``smrf_quad``, 3 collectors, 1289058
     - -116
     - -14,813
     - ``u_stage_alu.age_q``, ``u_collector.urgent_q``
   * - ``smrf_quad``, 2 collectors, 1289058
     - -94
     - -42,916
     - 
   * - ``smrf_quad``, 3 collectors, before commit
     - -159
     - -1,329,858
     - ``u_stage_alu.data_q``, from ``u_stage_load.tag_q``
   * - ``smrf_sfu``
     - -69
     - -20,740
     - ``u_sender.slot_data``, from the input ``sfu_req_ready``
   * - ``smrf``
     - -82
     - -6,333
     - ``u_registers.counters``

Before its commit, the quadrant's worst paths compared a staged word's tag with
the other staging buffers and then steered about 3,000 data bits, with a
151-load and a 49-load net in series in one cycle. The committed RTL holds the
bypass selects in registers (e84dac5), TNS went from -1.33 us to -15 ns, and
the worst paths are now the staging age counters and the collectors' urgency
flags. In the SFU partition ``sfu_req_ready``
arrives 415 ps into the cycle at the pin and enables 256 data bits and more in
the sender, which leaves 278 ps for a high fan-out enable. Both are for the RTL
to pipeline. The top's counters are 32-bit increments with an enable, and
should close in layout.

Equivalence
-----------

``make eq-sfu`` proved the SFU partition's netlist equal to its RTL in 6 s
(exit 0), with ``scan_en`` held at 0 and ``scan_out`` taken off both sides. The
same job with one AND2 of the netlist changed into an OR2 failed, as it should.

``make eq-quad`` failed (exit 1) on the quadrant synthesized before its
commit. ``op_ready`` differed 11 cycles after power-up in mode replace, and 11
cycles after a four-cycle reset in mode reset, where the netlist's ``op_ready``
stayed low and the RTL's rose. It failed in the same way on the netlist before
the clock gates' test enables were wired, and with x in the RTL taken as don't
care, so the wiring was not the cause. That RTL had ten reads past the end of
three-entry arrays, which give x in simulation and any value in the netlist.

On the committed quadrant (1289058) the same check passed in 41 s (exit 0), with
two x sources still named in the reference's findings. The cause of the first
failure was not pinned down, since that RTL no longer exists.

Not checked
-----------

The final revision was not synthesized here, since ``eco/`` held no patch yet
(see Final revision, first synthesis). No count was taken with the scan flops
in place.
