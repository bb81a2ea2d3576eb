First sign-off runs and the project's own checks
================================================

These runs brought up the sign-off configurations and the project's own checks
on the first layouts of the base revision. The layout flow rebuilt every level
several times while they ran, so each result below names the layout it read.
The own checks were first run on the placed partitions, then on the routed
levels, and last on a still copy of the routed levels finished at 15:16 (the
partitions) and 15:17 (the top), taken with ``make signoff-snapshot``. Every
run used three cores or fewer.

Whole sign-off runs
-------------------

.. list-table::
   :header-rows: 1

   * - level
     - layout read
     - time
     - verdict
     - failing checks
   * - ``smrf_sfu``
     - finished 13:40, netlist of 13:23
     - 34 min
     - SIGNOFF FAIL
     - grid, macros, lvs, ir, electrical, slack, rtl, gatesim, record
   * - ``smrf_quad``
     - finished 14:26, rewritten by the flow at 15:16 in mid-run
     - stopped at 84 min
     - none
     - grid, macros, ir, electrical, slack, rtl, equiv, by then
   * - ``smrf``
     - the copy of 15:17
     - stopped at 65 min, in drc
     - none
     - electrical, crossings, slack, gatesim, mutants, power, ir

Excerpts of each report are in ``runs/signoff/``, and every failing item
stands in ``signoff/pending`` with its figure.

The fault that the runs share is the memories' supply. In both partitions no
strap of the grid connects to the M4 supply pins of the banks and FIFO
memories, so VDD and VSS are each in several pieces, ``macros`` lists 32
unconnected supply pins at each level, and ``ir`` cannot run. The SFU
partition's LVS also shows VDD and VSS open at those pins::

    fail supply/fakeregfile_64x64: 32 faults: g_quad[0].g_slice[0].u_ram.u_macro/VSS does not reach the grid of VSS, ...
    fail connected/VDD: 1016 pins and shapes are cut off: g_lane[4].u_bank_even.u_macro/VDD, ...

Slack misses at SS in func::

    smrf_sfu   -33.6 ps  sfu_req_ready to u_sender.head_data[196]          307 endpoints
    smrf_quad -174.2 ps  op_valid to clone_5_clockgate__17/ENA             390 endpoints
    smrf      -188.8 ps  sched1_op_mask[24] to u_quad1/op_mask[24]         333 endpoints

The quadrant also misses at TT (-83.7 ps) and FF (-37.1 ps) on the same clock
gate enable. The ``rtl`` and ``equiv`` failures of both partitions come from
layouts older than the RTL or than ``synth.v``: the SFU layout was synthesized
at 13:23 and its result and request RTL changed at 13:41, and the quadrant's
``synth.v`` was rewritten at 14:32 while the run read the layout of 14:26. The
SFU partition's gate-level runs all stop at the assertion in
``top_load_return.sv`` line 131, with the RTL of the top around an older
netlist, so we take them as the same cause until a run on a current layout
says otherwise.

The top's run read the still copy, with the partitions as their abstracts. Its
own grid, macros, routing, LVS, rtl, equiv and the SDC checks pass. It was
stopped after 65 minutes, while DRC ran, to leave time for this record, so
levels and record did not report. Beyond slack it
fails on the raw ``ring_rst_n`` reaching the ring node's registers in func
(``crossings``), on six repeater inputs over the 0.32 ns slew limit and
``scan_out[38]`` without a port buffer (``electrical``), and on mutants (25 of
30 caught, 83.3%). Its gate-level runs all stop, from the third random start
and from all ones, at the used-slot bound asserted in ``sfu_fifo_control.sv``
line 232. Power and IR drop need the quadrant's own report, which the stopped
run did not write.

The quadrant's run was stopped by hand after 84 minutes, before gatesim,
mutants, drc, routing and the SDC checks had reported, to leave time for the
top's run on a still copy. Because the flow rewrote the quadrant's files at
15:16, checks that read them after that saw a later layout than the first ones.

Own checks on the routed levels
-------------------------------

These ran on the copy of 15:16 and 15:17 with ``make ... CHECK_STAGE=6_final
LAYOUT_ROOT=build/signoff-own/snapshot/base``. The netlists and the slow and
fast parasitics are the flow's own ``final.v`` and ``final_*.spef``. They ran
again on a copy of the layouts finished at 15:48, in which the memories' supply
pins are joined to the grid, with the same results but for flat setup at SS
(-148.3 ps). ``make flow-check`` passes on those layouts with the rows of
``signoff/pending``, which list their slack misses and the SFU partition's one
router marker.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, each level
     - pass: quadrant 8 chains of 2,424 to 2,425 flops, SFU partition 4 of
       1,711; at the top 40 chains and 86,193 flops, 9,732 cycles without a
       miss
   * - scan shift, reset fan-out
     - pass: ``u_reset.quad_reset_q[3:0]`` and ``u_reset.sfu_reset_q`` (chain
       37) held 0 after the first load and 1 after the second, and no
       partition reset pin left 1 in any cycle
   * - four-state reset, each level
     - pass: 6, 15 and 13 control outputs, all unknown before the first edge,
       all known from 10 cycles before the end of reset
   * - flat timing, func
     - fail: setup -147.0 ps at SS (TNS -13.4 ns), +38.5 ps at FF; hold +7.0
       and +1.1 ps
   * - flat timing, shift
     - pass: setup +4,171 ps at SS, hold +1.1 ps at FF
   * - SLVT share
     - pass: 13.4% quadrant, 12.8% SFU partition, 7.5% top, 13.1% block
   * - idle power
     - pass: 5.1% of full load for the block (12.3 of 240.9 mW of standard
       cells); 4.0% quadrants, 7.9% SFU partition, 18.7% top
   * - rows at the floorplan
     - fail: 28.0% quadrant and 27.1% SFU partition, against 59.3% for the base
   * - die and channels
     - pass: 704.376 x 542.160 um (1.2992:1), channels 11.92 to 12.00 um
   * - pins
     - pass: every level's pins on their sides and layers
   * - clock insertion at SS
     - fail: 413.6 ps quadrant, 390.4 ps SFU partition, against 200 ps
   * - balance, flat
     - pass: top's registers 631.4 ps, partitions' registers 615.5 ps
   * - banks' lead over lane registers
     - pass: 23.5 ps (0 to 50)
   * - clock slew
     - not limited by any SDC, so not measured
   * - flow check
     - fail: memory supply pins off the grid at both partitions

Read flat, the worst setup path ends at
``u_quad1/u_op_input.held_mask[23]`` (-147.0 ps). The partitions'
trees take about twice the 200 ps that the port budgets assume, and the top
delays its own registers to match, so the budgets of the partition ports rest
on a figure that the layouts do not meet. Read flat, the clock reaches the
flops between 579.0 and 649.1 ps (70.1 ps of skew), and the memories from
564.3 ps.

Idle power comes from three runs of the workload on the routed netlists in two
states from a random start: one to find its windows, then one up to the end of
each window with the activity of that window (full load 1,428.0 to 2,570.4 ns,
idle 3,512.9 to 3,558.6 ns). Every cell pin takes the activity of its net, the
slow corner's wires and the tree are included, and power is read at TT. An
earlier try on the synthesized netlists, with propagated clocks on nets that
had no tree, gave 7.5%. That figure overstated the flops' clock power and is
not used.

What the checks found beyond the layouts
----------------------------------------

The workload failed on the placed and the routed netlists in two-state runs
from a random start, and on the synthesized netlists from a start at zeros. One
run on the synthesized netlists from a random start passed, and the RTL, which
starts at 0, passes::

    ERROR t=11.301 ns edge 16: ring_out_valid 1 or ring_in_ready 1 during ring_rst_n

By our reading the ring node's outputs clear only once the ring reset has
passed its synchronizer and the next ``ring_clk`` edge, which is later than the
bench judges them. The sign-off command's gate-level runs start from random
states and from all ones, so the top's run is expected to show it too.

The scan trace first stopped on the routed quadrant, where repair had put a
``CKINVDCx20`` in a chain. The script now follows clock inverters and buffers
as repeaters. The floorplan check traces chains with the same list of
repeaters, which placement alone does not break.

Not run
-------

The final revision was not run. The quadrant's whole run did not finish, and
no level has a row in ``runs/signoff.csv`` yet. No whole run read the layouts of
15:48, which mend the memories' supply, so the grid, macros, LVS and IR misses
of both partitions are those of earlier layouts. Clock figures at placement were
not measured, because no placed database has a tree.
