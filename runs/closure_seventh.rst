The seventh pass: input port buffers, the quadrant's hold-buffer room and the partitions' clock offset
=====================================================================================================

This pass took every level of both revisions to GDS again. It mends the two
quadrant misses that the staging change left (Q17), and it moves the
partitions' registers later than the top's, which the top's input misses of
the sixth pass called for. Three changes went in:

- The routed ECO gives an input port its buffer back where later repairs took
  it out or remapped it, as it already did for outputs, and in the partitions
  holds the inputs' buffers from the router's repair (d1421f0, 7a623c6). In Q17
  the final quadrant had lost the buffers of ``op_enable`` and ``scan_in[0]``.
  The hold step also keeps its ends as objects, so that an output-port end no
  longer stops it.
- The quadrant's routed ECO takes hold buffers off paths within 3 ps of setup
  where 25 ps of hold stays (2e0baf0). On Q18 the base quadrant missed setup by
  1.5 ps on the scheduler fields' port registers (``op_src0[0]`` into
  ``held_src[0]`` and three ``op_mask`` bits), behind four hold buffers, with
  27 ps of hold at FF. Its repair also aims 3 ps past setup (d89c809, 90ace53),
  which it reached only on Q19.
- The top clocks the partitions' registers after its own (78ba963): 50 ps for
  the lower quadrants, 25 ps for the upper quadrants and the SFU column
  (``CTS_OFFSET_LATER``, derived in the specification under "Top tree"). On
  P21 every partition's inputs missed setup while their outputs kept 87 ps or
  more and their inputs 15 ps or more of hold at FF.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - name
     - flow at
     - what it carries
   * - Q18
     - d1421f0 with 90ace53's repair settings
     - input port buffers restored and held; the final revision's layout is
       also Q19's, byte for byte
   * - Q19
     - 2e0baf0
     - the quadrant's hold-buffer room; HEAD builds it in both revisions
   * - S17
     - d1421f0
     - the SFU column with the ECO's input buffers; one DEF serves both
       revisions, and HEAD builds it
   * - P22
     - 78ba963, with input buffers held at the top
     - base top on Q19, partitions clocked later
   * - F11
     - as P22
     - final top on Q18
   * - F12
     - F11 with four top register groups clocked 50 ps later and the top's
       input buffers left to the repair
     - trial, taken out again (5f83b12)
   * - F13, P23
     - 7a623c6 (HEAD)
     - the tops that HEAD builds, input buffers left to the top's repair
   * - F14, P24
     - HEAD without the SFU column's offset
     - trial, not kept

At global route the base top on Q19 went from -61.5 ps, 243 failing ends and
-3.68 ns in all without the offsets to -81.0 ps, about 32 ends and -0.60 ns
with them. The worst end in both was ``sfu_rsp_valid`` into the clock
controller's ``idle_count``, whose capture register the reference register of
the input budget leads by 89 ps there.

Results
-------

.. list-table:: Sign-off's slack and electrical checks (ps, setup at SS, hold at FF)
   :header-rows: 1

   * - level, revision, layout
     - setup, failing ends
     - hold
     - electrical
   * - quadrant, base, Q18
     - -1.5 (``op_src0[0]`` into ``held_src[0]``), 4
     - +9.5
     - passes
   * - quadrant, final, Q18 = Q19
     - +2.3
     - +8.1
     - passes
   * - quadrant, base, Q19
     - +1.2
     - +9.5
     - passes
   * - SFU column, both, S17
     - +4.4
     - +8.9
     - passes
   * - top, base, P22
     - -27.5 (``sched1_op_unit`` into ``u_quad1``), 65, -0.28 ns in all
     - -8.0 (``sfu_rsp_tag[19]`` into ``u_sfu``), 4
     - passes
   * - top, final, F11
     - -50.1 (``mem_ld_tag[20]`` into ``mem_ld_ready``), 56, -0.95 ns;
       output ``u_quad1/op_ready`` -10.4
     - +1.5
     - passes
   * - top, final, F12
     - -56.6 (``mem_ld_valid`` into ``mem_ld_ready``), 221, -2.15 ns;
       output ``root_open[4]`` to ``sfu_rsp_ready`` -16.7
     - +4.6
     - passes
   * - top, final, F13
     - -47.3 (``sched2_op_unit`` into ``idle_count[14]``), 55, -0.77 ns;
       output ``u_quad1/op_ready`` -10.3
     - +1.5
     - passes
   * - top, base, P23
     - -28.1 (``sched1_op_unit`` into ``u_quad1``), 74, -0.34 ns
     - -7.9 (``sfu_rsp_tag[19]`` into ``u_sfu``), 4
     - passes
   * - top, base, P24
     - -34.7 (``sched3_op_src1[0]`` into ``u_quad3``), 72, -0.56 ns
     - +2.0
     - passes
   * - top, final, F14
     - -69.2 (``mem_ld_valid`` into ``mem_ld_ready``), 65, -1.01 ns;
       output ``u_quad1/op_ready`` -32.3
     - -5.5 (``alu1_res_mask[4]`` into ``u_quad1``), 7
     - passes

All were judged with ``signoff run ... --only slack,electrical -j 2``. The
builds are deterministic: HEAD rebuilt P23 and F13 with the same figures.

Against P21 and F10 of the sixth pass, the partitions' clock offset took the
base top from -45.6 ps on 249 ends to -28.1 ps on 74, and the final top's hold
from -11.5 ps to +1.5 ps; the final top's setup stayed where it was (-47.5 ps,
-47.3 ps). What remains at the tops is in three classes:

- The lower quadrants' scheduler interface. Their fields still miss by up to
  28 ps (base) and 34 ps (final), and the offset has already cost their
  ``op_ready`` output 10 ps in the final top, so both directions of the 255 um
  crossing over an upper quadrant miss together and no clock offset closes
  them. The final quadrant's fields need more than the base's.
- South-edge inputs into top registers: ``mem_ld_tag`` and ``mem_ld_valid``
  into ``u_load_return`` (to -41.7 ps), and ``sfu_rsp_valid`` or a scheduler
  field into the clock controller's ``idle_count``. The logic sits in the top
  region at the north end of the SFU column, across the die from the south
  edge. Clocking those registers later
  (F12) made the final top worse, because their D pins then took hold buffers
  that the late inputs also pass.
- The SFU column's response inputs. ``sfu_rsp_tag[19]`` misses hold by 7.9 ps
  in P23 while its setup is also short; without the SFU column's offset (P24)
  hold passes, but the response inputs' setup is worse on both tops.

Whole runs
----------

Still copies of the partitions (``build/still2``) were judged by whole runs
with ``--record``.

.. list-table::
   :header-rows: 1

   * - level, revision, layout
     - commit
     - time
     - verdict
   * - SFU column, base, S17
     - 90ace53 (layout of d1421f0)
     - 42 min at ``-j 3``
     - **SIGNOFF PASS**, 27 checks, setup +4.4 ps, hold +8.9 ps, 151.6 mW
   * - SFU column, final, S17
     - 90ace53
     - 45 min at ``-j 3``
     - SIGNOFF OPEN on the frozen ``tool:`` row alone (the command refuses a
       start equal to the final layout, tried again); every other check passes
   * - quadrant, final, Q19
     - e53283f (bench with the new cases)
     - \-
     - no verdict: started at 09:30, it had passed 21 checks in 101 minutes
       (frozen against the base Q19, slack, electrical, lvs, equiv, rtl, bench,
       coverage, power, ir and routing among them) when the session's stop
       ended it, with exceptions, clocks, constrained, sdc, gatesim, drc and
       mutants unfinished. Before it, the first run's electrical check failed on the pending row
       for Q17's port buffers, which nothing fails under any more (the row was
       removed minutes later), so the run was stopped; the second was stopped
       to leave the machine's memory to the base run (a quadrant run holds 13
       to 15 GB in the command's own process)
   * - quadrant, base, Q19
     - 2e0baf0
     - 112 min at ``-j 4``
     - SIGNOFF OPEN, 26 checks pass, open only on mutants (24 of 30, with the
       bench compiled at its start, before 475ab1f), setup +1.2 ps, hold +9.5
       ps, 127.4 mW (``runs/signoff/seventh_pass.txt``); an earlier run beside
       the final one was ended by the kernel's out-of-memory handler

Not run
-------

No whole run of a top was made, so their drc, lvs, ir, mutants and levels
checks were not run on this pass's layouts. The project's own checks (flat
timing, scan shift, four-state reset, idle power, targets, top IR) were not
rerun either. The routed ECO of the top put 93 delay cells on hold paths in
P23; their area and power were not measured.
