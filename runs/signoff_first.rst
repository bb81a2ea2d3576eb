First sign-off runs and the project's own checks
================================================

These runs set up the sign-off configurations and brought up the project's own
checks on the first layouts of the base revision. No level reached GDS while
they ran, so no whole sign-off run was made. The own checks ran on the placed
databases of the two partitions (the build of the layout flow at 12:36 to
12:50), the quadrant's first detailed route, and the synthesized netlists.
Everything below was run with ``make`` targets of ``signoff.mk`` or with
``signoff run`` on three cores.

Own checks on the placed partitions
-----------------------------------

The placed netlists were written from each level's ``3_place.odb`` with
parasitics estimated from the placement (``make own-netlists``).

.. list-table::
   :header-rows: 1

   * - check
     - ``smrf_quad``
     - ``smrf_sfu``
   * - scan shift (``make scan-shift-LEVEL``)
     - pass: 8 chains of 2,368 to 2,369 flops, 18,945 of 18,945 scan flops,
       9,508 cycles without a miss
     - pass: 4 chains of 1,660 to 1,661 flops, 6,642 of 6,642 scan flops,
       6,676 cycles without a miss
   * - four-state reset (``make xcheck-LEVEL``)
     - pass: 6 control outputs, all unknown before the first edge and known
       from 10 cycles before the end of reset
     - pass: 15 control outputs, the same
   * - func setup at SS, ideal clocks (``make timing-LEVEL``)
     - -33.9 ps
     - +13.9 ps
   * - func hold at FF, ideal clocks
     - +0.4 ps
     - +0.4 ps

The scan simulation loads three patterns and flushes them, and compares every
``scan_out`` bit in every cycle with the bit that entered its chain as many
edges before. The chain lengths and the inversions on the way come from a trace
of the netlist, so a chain that skips or repeats a flop shows as a miss. At the
top the same run also loads 0 and then 1 into the reset fan-out registers and
requires every partition's reset pin to stay high, the case of a 0 shifted
through a fan-out register that the design review raised. That run waits for a
placed top.

Flow check
----------

``make flow-check FLOW_CHECK_STAGE=3_place`` on the placed partitions, and
``make flow-check-smrf_quad`` on the quadrant's first detailed route
(``5_2_route.odb``), gave::

    check_flow: smrf_quad: 125224 nets routed, 0 unrouted
    check_flow: smrf_quad: router markers 10
    check_flow: smrf_quad: setup worst slack -197.9 ps over the slow and fast corners
    check_flow: smrf_quad: MISS supply net VDD is not in one piece, or some supply pins do not reach it
    check_flow: smrf_quad: MISS 10 router markers, not listed in signoff/pending

All ten markers sit at the north edge (y = 254.8 um), where the scheduler pins
``op_opcode[4:6]`` and ``op_mask[25:26]`` land on the odd bank of lane 1 (cut
spacing on V4, shorts on M4). The supply fault is the same at both partitions
and at placement. The sign-off command agrees (``--only macros,grid`` on the
SFU partition's placed DEF)::

    fail connected/VSS: 344 pins and shapes are cut off: g_quad[1].g_slice[0].u_ram.u_macro/VSS, ...
    fail supply/fakeregfile_64x64: 32 faults: g_quad[0].g_slice[0].u_ram.u_macro/VSS does not reach the grid of VSS, ...

The worst setup path of the quadrant ends at ``u_op_input.ready_q``, in the
flow's own mode with ``scan_en`` free.

Sign-off command, partial runs
------------------------------

.. list-table::
   :header-rows: 1

   * - level, input
     - checks
     - result
   * - every level
     - lock, design
     - pass
   * - ``smrf``, ``synth.v`` (``--early``)
     - lock, sdc, constrained, exceptions
     - pass (partitions' paths not judged: no views yet)
   * - ``smrf_sfu``, placed DEF
     - size, equiv, crossings, placement
     - pass; 20,659 logic cells against 44,000 planned
   * - ``smrf_sfu``, placed DEF
     - structure
     - failed on 8 unread inputs ``q<q>_opd_ctrl[9:8]``, then passed once
       they were listed
   * - ``smrf_sfu``, placed DEF
     - rtl
     - fail: 188 registers differ, because the placement is older than the
       RTL that resets the output control fields
   * - ``smrf_quad``, placed DEF
     - size, equiv, crossings, placement
     - pass; 80,514 logic cells against 150,000 planned
   * - ``smrf_quad``, placed DEF
     - structure
     - failed on the unread ``op_reuse[2:0]``, then passed once they were
       listed

The group field of an SFU operand beat is only compared with the FIFO's write
pointer by an assertion, and the base revision ignores the reuse bits, as the
requirements say. Both are listed under ``[[allow]]`` with that reason. The
reuse bits are read in the final revision, so that entry must be checked again
on the final netlist.

Idle power, first estimate
--------------------------

``make power`` ran on the synthesized netlists of all three levels (no scan,
no clock tree, no wire parasitics), so the figures are an estimate of the
method, not of the layout. The workload ran three times in two states from a
random start: once whole to find its windows (full load 1,428.0 to 2,570.4 ns,
idle 3,582.1 to 3,627.8 ns), then once up to the end of each window with the
activity of the window. Every cell pin took the activity of its net, and power
was read at TT.

.. list-table:: Standard-cell power (mW), synthesized netlists
   :header-rows: 1

   * - level
     - full load
     - idle
     - share
   * - ``smrf_quad``, four copies
     - 474.4
     - 25.6
     - 5.4%
   * - ``smrf_sfu``
     - 59.2
     - 12.9
     - 21.8%
   * - ``smrf``
     - 7.5
     - 1.9
     - 25.3%
   * - block
     - 541.2
     - 40.4
     - 7.5%

Three quadrants fall to 0.17 mW in the idle window, but ``u_quad0`` stays at
25.1 mW. Its ``active`` and that of ``u_sfu`` are high for the first 7.5 ns of
the window (about 10 cycles), so ``u_quad0``'s clock pin sees 15 of the 64
cycles. We have not traced what is still outstanding then. The clock tree, which
runs in the idle window up to the roots, is missing here, and the share will
rise on the layout.

Bench on a netlist
------------------

The workload passed on the synthesized netlists in the two-state run above. A
first try in Verilator with every register starting at 0 failed at 11.3 ns::

    ERROR t=11.300 ns edge 16: ring_out_valid 1 or ring_in_ready 0 during ring_rst_n

The kit's flops hold their inverted output, so a start at 0 leaves Q at 1, and
by our reading the ring node's outputs clear only once the ring reset has
passed its synchronizer and the next ``ring_clk`` edge, which is later than the
bench judges them.
The RTL passes only because its registers start at 0. Sign-off's gate-level
runs start from random states and from all ones, so this is expected to show
there.

Not run
-------

No whole sign-off run: no level had a GDS. Nothing was run at the top beyond
the early check of its synthesized netlist, because the top was not placed in
this build: the scan shift and four-state runs of the top, flat timing, the
targets check and the idle share on a layout wait for it. No clock figure
(insertion, balance, bank lead) was measured, because no database had a tree
when the checks ran. The final revision was not run.
