Quadrant outline at the die-area goal
=====================================

The die must come down to 275,000 um2. At the 1.3:1 aspect, with 12 um channels
and 10 um margins, the tallest quadrant whose die stays inside the goal is
252.396 x 213.84 um (``flow/floorplan.py --die-area 275000``), in a die of
597.672 x 460.08 um (274,977 um2). Two bank rows of 84 um leave 45.84 um of
height for east-west wires, and the lane channels come to 21.66 um. The SFU
column is 48.816 x 362.88 um and the top region above it 48.816 x 65.17 um.
These runs tried three ways of living in that outline with the final
revision, and judged each at placement and global route.

The netlists came from ``make synth REVISION=final SYNTH_THREADS=4`` at 7a6ed76
(quadrant 87,058 cells, 21,539 registers, 15,338 um2 with scan flops and taps).
Each run had a build folder of its own and ran ``make place_smrf_quad
cts_smrf_quad grt_smrf_quad REVISION=final PNR_THREADS=2`` with the settings in
the table below, two runs side by side, then ``make grt_report_smrf_quad`` for
setup and hold on the router's estimates. The scripts are those of 4126031, and
for O3P those committed with its record. The cut count is
``scripts/cut_count.py`` on the placed DEF: a net crosses the cut at a bank
column's centre when its pins lie on both sides, and a net that reaches over
only through a scan input counts as scan. Its tracks are 26.7 a micron of M2
and M4 after the router's reserve (runs, "Placement of every level", run D), so
the 45.84 um band offers 1,224. Congestion pictures draw the first global
route's report with ``scripts/congestion_map.py``. The router lists at most
20,000 gcell edges in it, so for the crowded runs the picture and the sums by
area show a part of the overflow, and the totals below come from the router's
own table.

.. list-table:: Settings of each run
   :header-rows: 1

   * - run
     - attempt
     - settings
   * - O1
     - 1, flush rows
     - ``FLOORPLAN_ARGS="--die-area 275000"``
   * - O1R
     - 1, flush rows, lane regions
     - as O1, ``LANE_REGIONS=lanes.txt LANE_REGION_SHARE=20``
   * - O2
     - 2, inset rows
     - ``FLOORPLAN_ARGS="--die-area 275000 --arrangement inset"``
   * - O2R
     - 2, inset rows, lane regions
     - as O2, ``LANE_REGIONS=lanes.txt LANE_REGION_SHARE=7``
   * - O3
     - 3, routing on M6
     - as O1, ``MAX_ROUTING_LAYER=M6 PDN_TCL=$PWD/flow/scripts/pdn_quad_m6.tcl`` (the grid of 4126031)
   * - O3P
     - 3, routing on M6, supply pins on M6
     - as O3, with the grid of ``pdn_quad_m6.tcl`` as committed; the top with ``PDN_TCL=$PWD/flow/scripts/pdn_top_m6.tcl``

``lanes.txt`` is ``scripts/cut_count.py --def
build/final/smrf_quad/floorplan.def --labels lanes.txt`` on the floorplan of
the same netlist.

Attempt 1: flush rows at the goal
---------------------------------

O1 keeps today's arrangement and only shrinks it. The band is what the die
goal leaves (45.84 um), and the lane channels what the aspect leaves (21.66
um). Placement met the flow's timing on its own estimates (+26.2 ps) with the
rows at 59.4% (16,307 um2 on 27,443 um2), and ``make check_floorplan`` passed
on it. The global route did not fit::

    Total          3954935       2949957           74.59%            17 / 15 / 240669
    [INFO GRT-9011] Tightest area (164.2, 130.0) (166.4, 132.2) um: 627% of what detailed routing can fill; 64.4% of the die is above 100%.

Its congestion sits in the band, in the stretches between bank columns, and in
the channels' vertical tracks just above and below it. The fresh cut count
says why. Every cut through a bank column carries 1,800 to 2,100 nets against
1,224 tracks, and the two ends are fixed by the interfaces, not by the
placement. At the outer cut (x = 24.4 um) 1,098 nets are ALU operands and
results: eight lanes' 96 operand bits and 32 result bits must reach the outer
edge, 1,024 wires with the control bits about 1,090, which alone fill 89% of
the band. At the inner cut (x = 228.0 um) the SFU links and load return take
975. The rest is lane data placed away from its lane (182 to 749 a cut),
controls (88 to 302), scan (16 to 53), clock (up to 92) and clock-gate enables
(up to 30).

.. list-table:: Nets across the cuts of O1 (placed), by group
   :header-rows: 1

   * - cut at x (um)
     - 24.4
     - 62.7
     - 117.8
     - 172.9
     - 228.0
   * - ALU operands and results
     - 1,098
     - 772
     - 705
     - 350
     - 286
   * - SFU links
     - 159
     - 177
     - 413
     - 433
     - 631
   * - load return
     - 25
     - 81
     - 280
     - 251
     - 344
   * - arbiter and allocator controls
     - 88
     - 120
     - 302
     - 134
     - 94
   * - lane data
     - 491
     - 633
     - 182
     - 749
     - 636
   * - scan, clock, clock-gate enables
     - 97
     - 131
     - 50
     - 124
     - 82
   * - total (1,224 tracks)
     - 1,958
     - 1,914
     - 1,932
     - 2,041
     - 2,073

O1R then held each lane's cells to its lane column
(``flow/scripts/lane_regions.tcl``). The labels take the lane from the
collectors', staging and SFU sender's data registers and the banks, and spread
it three nets out where the neighbours agree: 76,915 of 95,815 cells, about
1,700 um2 a lane, with 401 nets joining two lanes. A lane's region is its
column from bank edge to bank edge, over its bank row and 20 um of the band.
That made everything worse. A lane needs about 1,700 um2 of rows and its
channel has 1,483 um2, so every lane fills its share of the band, and its own
wires then run east-west there, across the cuts through its own banks. The
shared logic was left 5.84 um of band and the edge strips, and the ALU and SFU
paths from the far lanes grew repeaters. The worst cut rose to 4,199 nets
(1,994 ALU), the route to 1,799,523 of overflow at 126.7% of the tracks, and
setup repair at global route started at -2,255 ps on 22,355 ends. That repair
was stopped, so O1R has no setup and hold at global route.

No control copied or registered per bank row can close O1. Controls are 94 to
302 of the nets at a cut, and the buses that the interfaces fix already take
1,090 at the outer cut. At 90% of its tracks the band would need about 56 um
for the ALU bus, the controls, scan and clock alone, which makes the quadrant
224 um tall and the die about 300,000 um2. So no RTL change is proposed here.

Attempt 2: bank rows set in from the edges
------------------------------------------

O2 stands each bank row 15.12 um in from its edge, so that a strip of rows runs
along the north and south edges and the band shrinks to 15.60 um
(``--arrangement inset``). The east-west tracks at a bank column are the same
45.84 um, only split into three. The pins were left where they are. The ALU
pins already cover 205 um of the 213.84 um outer edge, lanes 0 to 3 in front of
the north row, and the SFU links and load return on the inner edge face every
row. No pin position could have added a track.

The placer did not use the strips as a second band. It spread the same logic
over three narrow passages, the worst cut rose to 2,493 nets, and the route
was worse than O1's, now also in the strips::

    Total          3945361       3114560           78.94%            18 / 11 / 251119
    [INFO GRT-9011] Tightest area (140.2, 117.4) (142.5, 119.7) um: 872% of what detailed routing can fill; 79.5% of the die is above 100%.

At global route setup missed by 508 ps and hold by 138 ps. O2R added lane
regions of 7 um of band to O2. Its placement ended 1,847 ps short with 6,333
nets across the outer cut and 18,183 um2 of cells, so it was stopped after
placement. The floorplan check also rejects O2's arrangement itself, with a
miss for each bank that is not flush with the north or south edge.

Attempt 3: east-west wires on M6 over the banks
-----------------------------------------------

The first two attempts show that the limit is the band's height against buses
that the interfaces fix. The banks block M1 to M4 only, and M6 runs east-west.
O3 lets the quadrant route on M6 (``MAX_ROUTING_LAYER=M6``) and lays in the
partition the M6 straps that the top lays today, at the top's width, spacing
and pitch (``flow/scripts/pdn_quad_m6.tcl``). Over a bank column M6 then adds
about 2,200 tracks after the straps and the reserve to the band's 1,224. The
outline and the pins are O1's.

Placement took the same area as O1 (16,281 um2, 59.3%), and the cut count was
alike (worst 2,376 nets at x = 228.0 um), but now against about 3,400 tracks.
The first global route left 2,139 tracks of overflow at 55.8% of the tracks,
all of it into the router's reserve, and after the repairs every gcell edge
still had free tracks::

    M6              837900        510405           60.91%             2 /  0 / 1018
    Total          4771876       2660094           55.75%             6 /  4 / 2139
    [INFO GRT-9010] 2014 gcell edges exceed the adjusted capacity by 2028 tracks; all have free tracks.

Setup met by 14.7 ps and hold by 9.9 ps at global route, so O3 went on to
``make route_smrf_quad``. The router finished with no violations in its eighth
pass, on 1.54 m of wire (290 mm of it on M6), and on extracted wires setup met
by 26.4 ps and hold by 8.8 ps at the two corners (``route.setup.txt``)::

    [INFO DRT-0199]   Number of violations = 0.
    worst slack max 26.40
    worst slack min 8.78

The routed cells take 18,548 um2, 67.6% of the rows, after the tree and the
repairs. The stages from floorplan to the routed report took under ten minutes
on two threads.

O3 breaks two rules of the specification, so it can only be kept once these
change: the partition ends at M5, and its supply pins are on M5. ``make
check_floorplan`` with M6 in the settings fails on both. The top also has to
change. Its grid lays M6 and M7 straps over the partitions and joins their M5
pins from M6, and the lower quadrants' scheduler nets cross the upper ones on M6
and M7. With O3's abstract, which blocks M6 over the whole quadrant, the top's
floorplan stops in the grid::

    [WARNING PDN-0232] The grid "partitions - u_quad0" (Instance) does not contain any shapes or vias.
    [ERROR PDN-0233] Failed to generate full power grid.

O3P makes the quadrant's M6 straps its supply pins (``pdn_quad_m6.tcl`` as
committed now), and the top's grid for it (``flow/scripts/pdn_top_m6.tcl``)
joins them from its M7 straps with the same V6 cut pitch, while the SFU column
keeps its M5 pins under the top's M6 straps. The top's M6 straps stop at the
quadrants, whose abstracts block M6. O3P placed and routed like O3, though not
to the picosecond, since the changed pins gave another placement: 3,093 tracks
of overflow at the first route, all into the reserve, setup -8.9 ps and hold
+9.9 ps at global route, and no violations with setup -17.5 ps (TNS -48.5 ps)
and hold +8.5 ps once routed, +2.5 ps and +8.5 ps after the routed ECO. The
top's floorplan then built its grid, with no top M6 over the quadrants and
every supply shape connected::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

The top placed in O3P's folder too, and ``make check_floorplan`` passed on the
SFU column and the top there. On the views of the placed partitions the top's
clock tree stage stopped in hold repair (RSZ-0060, 12,985 hold buffers for
-165.5 ps at ``u_quad1/alu_res_data[182]``), because those views carry no
clock tree. So both partitions were taken through the routed ECO (``make
eco_smrf_quad``, ``make eco_smrf_sfu``) and the top to global route on their
finished views (``make abstracts``, ``make grt_smrf``).

.. list-table:: O3P's levels at the goal outline
   :header-rows: 1

   * - level
     - stage
     - overflow, first route
     - setup / hold (ps)
     - router's markers
   * - ``smrf_quad``
     - routed ECO, extracted
     - 3,093 (reserve only)
     - +2.5 / +8.5
     - 0
   * - ``smrf_sfu``, 48.816 x 362.88 um
     - routed ECO, extracted
     - 1,342 at 52.2%
     - +5.1 / +8.8
     - 0
   * - ``smrf``
     - global route, estimates
     - 0 at 6.6%
     - -121.9 / -12.4
     - \-

The top's misses are the ones that its pending rows already list on today's
outline: its repair at global route ended at ``u_quad0/scan_in[4]``, an upper
quadrant's scan input, and the flow check read -120.4 ps at the same stage on
the base top P17. The lower quadrants' scheduler nets, which today take M6
and M7 over the upper quadrants, had M7 alone here.

SFU column and top
------------------

Every attempt has the same outline, so the column and the top were placed once,
in O1's folder, from the placed quadrant's abstract (``make place_smrf_sfu``,
``make abstracts ABSTRACT_STAGE=3_place``, ``make place_smrf``). The column's
rows start at 31.4% and were placed at 35.0% of 12,400 um2. The top's placement
finished, with its region of 48.8 x 65.2 um above the column, and ``make
check_floorplan`` passed on all three levels, with 12.0 um channels. The die's
core reads 274,654 um2 in the top's floorplan.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - band (um)
     - placed cells (um2), rows
     - worst cut (nets / tracks)
     - overflow, first route
     - usage
     - setup / hold at global route (ps)
   * - O1
     - 45.84
     - 16,307, 59.4%
     - 2,073 / 1,224
     - 240,669
     - 74.6%
     - -249.2 / -6.3
   * - O1R
     - 45.84
     - 16,975, 61.9%
     - 4,199 / 1,224
     - 1,799,523
     - 126.7%
     - stopped (-2,255 at the start of repair)
   * - O2
     - 15.60 and 2 x 15.12
     - 16,358, 61.1%
     - 2,493 / 1,224
     - 251,119
     - 78.9%
     - -508.0 / -138.4
   * - O2R
     - 15.60 and 2 x 15.12
     - 18,183, 67.9%
     - 6,333 / 1,224
     - \-
     - \-
     - stopped after placement (-1,847)
   * - O3
     - 45.84 and M6
     - 16,281, 59.3%
     - 2,376 / about 3,400
     - 2,139
     - 55.8%
     - +14.7 / +9.9; routed +26.4 / +8.8
   * - O3P
     - 45.84 and M6
     - 16,238, 59.2%
     - 2,327 / about 3,400
     - 3,093
     - 54.8%
     - -8.9 / +9.9; routed -17.5 / +8.5, after the ECO +2.5 / +8.5

.. list-table:: Nets across each run's worst cut (placed), by group
   :header-rows: 1

   * - run
     - cut at x (um)
     - ALU
     - SFU links
     - load return
     - controls
     - lane data
     - scan
     - clock-gate enables
     - clock
     - total
   * - O1
     - 228.0
     - 286
     - 631
     - 344
     - 94
     - 636
     - 30
     - 10
     - 42
     - 2,073
   * - O1R
     - 24.4
     - 1,994
     - 304
     - 291
     - 564
     - 676
     - 222
     - 15
     - 133
     - 4,199
   * - O2
     - 172.9
     - 514
     - 570
     - 325
     - 359
     - 596
     - 24
     - 7
     - 98
     - 2,493
   * - O2R
     - 24.4
     - 2,508
     - 550
     - 490
     - 923
     - 1,342
     - 318
     - 0
     - 202
     - 6,333
   * - O3
     - 228.0
     - 244
     - 719
     - 448
     - 102
     - 772
     - 34
     - 8
     - 49
     - 2,376
   * - O3P
     - 172.9
     - 360
     - 505
     - 274
     - 132
     - 936
     - 39
     - 10
     - 71
     - 2,327

Rows are those that the floorplan check counts (27,443 um2 for the flush
runs, 26,778 um2 for the inset ones).

Of these, only the flush arrangement on M5 meets the floorplan rules, and it
does not route. The default stays as it is. Attempt 3 is the one that reaches
the die goal, at the cost of the rules that the partitions end at M5 with
their supply pins there, and of a top grid of its own.

Pictures
--------

Placement density of each run (``flow/scripts/outline_picture.tcl`` on the
placed DEF, banks in brown), then the first global route's overflow over the
banks, yellow where an edge is a little over its tracks and red at twice them.

.. image:: images/outline-flush_place.png
.. image:: images/outline-flush_congestion.png
.. image:: images/outline-flush-regions_place.png
.. image:: images/outline-flush-regions_congestion.png
.. image:: images/outline-inset_place.png
.. image:: images/outline-inset_congestion.png
.. image:: images/outline-inset-regions_place.png
.. image:: images/outline-m6_place.png
.. image:: images/outline-m6_congestion.png
.. image:: images/outline-m6-pins_place.png
.. image:: images/outline-m6-pins_congestion.png

Not run here: a detailed route of O1 and O2, the routed ECO of O3, the top's
detailed route at the goal outline, the base revision, and sign-off on any of
these layouts.
