Sign-off runs of the final revision, and the top's second pass
=============================================================

These runs read the final revision at every level for the first time, and the
top of both revisions after three changes to its flow. As before, each whole
run read a still copy of the layouts (``make signoff-snapshot``), one whole run
ran at a time with ``--record``, now at ``-j 8`` or ``-j 10``, and partial runs
(``--only``) ran beside them with a folder of their own.

Each revision now has its own design files. ``designs/base/`` holds the three
levels' files, and ``designs/final/`` the final revision's, which
``scripts/variant_designs.py`` writes with every RTL path pointed at the
patched copy in ``build/final/rtl``. Each sign-off configuration names
``designs/$variant/``, so the final revision's rtl, bench, coverage and mutant
checks read the final RTL. CI checks that the final files are current
(``make designs-check``), and that the check fails on a file that still reads
one base RTL file (``make designs-check-bad``).

Whole runs
----------

.. list-table::
   :header-rows: 1

   * - level, revision
     - layout
     - commit
     - time
     - verdict
     - failing checks
   * - ``smrf_sfu``, final
     - S11 (the base layout; the patch leaves the column as it is)
     - 86492cc
     - 17 min
     - **SIGNOFF PASS**
     - none; setup +1.1 ps, hold +4.4 ps
   * - ``smrf_quad``, final
     - the final quadrant (routed at b081e5c)
     - 86492cc
     - 76 min
     - SIGNOFF FAIL
     - structure (the base revision's allowance for the unread ``op_reuse``, which the reuse latch reads; moved to ``signoff/smrf_quad-base.toml`` in 1f81b64, after which ``--only structure`` passes on both revisions), mutants (23 of 30, 12 of 20); setup +0.5 ps, hold +0.6 ps
   * - ``smrf``, final
     - F4
     - 54b479c
     - 106 min
     - SIGNOFF FAIL
     - levels (the final quadrant's run says FAIL); open: slack (setup -98.9 ps, output -105.9 ps, hold -1.4 ps), ir (``tool:`` row), mutants (24 of 30 in the final revision's draw); drc (781 of 3,905 windows) and lvs pass
   * - ``smrf``, base
     - P15
     - 54b479c
     - 49 min, every check but drc, beside the run of F4
     - SIGNOFF FAIL
     - levels (see below); open: slack (setup -192.6 ps, output -75.9 ps), mutants (25 of 30); ir passes without the partitions' power

Excerpts are in ``runs/signoff/`` (``*_final.txt`` for the final revision) and
the figures in ``runs/signoff.csv``.

The top's flow
--------------

The top's slack check on P12 read two kinds of misses: the issue counters'
read path (-125.8 ps at SS, 48 registers) and the upper quadrants' scan
outputs (-134.4 ps, 32 outputs). Three changes followed, each judged on the
routed top with ``--only slack,electrical``.

Synthesis. The counters' read path had met by 1.4 ps in synthesis, where the
incrementer came out as a chain of OR gates, and lost 216 ps in layout on the
wire from ``count_event_q`` to the adder. The top is now synthesized for 75% of
the period (c1817b1). The read path then meets by 140 ps in synthesis, with 96
fewer cells (4,708), and on P15 and F4 the counters no longer lead the failing
paths (9 of the top's registers still miss in the flow's own timing of P15).

Clock tree. Timed, the tree builder read the top's inputs against the ideal
clock, since their budgets follow the tree only once it is built, and delayed
the top's registers: in the first layout with the new netlist (P13) they sat at
a mean of 596 ps against the quadrant pins' 197 to 213 ps, where the quadrants'
own registers add 422 ps. Built without timing (aaea998), the tree balances by
the partitions' insertion delays alone and puts the top's registers within 45
ps of the quadrants' mean arrival. In the flow's timing this took the worst
setup slack from -184.4 to -175.5 ps and its total from -17.2 to -9.8 ns.

.. list-table:: The top at sign-off (``--only slack,electrical``, SS and FF)
   :header-rows: 1

   * - layout
     - tree
     - setup
     - failing ends
     - hold
     - electrical
   * - P12 (base)
     - timed
     - -134.4 ps, on scan outputs
     - 80
     - +8.0 ps
     - two slews over 0.32 ns
   * - P14 (base)
     - without timing
     - -195.5 ps, ``sched3_op_unit`` to ``u_quad3/op_unit``
     - 661 and 9 outputs
     - +9.4 ps
     - pass
   * - P15 (base)
     - without timing, input buffers
     - -192.6 ps, ``sched3_op_unit`` to ``u_quad3/op_unit``
     - 342 and 17 outputs
     - +7.4 ps
     - pass
   * - F4 (final)
     - without timing, input buffers
     - -105.9 ps, ``u_quad0/scan_out[1]``
     - 27 and 15 outputs
     - -1.4 ps on ``sfu_rsp_tag[8]``
     - pass

Input buffers. Port buffering left 24 ``ring_in_data`` inputs of the final
revision's top (F3) driving logic directly, which sign-off's ``port_buffers``
check failed. ``flow/scripts/top_port_buffers.tcl`` (d17a70a) now gives every
input port that does not drive a single buffer one of its own, after global
placement: 28 ports in F4, 4 in P15. Holding the wire between each port and
its buffer as well was tried on the final top and dropped, because the flow's
worst slack fell from -130.2 to -169.2 ps.

What is left is the partitions' port budgets. Balanced, the tree shows what
the earlier tree had hidden. The lower quadrants' scheduler pins and the upper
quadrants' scan pins lie about 465 um from their ports, a wire of some 200 to
225 ps with its repeaters, while the budgets leave the top 100 ps (scheduler:
320 ps at the port, 420 ps at the partition pin) and about 120 ps (scan: 355
and 475 ps). A timed tree that runs the top's registers early moves the miss
from the inputs to the outputs, and does not remove it. The base and final
tops differ mostly in the quadrant's view: the final quadrant meets its op
budgets with more room, and its scheduler inputs pass at the top. The next
step is to set the quadrant's scheduler and scan budgets from these wires and
route the quadrant again, which needs a new whole run of both quadrants and
both tops.

The base top's ``sched3_op_unit`` net has a second sink at the top, so it is
not one of the held single wires, and repair strings repeaters along it in the
top region (-192.6 ps on P15).

IR drop at the top
------------------

The final top's first whole run read 14.9% of drop on VDD and 19.8% on VSS,
against 1%, at the centre of ``u_sfu``. Its ``ir/VDD.voltage.csv`` holds one
terminal for each hardened partition, on M1 at the partition's centre, and
the drop lies on those five terminals alone (0.596 V at ``u_sfu``, 0.674 to
0.679 V at the quadrants); the next lowest nodes, filler cells beside the SFU
column, read 0.684 V. The command takes each partition's power from the
partition's own run (152.1 mW for the SFU column, 136.4 mW for each final
quadrant) and feeds it into that terminal, where the top has no rail, while
the partitions draw their current through the M5 supply pins under the top's
M6 and M7 straps. The row ``smrf-final:ir`` therefore starts with ``tool:``.
The same check on P15 passes, but there the command counted no partition
power (0.0115 W in all, the top's own cells), so it shows no more than the
top's own drop.

``make top-ir`` (``scripts/ir_top.py``) now stands in for that check at the
top. It builds the resistor network of each supply net from the routed DEF:
the top's M5, M6 and M7 straps, the V5 and V6 arrays, and the partitions' M5
supply pins placed from their abstracts. Each partition's power from its own
run is spread evenly over the points where its pins cross the top's M6 straps
(2,679 in a quadrant and 675 in the SFU column, each with a V5 pair). The
top's own cells draw their power from the nearest M6 strap, and the M7 supply
pins are held at 0.7 V. Wires take the kit's extraction rules per square and
cuts the kit's ``setRC.tcl`` per cut, since the technology LEF gives no
resistance. It ran on the still copies of F4 and P15, with the power of the
top runs and of the partitions' runs (``build/signoff-runs``):

.. list-table::
   :header-rows: 1

   * - layout
     - power
     - VDD, own check
     - VSS, own check
     - the command's ir check
   * - F4
     - 708.5 mW
     - 0.563% (3.94 mV)
     - 0.569% (3.98 mV)
     - 14.9% and 19.8%
   * - P15
     - 683.5 mW (Q12 at 130.0 mW)
     - 0.563% (3.94 mV)
     - 0.569% (3.98 mV)
     - 0.34%, without the partitions

::

    ir_top: VDD 1012.2 mA in all; worst at top cells 0.102%, u_quad0 0.132%, u_quad1 0.131%, u_quad2 0.132%, u_quad3 0.131%, u_sfu 0.563%
    ir_top: VDD 0.563% (3.94 mV) at M5 (344.436, 147.237) on the pins of u_sfu, at most 1.0%: PASS
    ir_top: VSS 0.569% (3.98 mV) at M5 (349.644, 146.853) on the pins of u_sfu, at most 1.0%: PASS

The worst point lies on the SFU column's pins in both revisions, which share
S11 and its 152.1 mW. Its 217 mA reach the top through 9 pins per net, against
57 in a quadrant, so each crossing carries 0.32 mA and its V5 pair alone drops
about 1.9 mV. A rough estimate by hand along that path (V5 pair, M6 to the
next V6 array, the array) gives about 4 mV. Beyond its own current balance,
the solve has not been compared with another grid solver. With the SFU
column's 1,350 V5 vias removed from a copy of F4, the check stops with
``current of u_sfu has no path to a supply pin``, and ``make top-ir-bad`` sees
it fail on a small grid without vias and on ten times the current.

The check leaves out the top's rails and via stacks below M5, so the drop
from the M6 straps to the top's cells (10.7 mW on F4) is not counted. It holds
the whole of each M7 strap at the supply, as the command does, so the chip
grid above it is not counted either. Inside a partition the current is taken
as even over its pins, so a hot spot near a few pins would load them more
than this shows. The row ``smrf-final:ir`` stays open, with the own check's
figures added.

Own checks
----------

Flat timing (``make timing-levels timing-flat flat-slack``) on still copies of
P15 with Q12 and S11 (base) and of F4 with the final quadrant and S11:

.. list-table::
   :header-rows: 1

   * - revision
     - setup, func, SS
     - hold, func
     - shift
   * - base
     - -167.4 ps (TNS -17.6 ns); was -204.5 ps on P11
     - -3.6 ps at SS, +4.7 ps at FF; was -33.4 ps at FF
     - setup met, hold as func
   * - final
     - -130.2 ps (TNS -19.7 ns)
     - -2.2 ps at SS, -22.5 ps at FF
     - setup met, hold as func

Idle power (``make power own-targets``) on the same copies: 4.0% of full load
for the base block (9.15 of 227.35 mW; P15's top 19.9%) and 3.8% for the final
block (9.60 of 252.26 mW), both within 15%. SLVT share: 12.9% (base block,
quadrant 13.5%) and 11.7% (final block). Rows start at 28.1% and 30.0% in the
quadrant and 27.1% in the SFU column, against 59.3% and 64%, and the quadrant's
insertion is 422.6 ps (base) and 441.1 ps (final) against 200 ps. Read flat, the
top's registers now arrive 17.4 ps after the partitions' (P15) and 44.9 ps
ahead of them (F4), against 82.1 ps ahead on P11. Scan shift and four-state
reset were not run again on P15 and F4.

Not run
-------

The base top's drc check has not run on P15: its whole run would have followed
the final top's, and did not fit the session. The levels check fails on the
base top because the base partitions' whole runs (Q12 and S11, made in the
previous session) hold no record of the GDS that they judged; the top's check
then finds no run of its own for either partition, and its ir check counts no
power for them. New whole runs of both base partitions would mend both. The
final top's first whole run, started at 01:00, was killed at about 01:35 when
the disk filled (clones of CI rehearsals, still copies and run folders); it was
started again at 02:00 after old clones, copies and run folders were deleted.
``make signoff`` has not run end to end.
