The top's timing reference and crossing nets, and the fourth pass
=================================================================

The final top's setup misses of the third pass (F5, -47.7 ps on 823 ends) sat
on its own south-edge inputs, whose paths carried the top's hold buffers, and
the base top's (P16, -187.6 ps) on ``u_quad1/op_valid``. This pass traced both
to the flow, changed only the top's flow, and took both tops to GDS again: F6
(final) and P17 (base). The partitions are those of the third pass (Q13 in
each revision, S11), and the flow's changes leave them byte for byte the same
(DEF, netlist and SPEF of the final quadrant and SFU column rebuilt at 15d28c6
and compared).

The register that the budgets count from
----------------------------------------

The SDC sets each port budget against ``at_mean_arrival``, which names the
register whose clock arrives nearest the mean, and picks it with the wires
known when the SDC is read. The flow read the SDC before extraction in every
routed stage. On F5's routed top, read in one session at SS:

.. list-table:: The pick, and the picked register's arrival on extracted wires (late, ps)
   :header-rows: 1

   * - SDC read with
     - mean arrival
     - picked register
     - its arrival on extracted wires
   * - no wires
     - 389.0
     - ``u_registers.counters[117]``
     - 572.0
   * - placement estimates
     - 631.3
     - ``u_load_return.ld_data[763]``
     - 578.4
   * - sign-off's extracted wires
     - 555.4
     - ``u_load_return.ld_data[819]``
     - 599.2

The routed ECO of F5 counted from ``u_clock_control.idle_count[0]``, 20 to 30
ps early against sign-off's pick. Inputs then looked earlier than sign-off
sees them, so the repairs padded them for hold at FF (five hold buffers, 140 ps
at SS, on ``mem_ld_tag[19]``) and left their setup short. The top's ECO and its
routed reports now read the SDC again once the wires are extracted
(``SDC_AFTER_EXTRACTION``), and a hold buffer on a path that misses setup comes
out where 20 ps of hold remain (``ECO_HOLD_ROOM``, 40 ps in the partitions).

Crossing nets of the lower quadrants
------------------------------------

``sched1_op_valid`` also feeds the idle count at the top, so its net into
``u_quad1`` was not held like the other scheduler nets: repair strung ten
BUFx12f through the top region (250 ps from port to pin, -186 ps at SS). The
lower quadrants' scheduler pins whose net feeds top logic now get a BUFx12f of
their own at the port after global placement, which the net then holds. Hold
repair had also sized some held nets' drivers down to BUFx3 for the 50 ps
minimum at FF (``sched3_op_valid``, in a run of this pass: 96 ps on 255 um
of wire at SS); every
single-sink net into those pins now keeps a BUFx12f driver, and hold is padded
on the port nets at the north edge. The top's routed ECO runs at high effort
for five rounds and takes every gain, where it had stopped at once (RCX-0970).

.. list-table:: The top's slack by step, ``signoff run signoff/smrf.toml --only slack,electrical`` (ps)
   :header-rows: 1

   * - layout
     - change
     - setup at SS
     - failing ends, total
     - output setup
     - hold
   * - F5 (final)
     - third pass
     - -47.7, ``mem_ld_tag[19]``
     - 823, -10.2 ns
     - -69.1
     - +7.7
   * - final
     - SDC read again on extracted wires
     - -44.4, ``scan_in[21]``
     - 51, -0.71 ns
     - -67.1
     - +7.5
   * - final
     - and BUFx12f drivers, hold room 20 ps
     - -40.9, ``sfu_rsp_valid``
     - 34, -0.60 ns
     - -76.7
     - +8.1
   * - P16 (base)
     - third pass
     - -187.6, ``sched1_op_valid``
     - 412, -8.29 ns
     - -62.1
     - +3.1
   * - base
     - SDC read again, drivers, hold room
     - -186.1, ``sched1_op_valid``
     - 412, -8.10 ns
     - -68.4
     - +8.5
   * - base
     - and a port buffer for shared nets
     - -101.9, ``scan_in[6]``
     - 173, -2.28 ns
     - -48.6
     - +4.1
   * - P17 (base)
     - and the ECO's rounds (15d28c6)
     - -86.4, ``scan_in[6]``
     - 175, -2.27 ns
     - -21.4
     - +4.1
   * - F6 (final)
     - all of it (15d28c6)
     - -93.8, ``scan_in[5]``
     - 235, -2.69 ns
     - -48.9
     - +6.2

Every hold figure passes. F6 reads worse than the final run before it, with
the same flow but for the port buffers of the shared nets and the ECO's
rounds, because its tree came out about 80 ps later. Read at SS without
derates, the top's registers arrive at 563 ps on average in the run before and
at 642 ps in F6, while the quadrants' clock pins moved from 185 to 208 ps to
216 to 231 ps, behind which the view adds 415 to 425 ps: the top's registers
were 35 to 70 ps ahead of the quadrants' in the run before, which gave the
inputs into the partitions that much and took it from their outputs, and
within 15 ps of them in F6, as the clocking plan asks. The tree builder does
not hold that offset from run to run.

What stays open at the top
--------------------------

With the top balanced, the worst ends are crossings that no repair at the top
mends:

- scan inputs of the upper quadrants (F6 -93.8 ps, P17 -86.4 ps): from the
  ports at the south edge to ``u_quad0`` and ``u_quad2`` the path took 253 ps
  with its repeaters (P17, ``scan_in[6]``), and the quadrant keeps 174 ps of
  the period for itself (budget 540 ps outside);
- their scan outputs (F6 -48.9 ps, P17 -21.4 ps), the same way back, with the
  quadrant at 500 ps outside;
- the lower quadrants' scheduler inputs (F6 -69.8 ps, P17 -49.8 ps), 255 um
  over an upper quadrant, with 320 ps outside and 294 ps (``op_valid``) inside;
- top registers clocked about 40 ps before the mean, at the wake and credit
  inputs (``sfu_rsp_valid`` to ``u_clock_control``, ``mem_ld_valid``; -35 to
  -62 ps).

The first two need the quadrant to keep less of the period for its scan pins,
or a pipeline stage on the upper quadrants' chains at the top. The third
needs less time inside the quadrant (``op_valid`` feeds the ready logic) or
less clock insertion.

Clock insertion in the quadrant, a trial outside the flow
---------------------------------------------------------

Every crossing pays the 5% derates on the whole clock path of both ends,
without reconvergence credit at a port: about 0.1 times the insertion, which
the quadrant's tree (403 to 423 ps at SS, against the plan's 200) sets for the
top as well. A trial of the tree builder's options on the placed final
quadrant (a copy of the work tree at 15d28c6, in a build folder of its own,
not committed) gave:

.. list-table:: The quadrant's tree at SS (placed database, final revision)
   :header-rows: 1

   * - options beside ``-clone_clock_gates -max_slew 50``
     - latency (ps)
     - skew (ps)
     - levels
   * - none (the flow's)
     - 402.9 to 422.7
     - 19.9
     - 14
   * - ``-buf_list`` BUFx24, BUFx16f, BUFx12f (LVT)
     - 369.0 to 390.6
     - 21.6
     - 13
   * - ``-sink_clustering_size 64 -sink_clustering_max_diameter 80``
     - 346.3 to 383.9
     - 37.7
     - 11
   * - ``-buf_list`` BUFx24, BUFx16f, BUFx12f (SLVT)
     - 325.5 to 360.6
     - 35.1
     - 13

With the last two together, the scan budgets at 590 ps (inputs) and 560 ps
(outputs) outside, the routed quadrant's tree was 312.7 to 349.7 ps and the
ECO ended at -22.3 ps on the flow's extraction (scan inputs, and register
paths that lost to the larger skew); at 640 and 580 ps it ended at -49.8 ps on
scan inputs alone. These were not taken into the flow: each needs both
quadrants and the tops to be routed and signed off again.

Whole runs
----------

One whole run ran at a time, with ``--record``: the base quadrant from the
flow's folder, which no flow run touched while it ran, and the SFU column and
both tops from still copies (``make signoff-snapshot``) of 11:55. The final
quadrant (Q13, 03d4872) and the final SFU column (S11, 36b25dc) keep their
runs of the third pass: the flow's changes of this pass leave their layouts
byte for byte the same, and their GDS files are the ones that those runs
judged (a new merge differs only in its time stamps).

.. list-table::
   :header-rows: 1

   * - level, revision
     - layout
     - commit
     - time
     - verdict
     - notes
   * - ``smrf_quad``, base
     - Q13
     - 8779bc1
     - 67 min at ``-j 8``
     - SIGNOFF OPEN
     - slack under its row (setup -1.0 ps on two scan-input ends); hold +8.5
       ps, the shift budgets of 03d4872 having mended the hold misses in
       shift; mutants 26 of 30 and 14 of 20; 129.0 mW
   * - ``smrf_sfu``, base
     - S11
     - 71eef8d
     - 14 min at ``-j 10``
     - **SIGNOFF PASS**
     - run again because its bench reads the quadrant's RTL of 31b6ebc
   * - ``smrf``, base
     - P17
     - 2429c03
     - 90 min at ``-j 12``
     - SIGNOFF FAIL
     - ir (the ``tool:`` row, then keyed to the final revision alone, now
       ``smrf:ir``); open: slack (-86.4 ps, 175 ends; outputs -21.4 ps),
       mutants (25 of 30), levels (the base quadrant is OPEN), goals; drc
       passes, the first drc check to finish on a base top (it ended 86
       minutes into the run); 679.9 mW
   * - ``smrf``, final
     - F6
     - a5b2bc5
     - 95 min at ``-j 12``
     - SIGNOFF OPEN
     - every failure stands under a pending row: slack (-93.8 ps, 235 ends;
       outputs -48.9 ps; hold +6.2 ps), ir (the ``tool:`` row, 14.9% and
       19.8%), mutants (24 of 30), goals; levels passes (2 of 2) on the runs
       of Q13 and S11 of the third pass; drc passes (it ended 90 minutes into
       the run); 704.5 mW

Own checks
----------

``make signoff-own`` on the still copies (base) and its steps one by one
(final), with ``CHECK_STAGE=6_final``:

.. list-table::
   :header-rows: 1

   * - check
     - base (P17)
     - final (F6)
   * - scan shift, four-state reset, timing of each level, flow and
       floorplan checks
     - pass
     - pass
   * - flat timing, ``func`` at SS
     - setup -83.2 ps (``scan_out[5]``, TNS -2.00 ns)
     - setup -125.6 ps (``scan_out[3]``, TNS -3.37 ns)
   * - flat timing, hold
     - passes (+5.0 ps at SS, +9.5 ps at FF)
     - -5.7 ps at FF on ``scan_out[38]``
   * - idle standard-cell power
     - 4.0% of 223.7 mW
     - 3.8% of 247.8 mW
   * - SLVT share, block
     - 13.2%
     - 11.7%
   * - flat balance (top against partition registers, SS)
     - 657.9 ps against 651.6 ps
     - 664.7 ps against 652.8 ps
   * - top IR drop, partitions' current on their M5 pins
     - 0.563% (VDD), 0.569% (VSS)
     - 0.563% (VDD), 0.569% (VSS)

The targets check fails on rows and insertion as before; the flat slack check
fails on the figures above.
