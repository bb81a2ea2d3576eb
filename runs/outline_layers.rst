Quadrant outline at the die goal: turned banks and routing over the banks
=========================================================================

The die goal asks for at most 275,000 um2, which at 1.3:1 with 12 um channels
and 10 um margins leaves a quadrant of about 252 x 214 um. In the rows
arrangement that is two bank rows of 84 um and a band of 45.84 um, the
specification's minimum, against the 86.9 um that the band takes today for its
east-west wires on M2 and M4. At the goal the geometry is fixed: the height
sets the band and the width sets the lane channels (21.66 um, against 35 um
today). What can still change is how the banks stand and which layers carry
the quadrant's east-west wires. These runs try both, on the final revision.

These runs were made in a work copy of 7a6ed76 whose changes for the
over-banks arrangements (floorplan generator, quadrant pins, partition and top
grids) and whose own versions of the cut count, the congestion picture and the
global-route report did not land. The requirements give the partitions M1 to
M5, which the quadrant's locked routing limits also hold, so neither
arrangement can be kept. What landed is the pin-access test of the turned banks
(``scripts/bank_pin_access.py``) and this record. The same approach, the
quadrant routing east-west on M6, can be rebuilt from the scripts of run O3P
("Quadrant outline at the die-area goal"), which did land.

Every quadrant run is ``make grt_smrf_quad REVISION=final PNR_THREADS=4`` with
``QUAD_ARRANGEMENT`` set as below and a build folder of its own (``BUILD=``),
from the netlists of ``make synth REVISION=final SYNTH_THREADS=4`` at 7a6ed76.
Timing at global route comes from ``flow/scripts/grt_report.tcl`` on
``5_1_grt.odb`` (the router's own wire estimates, both corners, propagated
clocks). Cuts are counted with ``scripts/cut_count.py`` on the DEF of that
stage and the router's guides. It takes the north-south cut that passes
through a bank and is crossed by the most nets, and it counts a net across
the cut when its pins lie on both sides. A net is grouped by the pins it
touches (clock, scan, clock-gate enable) or else by the registers, ports and
macros it reaches through up to four cells, the first of ALU, SFU link, load
return, controls and lane data that matches. Per layer, a net crosses where
its guides on M2, M4 or M6 span the cut. Congestion pictures are drawn by
``scripts/congestion_map.py`` from the router's report after its last repair
(red horizontal, blue vertical, brighter for more overflow), and placement
pictures show the placement density. The band's capacity below uses the
flow's 26.7 tracks a micron on M2 and M4, and 10.1 on M6 after its supply
straps and the 25% reserve (``flow/floorplan.py``).

Turned banks
------------

Turned by 90 degrees, a bank is 84 um wide and 16.72 um high, so two columns
of eight would stand in the quadrant with four east-west corridors between
them, each lane's pins facing its corridor, and north-south wires crossing
the banks on M5. The bank's pins are on its west edge on M4, 0.024 um square,
and its obstruction covers M1 to M4 over the whole macro. Turned, the pins
lie on a north or south edge, where M4, a horizontal layer, can reach them
only by a wrong-way stub or by a via from M5 whose M4 enclosure runs into the
obstruction.

``scripts/bank_pin_access.py`` places two banks facing each other across a
20 um channel, puts their pins on the tracks (x on the M5 grid, the pin edge
on an M4 track) and asks the detailed router for the access points of every
pin::

    turned           MYR90 12.288 43.728    R270 12.288 4.808      no access point: bank0/rd_out[0] bank1/rd_out[0]
    turned-mirrored  R90 12.312 43.728      MXR90 12.312 4.808     no access point: bank0/rd_out[0] bank1/rd_out[0]
    upright          MY 12.288 0            R0 48.288 0            access on every pin

The upright pair, as the quadrant stands today, is reached on every pin, and
neither turned pair on any. A global route of the turned pair completed, so
the fault shows only at the detailed router's pin access. The supply would
need work as well: turned, the bank's M4 supply bars run north-south, parallel
to the partition's M5 straps, which then meet them only by chance. The
attempt stops here, because the memory's abstract, which we may not change,
cannot be reached turned. Its corridors would also have carried no more than
the band: four of about 19.5 um give 78 um of M2 and M4 across a bank column,
against 86.9 um for today's band.

Routing over the banks
----------------------

``QUAD_ARRANGEMENT=over-banks`` lets the quadrant route up to M6, which runs
east-west over the banks (the obstruction stops at M4). The quadrant lays its
own M6 straps at the top's width and pitch (0.288 um pairs every 5.4 um),
joined to its M5 straps, and its supply pins move to M6. At the top the core
grid's M6 straps stop at the quadrants' obstruction and its M7 straps meet
the quadrants' M6 pins with V6 arrays at the kit's cut pitch (0.34 by
0.08 um). The SFU column keeps its M5 pins and the top's M6 straps over it.
The generator sizes the band for the worst cut's 2,056 wires (the figure of
the first placement) with M6 over the whole height taking its share, which
leaves the 45 um minimum. The outline then meets the goal::

    smrf_quad  over-banks, 252.396 x 213.840 um, band 45.8 um, lane channel 21.66 um, rows 27486 um2, utilization 55.9%
    smrf_sfu   48.816 x 362.880 um, rows 12444 um2, utilization 31.0%
    smrf       597.672 x 460.080 um, aspect 1.299

The die is 274,977 um2. The quadrant placed, built its tree and routed in
6.5 minutes. At global route the cells and taps cover 18,612 um2, 67.7% of
the rows (55.9% at the generator's synthesized area). Setup misses by 8.9 ps
(TNS -27.9 ps) and hold keeps 9.9 ps::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              688488        294936           42.84%             2 /  0 / 375
    M4              811926        471129           58.03%             2 /  0 / 1242
    M6              837900        504949           60.26%             2 /  0 / 1298
    Total          4772427       2616960           54.83%             6 /  3 / 3093

After the stage's repairs, 2,917 tracks over the reserved capacity remain at
2,883 cell edges, every one of them still within the layer's 25% reserve. The
final quadrant in today's outline overflowed by 4,778 at the same stage (runs,
"Routing of every level, final revision"), not run again here.

.. list-table:: Worst cut through a bank, x = 165.87 um (lane column 2), over-banks
   :header-rows: 1

   * - group
     - nets
     - M2
     - M4
     - M6
   * - ALU operands and results
     - 1,870
     - 331
     - 527
     - 1,102
   * - SFU links
     - 271
     - 35
     - 56
     - 184
   * - load return
     - 91
     - 10
     - 10
     - 71
   * - arbiter and allocator controls
     - 14
     - 3
     - 1
     - 10
   * - lane data (banks, bypass, collectors)
     - 2
     - 0
     - 1
     - 1
   * - scan
     - 190
     - 79
     - 52
     - 69
   * - clock-gate enables
     - 62
     - 12
     - 21
     - 29
   * - clock
     - 61
     - 19
     - 20
     - 27
   * - other
     - 14
     - 4
     - 6
     - 5
   * - total
     - 2,575
     - 493
     - 694
     - 1,498

M6 takes 58% of the crossings and runs at 69% of its 2,160 tracks at the cut.
The band's M2 and M4 still carry 1,187, 97% of their 1,224 tracks, because the
router takes the lower layers for short hops. The count counts every net with
pins on both sides, the band's own local nets among them, so it is larger
than the 2,056 of the early run. Controls are 14 nets, so no control needs to
be copied or registered per bank row. The congestion lies in the band and in
columns along the bank faces, where each bank's 266 pins enter on M4 from a
channel of 21.66 um:

.. image:: images/outline-over-banks-congestion.png

.. image:: images/outline-over-banks-place.png

The SFU column (``make place_smrf_sfu``) placed in its 48.816 x 362.88 um
outline. Both partitions' abstracts from their placed databases then gave the
top's floorplan (``make abstracts floorplan_smrf ABSTRACT_STAGE=3_place``):
the five partitions stand, the top region is 48.8 x 65.2 um (the top's
synthesized cells are 734 um2), and the grid holds 7,680 V6 arrays over the
quadrants at the kit's cut pitch and no top M6 strap over a quadrant. The top
was not placed. A first version of the top's grid script read the quadrant's
pin layer from the master's pin shapes, after which the partition grid made no
vias of its own, and the grid generator fell back to joining the quadrants with
V6 arrays at a 66 nm cut pitch, which the deck forbids. The layer now comes
from the floorplan generator's settings (``quad_top_layer``).

ALU pins on M6
--------------

The third attempt keeps routing over the banks and moves the outer edge's 1,071
ALU pins from M4 to M6 (``QUAD_ARRANGEMENT=over-banks-alu-m6``), so that an ALU
bus can reach its lane over the banks without entering the band. The top
already accepts the ALU pins on M4 or M6. The pins take every second M6 track
and stay clear of the partition's own M6 straps, which run to the edge.

In its first run (A1) the pins kept 0.048 um from each strap pair. At global
route setup was met (+5.7 ps) and hold kept 9.8 ps, the first pass overflowed
by 2,907 (M2 340, M4 1,066, M6 1,314) and 2,681 tracks over the reserved
capacity remained after the repairs, all within the reserve. Detailed routing
then stopped at pin access: 21 ALU pins between 0.33 and 0.46 um below a VDD
strap pair had no access point. The second run (A2) keeps 0.25 um free below
each pair, so the pins span 171 um of the edge instead of 206 um.

A2 at global route meets setup (+3.5 ps, TNS 0) and keeps 9.0 ps of hold, on
18,554 um2 of cells and taps (67.5% of the rows). The router's first pass
overflows more than in A1::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              686953        289610           42.16%             2 /  0 / 543
    M4              811926        470062           57.89%             3 /  0 / 1731
    M6              837900        475808           56.79%             2 /  0 / 1460
    Total          4770892       2506107           52.53%             7 /  4 / 3959

and 3,667 tracks over the reserved capacity remain after the repairs, all
within the reserve. The two runs differ only in the pins' margin, so the
overflow moves by a third between two layouts of the same kind, more than
between the arrangements. At the worst cut, again x = 165.87 um, 2,555 nets
cross (1,832 ALU, 15 controls), on M2 526, M4 694 and M6 1,455, much as
without the pins on M6. The ALU nets at the cut run between the lanes and the
serializer's registers, which are held at the outer edge beside their pins
(nine in ten within 20 um of it in the over-banks placement), so the pins'
layer changes only their last few microns.

.. image:: images/outline-over-banks-alu-m6-congestion.png

.. image:: images/outline-over-banks-alu-m6-place.png

Detailed routing
----------------

Neither over-banks layout is free of overflow at global route, but every
overflowed edge still has tracks inside the reserve, and a detailed route of
the quadrant takes about a minute, so both went on with ``make
route_smrf_quad``. Both finished with no violations. Timing is on extracted
wires, before the routed ECO:

.. list-table::
   :header-rows: 1

   * - run
     - wire (m)
     - markers
     - WNS / TNS (ps)
     - hold (ps)
   * - over-banks
     - 1.52
     - 0
     - -17.5 / -48.5
     - +8.5
   * - over-banks-alu-m6, A2
     - 1.46
     - 0
     - +9.8 / 0
     - +6.7

The routed ECO of A2 (``make eco_smrf_quad``) ends with no markers, setup at
+1.4 ps and hold at +6.7 ps, TNS 0. For A2 the SFU column was placed again and
the top floorplanned from both placed abstracts as for over-banks: the five
partitions stand, the top region is the same 48.8 x 65.2 um, and the grid
again holds 7,680 V6 arrays over the quadrants at the kit's cut pitch.

Comparison
----------

.. list-table::
   :header-rows: 1

   * - attempt
     - quadrant (um)
     - die (um2)
     - cells at GR
     - overflow, first / last
     - WNS / TNS / hold at GR (ps)
     - worst cut, M2 + M4 / M6
     - detailed route
   * - today (rows, 86.9 um band)
     - 305.748 x 254.880
     - 381,890
     - not run
     - 4,778 (earlier run)
     - not run
     - not run
     - routed (earlier runs)
   * - turned banks
     - not placed
     - \-
     - \-
     - no pin access
     - \-
     - \-
     - \-
   * - over-banks
     - 252.396 x 213.840
     - 274,977
     - 67.7%
     - 3,093 / 2,917
     - -8.9 / -27.9 / +9.9
     - 1,187 / 1,498
     - 0 markers, -17.5 ps
   * - over-banks-alu-m6, A1
     - 252.396 x 213.840
     - 274,977
     - 67.3%
     - 2,907 / 2,681
     - +5.7 / 0 / +9.8
     - 1,214 / 1,447
     - no pin access on 21 pins
   * - over-banks-alu-m6, A2
     - 252.396 x 213.840
     - 274,977
     - 67.5%
     - 3,959 / 3,667
     - +3.5 / 0 / +9.0
     - 1,220 / 1,455
     - 0 markers, +9.8 ps

GR is global route, cells are cells and taps over the rows there, and the cut
columns give the router's crossings at the worst cut through a bank.

Not checked: the floorplan check (``make check_floorplan``) holds the quadrant
to M5 and its supply pins to M5, so it fails both over-banks arrangements by
design until it learns the arrangement. The top was floorplanned with both over-banks
quadrants, but neither placed nor routed, and the SFU column was only placed.
Sign-off and the IR drop of the partition-owned M6 straps were not run on any
of these layouts, and the routed ECO only on A2. The default stays the rows
arrangement until the top has been taken through with one of them.
