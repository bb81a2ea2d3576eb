Clock trees of the partitions, final revision
=============================================

The clocking plan gives each partition 200 ps of insertion at SS behind its
clock pin. At sign-off the routed final quadrant had 425 ps and the SFU column
375 ps, and every crossing between partitions pays the 5% derates on the whole
clock path of both ends, about a tenth of the insertion. These runs count the
partitions' clock sinks, derive what trees of their shapes can reach (the
specification, "Clocks and latency plan", "Partition trees"), and try the tree
builder's options and a tree of our own against that.

All runs start from one placed final revision of each partition on this
branch: ``make synth REVISION=final SYNTH_THREADS=3``, then ``make
place_smrf_quad place_smrf_sfu REVISION=final PNR_THREADS=3``, with the RTL and
the flow of 7a6ed76. Figures are at SS, in ps, from ``clock_report.tcl`` on the
placed wires unless a row says otherwise.

Sinks
-----

``clock_sinks.tcl`` counts the sinks of a placed level, groups them by the
nearest memory and measures them from the clock pin (Manhattan distance):

.. list-table::
   :header-rows: 1

   * - figure
     - ``smrf_quad``
     - ``smrf_sfu``
   * - registers
     - 21,539
     - 6,844
   * - behind clock gates
     - 19,334 behind 311 gates (29 to 64 a gate, median 64)
     - 5,755 behind 97 gates (56 to 64)
   * - memory clock pins
     - 16
     - 16
   * - clock pin
     - inner edge, 183.6 um up
     - north edge, 23.7 um across
   * - registers from the pin
     - median 210 um, 90% 338 um, farthest 462 um
     - median 230 um, 90% 400 um, farthest 427 um
   * - farthest memory pin
     - 373 um (lane 4, even bank)
     - 374 um

In the quadrant the farthest registers are the ALU port registers along the
outer edge and the south row of lane 4. From the census::

    clock_sinks: 21539 registers, 311 clock gates gating 19334 of them, 16 memories
    clock_sinks: g_lane\[4\].u_bank_even.u_macro pin 32.7 83.6 (373.0 um), 1562 registers around 30.1 81.7 (377.5 um), 10 gates, farthest sink 462.2 um
    clock_sinks: registers from the pin, median 209.6, 90% 337.5, 99% 413.5, farthest 462.2 um

Quadrant trials
---------------

Each trial built the tree on the placed quadrant in one session outside the
flow (the flow's steps of the tree stage, ``cts_post.tcl`` and the level's SDC
read again), reported it, optionally repaired setup and hold as
``cts_repair.tcl`` does, and was then taken back. Trial A is the flow as it
stood. Every trial keeps the flow's copies of clock gates and its leaves' slew
aim of 50 ps (``PNR_CTS_ARGS``); the builder's own options are listed in
``tools/README.rst``.

.. list-table:: Quadrant, placed final revision
   :header-rows: 1

   * - trial
     - further options
     - arrivals min / mean / max
     - levels
     - hold buffers
     - WNS / hold after repair
   * - A (flow)
     - none
     - 423.1 / 434.4 / 448.5
     - 11 to 14
     - 14,436
     - +4.1 / -10.1
   * - B
     - LVT BUFx12f, BUFx16f, BUFx24 with a BUFx24 root, 110 um between buffers, clusters of 64 within 60 um, a skew limit of 20 ps
     - 464.2 / 475.5 / 485.7
     - 12 to 15
     - 13,548
     - +3.1 / -10.1
   * - C
     - as B with SLVT buffers
     - 415.4 / 426.4 / 436.6
     - 11 to 15
     - 13,018
     - +3.6 / +1.3
   * - D
     - clusters of 64 within 80 um
     - 363.6 / 383.0 / 405.1
     - 10 to 11
     - 14,423
     - +0.6 / +4.8
   * - D60
     - clusters of 64 within 60 um
     - 381.0 / 395.6 / 416.9
     - 11 to 13
     - 12,997
     - +7.2 / +4.0
   * - E
     - as D, with SLVT BUFx12f, BUFx16f and BUFx24
     - 328.0 / 344.2 / 361.6
     - 9 to 12
     - 13,398
     - +14.8 / +9.5
   * - F
     - leaves aimed at 65 ps of slew
     - 422.5 / 434.0 / 448.2
     - 13 to 14
     - not run
     - not run
   * - G
     - as D, leaves aimed at 65 ps
     - 401.0 / 412.9 / 432.1
     - 11 to 12
     - not run
     - not run
   * - H
     - 60 um between buffers
     - 444.4 / 458.3 / 475.3
     - 16 to 18
     - not run
     - not run
   * - E without timing
     - as E, the tree built without the data paths
     - 406.9 / 428.9 / 448.5
     - 11 to 13
     - not run
     - not run
   * - K
     - own upper tree over the builder's clusters (below)
     - 266.1 / 361.7 / 495.7
     - 6 to 10
     - not run
     - not run

D without non-default rules on the clock nets came out the same as D. The
builder's tree of A has 14 levels because it joins its upper levels in twos,
as its log says, and each level costs 25 to 35 ps. A's latest register lies
only 95 um from the clock pin, and its path wanders over the band with every
level within 100 um of the register::

    BUFx12f clkbuf_0_clk      at 304.7 183.3 arrival   7.7
    BUFx16f clkbuf_1_0_0_clk  at 198.3 168.8 arrival  59.3
    BUFx12f clkbuf_2_1_0_clk  at 208.5 142.6 arrival 104.0
    BUFx16f clkbuf_3_1_0_clk  at 235.4 108.3 arrival 137.4
    BUFx12f clkbuf_4_2_0_clk  at 207.5  92.6 arrival 173.3
    ...
    SDFHx1  (register)        at 228.0 165.0 arrival 448.5

Larger leaf clusters take out two to four levels (D), and SLVT buffers make
each level cheaper (E). A limit on skew (B) or a shorter distance between
buffers (H) adds levels, and so does building the tree without the data paths,
which the top does. The hold buffers after the tree hardly follow the tree:
13,000 to 14,400 in every trial.

Trial K took the builder's tree of A, kept its clock gates and leaf buffers
(1,322 clusters), and drove them from a tree of our own that splits in four at
each level, with repeaters every 110 um. Its earliest registers came at 266
ps, but its stages cost 60 to 75 ps (long wires that the estimate prices on the
lower layers, and buffers placed at the centroids of their loads, which makes
paths double back), and the latest at 496 ps. Delay cells at the early
clusters balanced it to 489 to 525 ps at the price of 11,033 cells, so it was
not taken further and its script was not committed.

Flow runs
---------

Options E went into the flow for both partitions (``PNR_CTS_ARGS_PARTITION``
in ``tools/tools.mk``). ``make grt_smrf_quad`` ran with A's options (run CQ1),
with E's (run CQ2) and with D's (run CQ3), and ``make grt_smrf_sfu`` likewise (runs CS1 and CS2).
The global-route figures come from a session on ``5_1_grt.odb`` that reads the
SDC again, estimates the wires from the global route and sources
``clock_report.tcl``. The flow check (``make flow-check-LEVEL
FLOW_CHECK_STAGE=5_1_grt``) cannot judge this stage: it finds no detailed
wires, so it times the placement estimate, and stops at the missing router
report. On CQ2 and CS2 it found every register clocked and nothing
unconstrained.

.. list-table:: Flow runs, final revision
   :header-rows: 1

   * - run
     - level, options
     - arrivals after the tree
     - hold buffers at the tree
     - WNS / hold at the tree
     - arrivals at global route
     - setup WNS / TNS at global route
     - hold at global route
   * - CQ1
     - quadrant, A
     - 423.1 / 434.4 / 448.5
     - 14,436
     - +4.1 / -10.1
     - 448.7 / 479.8 / 518.8
     - -50.9 / -1,491
     - +3.6 (3,868 more buffers)
   * - CQ2
     - quadrant, E
     - 328.0 / 344.2 / 361.5
     - 13,152
     - +13.9 / +9.9
     - 354.2 / 377.2 / 402.4
     - -106.9 / -9,322
     - +2.9 (3,138 more buffers)
   * - CQ3
     - quadrant, D
     - 363.6 / 383.0 / 405.6
     - 14,298
     - +10.2 / +3.1
     - 399.4 / 427.1 / 468.4
     - -71.2 / -4,047
     - +7.8 (3,298 more buffers)
   * - CS1
     - SFU column, A
     - 354.9 / 373.5 / 395.1
     - 9,016
     - -25.1 / +1.6
     - 421.3 / 441.2 / 467.8
     - -30.0 / -309
     - -9.5 (1,381 more buffers)
   * - CS2
     - SFU column, E
     - 315.9 / 329.4 / 343.8
     - 8,024
     - -30.0 / +5.3
     - 364.0 / 384.7 / 410.7
     - -27.6 / -133
     - +0.5 (1,208 more buffers)

CQ2 cuts the quadrant's insertion by 90 ps on the placed wires and by 103 ps
on the global route, with three levels fewer, 1,300 fewer hold buffers at the
tree and a narrower spread at global route (48 ps against 70). Its setup at
global route is worse, though: the worst ends are the ALU and SFU operand
registers at the edges (``u_serializer.alu_opd_*``, ``u_sfu_sender.sfu_opd_data*``),
whose data paths run across the lanes through long, slow nets (127 ps of
slew on a ``load_slew`` buffer of the worst path), and the worst end's
capture clock comes about 40 ps before its group's mean. Run CQ3 (options D, LVT buffers, ``make grt_smrf_quad`` with
``PNR_CTS_ARGS_smrf_quad`` set on the command line) lies between the two, with
the same ends worst: setup at global route falls as the insertion falls
(-50.9, -71.2 and -106.9 ps at 480, 427 and 377 ps of mean arrival).

The early capture clock at the worst end is skew at the edge registers, and it
is the cause we can see in these reports. Lost common path can't explain the
loss: with 5% derates the penalty is at most 5% of the launch and capture
clock paths together, about 0.1 x 402 = 40 ps for CQ2 even with no common path
at all, and CQ2's worst path got 16 ps of credit. An earlier version of this
record named the derates as the likely cause. That was wrong, and it does not
carry the choice below, which rests on the measured setup alone.

The flow first built the quadrant's tree as in CQ1 (ae36485), on the setup at
global route. The routed final quadrant with CQ2's options then met timing after
its ECO in the runs of the crossing record (C5 +3.8 ps, C6 +0.4 ps), while the SFU
column with CS2's options missed hold by 4.2 ps at sign-off on one credit input
(``q1_res_credit``, S12), where S11, built as CS1 on the constraints of before
this pass, had passed. Built as CS1 on the present constraints, the column then
missed hold by 16.4 ps and setup by 12.7 ps on its credit inputs in the flow
(S13). The flow therefore builds both partitions as in CQ2 and CS2, and the SFU
column's hold on its credit inputs is open. The clock report of CQ2 at
the tree::

    clock_report: 21539 register clock pins, arrival mean 344.2 min 328.0 max 361.5
    clock_report: 410 buffers and 1216 clock gates in the tree, levels 9 to 12 (9: 123, 10: 6011, 11: 15116, 12: 289)
    clock_report: register clock pin slew max 52.9 at u_sfu_sender.data_q[953]$_DFFE_PP_/CLK
    clock_report: gate clock pin slew max 70.2 at clockgate$_216/CLK
    clock_report: memory lead over nearby registers min 13.4 max 44.2

SFU column
----------

The SFU column is a straight run of 427 um from its clock pin, and the same
options gave the same kind of gain: 44 ps off the mean after the tree and 57
ps at global route, two levels fewer, 1,000 fewer hold buffers, and setup and
hold at global route both better (CS2 against CS1). Its worst end at both is
the ``q2_res_credit`` input to ``u_return.sfu_rsp_ready``, a port path that
the tree does not move. A clock-inverter pair in CS1's tree hid most of its
registers from the level count of ``clock_report.tcl``, which now follows
clock inverters too (CS1 then reads all 6,844 registers at level 10).

.. list-table:: SFU column, placed final revision
   :header-rows: 1

   * - trial
     - further options
     - arrivals min / mean / max
     - levels
     - hold buffers
     - WNS / hold after repair
   * - S1 (flow)
     - none
     - 355.0 / 373.3 / 395.2
     - 10
     - 8,463
     - -24.5 / +4.4
   * - S2
     - as quadrant trial E
     - 315.9 / 329.3 / 343.8
     - 8 to 9
     - 8,446
     - -21.2 / +4.4
   * - S3
     - as quadrant trial D
     - 339.2 / 358.6 / 374.3
     - 9 to 12
     - 8,373
     - -28.9 / +3.8

Top
---

The top's stages need the partitions' views, and the views' clock tree delays
come from a partition's tree. Two looks were taken with ``make place`` and
``make cts_smrf`` on the partitions of CQ2 and CS2:

- Run T1, with views of the placed partitions (``ABSTRACT_STAGE=3_place``,
  the way ``make place`` makes them): the views carry no clock tree delay. The top's
  tree then came out at 794 to 819 ps over 25 levels, with edges of 1.5 ns at
  some registers by the builder's report, and hold repair after it stopped at
  its buffer limit with 14,306 buffers in.
- Run T2, with views of the partitions after the tree
  (``ABSTRACT_STAGE=4_cts``): the views carry the trees' cell delays but no
  wires, since nothing is routed:
  208 to 228 ps (quadrant) and 184 to 216 ps (SFU column) at SS, against 344
  and 329 ps on placed wires. The top's tree put the partition clock pins at
  260 to 266 ps (quadrants) and 300 ps (SFU column), and the top's registers
  near them at 455 to 499 ps. Taking the views' delays at a sharp edge (210
  and 190 ps), the partitions' registers came 21 ps after the top's
  registers near ``u_quad0`` and 9 to 29 ps before those near the others.

``clock_report.tcl`` at the top of T2, before the offset step::

    clock_report: u_quad0/clk arrival 265.8, 819 registers near it at 455.0, lead 189.2
    clock_report: u_quad1/clk arrival 260.1, 575 registers near it at 499.2, lead 239.1
    clock_report: u_quad3/clk arrival 266.2, 252 registers near it at 497.8, lead 231.6
    clock_report: u_sfu/clk arrival 300.5, 1089 registers near it at 499.4, lead 199.0

In the fourth sign-off pass, on routed views, the top's registers were 35 to
70 ps ahead of the quadrants' in one run and within 15 ps in the next (F6), so
the offset moves with every view and with the builder's coarse balancing. With
CQ2's tree a routed view would carry about 380 ps, and the top's registers
would sit near 600 ps at SS.

To hold the offset, the clocking plan now asks the top's tree stage to bring
each partition's registers within 15 ps of the top's own. The builder ignores ``set_clock_latency`` on
pins, so ``cts_offset.tcl`` adds cells after the tree: it takes each
partition's pin arrival plus its view's clock tree delay at the pin's slew,
compares it with the mean arrival of the top's core-clock registers, and puts
delay cells (BUFx3, about 18 ps each here) at the clock pins of the early
partitions, or at the heads of the branches that feed only top registers where
the top is early, in two rounds. On the views after the trees (run T2 of the
top, ``make cts_smrf ABSTRACT_STAGE=4_cts``)::

    cts_offset.tcl: round 1, u_quad1: pin 260.1 + view 217.1 against the top's registers at 499.2: -22.1 ps
    cts_offset.tcl: round 1, u_sfu: pin 300.5 + view 192.5 against the top's registers at 499.2: -6.3 ps
    cts_offset.tcl: after, u_quad1: pin 277.5 + view 212.4 against the top's registers at 499.2: -9.3 ps
    cts_offset.tcl: after, u_quad0: pin 283.9 + view 212.4 against the top's registers at 499.2: -2.9 ps
    cts_offset.tcl: 4 delay cells

The offsets went from -6 to -22 ps to -3 to -9 ps with four cells, one at each
quadrant's pin. The other side was tried in a session of its own on T2's tree,
with copies of the views that add 60 ps to their clock tree delays: the step
put three cells at the head of the one branch that feeds only top registers,
and took the offsets from +51 to +57 ps to +1 to +8 ps. The hold buffers of the top's tree stage fell from 5,263 to
3,465, and its worst setup after repair moved from -135.2 to -149.4 ps on the
same scan input into ``u_quad0``. Both are on views without wires, so they
show the step working, not the top's timing.

What is open
------------

- Neither partition reaches the plan's 200 ps, nor the 250 ps that the
  clocking plan derives for SLVT trees of their shapes: CQ1, CQ2, CQ3, CS1 and
  CS2 all miss it, after the tree and at global route. The builder's levels in
  twos stay the limit. The 250 ps prices a leaf of 40 registers, where the
  quadrant's clock gates drive 62 on average (median 64) and the SFU column's 59,
  so it is a floor with no margin.
- The kept quadrant tree (CQ1) spreads its registers over 70 ps at global
  route, outside the window of 30 ps about the mean.
- CQ2 loses 56 ps of setup at global route against CQ1 (TNS -9.3 ns against
  -1.5 ns), with the worst end's capture clock about 40 ps before its group's
  mean. Whether the routed ECO wins it back, and what the crossings gain at the
  top against it, was not run.
- Top run T2 used the views of CQ2 and CS2 after the tree, without wires, and
  neither is the kept quadrant tree. From the tree to global route the mean
  insertion grows by 45 ps (CQ1), 33 ps (CQ2) and 55 ps (CS2), so T2's offsets
  of 3 to 9 ps do not describe routed views.
- The clock gates' clock pins reach 70 to 81 ps of slew at SS (CQ2 70.2 ps
  after the tree and 75.0 ps at global route, CS2 72.2 and 80.7 ps, where CQ1
  had 85.8 and 86.0 ps), and the registers' 49 to 53 ps after the tree and 57
  to 73 ps at global route. Sign-off judges 60 ps at the typical corner, which
  these runs did not time.
- The flow check cannot judge a global-routed stage (see above), so the
  global-route figures here come from a session of our own, not from a check.
- Neither the detailed route nor sign-off ran on CQ2 or CS2, and the top was
  taken only to its tree on views without wires. The offset step has not met
  routed views, and its cells sit after the top's tree, which a later repair of
  the tree could undo.
