Proofs and protocol models
==========================

The block has two proof obligations from the specification: no bank group is
accessed twice in a cycle, and no credit counter passes its bounds. We prove
both with property-directed reachability (``abc pdr``) and keep every invariant
that the proof needs as an assertion. A second run on another engine
(``smtbmc`` on z3, k-induction) then rechecks those assertions, so a pass never
rests on one engine alone. This follows the independent checker of
Certificate-Aware Property-Directed Reachability (Section I and Section IV-A),
and the helper assertions are the inductive strengthening described in Large
Lemma Miners: Can LLMs do Induction Proofs for Hardware? (Section 3). The
widest sum in any property is 6 bits, so no proof covers a 64-bit sum.

Proofs
------

Each proof file wraps the RTL modules under test with free inputs and starts
in reset. Data buses are tied off and the bank macro returns free data, so only
the control logic is kept. ``rst_n`` stays free after the first cycle, which
also proves every property across resets in mid-traffic.

.. list-table::
   :header-rows: 1

   * - proof
     - RTL under test
     - what it checks
     - recheck depth
   * - ``arbiter_grants``
     - ``quad_arbiter`` with 2 and with 3 collectors
     - at most one grant per bank group for any request pattern, and a grant
       only where there is a request
     - 2
   * - ``quad_grants``
     - the whole ``smrf_quad`` with 2 and with 3 collectors
     - at most one grant per group, ``access`` exactly when granted, exactly
       one taker for every read return, no collector operand, SFU entry or
       staged word fed by both groups in one cycle, no staged word written in
       both groups, writes only of complete words, merge reads only for a word
       that asked, and all eight lanes enabling their banks together on one
       row
     - 3
   * - ``load_credits``
     - ``top_load_return``, any quadrant that returns a credit only for a
       word it holds
     - load credits stay within 0 to 2, a register starts only with a credit,
       and credits at the top, on the way and held by staged words add up to 2
     - 4
   * - ``sfu_result_credits``
     - ``sfu_result_return``, the same quadrant model
     - the same for the SFU result credits
     - 4
   * - ``sfu_sender_credits``
     - ``quad_sfu_sender``, any FIFO that returns a credit only for an op it
       holds
     - op credits stay within 0 to 16, an op starts only with a credit, and
       credits at the sender, in its credit input register, on the link and in
       the FIFO add up to 16
     - 4
   * - ``fifo_credits``
     - ``quad_sfu_sender``, ``sfu_fifo_control`` and ``sfu_request_sender``
       connected, other quadrants competing at random
     - the same sum through the real FIFO, FIFO slots within 0 to 16, no slot
       opened when full, no read of an empty FIFO, no op taken before it is
       whole, and beats written in group order
     - 4
   * - ``staging_credits``
     - ``quad_staging`` (two slots, with credits), any sender that keeps the
       link's credit rules, the rest of the quadrant free
     - no first beat without a free slot, owed credits within the slot count,
       and sender credits, held slots and credits on the way back add up to 2
     - 4

The sender proofs and the receiver proofs meet at the links. The senders are
proved against any receiver that returns at most one credit per word it has
taken, and ``staging_credits`` and ``fifo_credits`` show that the receivers do
exactly that. The load and SFU staging are the same module, so
``staging_credits`` covers both. It assumes that the quadrant writes only
complete words and grants a merge read only to a word that asks for one, and
``quad_grants`` proves both at the whole quadrant. It also assumes that a
register's four beats arrive in group order without another register between
them, which is the link's rule and is not proved here. The ALU staging has no
credits and is not in these proofs.

A cover task (``reach_two``) shows that the quadrant proof is not met by a
quadrant that never moves: within 7 cycles of reset it reaches reads returned
in both groups, a collector read, a merge read and a bank write. The inputs are
free, so these traces use beats out of group order, which the interface does
not allow.

Two proofs needed invariants beyond the bounds before k-induction would close.
``fifo_credits`` holds the FIFO's read pointer against the request sender's
state, the waiting and used op counts against both pointers, and the group of
the beat on the link against the write pointer. ``staging_credits`` holds the
open register of the sender against the one slot being assembled. Without them
``abc pdr`` still proved ``fifo_credits``, in 185 s instead of 21 s.

Results
-------

Run in a clean clone at commit d48ace6, 3 threads, ``make formal`` and ``make
formal REVISION=final``, while other jobs shared the machine. The final revision is the base RTL with the reuse latch
patch applied by ``make final-rtl``.

.. list-table::
   :header-rows: 1

   * - task
     - base (s)
     - final (s)
   * - ``arbiter_grants`` prove, 2 and 3 collectors
     - 0.8, 7.8
     - 1.0, 10.5
   * - ``arbiter_grants`` recheck, 2 and 3 collectors
     - 0.9, 1.0
     - 1.1, 1.5
   * - ``quad_grants`` prove, 2 and 3 collectors
     - 10.7, 26.3
     - 14.7, 34.8
   * - ``quad_grants`` recheck, 2 and 3 collectors
     - 26.5, 54.8
     - 48.6, 64.6
   * - ``quad_grants`` cover, 2 collectors
     - 15.2
     - 19.6
   * - ``load_credits`` prove, recheck
     - 0.7, 0.6
     - 0.9, 0.7
   * - ``sfu_result_credits`` prove, recheck
     - 0.9, 0.7
     - 1.2, 0.8
   * - ``sfu_sender_credits`` prove, recheck
     - 1.2, 0.8
     - 1.0, 0.8
   * - ``fifo_credits`` prove, recheck
     - 24.0, 1.1
     - 25.6, 1.6
   * - ``staging_credits`` prove, recheck
     - 1.0, 0.9
     - 1.2, 1.0
   * - all 19 tasks, wall time
     - 80.6
     - 92.9

Every task passed on both revisions. A task passes only when its status is
PASS. A time-out (``FORMAL_TIMEOUT``, 600 s a task), an error or an undecided
induction fails the target.

Broken copies
-------------

``make formal-bad`` copies the RTL, breaks one line with ``sed`` and runs the
proof on the copy, which must fail. An edit that changes nothing fails the
target too. At d48ace6 every copy failed as it must on both revisions (69 s
base, 153 s final, most of it spent writing the quadrant's trace).

.. list-table::
   :header-rows: 1

   * - broken copy
     - edit
     - failing assertion
   * - ``arbiter_two_grants``
     - the aged SFU read no longer waits for an urgent ALU read
     - ``one_access``
   * - ``quad_write_returns``
     - a bank write also returns read data
     - ``one_taker_per_read``
   * - ``load_ready_high``
     - ``mem_ld_ready`` ignores the load credits
     - ``load_credit_taken``
   * - ``result_ready_high``
     - ``sfu_rsp_ready`` ignores the result credits
     - ``result_credit_taken``
   * - ``sender_no_credit``
     - an SFU op starts without a FIFO credit
     - ``op_credit_taken``
   * - ``staging_drop_no_credit``
     - a word dropped for an empty mask frees its slot without a credit
     - ``staging_credit_sum``
   * - ``fifo_credit_per_beat``
     - the FIFO returns a credit for every beat read
     - ``op_credit_sum``
   * - ``assembling_not_counted``
     - words being assembled no longer count against admission
     - ``staged_access_bound``
   * - ``last_cycle_tier_off``
     - a staged word in the last cycle of its bound no longer goes first
     - ``staged_access_bound``
   * - ``alu_port_beat_not_counted``
     - a partly masked ALU beat on the port no longer holds ``op_ready``
     - ``alu_slot_on_start``
   * - ``absorbed_word_rules_off``
     - a word that absorbs a waiting ALU word starts its wait at 0 and has none
       of the ALU rules
     - ``alu_slot_on_start`` (``loss_shared``)

The two staging rows break the ``bound`` task, which passes on the unbroken
RTL. With them ``make formal-bad`` passed 9 of 9 on both revisions at the
staging change (each staging row fails within 27 s and 52 s). The last row
breaks the ``loss`` task, which passes since the admission rule for the loss.
``make formal-bad`` passed 10 of 10 in both revisions after it
(``alu_port_beat_not_counted`` fails at ``alu_slot_on_start`` in 42.9 s base
and 56.8 s final).

Staging searches
----------------

``staging_bounds`` searches the whole ``smrf_quad`` (two collectors) for the
two write-back faults that only heavy traffic in one bank group shows. It is a
bounded search from reset (``abc bmc3``), not a proof. Data are tied off as in
``quad_grants``, and the traffic keeps the interface rules, written as
assumptions:

- reset in the first cycle only, and ALU ops at least four edges apart
- the ALU pipe returns one result for each op sent, its group 0 beat at least
  one cycle after the op's group 0 left, and the four beats of a result back to
  back in group order
- an SFU op credit returns only for an op in the FIFO, and an SFU result comes
  only for an op that has left the FIFO
- SFU results and loads come in group order, gaps allowed, and a new register
  starts only with a credit of its link
- loads write r24 to r31, SFU results r16 to r23 and ALU results r0 to r15, in
  any warp, so no register is written from two sources (the shared-register
  tasks drop this, see Staging search with shared registers)

The links are held to their credit rule alone. The top's ``mem_ld_ready`` and
``sfu_rsp_ready`` are stricter, since they also stop a register's later beats
while a quadrant has no free slot, so the search also covers link traffic that
this top does not send. The scheduler's sources, masks and the result masks are
free. The two tasks
check the quadrant from outside, since the assertions inside the RTL are
removed:

.. list-table::
   :header-rows: 1

   * - task
     - assertion
   * - ``loss``
     - every ALU beat is taken, and an ALU word finds a free slot when its
       group 0 beat arrives
   * - ``bound``
     - every access that a staged word asks for is granted before its wait
       (``age_q``) reaches 8, which is the 8-cycle bound of the specification

Both fail on the RTL of 7a6ed76, at the same step in both revisions. Run by
``make formal`` and ``make formal REVISION=final`` (``FORMAL_THREADS=1``) in a
clean export of 7a6ed76 with these tasks added, at the depths of their first
commit:

.. list-table::
   :header-rows: 1

   * - task
     - depth
     - base
     - final
   * - ``loss``
     - 25
     - FAIL at step 24, 33.2 s
     - FAIL at step 24, 40.3 s
   * - ``bound``
     - 19
     - FAIL at step 18, 20.5 s
     - FAIL at step 18, 17.6 s

In the loss trace three partly masked ALU results for one even register come
back to back while an earlier op still reads and two loads for one even
register wait. The quadrant takes an ALU op with three even sources in the
cycle where the first word is still assembling, because ``op_ready`` comes from
the cycle before and counted that word as owing one access. Its urgent reads
and an SFU op's aged read hold the even banks for four cycles, a load word that
has waited 6 cycles then outranks the second word, which has just taken the
lead of the register with a wait of 0, and the register's write comes one cycle
after the fourth result needed the first word's slot. In the bound trace a
load word whose first three beats were full owes one access by the admission
count, ends with a partial mask and needs a merge read, and an op taken in the
cycle where its request starts holds the group with three urgent reads. Behind
them, an aged SFU read, the older load word and an ALU word of a lower slot
take the next cycles, and the load word reaches a wait of 8.

The traces are in ``build/formal/<revision>/formal/staging_bounds_loss/engine_0``
and ``staging_bounds_bound/engine_0`` (``trace.vcd``), and the two faults are
listed in ``signoff/pending``. Every other task passed in both runs.

Staging rule
~~~~~~~~~~~~

The cause of both traces is the admission rule. ``op_ready`` comes from a
register, so an op taken at the next edge has not seen the words that are about
to ask for a bank, and its urgent reads hold their group two to four edges
later. Three changes came out of the searches (Bank priority in the
specification):

- a word being assembled counts against admission from its group 0 beat, with
  one access, or two once a beat of it (taken, or in the input register) leaves
  out a thread; before, it counted only from its third beat and by the mask of
  its first three groups
- a partly masked ALU word holds ``op_ready`` from its first partly masked beat
  while it is assembled and while it leads its register
- a staged word that has waited 7 cycles goes ahead of every other staged word
  of its group

Runs of both tasks on the changed RTL (``make formal``, ``FORMAL_THREADS=1``):

.. list-table::
   :header-rows: 1

   * - task
     - depth
     - base
     - final
   * - ``loss``
     - 30
     - FAIL at step 24, 39.1 s
     - FAIL at step 24, 43.0 s
   * - ``bound``
     - 25
     - PASS, 176.4 s
     - PASS, 178.9 s

The bound holds to depth 25. The loss search still fails at step 24, now on a
narrower case. The first ALU word's only partial beat is its last, so nothing
marks it before an ALU op with three sources in its group is taken at the edge
where that beat arrives. The op's urgent reads and the aged reads of two SFU ops
hold the group for five cycles, the second word of the register takes the lead,
and its write is held one cycle while the third word of the register completes.
The fourth result then finds no slot (closed in Admission rule for the
loss).

Other rules were run against both tasks (scratch copies, depths 30 and 25) and
the workload's ALU issue (``test=workload``, 83.1% on the RTL before):

.. list-table::
   :header-rows: 1

   * - rule
     - loss
     - bound
     - ALU issue
   * - the three changes above
     - fails at step 24
     - passes
     - 74.5%
   * - every word being assembled counted as two accesses, and every complete
       leading word holding ``op_ready``
     - passes
     - passes
     - 65.5%
   * - words being assembled counted from their group 1 beat
     - not run
     - fails at step 23
     - 75.2%
   * - ALU words counted from their group 1 beat, the others from group 0
     - fails at step 24
     - fails at step 23
     - not run
   * - the old count of words being assembled, by the whole mask once the group 3
       beat is in the input register
     - fails at step 24
     - fails at step 22
     - not run

The rule that passes both tasks loses a sixth of the ALU issue and falls below
the requirements' floor of 75%, so it was not taken. The rule taken also costs
ALU issue. ``make bench`` gives ``alu_issue_pct`` 74.5% in both revisions
(83.1% before), half a point under the floor of 75%, and all twelve runs pass,
as they do in the four-state simulator (``make bench-poppy``).

Synthesis of the base quadrant (``make synth-quad``, ``SYNTH_THREADS=3``) gives
81,563 cells and 34,666.5 um2 after the change, against 79,347 cells and
34,640.5 um2 at 7a6ed76, with the same 19,394 registers.

The quadrant's sign-off with ``--only design,bench,coverage,mutants`` (``-j 3``,
``build/so-quad-base``) ends SIGNOFF PARTIAL with all four checks passing on
the base revision: mutants 27 of 30 and 14 of 20. One survivor lies in the
admission count (``smrf_quad.sv`` 935, a pair term of ``at_least`` stuck at 0)
and has no better test yet. The final revision (``build/so-quad-final``) gives the
same: all four checks pass, mutants 27 of 30 and 14 of 20, with the same survivor.

The bound trace is a bench case, ``dr11_staged_word_in_a_busy_even_group`` in
``+test=review``: four partly masked ALU results held in the pipe and released
back to back into quadrant 0's even banks, two ALU ops with three even sources,
an SFU op with an even source and a partly masked load replaced by a whole one
while it waits, at 20 timings. On the RTL before the change the run stops on
``staged_word_bound`` in ``u_quad0.u_stage_load`` at 2,744 ns in Verilator, and
the four-state simulator reports that assertion at 10 of the timings. After the
change it passes in both. The loss traces have no bench case. The first needs
load beats that the top never sends (a register's later beats while the
quadrant has no free slot), and 135 timings at the top of the fixed-latency
trace that the search gave with the pipe's latency held constant passed on the
RTL before the change (scratch copies, not committed). The step 24 trace was
tried at the top as well: three results for one odd register of quadrant 0,
each partly masked in group 3 only, released back to back with a fourth behind
them, an ALU op with three odd sources and two SFU ops with odd sources, at 28
timings. It passed on the RTL of 2255959 too, so it shows nothing and was not
committed.

Admission rule for the loss
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An ALU result can't be held back by the ALU pipe, so the admission rule has to
leave room for it before the op that makes it is taken. In the step 24 trace
the partly masked beat that marks the first word reached the input register at
the same edge as the op with three sources, so ``op_ready`` could not have
dropped in time. Two terms were added to the rule of Staging rule:

- a partly masked ALU beat holds ``op_ready`` while it is still on
  ``alu_res_*``, one cycle before it enters the input register
- a group 0 beat in the input register of any source counts against its group
  as a word owing one access, or two if it leaves out a thread, one cycle
  before its word starts to be assembled

With the first term alone the loss search failed at step 28 in a scratch run.
An ALU op with three odd sources was taken at the edge where the first ALU
word's group 2 beat arrived. ``op_ready`` for that edge came from the cycle in
which the word's group 0 beat was in the input register, when an SFU word and
a load word led in the odd group, so the count saw two words there, not three.
The op's urgent reads, an aged SFU read and the staged SFU and load words then
held the group while the ALU words waited, and the fourth ALU result found no
slot. The second term closes that case.

Runs of both tasks on the changed RTL (``make formal``, ``FORMAL_THREADS=2``,
``FORMAL_TIMEOUT=2400``, in ``build/formal/<revision>``):

.. list-table::
   :header-rows: 1

   * - task
     - depth
     - base
     - final
   * - ``loss``
     - 30
     - PASS, 728.4 s
     - PASS, 708.1 s
   * - ``bound``
     - 25
     - PASS, 205.6 s
     - PASS, 205.5 s

Every other task passed as well (``FORMAL PASS 21 tasks`` in 847 s and 816 s).
The loss row is off ``signoff/pending``. ``make formal-bad`` has a broken copy
for the loss task, ``alu_port_beat_not_counted``, which takes the port term
out again.

The rules tried, in scratch copies of the quadrant (the base revision for the
searches, depths 30 and 25, and ``test=workload`` of the bench for the issue
figures, 83.1% for ALU ops before the first change):

.. list-table::
   :header-rows: 1

   * - rule
     - loss
     - bound
     - ALU issue
     - SFU issue
   * - the first change (Staging rule)
     - fails at step 24
     - passes
     - 74.5%
     - 99.5%
   * - reservation, in place of the first change's ALU terms
     - passes, 47 s
     - passes, 262 s
     - 55.5%
     - 100.2%
   * - the first change, and a partly masked ALU beat counted on the port
     - fails at step 28
     - passes, 194 s
     - 73.2%
     - 100.0%
   * - the same, and a group 0 beat in an input register counted (taken)
     - passes, 685 s
     - passes, 175 s
     - 71.6%
     - 99.8%
   * - the rule taken, and ALU words ahead of a word in the last cycle of its
       bound while three ALU words are staged
     - stopped after step 28 with no fault, to free the machine
     - passes, 325 s
     - not run
     - not run
   * - every word being assembled counted as two accesses, and every complete
       leading word holding ``op_ready`` (Staging rule)
     - passes
     - passes
     - 65.5%
     - not recorded

The reservation is the rule that follows straight from the cause. It counts
the ALU ops taken whose results have not yet completed in staging and the
complete ALU words, and takes no op while these fill the three ALU slots. It
needs none of the first change's ALU terms and passes both searches quickly,
but each op holds its entry from admission to its write, about 18 cycles at
the workload's ALU latency of 6, so three entries allow at most one op in six
cycles a quadrant (67%), and the workload gives 55.5%. A count from a later
point is not safe, because the search lets the ALU pipe hold results and
return them back to back. The priority rule was not run. An op with three
sources in one group has no spare grant edge, so a staged word granted ahead
of its urgent reads breaks the 7-cycle operand bound, and ``op_ready`` would
have to drop about five edges before the ALU staging comes within one entry of
full, which with the pipe's timing free is again the reservation count.

The rule taken holds ``op_ready`` for one or two more cycles around each
result word than the first change, and the workload's ALU issue falls from
74.5% to 71.6% (``make bench`` in both revisions and ``make bench-poppy``, all
twelve runs passing, SFU issue 99.8%), under the requirements' floor of 75%.
No rule tried closes both searches at 75% or more, so the floor stays an open
row in ``signoff/pending``.

The write-back model in ``protocol/`` was not changed and not rerun. It has no
input register and no result port, and its ``op_ready`` already sees a word's
whole mask from its first beat, so neither new term has a place in it.

The quadrant's sign-off with ``--only design,bench,coverage,mutants`` (``-j 3``,
``build/so-quad-final2``, final revision) ends SIGNOFF PARTIAL with all four
checks passing: mutants 26 of 30 (2 more proved equivalent) and 14 of 20 (3
more), ``bench_alu_issue_pct`` 71.6 and ``bench_sfu_issue_pct`` 99.8. Two
survivors lie in the admission count, both in the pair terms of ``at_least``
(``smrf_quad.sv`` 1012: the ALU word being assembled in the odd group stuck
at 1, and a pair term stuck at 0). They have no better test yet.

Staging search with shared registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The searches above keep the three sources on registers of their own, so no
word is ever absorbed by a word of another source. The interface lets a load, an
SFU result and an ALU result write one register, and orders them once their last
beats reach the block's ports four or more cycles apart, which the scheduler
keeps. Two tasks were added to ``staging_bounds`` for that traffic
(``SHARED_REGISTERS``): any source may write any register, and the last beats
of one register's results from two sources come at least four cycles apart at
the block's ports. Loads and SFU results pass two registers before the quadrant,
so at the quadrant a load or SFU last beat follows an ALU last beat of its
register by six cycles or more, or leads it by two or more. The tasks
``loss_shared`` and ``bound_shared`` run to depths 30 and 25, as ``loss`` and
``bound`` do, whose assumptions are unchanged.

Runs (``sby`` on single tasks, ``abc bmc3``, one thread each, up to three side by
side; the row without the four-cycle rule is a scratch copy):

.. list-table::
   :header-rows: 1

   * - task
     - base
     - final
   * - ``loss_shared``
     - FAIL at step 24, 152 s
     - FAIL at step 24, 175 s
   * - ``bound_shared``
     - PASS, 226 s
     - PASS, 305 s
   * - ``loss_shared`` without the four-cycle rule
     - FAIL at step 24, 87 s
     - FAIL at step 24, 85 s

In the base trace, an ALU result for r11 of warp 6 (odd group, full mask)
completes at step 16 and asks for its write. Urgent reads of an ALU op hold the
odd banks for three cycles and aged reads of two SFU ops for three more, so the
word waits. A partly masked load for the same register, whose last beat
reached the block's ports four cycles after the ALU word's, completes at step 22
with the ALU word at a wait of 5. The load word takes the lead and the ALU word
stays behind it in its slot. The load word has no ALU head start, no place in
the ALU-first rule and no ``op_ready`` term, and the two staged SFU words of the
odd group are granted ahead of its merge read. Two
more ALU results for one register complete at steps 20 and 24, and the fourth
ALU result's group 0 finds all three ALU slots taken at step 24. The final
trace is the same case with a partly masked ALU word whose merge read was
already granted when the load word completed.

``bound_shared`` passes, so every access that a staged word asks for still
comes within 8 cycles. What breaks is the ALU slot's deadline, because the
absorbed word's slot waits for the newer word's merge read and write, up to 16
cycles.

``loss`` and ``bound`` ran again on the changed file with the same single-task
runs. ``loss`` passes to depth 30 in both revisions (1,052 s base, 974 s final,
three searches side by side, against 728 s and 708 s in Admission rule for the
loss), and ``bound`` to depth 25 (222 s base, 210 s final).

This was a fault of the RTL, listed as ``formal:staging_bounds.loss_shared`` in
``signoff/pending`` until the rule of ALU deadline carried by the absorbing word
(below) removed it. The traces were in
``build/formal/shared_<revision>/formal/staging_bounds_loss_shared/engine_0``.

ALU rules for a word that absorbs an ALU word (trial)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The smallest fix for the shared-register trace gives the ALU rules to the word
that carries the absorbed ALU word's deadline. In a scratch copy of the
quadrant, a load or SFU slot whose register has a complete ALU word staged
behind it gets the head start of 3 in the rank that the arbiter sees (and so
the last-cycle test at rank 10), a place in the ALU-first tier while three ALU
words are staged, and the ``op_ready`` term of a leading partly masked ALU
word (``alu_merge_lead``). The staging module, the 3-cycle and 7-cycle
latencies and every other rule are unchanged.

Single-task runs of ``staging_bounds`` on the copy (``sby``, ``abc bmc3``, one
thread each, five side by side, the final revision from ``make final-rtl`` of
the copy):

.. list-table::
   :header-rows: 1

   * - task
     - depth
     - base
     - final
   * - ``loss_shared``
     - 30
     - steps 0 to 24 clear, step 25 undecided at the 1,500 s limit
     - steps 0 to 24 clear, step 25 undecided at the 1,500 s limit
   * - ``bound_shared``
     - 25
     - PASS, 298 s
     - PASS, 336 s
   * - ``loss``
     - 30
     - steps 0 to 28 clear, step 29 undecided at the 1,500 s limit
     - steps 0 to 28 clear, step 29 undecided at the 1,500 s limit
   * - ``bound``
     - 25
     - PASS, 380 s
     - PASS, 386 s

The step 24 trace is gone. ``loss_shared`` found no loss up to step 24 in
either revision (step 24 alone took about 610 s in each, against 152 s and
175 s for the whole counterexample search before), but neither search reached
depth 30, and ``loss`` stopped one step short of it. The runs were ended by
the time limit of the scratch script (1,500 s a task), which was set too low
for this RTL, where ``loss`` took 1,052 s before. An undecided search is not a
pass, so the trial was not taken. It also left a case open: with the load word's
wait restarting at 0 on completion, an SFU word at a wait of 7 in the same group
still goes ahead of it, and the ALU-first tier is off in that group while it
does. The rule taken is in the next section.

``make bench`` on the copy passed 12 of 12 in both revisions, with
``alu_issue_pct`` at 71.6% in each, unchanged (``BENCH_THREADS=1``).
``make designs-check`` passed, and the reuse latch patch applies to the copy
(``make final-rtl``, the quadrant's later hunks offset by 39 lines, no fuzz).

ALU deadline carried by the absorbing word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We read the step 24 trace of ``loss_shared`` (base) against Bank priority in the
specification. The ALU word for r11 completes at step 17 and asks for its write
with a rank of 3. The urgent reads of an op with three odd sources hold the odd
banks at steps 17 to 19 and the aged reads of two SFU ops at steps 20 and 21.
At step 22 the load word's last beat is in the input register, which holds the
register's write for that cycle, and from step 23 the load word leads with a
wait of 0. The ALU word had a wait of 5 at step 22 and would have reached rank
10, the last-cycle tier, at step 24, the last edge at which its slot could still
be freed for the fourth ALU result. The load word instead ranks 0 behind two
staged SFU words, which take steps 23 and 24. The trial's head start and the
ALU-first tier put it first at step 23, but with its wait restarting at 0 it
reaches rank 10 four cycles after the ALU word would have. The deadline belongs
to the slot that the leading word holds, so the leading word has to carry the
wait as well.

The rule taken, in the specification's Bank priority:

- a word that takes the lead of a register while an ALU word of the register
  stays staged behind it continues the wait of the word whose lead it takes,
  from that word's next value, instead of starting at 0
- a load or SFU word in that place also takes the head start of 3 (and the
  last-cycle test at rank 10), the ALU-first tier and the ``op_ready`` term of a
  leading partly masked ALU word (``alu_merge_lead``), as in the trial

A newer word that takes every thread of the ALU word frees the ALU slot at once
and starts at 0. The first point also covers an ALU word that absorbs an older
ALU word. In the RTL, ``quad_staging`` takes the starting wait of a completing
word on ``finish_wait`` and gives each slot's next wait on ``wait_next``, and
``smrf_quad`` picks the leading word's next wait where a complete ALU word of
the register keeps a thread. The 3-cycle and 7-cycle latencies, the admission
count and every other rule are unchanged. The 8-cycle bound that ``bound`` and
``bound_shared`` check counts the carried wait, which is the stricter reading.

Engines
^^^^^^^

The searches are slow because of the shared registers. Any source may write any
register, so every result beat brings a free 9-bit tag whose equality with every
staged word and every read decides absorption, merges and bypass, and the
solver has to rule out every interleaving of three result streams and the
scheduler over 25 to 30 cycles of the whole quadrant (939 registers and 28,295
AND nodes after folding the 31 assumptions). ``loss`` keeps the sources apart
and is decided far sooner. We tried the engines that ``sby`` offers on
``loss_shared`` (base), one thread each, side by side with up to five other
searches:

.. list-table::
   :header-rows: 1

   * - engine
     - RTL before the change (fails at step 24)
     - changed RTL
   * - ``abc bmc3`` (its own solver)
     - 126 s
     - step 24 cleared at 921 s, step 25 undecided after 42 minutes (stopped)
   * - ``abc bmc3 -c`` (CaDiCaL)
     - 79 s
     - step 24 cleared at 325 s, step 25 at about 26 minutes
   * - ``abc bmc3 -g`` (Glucose)
     - 104 s
     - faster to step 23, step 24 not cleared after 6 minutes (stopped)
   * - ``smtbmc yices``
     - not run
     - step 24 undecided after 8 minutes (stopped)
   * - ``abc pdr``
     - not run
     - no proof after 38 minutes (frames 15 to 17, several thousand clauses a
       frame), stopped; the same on ``loss``
   * - ``abc int`` (interpolation, by hand after ``dc2``)
     - not run
     - no answer in 15 minutes

CaDiCaL decides the same steps about three times sooner, and ``loss`` goes from
1,870 s to 465 s with it, so every ``staging_bounds`` task now runs on
``abc bmc3 -c``. No unbounded engine closed any of the searches.

Runs
^^^^

Single ``sby`` tasks on the committed RTL (``abc bmc3 -c``, one thread each, four
to six side by side, the final revision from ``make final-rtl``). The
shared-register rows are the full depths, now the tasks ``loss_shared_deep`` and
``bound_shared_deep``:

.. list-table::
   :header-rows: 1

   * - task
     - depth
     - base
     - final
   * - ``loss``
     - 30
     - PASS, 465 s
     - PASS, 531 s
   * - ``bound``
     - 25
     - PASS, 315 s
     - PASS, 253 s
   * - ``loss_shared``
     - 30
     - steps 0 to 25 clear (25 at 31 minutes), step 26 undecided after 54 more
       minutes (ended by the memory shortage)
     - steps 0 to 25 clear (25 at 26 minutes), step 26 undecided (stopped to
       free threads)
   * - ``bound_shared``
     - 25
     - steps 0 to 23 clear (23 at 47 minutes), step 24 undecided after 36 more
       minutes (ended by the memory shortage); run again: PASS, 5,966 s (step 24
       alone about 53 minutes)
     - steps 0 to 23 clear (23 at 47 minutes), step 24 undecided after 36 more
       minutes (ended by the memory shortage); run again, stopped in step 23
       to free threads

``loss`` also passed to depth 30 on the old engine (``abc bmc3``), 1,870 s base
and 3,787 s final (of which 38 minutes stopped to free threads).

No search found a fault, and only one full-depth shared-register search was
decided. ``loss_shared`` cleared steps 0 to 25 of 30 in both revisions.
``bound_shared`` passed to depth 25 in the base revision on its second run and
cleared steps 0 to 23 of 25 in the final revision. Each step takes several times as long as
the one before it (``loss_shared``: step 24 about 4.5 minutes, step 25 about 20
to 24, step 26 more than 54), so depth 30 is out of reach of these engines here.
The change made the shared-register searches slower: before it ``bound_shared``
passed to depth 25 in 226 s and 305 s on the old engine. The three runs that
ended on the memory shortage were killed by the kernel, which takes our long
runs first (their OOM score is raised).

The step 24 trace is gone in both revisions. A broken copy,
``absorbed_word_rules_off``, takes both points of the rule out again (the wait
starts at 0 and no load or SFU word gets the ALU rules), and ``loss_shared`` then
fails at step 24 at ``alu_slot_on_start`` in 151 s, as on the RTL before.

What runs where
^^^^^^^^^^^^^^^

``make formal``, which CI runs, searches ``loss`` to depth 30, ``bound`` to depth
25, ``loss_shared`` to depth 25 and ``bound_shared`` to depth 23, all on
``abc bmc3 -c``. In ``make formal`` on the base revision here (``FORMAL_THREADS=2``,
the machine shared) they took 501 s, 284 s, 427 s and 1,495 s, inside
``FORMAL_TIMEOUT`` (now 3,600 s), and the run ended ``FORMAL PASS 23 tasks in
2164 s``. ``make formal-bad`` then passed 11 of 11 broken copies and the mutant
proofs of both revisions. The whole CI run was not timed. The four staging tasks now
take 2,707 s of task time, against about 1,350 s before on the old engine, and
the longest one, ``bound_shared``, sets the formal track's wall time. ``loss_shared`` at depth 25 covers
the step of the old trace. The full depths, ``loss_shared`` to 30 and
``bound_shared`` to 25, are the tasks ``loss_shared_deep`` and
``bound_shared_deep``, which only ``make formal-deep`` runs (``FORMAL_DEEP_TIMEOUT``,
4 hours a task). They were run here only, with the results above. The row
``formal:staging_bounds.loss_shared`` in ``signoff/pending`` is now
``formal:staging_bounds.loss_shared_deep``, with the steps reached, until both
searches are decided. ``make formal-deep`` fails until then, since an undecided
search is not a pass.

The bench case ``rw2_absorbed_alu_word_in_a_busy_odd_group`` (``+test=review``)
drives the trace's shape at the top: a full or group-3-partial ALU result for
odd register r11 of quadrant 0 held in the pipe, three more ALU results released
back to back behind it (the middle two partly masked, for one register), a
partly masked load for r11 whose last beat comes four or six cycles after the
ALU word's, two ALU ops with three odd sources, two SFU ops with odd sources and
two partly masked SFU results for odd registers, at 48 timings. In 8 of them the
load word absorbs the waiting ALU word. It passes on the changed RTL in both
revisions and in the four-state simulator, but it also passes on the RTL
before the change, so it does not show the fault. We also ran 15,000 random
timings of the same traffic in a scratch copy of the bench on the RTL before the
change (five seeds, 311 of them with the absorption), and none failed. In the
timings we traced, the top's ``sfu_rsp_ready`` held the second SFU word after its
first beat until the first word's slot was free, and the admission count dropped
``op_ready`` before the second SFU op of the trace could be taken, so the odd
banks were never busy for long enough. The step 24 trace needs traffic that this
top does not send, as the first loss trace did.

Checks on the committed RTL: ``make bench`` passed 12 of 12 in both revisions
with ``alu_issue_pct`` 71.6 and ``sfu_issue_pct`` 99.8, unchanged, ``make
bench-four-state`` passed 12 of 12, ``make designs-check`` passed (the reuse
latch patch is regenerated for the moved lines, offsets only, and the final
design files do not change).

The quadrant's sign-off with ``--only design,bench,coverage,mutants`` (``-j 3``)
ends SIGNOFF FAIL in both revisions (``build/so-quad-base``,
``build/so-quad-final``, the same figures in each): design, bench
and coverage pass, with ``bench_alu_issue_pct`` 71.6 and ``bench_sfu_issue_pct``
99.8, and the mutants check fails, 24 of 30 caught in the all-modules draw (80%
against at least 85, 2 more proved equivalent) and 14 of 20 in the control
draw. Two of the six survivors of the first draw are in the new logic: bit 25 of
the kept-thread term of ``finish_carries`` inverted (``smrf_quad.sv`` 677 in the
base RTL), and the condition that picks the leading word's wait stuck at 1 in
the load staging (681), which starts every load word at the wait of load slot 6. Both change only
the order of staged accesses. A scratch copy of the quadrant with the second
mutant passed ``test=review`` (with the new case), ``review2``, ``workload``,
``masks``, ``latency`` and two random runs, so no bench run sees either at the
ports, for the reason given for the bench case. The other four lie in the
collector's grant-edge count (``quad_collector.sv`` 120), the serializer's lane
send (``quad_serializer.sv`` 184) and the pair terms of ``at_least`` in the
admission count (985, as before). No test catches them yet, and the check stays
failed. The first final run was killed by the kernel on the memory shortage and
was run again.

Terms that hold ALU issue
^^^^^^^^^^^^^^^^^^^^^^^^^

To see where the workload's ALU issue goes (71.6% since the admission rules of
47fa54d, 83.1% before them), a scratch copy of the bench counted, on the
committed RTL, the cycles in which quadrant 0's scheduler offered an ALU op and
``op_ready`` was low, with the ``op_ready`` terms of the cycle before
(``test=workload``, 424 such cycles; a cycle can have several terms):

.. list-table::
   :header-rows: 1

   * - term
     - cycles
     - cycles as the only term
   * - three accesses owed in a group (``owed_three``)
     - 247
     - 40
   * - partly masked ALU beat at the port or being assembled (``alu_merge_early``)
     - 154
     - 66
   * - two ALU words staged (``alu_words_two``)
     - 152
     - 7
   * - leading partly masked ALU word (``alu_merge_lead``)
     - 129
     - 13
   * - a leading word has waited (``write_waiting``)
     - 57
     - 14
   * - SFU read slot (``sfu_read_slot_needed``)
     - 44
     - 32

The owed-access count and the partly masked ALU terms hold ALU issue most, and
most refused cycles have more than one term, so no single term's removal gives
back the 11.5 points. No new rule was tried against the searches in this pass,
so the floor of 75% stays an open row.

What the proofs leave out
-------------------------

The proofs cover control only. Read data, write data and the bypass select
are not checked here. The quadrant proof gives the scheduler and the result
inputs free values, including traffic the interface does not allow, which only
widens what is proved. It does not prove the 7-cycle operand bound, the 8-cycle
bound on a staged word (searched to depth 25 only), the range of the quadrant's
outstanding ALU result count or the clock-gate controllers, which the bench
asserts. The assertions
written inside the RTL modules are removed from these runs. In the final
revision ``sfu_sender_credits`` leaves the sender's new ``op_reuse`` input
unconnected (a warning from the reader), which no credit depends on.

Protocol models
---------------

``make model`` runs two Murphi models with rumur (Debian's package, installed by
the script if missing) and compiles the generated C with ``-O2 -mcx16``. Idle
fields are undefined. The runs are listed in ``protocol/model_runs.txt`` and
each must finish within 300 s.

``credit_links`` models the three credit links as messages between two
quadrants, the SFU partition, the SFU pipe and the memory pipe. A beat or a
credit that arrives where its receiver does not expect it is an error. It
checks that every credit loop is conserved, that every SFU op returns exactly
once, across core resets that the pipes must drain, and that the block can
always drain to idle (a liveness property). Deadlock is checked as a state with
no enabled rule.

``writeback`` models one lane of a quadrant cycle by cycle: both bank groups,
registers r0 (data tracked) and r1, two collectors, ALU, SFU and load results
with two staging slots each, the bank priority, absorb-then-merge, bypass and
the final revision's reuse latch. Absorb-then-merge comes in two forms. In the
specification's form a completing word copies the older word's threads and the
older word is dropped. In the RTL's form (``KEEP_OLDER``) the older words stay
behind the newest, give up the threads it brings and lose the lead, merge data
lands in the threads that no staged word holds, and the leading word's write
takes every staged word of the register in one access. Each thread is one bit and a register has two
threads. Every operand is checked against the values that the read-after-write
and write-after-read windows allow, and every bank write against the newest
value of its register. The 8-cycle bound on a staged word and the 8-edge bound
on a read stand in for deadlock, since an edge is always enabled.

Results of ``make model`` at 5ff2f84, 3 threads, 12 min 1 s in all on a
shared machine (load average about 20):

.. list-table::
   :header-rows: 1

   * - run
     - setting
     - result
     - states
     - time (s)
   * - ``credit_links``
     - as written
     - pass
     - 2,285,224
     - 121
   * - ``writeback_final``
     - registers in different groups, reuse latch
     - pass
     - 4,794,655
     - 146
   * - ``writeback_final_one_group``
     - both registers in one group
     - pass
     - 4,315,815
     - 138
   * - ``writeback_base``
     - no reuse latch
     - pass
     - 934,030
     - 29
   * - ``writeback_final_keep_older``
     - the RTL's form of absorb-then-merge
     - pass
     - 4,814,104
     - 159
   * - ``credit_pipe_keeps_returns``
     - SFU returns straddle a core reset
     - fails: every SFU op returns exactly once
     - 206
     - 0
   * - ``credit_absorb_keeps_credit``
     - a word taken over by a newer one keeps its credit
     - fails: load credits conserved
     - 246
     - 0
   * - ``writeback_latch_without_staging``
     - a latch hit ignores the staged words
     - fails: operand outside the window
     - 424,325
     - 11
   * - ``writeback_keep_older_latch_without_staging``
     - the same in the RTL's form
     - fails: operand outside the window
     - 427,627
     - 11
   * - ``writeback_bypass_off``
     - reads ignore staging
     - fails: operand outside the window
     - 509,957
     - 13
   * - ``writeback_absorb_off``
     - a completing word leaves the older word in place
     - fails: two staged words for one register
     - 20,332
     - 1
   * - ``writeback_one_credit_per_edge``
     - at most one slot of a source freed per edge
     - fails
     - 83,442
     - 1

The last run is a rule of the first plan, not a fault. The model shows that two
slots of one source can free in the same edge, for example a partly masked load
word written in the edge in which a newer load word with an all-zero mask is
dropped. Credits of one source must therefore queue, as ``owed_q`` in
``quad_staging`` does. Every failing trace was turned into a bench case.

The first run of the RTL's form failed, and the fault was in the model. Its
bypass laid only the last matching staged word over the bank row, which was
enough while a register had one staged word. With two, a read of r0 took the
load word's thread and lost the SFU word's. The bypass now lays every staged
word of the register over the row, as ``quad_bypass`` does.

What the models leave out
-------------------------

Both models are cut to fit 300 s. The write-back model offers at most three
ops and two result words in a run. With three words it had explored 11.3
million states after 300 s and was stopped. The credit model has two quadrants,
two op credits instead of 16, two pipe ops and two beats on a link, and its
ready terms are combinational where the RTL registers them.

The write-back model gives every source two staging slots (the RTL's ALU staging
has three) and has no reset. In the RTL's form the model also holds a
register's write while a newer word of it completes, as the RTL does. Without
that rule the model still passed (4,814,811 states), because the model's
completion sees a write of the same edge, which the RTL's registered tag
matches do not. The reuse
latch is cleared when a word of its register is written, and a latch hit takes
the staged threads over the latch, as in the RTL. The specification's second
clear, when a word completes in staging, is not modelled.

The model's writer had to fix some values that the specification leaves open:

- A staged word goes ahead of reads once it has waited 4 edges, so that it
  reaches its bank within 8. An SFU read outranks ALU reads once it has waited
  5 edges.
- Words of one register that complete in the same edge are ordered load, SFU,
  ALU, with the ALU word the newest.
- A word whose mask is still all zeros after taking over older words is dropped
  when it completes.
- ``op_ready`` drops while an SFU op holds a collector, while staged words owe
  three or more accesses in a group, or while a complete word waits for its
  grant. From the staging change (``READY_RULE`` 3) it also drops while a partly
  masked ALU word leads or is being assembled. With that rule
  ``writeback_final`` passed (4,171,791 states, 183 s on 2 threads) and
  ``writeback_base`` passed (827,634 states, 34 s). The other runs of
  ``make model`` were not repeated. With
  ``op_ready`` following the free collectors alone, the write-back model (as
  first committed in d0281a5, with results to one register at least 4 edges
  apart) had reached 10.2 million states without an error after 294 s and was
  stopped, so that rule is undecided.

In the credit model, ready from the target quadrant's credits alone also passed
(2,434,149 states, 116 s). The rule that every quadrant must hold a credit is
there because ``mem_ld_ready`` and ``sfu_rsp_ready`` come from registers and
cannot see the tag of the beat they accept.

Commands
--------

.. code-block:: sh

   make formal [REVISION=final]       # 23 tasks, about 36 minutes on 2 threads
   make formal-deep [REVISION=final]  # the two full-depth shared-register searches, hours each
   make formal-bad [REVISION=final]   # 11 broken copies
   make model                         # 12 runs, 8 to 12 minutes, outside CI

Listed misses in the proof runs
-------------------------------

``make formal`` fails on any task that does not pass, except one that fails
with a counterexample and has a row ``formal:NAME.TASK`` in ``signoff/pending``:
it is printed as a listed miss and the run ends ``FORMAL OPEN`` with exit 0. A
listed task that passes fails the run, so that its row is removed, and a listed
task that times out or errs fails as any other. The rule was tried with a
stand-in for the prover that reports a fixed status: a failing task with its row
gave ``FORMAL OPEN`` and exit 0, the same task without the row ``FORMAL FAIL``
and exit 1, and a passing task with a row ``FORMAL FAIL`` and exit 1. The
listed miss ``staging_bounds.loss_shared`` is gone with the rule of ALU deadline
carried by the absorbing word, so a counterexample on that task fails the run
again (the same stand-in, reporting a failure for it, gives ``FORMAL FAIL`` and
exit 1 without the row). ``make formal`` runs the default tasks of each file
(``sby --dumpdefaults``), ``make formal-deep`` the others.
