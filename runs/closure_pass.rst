The fifth pass: staging rule, scan ports, scheduler budgets and trees
=====================================================================

This pass changed the design in four places before any layout, and then took
both revisions to GDS again on the present outline. The quadrant's admission
rule changed for the staging searches ("Admission rule for the loss" in the
proof record), the scan ports are no longer timed for setup in ``func`` (design
review row sc1), the quadrant's scheduler budgets and the places of its ready
registers follow the measured crossing ("The lower quadrants' scheduler inputs
at the top"), and both partitions' trees are built of SLVT leaves of 64 ("Clock
trees of the partitions, final revision"). The outline stays: three attempts at
the die goal within the partitions' M1 to M5 failed to route ("Quadrant outline
at the die-area goal", "Quadrant outline at the die goal: turned banks and
routing over the banks").

Every level was judged with ``signoff run ... --only slack,electrical -j 2`` on
still copies of the layouts (``make signoff-snapshot``); the excerpts of the
last six runs are in ``runs/signoff/closure_slack.txt``. No whole sign-off run
was made in this pass, so the whole runs in the README still judge the layouts
of the fourth pass (Q13, S11, P17, F6), which HEAD no longer builds.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - name
     - flow at
     - what it carries
   * - P18, F7, Q14, S12
     - 094d571
     - the staging rule, the scan exceptions, the quadrant's tree of the
       builder's own leaves and the SFU column's SLVT leaves of 64, the top's
       offset step
   * - S13
     - ae36485 with the SFU column on the builder's own leaves
     - the SFU column only, judged in the flow
   * - P19, F8, Q15, S14
     - 45773b4 (the flow of HEAD)
     - as P18, with the scheduler budgets of 510 and 450 ps, the ready
       registers at the pins, a 25 ps minimum on the scheduler inputs, and SLVT
       leaves of 64 in both partitions; S14 is S12 byte for byte

Results
-------

.. list-table:: Sign-off's slack and electrical checks (ps, setup at SS, hold at FF)
   :header-rows: 1

   * - level, revision, layout
     - setup, failing ends
     - hold
     - electrical
   * - top, base, P18
     - -92.2 (``sched3_op_unit``), 225
     - +1.9
     - fails: slew 0.408 ns on four lower-quadrant scheduler nets
   * - top, final, F7
     - -29.6 (``sfu_rsp_valid`` to ``root_open[4]``), 268
     - -15.9 (``sfu_rsp_tag[9]``); ``min_period`` fails at ``u_quad0/clk``
     - passes
   * - SFU column, both, S12 = S14
     - +13.1
     - -4.2 (``q1_res_credit`` to ``u_return.credits[3]``, 3 ends)
     - passes
   * - top, base, P19
     - -84.9 (``sfu_rsp_valid`` to ``u_clock_control.idle_count[14]``), 62
     - -3.8 (``alu1_res_mask[6]`` to ``u_quad1``, 11 ends)
     - passes
   * - top, final, F8
     - -41.3 (``sched3_op_unit``), 165
     - -1.3 (``sfu_rsp_tag[8]``, 2 ends)
     - passes
   * - quadrant, base, Q15
     - +0.8 ps
     - +6.6 ps
     - fails on port_buffers: ``scan_in[7]`` drives its first scan flop with no buffer (listed)
   * - quadrant, final, Q15
     - +0.3 ps
     - +5.1 ps
     - fails on port_buffers: ``scan_in[2]`` (listed)

Against the fourth pass, the final top went from -93.8 ps on 235 ends (F6) to
-41.3 ps on 165, and the base top from -86.4 ps on 175 ends (P17) to -84.9 ps
on 62. The scan ports no longer appear, and the lower quadrants' scheduler
inputs improved but still lead the final top (``op_unit`` -41.3 ps,
``op_valid`` -38.6 ps): the route over the upper quadrant needs about 190 ps
and the quadrant leaves it 130 ps. The base top's worst ends are top paths from
the south edge: ``sfu_rsp_valid`` into the clock controller's idle count
(-84.9 ps) and root register (-49.7 ps), which stand in the top region at the
north end of the SFU column, and ``mem_ld_tag`` into ``mem_ld_ready`` (-56.3
ps). Their capture registers are clocked up to 90 ps before the register that
the input budgets count from, at an insertion of about 640 ps in the top's
tree, which follows the partitions' views.

Both quadrants pass sign-off's slack check (+0.8 ps and +6.6 ps in the base
revision, +0.3 ps and +5.1 ps in the final one), with the new budgets and the
ready registers at the pins. Their electrical check fails on one port each:
``scan_in[7]`` (base) and ``scan_in[2]`` (final) drive the first scan flop of
their chain with no buffer. The chains are stitched to the scan inputs after
the flow buffers its ports, so a scan input gets a buffer only where hold
repair puts one, and in Q15 one chain of each revision needed none. Such a port
needs a buffer of its own after the stitch, as the top's inputs get one
(``top_port_buffers.tcl``); that mend is left for the next layouts.

The flow check on the base layouts (``make flow-check``, the router's
estimates) read -37.9 ps and +9.2 ps in the quadrant, -39.2 ps and +3.7 ps in
the SFU column, and -173.1 ps and +9.1 ps at the top, with no router marker at
any level.

The SFU column's tree was tried both ways on the present constraints. With the
builder's own leaves (S13) the flow's routed ECO ended at -12.7 ps of setup on
``sfu_rsp_tag[8]`` and -16.4 ps of hold on ``q1_res_credit``, against +10.5 ps
and -1.2 ps with the SLVT leaves (S12), so the SLVT leaves stay and the hold of
the credit inputs is open.

Whole runs of the SFU column
----------------------------

S14 had its whole runs at the end of the pass (at d5f3010, both revisions side by
side at ``-j 4``, ``--record``, about 27 minutes): base SIGNOFF OPEN on its slack
row alone, final SIGNOFF OPEN on the slack row and the frozen ``tool:`` row.
Every other check passes or is N/A, drc, lvs, gate-level simulation, mutants and
ir included (``runs/signoff/smrf_sfu_s14.txt``).

Not run
-------

No whole sign-off run of the quadrants or the tops, and no drc, lvs or
gate-level simulation on their layouts.
The project's own checks (flat timing, scan shift, four-state reset, idle
power, targets, top IR) were not rerun on them; their figures in the README
are those of P17 and F6.
