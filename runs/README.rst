Runs
====

One row for each run that decided something. Synthesis rows give the slack of
the netlist with ideal clocks and wires by fan-out, before any repair. A dash
means that the run does not reach the stage that gives the figure. Routing rows
give the slack after the routed ECO, at the worst corner on extracted wires.
Their cells leave out fillers and decaps, and at the top the partitions.

``signoff.csv`` holds the main figures of each level's last whole sign-off run.
The sign-off command writes it with ``--record``, and it is not edited by hand.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - revision
     - stage reached
     - cells
     - area (um2)
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - record
   * - synth-sfu
     - ``smrf_sfu``
     - base
     - synthesis
     - 20,681
     - 6,787
     - -69
     - -20,740
     - \-
     - \-
     - \-
     - First synthesis of every level
   * - synth-quad
     - ``smrf_quad``
     - base, 1289058
     - synthesis
     - 89,189
     - 35,966
     - -116
     - -14,813
     - \-
     - \-
     - \-
     - First synthesis of every level
   * - synth-quad-trial, 2 collectors
     - ``smrf_quad``
     - base, 1289058
     - synthesis
     - 80,493
     - 34,381
     - -94
     - -42,916
     - \-
     - \-
     - \-
     - First synthesis of every level
   * - synth-quad
     - ``smrf_quad``
     - base, pre-commit RTL
     - synthesis
     - 101,779
     - 37,811
     - -159
     - -1,329,858
     - \-
     - \-
     - \-
     - First synthesis of every level
   * - synth-quad-trial, 2 collectors
     - ``smrf_quad``
     - base, pre-commit RTL
     - synthesis
     - 93,221
     - 36,256
     - -117
     - -482,200
     - \-
     - \-
     - \-
     - First synthesis of every level
   * - synth-top
     - ``smrf``
     - base
     - synthesis
     - 4,796
     - 735
     - -82
     - -6,333
     - \-
     - \-
     - \-
     - First synthesis of every level
   * - synth-quad
     - ``smrf_quad``
     - base, 6b257f1
     - synthesis
     - 89,574
     - 36,046
     - -125
     - -7,652
     - \-
     - \-
     - \-
     - Final revision, first synthesis
   * - synth-quad
     - ``smrf_quad``
     - final, 6b257f1
     - synthesis
     - 95,539
     - 36,901
     - -146
     - -322,994
     - \-
     - \-
     - \-
     - Final revision, first synthesis
   * - place-quad, run A
     - ``smrf_quad``
     - base, pre-commit RTL
     - placement, no repair
     - 146,294
     - 42,691
     - -810
     - -7,222,056
     - \-
     - 1,130,556
     - \-
     - Placement of every level
   * - place-quad, run D
     - ``smrf_quad``
     - base, pre-commit RTL
     - placement
     - 128,272
     - 41,232
     - -258
     - -2,647,297
     - \-
     - 233,537
     - \-
     - Placement of every level
   * - place-quad, run F
     - ``smrf_quad``
     - base, 88d8723
     - placement
     - 114,975
     - 39,363
     - -236
     - -2,582,333
     - \-
     - 1,363
     - \-
     - Placement of every level
   * - place-quad, run G
     - ``smrf_quad``
     - base, 6b257f1
     - placement
     - 115,671
     - 39,393
     - -232
     - -2,768,246
     - \-
     - 2,080
     - \-
     - Placement of every level
   * - place-quad, run G
     - ``smrf_quad``
     - final, 6b257f1
     - placement
     - 121,752
     - 40,547
     - -232
     - -2,848,241
     - \-
     - 2,640
     - \-
     - Placement of every level
   * - place-sfu
     - ``smrf_sfu``
     - base
     - placement
     - 31,926
     - 7,921
     - -182
     - -674,037
     - \-
     - 1,193
     - \-
     - Placement of every level
   * - place-top, run G
     - ``smrf``
     - base, 6b257f1
     - placement
     - 28,961
     - 1,926
     - -606
     - -201,203
     - \-
     - 0
     - \-
     - Placement of every level
   * - place-top, run G
     - ``smrf``
     - final, 6b257f1
     - placement
     - 28,957
     - 1,920
     - -681
     - -184,440
     - \-
     - 0
     - \-
     - Placement of every level
   * - synth-quad
     - ``smrf_quad``
     - base, fc22e22
     - synthesis
     - 81,012
     - 34,489
     - -102
     - -15,134
     - \-
     - \-
     - \-
     - RTL timing before the next placement
   * - synth-sfu
     - ``smrf_sfu``
     - base, fc22e22
     - synthesis
     - 20,681
     - 6,787
     - -69
     - -20,740
     - \-
     - \-
     - \-
     - RTL timing before the next placement
   * - synth-quad
     - ``smrf_quad``
     - base, 1622b9d
     - synthesis
     - 81,358
     - 34,602
     - -36
     - -2,667
     - \-
     - \-
     - \-
     - RTL timing before the next placement
   * - synth-sfu
     - ``smrf_sfu``
     - base, 1622b9d
     - synthesis
     - 21,571
     - 6,914
     - -152
     - -60,942
     - \-
     - \-
     - \-
     - RTL timing before the next placement
   * - synth-top
     - ``smrf``
     - base, 1622b9d
     - synthesis
     - 4,863
     - 744
     - -43
     - -308
     - \-
     - \-
     - \-
     - RTL timing before the next placement
   * - synth-quad
     - ``smrf_quad``
     - final, ec5f568
     - synthesis
     - 84,023
     - 35,467
     - -91
     - -7,024
     - \-
     - \-
     - \-
     - RTL timing before the next placement
   * - synth-sfu
     - ``smrf_sfu``
     - base, fff0ed4
     - synthesis
     - 21,176
     - 6,884
     - -43
     - -3,102
     - \-
     - \-
     - \-
     - RTL timing before the next placement
   * - synth-quad
     - ``smrf_quad``
     - base, bd25477
     - synthesis
     - 80,043
     - 34,559
     - -126
     - -26,137
     - \-
     - \-
     - \-
     - RTL timing before the next placement
   * - synth-quad
     - ``smrf_quad``
     - base, 038b46f
     - synthesis
     - 81,462
     - 34,660
     - -120
     - -16,940
     - \-
     - \-
     - \-
     - RTL timing before the next placement
   * - synth-sfu
     - ``smrf_sfu``
     - base, 038b46f
     - synthesis
     - 21,111
     - 6,879
     - -38
     - -2,539
     - \-
     - \-
     - \-
     - RTL timing before the next placement
   * - synth-quad
     - ``smrf_quad``
     - final, 2834ae7
     - synthesis
     - 84,571
     - 35,466
     - -109
     - -7,363
     - \-
     - \-
     - \-
     - RTL timing before the next placement
   * - synth-quad
     - ``smrf_quad``
     - base, 1f3f0ec
     - synthesis
     - 80,435
     - 34,644
     - -108
     - -4,528
     - \-
     - \-
     - \-
     - RTL timing before the next placement
   * - synth-quad
     - ``smrf_quad``
     - final, 79a5d2c
     - synthesis
     - 87,751
     - 35,544
     - -163
     - -28,450
     - \-
     - \-
     - \-
     - RTL timing before the next placement
   * - route-quad, run Q3
     - ``smrf_quad``
     - base, f91b9ac
     - routed ECO
     - not recorded
     - not recorded
     - -124
     - -8,352
     - +8
     - 2,254
     - 10
     - Routing of every level
   * - route-quad, run Q8
     - ``smrf_quad``
     - base, adce3be
     - routed ECO
     - not recorded
     - not recorded
     - -170
     - -11,480
     - +2
     - 3,107
     - 8
     - Routing of every level
   * - route-quad, run Q9
     - ``smrf_quad``
     - base, 160b292
     - GDS, supply open
     - 121,210
     - 39,755
     - +8
     - 0
     - +5
     - 1,063
     - 0
     - Routing of every level
   * - route-sfu, run S2
     - ``smrf_sfu``
     - base, f91b9ac
     - routed ECO
     - not recorded
     - not recorded
     - -99
     - -26,772
     - +7
     - 3,004
     - 12
     - Routing of every level
   * - route-sfu, run S7
     - ``smrf_sfu``
     - base, 160b292
     - GDS, supply open
     - 46,543
     - 9,339
     - -20
     - -74
     - -6
     - 730
     - 1
     - Routing of every level
   * - route-top, run P4
     - ``smrf``
     - base, adce3be
     - routed ECO
     - not recorded
     - not recorded
     - -173
     - -19,011
     - +1
     - 3
     - 0
     - Routing of every level
   * - route-top, run P6
     - ``smrf``
     - base, 160b292
     - GDS
     - 44,767
     - 3,324
     - -128
     - -11,668
     - +10
     - 0
     - 0
     - Routing of every level
   * - route-quad, run Q10
     - ``smrf_quad``
     - base, 160b292
     - GDS
     - 121,617
     - 39,761
     - +3
     - 0
     - +7
     - 2,447
     - 0
     - Routing of every level
   * - route-sfu, run S8
     - ``smrf_sfu``
     - base, 160b292
     - GDS
     - 45,900
     - 9,287
     - -27
     - -105
     - +2
     - 382
     - 1
     - Routing of every level
   * - route-top, run P7
     - ``smrf``
     - base, 160b292
     - GDS
     - 44,910
     - 3,291
     - -155
     - -14,731
     - +1
     - 1
     - 0
     - Routing of every level
   * - synth-quad
     - ``smrf_quad``
     - base, 2073b45
     - synthesis
     - 82,210
     - 34,701
     - -254
     - -426,281
     - \-
     - \-
     - \-
     - RTL timing before the next placement
   * - route-quad, run Q11
     - ``smrf_quad``
     - base, 160b292
     - GDS
     - 121,623
     - 39,762
     - +3
     - 0
     - +7
     - 2,447
     - 0
     - Routing of every level
   * - route-sfu, run S9
     - ``smrf_sfu``
     - base, 160b292
     - GDS
     - 45,903
     - 9,287
     - -27
     - -94
     - +2
     - 382
     - 1
     - Routing of every level
   * - route-top, run P8
     - ``smrf``
     - base, 160b292
     - GDS
     - 44,911
     - 3,288
     - -155
     - -15,110
     - +1
     - 1
     - 0
     - Routing of every level
   * - route-quad, final
     - ``smrf_quad``
     - final, 160b292
     - GDS
     - 133,585
     - 41,382
     - -8.6
     - -10
     - +2
     - 4,778
     - 0
     - Routing of every level, final revision
   * - route-sfu, final
     - ``smrf_sfu``
     - final, 160b292
     - GDS
     - 45,903
     - 9,287
     - -27
     - -94
     - +2
     - 382
     - 1
     - Routing of every level, final revision
   * - route-top, final
     - ``smrf``
     - final, 160b292
     - GDS
     - 41,819
     - 3,080
     - -127
     - -8,768
     - +1
     - 1
     - 0
     - Routing of every level, final revision
   * - route-top, run P9
     - ``smrf``
     - base, 160b292
     - routed ECO
     - not recorded
     - not recorded
     - -133
     - -11,013
     - +1
     - 1
     - 0
     - Routing of every level
   * - signoff-sfu, whole run
     - ``smrf_sfu``
     - base, layout of 13:40
     - sign-off, SIGNOFF FAIL
     - 21,160 synthesized
     - \-
     - -34
     - -4,434
     - +9
     - \-
     - \-
     - First sign-off runs and the project's own checks
   * - signoff-quad, whole run
     - ``smrf_quad``
     - base, layout of 14:26
     - sign-off, stopped at 84 min, no verdict
     - \-
     - \-
     - -174
     - -8,974
     - \-
     - \-
     - \-
     - First sign-off runs and the project's own checks
   * - signoff-top, whole run
     - ``smrf``
     - base, still copy of 15:17
     - sign-off, stopped at 65 min in DRC, no verdict
     - \-
     - \-
     - -189
     - -20,100
     - \-
     - \-
     - \-
     - First sign-off runs and the project's own checks
   * - route-sfu, run S10
     - ``smrf_sfu``
     - base, 032190b
     - routed ECO
     - not recorded
     - not recorded
     - -0.5
     - -0.8
     - +4.8
     - \-
     - 1
     - Routing of every level, After RTL freeze
   * - route-top, run P10
     - ``smrf``
     - base, 032190b
     - routed ECO
     - not recorded
     - not recorded
     - -134.5
     - -7,066
     - +0.8
     - \-
     - 0
     - Routing of every level, After RTL freeze
   * - route-quad, run Q12
     - ``smrf_quad``
     - base, RTL 2073b45, 1c17cb0
     - GDS
     - 82,194 synthesized
     - 17,351
     - -5.1
     - -13.8
     - -1.1
     - \-
     - 0
     - Routing of every level, After RTL freeze
   * - route-sfu, run S11
     - ``smrf_sfu``
     - base, b081e5c
     - GDS
     - not recorded
     - not recorded
     - -0.9
     - -0.9
     - +6.3
     - \-
     - 0
     - Routing of every level, After RTL freeze
   * - route-top, run P11
     - ``smrf``
     - base, b081e5c
     - GDS
     - not recorded
     - not recorded
     - -186.7
     - -7,095
     - +0.8
     - \-
     - 0
     - Routing of every level, After RTL freeze
   * - signoff-sfu, whole run
     - ``smrf_sfu``
     - base, S10, 1c17cb0
     - sign-off, SIGNOFF FAIL (ir)
     - 21,095 synthesized
     - 5,458
     - +4.0
     - \-
     - +1.1
     - \-
     - \-
     - Sign-off runs after RTL freeze
   * - signoff-quad, whole run
     - ``smrf_quad``
     - base, Q12, 4d8ed14
     - sign-off, SIGNOFF FAIL (slack, mutants)
     - 82,194 synthesized
     - 17,351
     - +0.8
     - \-
     - -6.0
     - \-
     - \-
     - Sign-off runs after RTL freeze
   * - route-top, run P12
     - ``smrf``
     - base, 6cf331d
     - GDS
     - not recorded
     - not recorded
     - -181.8
     - -6,038
     - +5.4
     - \-
     - 0
     - Routing of every level, After RTL freeze
   * - signoff-sfu, whole run
     - ``smrf_sfu``
     - base, S11, 6cf331d
     - sign-off, SIGNOFF PASS
     - 21,095 synthesized
     - not recorded
     - +1.1
     - \-
     - +4.4
     - \-
     - \-
     - Sign-off runs after RTL freeze
   * - signoff-top, whole run
     - ``smrf``
     - base, P11, b081e5c
     - sign-off, stopped at 75 min in drc, no verdict
     - \-
     - \-
     - -134
     - -8,667
     - +9.7
     - \-
     - \-
     - Sign-off runs after RTL freeze
   * - route-top, run P15
     - ``smrf``
     - base, d17a70a
     - GDS
     - 4,708 synthesized
     - not recorded
     - -181.5
     - -10,800
     - +1.4
     - \-
     - 0
     - Sign-off runs of the final revision, The top's flow
   * - route-top, run F4
     - ``smrf``
     - final, d17a70a
     - GDS
     - not recorded
     - not recorded
     - -144.4
     - -3,965
     - +2.0
     - \-
     - 0
     - Sign-off runs of the final revision, The top's flow
   * - signoff-sfu, whole run
     - ``smrf_sfu``
     - final, S11, 86492cc
     - sign-off, SIGNOFF PASS
     - 21,095 synthesized
     - not recorded
     - +1.1
     - \-
     - +4.4
     - \-
     - \-
     - Sign-off runs of the final revision
   * - signoff-quad, whole run
     - ``smrf_quad``
     - final, 86492cc
     - sign-off, SIGNOFF FAIL (structure, mutants)
     - 86,766 synthesized
     - not recorded
     - +0.5
     - \-
     - +0.6
     - \-
     - \-
     - Sign-off runs of the final revision
   * - signoff-top, whole run
     - ``smrf``
     - final, F4, 54b479c
     - sign-off, SIGNOFF FAIL (levels; slack, ir, mutants open)
     - \-
     - \-
     - -105.9
     - \-
     - -1.4
     - \-
     - \-
     - Sign-off runs of the final revision
   * - signoff-top, every check but drc
     - ``smrf``
     - base, P15, 54b479c
     - sign-off, SIGNOFF FAIL (levels; slack, mutants open)
     - 4,703 synthesized
     - \-
     - -192.6
     - -11,460
     - +7.4
     - \-
     - \-
     - Sign-off runs of the final revision
   * - route-quad, run Q13
     - ``smrf_quad``
     - base, 03d4872 (RTL 31b6ebc)
     - GDS
     - 79,347 synthesized
     - not recorded
     - +1.9
     - 0
     - +9.5
     - \-
     - 0
     - Port budgets, a staging fix and the third pass
   * - route-quad, run Q13
     - ``smrf_quad``
     - final, 03d4872 (RTL 31b6ebc)
     - GDS
     - 87,058 synthesized
     - not recorded
     - +0.8
     - 0
     - +5.3
     - \-
     - 0
     - Port budgets, a staging fix and the third pass
   * - route-top, run P16
     - ``smrf``
     - base, 03d4872
     - GDS
     - not recorded
     - not recorded
     - -192.7
     - -10,526
     - +6.8
     - \-
     - 0
     - Port budgets, a staging fix and the third pass
   * - route-top, run F5
     - ``smrf``
     - final, 03d4872
     - GDS
     - not recorded
     - not recorded
     - -141.8
     - -2,517
     - +1.6
     - \-
     - 0
     - Port budgets, a staging fix and the third pass
   * - route-quad, trial budgets 540 and 520 (not kept)
     - ``smrf_quad``
     - base and final, work tree before 7cb4bf7
     - GDS
     - not recorded
     - not recorded
     - -35 (base), -67 (final), at 520
     - not recorded
     - not recorded
     - \-
     - 0
     - Port budgets, a staging fix and the third pass
   * - signoff-quad, whole runs stopped after slack
     - ``smrf_quad``
     - final, Q13, 1a3c9ae and the SDC before it
     - sign-off, stopped: hold in shift -43 ps (76 scan-input ends), then -20 ps (68 op-input ends)
     - \-
     - \-
     - passes
     - \-
     - -43, -20
     - \-
     - \-
     - Port budgets, a staging fix and the third pass
   * - signoff-quad, whole run
     - ``smrf_quad``
     - final, Q13, 03d4872
     - sign-off, SIGNOFF PASS
     - 87,042 synthesized
     - 18,583
     - +6.3
     - \-
     - +6.2
     - \-
     - \-
     - Port budgets, a staging fix and the third pass
   * - signoff-top, whole run
     - ``smrf``
     - final, F5, 36b25dc
     - sign-off, SIGNOFF FAIL (levels; slack, ir, mutants, goals open)
     - 4,715 synthesized
     - 2,565
     - -69.1
     - -10,220
     - +7.7
     - \-
     - \-
     - Port budgets, a staging fix and the third pass
   * - signoff-sfu, whole run
     - ``smrf_sfu``
     - final, S11, 36b25dc
     - sign-off, SIGNOFF PASS
     - 21,095 synthesized
     - not recorded
     - +1.1
     - \-
     - +4.4
     - \-
     - \-
     - Port budgets, a staging fix and the third pass
   * - signoff-top, ``--only slack,electrical`` on the steps of this pass (not kept)
     - ``smrf``
     - final and base, work tree between 8779bc1 and 15d28c6
     - sign-off, slack and electrical only
     - \-
     - \-
     - final -44.4 and -40.9; base -186.1 and -101.9
     - final -710 and -600; base -8,100 and -2,280
     - +7.5, +8.1; +8.5, +4.1
     - \-
     - \-
     - The top's timing reference and crossing nets, and the fourth pass
   * - route-top, run P17
     - ``smrf``
     - base, 15d28c6
     - GDS
     - not recorded
     - not recorded
     - -71.7
     - -2,092
     - +2.4
     - \-
     - 0
     - The top's timing reference and crossing nets, and the fourth pass
   * - route-top, run F6
     - ``smrf``
     - final, 15d28c6
     - GDS
     - not recorded
     - not recorded
     - -101.0
     - -3,068
     - +0.6
     - \-
     - 0
     - The top's timing reference and crossing nets, and the fourth pass
   * - route-quad, tree and scan budget trials (not kept)
     - ``smrf_quad``
     - final, a copy of 15d28c6 with the tree builder's options and scan budgets changed
     - GDS
     - not recorded
     - not recorded
     - -49.8 (640 and 580 ps), -22.3 (590 and 560 ps)
     - -448, -177
     - +5.3, +3.0
     - \-
     - not recorded
     - The top's timing reference and crossing nets, and the fourth pass
   * - signoff-quad, whole run
     - ``smrf_quad``
     - base, Q13, 8779bc1
     - sign-off, SIGNOFF OPEN (slack, under its row)
     - 79,331 synthesized
     - 16,884
     - -1.0
     - -1.2
     - +8.5
     - \-
     - \-
     - The top's timing reference and crossing nets, and the fourth pass
   * - signoff-sfu, whole run
     - ``smrf_sfu``
     - base, S11, 71eef8d
     - sign-off, SIGNOFF PASS
     - 21,095 synthesized
     - 5,419
     - +1.1
     - \-
     - +4.4
     - \-
     - \-
     - The top's timing reference and crossing nets, and the fourth pass
   * - signoff-top, whole run
     - ``smrf``
     - base, P17, 2429c03
     - sign-off, SIGNOFF FAIL (ir; slack, mutants, levels, goals open)
     - 4,703 synthesized
     - 2,735
     - -86.4
     - -2,271
     - +4.1
     - \-
     - \-
     - The top's timing reference and crossing nets, and the fourth pass
   * - signoff-top, whole run
     - ``smrf``
     - final, F6, a5b2bc5
     - sign-off, SIGNOFF OPEN (slack, mutants, ir, goals under their rows)
     - 4,715 synthesized
     - 2,753
     - -93.8
     - -2,692
     - +6.2
     - \-
     - \-
     - The top's timing reference and crossing nets, and the fourth pass
   * - outline O1, flush rows at the goal
     - ``smrf_quad``
     - final, 4126031
     - global route
     - \-
     - 16,307
     - -249.2
     - \-
     - -6.3
     - 240,669
     - \-
     - Quadrant outline at the die-area goal
   * - outline O1R, lane regions
     - ``smrf_quad``
     - final, 4126031
     - global route (repair stopped)
     - \-
     - 16,975
     - \-
     - \-
     - \-
     - 1,799,523
     - \-
     - Quadrant outline at the die-area goal
   * - outline O2, inset rows
     - ``smrf_quad``
     - final, 4126031
     - global route
     - \-
     - 16,358
     - -508.0
     - \-
     - -138.4
     - 251,119
     - \-
     - Quadrant outline at the die-area goal
   * - outline O2R, inset rows, lane regions
     - ``smrf_quad``
     - final, 4126031
     - placement (stopped)
     - \-
     - 18,183
     - -1,847
     - \-
     - \-
     - \-
     - \-
     - Quadrant outline at the die-area goal
   * - outline O3, routing on M6
     - ``smrf_quad``
     - final, 4126031
     - detailed route
     - \-
     - 16,281
     - +26.4
     - \-
     - +8.8
     - 2,139 (reserve only)
     - 0
     - Quadrant outline at the die-area goal
   * - outline O3P, M6 with supply pins on M6
     - ``smrf_quad``
     - final, 7d923e7
     - routed ECO
     - \-
     - 16,238
     - +2.5
     - \-
     - +8.5
     - 3,093 (reserve only)
     - 0
     - Quadrant outline at the die-area goal
   * - clock CQ1, builder's leaves
     - ``smrf_quad``
     - final, 7d4b3c0
     - global route
     - \-
     - \-
     - -50.9
     - -1,491
     - +3.6
     - \-
     - \-
     - Clock trees of the partitions, final revision
   * - clock CQ2, SLVT leaves of 64
     - ``smrf_quad``
     - final, 7d4b3c0
     - global route
     - \-
     - \-
     - -106.9
     - -9,322
     - +2.9
     - \-
     - \-
     - Clock trees of the partitions, final revision
   * - clock CQ3, LVT leaves of 64
     - ``smrf_quad``
     - final, 7d4b3c0
     - global route
     - \-
     - \-
     - -71.2
     - -4,047
     - +7.8
     - \-
     - \-
     - Clock trees of the partitions, final revision
   * - clock CS1, builder's leaves
     - ``smrf_sfu``
     - final, 7d4b3c0
     - global route
     - \-
     - \-
     - -30.0
     - -309
     - -9.5
     - \-
     - \-
     - Clock trees of the partitions, final revision
   * - clock CS2, SLVT leaves of 64
     - ``smrf_sfu``
     - final, 7d4b3c0
     - global route
     - \-
     - \-
     - -27.6
     - -133
     - +0.5
     - \-
     - \-
     - Clock trees of the partitions, final revision
   * - outline, turned banks (pin access)
     - ``smrf_quad``
     - final, work copy of 7a6ed76
     - pin access test
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Quadrant outline at the die goal: turned banks and routing over the banks
   * - outline, over-banks
     - ``smrf_quad``
     - final, work copy of 7a6ed76
     - detailed route
     - \-
     - \-
     - -17.5
     - \-
     - +8.5
     - 3,093 (reserve only)
     - 0
     - Quadrant outline at the die goal: turned banks and routing over the banks
   * - outline, over-banks, ALU pins on M6 (A2)
     - ``smrf_quad``
     - final, work copy of 7a6ed76
     - routed ECO
     - \-
     - \-
     - +1.4
     - 0
     - +6.7
     - 3,959 (reserve only)
     - 0
     - Quadrant outline at the die goal: turned banks and routing over the banks
   * - crossing C5, scheduler budgets 510/450 ps, ready registers at the pins
     - ``smrf``
     - final, work copy of 790fe8c with ffb363e
     - sign-off --only slack,electrical
     - \-
     - \-
     - -74.4
     - \-
     - +2.2
     - \-
     - \-
     - The lower quadrants' scheduler inputs at the top
   * - crossing C6, as C5 with a 25 ps minimum
     - ``smrf``
     - final, work copy of 790fe8c with 0138ec5
     - sign-off --only slack,electrical
     - \-
     - \-
     - -50.8
     - \-
     - +1.9
     - \-
     - \-
     - The lower quadrants' scheduler inputs at the top
   * - crossing C6, quadrant
     - ``smrf_quad``
     - final, as above
     - routed ECO
     - \-
     - \-
     - +0.4
     - \-
     - +6.8
     - \-
     - 0
     - The lower quadrants' scheduler inputs at the top
   * - P18, HEAD layouts before the crossing budgets
     - ``smrf``
     - base, 094d571
     - sign-off --only slack,electrical (electrical fails: slew 0.408 ns on lower quadrants' scheduler nets)
     - \-
     - \-
     - -92.2
     - -3,566
     - +1.9
     - \-
     - \-
     - The fifth pass: staging rule, scan ports, scheduler budgets and trees
   * - F7, HEAD layouts before the crossing budgets
     - ``smrf``
     - final, 094d571
     - sign-off --only slack,electrical
     - \-
     - \-
     - -29.6
     - -2,929
     - -15.9
     - \-
     - \-
     - The fifth pass: staging rule, scan ports, scheduler budgets and trees
   * - S12, SLVT leaves of 64
     - ``smrf_sfu``
     - both, 094d571
     - sign-off --only slack,electrical (hold fails on q1_res_credit, 3 ends)
     - \-
     - \-
     - +13.1
     - 0
     - -4.2
     - \-
     - \-
     - Clock trees of the partitions, final revision
   * - S13, builder's own leaves
     - ``smrf_sfu``
     - both, ae36485 with the SFU column on PNR_CTS_ARGS
     - routed ECO
     - 21,107 synthesized
     - 6,876
     - -12.7
     - -122
     - -16.4
     - \-
     - 0
     - The fifth pass: staging rule, scan ports, scheduler budgets and trees
   * - S14 (= S12)
     - ``smrf_sfu``
     - both, 45773b4
     - sign-off --only slack,electrical
     - 21,107 synthesized
     - 6,876
     - +13.1
     - 0
     - -4.2
     - \-
     - 0
     - The fifth pass: staging rule, scan ports, scheduler budgets and trees
   * - P19
     - ``smrf``
     - base, 45773b4
     - sign-off --only slack,electrical
     - 4,725 synthesized
     - 734
     - -84.9
     - -901
     - -3.8
     - \-
     - 0
     - The fifth pass: staging rule, scan ports, scheduler budgets and trees
   * - F8
     - ``smrf``
     - final, 45773b4
     - sign-off --only slack,electrical
     - 4,728 synthesized
     - 734
     - -41.3
     - -624
     - -1.3
     - \-
     - 0
     - The fifth pass: staging rule, scan ports, scheduler budgets and trees
   * - Q15
     - ``smrf_quad``
     - base, 45773b4
     - sign-off --only slack,electrical (electrical fails: port_buffers on scan_in[7])
     - 82,333 synthesized
     - 34,737
     - +0.8
     - 0
     - +6.6
     - \-
     - 0
     - The fifth pass: staging rule, scan ports, scheduler budgets and trees
   * - Q15
     - ``smrf_quad``
     - final, 45773b4
     - sign-off --only slack,electrical (electrical fails: port_buffers on scan_in[2])
     - 88,595 synthesized
     - 35,574
     - +0.3
     - 0
     - +5.1
     - \-
     - 0
     - The fifth pass: staging rule, scan ports, scheduler budgets and trees
   * - signoff-sfu, whole run
     - ``smrf_sfu``
     - base, S14, d5f3010
     - sign-off, SIGNOFF OPEN (slack under its row)
     - 21,091 synthesized
     - 5,216
     - +13.1
     - 0
     - -4.2
     - \-
     - 0
     - The fifth pass: staging rule, scan ports, scheduler budgets and trees
   * - signoff-sfu, whole run
     - ``smrf_sfu``
     - final, S14, d5f3010
     - sign-off, SIGNOFF OPEN (slack and frozen under their rows)
     - 21,091 synthesized
     - 5,216
     - +13.1
     - 0
     - -4.2
     - \-
     - 0
     - The fifth pass: staging rule, scan ports, scheduler budgets and trees
   * - S15
     - ``smrf_sfu``
     - base, 23f2c62
     - sign-off --only slack,electrical (slack only judged)
     - 21,107 synthesized
     - 6,876
     - -0.1
     - -0.1
     - +9.2
     - \-
     - 0
     - The sixth pass: port buffers, hold paths, link minimum and the south-edge inputs
   * - Q16
     - ``smrf_quad``
     - base, 5ac9d50
     - sign-off --only slack,electrical
     - 82,333 synthesized
     - 34,737
     - +1.1
     - 0
     - +9.6
     - \-
     - 0
     - The sixth pass: port buffers, hold paths, link minimum and the south-edge inputs
   * - Q16
     - ``smrf_quad``
     - final, 5ac9d50
     - sign-off --only slack,electrical
     - 88,595 synthesized
     - 35,574
     - +0.7
     - 0
     - +9.0
     - \-
     - 0
     - The sixth pass: port buffers, hold paths, link minimum and the south-edge inputs
   * - S16
     - ``smrf_sfu``
     - base, 5ac9d50
     - sign-off --only slack,electrical
     - 21,107 synthesized
     - 6,876
     - +4.7
     - 0
     - +9.2
     - \-
     - 0
     - The sixth pass: port buffers, hold paths, link minimum and the south-edge inputs
   * - P20
     - ``smrf``
     - base, 5ac9d50
     - sign-off --only slack,electrical
     - 4,713 synthesized
     - 734
     - -40.8
     - -511
     - -4.5
     - \-
     - 0
     - The sixth pass: port buffers, hold paths, link minimum and the south-edge inputs
   * - F9
     - ``smrf``
     - final, 5ac9d50
     - sign-off --only slack,electrical
     - 4,718 synthesized
     - 734
     - -84.5
     - -1,613
     - +5.2
     - \-
     - 0
     - The sixth pass: port buffers, hold paths, link minimum and the south-edge inputs
   * - signoff-sfu, whole run
     - ``smrf_sfu``
     - base, S16, 5ac9d50
     - sign-off, SIGNOFF PASS
     - 21,091 (the command's count)
     - 5,066 placed
     - +4.7
     - 0
     - +9.2
     - \-
     - 0
     - The sixth pass: port buffers, hold paths, link minimum and the south-edge inputs
   * - signoff-sfu, whole run
     - ``smrf_sfu``
     - final, S16, 5ac9d50
     - sign-off, SIGNOFF OPEN (frozen under its tool: row)
     - 21,091 (the command's count)
     - 5,066 placed
     - +4.7
     - 0
     - +9.2
     - \-
     - 0
     - The sixth pass: port buffers, hold paths, link minimum and the south-edge inputs
   * - Q17
     - ``smrf_quad``
     - base, 5ac9d50 with 9bb7406
     - sign-off --only slack,electrical
     - 82,039 synthesized
     - 34,785
     - -0.3
     - -0.3
     - +9.5
     - \-
     - 0
     - The sixth pass: port buffers, hold paths, link minimum and the south-edge inputs
   * - Q17
     - ``smrf_quad``
     - final, 5ac9d50 with 9bb7406
     - sign-off --only slack,electrical (electrical fails: port_buffers on op_enable and scan_in[0])
     - 89,317 synthesized
     - 35,613
     - +4.5
     - 0
     - +8.1
     - \-
     - 0
     - The sixth pass: port buffers, hold paths, link minimum and the south-edge inputs
   * - P21
     - ``smrf``
     - base, 5ac9d50 with 9bb7406
     - sign-off --only slack,electrical
     - 4,713 synthesized
     - 734
     - -45.6
     - -1,513
     - +3.0
     - \-
     - 0
     - The sixth pass: port buffers, hold paths, link minimum and the south-edge inputs
   * - F10
     - ``smrf``
     - final, 5ac9d50 with 9bb7406
     - sign-off --only slack,electrical
     - 4,718 synthesized
     - 734
     - -47.5
     - -718
     - -11.5
     - \-
     - 0
     - The sixth pass: port buffers, hold paths, link minimum and the south-edge inputs
   * - signoff-quad, whole run
     - ``smrf_quad``
     - final, Q16, 5ac9d50
     - sign-off, SIGNOFF PASS
     - 88,579 (the command's count)
     - 18,480 placed
     - +0.7
     - 0
     - +9.0
     - \-
     - 0
     - The sixth pass: port buffers, hold paths, link minimum and the south-edge inputs
   * - signoff-quad, whole run
     - ``smrf_quad``
     - base, Q16, 5ac9d50
     - sign-off, no verdict: ended by the kernel's out-of-memory handler after its rtl check (65 min)
     - 82,333 synthesized
     - 34,737
     - \-
     - \-
     - \-
     - \-
     - \-
     - The sixth pass: port buffers, hold paths, link minimum and the south-edge inputs
   * - Q18
     - ``smrf_quad``
     - base, d1421f0 with 90ace53
     - sign-off --only slack,electrical
     - 82,039 synthesized
     - 34,785
     - -1.5
     - -3.6
     - +9.5
     - \-
     - \-
     - The seventh pass: input port buffers, the quadrant's hold-buffer room and the partitions' clock offset
   * - Q18 (= Q19 final)
     - ``smrf_quad``
     - final, d1421f0 with 90ace53
     - sign-off --only slack,electrical
     - 89,317 synthesized
     - 35,613
     - +2.3
     - 0
     - +8.1
     - \-
     - 0
     - The seventh pass: input port buffers, the quadrant's hold-buffer room and the partitions' clock offset
   * - Q19
     - ``smrf_quad``
     - base, 2e0baf0
     - sign-off --only slack,electrical
     - 82,039 synthesized
     - 34,785
     - +1.2
     - 0
     - +9.5
     - \-
     - 0
     - The seventh pass: input port buffers, the quadrant's hold-buffer room and the partitions' clock offset
   * - S17
     - ``smrf_sfu``
     - base, d1421f0
     - sign-off --only slack,electrical
     - 21,107 synthesized
     - 6,876
     - +4.4
     - 0
     - +8.9
     - \-
     - 0
     - The seventh pass: input port buffers, the quadrant's hold-buffer room and the partitions' clock offset
   * - signoff-sfu, whole run
     - ``smrf_sfu``
     - base, S17, 90ace53
     - sign-off, SIGNOFF PASS
     - 21,091 (the command's count)
     - 5,066 placed
     - +4.4
     - 0
     - +8.9
     - \-
     - 0
     - The seventh pass: input port buffers, the quadrant's hold-buffer room and the partitions' clock offset
   * - signoff-sfu, whole run
     - ``smrf_sfu``
     - final, S17, 90ace53
     - sign-off, SIGNOFF OPEN (frozen under its tool: row)
     - 21,091 (the command's count)
     - 5,066 placed
     - +4.4
     - 0
     - +8.9
     - \-
     - 0
     - The seventh pass: input port buffers, the quadrant's hold-buffer room and the partitions' clock offset
   * - P22
     - ``smrf``
     - base, 78ba963 with input buffers held
     - sign-off --only slack,electrical
     - 4,713 synthesized
     - 734
     - -27.5
     - -277
     - -8.0
     - \-
     - \-
     - The seventh pass: input port buffers, the quadrant's hold-buffer room and the partitions' clock offset
   * - F11
     - ``smrf``
     - final, 78ba963 with input buffers held
     - sign-off --only slack,electrical
     - 4,718 synthesized
     - 734
     - -50.1
     - -950
     - +1.5
     - \-
     - \-
     - The seventh pass: input port buffers, the quadrant's hold-buffer room and the partitions' clock offset
   * - F12
     - ``smrf``
     - final, F11 with four register groups 50 ps later (trial)
     - sign-off --only slack,electrical
     - 4,718 synthesized
     - 734
     - -56.6
     - -2,153
     - +4.6
     - \-
     - \-
     - The seventh pass: input port buffers, the quadrant's hold-buffer room and the partitions' clock offset
   * - F13
     - ``smrf``
     - final, 7a623c6
     - sign-off --only slack,electrical
     - 4,718 synthesized
     - 734
     - -47.3
     - -772
     - +1.5
     - \-
     - 0
     - The seventh pass: input port buffers, the quadrant's hold-buffer room and the partitions' clock offset
   * - P23
     - ``smrf``
     - base, 7a623c6
     - sign-off --only slack,electrical
     - 4,713 synthesized
     - 734
     - -28.1
     - -338
     - -7.9
     - \-
     - 0
     - The seventh pass: input port buffers, the quadrant's hold-buffer room and the partitions' clock offset
   * - P24
     - ``smrf``
     - base, 7a623c6 without the SFU column's offset (trial)
     - sign-off --only slack,electrical
     - 4,713 synthesized
     - 734
     - -34.7
     - -564
     - +2.0
     - \-
     - \-
     - The seventh pass: input port buffers, the quadrant's hold-buffer room and the partitions' clock offset
   * - F14
     - ``smrf``
     - final, 7a623c6 without the SFU column's offset (trial)
     - sign-off --only slack,electrical
     - 4,718 synthesized
     - 734
     - -69.2
     - -1,013
     - -5.5
     - \-
     - \-
     - The seventh pass: input port buffers, the quadrant's hold-buffer room and the partitions' clock offset
   * - signoff-quad, whole run
     - ``smrf_quad``
     - base, Q19, 2e0baf0
     - sign-off, SIGNOFF OPEN (mutants alone, bench before 475ab1f)
     - 82,023 (the command's count)
     - 17,479 placed
     - +1.2
     - 0
     - +9.5
     - \-
     - 0
     - The seventh pass: input port buffers, the quadrant's hold-buffer room and the partitions' clock offset
   * - P25
     - ``smrf``
     - base, d735c24
     - sign-off --only slack,electrical
     - 4,687 synthesized
     - 734
     - -55.2
     - -579
     - +2.1
     - \-
     - 0
     - The ring read at the start of a core reset (``ring_reset.rst``)
   * - F15
     - ``smrf``
     - final, d735c24
     - sign-off --only slack,electrical
     - 4,726 synthesized
     - 735
     - -45.5
     - -341
     - -2.1
     - \-
     - 0
     - The ring read at the start of a core reset (``ring_reset.rst``)
   * - signoff-quad, whole run
     - ``smrf_quad``
     - base, Q19, 238da95
     - sign-off, **SIGNOFF PASS** (27 checks; mutants 27 of 30, control 14 of 20)
     - 82,023 (the command's count)
     - 17,479 placed
     - +1.2
     - 0
     - +9.5
     - \-
     - 0
     - The ring read at the start of a core reset (``ring_reset.rst``), ``signoff/eighth_pass.txt``
   * - signoff-sfu, whole run
     - ``smrf_sfu``
     - base, S17, c6299df
     - sign-off, **SIGNOFF PASS** (27 checks)
     - 21,091 (the command's count)
     - 5,066 placed
     - +4.4
     - 0
     - +8.9
     - \-
     - 0
     - The ring read at the start of a core reset (``ring_reset.rst``), ``signoff/eighth_pass.txt``
   * - signoff-sfu, whole run
     - ``smrf_sfu``
     - final, S17, c6299df
     - sign-off, SIGNOFF OPEN (frozen, under its ``tool:`` row; 27 checks pass)
     - 21,091 (the command's count)
     - 5,066 placed
     - +4.4
     - 0
     - +8.9
     - \-
     - 0
     - The ring read at the start of a core reset (``ring_reset.rst``), ``signoff/eighth_pass.txt``
   * - signoff-top, whole run (stopped)
     - ``smrf``
     - base, P25, c16b67c
     - sign-off, no verdict: stopped after 26 checks, before DRC (slack and ir open under their rows)
     - 4,687 synthesized
     - 734
     - -55.2
     - -579
     - +2.1
     - \-
     - 0
     - The ring read at the start of a core reset (``ring_reset.rst``), ``signoff/eighth_pass.txt``
   * - signoff-top, whole run (stopped)
     - ``smrf``
     - final, F15, 544b38a
     - sign-off, no verdict: stopped after 28 checks, in DRC (slack, ir and mutants open under their rows)
     - 4,726 synthesized
     - 735
     - -45.5
     - -341
     - -2.1
     - \-
     - 0
     - The ring read at the start of a core reset (``ring_reset.rst``), ``signoff/eighth_pass.txt``
   * - signoff-top, whole run (crossings)
     - ``smrf``
     - final, F15, 4f989d4
     - sign-off, stopped after its crossings check failed on the 36 core scan inputs into the partitions' ``scan_in`` pins, which a ``[[crossing]]`` entry then listed (e393fde)
     - 4,726 synthesized
     - 735
     - -45.5
     - -341
     - -2.1
     - \-
     - \-
     - The ring read at the start of a core reset (``ring_reset.rst``, "Whole runs")
   * - P26
     - ``smrf``
     - base, 248f5b8
     - sign-off --only slack,electrical
     - 4,687 synthesized
     - 734
     - -18.9
     - -99
     - +1.0
     - \-
     - 0
     - Tops after the ring change: clock skew and hold cells in the routed ECO (``top_eco.rst``)
   * - F16
     - ``smrf``
     - final, 248f5b8
     - sign-off --only slack,electrical; outputs -30.4
     - 4,726 synthesized
     - 735
     - -46.3
     - -381
     - +1.9
     - \-
     - 0
     - Tops after the ring change: clock skew and hold cells in the routed ECO (``top_eco.rst``)
   * - signoff-quad, whole run (ended)
     - ``smrf_quad``
     - final, Q19, 906b33b
     - sign-off, no verdict: ended by the out-of-memory handler after 1 h 53 min with 20 checks passed (lvs, frozen, bench, slack, power, ir)
     - 89,317 synthesized
     - \-
     - +2.3
     - 0
     - +8.1
     - \-
     - \-
     - Tops after the ring change (``top_eco.rst``, "Whole runs"), ``signoff/ninth_pass.txt``
   * - signoff-top, whole run
     - ``smrf``
     - base, P26, 150f2be
     - sign-off, SIGNOFF OPEN (slack, ir and goals under their rows; drc, lvs and levels pass)
     - 4,687 (the command's count)
     - 2,394 placed
     - -18.9
     - -99
     - +1.0
     - \-
     - 0
     - Tops after the ring change (``top_eco.rst``, "Whole runs"), ``signoff/ninth_pass.txt``
   * - signoff-top, whole run
     - ``smrf``
     - final, F16, 150f2be
     - sign-off, SIGNOFF FAIL (power errs for want of the final quadrant's report; slack, mutants, ir, levels and goals open; drc, lvs and frozen pass)
     - 4,726 (the command's count)
     - 2,658 placed
     - -46.3
     - -381
     - +1.9
     - \-
     - 0
     - Tops after the ring change (``top_eco.rst``, "Whole runs"), ``signoff/ninth_pass.txt``
   * - signoff-quad, whole run alone
     - ``smrf_quad``
     - final, Q19, 383cafd
     - sign-off, SIGNOFF FAIL: the timing audit at SS (clocks, sdc, constrained, exceptions) did not end within 120 minutes (patience 2); 24 checks pass, drc and lvs among them
     - 89,301 (the command's count)
     - 18,543 placed
     - +2.3
     - 0
     - +8.1
     - \-
     - 0
     - Tops after the ring change (``top_eco.rst``, "Whole runs"), ``signoff/tenth_pass.txt``
   * - signoff-top, whole run alone
     - ``smrf``
     - final, F16, 383cafd
     - sign-off, SIGNOFF OPEN (slack, mutants, ir, levels and goals under their rows; power, drc, lvs and frozen pass)
     - 4,726 (the command's count)
     - 2,658 placed
     - -46.3
     - -381
     - +1.9
     - \-
     - 0
     - Tops after the ring change (``top_eco.rst``, "Whole runs"), ``signoff/tenth_pass.txt``
   * - signoff-quad, whole run alone
     - ``smrf_quad``
     - final, Q19, 773994e
     - sign-off, SIGNOFF PASS (28 checks, patience 3; the timing audit at SS ended after 2 h 32 min)
     - 89,301 (the command's count)
     - 18,543 placed
     - +2.3
     - 0
     - +8.1
     - \-
     - 0
     - Tops after the ring change (``top_eco.rst``, "Whole runs"), ``signoff/eleventh_pass.txt``
