The lower quadrants' scheduler inputs at the top
================================================

At sign-off the worst real setup misses of both tops, once the scan ports stop
counting in func, were the scheduler inputs of ``u_quad1`` and ``u_quad3``:
-49.8 ps on the base top P17 and -69.8 ps on the final top F6. These runs
measured where the time goes, moved the ready registers of the quadrant to
its scheduler pins and set the quadrant's scheduler budgets again. All layout
runs are of the final revision in this work tree, each with
``make synth REVISION=final SYNTH_THREADS=4`` (where the constraints changed)
and ``make route REVISION=final PNR_THREADS=4``, about 13 minutes for the
three levels. The SFU column (S11's flow) did not change.

Where the time goes
-------------------

On F6 we ran ``signoff run signoff/smrf.toml -D variant=final -D
layout=.../final6 --only slack`` (SIGNOFF PARTIAL, setup -93.8 ps on
``scan_in[5]``) and split its scheduler paths in an openroad session on its
layout and extraction. The final quadrant Q13 was timed alone in sta on its
flow extraction at SS, against its SDC of the time (420 ps outside for
``op_valid`` and ``op_unit``, 460 ps for the op fields).

.. list-table:: ``sched1_op_valid`` to ``u_quad1/op_valid`` on F6, SS (ps)
   :header-rows: 1

   * - part
     - delay
   * - port and port buffer (BUFx6f)
     - 21.9
   * - BUFx12f driving the crossing
     - 17.9
   * - 255 um over ``u_quad0`` on M6 and M7, transition 222 ps at the pin
     - 73.3
   * - port to pin, against 100 ps in the quadrant's budget
     - 113.1
   * - top's reference register (late) against ``u_quad1/clk`` (early)
     - 674.7 against 211.0
   * - setup arc of the quadrant's view at that transition
     - -134.0

The quadrant was using nearly all of its budget for these two inputs. In Q13
``op_valid`` met 420 ps by 4.5 ps and ``op_unit`` by 20.0 ps, so they used
289.5 and 274 ps of their 294. The op fields met 460 ps by 54 to 71 ps, so
they used 183 to 200 ps of 254. The ``op_valid`` path had 183 ps of data
(input buffer, two inverters, AND3, AO31, inverter), and its register was
clocked 70.5 ps before the reference register (426.0 late against 355.5
early). Its setup time was 14.9 ps and the uncertainty 21 ps. At HEAD (C0
below, with the faster trees) the figures were 194 ps of data and 49 ps of
clock, +5.1 ps on ``op_valid`` and +2.8 ps on ``op_unit``. ``ready_q`` stood
129 um and ``held_valid`` 132 um from the ``op_valid`` pin, with the ready
logic between.

The top's wire is nearly as short as the floorplan allows. A buffered route
through the 12 um channel between ``u_quad0`` and ``u_sfu`` runs from the port
(190 um across the north edge) east to the channel, down it and back west
under ``u_quad0`` to the pin, about 540 um against 277 um. The top's repeated
routes in that channel take 251 ps for the 462 um from ``scan_in[5]`` to
``u_quad0/scan_in[5]`` on F6 (54 ps per 100 um), so the channel route would
take about 290 ps against 113 ps. We did not build it. The cause sits in the
quadrant, whose ready logic kept the whole budget, and in a budget that left
the top 100 ps for a crossing that needs about 190 ps (the specification,
"Partition port budgets").

Changes
-------

``port_registers.tcl`` now also holds the registers that an input reaches
through a few gates, for the inputs named in ``PORT_REGISTERS_LOGIC`` (at most
``PORT_REGISTERS_LOGIC_MAX`` registers each), and places them first. The
quadrant names ``op_valid`` and ``op_unit``, whose registers are
``held_valid``, ``held_unit``, ``ready_q`` and ``port_ready_q``::

    port_registers.tcl: op_unit holds {u_op_input.held_unit$_DFF_P_} {u_op_input.port_ready_q$_SDFF_PP0_} {u_op_input.ready_q$_SDFF_PP0_}
    port_registers.tcl: op_valid holds {u_op_input.held_valid$_SDFF_PP0_} {u_op_input.port_ready_q$_SDFF_PP0_} {u_op_input.ready_q$_SDFF_PP0_}
    port_registers.tcl: 1982 registers held beside their pins, 5 ports without a single register

The op fields take 510 ps outside (190 ps for the top) and ``op_valid`` and
``op_unit`` 450 ps (130 ps). In func the scheduler inputs take a minimum of
25 ps instead of 50 (shift keeps 50). The top's SDC keeps 320 ps at its
ports.

Runs
----

C0 is the flow of 790fe8c, before any change. C1 takes every op input to
510 ps. C2 adds the held ready registers to C1 on C1's netlist. C3 takes
``op_valid`` and ``op_unit`` to 480 ps and synthesizes again. C4 places the
held ready registers before the port registers. C5 takes ``op_valid`` and
``op_unit`` to 450 ps. C6 lowers the scheduler inputs' minimum from 50 to
25 ps in func and is the committed state. The quadrant's figures are
after its routed ECO, at SS against its own budgets. The top's are its
scheduler ends at SS on the global route and after the routed ECO, worst of
``u_quad1`` and ``u_quad3``, then worst of ``u_quad0`` and ``u_quad2``, all
on the flow's extraction.

.. list-table:: Setup slack (ps)
   :header-rows: 1

   * - run
     - quadrant ``op_valid``, ``op_unit``
     - quadrant fields
     - top global route, lower ``op_valid``, ``op_unit``
     - top ECO, lower ``op_valid``, ``op_unit``
     - top ECO, upper ``op_unit``
     - top ECO, worst end
   * - C0
     - +5.1, +2.8
     - +70.2
     - -40.5, -56.2
     - -45.6, -56.8
     - -43.3
     - -82.7
   * - C1
     - -56.3, -74.6
     - +39.6
     - -41.6, -63.6
     - -29.8, -62.6
     - -81.5
     - -102.5
   * - C2
     - -2.4, -28.3
     - +30.1
     - +15.0, -2.0
     - +8.3, +3.7
     - -23.2
     - -103.7
   * - C3
     - -21.1, -20.1
     - +19.2
     - -10.6, -3.5
     - +1.5, -2.9
     - -9.9
     - -117.6
   * - C4
     - -31.7, -39.4
     - +13.9
     - -32.7, -44.2
     - -14.5, -21.3
     - -12.0
     - -107.5
   * - C5
     - +26.0, +15.2
     - +23.2
     - +21.2, +13.2
     - +19.6, -4.2
     - -35.0
     - -105.8
   * - C6
     - +13.9, +1.9
     - +0.4
     - -9.6, -20.0
     - -20.6, -26.1
     - -10.9
     - -66.4

The budget alone (C1) did not move the ready logic. ``ready_q`` and
``held_valid`` stayed 121 and 135 um from the pin, and the quadrant missed its
new budget by 56 and 75 ps. Held at the pins (C2, the same netlist), they
stood 41 and 13 um from it, and the quadrant gained 54 ps on ``op_valid`` and
46 ps on ``op_unit``. The lower quadrants' inputs then met at the top after
its ECO. The runs differ by 20 to 40 ps on the same constraints, though. C2
kept C1's netlist, synthesized against 510 ps, in which ``op_valid`` passed
two gates (NAND2, OA21) before the register. C3 and C4 were synthesized
against 480 ps and passed three (AND2, AOI21 or OA21, AND2) and two or three
pairs of inverters that repair put on 40 to 60 um of wire between them. In
every run the ready registers were clocked 50 to 60 ps before the reference
register.

The quadrant's ready path therefore needs about 250 ps of the cycle with the
present RTL and flow (C3 and C4), which is the 450 ps of C5. In C5 the ready
registers stood within 5 um of the ``op_valid`` pin, and the quadrant met every
budget after its ECO (setup +3.8 ps, hold +7.7 ps; ``op_valid`` +26.0 ps,
``op_unit`` +15.2 ps). From its ECO report::

    worst slack max 3.80
    worst slack min 7.69
    tns max 0.00

Sign-off on C5 and C6
---------------------

``make finish_smrf REVISION=final PNR_THREADS=4`` wrote the top's final views,
and ``signoff run signoff/smrf.toml -D variant=final --only slack,electrical
-j 4`` judged them, C5 into ``build/so-top-after`` and C6 into
``build/so-top-min25``. Both end SIGNOFF PARTIAL, with slack open under its
pending row and electrical at 13 of 13. On C5::

    fail setup/func/SS: -0.074444 ns (at least 0), sfu_rsp_tag[9] to u_sfu/sfu_rsp_tag[9]; 175 of 8687 endpoints miss, by 1.98 ns in all
    fail output_setup/func/SS: -0.03779 ns (at least 0), u_quad0/scan_out[3] to scan_out[3]; 13 of 3566 endpoints miss, by 0.3212 ns in all
    PASS  electrical   13 of 13 items passed, 123 s

On C6::

    fail setup/func/SS: -0.05075 ns (at least 0), scan_in[5] to u_quad0/scan_in[5]; 29 of 8691 endpoints miss, by 0.6225 ns in all
    fail output_setup/func/SS: -0.031106 ns (at least 0), u_quad0/scan_out[1] to scan_out[1]; 13 of 3566 endpoints miss, by 0.2558 ns in all
    PASS  electrical   13 of 13 items passed, 106 s

.. list-table:: Sign-off's setup slack at SS on the scheduler ends (ps)
   :header-rows: 1

   * - ends
     - F6
     - C5
     - C6
   * - ``u_quad1``, ``u_quad3``: ``op_valid``
     - -69.8, -43.4
     - -4.3, -16.7
     - +8.4, -22.2
   * - ``u_quad1``, ``u_quad3``: ``op_unit``
     - -47.3, -60.0
     - -31.2, -31.7
     - -33.0, -33.2
   * - ``u_quad1``, ``u_quad3``: worst op field
     - +12.5, +3.2
     - -14.3, -28.9
     - -2.7, +5.2
   * - ``u_quad0``, ``u_quad2``: ``op_valid``
     - -4.2, -3.1
     - -38.8, -35.0
     - +12.4, +9.7
   * - ``u_quad0``, ``u_quad2``: ``op_unit``
     - -19.5, -14.3
     - -51.1, -50.4
     - +15.3, +8.2
   * - whole top: setup, failing ends, output setup, hold
     - -93.8, 235, -48.9, +6.2
     - -74.4, 175, -37.8, +2.2
     - -50.8, 29, -31.1, +1.9

The lower quadrants' ``op_valid`` and ``op_unit`` gained 16 to 65 ps. What
they lose at sign-off against the flow (C5's ECO read +19.6 and -4.2 ps) is
mostly the wire, which sign-off's extraction read at 73 ps on F6 and the
flow's at 40 to 45 ps on C5. The ends that got worse carry the top's hold
buffers: ``sched3_op_opcode[5]`` has four (110 ps at SS) and
``sched0_op_unit`` eight (145 ps at SS). The top pads the scheduler nets to
the quadrant's hold arcs, and the padding changes from run to run (two
buffers, 55 ps at SS, on ``sched0_op_valid`` in C0). C0 already read -43.3 ps
on the upper quadrants' ``op_unit`` after the top's ECO. We have no sign-off run of
C0, whose layout the later runs replaced, so F6 is the only sign-off figure
before the change.

In C6 the upper quadrants' scheduler ends pass at sign-off, and the failing
ends of the top fall from 175 to 29. The lower quadrants' ``op_unit`` stays
33 ps short, and their ``op_valid`` is 22 ps short on ``u_quad3``.

The quadrant's constraints pass sign-off's early checks on the placed
quadrant, of C5 and again of C6 (``signoff run signoff/smrf_quad.toml -D
variant=final --early build/final/smrf_quad/place.def``: sdc 20 of 20,
constrained 19 of 19, exceptions 3 of 3, placement and lock, SIGNOFF
PARTIAL).

Open and unchecked
------------------

- The lower quadrants' ``op_valid`` and ``op_unit`` get 130 ps at the top
  where the route needs about 190 ps on sign-off's extraction. They meet at
  the top only where the quadrant's ready path comes out faster than its
  budget. A shallower ready path (a register stage is out, because of the
  7-cycle bound) would need an RTL change.
- The ready registers are clocked 50 to 60 ps before the mean arrival's
  reference register, which takes that much of these inputs' budget. The
  flow's tree options were not changed here.
- With the ready registers at the pins, the top also put hold buffers on the
  port nets of the lower quadrants' ``op_valid`` and ``op_unit`` (one BUFx2,
  about 27 ps at SS, each in C5).
- With the 50 ps minimum the top's hold buffers on the scheduler nets (up to
  nine, 130 to 200 ps at SS, on the upper quadrants' nets in C1 and C5) cost
  the upper quadrants' inputs and some lower op fields their setup. The
  quadrant's hold slack on these pins was 22 to 31 ps in C5, so C6 takes
  25 ps. The quadrant then adds its own hold buffers, and its op fields keep
  only +0.4 to +3.2 ps at 510 ps. Why the padding at the top grew from C0 to
  C5 was not traced.
- The top's worst ends after its ECO read 20 to 35 ps worse in C1 to C5 than
  in C0 (-82.7 ps, the upper quadrants' scan outputs). Between C0 and C1 the
  top's reference register moved 25 ps later against the quadrants' clock
  pins, and we did not trace it further.
- The quadrant's sign-off configuration still holds the scheduler inputs to
  460 and 420 ps, which the new constraints exceed, so its budget check
  passes, but its comments give the old split.
- Only the final revision was run. The base quadrant and top, and the whole
  sign-off runs of every level, were not run with these budgets.
