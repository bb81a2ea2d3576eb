Final revision, first synthesis
===============================

The reuse-latch patch landed in commit 52c9131. We applied it to a clean export
of the base RTL at commit 80ed98a (``make final-rtl REVISION=final
FINAL_BASE=build/rtl_80ed98a/rtl``) and synthesized the quadrant from both, with
the same script and constraints (``make synth-quad`` with
``RTL_ROOT=build/rtl_80ed98a/rtl``, and ``make synth-quad REVISION=final``). The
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
   * - base, 80ed98a
     - 89,422
     - 22,109
     - 36,047
     - 5.4%
     - 328
     - -145
     - -66,719
   * - final, 80ed98a and the patch
     - 95,539
     - 24,257
     - 36,901
     - 5.2%
     - 363
     - -146
     - -322,994

The final revision adds 6.8% cells and 2.4% area, against the 8% more logic
that was planned for the reuse latch, so the partitions sized for 64% with the
final RTL keep their margin. The worst paths of both revisions end at the
staging buffers' ``covered_q`` flags, the check that the staged words cover a
whole register, which the base RTL gained after 1289058. TNS grows five times
with the latch, so the latch adds many near-critical paths behind the same
compare. Both are for the RTL to pipeline before layout.

``make eq-quad`` passed on both revisions (exit 0), the final one against the
patched RTL. Slacks are with ideal clocks and wires by fan-out, before repair,
as in the base record.
