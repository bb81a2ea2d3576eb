Routing of every level, final revision
======================================

The final revision adds the operand reuse latch to the quadrant. These runs
took it through the same flow and outline as the base revision's final runs
(runs, "Routing of every level"), with one ``make gds REVISION=final
PNR_THREADS=6`` at commit 0cca3cb. The netlists came from ``make synth-quad
synth-sfu synth-top REVISION=final`` with the patch of ``eco/`` on a clean
export of the RTL at 160b292, the base of the base revision's final runs. The
machine was busy (load average 12 to 19 on 15 cores), and the command took 19
min 23 s with a peak of 4.1 GB.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - placed WNS
     - after tree WNS / hold
     - overflow
     - routed WNS / hold
     - ECO WNS / TNS / hold
     - markers
   * - ``smrf_quad``
     - 133,585
     - +24
     - +0.2 / +7
     - 4,778
     - -12 / -4
     - -8.6 / -10 ps / +2
     - 0
   * - ``smrf_sfu``
     - 45,903
     - -34
     - -44 / +0.2
     - 382
     - -28 / -8
     - -27 / -94 ps / +2
     - 1
   * - ``smrf``
     - 41,819
     - -265
     - -275 / +6
     - 1
     - -127 / -21
     - -127 / -8.8 ns / +1
     - 0

WNS and hold are in ps at the worst corner, on extracted wires. Cells leave out
fillers and decaps, and at the top the partitions.

The quadrant keeps its outline, macro places and pins. Its 2,145 more
registers (21,539) and 12,000 more cells fill the rows to 53% of the core, and
the global route overflows more (4,778 against 2,447 in the base's Q11). The
routed quadrant misses setup by 8.6 ps on a few ends (TNS -10 ps) and meets
hold. The tree puts its registers 447 ps behind the pin on average, 34 ps more
than the base's, and the memories lead their registers by 16 to 38 ps.

The reuse latch does not touch the SFU column, whose netlist and layout match
the base's S9 to the picosecond although this run took six threads and S9 ten.
The top, timed by the final quadrant's views, ends at -127 ps, 28 ps better
than the base's P8, with the same groups of paths: the lower quadrants'
scheduler nets across the upper ones, the upper quadrants' scan ports, and the
SFU column's request outputs. The wide scheduler nets of the base's P9 came
after this run.

Not run here: sign-off on any level of the final revision, and a comparison of
its layout against the base's beyond the outline that both share.
