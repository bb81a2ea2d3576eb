The sixth pass: port buffers, hold paths, link minimum and the south-edge inputs
================================================================================

This pass took both revisions to GDS again to mend the partitions' last
sign-off misses of the fifth pass and the base top's worst class. Four changes
went in, each at the cause that the fifth pass's reports named:

- The quadrant buffers its inputs again after its scan chains are stitched
  (``PORT_BUFFERS_AFTER_STITCH``, 23f2c62). A scan input has no loads when the
  flow buffers its ports, so in Q15 one chain of each revision began on an
  unbuffered scan input, which the electrical check fails.
- The routed ECO puts delay cells on hold paths (c899024, 5ac9d50). Hold repair
  only buffers the register's D pin, and where that pin also ends a
  setup-critical path it gives up (RSZ-0064). Each end under 10 ps of hold now
  gets BUFx2 cells in front of the first cell input on its worst hold path whose
  setup slack covers them, skipping cells and nets held from repair. The SFU
  column also takes out hold buffers on paths within 6 ps of setup
  (``ECO_SETUP_ROOM``), since sign-off reads its setup about 3 ps worse than the
  ECO does.
- The SFU column's quadrant link inputs take a 25 ps minimum delay in both modes
  (ea4dfaa). They come from a quadrant register, whose clock-to-output alone is
  27 ps at FF, and the column's credit registers are clocked 30 to 60 ps after
  its reference register at FF, so with 0 ps ``q1_res_credit`` missed hold.
- The top's two south-edge inputs that led the base top's misses enter their
  last gate (d6e58b3): ``sfu_rsp_valid`` joins the SFU root's busy term after the
  other terms, and ``mem_ld_ready`` selects among ready terms worked out for
  each quadrant that the tag may name. The intermediate terms are kept as nets
  so that synthesis keeps the order. Both modules were proved equivalent to their
  previous RTL by a sequential equivalence run (1,421 and 45 points), and a copy
  with one ready term inverted fails it.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - name
     - flow at
     - what it carries
   * - S15
     - 23f2c62 with the SFU column's inputs buffered after the stitch
     - judged in the flow and by sign-off's slack check only; not kept
   * - Q16, S16
     - 5ac9d50 (Q16 was built at ea4dfaa and rebuilt byte for byte at 5ac9d50)
     - the four changes above; the final revision's SFU column is S16 byte for
       byte
   * - P20, F9
     - 5ac9d50
     - the tops on Q16 and S16 with the top RTL of d6e58b3
   * - Q17, P21, F10
     - 5ac9d50 with the quadrant RTL of 9bb7406 (the absorbing word's ALU
       deadline, "ALU deadline carried by the absorbing word" in the proof
       record), which HEAD builds
     - the quadrants and the tops again; S16 unchanged

Results
-------

.. list-table:: Sign-off's slack and electrical checks (ps, setup at SS, hold at FF)
   :header-rows: 1

   * - level, revision, layout
     - setup, failing ends
     - hold
     - electrical
   * - SFU column, base, S15
     - -0.1 (``sfu_rsp_tag[19]`` to ``sfu_rsp_ready``, through three hold
       buffers), 1
     - +9.2
     - not judged
   * - SFU column, both, S16
     - +4.7
     - +9.2
     - passes
   * - quadrant, base, Q16
     - +1.1
     - +9.6
     - passes
   * - quadrant, final, Q16
     - +0.7
     - +9.0
     - passes
   * - top, base, P20
     - -40.8 (``sched3_op_unit`` to ``u_quad3``), 70 ends, -0.51 ns in all
     - -4.5 (``sfu_rsp_valid`` to ``u_sfu``, 3 ends)
     - passes
   * - top, final, F9
     - -84.5 (``sched3_op_valid`` to ``u_quad3``), 99 ends, -1.61 ns in all;
       outputs -34.4 (``root_open[4]`` to ``sfu_rsp_ready``)
     - +5.2
     - passes
   * - quadrant, base, Q17
     - -0.3 (``op_src0[0]`` into its port register), 1 end
     - +9.5
     - passes
   * - quadrant, final, Q17
     - +4.5
     - +8.1
     - fails on port_buffers: ``op_enable`` and ``scan_in[0]`` lost their buffers to later repairs
   * - top, base, P21
     - -45.6 (``sched3_op_unit`` and the other scheduler fields of ``u_quad3``
       and ``u_quad1``), 249 ends, -1.51 ns in all; ``sfu_rsp_valid`` into
       ``idle_count`` -24.6
     - +3.0
     - passes
   * - top, final, F10
     - -47.5 (``sfu_rsp_valid`` into ``idle_count``), 31 ends, -0.72 ns in all;
       ``sched3_op_mask`` -46.3, ``sched1_op_valid`` -44.7
     - -11.5 (``sfu_rsp_tag[19]`` into ``u_sfu``, 25 ends)
     - passes

On Q16, S16, P20 and F9 the routed ECO's own extraction read -2.5 ps and +10.1 ps in the base quadrant,
+0.9 ps and +10.0 ps in the final one, +7.1 ps and +7.4 ps in the SFU column,
-15.1 ps and -7.8 ps at the base top and -61.3 ps and +0.6 ps at the final top.
The hold step put 88 and 72 delay cells into Q16 (most in front of scan inputs
of flops within 10 ps of hold), 24 into the SFU column, 1,164 into P20 and 140
into F9. On Q17 it put 61 and 71, on P21 41 and on F10 278. At P21 and F10 it
found no pin with enough setup on 23 and 21 ends, the ALU pipe's mask inputs of
the quadrants and the SFU column's response tag, whose pins also miss setup.

Q16 and S16 pass sign-off's slack and electrical checks in both revisions.
The tops still miss. In the base top ``sfu_rsp_valid`` into ``idle_count``
went from -84.9 ps to -28.2 ps, ``mem_ld_ready`` (-56.3 ps on P19) is not among
the paths that the report lists, and the worst ends are again the lower
quadrants' scheduler inputs (-40.8 ps), as in F8. The final top F9, with the
same clock controller and load return as P20, came out worse than F8:
``sched3_op_valid`` -84.5 ps, ``sfu_rsp_valid`` into ``idle_count`` -66.1 ps, ``mem_ld_tag[20]`` into ``mem_ld_ready`` -62.1 ps. In
F9 the last select of ``mem_ld_ready`` stands far from its register and drives
it over a BUFx12f (62 ps), and every south-edge input pays about 80 ps of clock
before its data moves: the budget counts from a register clocked at 541 ps on
the late derate, and the capture registers are clocked at 461 to 476 ps on the
early one, with no common-path credit between an input delay's reference pin
and the capture clock. The wire from the south edge to the clock controller
takes 209 ps on P20. The top's placement of these cells moves from run to run,
so the same RTL gave -28.2 ps on P20 and -66.1 ps on F9.

The staging change of 9bb7406 came after Q16, and HEAD's quadrant RTL lays out
to Q17. On it the base quadrant misses setup by 0.3 ps on one scheduler field
into its port register (the ECO's extraction read +0.6 ps), and the final one
meets timing but fails the electrical check: ``op_enable`` and ``scan_in[0]``
had port buffers after placement, and later repairs remapped the first into a
gate and took out the second. The routed ECO gives every output a buffer back
but not the inputs; doing the same for inputs after the repair is the mend, and
it was not made in this pass. The tops on Q17 (P21, F10) came to -45.6 ps and
-47.5 ps, both on the same two classes of ends as before, and F10 misses hold by
11.5 ps on the response tag into ``u_sfu``, whose setup is also tight at the top.

Whole runs
----------

Still copies of the layouts (``build/still``) were judged by whole runs with
``--record``, the partitions first. The SFU column's two runs went side by
side at ``-j 3``, beside the base quadrant's run (``runs/signoff/smrf_sfu_s16.txt``):

.. list-table::
   :header-rows: 1

   * - level, revision, layout
     - commit
     - time
     - verdict
   * - SFU column, base, S16
     - 5ac9d50
     - 69 min
     - **SIGNOFF PASS**, 27 checks pass, setup +4.7 ps, hold +9.2 ps,
       151.6 mW
   * - SFU column, final, S16
     - 5ac9d50
     - 72 min
     - SIGNOFF OPEN on the frozen ``tool:`` row alone (the command refuses a
       start equal to the final layout, tried again under 1.6d); every other
       check passes
   * - quadrant, final, Q16
     - 5ac9d50
     - 173 min at ``-j 4``
     - **SIGNOFF PASS**, 28 checks pass, frozen against the base Q16 included,
       setup +0.7 ps, hold +9.0 ps, 130.6 mW (``runs/signoff/smrf_quad_q16.txt``)
   * - quadrant, base, Q16
     - 5ac9d50
     - \-
     - no verdict: the kernel's out-of-memory handler ended the run at 65
       minutes, after its rtl check, while five runs and the own checks' power
       simulation went side by side; it was not run again, since HEAD's
       quadrant RTL had moved on to Q17

Not run
-------

No whole sign-off run of the tops was made on P20, F9, P21 or F10, so their
drc, lvs, ir, mutants and levels checks were not run on them, and none of Q17.
The final quadrant's whole run read its RTL when it started (5ac9d50); the
staging change was merged while it ran, and its mutant notes name the lines of
the earlier RTL. The project's own checks (flat
timing, scan shift, four-state reset, idle power, targets, top IR) were not
rerun on these layouts.
