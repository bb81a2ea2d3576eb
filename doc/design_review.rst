Design review
=============

The plan of the block was reviewed before any design work. The review worked concrete
cases through the plan, recomputed its budgets and reported only the faults that it
could show, each with its failing case. Every fix below is in
the specification. The "covered by" column names the bench case (printed as
``CASE <name> PASS``), the bench run, the script or the run record that checks the fix,
and the status column says whether that check exists and what it has shown so far.

.. list-table:: First review
   :header-rows: 1
   :widths: 3 27 7 30 23 10

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 1
     - Data or credits reach a partition whose root is closed. A load beat is registered
       at the south edge at edge ``e``, its wake at ``e + 1``, and the quadrant captures
       the hop at ``e + 1``, so beat 0 is lost, the word never completes, its credit never
       returns and ``mem_ld_ready`` stays low for the whole SM. ``u_sfu`` had no wake for
       operand beats, for SFU results or for credit returns.
     - high
     - A root stays open while any transfer or credit is outstanding in either direction
       and closes after 4 idle cycles. Each wake term reaches the ICG by the edge of the
       partition's first capture, from a register clocked then. ``op_ready`` and
       ``sfu_rsp_ready`` are low while the root behind them is closed.
     - ``dr1_load_to_closed_quadrant``, ``dr1_sfu_result_to_closed_quadrant``,
       ``dr1_sfu_operands_to_closed_sfu``, ``dr1_credit_return_to_closed_partition``
       in ``+test=review``, the closed-root assertion in every run, and ``+test=gating``
     - passes: every case, the assertion and the gating run, in the bench record at 485dca7
   * - 2
     - Staged words can wait without limit and lose write order. With three even sources
       and an even destination at full rate, a completed load word for r4 never gets a
       slot. In ``ld r4; add r4, r4, r2`` the add's result is written first and the stale
       load word then overwrites it.
     - high
     - Writes to one register retire in completion order, and a completing word takes
       over any older staged word for its register. A staged word that has waited 8
       cycles goes ahead of reads, and ``op_ready`` drops for an issue slot so that the
       7-cycle bound holds.
     - ``dr2_load_then_dependent_add`` in ``+test=review``, and the 8-cycle assertion
       in every run
     - passes in the bench record at 485dca7. A denser odd-bank sweep (run ``alu_staging``, outside the twelve) overflows the ALU staging of quadrant 2 and is a listed miss
   * - 3
     - An SFU read takes the only free slot of an ALU write, which is then forced into
       the next ALU op's reads. With ALU op A (r2, r4, r7) at edge 0, SFU op S (r6) at 3,
       ALU word W (r8) complete at 4 and ALU op B (r10, r12, r14) at 4, B's group 0
       reaches the ALU at edge 12, past the bound of 7. Register parity, not the unit,
       decides the bank group.
     - high
     - Banks grant aged or overflowing write-back words first, then ALU reads (oldest
       first), then other write-back words, and SFU reads last. SFU ops have no latency
       bound.
     - ``dr3_sfu_read_against_alu_write`` in ``+test=review`` under the 7-cycle
       assertion, and the issue figures of ``+test=workload``
     - passes in the bench record at 485dca7; the workload's ALU issue is 85.6% against 90% (listed miss)
   * - 4
     - A predicated three-source op (``@P0 FFMA r2, r4, r6, r8`` with P0 false for
       threads 0 to 7) cannot read its destination as a fourth source, and the bank has
       no write mask, so the write overwrites r2 for the inactive threads. Pins cannot be
       added later, since the final revision keeps every pin.
     - high
     - The op carries a 32-bit thread mask and each result beat an 8-bit mask. Staging
       merges a partly masked word with the old row before writing it, and bypass
       returns the merged value.
     - ``dr4_predicated_three_source_op`` in ``+test=review``, ``+test=masks``, masked
       results in ``+test=random +seed=1`` and ``+test=random +seed=2
       +backpressure=1``, and one result in eight partly masked in ``+test=workload``,
       all against the reference model
     - passes in the bench record at 485dca7
   * - 5
     - East-west buses cannot cross the bank rows. The banks obstruct M1 to M4 over their
       whole footprint and the partition ends at M5, which is vertical. Two 84 um rows in
       a 196 um quadrant left 28 um for about 1,800 wires against about 900 usable
       tracks.
     - high
     - A macro-free band of at least 45 um between the bank rows carries all east-west
       buses, and the serializer select sits in each lane's channel, so only 96 bits a
       lane cross the band.
     - the first quadrant placement record in runs/ (placement and global route with the
       congestion map, no overflow in the band or the channels)
     - the quadrant routes with no router marker and +3 ps of setup after its ECO (run Q10 in the routing record at a35207a)
   * - 6
     - The 64% sizing left out the macros' 2 um row halos. ``u_sfu`` at 40 x 260 um
       would start at 96% row density, and the quadrant at 79%.
     - high
     - Utilization is standard-cell area over the placement rows (core less macros and
       halos), and each partition is sized so that its rows start at 64% with the final
       revision.
     - ``scripts/check_floorplan.py`` (row utilization of each partition at placement,
       both revisions)
     - fails: rows start at 28.0% in the quadrant and 27.1% in the SFU column against 59.3% for the base revision (routing record, runs Q9 and S7), listed in ``signoff/pending``
   * - 7
     - ``u_sfu`` faced the upper quadrants over only 42 to 52 um. About 546 link pins did
       not fit that stretch of ``u_quad0``'s inner edge, its four FIFO macros could not
       sit beside it, and ``u_quad1``'s links landed in ``u_sfu``'s crowded south end.
     - medium
     - ``u_sfu`` overlaps each quadrant row by at least 100 um, the quadrant's link pins
       sit 20 to 130 um above its south edge, and the ``sfu_`` pins go on M3 and M5.
     - ``scripts/check_floorplan.py`` (pin sides, layers and the overlap)
     - passes: ``make check_floorplan`` on every level of the routing record
   * - 8
     - Idle power missed 15%. Roots closed only after 16 idle cycles, so each quadrant's
       flops were clocked for a quarter of the 64-cycle idle window. With the clock at
       about three quarters of full-load power, that alone is about 19% of full load.
     - medium
     - Roots close after 4 idle cycles, and synthesis clock-gates the wide held
       registers (collectors, staging, reuse latches) instead of holding them with muxes.
       The idle window is defined in the specification.
     - ``make power`` and ``scripts/check_targets.py`` on the workload's full-load and idle windows, for each
       revision
     - passes for the base revision: 5.1% of full load on the routed levels of 15:16 (first sign-off record); the final revision not measured
   * - 9
     - Ports without a ready took transfers while the logic behind them was in reset. A
       ring read during ``rst_n`` waits for an acknowledge that never comes. A ring word
       just after ``ring_rst_n`` is released is lost. ALU result beats of ops sent before
       a core reset could underflow the outstanding count and keep the root open.
     - medium
     - The ring is valid/ready and ``ring_in_ready`` is low while the node is in reset.
       During a core reset or a pending handshake a local access is answered at once as
       not available. The ALU pipes are reset with ``rst_n``, and a quadrant drops result
       beats in reset and beats for which no op is outstanding.
     - ``dr9_ring_during_core_reset``, ``dr9_ring_after_ring_reset``,
       ``dr9_alu_results_across_core_reset`` in ``+test=review``, with
       ``+test=reset_core``, ``+test=reset_ring`` and ``+test=ring``
     - passes in the bench record at 485dca7
   * - 10
     - Scan shift could reset the partitions. The reset fan-out registers sit on a top
       chain, so shifting a 0 through one drives that partition's reset low in mid-shift,
       and a reset that acts without the clock would clear the chain contents.
     - medium
     - Every flop except the two reset synchronizers resets synchronously, so shift
       ignores the reset. In test mode a mux after the fan-out registers takes each
       partition's reset from the port.
     - ``scripts/scan_shift.py`` through all chains, with patterns that load 0 and 1
       into the reset fan-out registers
     - passes: 40 chains at the top with the reset fan-out registers loaded with 0 and 1, no partition reset falling (first sign-off record, routed levels of 15:16)
   * - 11
     - Staging lost an ALU result, and a staged word waited past its 8-cycle bound,
       under heavy traffic in one bank group: ALU ops with three sources there, SFU
       reads and load words, found by bounded searches of the quadrant. ``op_ready``
       comes from a register, and admission counted a word being assembled only from its
       third beat, by the mask of its first three groups, so an op taken at the next
       edge held the group with urgent reads just as the word asked for the bank. A word
       in the last cycle of its bound could also lose to a younger word of a lower slot.
     - high
     - A word counts against admission from the cycle its group 0 beat is in the input
       register, with two accesses once a beat leaves out a thread. A partly masked ALU
       word holds ``op_ready`` from the cycle its first partly masked beat is on the
       port, while it is assembled and while it leads. A staged word that has waited 7
       cycles goes ahead of the other staged words of its group.
     - ``staging_bounds`` (``bound`` to depth 25, ``loss`` to depth 30) in ``make
       formal``, both revisions, and ``dr11_staged_word_in_a_busy_even_group`` in
       ``+test=review``
     - passes: ``bound`` to depth 25 and ``loss`` to depth 30 in both revisions, and
       the bench case stops on ``staged_word_bound`` before the change and passes
       after it (proof record, Staging searches and Admission rule for the loss). The
       workload's ALU issue fell to 71.6%, under the floor of 75% (``signoff/pending``)

A second review of the plan found five more cases. The fixes are decisions that bind
all levels, the specification and the bench, and each case has a directed bench case in
``+test=review2``.

.. list-table:: Second review
   :header-rows: 1
   :widths: 5 30 35 20 10

   * - case
     - failing case
     - fix
     - covered by
     - status
   * - rv1
     - Two partly masked writes to one register lose the first write's threads, because
       the later word dropped the older one and merged over the bank.
     - A completing word first absorbs any older staged word for its register (copies
       the threads that its mask leaves out and ORs the masks), and only then merges
       with the bank row if its mask is still not full. A merge is always over the
       newest older value.
     - ``rv1_two_masked_writes_one_register``
     - passes in ``+test=review2`` in the bench record at 485dca7
   * - rv2
     - An SFU source read can starve behind ALU traffic and then return a value written
       by a later op.
     - Each source of an op accepted at edge ``e`` is sampled by edge ``e + 8``. SFU
       reads get an age limit after which they outrank ALU reads, and ``op_ready`` drops
       in advance so that the ALU bound still holds.
     - ``rv2_sfu_read_starvation``
     - passes in ``+test=review2`` in the bench record at 485dca7
   * - rv3
     - A closed clock root keeps the synchronous reset from its partition.
     - Every root is forced open while its partition's reset is asserted and for 4
       cycles after its release.
     - ``rv3_reset_with_roots_closed``
     - passes in ``+test=review2`` in the bench record at 485dca7
   * - rv4
     - Load and SFU returns that straddle a core reset are undefined.
     - The ALU, SFU and memory pipes are reset with ``rst_n`` and discard all
       outstanding returns before its release. The bench resets between the beats of
       each kind of return.
     - ``rv4_reset_between_return_beats``
     - passes in ``+test=review2`` in the bench record at 485dca7
   * - rv5
     - An op accepted just before ``t + 3`` may read its source after the result has
       landed, so it does not always see the old value as the plan said.
     - Such an op reads either the whole old or the whole new register, and the
       reference model accepts both.
     - ``rv5_read_before_t3_old_or_new``
     - passes in ``+test=review2`` in the bench record at 485dca7

Sign-off of the routed layouts found one more case, in the constraints. The RTL has no
scan muxes, because the flow swaps in scan flops and stitches the chains, so the random
scan inputs of the bench reach a scan flop only in sign-off's gate-level runs on the
final netlists.

.. list-table:: Sign-off finding
   :header-rows: 1
   :widths: 5 30 35 20 10

   * - case
     - failing case
     - fix
     - covered by
     - status
   * - sc1
     - In ``func`` the scan ports were timed for setup at the full 714 ps, although
       ``scan_en`` is held at 0 there and no flop captures its scan input. They made the
       base top's worst setup (-86.4 ps, ``scan_in[6]`` to ``u_quad0/scan_in[6]``) and
       all seven output setup misses, the base quadrant's only failing row (-1.0 ps from
       ``scan_in[0]``) and the flat timing's worst path (``scan_out[5]``).
     - Each level takes the setup checks from its ``scan_in`` ports and to its
       ``scan_out`` ports out of ``func``, which at the top also covers every partition
       scan pin. Hold stays, shift keeps 5 ns at every port, and the flow gives the scan
       ports the shift bound of 5 ns.
     - ``signoff run --only slack`` on P17 and Q13 before and after the change, and
       random scan inputs at every cycle in every testbench run, compared with the
       reference model
     - fixed at fb81756. The top loses 40 scan ends from setup and 40 from output
       setup in ``func``, and its worst setup is then -64.7 ps on ``mem_ld_tag[9]``.
       The quadrant loses 8 and 8 and meets setup with +28.0 ps at SS. Hold and
       ``shift`` are unchanged at both. A scratch RTL copy with a scan input leaking
       into one quadrant register fails the random runs. The flat timing and the
       gate-level runs have not been made again
