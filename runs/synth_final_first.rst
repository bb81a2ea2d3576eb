Final revision, first synthesis
===============================

The reuse-latch patch landed in commit 52c9131 and was rebased on the staging
changes in 3521b67. We applied it to a clean export of the base RTL at commit
6b257f1 (``make final-rtl REVISION=final FINAL_BASE=build/rtl_6b257f1/rtl``)
and synthesized the quadrant from both, with the same script and constraints
(``make synth-quad RTL_ROOT=build/rtl_6b257f1/rtl`` and ``make synth-quad
REVISION=final``). The
patch touches only quadrant files, so the SFU partition and the top came out
as in the base revision.

.. list-table:: Quadrant, 3 collectors
   :header-rows: 1

   * - revision
     - cells
     - flops
     - area (um2)
     - SLVT
     - clock gates
     - WNS (ps)
     - TNS (ps)
   * - base, 6b257f1
     - 89,574
     - 22,109
     - 36,046
     - 4.6%
     - 328
     - -125
     - -7,652
   * - final, 6b257f1 and the patch
     - 95,539
     - 24,257
     - 36,901
     - 5.2%
     - 363
     - -146
     - -322,994

The final revision adds 6.7% cells and 2.4% area, against the 8% more logic
that was planned for the reuse latch, so the partitions sized for 64% with the
final RTL keep their margin. The base's worst paths end at the staging masks
(``u_stage_alu.mask_q``). In the final revision they end at the staging
buffers' ``covered_q`` flags, the check that the staged words cover a whole
register, and TNS is forty times the base's, so the latch puts many paths
behind that compare. Both are for the RTL to pipeline before layout.

``make eq-quad`` passed on both revisions (exit 0), the final one against the
patched RTL. Slacks are with ideal clocks and wires by fan-out, before repair,
as in the base record.
