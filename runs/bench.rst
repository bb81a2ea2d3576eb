Top-level testbench
===================

The testbench in ``tb/`` drives every port of ``smrf`` and checks every output.
It stands in for the four schedulers, the four ALU pipes, the SFU pipe, the
memory pipe and the next node of the register ring. Each engine drives its
inputs and samples the outputs at the falling edge of its clock, so nothing
races the rising edge or the gated clocks behind it. The operands of every op
are checked against a history of each register (``model/smrf_model_pkg.sv``),
which allows exactly the values that the interface specification leaves open
in its section Latency contracts: a source reads the register after some prefix
of its results that holds every result landed by ``e - 3`` and none landed after
``e + 8``. The behavioural model ``model/smrf_model.sv`` stands in for the RTL
with ``BENCH_DUT=model``, which lets us check the bench without the RTL.

The run table below comes from the work tree at 485dca7, with no uncommitted
edits under ``rtl/``, ``tb/`` or ``model/``, run in ``build/tb3`` with
``make bench``, ``make bench BENCH_DUT=model`` and ``make bench REVISION=final``.
The same entries were also run in the team's four-state simulator, through the
target that ``tools/bench.mk`` adds (``tools/README.rst`` names it). The other
sections name the commit of their own runs.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
     - cycles
     - Verilator (s)
     - four-state (s)
     - result
   * - ``test=workload``
     - sustained issue on all quadrants, one SFU op per 4 cycles, a load every
       24 cycles, one result in eight partly masked; full-load and idle
       windows for power
     - 5,928
     - 1.0
     - 0.7
     - pass
   * - ``test=random,seed=1``
     - random ops, SFU ops, loads and masks with bank conflicts, random reuse
       bits, background ring traffic, ALU latency 2
     - 7,860
     - 1.4
     - 1.1
     - pass
   * - ``test=random,seed=2,backpressure=1``
     - the same with back-pressure on ``sfu_req`` and ``ring_out``, SFU results
       held and returned out of order after up to 120 cycles, ALU latency 9
     - 6,418
     - 1.2
     - 0.7
     - pass
   * - ``test=masks``
     - masked writes from each source (all-zero, full and partial masks), three
       sources in turn on one register, an ALU result and a load on one
       register 3 to 0 cycles apart, disabled sources, a newer result 4 to 6
       cycles after a partly masked one from every pair of sources in every
       quadrant, and partly masked results followed by empty masks, then a
       core reset
     - 10,774
     - 1.0
     - 0.9
     - pass
   * - ``test=reset_core``
     - ``rst_n`` at its minimum length three times in mid-traffic, ALU beats
       during and after it, an op, an SFU op and a load in the first cycle
       after it, ring accesses during it
     - 3,813
     - 0.5
     - 0.6
     - pass
   * - ``test=reset_ring``
     - ``ring_rst_n`` at 4 ring cycles in each cycle of a local access, with the
       core running, and a request in the first ring cycle after it
     - 6,348
     - 1.2
     - 0.9
     - pass
   * - ``test=reset_both``
     - both resets at their minimum lengths from a random point in traffic, a
       core reset at each third cycle of a local write crossing into the core,
       a ring reset at each ring cycle of a local write, both during a local
       read, and a core reset of 400 cycles during a local write
     - 12,034
     - 1.2
     - 0.7
     - pass
   * - ``test=ring``
     - every register and unknown addresses, read-only writes, counter wrap at
       2^32, forwarding under back-pressure, back-to-back local requests,
       reads while the core runs
     - 7,916
     - 0.6
     - 0.3
     - pass
   * - ``test=gating``
     - every root closing after 4 idle cycles, work to each closed partition,
       work offered in each cycle around a root's closing, gating off in
       ``CTRL``, a quadrant disabled while its root is closed, and an SFU op
       held at each disabled quadrant
     - 6,670
     - 0.6
     - 0.3
     - pass
   * - ``test=review``
     - the directed cases of the design review (findings 1, 2, 3, 4 and 9)
     - 4,751
     - 0.5
     - 0.4
     - pass
   * - ``test=review2``
     - the second review's cases rv1 to rv5
     - 2,902
     - 0.3
     - 0.3
     - pass
   * - ``test=latency``
     - read after write at every offset from each source, full and partial
       masks, again with the reuse bits set after a read that fills the latch,
       full rate with three even sources, bursts of partly masked SFU results
       and loads into quadrant 0 with busy even banks and into quadrant 2 with
       busy odd banks, and two partly masked loads into quadrant 2's odd banks
       behind urgent three-source reads, released 0 to 8 edges after the first
       op at ALU latencies 6 and 9
     - 8,967
     - 1.0
     - 1.0
     - pass

The twelve runs take 10.5 s in Verilator and 7.9 s in the four-state
simulator, as ``tb/run_bench.sh`` times them. The final revision passes all
twelve in Verilator with the same cycle counts, in 10.7 s, and the model
passes all twelve in 0.3 s. The model passes all twelve from 0254392 on. Before that its SFU root woke on an op that was only offered,
and the gating run's new case with an SFU op held at a disabled quadrant
failed on it.

The bench has one more run, ``test=alu_staging``, which is not among the
twelve because it fails on the RTL (see RTL faults found). It fills quadrant
2's ALU staging with results that wait behind the urgent reads of ops taken
while the results arrive. On the RTL, unchanged since a832792, it stops on
the ``staging_overflow`` assertion at 1,430 ns in Verilator. The four-state
simulator reports the same assertion and runs on to ``q2 w0 r9`` reading its
older value at edge 2085. The model passes it in 2,762 cycles. With this run
added to the bench source, the twelve runs still pass in both simulators
(11.6 s and 8.6 s). Run it with ``make bench BENCH_RUNS=test=alu_staging``.
The RTL of 2073b45 counts an ALU word whose group 0 has just arrived in the
admission term, and the run passes there: at 926f651, in Verilator, in 4,233
cycles. It is still outside the twelve runs.

Every run has a watchdog at 24,000 cycles. Each op is checked for the 7-cycle
operand bound, group order, ``opd_ctrl`` and its operand values, and each SFU
op for its beats, their order and its source. The ring checks cover every
forwarded packet, each local response against the registers, and a local
response within 8 ring cycles when the ring is not held. Every run ends by
draining the core and reading ``STATUS``, which must show every root closed
(or every root open with gating off in ``CTRL``), so a partition that still
holds a word, an op or a credit is seen at the ports. The RTL's own
assertions are active in both simulators (Verilator builds with ``--assert``).
They check what the ports cannot show, such as the 8-cycle bound on each
access of a staged word, one access per bank group and cycle, and no data into
a partition whose root is closed.

Slot return
~~~~~~~~~~~

The interface specification bounds when a load or SFU result gives its staging
slot back (section Latency contracts). The bench keeps, per quadrant and link,
the registers that hold a slot, from the group 0 beat to that bound, and moves
the bound of a held register when a newer result for it arrives. When every
quadrant has a slot free by these bounds, ``mem_ld_ready`` must be high, and so
must ``sfu_rsp_ready`` in a cycle after one in which a beat was offered (the
SFU partition's root may be closed otherwise). The bound follows from the
RTL's per-access assertion ``staged_word_bound`` and the credit path.

.. list-table::
   :header-rows: 1

   * - step, for a last beat taken at edge ``t``
     - edge
   * - south-edge (or south-end) register, hop (or link) register, quadrant input register
     - ``t`` to ``t + 2``
   * - word complete in staging
     - ``t + 3``
   * - first access granted, within 8 edges of its request
     - by ``t + 11``
   * - merge data lands and the write is asked for, 3 edges after the merge grant
     - by ``t + 14``
   * - write granted, within 8 edges of its request
     - by ``t + 21``
   * - slot free, credit pulse, credit count and ready register
     - write edge + 3
   * - ready counts the slot (full mask, one access)
     - by ``t + 14``
   * - ready counts the slot (merge read and write)
     - by ``t + 24``

Two slots of one link freed in the same cycle send their pulses one cycle
apart, but one credit is enough for the ready, so the bound needs no extra
edge. The check was seen to fail: with the bounds cut to 8 and 10 edges in a
copy of the bench, ``test=latency``, ``test=random,seed=1`` and ``test=masks``
report late readies. It was not seen to catch a mutant by itself, because one
stuck slot still leaves the quadrant a credit and the ready stays high. The specification's Write-back section says that every staged
word is written within 8 cycles of completing, which would give ``t + 14`` for
every mask. The RTL does not keep that: with 14 edges for partly masked words
the latency run fails 7 times, and a probe of the staging slots in that run
saw words written 9 to 11 edges after completing (SFU slot 4 of quadrant 3 at
3,555 and 3,566). The RTL's assertion bounds each access, not the word. This
is reported to the RTL owner, and the interface and the bench keep the bound
that the RTL meets.

The CASE lines of ``review`` and ``review2`` all pass: ``dr1_load_to_closed_quadrant``,
``dr1_sfu_result_to_closed_quadrant``, ``dr1_sfu_operands_to_closed_sfu``,
``dr1_credit_return_to_closed_partition``, ``dr2_load_then_dependent_add``,
``dr3_sfu_read_against_alu_write``, ``dr4_predicated_three_source_op``,
``dr9_ring_during_core_reset``, ``dr9_ring_after_ring_reset``,
``dr9_alu_results_across_core_reset``, ``rv1_two_masked_writes_one_register``,
``rv2_sfu_read_starvation``, ``rv3_reset_with_roots_closed``,
``rv4_reset_between_return_beats`` and ``rv5_read_before_t3_old_or_new``.

Workload figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - RTL, base and final
     - model
     - goal
   * - ``alu_issue_pct``
     - 85.6
     - 100.0
     - at least 90
   * - ``sfu_issue_pct``
     - 100.0
     - 100.0
     - at least 90
   * - ``load_start_ns`` to ``load_end_ns``
     - 1,428.0 to 2,570.4
     - \-
     - \-
   * - ``idle_start_ns`` to ``idle_end_ns``
     - 3,512.9 to 3,558.6
     - \-
     - \-

The ALU figure is the ops accepted over 1,600 cycles divided by one op per
quadrant every 4 cycles. At 1f3f0ec it is 85.6 on both revisions, above the
75% floor that the requirements give for two collector units and below the
goal of 90. It was 72.6 at 2b160d8, when an SFU op with a source held
``op_ready`` low until its read was granted. The workload was not changed after
it was first measured.

Build time
----------

Verilator inlines every task into the process that calls it. With all runs
called from one ``initial`` block, the bench became one coroutine of 975,000
lines of C++ (``Vsmrf_tb_smrf_tb__0.cpp``), which one compiler process had been
compiling for over 35 minutes when we stopped it. The tasks are now methods of
one class, ``smrf_runs``, which Verilator compiles one by one. The engines stay
at module level.

.. list-table::
   :header-rows: 1

   * - bench
     - largest C++ file of the bench (lines)
     - build and twelve runs, 4 jobs
   * - tasks at module level
     - 975,000
     - build stopped after 35 min
   * - tasks in a class
     - 7,438
     - 60 s (``make bench`` at 2b160d8)

Simulator agreement
-------------------

At first the four-state simulator and Verilator took different paths through
the same runs, and a fault showed in one and not the other. We found three
causes in the bench and removed them:

- Verilator resumed an ``@`` on an event at once when the event had fired at
  any earlier time and the process had waited on something else since. The
  engines now toggle a bit at the end of each pass.
- The ring engine and the core engine could run in one time step, in an order
  of the simulator's choosing, and both drew from one random stream. The ring
  clock now starts on an odd picosecond, so no ring edge meets a falling core
  edge at 714 ps, the ring side draws from a stream of its own, and test code
  resumes after the core engine.
- A call with several random arguments drew them in the simulator's order. Each
  draw is now a statement of its own.

Since then both simulators accept every op of the twelve runs at the same edge,
checked by comparing the ``+trace`` lines of each run. What still differs: the
four-state simulator propagates X, for example from words never written, which
Verilator reads as 0, and it compiles the design in under a second where
Verilator takes about 50 s.

RTL faults found
----------------

Two faults were reported to the RTL owner and fixed in 05e927e ("Hold a
quadrant's clock root open while op_valid is high and when its enable
changes"). On the RTL of 05e927e^ the gating run fails both ways, on 05e927e
and later it passes.

.. list-table::
   :header-rows: 1

   * - fault
     - seen as
   * - A quadrant disabled in ``CTRL`` while its root was closed kept the
       ``op_ready`` it had before and took one op when the root opened.
     - ``quadrant 1 took op 7 at edge 1938 while disabled in CTRL since edge 1935``
   * - A root could close at the edge that took an op, because the wake was
       the registered ``op_valid``, and the quadrant lost a clock edge with the
       op in flight.
     - ``quad_op_input.sv:123 ... alu_op_spacing`` at 2072.385 ns in ``u_quad0``

A third fault was found at 52ea655 and fixed in a19086c ("Let a result that
completes with an empty thread mask take the lead from no older word of its
register"). A result with an empty mask that completed while an older word of
its register was still staged took the lead from that word and was then freed,
so the older word was never written. Reads still saw it through the bypass,
but its slot and credit stayed taken. On the RTL of e243b51 the masks run
failed with ``traffic did not drain in 400 cycles`` (quadrant 2's SFU staging
full, ``sfu_rsp_ready`` low for good), ``STATUS reads 00000016, expected 00``
and, after a core reset, ``q1 w0 r18`` reading its value from before the partly
masked result. The latency run failed with ``STATUS reads 00000014, expected
00``, from the bench's own register reads, which are ALU ops with an empty
mask. Both runs pass from a19086c on.

Three more were found while we looked at the mutant survivors, and are
reported to the RTL owner. None is fixed yet.

.. list-table::
   :header-rows: 1

   * - fault
     - seen as
   * - A quadrant takes an ALU op with three sources in one bank group in the
       cycle where a new ALU result starts, because ``op_ready`` is registered
       from the cycle before (seen in quadrant 2's odd banks). Its urgent reads, and an SFU op's aged read, hold the
       odd banks until the next result finds no free ALU slot, and the result
       is lost.
     - ``test=alu_staging``: ``staging_overflow`` at 1,430 ns in
       ``u_quad2.u_stage_alu``. Without assertions a later read returns the
       register's older value (``q2 w0 r9``).
   * - A partly masked staged word can take up to 11 edges from completing to
       its write, where the specification says 8, because the RTL bounds each
       access (merge read, then write) and not the word.
     - a probe of the staging slots in ``test=latency``, and the slot return
       check failing there when set to 14 edges for every mask
   * - Under random traffic on quadrant 2's odd banks alone, load and SFU
       words pass ``staged_word_bound`` (8 edges for one access) in 5 of 144
       runs of a probe copy of the bench. These runs pass at the ports.
     - ``u_quad2.u_stage_load.g_bound[1].staged_word_bound`` at 2,705 ns and
       four more, in ``build/tb3/explore`` (not committed)

Status at 31b6ebc. The first fault's own run, ``test=alu_staging``, passes from 2073b45
on, and none of 3,808 variants of its timing in a probe copy of the bench lost a result
(two stopped on the third fault's assertion). ALU results were still lost where partly
masked results for one register came back to back behind urgent and aged reads: each
completing word takes the lead of the register, and a lead that merge data landing in an
older word had just covered still waited for its own merge read, so the next result of
the register took the lead before the write and the three ALU slots filled with words of
the one register (43 of 1,904 variants). From 31b6ebc a covered lead asks for its write
at once. The latency run's case ``alu_words_of_one_register_behind_reads`` (four
timings, quadrant 2's odd banks) fails on the RTL before it, on ``staging_overflow``
with assertions and with ``q2 w0 r1`` reading its older value without, in both
simulators, and passes from it on. A bounded search outside the project, on
``smrf_quad`` with legal op, ALU, load and SFU traffic and no register written from two
sources, still loses an ALU result at depth 23: an ALU op with three sources in the
register's group is taken at the edge where the register's second result starts, and
with an earlier op's urgent read and an SFU op's aged read it holds that group for five
cycles. On the RTL before 31b6ebc, with every ALU result for a register other than those
of the three results before, it found none to depth 29. The first fault stays open in
that form. The second is no longer a difference, since the specification bounds each
access from b9ebc74 on. The third is unchanged: those two variants break
``staged_word_bound`` in quadrant 2's load and SFU slot 0 (an op taken at the edge where
the word's write request starts, before its wait shows in its age), and the same search
breaks it at depth 17.

Mutants and coverage
--------------------

Mutants and coverage are checks of the sign-off command, and the project keeps
no machinery of its own for them. We run them with

.. code-block:: sh

   signoff run signoff/smrf.toml -j 4 --out build/NAME/function --only bench,coverage,mutants

The command builds the bench in Verilator without ``--assert``, so the RTL's
own assertions catch nothing there, and a mutant is caught only when a port
check of the bench fails or a run hangs. It draws 30 mutants over all modules
and 20 more in control logic, and asks for 85% and 70% of them caught.
``mutants/mutants.csv`` in the output folder gives each verdict, and
``mutants/runs/NUMBER.log.cmd`` repeats the last run of one mutant.

The first run of the check, on the work tree of 7d0561c, caught 22 of 30
(73.3%) in the draw over all modules and 14 of 20 (70%) in control logic, so
the check failed. Coverage passed with 1,044 of 1,045 lines (99.9%) and 423
of 429 branches (98.6%). The lines and branches not reached are these.

.. list-table::
   :header-rows: 1

   * - not reached
     - reason
   * - ``top_reset.sv`` 45 to 48, the test-mode arm of each reset mux
     - the bench runs in function mode; the scan shift simulation covers it
   * - ``top_registers.sv`` 128, the default read value
     - the ring node answers unknown addresses itself, so the core never reads one
   * - ``quad_staging.sv`` 314, the saturated rank
     - reached only by a word that has waited longer than its 8-cycle bound

Before the sign-off command took these checks over, the bench had a mutant
run of its own, and its survivors gave these checks: an ALU result and a load
on one register fewer than four cycles apart, the load and SFU result bursts,
a local ring response within 8 ring cycles, a core reset of 400 cycles during
a local write, and the reuse sweep. They all stay in the runs.

The survivors of the first sign-off run gave three more. The ``STATUS`` read at
the end of every run caught an SFU FIFO whose slot count went wrong when a
slot opened in the cycle another closed, because the SFU root then never
closed. The SFU op held at a disabled quadrant caught a wake of the SFU root
taken from an offered op instead of an accepted one. The sweep of newer
results over staged words and the burst into quadrant 2's odd banks were
written for survivors in staging that a later draw no longer holds.

Mutant verdicts at 1f3f0ec
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/smrf.toml -j 3 --out build/tb2/function --only
bench,mutants`` on the work tree at 1f3f0ec (bench of 52ea655) passed the
bench check (16 of 16 items, 177 s) and failed the mutant check:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 609 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The draw in control logic passed with 18 of 20 (90%). The check needs one more
catch over all modules. These are the survivors, with what we found when we
read the RTL around each one. None of them has a proof.

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - why no run catches it
   * - 1 (all)
     - ``quad_arbiter.sv`` 93, the tier in which ALU words go first, never
       taken (quadrant 2, odd banks)
     - It matters only while three ALU words are staged and an SFU or load
       word of rank 6 or more waits in the same group. A monitor of the
       arbiter, run outside the bench on the latency run with its odd-bank
       burst and ALU latencies of 1 to 16, counted no such cycle.
   * - 11 (all)
     - ``top_clock_control.sv`` 36, the registered scheduler wake held at 0
     - The registered wake adds nothing to the port's ``op_valid`` term unless
       ``op_valid`` falls without a transfer, which the handshake rule forbids.
   * - 24 (all)
     - ``quad_sfu_sender.sv`` 125, bit 0 of entry 1's read age flips while
       the age holds (quadrant 0)
     - The age holds only while the entry has no read waiting, and it is
       cleared when the entry is allocated, so no waiting read sees the flip.
   * - 27 (all)
     - ``quad_arbiter.sv`` 76, load slot 6 never in the top rank tier
       (quadrant 2, odd banks)
     - The word still reaches its bank, later. The ports show that only as a
       later load credit, which the interface specification does not bound.
   * - 29 (all)
     - ``quad_sfu_sender.sv`` 207, one bit of lane 6's word stuck at 1 in
       lane 7's operand select (quadrant 3)
     - Lane 7 reads only its own 128 bits of the entry, so the bit is never
       used.
   * - 97 (control)
     - ``quad_staging.sv`` 284, bit 0 of an ALU word's age set when its merge
       data lands (quadrant 3)
     - The word ranks one higher and counts as waited one cycle early, which
       only lowers ``op_ready`` sooner. No check sees the lost issue slot.
   * - 107 (control)
     - ``quad_staging.sv`` 285, a load word's age never counts (quadrant 3)
     - As for 27, the word is written later, with no change at the ports but
       the timing of its credit.

Mutant verdicts at 485dca7
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/smrf.toml -j 4 --out build/tb3/function --only
bench,mutants`` on the work tree at 485dca7, with no uncommitted edits under
``rtl/``, ``tb/`` or ``model/``, took 7 min 24 s:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 77 s
   FAIL  mutants      1 of 2 items passed, 442 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivors were not tried for differences that no output uses: the design is too large

The same command on the work tree at d28005d, whose bench source also holds
the ``alu_staging`` run, gave the same verdicts in 7 min 59 s (output in
``build/tb3/function2``). The draw is the same as at 1f3f0ec. The control
draw now passes with 19 of 20 (95%): survivor 107 is caught by the latency run, whose slot return check
reports ``mem_ld_ready low after edge 2435``. The draw over all modules still
misses one catch. Survivor 27 is not what we took it for at 1f3f0ec, and we
found no port effect of survivor 1 that the RTL does not share.

.. list-table::
   :header-rows: 1

   * - survivor
     - what we found
   * - 1 (all)
     - The state is reachable. A monitor of quadrant 2's arbiter, in a copy
       of the bench outside the project, sees three ALU words staged, a young
       ALU word asking and an SFU or load word of rank 6 or more in the odd
       group in 1 or 2 cycles of some random runs with all traffic on
       quadrant 2's odd banks. We ran 320 such runs (ALU latencies 2 to 60,
       eight seeds each) on a source copy of the RTL with this change in
       quadrant 2 and on the unchanged RTL, both without assertions. They
       agree in every run. Both lose an ALU result in one run, which is the
       RTL fault below, not the mutant. As far as we read the RTL, the mutant
       can take at most two grants from the ALU words, as the links hold
       back the rest of a register after its last credit, so only one SFU
       and one load word can wait complete, and the admission rule keeps new
       reads out while those words are owed. No proof was run.
   * - 11 (all)
     - As at 1f3f0ec.
   * - 24 (all)
     - As at 1f3f0ec.
   * - 27 (all)
     - Equivalent, by reading the mutated netlist, but not proved by the
       command. The changed AND lies in the copy of ``oldest_slot`` that
       serves the tier where ALU words go first. Its request is
       ``wb_request & wb_first``, and ``wb_first`` holds only ALU slots 0 to
       2, so bit 6 is 0 whatever the mutant does (``mutated.v``: the request
       vector is ANDed with three copies of the three-ALU-words term, and
       the mutant gates bit 6 of that vector's high-rank pick). A source copy
       that took the bit out of the general tier instead hangs the latency
       run, because the new load sweep holds load slot 6 at rank 6 in
       quadrant 2. The sign-off draw does not hold that change.
   * - 29 (all)
     - As at 1f3f0ec.
   * - 97 (control)
     - As at 1f3f0ec.

Mutant verdicts with the bench of dafa3ed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole runs after RTL freeze (Q12, P11 and the final revision) left 23 of
30 and 12 of 20 in the quadrant's draws and 24 of 30 in the top's. Four checks
went into existing runs (the run list stays at twelve): every thread alone as
the mask of a load in each quadrant and of an ALU and an SFU result (masks
run); the operand latency of conflict-free ALU ops against the schedule of the
interface, and ``op_ready`` in an idle quadrant after one op (latency run); the
readies after each core reset, which must stay high until the roots may close;
and an SFU read held off as long as the bank priority allows, with its
write-after-read bound (latency run). The new cases run after each run's own
traffic, since placed mid-run they moved the random traffic and lost top
mutant 108. ``signoff run ... --only bench,mutants`` on the bench of dafa3ed:

.. list-table::
   :header-rows: 1

   * - draw
     - before
     - now
     - bar
   * - quadrant, all modules
     - 23 of 30
     - 25 of 30 (83.3%)
     - 85%
   * - quadrant, control
     - 12 of 20
     - 13 of 20 (65%)
     - 70%
   * - top, all modules
     - 24 of 30
     - 25 of 30 (83.3%)
     - 85%

Newly caught: quadrant mutants 7 (round-robin start, by the conflict-free
latency case), 17 (a load whose only thread is 16 is dropped, by the
single-thread masks) and 91 (``ready_after_alu``, by the idle-quadrant case),
and top mutant 20 (``top_reset_q`` stuck at 1, by the reset readies). Each was
run as the sign-off's own mutated netlist against the new bench, and every
other verdict matched the earlier lists. For each survivor left, a trace of
every block output per cycle over all twelve runs was compared with the
unchanged RTL:

.. list-table::
   :header-rows: 1

   * - survivor
     - what it changes
   * - quadrant 12, 97, 100, 109
     - ``alu_opd_*`` or ``sfu_opd_data`` only while their valid is low, which
       the interface leaves free
   * - quadrant 3, 108
     - a collector read turns urgent one edge early, or the count of edges
       left changes after the reads finish; grant order only, every bound
       keeps its slack
   * - quadrant 11, 14, 21
     - the admission count of owed accesses; ``op_ready`` drops in other
       slots (mutant 21 lowers the workload's ALU issue from 83.1% to 82.2%);
       no run reaches a port difference, and the bench does not model
       admission
   * - quadrant 93, 101, 106
     - no trace difference: the beat registers already hold the tag, the
       masks of the two words stay disjoint, and the SFU entry count already
       holds ``op_ready`` low
   * - top 24, 27, 29
     - no port effect by reading the mutated netlist (hold input of the age
       mux, a request bit that is always 0 in that tier, a select bit that
       lane 7 does not read); not proved by the command
   * - top 1, 11
     - not reached: random and swept stress on quadrant 2's odd banks never
       hit a cycle where the arbiter rule changes a grant (1), and the port's
       ``op_valid`` already holds the root open (11)

A variant of the ``alu_staging_fill`` sweep (loads released two edges before
the ALU burst, op offset 3) fails the RTL's own assertion of the 8-cycle bound
on a staged word (``quad_staging.sv`` line 383) in quadrant 2's load slot 0,
while every port check passes. It ran in a scratch copy of the bench with
``--assert`` and is not one of the twelve runs; the RTL fault is open.

Mutant verdicts of the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final revision's draws are the ones that count now. They hold the changes of
the base revision's draws under other numbers, and the top's draw also holds a
change in the bypass, whose reuse path is new in that revision. With the bench as it
stood at 44fabdd, the top's final draw catches 24 of 30 (``--out
build/mut-top0``), one fewer than the base draw, because the bypass mutant
survives. The quadrant's final draw was not run with that bench. Its whole run at
86492cc, with the bench from before dafa3ed, caught 23 of 30 and 12 of 20, and
the three mutants that dafa3ed's checks catch in the base draw (7, 17 and 91) are
the same changes in the final draw.

Two cases went in, each at the end of an existing run and after its random
traffic, so the random stream of the rest of the run does not change.

- ``close_pairs_from_two_sources`` (masks run, df2051c) writes one register with
  results from two different sources, the newer one's beats starting 0 to 3
  edges after the older one's, for every ordered pair of sources in every
  quadrant. The older word (mask ``0x7FFFFFF0``) is partly masked and the newer
  one (``0xFFFFFF00``) overlaps it. A thread that both write may end as either
  value (interface, Write-back), and the model leaves it unjudged. Every other
  thread must end as the one result that writes it, or keep its old value. The
  run already had gaps of 4 to 6 edges.
- ``op_ready_beside_two_staged_words`` (latency run, 077a0da) releases an SFU
  result and a load, both with full masks and for registers of one bank group,
  one edge apart into an otherwise idle quadrant, in every quadrant and for both
  groups. Each word is written as soon as it completes, so at most two accesses
  are owed, no word waits for its grant and no ALU word is staged, and none of
  the reasons for a low ``op_ready`` in the specification's Bank priority holds.
  ALU ops with no source and an empty mask, which read no bank, are offered every
  four edges across the window in each of the four phases, and each must be
  taken at the first edge where it is offered.

The masks run grows from 10,774 to 18,029 cycles and the latency run from 11,502
to 15,844. At 077a0da the twelve runs pass in Verilator on both revisions (11.7 s
and 13.3 s as ``tb/run_bench.sh`` times them), in the four-state simulator
(8.5 s) and on the model.

Each case was seen to fail on a mutant of the sign-off's draw. We built the
sign-off's mutated quadrant netlist (from the whole run at 86492cc, whose RTL is
the present one) with the new bench in a scratch folder and selected one
mutant at a time. With mutant 101, which keeps an SFU word in slot 0 leading,
with all its threads, when a newer word of its register completes, an SFU
result followed 3 edges later by a load reads zeros. With mutant 21, which counts
ALU slot 1 of the odd group as owing two accesses at all times, ``op_ready``
falls for one issue slot beside the odd registers' SFU result and load:

.. code-block:: text

   ERROR t=10233.762 ns edge 14334: alu0 op 1735 source 0: q0 w0 r27 group 0 accepted at edge 14326:
     read 0000000000000000000000000000000000000000000000000000000000000000; after 26 results ...
   ERROR t=8252.412 ns edge 11559: sched0: ALU op 2041 with no source, offered from edge 11558 beside
     an SFU result and a load for registers 13 and 15, was taken at edge 11559

Before that, the first version of the op_ready case failed on the RTL itself,
because the first op found the quadrant's root closed and was taken an edge
late. The case now lets its first op open the root and judges the ops after it.

The sign-off commands ran one after the other on the work tree at 077a0da, with
no uncommitted edits under ``rtl/``, ``tb/`` or ``model/``, and took 12 and 10
minutes:

.. code-block:: text

   signoff run signoff/smrf_quad.toml -D variant=final -j 3 --only bench,mutants --out build/mut-quad
   PASS  bench        15 of 15 items passed, 124 s
   FAIL  mutants      2 of 3 items passed, 735 s
           fail pending/*: nothing fails under the pending row smrf_quad:mutants: remove the row

   signoff run signoff/smrf.toml -D variant=final -j 3 --only bench,mutants --out build/mut-top
   PASS  bench        16 of 16 items passed, 153 s
   OPEN  mutants      1 of 2 items passed, 600 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

Both draws of the quadrant now pass (``mutants_percent`` 86.7 and
``control_mutants_percent`` 70.0 in its ``report.json``). The quadrant's check
fails only because its pending row no longer covers a miss (see below). The top's draw over all
modules still misses two catches, and we found no port effect in any of its six
survivors.

.. list-table::
   :header-rows: 1

   * - final draw
     - bench of 44fabdd
     - bench of 077a0da
     - bar
   * - quadrant, all modules
     - not run (23 of 30 at 86492cc)
     - 26 of 30 (86.7%)
     - 85%
   * - quadrant, control
     - not run (12 of 20 at 86492cc)
     - 14 of 20 (70%), 3 more proved equivalent
     - 70%
   * - top, all modules
     - 24 of 30 (80%)
     - 24 of 30 (80%)
     - 85%
   * - top, control
     - 18 of 20 (90%)
     - 18 of 20 (90%)
     - 70%

Newly caught in the quadrant's draws: 21 by the latency run and 101 by the masks
run, as in the scratch builds, and 7, 17 and 91 by the checks of dafa3ed. Every
other verdict is that of the whole run at 86492cc. The top's verdicts are those
of the bench of 44fabdd, mutant by mutant.

The survivors of the final draws are listed below, with what we found when we
read the RTL around each one. Line numbers are those of the final revision's
RTL. None of them has a proof. Those marked
equivalent change nothing that any legal input sequence shows at the ports, by
that reading. The others change op acceptance or grant order within the rules
of the interface, and no run shows a port difference. In the scratch
build of the mutated quadrant netlist with the bench of df2051c, mutants 3, 11
and 14 also pass ``test=random`` with seeds 3 to 8, with and without
back-pressure, as the unmutated netlist does. In a scratch build of the top's
mutated netlist, with a copy of ``test=alu_staging`` that also sweeps the release
edges of its loads and SFU result (2 edges after to 10 edges before the ALU
burst) and op offsets 0 to 6, mutants 2 and 90 pass, as the unmutated netlist
does.

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - why no run catches it
   * - quadrant 3 (all)
     - ``quad_collector.sv`` 125, collector 1: bit 0 of ``edges_left_q`` at 0
       in ``urgent_if_grant``
     - With three grant edges left, a group whose two reads are still pending
       turns urgent after its first grant, one edge early. With one edge left
       the term is never urgent, but two reads pending then would already have
       missed the op's window. Grant order only: the op's second read moves ahead
       of an aged SFU read or a staged word by one edge, inside its own three
       edges, and an aged SFU read can only lose all three of its edges to an op
       taken three edges after it, which ``op_ready`` keeps out.
   * - quadrant 11 (all)
     - ``smrf_quad.sv`` 989: one term of the three-word count in ``owing_words``
       (two leading words and one nearly complete word of a group) at 0
     - ``op_ready`` can stay high in a slot that the admission rule of the
       specification (Bank priority) closes, and a staged word may then wait
       longer. No run reaches a port difference. A check would need the
       admission rule's count of nearly complete words, which the
       specification does not give, so the bench does not model it.
   * - quadrant 12 and 97 (all, control)
     - ``quad_serializer.sv`` 184: lanes 2 and 6 load ``alu_opd_c`` and
       ``alu_opd_b`` at every edge
     - Equivalent. The lane registers change only while ``opd_valid`` is low,
       when the interface gives the operand buses no value.
   * - quadrant 14 (all)
     - ``quad_staging.sv`` 234, load staging: bit 23 of an assembling word's
       mask set from its group 1 beat on
     - The complete word takes its mask from ``assembling_mask_q``, so what is
       written does not change. Only the admission count of a load word whose
       groups 0 to 2 hold every thread but 23 drops from two accesses to one,
       for the cycle or two before it completes. As for 11.
   * - quadrant 93 (control)
     - ``quad_staging.sv`` 124, SFU staging: ``assembling_tag_q`` loads at
       every edge
     - Equivalent. The SFU link register loads only with a valid beat, and the
       beats of one result for a quadrant come without another result of that
       quadrant between them, so the tag loaded is always the assembling
       word's.
   * - quadrant 100 (control)
     - ``quad_sfu_sender.sv`` 208: lane 0 always continues
     - Equivalent. Lane 0's first beat takes group ``lane_group_q + 1``, which
       wraps from the last op's group 3 to 0, and its data changes otherwise
       only while the operand link's valid is low.
   * - quadrant 107 (control)
     - ``quad_sfu_sender.sv`` 244: ``read_pending`` at 0
     - Equivalent. Both terms of ``op_ready`` that read it are already closed by
       the SFU entry count: an entry with a waiting read is not free, and with
       two entries no second SFU op can be held or taken beside it.
   * - quadrant 109 (control)
     - ``quad_collector.sv`` 108, collector 0: the count of grant edges left
       goes from 0 to 2 instead of staying at 0
     - Equivalent. The count is read only while a read is pending, and every
       read is granted within its op's three grant edges (the collector's own
       assertion ``collector_read_window``), before the count reaches 0.
   * - quadrant 110 (control)
     - ``quad_sfu_sender.sv`` 210: lane 1 loads its operand register whenever
       a FIFO credit is held
     - Equivalent. The register changes only while the operand link's valid is
       low.
   * - top 1 (all)
     - ``quad_bypass.sv`` 61, quadrant 3, even group: bit 6 of the value
       before slot 1's OR at 0, for lane 7 and thread group 0
     - Equivalent. Slot 1's OR is used only for a thread that slot 1 holds.
       The value before it then holds the latch's word only for threads that no
       slot holds, and slot 0's word only for threads of slot 0, and staged
       words of one register hold disjoint threads, so that value is 0 already.
   * - top 2 (all)
     - ``quad_arbiter.sv`` 93, quadrant 2, odd group: the tier in which ALU
       words go first never taken
     - As survivor 1 at 485dca7: the state is reached under random traffic on
       quadrant 2's odd banks, and no run shows a port difference that the RTL
       does not share.
   * - top 11 (all)
     - ``top_clock_control.sv`` 36: the registered scheduler wake held at 0
       outside reset
     - Equivalent, as at 1f3f0ec.
   * - top 24 (all)
     - ``quad_sfu_sender.sv`` 129, quadrant 0: bit 0 of entry 1's read age
       flips while the age holds
     - Equivalent, as at 1f3f0ec.
   * - top 27 (all)
     - ``quad_arbiter.sv`` 76, quadrant 2, odd group: bit 6 of the high-rank
       pick at 0 in the ALU-first tier, where it is always 0
     - Equivalent, as at 485dca7.
   * - top 29 (all)
     - ``quad_sfu_sender.sv`` 212, quadrant 3: a bit of lane 6's word at 1 in
       lane 7's select
     - Equivalent, as at 1f3f0ec.
   * - top 90 and 98 (control)
     - quadrant 2's ``alu_words_two`` at 0; bit 0 of an ALU word's age set
       when its merge data lands (quadrant 3)
     - The control draw passes. ``test=alu_staging``, which is not among the
       twelve runs, passes on both.

The quadrant's base draw, with the same bench (``signoff run
signoff/smrf_quad.toml -j 3 --only bench,mutants --out build/mut-quad-base``),
also catches 26 of 30 and 14 of 20, with the survivors of the final draw under
their base numbers, so the pending row ``smrf_quad:mutants`` goes. The top's
base draw (``--out build/mut-top-base``) still catches 25 of 30 and 18 of 20,
with the survivors of 485dca7 and the two of its control draw (90 and 98).

Sign-off bench check
--------------------

``signoff run signoff/smrf.toml --only lock,design,bench`` passed lock (2 of 2
items), design (14 of 14) and bench (16 of 16) in 57 s. It ran on the work tree
at 9e2c610, whose ``quad_serializer.sv`` and ``smrf_quad.sv`` held uncommitted
edits of the RTL owner. On that RTL the workload gave ``bench_cycles`` = 5,900
and ``alu_issue_pct`` = 78.4, which no commit holds yet.

An earlier run on that work tree failed ``test=reset_core``, reading r20 of
quadrant 2 as zeros where the check expected the value before a write. The
fault was in the bench: traffic was still running during the register checks
after the resets, and the value expected was taken before a write that landed
while the check read the register. Since 9e2c610 the run stops traffic and
drains before these checks. At 2b160d8 the run had passed by chance.

Random start state
------------------

``make bench-xinit`` builds the same bench with every register and memory of
the RTL starting from a random value (Verilator's ``--x-assign unique
--x-initial unique``) and runs the twelve runs four times: with
``+verilator+rand+reset+2`` and seeds 1, 2 and 3, and with
``+verilator+rand+reset+1``, where every bit starts at 1. Its object folder is
``obj_rtl_xinit`` (``obj_rtl_final_xinit`` with ``REVISION=final``). The plain
bench starts every register at 0, which hides a register that the reset does
not reach in time. The netlists start at random in sign-off's gate-level runs
and in our own runs on the routed netlists.

On the RTL at 65dd00a all 48 runs fail (``0 passed, 48 failed``, 14 s after a
65 s build). Each start state fails the same way in all twelve runs:

.. code-block:: text

   seed 1   ERROR t=11.301 ns edge 16: ring_out_valid 1 or ring_in_ready 1 during ring_rst_n
   seed 2   [0] %Error: quad_staging.sv:376: Assertion failed in smrf_tb.dut.u_quad3.u_stage_alu.merge_only_when_complete
   seed 3   [0] %Error: sfu_fifo_control.sv:232: Assertion failed in smrf_tb.dut.u_sfu.g_quad[3].u_control
   ones     [0] %Error: sfu_fifo_control.sv:232: Assertion failed in smrf_tb.dut.u_sfu.g_quad[0].u_control

These are the two faults seen on the netlists. Sign-off's gate-level runs of
the top fail at the first edge on ``used_slots <= ENTRIES`` in
``sfu_fifo_control.sv`` and on ``staging_credit_range`` in
``quad_staging.sv``, and our workload run on the routed top fails at 11.3 ns
on the ring outputs.

The partition failures come from the reset fan-out registers. They start at
random, and a partition whose register starts at 1 leaves reset for its first
cycle and runs on its random state with its assertions enabled. From 50decc3
each partition reset is also ANDed with the ``rst_n`` port, and the top's own
reset with the core synchronizer's output, so every reset asserts at once. The
ring failure comes from the ring node, whose registers clear only at the first
``ring_clk`` edge that sees the synchronized reset. From 0359ad0
``ring_in_ready`` and ``ring_out_valid`` are ANDed with the ring synchronizer's
output.

The bench needed one change of its own (4a1e53c). A synchronizer of the RTL
clears on the falling edge of its reset, and a reset that is low from time
zero gives none, so from a random start it kept its state until the first
clock edge. Silicon clears on the level, and sign-off's gate-level runs clear
every asynchronous flop at power-on. The bench now starts both resets high and
drops them at time zero. Without that, the fixed RTL still failed from seed 3
at the first edge (``top_load_return.sv:131``, 12 of 48 runs). With it, and on
the frozen RTL, seed 1 passes and seeds 2, 3 and all ones still fail on the
partitions, as in sign-off's gate-level runs (workload run only, in a copy of
the bench under ``build/rtlfix/probe``).

.. list-table:: ``make bench-xinit``, 48 runs in Verilator
   :header-rows: 1

   * - RTL and bench
     - seed 1
     - seed 2
     - seed 3
     - all ones
   * - 65dd00a (frozen RTL)
     - 12 fail (ring)
     - 12 fail
     - 12 fail
     - 12 fail
   * - 50decc3 and 0359ad0, bench of 65dd00a
     - 12 pass
     - 12 pass
     - 12 fail
     - 12 pass
   * - 4a1e53c
     - 12 pass
     - 12 pass
     - 12 pass
     - 12 pass

At 4a1e53c, in ``build/rtlfix``, ``make bench`` and ``make bench REVISION=final``
pass the twelve runs with the same cycle counts as before the fix (5,998 for
the workload), ``make bench-poppy`` passes the twelve, and ``make bench-xinit``
passes all 48 runs on both revisions (100 s on the base and 94 s on the final
revision, builds included, of which the runs take about 14 s). ``make formal``
passes its 19 tasks, none of which reads the changed files. The target runs in
CI's function track.
Not run here: sign-off's gate-level check and our own runs on the netlists,
because the top has not been laid out again.

Issue counters one cycle late
-----------------------------

In 8b7ab73 the counters' events from ``sfu_req_ready`` and ``sched<q>_op_valid`` are
registered in ``count_event_q`` and added a cycle later, and a read returns
``counters + count_event_q``. The ring must read the same values as before, so the runs
below are expected to match the earlier ones cycle for cycle, and they do. The runs were
made in ``build/ctr`` on the work tree of 8b7ab73, and the earlier figures are those of
4a1e53c in ``build/rtlfix``.

.. list-table::
   :header-rows: 1

   * - check
     - 4a1e53c
     - 8b7ab73
   * - ``make bench``
     - 12 pass, 5,998 cycles in the workload
     - 12 pass, every run with the same cycle count
   * - ``make bench REVISION=final``
     - 12 pass
     - 12 pass
   * - ``make bench-xinit``
     - 48 pass
     - 48 pass
   * - ``make bench-poppy``
     - 12 pass
     - 12 pass
   * - synthesis of the top, worst slack
     - -81.4 ps, ``sfu_req_ready`` to ``u_registers.counters``
     - +1.4 ps, ``u_registers.counters`` to ``u_registers.read_data``

The model needs no change, because it counts at once and the ring sees the same values.
The new assertion ``count_step`` fires on a copy whose write no longer clears the pending
event, in a proof of ``top_registers`` alone, but no bench run makes that copy fail,
because no run writes a counter in the same cycle as an event of that counter. A copy
whose ``ISSUE0`` read skips ``count_event_q`` also passes all twelve runs, because the
bench accepts a count in a range while ops are in flight and reads it exactly only once
the core is quiet. Both stay open until a run writes and reads a counter under traffic
with an exact expected value. Not run here: the sign-off command's bench, coverage and
mutant checks, and the proofs of ``make formal``, none of which reads the changed file.

Open items
----------

- In the final revision's draws at 077a0da the quadrant passes (26 of 30 and
  14 of 20) and the top catches 24 of 30 over all modules (80%, at least 85).
  Five of the top's six survivors are equivalent by reading the RTL (1, 11,
  24, 27 and 29), and survivor 2 reaches its state with no port effect found.
  None has a proof, since the command's own analysis gives up on a design of
  this size. The top's check stays open until a test or a proof settles two
  of them.
- ``test=alu_staging`` failed on the RTL up to a832792 (ALU staging
  overflow, a result lost) and passes from 2073b45 on. It is still outside
  the twelve runs, so neither the sign-off bench nor CI runs it. Load and
  SFU words past ``staged_word_bound`` under random odd-bank traffic on
  quadrant 2 were seen only in a probe copy of the bench and pass at the
  ports.
- The specification says that every staged word is written within 8 cycles
  of completing. The RTL bounds each access instead, and words were seen
  written 9 to 11 edges after completing. The interface's slot return bound
  follows the RTL. This is reported to the RTL owner too.
- ``alu_issue_pct`` is 85.6 against the goal of 90. Its row in
  ``signoff/pending`` is ``smrf:goals:bench_alu_issue_pct``.
- Not run here: the sign-off command's coverage and gate-level checks after
  52ea655, and the bench on a netlist.
