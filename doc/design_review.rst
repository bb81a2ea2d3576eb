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

Review of the write-back admission and the clock trees
------------------------------------------------------

The parts that changed in the last pass were reviewed once more by one reviewer who read
only the requirements and the specification, not the RTL or the run records. The review
worked concrete cases cycle by cycle through the admission rule, the bank priority and
the slot arithmetic, and recomputed the clock tree figures and the port budgets from the
numbers that the specification quotes. Each finding was then checked against the RTL and
the runs, and decided as a fault of the text or of the design.

.. list-table:: Third review
   :header-rows: 1
   :widths: 5 30 35 20 10

   * - case
     - finding
     - fix or open item
     - covered by
     - status
   * - rw1
     - The ALU port term cannot refuse the op taken at the edge ``E`` where a partly
       masked beat enters the input register, as the text said, because ``op_ready``
       comes from a register.
     - Text. The RTL registers the port term at ``E``, so the first op refused is at
       ``E + 1``. Bank priority now says so and shows how the op at ``E`` is covered: by
       the assembling count (partly masked group 3), by the term for a group 0 beat in
       an input register (group 2), or by the word completing at the end of the op's
       reads or later (groups 1 and 0).
     - ``loss`` of ``staging_bounds`` to depth 30, both revisions, on the rule as built
     - fixed in the text
   * - rw2
     - An ALU word absorbed by a newer load word loses the ALU rules, so its slot can be
       held past its eight edges.
     - Design. With registers shared between the sources and last beats four cycles
       apart at the block's ports (tasks ``loss_shared`` and ``bound_shared``), a load
       word absorbed an ALU word that waited behind urgent and aged reads, led with a
       wait of 0, and the fourth ALU result found no slot at step 24 in both revisions.
       A word that takes the lead while an ALU word of its register stays staged now
       continues the wait of the word it takes the lead from, and a load or SFU word
       there takes the head start, the ALU-first rule and the ``op_ready`` term (Bank
       priority).
     - ``loss_shared`` and ``bound_shared`` in ``make formal`` (depths 25 and 23) and
       ``make formal-deep`` (30 and 25), the broken copy ``absorbed_word_rules_off``
       ("Proofs and protocol models", "ALU deadline carried by the absorbing word");
       bench case ``rw2_absorbed_alu_word_in_a_busy_odd_group``, which reaches the
       absorption but also passes on the RTL before the fix
     - fixed in the RTL; the full-depth searches are not all decided (``loss_shared`` clear
       to step 25 of 30, ``bound_shared`` passes to 25 in the base revision and is clear to step 23 of 25 in the final), which stays open
   * - rw3
     - "A word that has waited 7 cycles" can be built as a wait of exactly 7 or of 7 or
       more, and the order of two such words is not given.
     - Text. The RTL tests 7 or more (rank 10 or more for ALU words) and takes the lowest
       slot first, ALU slots, then SFU, then load. Bank priority says so, also that the
       ALU-first rule is off in a group with such a word, and that the SFU slots come
       before the load slots at equal tier.
     - ``bound`` of ``staging_bounds`` to depth 25 found no two words of one group at a
       wait of 7 together
     - fixed in the text. Two such words in one cycle would break the bound for one of
       them, which the search excludes only to depth 25
   * - rw4
     - "next-but-one" ALU result does not fit "eight edges". With three slots the result
       that needs the word's slot is the next-but-two, whose group 0 is taken at ``c + 9``.
     - Text. Bank priority now works the case (W at ``c``, X at ``c + 4``, Y at ``c + 8``,
       Z at ``c + 9``). The same slip in a comment of the quadrant's RTL is left as it is.
     - the slot check of ``loss``
     - fixed in the text
   * - rw5
     - A partly masked ALU word holds ``op_ready`` for about eight edges and can take two
       ALU issue slots, which the text did not say.
     - Text. Bank priority gives eight edges for a word partly masked in group 0 and five
       for one partly masked in group 3 alone, and the workload's 71.6%.
     - the workload run of the bench record (71.6%)
     - open: the issue floor of 75% stays unmet
   * - rw6
     - The skew row and top run T2 quote CQ2, which is not the kept quadrant tree. The kept
       tree CQ1 spreads 70 ps at global route, against a window of 30 ps about the mean.
     - Text. The skew row now quotes CQ1 (-31 to +39 ps at global route) and lists it as
       open. The T2 row says it ran on CQ2 and CS2 views without wires, and that the
       insertion grows by 33 to 55 ps from the tree to global route.
     - runs CQ1, CQ2, CS2 and T2 of the clock tree record
     - open: CQ1 misses the window, and the offset step has not met routed views
   * - rw7
     - Lost common path cannot cause the 56 ps setup loss of CQ2, since the derates come
       to at most about 40 ps with no common path at all.
     - Text. The specification and the clock tree record now give the skew at the edge
       registers (the worst end's capture clock about 40 ps before its group's mean) and
       say that the choice of CQ1 rests on the measured setup alone.
     - runs CQ1 to CQ3 of the clock tree record
     - fixed in the text
   * - rw8
     - The leaf is priced for 40 registers, but the quadrant's gates drive 62 on average.
       The 250 ps floor has no margin, every tree misses it, and the plan still says 200 ps.
     - Text. Partition trees gives the registers per gate of both partitions, calls the
       derived figure a floor, and lists every tree as missing it. The plan keeps 200 ps
       as its target and says that no tree reaches it.
     - runs CQ1 to CQ3, CS1 and CS2 of the clock tree record
     - open: no tree reaches 250 ps or 200 ps
   * - rw9
     - The 400 ps outside budget of ``active`` and ``q<q>_res_wake`` assumes controllers
       200 ps ahead, and the top's tree rule does not say where the controllers sit.
     - Text. The controllers are top core-clock registers, so the offset step counts them
       in its mean. Top tree now gives the budgets both ways at the measured insertion:
       with the controllers ahead, -38 to -134 ps for the quadrant and +69 to -26 ps for
       ``u_sfu``; in the mean, 385 ps, with the insertion paid on the path from
       ``root_open`` into the root's clock gate instead (+159 ps at the least).
     - recomputed from runs CQ1 and CS2, not timed
     - open: no routed top has timed either path
   * - rw10
     - Partitions within 15 ps of the top's mean can be 30 ps apart, which takes the
       link's channel allowance to -9 ps, and the rule names no corner.
     - Text. Top tree lists the link at -9 ps and says that the offsets were measured at
       SS only, while hold is signed off at FF.
     - recomputed, not timed
     - open: the link budget has no term for the offset
