Ring read at the start of a core reset
======================================

A local ring read whose handshake met the start of ``rst_n`` could be answered
with status 0 and data 0, in both revisions. ``top_registers`` cleared
``read_data`` with the core reset. The ring node sees the acknowledge and the
core-in-reset flag through two separate synchronizers, so there are ring cycles
in which it has seen the acknowledge and not yet the flag. It then finished the
handshake and sent the cleared register as a done response. The same reset
changed the 32 bits of ``read_data`` while a ring edge could be sampling them,
which the crossing's bound does not cover.

Fix
---

``read_data`` has no reset now (d735c24). It is loaded only by an access and
read by the ring only after an acknowledge, so the response carries the value
read before the reset, and the bits no longer change while the ring samples
them. The other values that the ring takes from the core clock are the
acknowledge and the reset flag, each through its synchronizer. The final
revision's patch touches only the revision code in this file and still
applies.

The ring run's new case ``ring_read_at_reset_start`` reads ``ID`` and ``CTRL``
(set to 0x0F first) with ``rst_n`` falling at the first core edge at or after
each tenth of a ring cycle from 0 to 5 ring cycles after the request is taken,
and accepts status 1, or status 0 with the value from before the reset. A read
whose reset falls 4.5 ring cycles or more after its take must answer done.

.. list-table:: ``make bench`` (12 runs)
   :header-rows: 1

   * - RTL
     - base
     - final
     - behavioural model
   * - before d735c24
     - ring run fails, 80 errors (``ring read of 00 with rst_n 10 tenths after
       its take answered done with 00000000``, spacings 1.0 to 2.9 ring
       cycles)
     - not run
     - \-
   * - d735c24
     - 12 of 12
     - 12 of 12
     - 12 of 12

On d735c24 the ring and reset_both runs also pass in the four-state simulator,
and the ring run passes from the three random start states and from all ones.

Layouts
-------

The partitions do not contain the change. Rebuilt, they give Q19 and S17 with
the same figures in the routed ECO and the flow check, and the SFU column's DEF
is the same file in both revisions. The top is synthesized and laid out again (P25 base, F15 final):
4,687 and 4,726 cells against 4,713 and 4,718. The new placement moved the
top's misses between classes, as below (``signoff run signoff/smrf.toml
--only slack,electrical -j 2``; electrical passes in all four).

.. list-table:: Top, func at SS and FF
   :header-rows: 1

   * - layout
     - setup
     - ends, TNS
     - worst class
     - hold
   * - P23 (base, before)
     - -28.1 ps
     - 74, -0.34 ns
     - ``sched1_op_unit`` into ``u_quad1``
     - -7.9 ps (``sfu_rsp_tag`` into ``u_sfu``)
   * - P25 (base)
     - -55.2 ps
     - 28, -0.58 ns
     - ``mem_ld_tag`` and ``mem_ld_valid`` into ``u_load_return`` (9 ends)
     - +2.1 ps
   * - F13 (final, before)
     - -47.3 ps
     - 55, -0.77 ns
     - ``sched2_op_unit`` into ``idle_count``
     - +1.5 ps
   * - F15 (final)
     - -45.5 ps, outputs -31.5 ps
     - 35, -0.34 ns; 2 outputs
     - ``sfu_rsp_tag`` into ``u_sfu``; ``u_quad3/op_ready`` out
     - -2.1 ps (``alu3_res_mask`` into ``u_quad3``, 8 ends)

Every class is one that the closure pass already named: the south-edge inputs
into the top region's registers, the SFU column's response window, and the
upper quadrants' ``op_ready``. None was worked on under this change. The
flow check's own timing reads -86.7 ps (P25) and -85.5 ps with hold -10.1 ps
(F15), now under rows of their own for each revision.

Whole runs
----------

The partitions' whole runs on this machine, which the tops' levels and ir checks
read, pass in the base revision (quadrant and SFU column, **SIGNOFF PASS**), and
the SFU column's final run is open only on its frozen ``tool:`` row. Neither top
run reached a verdict. The base top's run (P25) was stopped after 26 checks,
before its DRC check, and the final top's (F15) after 28, with 149 of its 781
DRC windows done, since that check alone takes about four hours at the five
cores that the run had. Every check that ended passed or is open under its row
(slack, ir, and the final draw's mutants), in the final top frozen against P25,
crossings, LVS, gate-level simulation and equivalence among them
(``signoff/eighth_pass.txt``).

Two runs were lost on the way. The first final top run failed crossings on the
36 core scan inputs that reach the partitions' ``scan_in`` pins. The top SDC
takes the scan ports out of setup in func, so the command reads them as
asynchronous inputs, and no earlier top run had judged that SDC. A
``[[crossing]]`` entry (scheme ``other``, func) now lists them, with the bench's
random scan drive in every functional run as its ground, and the run was
started again. The out-of-memory handler ended the first SFU base run and the
first base top run, which had been set to go first, while three sign-off runs
and CI ran side by side.
