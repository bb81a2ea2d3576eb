Routing of every level, base revision
=====================================

These runs took every level from placement through the clock tree, routing and
the routed ECO, with ``make route_LEVEL`` and ``make eco_LEVEL`` (the stages
are listed in ``flow/README.rst``). Timing is read at both corners on wires
extracted from the routed database, with propagated clocks and the 5% derates,
in the flow's constraints. The netlists come from ``make synth-quad synth-sfu
synth-top`` of a clean export of the RTL: at f91b9ac for Q1 to Q3 and S1 to S3,
at adce3be for Q4 to Q8, S4 to S6 and the tops P1 to P5, and at 160b292 for
Q9, S7 and P6, Q10, S8 and P7, and the final runs Q11, S9 and P8. The RTL of adce3be registers the quadrant's tag
compares and capture enables and keeps each SFU FIFO's head in registers. That
of 160b292 takes ``op_src_en`` out of the ready term, loads the op input
register at every edge, and gives each lane's operand bits sequencing
registers of its own. Q9 to Q11, S7 to S9 and P6 to P8 are each one ``make
gds PNR_THREADS=10``, at commits 5c3cc4e, a35207a and a8c9c73. The last
changed only the ECO stage, so it reran from there. Earlier runs ran on four
or six threads, often beside each other.

Clock tree
----------

The plan clocks each bank up to 50 ps ahead of its lane's registers. Five
trials on the quadrant (netlist of Q1) decided how the memories join the tree.
The lead is the mean arrival of the registers within 25 um of a memory less
the memory's own arrival, at the slow corner after the tree's timing repair.

.. list-table::
   :header-rows: 1

   * - trial
     - memories
     - lead (ps)
     - WNS after the tree (ps)
   * - T1
     - off the net while the tree is built, then on the net above the nearest leaf
     - -674 to -24
     - -401
   * - T2
     - off the net, then each on a buffer of its own, fed from the net whose arrival is nearest the aim
     - -236 to +276
     - -236
   * - T3
     - left in the tree, each lifted one level by taking out its own leaf buffer
     - -38 to +12
     - -15
   * - T4
     - left in the tree, each leaf buffer fed from the net one level up
     - -8 to +36
     - -3
   * - T5
     - as T4, with clock gates copied next to their registers and 50 ps leaves
     - 16 to 42 (routed)
     - +2

T1 and T2 follow the usual remedy for a tree builder that puts memories on a
branch of their own. The router's builder does not do that: in T3 and T4 it
gave every memory a leaf buffer of its own within 11 ps of the registers around
it. Hanging the memory pins on nets of our own choosing loaded those nets and
slowed the registers beside them (up to 793 ps in T1). T4 keeps the builder's
leaf and only moves its input up a level, which is what ``cts_post.tcl`` does.

T5 took the tree from 2,413 buffers to 467, its insertion at the build from
433-454 ps to 361-385 ps, and the hold buffers after the tree from 19,838 to
9,731. The plan's 200 ps is not reached. The trunk from the clock pin on the
inner edge to the outer lanes runs 300 to 450 um on M4 and M5, and the builder
joins far cells in twos to fours so that paths share more of the tree. The
insertion of the final runs is 390 ps (SFU column) and 414 ps (quadrant), mean
arrival at the slow corner.

Quadrant
--------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed WNS
     - after tree WNS / hold
     - overflow
     - routed WNS / TNS / hold
     - ECO WNS / TNS / hold
     - markers
   * - Q2
     - T4 tree
     - \-
     - -3 / +2
     - \-
     - -134 / -10.4 ns / +4
     - \-
     - 10
   * - Q3
     - T5 tree
     - \-
     - +2 / +10
     - 2,254
     - -146 / -8.4 ns / +8
     - -124 / -8.4 ns / +8
     - 10
   * - Q4
     - RTL at adce3be
     - +12
     - -44 / +4
     - 5,880
     - -185 / -38.2 ns / -2
     - -185 / \- / +6
     - 10
   * - Q5
     - scheduler registers in the edge rows beside the banks, repair margin 50 ps after the tree
     - -51
     - -72 / +1
     - 1,735
     - -212 / -50.0 ns / +0.5
     - \-
     - \-
   * - Q6
     - as Q5 without the margin
     - -51
     - -74 / +2
     - 1,671
     - -197 / -21.5 ns / -3
     - -195 / -24.0 ns / +4
     - \-
   * - Q7
     - partition pins on the top's tracks, north and south pins 0.24 um deep
     - +30
     - -1 / -5
     - 3,107
     - -196 / -14.7 ns / -19
     - -196 / -14.8 ns / +4
     - 8
   * - Q8
     - ECO takes out hold buffers on paths that miss setup (229 of 376)
     - +30
     - -1 / -5
     - 3,107
     - -196 / -14.7 ns / -19
     - -170 / -11.5 ns / +2
     - 8
   * - Q9
     - RTL at 160b292, scheduler pins over the lane channel nearest the middle
     - +22
     - +2 / +1
     - 1,063
     - +12 / 0 / +0.02
     - +8 / 0 / +5
     - 0
   * - Q10
     - partition grid joins the memories' supply bars to the core straps
     - +44
     - +3 / +6
     - 2,447
     - +3 / 0 / +4
     - +3 / 0 / +7
     - 0
   * - Q11
     - ECO gives each output port a buffer of its own (6 scan outputs)
     - +44
     - +3 / +6
     - 2,447
     - +3 / 0 / +4
     - +3 / 0 / +7
     - 0

WNS, TNS and hold are in ps at the worst corner. Markers are the router's at
the end of the ECO.

The quadrant loses 150 to 200 ps between the tree and the routed layout. The
worst ends, read with ``report_failing_paths`` on Q4 and Q6, fall in three
groups. First, the scheduler inputs: the tree clocks their registers 60 to 80
ps before the mean arrival that the port budgets count from, and the derates
take the rest, so a path from an ``op_*`` pin has about 190 ps inside, against
273 in the plan. In Q4 those registers stood 100 um below their pins, because
the pins sit over two back-to-back banks where no row reaches the edge. Q5 put
them in the edge rows beside the banks (20 to 40 um), but the paths got no
better, because the hold buffers added after the tree stay on them after the
route has made them slow::

    -195.6  op_dst[1] -> u_op_input.held_dst[1]: first buffer 152 ps behind a
            43 fF port wire, then six hold buffers (130 ps); hold slack +262 ps

Second, RTL paths: ``op_valid`` and ``op_src_en`` through six gates into the
ready registers and straight into clock-gate enables (-155 to -195 ps), one
``out_valid_q`` selecting all 768 ALU output bits (560 to 615 um of wire, -130
ps), the SFU result group into every lane's bank address and write enable
across the partition (-123 ps), and 11 to 16 gates of staging state (-80 to
-107 ps). Third, ``rst_n`` straight into flops 160 to 360 um away in its first
cycle (-112 ps).

The repair margin of Q5 cost TNS (-50.0 ns against -21.5 ns in Q6) for no gain
in WNS, and was dropped. The router's own repair in the ECO fixes hold in every
run but gains at most 22 ps of setup, because the wires near the worst ends
are crowded (``RCX-0936``). Taking out the stale hold buffers first (Q8) gained
25 ps of WNS and 3.3 ns of TNS.

The first-group and second-group paths were written up for the RTL, which
closed them in 160b292. Q9 also moved the scheduler pins from over the two
back-to-back banks at the middle of the north edge to the lane channel beside
them, so that an input's first buffer stands at its pin. The two changes came
in one run, so their shares are not known. Q9 met setup and hold at both
corners with no router markers.

The flow check then found the supply nets of Q9 and S7 in pieces
(``PSM-0069``): the memories' own grid laid M5 straps that ended inside the
macros' halo, where no row and no rail reaches, so every memory's M4 supply
bars formed an island with them. In Q10 the partition's core straps run on
over the memories and the memories' grid only joins them to the bars. Every
level's supply nets are now in one piece on the routed database
(``check_power_grid``, ``PSM-0040``). The different grid moved placement
enough to cost 5 ps, and Q10 meets setup and hold at both corners with no
router markers::

    worst slack max 3.25
    worst slack min 6.55
    tns max 0.00
    tns min 0.00
    clock_report: 19394 register clock pins, arrival mean 413.5 min 390.1 max 429.9
    clock_report: memory lead over nearby registers min 16.4 max 31.2

SFU column
----------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow
     - routed WNS / hold
     - ECO WNS / TNS / hold
     - markers
   * - S1
     - south request pins under the macro column
     - 18,798
     - \-
     - \-
     - 198 after 389 s, stopped
   * - S2
     - request pins in the strips beside the stacks, pins on every third track
     - 3,004
     - -101 / -37
     - -99 / -26.8 ns / +7
     - 12
   * - S4
     - RTL at adce3be, hold buffers up to 50% of the cells
     - \-
     - \-
     - -37 / -5.3 ns / +6
     - 0
   * - S5
     - wake registers left by the tag they decode
     - 427
     - -35 / +9
     - -25 / -3.0 ns / +8
     - 1
   * - S7
     - RTL at 160b292
     - 730
     - -33 / -11
     - -20 / -0.07 ns / -6
     - 1
   * - S8
     - core straps over the memories
     - 382
     - -28 / -8
     - -27 / -0.11 ns / +2
     - 1
   * - S9
     - output port buffers (2 scan outputs)
     - 382
     - -28 / -8
     - -27 / -0.09 ns / +2
     - 1

In S1 the 287 request pins on M3 stood under the macro column, where the
macros block M3 from 13 um up, so every request wire turned sideways in that
band (151% of the tracks at (17, 0) um). Moving them into the two strips and
spreading both rows to every third track took the global overflow from 18,798
to 3,004, and the detailed route from 198 markers left to 12. The RTL of
adce3be then cut the column's wires further. The hold repair after the tree
stopped at its default cap of 6,983 buffers in S2, with -65 ps left on the link
inputs. Each input has a hold bound of 0 against the tree's mean arrival, and
the derates alone take about 40 ps of it.

In S5 the column's last misses all started at a south input with its 415 ps
outside budget: ``sfu_req_ready`` and ``sfu_rsp_valid`` into clock-gate
enables (87 to 94 ps of setup at SS, gates clocked about 70 ps early), and the
response tag into the ready and credit registers. The RTL of 160b292 took the
gate enables off those inputs. What S7 leaves is five ends::

    -19.8  scan_in -> u_sender.head_ctrl (SI), 184 ps of hold buffers
    -19.3  sfu_rsp_tag -> u_return.credits, 118 ps of logic
     -7.4  sfu_rsp_data -> u_return.beat_data, 227 ps of hold buffers
     -6.4  hold: q1_res_credit -> u_return.credits[3], fast corner

The scan input paths carry the hold buffers that the shift mode needs against
a 0 ps minimum delay, and in the flow they are also held to 475 ps of the
functional period. The credit counter misses setup and hold together, so
neither repair may take the other's slack. S8 ends at -27 ps of setup (TNS
-105 ps) with hold met, and one M3 spacing marker between the request pin
``sfu_req_ctrl[0]`` and a supply via at the south-west corner, which the router
could not move.

Top
---

The first routes of the top failed in global routing: 10,554 partition pins
had no access point, because the partitions stood off the top's tracks (their
origins at 10 um). The floorplan generator now puts every origin on the 0.144
um grid that M3 and M5 share and every y on the M4 grid, with a mirrored
quadrant placed where x plus its width meets twice the M5 track offset. Then
583 north pins were still shut in, because the abstracts' blockages reached 23
nm past the north and south edges. They are cut back to the outline. The next
route left 2,104 V6 cut-spacing markers, all on the supply nets where the
partitions' own grid laid M6 and M7 straps off the core's pitch. The core grid
now runs over the partitions and the partitions' grid only joins their M5 pins
to it. Ten shorts were left where the top's wires ended on the lower quadrants'
84 nm north pins. With pins 0.24 um deep the top routes with no markers.

.. list-table::
   :header-rows: 1

   * - run
     - placed WNS
     - overflow
     - routed WNS / hold
     - ECO WNS / TNS / hold
     - markers
   * - P1, first route
     - \-
     - \-
     - \-
     - \-
     - global route stopped (DRT-0073, 10,554 pins)
   * - P2, partitions on the top's tracks, blockages cut to the outline
     - \-
     - 6
     - -229 / -7
     - \-
     - 2,104
   * - P3, core grid over the partitions
     - \-
     - \-
     - \-
     - \-
     - 10
   * - P4, 0.24 um pins
     - -293
     - 3
     - -173 / +1
     - -173 / -19.0 ns / +1
     - 0
   * - P5, views of Q8 and S6
     - \-
     - \-
     - -260 / -21
     - -260 / -49.3 ns / +3
     - 0
   * - P6, views of Q9 and S7
     - -195
     - 0
     - -128 / -22
     - -128 / -11.7 ns / +10
     - 0
   * - P7, views of Q10 and S8
     - -219
     - 1
     - -155 / -10
     - -155 / -14.7 ns / +1
     - 0
   * - P8, views of Q11 and S9, output port buffers (1 scan output)
     - -219
     - 1
     - -155 / -10
     - -155 / -15.1 ns / +1
     - 0
   * - P9, lower quadrants' scheduler nets twice as wide and apart on M6 and M7
     - -219
     - 1
     - -133 / -3
     - -133 / -11.0 ns / +1
     - 0

P6 was timed by the views of Q9 and S7. Its worst ends::

    -127.6  u_sfu/sfu_req_ctrl -> sfu_req_ctrl (output, 355 ps outside)
    -125.4  sched1_op_mask -> u_quad1/op_mask, 290 um, 203 ps of buffers
    -119.7  scan_in -> u_quad0/scan_in, 465 um
     -96.7  u_quad0/scan_out -> scan_out, 469 um
     -91.4  sfu_req_ready -> u_registers.counters, 414 um
     -82.8  mem_ld_tag -> u_load_return.mem_ld_ready, 194 ps of logic

The tree balances the top's registers to the partitions' registers by the
clock-tree delays in the views, but not quite: in P6 the top's registers
arrive at 522 ps on average, the partitions' clock pins at 155 to 191 ps, and
the quadrant's view puts its registers 309 to 408 ps behind the pin, about
565 ps in all. The top's registers run some 40 ps early, which every partition
output to a block port pays. P7, on the final views, ends at -155 ps with the
same groups of paths, and its registers arrive at 586 ps, within about 10 ps of
the partitions' registers.

The lower quadrants' scheduler nets run 255 um over the upper quadrant with no
row to hold a repeater, and took about 263 ps from port to pin in P6, against
the 100 ps that the plan gives the top. P9 gives those 148 nets a rule of twice
the width and spacing on M6 and M7 (``top_wide_nets.tcl``), which took 30 to 40
ps off them and the top's WNS from -155 to -133 ps, with no router markers. Its
worst ends::

    -132.6  u_quad0/scan_out -> scan_out, 468 um
    -124.6  mem_ld_tag -> u_load_return.mem_ld_ready, 193 ps of logic
    -123.7  sched3_op_mask -> u_quad3/op_mask, 279 um, 185 ps of buffers
    -111.1  scan_in -> u_quad0/scan_in, 464 um
     -99.1  sfu_req_ready -> u_registers.counters, 404 um

The upper quadrants' scan ports lie 465 um from their pins on the south edge,
which the functional period cannot carry in the 120 ps that the plan gives the
top.

Run times
---------

Runs Q10, S8 and P7 came from one ``make gds PNR_THREADS=10`` on an otherwise
busy machine (load average 14 to 20 on 15 cores), from the synthesized
netlists to the GDS of every level, in 11 min 42 s of wall time with a peak of
4.6 GB. Q11, S9 and P8 reran from the ECO stage on, in 4 min 38 s.
``make route``, which continuous integration runs, is that command without the
fill, final views and GDS of each level, 9 min 37 s of it. Each stage,
from ``stages.tsv``:

.. list-table::
   :header-rows: 1

   * - stage
     - quadrant (Q10)
     - SFU column (S8)
     - top (P7)
   * - floorplan
     - 10 s, 0.6 GB
     - 8 s, 0.4 GB
     - 9 s, 0.5 GB
   * - place
     - 49 s, 1.3 GB
     - 24 s, 0.7 GB
     - 22 s, 1.2 GB
   * - cts, cts_repair
     - 28 s, 24 s, 1.8 GB
     - 7 s, 11 s, 0.8 GB
     - 4 s, 6 s, 0.9 GB
   * - grt, antenna
     - 42 s, 5 s, 1.9 GB
     - 51 s, 3 s, 0.9 GB
     - 9 s, 2 s, 1.5 GB
   * - droute
     - 95 s, 4.4 GB
     - 17 s, 1.2 GB
     - 8 s, 1.8 GB
   * - route and ECO reports, eco
     - 19 s, 19 s, 2.3 GB
     - 9 s, 12 s, 1.1 GB
     - 6 s, 12 s, 2.2 GB
   * - abstract (three corners)
     - 37 s, 1.3 GB
     - 13 s, 0.6 GB
     - \-
   * - fill, final, gds
     - 5 s, 10 s, 23 s, 1.8 GB
     - 4 s, 4 s, 9 s, 0.8 GB
     - 4 s, 4 s, 46 s, 1.2 GB

The run of Q9 to P6 took 12 min 13 s. The ECO of Q8, on the slower layout
before 160b292, took 334 s, and the detailed routes of S1 and S2 took 389 and
421 s on four threads before the SFU column's south pins moved. A CI run of
``make route PNR_THREADS=10`` on a clean clone at a98ba94 took 19 minutes.

Pictures
--------

``make pictures`` draws each level from its final DEF, with the cells, the
macros and the clock nets, into ``runs/images``; ``make picture_smrf
PICTURE_STAGE=place`` draws the placed top. The quadrant of Q11 shows its tree:
a cluster of copied clock gates in each lane channel and the band, fed from the
clock pin on the inner (east) edge.

.. image:: images/smrf_quad_final.png
   :width: 480

.. image:: images/smrf_sfu_final.png
   :width: 120

.. image:: images/smrf_final.png
   :width: 480

Checks
------

``signoff run signoff/smrf_quad.toml --only slack,electrical`` on Q10 passed
slack (36 of 36 items) and failed electrical on one item, which Q11 mends::

    PASS  slack        36 of 36 items passed, 1386 s
    FAIL  electrical   12 of 13 items passed, 1383 s
            fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_out[0], ...
    figures: period_ns=0.714 setup_slack_ns=0.004527 hold_slack_ns=0.008006

Sign-off's own extraction and timing thus read the quadrant within 1.3 ps of
the flow on setup (+4.5 against +3.3 ps) and 1.5 ps on hold (+8.0 against
+6.6 ps). The same run on Q11 passed both::

    PASS  electrical   13 of 13 items passed, 1540 s
    PASS  slack        36 of 36 items passed, 1542 s
    figures: period_ns=0.714 setup_slack_ns=0.005352 hold_slack_ns=0.008006
    SIGNOFF PARTIAL smrf_quad-base (not signed off): 2 passed; not run: lock, ...

``make check_floorplan`` passed on every level of Q9, S7 and P6 (rows start at
28.0% in the quadrant and 27.1% in the SFU column, 29.5% and 30.5% placed).
The project's flow check (``scripts/check_flow.tcl`` and ``check_flow.py``),
run by hand on Q9, S7 and P6 into a folder of the layout's own, found the
supply nets of both partitions in pieces, which Q10 and S8 mend. It times the
routed database on global-route estimates, not on extracted wires, and read
-19 ps on Q9 where extraction gave +8 ps. It was not run on the final runs.
``check_power_grid`` on each final ``5_route.odb`` finds VDD and VSS in one
piece.

Not run here: sign-off on any routed level, the final revision, flat timing
across the levels, and IR drop. An earlier flow check in a CI run at a98ba94
also found the quadrant's supply pins of the ECO's new cells open, which the
ECO stage now connects (5c3cc4e). The SFU column's S5 figures came from four
threads and a run on three threads gave -32 ps instead of -25 ps, so the
thread count is part of every stage's command, and a change of it reruns the
stage.

After RTL freeze
----------------

S10 and P10 come from one ``make gds PNR_THREADS=10`` at 032190b, which adds
two placement hooks. The quadrant that they were built beside was still the
layout of a netlist synthesized at 14:32, before the last RTL change (2073b45);
sign-off's rtl check found two registers of the op input stage that differ.
Q12, S11 and P11 below are the layouts of the frozen RTL.

In S9 the upper quadrants' result credit counters (``u_return.credits``) stood
200 um up the SFU column, between the response tag at the south edge and the
credit returned at the quadrant's link. The tag's path to them missed by 27.5
ps after the ECO, and three rounds of the routed repair gained nothing, since
the wire, not the logic, was long. S10 holds the eight counter registers beside
``sfu_rsp_valid`` through global placement (``sfu_pre_place.tcl``), as the
port registers are. The returned credit comes from a register at the link, so
its path takes the whole cycle.

In P9 the lower quadrants' scheduler nets still took 185 to 203 ps of
repeaters: timing-driven placement strung them in the top region, 180 um east
of the nets' straight line. P10 takes those repeaters out after global
placement and holds the nets from the port to its buffer and on to the
quadrant pin (``top_crossing_nets.tcl``), so repair sizes the port buffer
instead. At global route ``sched1_op_mask[25]`` went from -222.7 ps to -49.6
ps, with one BUFx16f and 35 ps of wire over the upper quadrant.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - WNS after the ECO (ps)
     - TNS (ps)
     - hold (ps)
     - router markers
   * - S9
     - ``smrf_sfu``
     - -27.5
     - -94.9
     - +1.8
     - 1
   * - S10
     - ``smrf_sfu``
     - -0.5
     - -0.8
     - +4.8
     - 1
   * - P9
     - ``smrf``
     - -133
     - -11,013
     - +1
     - 0
   * - P10
     - ``smrf``
     - -134.5
     - -7,066
     - +0.8
     - 0

Sign-off's slack check on S10 (``--only slack,electrical``) passed, with +4.0
ps of setup and +1.1 ps of hold, and its electrical check passed too. The one
router marker of S9 stays in S10 (M3 spacing between the ``sfu_req_ctrl[0]``
pin and a supply via at the south-west corner).

P10's worst ends after the ECO, by group::

    -134.5  scan_in -> u_quad0/scan_in and u_quad2/scan_in, 7 repeaters up the channel
    -115.3  u_quad0/scan_out -> scan_out
     -96.1  mem_ld_tag -> u_load_return.mem_ld_ready, 8 gates
     -86.2  sfu_req_ready -> u_registers.counters, a 53-way enable
     -17.2  sched3_op_valid -> u_quad3/op_valid
      +9.7  sched1_op_mask -> u_quad1/op_mask

The scan inputs of the upper quadrants now bind. The top gives them 355 ps at
the south-edge port and the quadrant asks for them 475 ps after its clock, which
leaves the top about 95 ps for 465 um. The two register ends are clocked 76
and 88 ps ahead of the top's mean arrival, against which the port budgets
count. Neither is mended here.

Q12 is the quadrant synthesized from the frozen RTL, routed at 9694fd9. S11 starts
the SFU column's rows two rows above its south edge (9694fd9), where the pins
had left the two south rails without vias, and its routed ECO runs at high
effort with 6 ps of margin (b081e5c). P11 is the top of the reset changes
(1c17cb0) and the registered counter events (8b7ab73), placed and routed
against Q12 and S11, from ``make gds PNR_THREADS=10`` at b081e5c.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - WNS after the ECO (ps)
     - TNS (ps)
     - hold (ps)
     - router markers
   * - Q12
     - ``smrf_quad``
     - -5.1
     - -13.8
     - -1.1
     - 0
   * - S11
     - ``smrf_sfu``
     - -0.9
     - -0.9
     - +6.3
     - 0
   * - P11
     - ``smrf``
     - -186.7
     - -7,095
     - +0.8
     - 0

Q12's last misses are scan inputs to the first flops of their chains, where
the 475 ps input budget and the 0 ps minimum leave a narrow window, and the
repair that mends setup there breaks hold. P11's worst ends are the upper
quadrants' scan outputs to the south edge (-186.7 ps), the same budget story
as P10's scan inputs seen from the other side.

P12 is P11 with the top's rows two rows above the die's south edge (6cf331d),
after the whole sign-off run of P11 read 6.4% of IR drop on the south VSS
rail. After the routed ECO it reads -181.8 ps of setup (TNS -6,038 ps) and +5.4
ps of hold, with no router marker.
