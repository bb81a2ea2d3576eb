Port budgets, a staging fix and the third pass
==============================================

The top's setup misses of the second pass (F4 and P15) sat on the ports that
cross a quadrant: the lower quadrants' scheduler nets and the upper quadrants'
scan nets. This pass set the quadrant's budgets for those ports again, fixed a
staging fault that lost an ALU result, and took every level of both revisions
through the flow once more. The new layouts are Q13 (the quadrant of each
revision at 03d4872), F5 (final top) and P16 (base top). The SFU column is S11
as before.

The quadrant's port budgets
---------------------------

We read the routed quadrant (the final one behind F4) with its own SDC. The
port registers stand at their pins, as ``port_registers.tcl`` places them, yet
the path from ``op_mask[5]`` to its register took 175 ps, and 150 ps of it were
six hold buffers. With a minimum input delay of 0 against the mean clock
arrival, a port register whose clock comes after the mean must be padded, and
at FF these came 35 to 40 ps after it. Every scheduler and scan input had such
a chain, and at the top each chain lands on the far copies' crossing, which
already takes 238 ps (P15, ``sched3_op_unit``) or 267 ps (F4, ``scan_in[7]``).

The quadrant's scheduler and scan inputs now take at least 50 ps from the top,
in func and in shift. The far copies' wires bring that at FF, and the top pads
the near copies, whose wires are short. The lower quadrants' port nets were
held from buffering, so the top flow now releases them before global routing,
and repair pads them at the north edge. The maximum budgets were then raised
as far as the routed quadrant meets them. The op fields meet 460 ps outside;
``op_valid`` and ``op_unit`` feed the ready logic as well (about 120 ps from
the pin, with the register's clock 80 ps ahead of the mean at SS), and meet
only 420. At 520 the routed quadrant missed by 35 ps (base) and 67 ps (final).
Scan inputs take 540 and ``scan_out`` 500. The quadrant's repairs were also
given a low price for area, since its rows start near 30%.

.. list-table:: Setup arcs of the quadrant's slow view at the smallest slew, ps (a larger negative value leaves the top more time)
   :header-rows: 1

   * - pin
     - base, Q12
     - base, Q13
     - final, before
     - final, Q13
   * - ``op_valid``
     - -161.9
     - -148.7
     - -173.4
     - -152.9
   * - ``op_unit``
     - -155.7
     - -154.5
     - -176.5
     - -171.9
   * - ``op_mask[5]``
     - -167.9
     - -243.8
     - -184.0
     - -257.8
   * - ``op_src0[0]``
     - -169.0
     - -190.9
     - -188.3
     - -260.2
   * - ``scan_in[7]``
     - -232.6
     - -249.4
     - -258.6
     - -277.8
   * - ``scan_out[1]``, clock to output
     - 507.0
     - 462.6
     - 524.6
     - 509.9

The op fields and scan pins gained 17 to 76 ps. ``op_valid`` and ``op_unit``
gained nothing, so the lower quadrants' ready inputs remain the top's worst
scheduler paths. Delaying the clock of the op input registers (useful skew, by
``insert_buffer`` on their leaf nets after the tree) is the step we did not
take.

Two whole runs of the final quadrant were stopped after their slack check
failed hold in shift: the first on 76 scan-input ends (-43 ps), the second on
68 op-input ends (-20 ps). The shift mode had kept a minimum of 0 on ports
whose hold buffers were gone. Both fixes changed only the shift branch of the
SDC, and the flow, which times the func budgets, gave the same views.

The staging fix
---------------

31b6ebc lets a covered leading staged word ask for its write while its own
merge read is still in flight. A new case of the latency run lost an ALU result
without it (``runs/bench.rst``, faults found while looking at mutant
survivors). The heavier-traffic form of that fault and the 8-cycle bound fault
stay open. The quadrant was synthesized again (86,782 to 87,058 cells in the
final revision) and routed with the new budgets: +1.9 ps (base) and +0.8 ps
(final) setup after the routed ECO, on the flow's extraction.

The top
-------

The top's stages now take the partitions' views among their inputs, so that a
new view redoes them. Repair keeps 10% under every limit, which removed a
0.5 ps slew miss at ``u_quad3/op_src2[1]``. Each top was judged with
``signoff run signoff/smrf.toml --only slack,electrical`` on its routed layout.

.. list-table:: The top's slack, ps (sign-off's timing with the partitions' views)
   :header-rows: 1

   * - layout
     - setup in func at SS
     - failing ends
     - output setup
     - hold
     - electrical
   * - P15 (base, second pass)
     - -192.6
     - 342
     - -75.9
     - passes
     - passes
   * - P16 (base)
     - -187.6, ``sched1_op_valid`` to ``u_quad1/op_valid``
     - 412
     - -62.1
     - passes
     - passes
   * - F4 (final, second pass)
     - -98.9
     - 27
     - -105.9
     - -1.4 at FF
     - passes
   * - F5 (final)
     - -47.7, ``mem_ld_tag[19]`` to ``u_load_return``
     - 823
     - -69.1
     - +7.7
     - passes

F5's worst setup paths moved from the crossings to the top's own inputs at the
south edge (``mem_ld_*`` into the load-return registers, ``sfu_rsp_*`` into
``u_sfu`` and ``alu1_res_*`` into ``u_quad1``). These have short wires, but
their paths carry the top's hold buffers (five on ``mem_ld_tag[19]``, 140 ps
at SS). In flat timing the top's registers arrive 20 to 40 ps before the
partitions' at SS. We have not traced why the top pads these inputs. An earlier route of the final top, made
against the quadrant views before the staging fix, read -65.2 ps on 25 ends,
so the count of failing ends moves with the top's tree as much as with the
budgets.

Whole runs
----------

One whole run ran at a time, with ``--record``. The final quadrant's run read
the flow's own folder, which no flow run touched while it ran, and the final
top's run read a still copy (``make signoff-snapshot``) of the same files.

.. list-table::
   :header-rows: 1

   * - level, revision
     - layout
     - commit
     - time
     - verdict
     - notes
   * - ``smrf_quad``, final
     - Q13
     - 03d4872
     - 93 min at ``-j 8``
     - **SIGNOFF PASS**
     - 27 checks pass; setup +6.3 ps, hold +6.2 ps; mutants 26 of 30 and 14 of 20;
       drc, lvs and ir pass; 135.2 mW
   * - ``smrf``, final
     - F5
     - 36b25dc
     - 81 min at ``-j 12``
     - SIGNOFF FAIL
     - levels, on the SFU column's run of 86492cc (see below); open under
       pending rows: slack (setup -47.7 ps on 823 ends, outputs -69.1 ps; hold
       +7.7 ps, TT passes), ir (``tool:`` row, 14.9% and 19.8%), mutants (24 of
       30), goals (``bench_alu_issue_pct``); drc, lvs, routing, electrical and
       crossings pass; 703.2 mW

The top's levels check failed on the SFU column, whose whole run of 86492cc
(SIGNOFF PASS on S11) had read ``quad_staging.sv`` before 31b6ebc: the column's
bench runs it in place at the top, with the rest of the RTL. A new whole run of
the column on the same layout (36b25dc, 18 min at ``-j 12``) ended SIGNOFF
PASS, and ``--only levels`` on the same copy of F5 then passed (2 of 2). The
top's whole run was not repeated.

The base revision had no whole run in this pass. Its quadrant (Q13) was judged
with ``--only slack,electrical,sdc`` at 1a3c9ae: setup -1.0 ps at SS on two
scan-input ends, and hold misses in shift that the shift budgets of 03d4872
mend (not measured again). The base top (P16) was judged with ``--only
slack,electrical``. Excerpts are in ``runs/signoff/`` and the figures in
``runs/signoff.csv``.

Own checks
----------

``make`` with ``CHECK_STAGE=6_final`` on still copies of F5 and P16 with their
partitions:

.. list-table::
   :header-rows: 1

   * - check
     - final (F5, Q13, S11)
     - base (P16, Q13, S11)
   * - scan shift, every chain
     - passes at every level
     - passes at every level
   * - four-state reset
     - passes at every level
     - passes at every level
   * - flat timing, func at SS
     - setup -98.4 ps (TNS -39.7 ns), hold +11.0 ps
     - setup -168.0 ps (TNS -3.9 ns), hold -28.0 ps on the load-return inputs
   * - flat timing, at FF
     - setup +62.0 ps, hold -10.6 ps (``sched1_op_ready``)
     - setup +39.4 ps, hold -5.1 ps
   * - idle standard-cell power
     - 3.7% of full load
     - 4.0%
   * - SLVT share, block (worst level)
     - 11.8% (quadrant 12.1%)
     - 13.4% (quadrant 13.9%)
   * - rows at start, quadrant and SFU column
     - 30.0% and 27.1% against 64%
     - 28.0% and 27.1% against 59.3%
   * - clock insertion at SS, quadrant and SFU column
     - 425.1 ps and 374.8 ps against 200 ps
     - 400.2 ps and 374.8 ps
   * - flat balance, top against partitions
     - top registers 26.4 ps ahead (591.9 against 618.3 ps)
     - top registers 32.8 ps behind (660.0 against 627.2 ps)
   * - top IR drop, partition current on M5 pins
     - 0.563% (VDD) and 0.569% (VSS) at the SFU column's pins, against 1.0%
     - not run on P16 (no top power run of P16); 0.563% and 0.569% on P15

Not run in this pass: the base revision's whole runs, ``make signoff`` end to
end, and the top's ir check with the partitions' current on their pins by the
command itself, which keeps its ``tool:`` row.
