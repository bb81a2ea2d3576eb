Tops after the ring change: clock skew and hold cells in the routed ECO
=======================================================================

The ring change (``read_data`` without reset, d735c24) laid both tops out again
as P25 (base) and F15 (final), which timed worse than the tops before it, P23 and
F13. This pass works on the tops' routed ECO alone. The partitions are Q19 and
S17 as before, and synthesis of the tops is unchanged.

What the misses were
--------------------

Read with the sign-off command's parasitics and SDC, one corner a session
(``signoff run ... --only slack,electrical``, then the same layout in OpenROAD
for the path details):

- Base P25, -55.2 ps on 28 ends: ``mem_ld_tag`` and ``mem_ld_valid`` into the
  load return's ready and credit registers (9 ends, to -55.2), ``sfu_rsp_valid``
  into the clock controller's idle count (to -24.7). The input budgets count
  from ``u_load_return.ld_data[899]``, the register nearest the mean arrival,
  whose clock comes through a clock gate at 512 ps at SS; the failing registers
  hang on ungated branches that arrive at 445 ps. Their data paths take 300 ps of
  the 355 ps budget, and their outputs keep 149 to 465 ps of setup.
- Final F15: hold at FF -2.1 ps on the lower quadrants' ALU result masks into
  ``u_quad1`` and ``u_quad3``, with 8 ps of setup or less at SS on the same pins.
  The routed ECO's hold step gave them no delay cell, since it needs setup room
  for one, and its repair read their hold about 7 ps better than sign-off.
- Final F15 outputs: ``u_quad3/op_ready`` and ``u_quad1/op_ready`` to the scheduler
  ports, -31.5 and -29.8 ps. The final quadrant's view puts ``op_ready`` 476 to
  478 ps after its clock pin, against 402 ps in the base quadrant, and the top's
  route from the pin around the upper quadrant to the north-edge port, through
  ``root_open``'s AND gate, takes about 200 ps in eight stages.
- Both tops: the SFU column's response inputs (``sfu_rsp_tag``, ``sfu_rsp_valid``)
  into ``u_sfu`` miss setup with 1 to 5 ps of hold at FF. At these pins a delay
  cell costs about twice as much setup at SS as it gains hold at FF, so no top
  change closes them; F15's path carries three hold cells where P25's carries
  one, since its SFU clock pin stands 31 ps later against the reference.

Changes
-------

``flow/scripts/eco_skew.tcl`` (sourced by the top's routed ECO, 248f5b8): every
top register that misses setup in the ECO's timing gets BUFx3 delay cells in
front of its clock pin, one at a time and timed again after each, until its
setup reaches 20 ps, while its outputs keep 30 ps of setup and its D input
15 ps of hold after one more cell. The scan input's hold is left to the hold
step after it. The sign-off configuration lists these registers under
``[[timing.offset]]``; without that, an ``--only clocks`` run on the first trial
failed port skew on ``mem_ld_ready`` (76.6 ps from the mean, against 35.7).

``flow/smrf/eco_hold_pins_final.txt``: the final top's routed ECO gives each
lower-quadrant ALU result mask pin two SLVT BUFx2 cells of its own, and holds
them and the pin's chain back to the port from the repair that follows.

Trials
------

.. list-table:: Sign-off's slack check (ps; setup at SS, hold at FF)
   :header-rows: 1

   * - layout
     - what it carries
     - base setup, ends, TNS
     - final setup, ends, TNS
     - final outputs
     - hold (base, final)
   * - P25, F15
     - HEAD before this pass
     - -55.2, 28, -0.58 ns
     - -45.5, 35, -0.34 ns
     - -31.5
     - +2.1, -2.1
   * - trial 1
     - skew with a fixed 25 ps step a cell, to a 10 ps target
     - -22.1, 17, -0.20 ns
     - -47.2, 69, -0.32 ns
     - -30.3
     - +1.0, -2.3
   * - trial 2
     - skew a cell at a time to a 10 ps target; SLVT to LVT swaps on hold
       paths with no setup room
     - -18.9, 13, -0.10 ns
     - -46.6, 61, -0.46 ns
     - -30.2
     - +1.0, -2.4
   * - trial 3
     - skew as trial 2, no swaps; one hold cell a named pin
     - -18.9, 12, -0.10 ns
     - -46.3, 21, -0.26 ns
     - -31.4
     - +1.0, -2.7
   * - trial 4
     - skew to a 20 ps target; one hold cell a named pin, its chain held from
       the repair
     - -18.9, 13, -0.10 ns
     - -47.2, 47, -0.37 ns
     - -30.3
     - +1.0, -2.5
   * - **P26, F16**
     - skew to a 20 ps target; two hold cells a named pin, chain held (248f5b8)
     - **-18.9, 13, -0.10 ns**
     - **-46.3, 71, -0.38 ns**
     - **-30.4**
     - **+1.0, +1.9**

In trial 2 the swaps slowed the shared ``sfu_rsp_valid`` net, and
``root_open[4]`` fell from -14.9 to -38.5 ps in the final top; they were taken
out. In trial 3 the repair left out the hold cell that it had added at the same
pins before, so one named cell only stood in for it. A trial that moved every
register under the 20 ps target (155 registers in the final top, 131 of them
``south_data`` port registers that sign-off did not read as failing) was not
judged, and the candidates went back to the registers that miss.

Electrical passes on every layout above. The builds repeat: HEAD built P26 and
F16 again with the same DEFs byte for byte. The flow check's own timing reads
-66.2 ps with hold +9.4 ps (P26) and -85.0 ps with hold -9.5 ps (F16).

What is left
------------

- Base P26, -18.9 ps on 13 ends: the SFU column's responses (``sfu_rsp_valid``
  -18.9, three tags to -10.1), ``sched1_op_unit`` into ``u_quad1`` -13.8, and top
  registers whose skew stopped at their outputs' setup (``root_open[4]`` -9.6,
  ``count_event_q[4]`` -9.0) or their inputs' hold (three credits, to -8.0).
- Final F16, -46.3 ps on 71 ends: the SFU responses (four tags to -46.3,
  ``sfu_rsp_valid`` -25.6, about 40 data bits to -2.4), the ALU result masks
  with their hold cells (to -21.0), ``root_open[4]`` -14.8, and the two
  ``op_ready`` outputs (-30.4, -28.7).
- The outputs stay short of F13's -10.3 ps. A what-if on F16 in OpenROAD, with
  the offset cell in front of ``u_quad1/clk`` and ``u_quad3/clk`` timed at no
  delay (the lower quadrants clocked about 25 ps earlier at SS and 14 ps at FF),
  gives the outputs -6.0 and -3.0 ps and keeps the worst end at -46.3 ps, but
  295 ends fail with -2.25 ns in all, against 73 and -0.44 ns, because the
  same lower quadrants' scheduler and ALU inputs then miss by up to 43 ps. That
  trade was not made.
- The outputs' route is as short as the floorplan allows. On F16 the chain of
  ``u_quad3/op_ready`` starts just above the quadrant's north edge at x = 505 um,
  runs west in the channel under ``u_quad2`` to x = 380 um and north in the
  channel beside it to the port at (343, 542), 436 um of Manhattan distance in
  all, so the top has little left to gain there.
- The difference lies in the quadrant. Timed alone at SS on each routed quadrant's
  own extraction (``make timing-smrf_quad REVISION=... CHECK_STAGE=6_final
  TIMING_PORT_PATHS=op_ready``, func mode), both revisions drive ``op_ready``
  from ``u_op_input.port_ready_q`` through an inverter and an output buffer:

  .. list-table::
     :header-rows: 1

     * - quadrant
       - clock at the register
       - register
       - register to pin
       - pin (rise)
     * - base Q19
       - 313.9 ps
       - SDFHx4, SLVT
       - 127.9 ps
       - 441.8 ps
     * - final Q19
       - 359.9 ps
       - SDFHx1, LVT
       - 136.5 ps
       - 496.4 ps

  The final quadrant clocks the register 46 ps later and drives it with the
  smallest scan flop, because its flow sees 76 ps of slack on the pin: the
  quadrant's output budget for ``op_ready`` (440 ps of external delay) allows
  the pin 573 ps after the clock pin, while the top's route on F16 needs it by
  about 448 ps. A budget in the quadrant's constraints that asks for the
  top's figure would let the quadrant's repair drive the pin earlier, but it
  lays out the quadrant again and needs every level's whole run after it, so it
  was not made in this pass.
- A routed ECO of three cells in the final quadrant would serve as well. In a
  what-if on the same parasitics (``TIMING_RESIZE`` with ``port_ready_q`` as
  SDFHx4 SLVT, its inverter as INVx2 SLVT and the output buffer as BUFx4f
  SLVT, into ``SIGNOFF_OWN=build/signoff-whatif``), the pin comes 53.9 ps
  earlier (442.5 ps), and the quadrant's worst setup (+0.9 ps at SS) and hold
  (+9.9 ps at FF) do not change. That is more than the top outputs' 30.4 ps,
  but the larger flop must still be legalized and routed, and the top's hold on
  the two outputs read again. It needs a new final quadrant, its whole run and
  the final top's whole run after it (about 7 hours of runs), which did not fit
  in this pass.

Whole runs
----------

Excerpts are in ``signoff/ninth_pass.txt`` and ``signoff/tenth_pass.txt``.

- Base top P26 (150f2be, -j 7, 3 h 59 min): **SIGNOFF OPEN**. 26 checks pass,
  drc (781 windows), lvs, levels, clocks with the ECO's offsets, mutants and
  power among them; slack, ir (its ``tool:`` row) and goals are open under
  their rows. The own IR check on it reads 0.564% (VDD) and 0.570% (VSS).
- Final top F16 (150f2be, -j 8, 3 h 42 min): **SIGNOFF FAIL**. 24 checks pass,
  drc, lvs and frozen against P26 among them. Power fails, and ir and levels
  are open, because the final quadrant's whole run left no report: the
  out-of-memory handler ended it after 1 h 53 min (906b33b, 20 checks passed)
  while it ran beside the base top's run and the own checks, which needed more
  than the machine's 47 GB. Slack, mutants (25 of 30) and goals are open under
  their rows. Both runs were made again, one at a time (below).
- Final quadrant Q19 alone (383cafd, -j 8, 2 h 39 min, ``signoff/tenth_pass.txt``):
  **SIGNOFF FAIL**. 24 checks pass, drc, lvs, slack, gatesim, mutants, power and
  ir among them; clocks, sdc, constrained and exceptions err, since their timing
  audit at SS did not end within 120 minutes (patience 2). The quadrant's
  configuration now gives patience 3.
- Final quadrant Q19 alone again under patience 3 (773994e, -j 8, 2 h 32 min,
  ``signoff/eleventh_pass.txt``): **SIGNOFF PASS**, 28 checks. The audits at
  SS of both modes ended after about two hours of their own, the last checks
  to end. An ``--only levels`` run of the final top after it passes the
  quadrant's item and keeps the SFU column's OPEN, which is the frozen
  ``tool:`` row of that column's final run. The final top's whole run was not
  made again (about 4 hours), so its record stays that of 383cafd.
- Final top F16 again, alone after it (383cafd, -j 12, 3 h 48 min): **SIGNOFF
  OPEN**. 25 checks pass, power (707 mW), drc, lvs and frozen against P26 among
  them; slack, mutants, ir (its ``tool:`` row), levels (the final quadrant's
  FAIL and the SFU column's OPEN) and goals are open under their rows. The own
  IR check on it reads 0.564% (VDD) and 0.570% (VSS).
