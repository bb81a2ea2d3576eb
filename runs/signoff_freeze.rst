Sign-off runs after RTL freeze
==============================

These runs read the layouts of the frozen RTL and the changes that the runs
themselves called for. Each whole run read a still copy of the layouts taken
with ``make signoff-snapshot``, so the flow could go on while it ran, and only
one whole run ran at a time, each with ``-j 4 --record``. Partial runs
(``--only``) ran beside them on two cores. The layouts are the routing runs of
``runs/route_base.rst``: Q12, S10, S11, P10 and P11.

Whole runs
----------

.. list-table::
   :header-rows: 1

   * - level
     - layout
     - commit
     - time
     - verdict
     - failing checks
   * - ``smrf_sfu``
     - S10
     - 1c17cb0
     - 18 min
     - SIGNOFF FAIL
     - ir (19.0% on VDD, 6.0% on VSS, against 2%)
   * - ``smrf_sfu``
     - S11
     - 6cf331d
     - 17 min
     - **SIGNOFF PASS**
     - none
   * - ``smrf_quad``
     - Q12
     - 4d8ed14
     - 107 min
     - SIGNOFF FAIL
     - slack (hold -6.0 ps at FF on six scan-input ends), mutants (23 of 30, 12 of 20)
   * - ``smrf``
     - P11
     - b081e5c
     - stopped at 75 min
     - no verdict: drc had read 195 of 781 windows
     - ir (6.4% on VSS, against 1%); slack (-133.9 ps) and mutants (24 of 30) open

Excerpts are in ``runs/signoff/`` (``smrf_sfu_s10.txt`` for the run on S10), and the figures of each run are in
``runs/signoff.csv``, which the sign-off command writes with ``--record``.
Every failing item now stands in ``signoff/pending`` with its figure.

The top's whole run had read every check but drc after 50 minutes. Its drc
check cuts the top's GDS into 781 windows, of which four ran at a time at
about five a minute, so the run would have taken some three hours. It was
stopped at 75 minutes, after 195 windows, to leave time for the SFU column's
whole run on S11, and no verdict was given.

Two earlier whole runs of the quadrant were stopped. The first read pending
rows of the 14:26 layout that the new layout no longer failed, which the
command reports as failures of their own, so it was restarted with those rows
removed. The second, 50 minutes in, showed in its rtl check that two registers
of the op input stage (``u_op_input.ready_q`` and ``port_ready_q``) differ from
the RTL: the quadrant's netlist in the build folder had been synthesized at
14:32, before the last RTL change (2073b45), and ``make gds`` had kept the
layout because its inputs had not changed. Q12 is the quadrant synthesized
again from the frozen RTL. CI synthesizes every level from a clean clone, so
its layouts were never stale.

What the runs called for
------------------------

The SFU column's IR drop all lay along its two south rails, from 20 um to the
east edge, where the south-edge pins leave no room for the grid's vias::

    fail drop/VDD: 19.019 % (at most 2), 133 mV at u_sender.head_data[119]$_DFFE_PP_ (48.033, 0.27)
    fail drop/VSS: 5.9671 % (at most 2), 41.8 mV at hold34225 (0.513, 0)

S11 starts the column's rows two rows up (9694fd9). Its ``--only
ir,grid,slack,electrical`` run passed IR and grid, and the router's one M3
spacing marker at ``sfu_req_ctrl[0]`` went with the rails. The new placement
lost 8.4 ps of setup and 2.1 ps of hold at sign-off (-4.4 and -1.0 ps), which the routed
ECO at high effort with 6 ps of margin (b081e5c) took back: +1.1 ps and +4.4 ps.

The top's crossings check had found the raw ``ring_rst_n`` at the ring node's
registers (first sign-off runs; 54 of them in a timing run on the netlist),
and later, with the partition resets ANDed with ``rst_n`` (50decc3), the raw
``rst_n`` at the five partition pins. Both came from the
test-mode leg of the reset. 1c17cb0 takes both resets from the synchronizers
in func, and the crossings check then passed. Its slack check read -124.9 ps
from ``sfu_req_ready`` through a 53-way enable into the issue counters, which
8b7ab73 mends by registering the count events once (specification, RTL
freeze).

.. list-table:: Partial runs
   :header-rows: 1

   * - level, layout
     - checks
     - result
   * - ``smrf_sfu``, S10
     - slack, electrical
     - pass; setup +4.0 ps, hold +1.1 ps
   * - ``smrf``, top of 50decc3 and 0359ad0 with the ring reset of 1c17cb0
     - crossings, slack, electrical, rtl, equiv
     - crossings fail, ``rst_n`` at the five partition pins; setup -117.6 ps at SS
   * - ``smrf``, top of 1c17cb0
     - the same
     - crossings, electrical, rtl and equiv pass; setup -124.9 ps at SS, from
       ``sfu_req_ready`` to the issue counters
   * - ``smrf_sfu``, S11 before b081e5c
     - ir, grid, slack, electrical
     - IR, grid and electrical pass; setup -4.4 ps, hold -1.0 ps
   * - ``smrf_sfu``, S11
     - slack, electrical
     - pass; setup +1.1 ps, hold +4.4 ps
   * - ``smrf_quad``, Q12
     - slack, electrical, rtl
     - rtl and electrical pass; setup +0.8 ps, hold -6.0 ps
   * - ``smrf``, P11
     - crossings, slack, electrical, rtl, equiv
     - all but slack pass; setup -133.9 ps at SS (861 ends, -8.67 ns), -30.8 ps at TT; hold +9.7 ps
   * - ``smrf``, P12
     - ir, grid, slack, electrical, crossings
     - IR, grid and crossings pass; setup -134.4 ps at SS (on outputs; -125.8 ps on
       registers, 48 ends, -1.98 ns), -22.0 ps at TT, hold +8.0 ps; electrical fails on
       two slews (0.397 ns at ``u_quad3/op_mask[22]``, 0.381 ns, against 0.32)
   * - ``smrf_quad``, final revision of Q12
     - slack, electrical, rtl, equiv, crossings
     - slack (+0.5 ps setup, +0.6 ps hold), electrical, equiv and crossings pass; rtl fails,
       see below

The top's whole run read 6.4% of IR drop on VSS (at most 1%) along its south
rail, for the same reason as the SFU column's. P12 starts the top's rows two
rows up too (6cf331d), and passes IR, grid and crossings, but two of the held
scheduler nets now miss the slew limit: their port buffers are sized, not
repeated, and the longest of them does not reach 0.32 ns.

The quadrant's hold misses are scan inputs reaching the first flop of their
chain, which the 0 ps minimum input delay and the flop's hold at FF bound from
below while the 475 ps input budget bounds them from above. The routed repair
that mends one breaks the other on these six ends. The top's setup misses are
of two kinds. The upper quadrants' scan pins are 465 um from the scan ports on
the south edge, and the partitions' 475 ps scan budgets leave the top about
120 ps for that wire. The top's registers at the south edge are clocked 40 to
80 ps ahead of the top's mean arrival, against which the port budgets count.

The final revision's rtl check compares the final netlist with ``rtl/``,
because the configurations name one design file for both variants, and the
final RTL is ``rtl/`` with ``eco/reuse_latch.patch`` applied in the build
folder. It fails on 15,376 registers for that reason. The final revision's
equivalence with its own RTL is proved by ``make eq-quad eq-sfu REVISION=final``
in CI.

Own checks
----------

``make signoff-own REVISION=base CHECK_STAGE=6_final`` read a still copy of
P11, Q12 and S11 (taken at 19:44, b081e5c). The idle-power step was killed by
the kernel for memory the first time, while a whole run and a partial run
were going, and was run again alone with ``make power own-targets``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - pass: quadrant 8 chains of 2,424 to 2,425 flops, SFU column 4 of 1,711, top
       40 chains and 86,198 flops, no miss; ``u_reset.quad_reset_q[3:0]`` and
       ``u_reset.sfu_reset_q`` loaded with 0, then 1
   * - four-state reset
     - pass: 6, 15 and 13 control outputs, all known in the 74 cycles from the end of
       reset; at the top 11 of 13 are unknown before the first edge, and the ring
       outputs are known from the start
   * - flat timing, func
     - fail: setup -204.5 ps at SS (TNS -143.8 ns), -7.1 ps at FF; hold -8.6 ps at SS and
       -33.4 ps at FF, on outputs (``scan_out[38]``, ``sched*_op_ready``, ``mem_ld_ready``)
   * - flat timing, shift
     - setup met (+3,865 ps at SS); hold the same misses as func
   * - SLVT share
     - pass: 13.5% quadrant, 10.7% SFU column, 8.4% top, 13.1% block
   * - idle power
     - pass: 4.1% of full load for the block (9.27 of 225.91 mW); quadrant 2.6%, SFU
       column 8.1%, top 23.7%
   * - rows at the floorplan
     - fail: 28.1% quadrant, 27.1% SFU column, against 59.3% for the base revision
   * - die, channels, pins
     - pass: 704.376 x 542.160 um (1.2992:1), channels 11.92 to 12.00 um, every pin on
       its side and layer
   * - clock insertion at SS
     - fail: 422.6 ps quadrant, 374.8 ps SFU column, against 200 ps
   * - balance, flat
     - fail: the top's registers at 524.4 ps, 82.1 ps ahead of the partitions' registers
       (584.4 to 622.6 ps)
   * - banks' lead over lane registers
     - pass: 34.8 ps (0 to 50)
   * - flow check, floorplan check
     - pass, with the rows ``flow-smrf_quad``, ``flow-smrf_sfu`` and ``flow-smrf``

Flat, the top's own registers run 82 ps ahead of the partitions', and read
against the flat mean arrival the outputs that they drive miss hold, which the
top's own run, timed against its own registers' mean, does not see (+9.7 ps).

The same checks but idle power and the targets ran on the final revision's
layouts (``REVISION=final``, a still copy of 19:50, b081e5c): scan shift and
four-state reset pass with the same chains and outputs, and flat timing reads
-158.8 ps of setup at SS (TNS -12.7 ns) with hold met at both corners (+13.0
and +8.7 ps). The flow check and the floorplan check pass on both revisions.

Not run
-------

No whole run has read the final revision, and the top's drc check has not
finished on any layout. ``make signoff`` has not run end to end. Idle power and the targets
were not measured on the final revision. The quadrant's mutant survivors have
no new test yet, so the bench is the one that the whole runs read.
