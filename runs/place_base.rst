Placement of every level, base revision
=======================================

These runs took the quadrant, the SFU column and the top from their synthesized
netlists through placement and setup repair on the placed cells, at full size,
with the floorplan from ``flow/floorplan.py``. Each ran with ``make place`` (or
``make place_LEVEL``) on four threads, and was read with ``make report_LEVEL``:
worst paths at the slow corner with the level's flow constraints (5% derates,
21 ps setup uncertainty, ideal clocks, scan flops and clock gates in place), a
global route for the congestion map, and a picture. Overflow below is the global
router's total, with the platform's 25% reserve on every layer. In the runs
table, cells and area count every placed instance with taps and memories, and at
the top they leave out the partitions.

Runs A to E placed the quadrant netlist synthesized from its RTL just before the
first commit. Run F placed the quadrant synthesized again from commit 88d8723
(89,422 cells, 36,047 um2 with the banks), and run G the base and final
netlists of every level synthesized at 6b257f1.

Quadrant
--------

Run A put the quadrant in the first-cut outline (258.0 x 218.2 um, band of
50.2 um, rows starting at 59% with the base netlist). The global route wanted
114% of the tracks and 92% of the die was over capacity::

    Total          4239095       4839097          114.15%            97 / 113 / 1130556
    [INFO GRT-0018] Total wirelength: 3275270 um

Two faults in our own scripts made most of that. The scan stitch sorted each
column by x before y, so consecutive flops of a chain stood up to the whole
column apart (385 mm of scan wire in run A, 18 um a hop). And the
port registers were left to the placer, which put them beside their logic. In
run B the SFU operand register of lane 4 sat at the outer edge, 245 um from its
pin::

    -718.9   slack (VIOLATED)    u_sfu_sender.sfu_opd_data[136] -> sfu_opd_data[136]

Run B walked each column in y and stitched after the timing-driven placement,
from the cells' final places. Run C held each port register on the row next to
its pin through global placement, and ended placement with setup repair. Chains
now run out and back in a sector around their scan pins (2.4 um a hop, 54 mm
in all in run F). Run D fixed a slip in C, which took the first row piece at the
pin's height and so put the inner edge's registers at the outer edge.

Run D still overflowed, and only in the band, where M2 and M4 carry every
east-west wire. At its worst cut (x = 183 um) 2,056 wires
crossed 1,341 tracks. The generator now sizes the band for 90% of its tracks
(86.9 um), and the 1.3:1 die then sets the quadrant's width. Run E is that
outline, and run F the same outline with the committed RTL.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - outline (um)
     - usage
     - overflow
     - wire (m)
     - WNS (ps)
   * - A
     - first cut
     - 258.0 x 218.2
     - 114.2%
     - 1,130,556
     - 3.28
     - -810, no repair
   * - B
     - chains in y order, stitched after placement
     - 258.0 x 218.2
     - 86.6%
     - 378,361
     - 2.57
     - -719, no repair
   * - C
     - port registers at their pins, setup repair
     - 258.0 x 218.2
     - 83.8%
     - 537,877
     - 2.47
     - -273
   * - D
     - port registers on the nearest row piece
     - 258.0 x 218.2
     - 73.6%
     - 233,537
     - 2.22
     - -258
   * - E
     - band of 86.9 um
     - 305.7 x 254.9
     - 43.8%
     - 7,498
     - 2.06
     - -226
   * - F
     - committed RTL
     - 305.7 x 254.9
     - 38.8%
     - 1,363
     - 1.80
     - -236
   * - G
     - RTL at 6b257f1, base
     - 305.7 x 254.9
     - 38.3%
     - 2,080
     - 1.77
     - -232
   * - G
     - RTL at 6b257f1, final
     - 305.7 x 254.9
     - 39.5%
     - 2,640
     - 1.84
     - -232

In run G the rows start at 31.1% with the base netlist and 33.1% with the
final one, far below the 64% that the requirements set. The band, not the logic, now fixes the quadrant's height, and
the die's aspect its width, which leaves lane channels of 35 um. The remaining
overflow sits in the middle of the band, round the arbiter and allocator.

The worst paths of run G are in the RTL, not in the wires. The staging state
reaches the admission's ready through 20 cells, four of them full adders, with
794 ps of logic and loads under 6 fF until the last cell::

    base   -217.7  u_stage_alu.mask_q[45] -> u_op_input.port_ready_q
    base   -186.0  op_unit (input, 420 ps outside) -> u_op_input.port_ready_q
    final  -231.9  u_stage_load.tag_q[15] -> u_stage_load.covered_q[1]
    final  -226.5  u_stage_sfu.mask_q[37] -> u_op_input.ready_q
    base   -231.6  scan_en (input, 475 ps outside) -> alu_in_data[185]/SE

The last path runs scan_en to 22,109 scan enables within the 714 ps functional
period, since the flow mode leaves scan_en free with a 475 ps input delay.

SFU column
----------

The first placements of the column (48.8 x 362.9 um) had the same stitch fault
and reached 95.8% of the tracks. With the fixes above it fell to 61.4%, and in
the taller column that the larger quadrant needs (48.8 x 403.9 um) to 46.6%,
with 1,193 overflow. The column's width is set by its FIFO macros and the strips
of rows between them and the edges, not by its logic, so its rows start at 26%.
Worst paths::

    -146.2  g_quad[1].u_control.read_pointer[4] -> u_sender.flight_ctrl[7]
    -171.8  sfu_rsp_tag[19] (input) -> u_return.sfu_rsp_ready
    -182.4  scan_en (input) -> u_return.res_data[255]/SE

Top
---

The first top placement put its pins before the partitions stood, so every port
faced its partition pin as if that partition sat at the origin, and the wires
ran 1.74 m. With the partitions placed first the top's own wire fell to
0.40 m and the global route to 3.7% of the tracks, with no overflow. The
partitions are timed by the views written from their placed databases, so the
top's figures leave out paths inside them. Worst paths of run G, base::

    -618.8  test_mode (input) -> u_quad2/rst_n, through the test-mode reset mux
    -503.8  scan_en (input) -> u_quad2/scan_en
    -188.6  u_quad3/op_ready -> sched3_op_ready
    -176.3  u_reset.quad_reset_q[3] -> u_quad3/rst_n
    -157.2  u_quad0/scan_out[4] -> scan_out[4]

The first two run test signals at the functional period. The others run from
the far copies and the die centre to the top's ports and partition pins. The
final revision gave -681.5 on the same test_mode path.

The five root clock gates first landed in the channel west of the SFU column,
at heights from 266 to 428 um. They now stand at the foot of the top region,
where the plan puts them, and the top's worst register path kept its slack
(WNS of the test_mode path -606.4 ps, global route 3.6% with no overflow).

Checks
------

``make check_floorplan`` passed on all three levels of run G, both revisions, and
``make check_floorplan_bad`` saw the check fail on the committed bad case with
eleven misses, one a chain that mixes the core and ring clocks. ``signoff run signoff/LEVEL.toml --early build/base/LEVEL/place.def``
gave SIGNOFF PARTIAL with lock, placement (taps), exceptions, constrained and
sdc passed at every level (quadrant in 8 minutes, SFU and top in one each).

Not run here: clock tree, routing, hold repair, the final revision, and a
routed check of the band. The overflow figures come from the global router at
placement, not from a detailed route.
