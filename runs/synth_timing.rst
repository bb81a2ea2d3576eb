RTL timing before the next placement
====================================

Placement of the base revision at 6b257f1 (run G in "Placement of every level")
left WNS -232 ps in the quadrant, -182 ps in the SFU column and -606 ps at the
top, against -36 ps or better that we want from placement. The quadrant's and
the SFU column's worst paths were in the RTL, so we restructured them. Every
change keeps the latency contracts of the interface specification (first thread
group at the ALU port within 7 cycles, a result readable by an op accepted 3
cycles after its last group, 8 cycles for a staged word) and the protocols at the
ports. Where a change moves when ``op_ready`` is high or when the SFU link sends,
the record says so.

We measured each change with ``make BUILD=build/rtl synth-quad`` (and
``synth-sfu``, ``synth-top``) on the project's synthesis script, and proved every
netlist equal to its RTL with ``make eq-quad`` and ``make eq-sfu``. We did not
place any of these netlists, so the placement figures for them are still open.

Causes and fixes
----------------

Staging to op_ready. In run G the quadrant's worst path ran from a staged word's
thread mask to the registered op_ready through 20 cells, four of them full
adders, with 794 ps of logic::

    base   -217.7  u_stage_alu.mask_q[45] -> u_op_input.port_ready_q

The adders counted the bank accesses that staged words still owe. Each word owes
one or two, so e30a80f replaces the sum with threshold terms (three words owe
any, or two do and one of them owes two). The same commit counts staged ALU
words the same way. In 1622b9d the lanes' bank write select reads a copy of each
mask of its own. Each mask bit there gated 64 data bits in its lane's channel,
and that load pulled the mask flops away from the admission logic. In the
synthesized quadrant the worst path from a mask to the ready register went from
-29.4 ps to +72.9 ps (``report_checks -from u_stage_*mask_q*/CLK -to
u_op_input.*ready_q*/D`` on both netlists).

Tag compares. The final revision's worst path compared staging tags::

    final  -231.9  u_stage_load.tag_q[15] -> u_stage_load.covered_q[1]

e30a80f registers every tag match (completing word against completing word,
against staged words, and staged words against each other) from the tags' next
values, so the completion logic starts from flops instead of 9-bit compares. The
collectors and the SFU sender also load a copy of each source's group bit for
their 1,024-bit operand selects, which had hung 40 and 162 loads on one bit of
``src_q``. From a tag to ``covered_q`` the synthesized slack went from -44.4 ps
to +39.0 ps.

Capture enables. 20eb9ee loads the read-return registers already qualified by
the sample's valid bit, and gives each staged word's merge select its own copy
of the merge-pending flag and group bit. Before it, one signal behind
``return_valid_q`` drove 307 loads in the middle of the staging control.

SFU column. The sender read each quadrant's header FIFO through a 16-entry
select at the far end of the column::

    -146.2  g_quad[1].u_control.read_pointer[4] -> u_sender.flight_ctrl[7]
    -171.8  sfu_rsp_tag[19] (input) -> u_return.sfu_rsp_ready

cab17cd keeps each FIFO's head entry in registers beside the FIFO, loaded from the
following entry when an op's last beat is read, with a header field that is
written at the same edge going straight in. An assertion holds the registers to
the FIFO entry whenever an op waits. 5522fc3 works out, for each quadrant, whether
its result credits run out both when the incoming tag takes a slot and when it
does not, so the tag only selects between two ready terms. 7e2f966 does the same
for ``mem_ld_ready`` at the top. From a read pointer to ``flight_ctrl`` the slack
went from -48.8 ps to +224.8 ps, and from the tag to ``sfu_rsp_ready`` from +7.3
ps to +70.2 ps.

The ``sfu_req_ready`` input shifted the whole three-entry south buffer, 855 flops,
and synthesis leaves that fan-out to layout::

    -151.7  sfu_req_ready -> u_sender.slot_valid[0], AND2x4 driving 172 loads (225 ps)

In fff0ed4 the buffer is a head register that drives the port and two spare
entries in a ring behind it. An arriving beat is written into a spare entry
whatever the ready does, and goes on to the head in the same edge when the head is
free and no spare waits, so the beats at the port are as before (the bench gave
the same cycle counts and figures in all 12 runs with and without the change).
The ready now reaches the head's 285 flops and the spares' pointers.

Results
-------

Each row is the synthesis of every level at that commit, from a clean export of
its ``rtl/`` (``build/rtl/series``). Slacks are with ideal clocks and wires by
fan-out, before any repair.

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - quadrant cells
     - quadrant WNS / TNS (ps)
     - SFU cells
     - SFU WNS / TNS (ps)
     - top WNS / TNS (ps)
   * - fc22e22
     - before this work
     - 81,012
     - -102.4 / -15,134
     - 20,681
     - -68.7 / -20,740
     - -61.8 / -286
   * - e30a80f
     - thresholds, registered tag matches, group bit copies
     - 79,663
     - -70.7 / -5,440
     - 20,681
     - -68.7 / -20,740
     - -61.8 / -286
   * - 5522fc3
     - SFU result ready from two precomputed terms
     - 79,663
     - -70.7 / -5,440
     - 19,728
     - -86.0 / -30,196
     - -61.8 / -286
   * - 10cd97c
     - control outputs reset
     - 79,987
     - -98.4 / -5,743
     - 20,792
     - -99.1 / -35,840
     - -64.6 / -279
   * - 05e927e
     - clock roots held open by op_valid and enable changes
     - 79,987
     - -98.4 / -5,743
     - 20,792
     - -99.1 / -35,840
     - -39.9 / -498
   * - 20eb9ee
     - qualified return registers, merge select copies
     - 79,597
     - -59.4 / -4,211
     - 20,792
     - -99.1 / -35,840
     - -39.9 / -498
   * - cab17cd
     - SFU head registers, wake port registers
     - 79,597
     - -59.4 / -4,211
     - 21,571
     - -151.7 / -60,942
     - -39.9 / -498
   * - 7e2f966
     - load ready from two precomputed terms
     - 79,597
     - -59.4 / -4,211
     - 21,571
     - -151.7 / -60,942
     - -42.8 / -308
   * - 1622b9d
     - lanes' own mask copies
     - 81,358
     - -36.0 / -2,667
     - 21,571
     - -151.7 / -60,942
     - -42.8 / -308
   * - fff0ed4
     - SFU head register and spare ring
     - 81,358
     - -36.0 / -2,667
     - 21,176
     - -42.8 / -3,102
     - -42.8 / -308
   * - bd25477
     - collector urgency for both grant outcomes
     - 80,043
     - -126.1 / -26,137
     - 21,176
     - -42.8 / -3,102
     - -42.8 / -308
   * - 7d0561c
     - collector released at group 0
     - 81,232
     - -170.3 / -40,854
     - 21,176
     - -42.8 / -3,102
     - -42.8 / -308
   * - 6886da2
     - one issue slot kept for a waiting SFU read
     - 81,167
     - -80.2 / -5,847
     - 21,176
     - -42.8 / -3,102
     - -42.8 / -308
   * - 24ae022
     - op input without enable, per-lane operand selects
     - 81,462
     - -119.7 / -16,940
     - 21,176
     - -42.8 / -3,102
     - -42.8 / -308
   * - 038b46f
     - SFU result beat without enable, one-term head enable
     - 81,462
     - -119.7 / -16,940
     - 21,111
     - -38.4 / -2,539
     - -42.8 / -308
   * - 1f3f0ec
     - empty-mask words take no lead (a19086c), bank enables from the requests
     - 80,435
     - -108.4 / -4,528
     - 21,111
     - -38.4 / -2,539
     - -42.8 / -308
   * - 2073b45
     - starting ALU word counted in admission (after a832792, top load beat without enable)
     - 82,210
     - -253.5 / -426,281
     - 21,111
     - -38.4 / -2,539
     - -37.6 / -165

The final revision at ec5f568 (the patch on 1622b9d) synthesizes to 84,023
quadrant cells with WNS -91.2 ps and TNS -7,024 ps. Its worst endpoints are the
op_ready registers and the ALU control fields behind ``rst_n``, whose fan-out
synthesis leaves unbuffered, then the staging and the latch row register.
ec5f568 also moves the latch-hit compare beside the arbiter, so a grant only
selects a result. Both partitions of the final revision are proved equal to the
patched RTL.

What the figures do and do not say
----------------------------------

One synthesis run is a single draw. bd25477 shortened the collectors' urgency
path (``urgent_q`` from -33.3 ps to -13.4 ps), yet the quadrant's WNS went from
-36.0 ps to -126.1 ps on the staging loop, which it does not touch, behind a
decode that synthesis left driving 130 loads. We synthesized both commits at
four seeds (``synthesize -seed``) to see the spread:

.. list-table:: Quadrant WNS / TNS (ps) by seed
   :header-rows: 1

   * - seed
     - 1622b9d (as at fff0ed4)
     - bd25477
   * - 0
     - -36.0 / -2,667
     - -126.1 / -26,137
   * - 1
     - -49.0 / -8,666
     - -76.0 / -10,486
   * - 2
     - -137.8 / -34,789
     - -33.5 / -1,407
   * - 3
     - -82.8 / -7,411
     - -57.6 / -2,925

The two spread alike, so the quadrant's rows in the table above differ by the
draw more than by the change. The staging loop (a staged word's state, its
write request, the arbiter, the grant and back to the state) is the deepest
logic left in the quadrant, at 20 to 22 cells.

Between 5522fc3 and 1622b9d the SFU column's synthesized WNS got worse while
its logic got shallower. The worst path ran from ``sfu_req_ready`` into the south
buffer, logic that those commits did not touch, and the figure moved with how
synthesis mapped that fan-out (-68.7 ps at fc22e22, -151.7 ps at cab17cd). The
layout estimate that synthesis writes beside the netlist (``estimate.txt``, with
the buffers that it leaves to layout) put the same path at +39 ps at cab17cd. The
estimate does not follow the floorplan, though. It put the quadrant's worst register path at -6.8 ps at
fc22e22, where placement gave -232 ps, so we used it only to see where output
budgets stand.

We tried two more changes and took them back. A ring buffer in the SFU sender,
with ``sfu_req_ready`` moving only a read pointer, put a three-way select between
the buffer and the ``sfu_req_data`` port. The estimate then gave -131 ps on that
output, because the SFU partition's output budgets leave 70 to 110 ps after the
clock edge at the registers. A registered copy of each staged word's complete state, to take the
decode and its fan-out off the staging loop, gave WNS -101, -46, -45 and
-145 ps at seeds 0 to 3 on bd25477 (TNS -3,734, -3,315, -3,857 and
-34,024 ps), which is no better than the table above. At a832792 a register for
the arbiter's oldest collector, where the worst paths to the lanes' row registers
started at seeds 2 and 3, gave WNS -79.9, -75.1, -129.2 and -164.1 ps and worst
row-register slacks of -52.7, -37.3, -89.7 and -88.0 ps at seeds 0 to 3, against
-108.4, -75.1, -162.3 and -99.3 ps and -30.6, -38.6, -36.3 and -48.0 ps without it,
so it stays out too.

Routed paths and issue rate
---------------------------

The first routed quadrant (RTL at adce3be) ended at -185 ps with propagated clocks,
where placement had given +12 ps, because its clock tree inserts about 410 ps and
every long path pays 30 to 110 ps of skew and derate. Its worst RTL paths and what
we changed for them:

.. list-table::
   :header-rows: 1

   * - routed path
     - slack (ps)
     - change
   * - port ``op_src_en`` to ``u_op_input.ready_q``
     - -185
     - 5be5a17 counts every SFU op taken as one with a read, so only ``op_valid`` and
       ``op_unit`` enter the ready term (``op_ready`` may now drop for an SFU op
       without a source while another SFU read waits)
   * - port ``op_valid`` to a clock gate enable
     - -155
     - 5be5a17 loads the op input register at every edge, so it has no enable
   * - ``u_serializer.out_valid_q`` to ``alu_opd_a/b/c``
     - -130
     - 24ae022 gives each lane copies of the sequencing registers (+55 ps in synthesis)
   * - ``u_sfu_sender.out_valid_q`` to ``sfu_opd_data``
     - -126
     - 24ae022, the same for the SFU link (+75 ps in synthesis)
   * - port ``rst_n`` to ``alu_opd_ctrl``, ``sfu_opd_ctrl``
     - -112
     - 24ae022 loads zero into the control fields between beats instead of a reset
   * - port ``sfu_opd_credit`` to ``credits_q``
     - -69
     - 24ae022 registers the credit before the counter, so the quadrant may wait one
       more cycle for a FIFO slot before it sends an SFU op
   * - ports ``sfu_req_ready``, ``sfu_rsp_valid`` to clock gate enables in the SFU column
     - -38, -26
     - 038b46f loads the result beat at every edge and enables the sender's head from one
       term

In 1f3f0ec the lanes' chip enables follow the requests, since the arbiter grants
whenever anyone asks, and the write flag follows the granted write itself, so
``bank_ce_q`` and ``bank_we_q`` no longer wait for the priority logic or the
expansion over a register's staged words. The row address into
``g_lane[*].bank_addr_q`` (-123 ps from ``sfu_in_group``) and the staging state
updates (-85 and -80 ps) are left as they were. They run from a staged word's state through its write
request and the arbiter into every lane in one cycle, and a register on the way would
move the banks' read by a cycle and use up the spare edge of the 7-cycle bound.

Two changes raise the workload's ALU issue at two collectors, measured by the
testbench's workload run. 7d0561c frees a collector when its group 0 leaves, with the
serializer keeping the op's header, which took the figure from 72.6% to 78.4%. 6886da2
keeps out of ALU ops only the one issue slot that a waiting SFU read needs, instead of
every slot until the read is granted: 85.6%, with SFU issue at 100.0%. A proof of the
whole quadrant under the scheduler's ALU spacing, with abc pdr, gives every SFU read by
e+8 and every collector read in its window, and fails on a copy that keeps the slot out
one edge late. The proof's harness is not in the repository.

At 038b46f the quadrant gives WNS -119.7, -36.8, -122.6 and -50.3 ps at seeds 0 to 3
(TNS -16,940, -1,767, -21,584 and -4,454 ps), and 81,462 to 83,356 cells.

Still open
----------

* Placement and routing of the RTL after adce3be. Apart from the routed paths
  quoted above, none of the figures here comes from a placed netlist.
* The workload's ALU issue (83.1% at two collectors since 2073b45, which closed an ALU
  staging overflow at the cost of 2.5 points) is below the locked goal of 90.
* 2073b45 synthesizes at the default seed to -253.5 ps on the staging loop, a bad
  draw (-47.0 and -103.7 ps at seeds 1 and 2); the next layout will take the default
  seed's netlist.
  With ``NUM_COLLECTORS`` at 3 the same RTL (1f3f0ec) gives 90.3% in the workload run
  of the four-state simulator, and the quadrant synthesizes to 90,484 cells (WNS
  -136.3 ps, ``make synth-quad-trial NUM_COLLECTORS=3``) against 80,435 at two. The
  setting stays at 2, as "Sizing of the quadrant" decided. Loosening the write-back
  terms of ``op_ready`` one at a time gave 85.1% to 86.4% and broke the 8-cycle
  staged-word assertion each time, so they stay.
* Output budgets. The estimate puts ``op_ready`` and ``active`` of the quadrant
  at -14 to -16 ps (1622b9d) and ``sfu_req_ctrl`` at -17 ps (cab17cd), each straight from a
  register to its port, so only the budgets or the clock insertion can move them.
* The top's worst paths of run G start at ``test_mode`` and ``scan_en`` (a
  matter for the constraints), or run from the far quadrant and the die centre to
  partition pins (``u_quad3/op_ready``, ``u_reset.quad_reset_q[3]``), which the
  RTL cannot shorten without adding a cycle to the readies' fall in reset, and
  the interface specification fixes that at two edges.
