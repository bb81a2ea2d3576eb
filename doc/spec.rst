SM register file and operand collector
======================================

The block ``smrf`` is the register file and operand collector of one streaming
multiprocessor. It holds the registers of 16 warps for four quadrants of eight lanes,
gathers up to three operands for each warp instruction and feeds them to four ALU pipes
and one shared SFU pipe. It also takes results back from the ALU pipes, the SFU pipe and
the memory pipe and writes them into the banks. The block is built on ASAP7 at 1.40 GHz
and placed 48 times on the chip, so it is hardened once, with its pins, abstract and
timing views.

What is seen at the ports, including the ring-accessible registers, is specified in the
*Interface of the SM register file* and is not repeated here.

Levels and names
----------------

The block has three levels. One hardened quadrant serves all four quadrant instances.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - contents
     - cells (estimate)
     - layers
   * - quadrant partition
     - ``smrf_quad``
     - ``u_quad0`` to ``u_quad3``
     - 16 banks, collectors, bank arbiter, serializer, write-back staging
     - 75,000 each
     - M1 to M5
   * - SFU partition
     - ``smrf_sfu``
     - ``u_sfu``
     - 16 FIFO macros, round-robin arbiter, credit links
     - 22,000
     - M1 to M5
   * - top
     - ``smrf``
     - \-
     - load return, register ring, clock-gate roots, reset synchronizers
     - 25,000
     - M1 to M7

The cell counts are placed cells and are estimates until synthesis. The final revision
adds about 8% to the quadrant.

.. list-table::
   :header-rows: 1

   * - item
     - name
     - value
   * - core clock
     - ``core_clk`` on port ``clk``
     - 714 ps in mode ``func``, 10 ns in mode ``shift``
   * - ring clock
     - ``ring_clk`` on port ``ring_clk``
     - 10 ns, asynchronous to ``core_clk``
   * - modes
     - ``func``, ``shift``
     - ``shift`` runs both clocks at 100 MHz with ``scan_en`` at 1
   * - uncertainty
     - every clock and mode
     - 21 ps setup, 8 ps hold
   * - resets
     - ``rst_n`` (core), ``ring_rst_n`` (ring)
     - active low, asserted asynchronously, released through a synchronizer
   * - sizing parameter
     - ``NUM_COLLECTORS``
     - 3 planned, 2 accepted after trial synthesis
   * - revisions
     - ``base``, ``final``
     - the final revision adds the operand reuse latch
   * - workload figures
     - ``FIGURE alu_issue_pct``, ``FIGURE sfu_issue_pct``
     - at least 75 each, the floor for two collector units

The workload figures come from the testbench run ``+test=workload``, which keeps one ALU
op waiting at every quadrant's scheduler, offered as soon as the four-edge spacing
allows, each with all three sources enabled, as the requirements state the issue rate.
One SFU op with one source is offered every 4 cycles, to the quadrants in turn. The ops
use warps 0 and 1, and their registers are drawn at random, except that a quarter of the
ops take all of them from the even bank group, and a destination is taken only while no
result of another source is in flight to it. One op in eight writes a partly masked
result. The ALU pipe returns each beat 6 cycles after its operand beat, the SFU pipe
returns a result 8 to 24 cycles after the op's last beat, and one load of a whole
register arrives every 24 cycles. ``alu_issue_pct`` counts the ALU ops taken in 1,600
cycles against one per quadrant every 4 cycles, and ``sfu_issue_pct`` the SFU ops
against one every 4 cycles. Both revisions give 71.8 and 99.8 (``make bench`` at
e5b62d1, and the sign-off command's bench check of the top).

Timing is closed at SS, 0.63 V, 100 C with 5% OCV, and hold is also checked at FF.
Sign-off has one configuration for each level, each with the two revisions as variants.

Data layout
-----------

Thread ``t`` of a warp lives in lane ``t mod 8``, in slot ``t div 8`` of that lane's
128-bit word. A word therefore holds one register of four threads of the lane, with
thread ``8g + l`` on bits ``[32g+31:32g]`` of lane ``l``'s word. Slot ``g`` of all eight
lanes is thread group ``g``. The ALU pipe, the SFU pipe and the load return all move one
thread group (8 x 32 bits) per cycle, so a warp register takes four cycles.

Each lane owns two banks of the kit's ``fakeram_256x128``, behind the wrapper
``rf_bank``. Register ``r`` of warp ``w`` is in the even bank when ``r[0]`` is 0 and in
the odd bank otherwise, at row ``{w, r[4:1]}``. The 256 rows of the two banks hold the
512 registers (16 warps x 32) of the lane's four thread columns. A quadrant has 16 banks
and the block 64. For example, r7 of warp 5 is in the odd banks at row ``{0101, 0011}``,
that is row 83, and thread 19 of it is in lane 3, bits ``[95:64]``.

All eight lanes of a quadrant read or write the same row in the same cycle. The arbiter
therefore sees two bank groups, even and odd, each with one access per cycle, and
register parity alone decides the group.

Quadrant partition
------------------

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - op input register
     - captures the scheduler op. ``op_ready`` comes from a register that is set for the
       next edge only if an op of either kind taken there keeps its bounds
   * - collector allocator
     - gives each accepted op a free collector and enters its read requests
   * - bank arbiter
     - grants one access per bank group and cycle, and loads the per-lane address
       registers
   * - collectors (``NUM_COLLECTORS``)
     - three 1,024-bit operand slots each, held per lane next to that lane's banks
   * - serializer
     - a 12:1 select per lane and operand bit (three collectors, four groups) in each
       lane's channel, so only 96 bits a lane travel to the outer edge
   * - write-back staging
     - per lane and per source: three word slots for ALU results and two each for SFU
       results and loads, each holding a word being assembled or a complete word waiting
       for its bank
   * - SFU operand sender
     - sends the four beats of an SFU op on the SFU operand link under FIFO credits
   * - activity tracking
     - drives ``active`` for the clock-gate controller at the top
   * - reuse latch (final revision)
     - per lane and bank: the last word read, its row and a valid bit

The per-lane address registers are kept as separate registers and must not be merged by
synthesis, because each one drives the macro pins of one lane only.

ALU op pipeline
~~~~~~~~~~~~~~~

An ALU op with no conflict moves as follows, counted from the edge that accepts it.

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - 0
     - op captured in the input register (valid and ready)
   * - 1
     - collector allocated, read requests enter the arbiter
   * - 2
     - arbiter grants, per-lane address registers loaded
   * - 3
     - banks sample the first read of each group
   * - 4
     - first reads captured straight into the collector, banks sample the second
   * - 5
     - second read captured, collector complete
   * - 6
     - serializer loads thread group 0 into the ALU output register
   * - 7 to 9
     - groups 1 to 3 follow, one per edge

The operand latency limit is edge 7 for group 0, so one edge is spare. It covers a third
read in one group or a write that takes a bank cycle. For example ``FFMA r2, r4, r6, r9``
reads r4 and r9 at edge 3 and r6 at edge 4, and its group 0 is loaded at edge 6.
``FFMA r2, r4, r6, r8`` has all three sources in the even group, reads at edges 3, 4 and
5, and loads group 0 at edge 7. An op with one read in its busiest group loads group 0 at
edge 5, and an op with no source enabled at edge 2. The bound holds for all accepted ops,
because the quadrant drops ``op_ready`` for an issue slot in which it could not keep it.

A collector is busy from edge 1 until the serializer loads its group 0 at edge 6. The
serializer keeps the op's header for groups 1 to 3, so the collector can take the next op
from edge 7. With one ALU op every four cycles, an op that loses a bank cycle to a third
read in one group or to a write keeps its collector to edge 7, and the next op can find
both collectors busy. The requirements accept a floor of 75% at two collectors.

SFU op path
~~~~~~~~~~~

An SFU op reads its one source like any op, at the lowest bank priority until it has
waited 3 cycles (see Bank priority). Once the
word is in its collector, the SFU operand sender sends it as four beats of 256 bits,
groups 0 to 3 on consecutive cycles, and only while it holds a FIFO credit (taken at
group 0). The scheduler may interleave ALU and SFU ops, and one of each can be in flight.
The SFU op then waits in its quadrant's FIFO in ``u_sfu`` until the arbiter sends it on
``sfu_req``. Its result comes back through ``u_sfu`` on the quadrant's SFU result link
and is written back like any result.

Bank priority
~~~~~~~~~~~~~

Each bank group grants one access per cycle, in this order:

1. an ALU collector read whose op has no spare grant edge left in that group
2. an SFU read that has waited 3 cycles
3. staged words: first a word that has waited 7 cycles or more, then ALU words while three
   ALU words are staged, then the rest by rank
4. other ALU collector reads, oldest op first
5. other SFU reads, oldest op first

From allocation an ALU op has three grant edges in each bank group for its reads. The
collector asks for one source per group at a time, and marks its request urgent once the
reads it still needs fill the edges it has left, so an urgent read always meets the 7-cycle
operand bound. Staged words go by rank, which is their wait in cycles with a head start of
3 for ALU words (ALU results have no back-pressure). Ranks of 6 and more go first, then
ranks of 3 and more, then the rest, and the lowest slot first within a tier. The slots are
numbered ALU (0 to 2), SFU (3 and 4), then load (5 and 6), so at equal tier an SFU word goes
ahead of a load word. The wait counts the cycles in which a leading word asks for the bank
and is not granted, and it restarts at 0 when its merge read is granted. A word that takes
the lead of a register with an ALU word staged starts from the wait of the word it takes the
lead from (see the end of this section).

A word whose wait is 7 or more (rank 10 or more for an ALU word) goes ahead of every other
staged word of its group, because a younger word of a lower slot could otherwise take the
last cycle of its bound. The test is 7 or more, not exactly 7, so a word that misses that
cycle stays first. Two such words of one group are taken lowest slot first, and the ALU-first
rule is off in a group while it has one. The second of two words that reach a wait of 7 in
the same cycle is granted at 8 at the earliest, past its bound, so the admission rule below
has to keep two words of a group from waiting that long together. The bound search of the
staging (depth 25) found no such case.

SFU ops carry no operand latency bound, so their reads normally take only slots that no
ALU read or write needs. A flood of ALU traffic could then starve an SFU read, and the
read would return a value written long after the op was accepted. We bound it. Each
source of an op accepted at edge ``e`` is sampled from its bank, or taken from staging,
no later than edge ``e + 8``. An SFU read that has waited 3 cycles outranks all but urgent
ALU reads. The testbench asserts both bounds on all ops.

An SFU op with a read keeps out only the one ALU issue slot that its read may need.
``op_ready`` is low for the issue slot three edges after such an op is accepted, and while
two SFU reads wait, or one waits and another SFU op with a read is held. The SFU op credit
from ``u_sfu`` is counted one edge after it arrives.

The quadrant also holds ``op_ready`` low for an issue slot when the staged words of a group
still owe three or more bank accesses (one for a word whose mask is full, two for one that
needs a merge read), when a complete word has waited a cycle for its grant, or when two
ALU words are staged, counting a word whose group 0 has just arrived. A word still being
assembled counts from the cycle in which its group 0 beat is in the quadrant's input
register, with one access, or with two once a beat of it, taken or in the input register,
leaves out a thread. New ALU reads then leave the banks to the staged words, so that each
bank access of a staged word (its merge read, then its write) is granted within 8 cycles
of its request.

ALU results have no back-pressure, so an ALU word has a stricter rule. There are three ALU
slots and results come at least four edges apart. If word W completes at edge ``c``, the
next two results (X at ``c + 4`` and Y at ``c + 8``) take the other two slots, and the
next-but-two result Z has its group 0 beat taken at ``c + 9``. W's write must therefore be
granted by the cycle that ends at edge ``c + 8``, since a slot is free from the edge after
its write grant. A partly masked ALU word needs a merge read and a write, two edges apart,
within these eight edges.

``op_ready`` is therefore also low while such a word leads its register, and while it is
assembled, from the cycle in which its first partly masked beat is on ``alu_res_*``. Take
that beat entering the input register at edge ``E``. The port term enters ``op_ready``'s
register at ``E``, so the first op it refuses is the one at ``E + 1``. The op at ``E`` was
admitted on the state of the cycle before ``E - 1``, before the ALU drives the beat, and
ALU results have no early wake. Its urgent reads come two to four edges later. It is
covered by the count of owed accesses in that earlier cycle:

- if the partly masked beat is group 3, the word has been assembled since ``E - 2`` and
  counts as owing one access
- if it is group 2, the word's group 0 beat is in the input register in that cycle, and a
  group 0 beat in an input register counts as a word owing one access (the term that
  closed the loss search, "Proofs and protocol models", "Admission rule for the loss")
- if it is group 1 or 0, the word completes at ``E + 3`` or ``E + 4``, at the end of the
  op's reads or after them

The op at ``E`` is then refused only if its group already owes three accesses. The loss
search of the staging passes with this rule to depth 30 in both revisions ("Proofs and
protocol models", "Admission rule for the loss").

Each partly masked ALU word keeps ``op_ready`` low from ``E + 1`` until its write is
granted. With its merge read granted in the cycle after it completes and its write two
cycles later, that is eight edges for a word partly masked in group 0 and five for one
partly masked in group 3 alone, so one word can take two ALU issue slots. With this rule
the workload's ALU issue (Levels and names) stays under the floor of 75%, which is an
open item.

An ALU word can also lose the lead to a newer word of its register, which absorbs it. The
ALU word then keeps its slot until the newer word's write, so the newer word carries the
ALU word's deadline of eight edges and takes the ALU rules with it:

- its wait continues from the wait of the word whose lead it takes, instead of restarting
  at 0, while an ALU word of the register stays staged behind it
- a load or SFU word in that place also takes the head start of 3 in its rank (and so the
  last-cycle test at rank 10), a place in the ALU-first rule, and the ``op_ready`` term of a
  leading partly masked ALU word

A newer word that takes every thread of the ALU word frees the ALU slot at once and starts
its wait at 0, as any other word does. The wait still restarts at 0 at the newer word's
merge grant, after which the ``op_ready`` term covers its write, as it does for a partly
masked ALU word. The 8-cycle bound of the newer word's access counts from the request of
the word whose lead it took, which is stricter than from its own.

Take an ALU word for r11 that completes at edge ``c`` and waits behind urgent and aged reads
of its group, and a partly masked load for r11 whose last beat reached the block's ports
four cycles after the ALU word's, so that it completes at ``c + 6``. Without these rules the
load word led r11 with a wait of 0 and a rank of 0, two staged SFU words of the group went
ahead of it, and the fourth ALU result found no free slot. That is the case that the
loss search with registers shared between the sources found ("Proofs and protocol models",
"Staging search with shared registers"). With them the load word leads with the ALU word's
wait of 6 and a rank of 9, which is the first tier, and it reaches rank 10 in the cycle in
which the ALU word itself would have. The same holds for an ALU word that absorbs an older
ALU word of its register.

Write-back
~~~~~~~~~~

Every result beat carries an 8-bit thread mask, so a complete word (four beats) has 32
mask bits. The banks have no write mask, so a word that does not write all 32 threads is
merged with the old row before it is written.

Staging follows the absorb-then-merge rule. When a staged word completes, it first
absorbs any older staged word for the same register, from any of the three sources. It
takes the lead for that register, and the older words stay behind it, so that the
threads that its mask leaves out come from the newest older word that holds them. Only
then, if the masks of all the register's staged words together are still not all ones,
the lead reads the bank row in a free slot of its group and merges over it. All staged
words of the register are then written together in one access. A merge is therefore
always over the newest older value, and a partly masked word costs one extra bank read.
A word that completes with an all-zero mask writes nothing and takes the lead from no
older word.

For example, take a load to r4 with mask 0x0000FFFF completing at edge 10, and an ALU
result to r4 with mask 0xFFFF0000 completing at edge 14 before the load word has reached
its bank. The ALU word takes the lead. Together the two words hold all 32 threads, so
there is no merge read, and both are written in one access, threads 0 to 15 from the
load word and 16 to 31 from the ALU word.

Writes to one register take effect in the order in which they complete in staging, and
two words that complete at the same edge are ordered load, then SFU, then ALU, so the
ALU word is the newest. Load
and SFU result beats reach staging two edges later than an ALU beat that arrives at its
port in the same cycle, because they pass two registers on the way (the south-edge and hop
registers for loads, the south-end and link registers in ``u_sfu`` for SFU results).
Completion order can therefore differ from port arrival order for results less than four
cycles apart, which is why the interface leaves their order free.

A collector whose source is in staging takes it from there. Where the staged word is
partly masked and not yet merged, the collector takes the bank row and overlays the
staged threads, which gives the same value as the merge. A result whose last beat
arrives at edge ``t`` is read by all ops accepted at ``t + 3`` or later. An op accepted
earlier reads, for the whole register, either the old or the new value, and the reference
model accepts both.

A complete word's merge read is granted within 8 cycles of its request, and its write
within 8 cycles of the write request that follows the merge data, by the priority and
the admission rule in Bank priority. A partly masked word can therefore take up to
about 16 cycles from completing to its write. The interface gives the bound that this
sets on a load or SFU result slot's return. Because of this bound, ``mem_ld_ready`` and ``sfu_rsp_ready`` wait
at most a few cycles for a free staging slot.

Reuse latch
~~~~~~~~~~~

The final revision adds one latch per lane and bank. It holds the last word read from the
bank, its row and a valid bit. A source with its reuse bit set skips the bank read when
the latch holds its row. A write of the register to its bank invalidates the latch, and
until then the staged threads of that register are laid over the latch's word exactly as
over a bank read. The latch therefore cannot supply a value older than the
read-after-write rule allows. The latch changes only how often the banks
are read. It lands on the collector input select and on the arbiter's request terms.

SFU partition
-------------

``u_sfu`` holds one operand FIFO per quadrant. Each FIFO is four ``fakeregfile_64x64``
macros behind the wrapper ``sfu_fifo_ram``, with both macro clocks on the core clock.
Macro ``i`` holds bits ``[64i+63:64i]`` of a beat, so the four macros together hold 64
beats of 256 bits, which is 16 ops. Beat ``b`` of the op in entry ``k`` is at address
``4k + b``. A 16-entry header FIFO in flops holds each op's opcode, warp, destination
and four group masks.

Beats from a quadrant are registered at the partition edge and written one per cycle at
the write pointer. An op counts as waiting once its group 3 beat is written. The
round-robin arbiter picks a quadrant that has a whole op waiting and sends its four beats
back to back on ``sfu_req``. The beats pass through a three-entry buffer at the south end,
which lets the macros be read without looking at ``sfu_req_ready`` and still sustains one
beat per cycle. The quadrant gets its op credit back when the op's last beat has been
read.

The macro model reads unknown data when a read and a write meet on one address in one
cycle, so the FIFO must not let them meet. It cannot, because an address is written only after
its old op has been read and its credit has gone back to the quadrant, and it is read only
after its op's last beat has been written. An assertion in the wrapper checks it.

Credit links
~~~~~~~~~~~~

All credits are one-cycle pulses from a register, one pulse per credit.

.. list-table::
   :header-rows: 1

   * - link
     - sender holds
     - initial credits
     - credit returned when
   * - SFU operands, quadrant to ``u_sfu``
     - quadrant
     - 16 ops per quadrant
     - the op's four beats have left the FIFO
   * - SFU results, ``u_sfu`` to quadrant
     - ``u_sfu``
     - 2 words per quadrant
     - a word leaves the quadrant's SFU staging
   * - loads, top to quadrant
     - top
     - 2 words per quadrant
     - a word leaves the quadrant's load staging

The sender of SFU results or loads takes a credit at group 0 and starts a new register
only when it holds a credit for that quadrant. The four beats of one register are not
interleaved with another register on the same link, and gaps are allowed.
``sfu_rsp_ready`` and ``mem_ld_ready`` are high only while all quadrants hold a credit,
so a whole register always has space wherever its tag points.

Result return
~~~~~~~~~~~~~

``sfu_rsp`` beats are captured in a register at the south end of ``u_sfu``, then in a link
register at the partition edge facing the quadrant named in the tag. The quadrant's wake
(``q<q>_res_wake``) comes from the first of these, one edge before the link register
loads.

Top level
---------

Load return
~~~~~~~~~~~

``mem_ld`` beats are registered at the south edge on the top's free-running clock and
sent to the quadrant named in the tag through one register hop, placed near that
quadrant's inner edge. ``mem_ld_ready`` comes from a register. The top keeps two load
credits per quadrant.

Ready rule
~~~~~~~~~~

Every ready and credit at a block port is driven from registers, and no path runs from an
input port to an output port. ``sched<q>_op_ready`` is the quadrant's registered
``op_ready`` ANDed with the registered root state, and ``sfu_rsp_ready`` is formed in the
same way from ``u_sfu``.

Register ring
~~~~~~~~~~~~~

The ring node runs on ``ring_clk`` near the north edge. It forwards packets that are not
for this block after one ``ring_clk`` cycle and serves the block's registers, which
are listed in the *Interface of the SM register file*, section Register ring.

A local access crosses into the core clock by a four-phase request and acknowledge
handshake:

1. The ring side holds the address, write flag and data stable and raises the request.
2. The core side sees the request through a two-flop synchronizer, performs the access,
   holds the read data stable and raises the acknowledge.
3. The ring side sees the acknowledge through a second synchronizer, captures the data,
   sends the response and drops the request.
4. The core side drops the acknowledge, and the ring side sees it low before it starts
   another handshake.

The address, data and read data cross without synchronizers. They are stable for at least
one cycle of the receiving clock before the synchronized control samples them, and the
constraints bound them with a maximum delay.

While the core is in reset (a flag synchronized into ``ring_clk``), or while the previous
handshake is still returning to idle, a local request is answered at once with status 1
and has no effect. The core therefore cannot hold up ring traffic. ``ring_in_ready`` is
low while the ring node is in reset and while a local access is in its handshake.

Clock gating
------------

Roots
~~~~~

Each quadrant and ``u_sfu`` has a clock-gate root, one ``clock_gate`` wrapper around
the kit's ICG cell with its test enable on ``scan_en``. The five roots and their
controllers sit near the die centre, in the channels beside ``u_sfu`` where the quadrant
rows meet, since ``u_sfu`` itself covers the centre. Below the roots,
synthesis gates the wide held registers (collectors, staging and reuse latches) with clock
gates instead of hold muxes.

Gating rules
~~~~~~~~~~~~

The top has one controller per partition, on the free-running core clock. Its
``root_open`` register drives the root's enable.

* ``root_open`` is forced to 1 while the partition's reset is asserted and for 4 cycles
  after its release, and while ``CTRL`` bit 4 (gating enable) is 0.
* Otherwise the root stays open while the partition's ``active`` is high or any of its
  wake terms is high, and closes after 4 consecutive idle cycles.
* A partition never receives a beat while its root is closed.

.. list-table:: Wake terms
   :header-rows: 1

   * - partition
     - wake term
   * - quadrant q
     - ``sched<q>_op_valid`` at the port, registered
   * - quadrant q
     - a load beat for q in the south-edge register (its wake is registered with it)
   * - quadrant q
     - ``u_sfu``'s ``q<q>_res_wake``
   * - ``u_sfu``
     - any quadrant accepting an SFU op at its port (valid, ready and ``op_unit`` at 1)
   * - ``u_sfu``
     - ``sfu_rsp_valid`` at the port
   * - ``u_sfu``
     - any quadrant's ``sfu_opd_valid`` or ``active``

A wake term must reach the ICG no later than the edge at which the partition's first
input register captures the data, and it must come from a register that is clocked at
that time. Take a load beat for quadrant 2 that is captured at the south edge at edge
``e`` together with its wake. ``root_open[2]`` rises at ``e + 1``, the ICG passes edge
``e + 2``, and that is the edge at which ``u_quad2`` captures the beat from the hop
register. A partition's first capture stage after a closed period depends on no earlier
partition state.

A quadrant's ``active`` is high while it holds any op, staged word or outstanding ALU
result, while a credit that it owes is not yet returned, or while it holds fewer than 16
SFU FIFO credits. ``u_sfu``'s ``active`` is high while it holds any op or result, or
while it holds fewer than 2 result credits for some quadrant. A root therefore stays open
until all transfers and credits in either direction are complete.
``STATUS`` shows the five root states.

Why a reset forces the roots open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every partition flop resets synchronously, so a partition whose root is closed would not
see its reset at all. Forcing the root open while the partition's reset is asserted, and
for 4 cycles after its release, lets all partition flops take the reset and lets the
first cycles after release run with a clock.

Clocks and latency plan
-----------------------

``core_clk`` enters on the north edge and is distributed by the top to the five roots
and to the top's registers. The plan gives each partition's tree 200 ps of insertion at
SS behind its clock pin. Partition trees shows that the present outlines cannot reach
it, and no tree built so far reaches it. The top balances its registers to the
partitions' registers, so the mean clock arrival that the port budgets count from also describes the
partitions' port registers. Without this, each input with a 0 ps minimum delay would
need about 200 ps of hold buffering.

The banks' inputs need 50 ps of hold at all corners, and the kit has one bank view for
all corners. We meet most of it by clocking the banks up to 50 ps ahead of their
lane's registers, which the read path gains and the address path can spare, and leave the
rest to hold repair. The alternative, about five delay buffers on each of the 2,208 bank
inputs of a quadrant, would cost about 800 um2 per quadrant.

``ring_clk`` has a small tree of its own at the north edge and is not balanced to
``core_clk``. Both clocks run at 100 MHz in scan shift.

Partition trees
~~~~~~~~~~~~~~~

A partition's insertion cannot be less than the way from its clock pin to its
farthest register at the speed of a repeated wire, plus the last stages that
fan the clock out to the registers. At SS the kit's figures give:

.. list-table::
   :header-rows: 1

   * - stage
     - delay
   * - M5 wire with a BUFx12f or BUFx16f every 100 to 120 um (47 to 58 ps a stage)
     - 0.47 ps/um (LVT), 0.41 ps/um (SLVT)
   * - a branch into a lane: BUFx16f into four leaf drivers over 80 um (36 fF)
     - 41 ps (LVT), 35 ps (SLVT)
   * - a leaf: ICGx8DC into about 40 registers and their wire (30 fF)
     - 39 ps (for 40 registers)

The quadrant has 21,539 registers, 19,334 of them behind 311 clock gates of 29
to 64 registers (62 a gate on average, median 64), and 16 bank clock pins. The SFU
column has 59 a gate (5,755 behind 97). The leaf row above is priced for 40, so the
real leaf stage is slower than 39 ps, and the figures below are a floor with no margin.
The quadrant's clock pin is on the inner edge,
and the farthest registers (the ALU port registers on the outer edge and the
south row of lane 4) lie 462 um from it. A root buffer at the pin, a trunk
along the band to the outer lane column and a branch down into the lane take
the clock 405 um, then a branch stage and the leaf, which gives 0.47 x 405 +
41 + 39 = 270 ps with LVT buffers and 240 ps with SLVT. That path has six
stages, about what 9.9 pF of clock pins and some 10 pF of clock wire (the
builder lays 60,000 um) need from the pin's 2.3 fF at a fan-out of four. The
SFU column is a straight run, with its farthest registers 427 um from the pin
and the trunk 400 um down the column, which gives the same 270 and 240 ps.
With the pin's input edge we take 280 ps (LVT) and 250 ps (SLVT) as the least
that trees of these shapes can reach. The plan's 200 ps would need the farthest
register within about 280 um of the clock pin, which the present outlines do not
give.

No tree built so far reaches 250 ps. The quadrant's tree uses SLVT buffers and
leaves of 64 (run CQ2) and gives 328 to 362 ps after the tree and 354 to 402 ps at
global route. At global route its paths to the edge registers read 56 ps worse than
with the builder's own leaves (run CQ1, 423 to 449 ps and 449 to 519 ps), with the
worst end's capture clock about 40 ps before the mean of its group. That loss is
skew at the edge registers, not lost common clock path, since for CQ2 the 5% derates
on the launch and capture clocks together come to at most 0.1 x 402 = 40 ps even
with no common path at all. The routed quadrant recovers it in its ECO (crossing
runs C5 and C6: +3.8 and +0.4 ps). The SFU column's tree is built the same way
(run CS2, 316 to 344 ps after the tree and 364 to 411 ps at global route). Its
credit inputs then miss hold by 4.2 ps at sign-off (S12), but with the builder's
own leaves (run CS1) they missed hold by 16.4 ps and setup by 12.7 ps in the flow
on the same constraints (S13), so that is open with the SLVT tree.

Registers must lie within 30 ps of the mean arrival, inside sign-off's window for
port registers. CQ2 meets this (-16 to +17 ps after the tree, -23 to +25 ps at
global route), and so does CS2 (-13 to +14 ps and -21 to +26 ps).

Top tree
~~~~~~~~

The top's tree has to bring each partition's registers, that is the partition's
clock pin arrival plus the insertion that its timing view gives, within 15 ps
of the mean arrival at the top's own registers. The tree builder balances
by the clock tree delays in the views, so the offset moves with every view and
with the builder's coarse balancing (35 to 70 ps ahead in one run, within 15
ps in the next). To hold it, the top's tree stage measures the offset once the
tree stands, each partition's pin arrival plus its view's clock tree delay
against the mean of the top's core-clock registers, and delays the early side
with buffers: the partitions' clock pins, or the branches that feed only top
registers. The root controllers are top core-clock registers, so the step as
written counts them in that mean and moves them with it, and they are not
clocked ahead of the partitions' registers. Partition port budgets assumes
the opposite, and which of the two the top keeps is open.

The aim is not the mean itself. Balanced to it, every partition's inputs miss
setup at the top (the lower quadrants' scheduler fields the most, then the
south-edge responses into ``u_sfu``), while every partition output keeps 87 ps
or more of setup and the partitions' inputs keep 15 ps or more of hold at FF. A
clock buffer gives back at FF less than half of what it adds at SS, so the
partitions' registers are aimed after the top's: 50 ps for ``u_quad1`` and
``u_quad3``, 25 ps for ``u_quad0``, ``u_quad2`` and ``u_sfu``
(``CTS_OFFSET_LATER``), each within half a buffer step of its aim. The link
between a lower quadrant and ``u_sfu`` then carries a 25 ps offset, against
over 180 ps of setup at the SFU column's link inputs, and the lower quadrants'
``op_ready`` outputs to the scheduler pay the offset.

The top registers that capture south-edge inputs (the load return's ready,
credit and quadrant-select registers, the clock controller's idle count and
root-open registers) hang on tree branches that arrive before the register
from which the input budgets count. The routed ECO clocks each of them that
misses setup later, a delay cell at a time, as far as its outputs' setup and
its D input's hold allow (``flow/scripts/eco_skew.tcl``), and the sign-off
configuration lists them as clock offsets. Moved as groups at the tree instead,
their D pins take hold buffers that the late inputs share.

The gain rests on where the port budgets count from. Sign-off times the top
with the partitions' views, so its reference is the top register nearest the
mean arrival of the top's own 1,637 core-clock registers, and the hand-off SDC
names the same kind of register. Read flat, with every partition register in
the mean, the reference moves about 35 ps later with the partitions, and the
offset then gives the partitions' inputs nothing while the top's registers
lose it: the flat check reads -49.0 ps of setup on the base top P26 and
-100.7 ps on the final top F16, mostly on the SFU column's response registers
(README, "Own checks").
Which reference the SM's clock tree is built to decides which reading holds,
and that is open.

At the measured insertion some of the budgets that rest on these rules go
negative. The figures below are ps at SS, for the kept trees (CQ1 for the
quadrant, CS2 for the SFU column) after the tree and at global route, with the
15 ps tolerance taken against the port. A negative figure is open.

- ``active`` and ``q<q>_res_wake`` have 400 ps outside on the assumption that the
  controllers run about 200 ps ahead. With the controllers ahead by the
  partition's insertion ``I``, that leaves ``714 - 21 - 293 - 15 - I`` for the
  wire and the controller's setup. With the controllers in the top's mean
  instead, the capture is no longer early, and the insertion is paid on the
  controller's path into the root's clock gate, which sits ahead of the
  partition's tree.
- A link between partitions keeps 336 ps inside at each end and 21 ps for the
  channel. A quadrant 15 ps late against ``u_sfu`` 15 ps early takes 30 ps of
  that, and the budget has no term for it. The 15 ps rule names no corner, and
  hold is signed off at FF, where the offsets were not measured.

.. list-table:: Budgets against the measured insertion
   :header-rows: 1

   * - path
     - figure
     - after the tree
     - at global route
   * - quadrant ``active``, controllers ahead by ``I`` (385 - ``I``)
     - wire and setup
     - -38 to -64
     - -64 to -134
   * - ``u_sfu`` ``q<q>_res_wake``, ``active``, controllers ahead by ``I``
     - wire and setup
     - +69 to +41
     - +21 to -26
   * - ``active``, ``q<q>_res_wake``, controllers in the top's mean (400 - 15)
     - wire and setup
     - +385
     - +385
   * - ``root_open`` of a quadrant into its root, controllers in the top's mean
       (714 - 21 - 15 - ``I``)
     - clock-to-output, wire and gate setup
     - +255 to +230
     - +229 to +159
   * - ``root_open`` of ``u_sfu`` into its root, the same
     - clock-to-output, wire and gate setup
     - +362 to +334
     - +314 to +267
   * - links, quadrant to ``u_sfu`` or back (21 - 30)
     - channel
     - -9
     - -9

.. list-table:: Clock figures
   :header-rows: 1

   * - figure
     - target
     - measured
   * - partition insertion at SS
     - 200 ps (plan); about 250 ps is the least these outlines allow
     - missed by every tree. Kept trees, SLVT leaves of 64: quadrant 328 to 362
       ps after the tree and 354 to 402 ps at global route (run CQ2), SFU column
       316 to 344 ps and 364 to 411 ps (run CS2). Not kept, the builder's own
       leaves: quadrant 423 to 449 ps and 449 to 519 ps (CQ1), SFU column 355 to
       395 ps and 421 to 468 ps (CS1)
   * - skew at the registers, SS
     - within 30 ps of the mean
     - quadrant -16 to +17 ps after the tree and -23 to +25 ps at global route
       (CQ2); SFU column -13 to +14 ps and -21 to +26 ps (CS2)
   * - top's registers against the partitions' registers
     - balanced to the same mean arrival, within 15 ps
     - within 15 ps in F6, 35 to 70 ps ahead in the run before it ("The top's
       timing reference and crossing nets, and the fourth pass", "Crossing nets
       of the lower quadrants"). The offset step was run once, in top run T2, on
       views of CQ2 and CS2 after the tree and without wires: partitions 6 to 22
       ps early before it and 3 to 9 ps after it. Routed views have not been read
       by the step in a recorded run, and the insertion grows from the tree to
       global route by about 33 ps (CQ2) and 55 ps (CS2), so T2's offsets do not
       describe a routed top (open)
   * - bank clock lead over lane registers
     - 0 to 50 ps
     - 13 to 44 ps after the tree and 18 to 49 ps at global route (CQ2)

The runs are recorded in "Clock trees of the partitions, final revision".

Resets
------

Each clock domain has a reset synchronizer that asserts at once and releases on the
second clock edge. These two are the only flops with an asynchronous reset. ``rst_n`` is
then registered once per partition, and the fan-out registers release on the same edge
for all partitions. In function mode each partition reset, and the top's own, is the
AND of its fan-out register and the core synchronizer's output, so every reset asserts
at once while the release stays registered. The fan-out registers start at random, and
without the AND a partition would leave reset for its first cycle. In test mode the
fan-out registers are bypassed, and each reset is the AND of the ``rst_n`` port and the
synchronizer's output. The port enters the resets only in test mode. Every other flop
resets synchronously, because the kit's scan flops have no reset pin, so scan shift
cannot disturb a chain.

Core reset alone
~~~~~~~~~~~~~~~~

``rst_n`` returns the core-clock registers to their reset values, all but the ring's
read data register, which keeps the last value read (section Minimum lengths). Ops, collectors, staged
words, result beats in flight and credits are dropped, and the credit counters return to
their initial values. ``CTRL`` and the issue counters are reset. The banks keep their
contents, except that a write in progress may be lost. The roots are forced open. The
ALU, SFU and memory pipes are reset with ``rst_n`` and discard all outstanding returns
before its release, so no return straddles the reset. The ring keeps forwarding, and a
local request is answered with status 1 until the core-in-reset flag clears.

Ring reset alone
~~~~~~~~~~~~~~~~

``ring_rst_n`` clears the ring node and the ring side of the handshake. The packet held
in the node is dropped, and ``ring_in_ready`` and ``ring_out_valid`` are low. The node's
registers clear at the first ``ring_clk`` edge, and until then the two outputs are held low
by the ring synchronizer's output, which falls with ``ring_rst_n``. If a
handshake was in progress, the core side sees the request drop and returns to idle, so a
local write whose handshake had started may or may not take effect. The core keeps
working.

Minimum lengths
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
   * - ``rst_n``
     - 64 ``clk`` cycles and at least 4 ``ring_clk`` cycles
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles

The core reset must clear the core registers and tell the ring side. In core clock
cycles, the synchronizer and the reset of every partition assert at once, ``root_open`` is
forced at the next edge and the ICG passes the second edge. A partition
that distributes its reset through up to two more register stages has all flops in
reset by the fifth edge. The ring side learns of the core reset through a two-flop
synchronizer on ``ring_clk``, which takes up to three ``ring_clk`` edges, and acts on the
fourth. At 1.40 GHz, 4 ``ring_clk`` cycles are 56 ``clk`` cycles, so 64 ``clk`` cycles
cover both with margin. The second condition binds when the clock ratio is lower, as in
scan shift. The same flag covers a pending handshake. The core side drops its
acknowledge in reset, and the ring side, which sees the flag, answers with status 1
instead of waiting. The acknowledge and the flag cross through separate synchronizers,
so the ring side may see the acknowledge first. It then answers status 0 with the read
value, which the core still holds, because its read data register has no reset and
changes only at an access. The pipes must finish discarding their outstanding returns within the
same 64 cycles.

The ring reset must clear the node and leave the handshake idle. The node's request
register takes the reset at the first ``ring_clk`` edge. The core side sees the request
drop through its synchronizer and drops its acknowledge within three ``clk`` cycles,
which is about 2 ns in function and 30 ns in scan shift. The node leaves reset two
``ring_clk`` edges after ``ring_rst_n`` is released, so after 4 cycles of reset it
leaves at the sixth edge at the earliest. By then the acknowledge has dropped in both
modes, and the node's acknowledge synchronizer starts from an idle handshake.

The ready outputs rise within 16 cycles after ``rst_n`` is released, and a transfer
offered in the first cycle after either reset waits for its ready.

Scan
----

The design is full scan with the chains kept inside each partition, stitched by location
after the first global placement.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - ``scan_in``/``scan_out`` bits
     - flops per chain (estimate)
   * - quadrant q
     - 8
     - ``8q`` to ``8q+7``
     - about 2,600
   * - ``u_sfu``
     - 4
     - 32 to 35
     - about 1,700
   * - top, core clock
     - 3
     - 36 to 38
     - about 600
   * - top, ring clock
     - 1
     - 39
     - about 200

Core and ring domains are on separate chains. The two reset synchronizers stay off the
chains, since the kit's scan flops have no reset pin. A chain must not end on a
synchronizer's first stage. The kit's scan flop has only an inverted output, so a chain
can invert its data, and the scan shift simulation expects that. The longest chain takes
about 26 us to load at 100 MHz.

The per-partition reset fan-out registers are on a top chain. Shifting a 0 through one
of them drives that partition's reset low in mid-shift, which is harmless because the
reset is synchronous and, in test mode, the partition takes its reset from the port.

Partition port contract
-----------------------

All partition ports are synchronous to the partition's ``clk``, the gated clock from its
root. ``rst_n`` of a partition is synchronous and active low. Every partition output is
driven by a register or a constant. Field layouts of the control words are those of the
block ports.

.. list-table:: ``smrf_quad`` (parameter ``NUM_COLLECTORS``, 2 to 3, default 3)
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - gated core clock, synchronous reset
   * - ``scan_en``
     - in
     - 1
     - scan enable, also the test enable of the partition's clock gates
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan chains, stitched by the flow (``scan_out`` tied low in RTL)
   * - ``op_enable``
     - in
     - 1
     - quadrant enable from ``CTRL`` (quasi-static), 0 keeps ``op_ready`` low
   * - ``op_valid``, ``op_unit``, ``op_opcode``, ``op_warp``, ``op_dst``, ``op_src0``
       to ``op_src2``, ``op_src_en``, ``op_reuse``, ``op_mask``
     - in
     - as the block port
     - scheduler op
   * - ``op_ready``
     - out
     - 1
     - registered
   * - ``alu_opd_valid``, ``alu_opd_ctrl``
     - out
     - 1, 27
     - as the block port
   * - ``alu_opd_a``, ``alu_opd_b``, ``alu_opd_c``
     - out
     - 256 each
     - operands
   * - ``alu_res_valid``, ``alu_res_warp``, ``alu_res_dst``, ``alu_res_group``,
       ``alu_res_mask``, ``alu_res_data``
     - in
     - 1, 4, 5, 2, 8, 256
     - ALU result beat
   * - ``sfu_opd_valid``, ``sfu_opd_ctrl``, ``sfu_opd_data``
     - out
     - 1, 27, 256
     - SFU operand beat to this quadrant's FIFO in ``u_sfu``
   * - ``sfu_opd_credit``
     - in
     - 1
     - one op left this quadrant's FIFO
   * - ``sfu_res_valid``, ``sfu_res_warp``, ``sfu_res_dst``, ``sfu_res_group``,
       ``sfu_res_mask``, ``sfu_res_data``
     - in
     - 1, 4, 5, 2, 8, 256
     - SFU result beat
   * - ``sfu_res_credit``
     - out
     - 1
     - one SFU staging word freed
   * - ``ld_valid``, ``ld_warp``, ``ld_dst``, ``ld_group``, ``ld_mask``, ``ld_data``
     - in
     - 1, 4, 5, 2, 8, 256
     - load beat from the top
   * - ``ld_credit``
     - out
     - 1
     - one load staging word freed
   * - ``active``
     - out
     - 1
     - registered activity for the root controller

.. list-table:: ``smrf_sfu`` (ports with prefix ``q<q>_`` exist once per quadrant)
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - as for the quadrant
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains
   * - ``q<q>_opd_valid``, ``q<q>_opd_ctrl``, ``q<q>_opd_data``
     - in
     - 1, 27, 256
     - from quadrant q's ``sfu_opd``
   * - ``q<q>_opd_credit``
     - out
     - 1
     - to quadrant q's ``sfu_opd_credit``
   * - ``q<q>_res_valid``, ``q<q>_res_warp``, ``q<q>_res_dst``, ``q<q>_res_group``,
       ``q<q>_res_mask``, ``q<q>_res_data``
     - out
     - 1, 4, 5, 2, 8, 256
     - to quadrant q's ``sfu_res``, from the link register
   * - ``q<q>_res_credit``
     - in
     - 1
     - from quadrant q's ``sfu_res_credit``
   * - ``q<q>_res_wake``
     - out
     - 1
     - high in the cycle before ``q<q>_res_valid`` can rise
   * - ``sfu_req_valid``, ``sfu_req_ctrl``, ``sfu_req_data``
     - out
     - 1, 29, 256
     - to the block port
   * - ``sfu_req_ready``
     - in
     - 1
     - from the block port
   * - ``sfu_rsp_valid``, ``sfu_rsp_tag``, ``sfu_rsp_data``
     - in
     - 1, 21, 256
     - from the block port
   * - ``sfu_rsp_ready``
     - out
     - 1
     - registered, high only while every quadrant holds a result credit
   * - ``active``
     - out
     - 1
     - registered activity for the root controller

The top holds ``u_quad0`` to ``u_quad3`` and ``u_sfu``, the two reset synchronizers, the
registered reset fan-out with its test-mode mux, the five roots and their controllers,
the load return, and the ring node with its handshake and the core-side registers. Its
ports are those of the block. The rules for credits, beats and wake terms are given once,
in the sections above.

Floorplan
---------

Arrangement
~~~~~~~~~~~

::

                       north: sched0 to sched3, ring, clk, rst_n
      +------------------+---------+------------------+
      |                  | top     |                  |
      |  u_quad0 (R0)    +---------+  u_quad2 (MY)    |
   W  |  ALU0 pins       |         |  ALU2 pins       |  E
      |                  |  u_sfu  |                  |
      +------------------+         +------------------+
      |                  |  q0, q1 |                  |
      |  u_quad1 (R0)    |  links W|  u_quad3 (MY)    |
   W  |  ALU1 pins       |  q2, q3 |  ALU3 pins       |  E
      |                  |  links E|                  |
      +------------------+---------+------------------+
                       south: sfu_req, sfu_rsp, mem_ld, scan

The west quadrants are placed R0 and the east ones mirrored (MY). A quadrant's outer
edge holds the ALU pins in lane order, its north edge the scheduler pins, and its inner
edge the SFU links (20 to 130 um above its south edge), the load return, clock, reset,
scan and ``active``. The scheduler nets of ``u_quad1`` and ``u_quad3`` cross the upper
quadrants on M6 and M7.

Inside a quadrant there are two rows of four lane columns. A lane's even bank (MY) and
odd bank (R0) face each other across the lane's channel, which holds its address
registers, collector slots, serializer select and write staging. The banks obstruct M1 to
M4 over their whole footprint and the partition ends at M5, which is vertical, so no
east-west wire can cross a bank. Between the two rows runs a macro-free band that carries
all east-west buses and holds the arbiter and allocator. Macros stay in R0 or MY so that
their M4 pins face a channel, flush with the partition's north and south edges.

``u_sfu`` is a column from the south edge between the quadrant columns. Each FIFO stack
sits beside the quadrant it serves, with its pins toward that quadrant, so each
quadrant's 512-bit SFU bus crosses one channel, pin facing pin. The arbiter and the
``sfu_req`` and ``sfu_rsp`` registers are at its south end, with the ``sfu_`` pins on M3
and M5.

Sizes
~~~~~

Utilization is standard-cell area, taps included and fill not, over the area of the
placement rows, which is the core less the macros and their 2 um row halos. The
floorplan generator (``flow/floorplan.py``) derives the outlines below from the
synthesized cell area of the final revision, and the floorplan check measures the
result after placement. Until synthesis we run the generator on our estimate. The
rules that it applies are these.

* The quadrant's height is two bank rows of 84 um and a macro-free band of at least 45 um,
  rounded up to 8 rows (2.16 um), which gives 213.84 um and a 45.84 um band. The band
  is widened only if the rows would otherwise start above 64%.
* The die's height is two quadrants, one 12 um channel and a 10 um margin at each edge
  for the top's port buffers, 459.68 um, rounded up to 460.08 um. The 1.3:1 outline then
  sets the width.
* ``u_sfu`` is two FIFO stacks back to back, each with a 16 um strip between it and the
  partition edge for the link registers, 2 x (8.36 + 16) = 48.72 um, rounded to 48.816
  um. A strip of 16 um keeps 14 um of rows beside the macros after the halo, which is the
  narrowest row beside a macro that still receives taps from the flow's tap insertion.
* Each FIFO stack is four macros of 28 um with 4 um between them (124 um) and is centred
  on its quadrant's link pins, 20 to 130 um above the quadrant's south edge. ``u_sfu``
  ends at the top of the upper stacks, 137 um above the upper quadrants' south edge, so
  it overlaps that row by 137 um, more than the 100 um that the links need.
* The quadrant keeps 16 um strips at its outer and inner edges, and the rest of its width
  goes to the four lane channels, each at least 18 um between the banks.

The band's width follows from its wire count. The busiest cut, near the outer edge,
carries the serializer outputs (768), the ALU results (256) and the slices of the inner
links that serve the outermost lanes (about 190), about 1,200 wires. At the usable track
density of about 32 per um of height on M2 and M4, which the design review found for the
first arrangement, 45.84 um gives about 1,470 tracks.

.. list-table:: Outline from our estimate (generator run with 13,500 um2 for the quadrant
   and 3,960 um2 for ``u_sfu``)
   :header-rows: 1

   * - object
     - size (um)
     - lower left (um)
   * - die
     - 597.672 x 460.08 (1.299:1)
     - 0, 0
   * - ``u_quad1``, ``u_quad0`` (R0)
     - 252.396 x 213.84
     - 10, 10 and 10, 235.84
   * - ``u_quad3``, ``u_quad2`` (MY)
     - 252.396 x 213.84
     - 335.212, 10 and 335.212, 235.84
   * - ``u_sfu``
     - 48.816 x 362.88
     - 274.396, 10
   * - top region above ``u_sfu``
     - 48.816 x 65.2
     - 274.396, 384.88
   * - lane channel (between banks, halos included)
     - 21.66
     - \-

.. list-table:: Row area and utilization (final revision)
   :header-rows: 1

   * - item
     - quadrant
     - ``u_sfu``
   * - row area
     - 27,486 um2
     - 12,444 um2
   * - taps
     - 277 um2
     - 145 um2
   * - cell area for 64%
     - about 17,300 um2
     - about 7,800 um2
   * - cell area, our estimate before synthesis
     - about 13,500 um2
     - about 3,960 um2
   * - row utilization at that estimate
     - 50.1%
     - 33.0%
   * - cell area and utilization from synthesis
     - to fill from runs/ (first synthesis, both revisions)
     - to fill from runs/ (first synthesis)

Our estimate counts flops at the kit's scan flop (SDFHx1, 0.3645 um2) and all other cells
at 0.10 um2, a mix of gates, muxes and buffers of the LVT library (NAND2xp5 is 0.058 um2,
BUFx2 0.073 um2 and AO22x1 0.131 um2). The quadrant has about 20,500 flops in the final
revision: collectors 9,216, staging words and masks 6,340, reuse latches 2,190, ALU
operand register 800, result input registers 830, SFU operand register 280, address
registers 160 and control about 650. ``u_sfu`` has about 6,650 flops, counted from its
elaborated RTL at commit 0b8ea74 with the macro models left out.

At this estimate both partitions start well below 64%. The outlines are set by the
macros, the minimum band, the tap strips, the link pins and the 1.3:1 shape, not by cell
area, so a smaller cell area does not shrink them. Two places are dense all the same. The
lane channels hold about 1,100 um2 of cells each in 17.66 um of rows beside the banks,
about 74% locally, and the rows of ``u_sfu`` below its lower stacks are only about 11 um
tall, too small for the arbiter, the request buffer and the response register (about
1,200 flops), which therefore spill into the space between the lower and upper stacks.
The congestion map of the first placement shows whether the lane channels must widen.
The sizes are set again from the first synthesis of both revisions. If the rows then
start well below 64%, the channels and the band are narrowed where the congestion map
allows, or the bank arrangement is redesigned, and such a change goes through the design
review. The die area becomes a locked goal at RTL freeze.

Final sizes at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen at commit 2073b45. The outlines below come from the floorplan
generator on the synthesized netlists of both revisions, and the same outline serves
both. The estimate above set the band at its 45 um minimum, which the first placement
showed to be too narrow (the flow's notes, Sizes). The band is now sized from its wire
count instead: 2,056 wires crossed the worst cut of the first placement, and M2 and M4
give the global router 26.7 tracks a micron, so the band is 2,056 / (26.7 x 0.9) =
86.9 um. Everything else follows from it.

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - size (um)
   * - quadrant height
     - 2 x 84 (banks) + 86.9 (band)
     - 254.88
   * - die height
     - 2 x 254.88 + 12 (channel) + 2 x 10 (margins)
     - 542.16
   * - die width
     - 1.3 x 542.16
     - 704.376 (1.299:1)
   * - quadrant width
     - (704.376 - 2 x 10 - 2 x 12 - 48.816) / 2
     - 305.748
   * - lane channel
     - (305.748 - 2 x 16 - 8 x 16.72) / 4
     - 35.0
   * - ``u_sfu``
     - 2 x (8.36 + 16) wide, from the south margin to the top of the upper FIFO stacks
     - 48.816 x 403.92
   * - channels between partitions
     - margins round up and channels down to the top's tracks
     - 11.9 to 12

.. list-table:: Row utilization at RTL freeze (placement rows, taps included)
   :header-rows: 1

   * - partition
     - rows (um2)
     - base revision
     - final revision
   * - ``smrf_quad``
     - 51,442
     - 28.0% (routing run Q9)
     - 33.2% (generator, final netlist)
   * - ``smrf_sfu``
     - 14,448
     - 27.1% (routing run S7)
     - 26.0% (generator)

Both partitions start far below the 64% that the requirements set, because the macros,
the band and the link pins fix the outlines, not the logic. At 64% the band overflowed in
the first placement. The miss is listed in ``signoff/pending``.

After the freeze, the top's reset logic changed three times, and the quadrant's RTL once.
In 50decc3 every partition reset and the top's own reset assert as soon as ``rst_n``
falls, because the fan-out registers start at random and sign-off's gate-level runs of
the top failed partition assertions at the first edge. In 0359ad0 ``ring_in_ready`` and
``ring_out_valid`` are held low by the ring synchronizer's output, because our workload
run on the routed top saw them high during ``ring_rst_n`` at 11.3 ns. The ring node's
reset had been a mux of the synchronizer's output and, in test mode, the port. Synthesis
built it with a term of the port and the synchronizer alone, so sign-off's crossings check
found the raw ``ring_rst_n`` at 54 of the node's registers in func. The node now takes the
synchronizer's output ANDed with the port or ``!test_mode``, so in test mode it leaves
reset two ``ring_clk`` edges after the port. For the same check, the partition resets of
50decc3, which ANDed the fan-out registers with the ``rst_n`` port, now AND them with the
core synchronizer's output instead, and take the port in test mode by the same form. The
crossings and electrical checks of the top then pass (sign-off ``--only``, base layout of
19:00). The top was synthesized and laid out again for these changes.

In 8b7ab73 the issue counters were changed, because sign-off's slack check on the routed
base top failed at SS by -124.9 ps (60 endpoints, -4.65 ns in all) and at TT by -24.4 ps,
from ``sfu_req_ready`` to ``u_registers.counters``. The port arrives 355 ps into the
cycle, and the event then crosses 400 um and a 53-way enable into the counter's next
state. ``sched<q>_op_valid`` reaches ``ISSUE0`` to ``ISSUE3`` in the same way. The
events are now registered in ``count_event_q`` and added to ``counters`` one cycle later,
and a read returns ``counters + count_event_q``, so every count that the ring reads is
exactly what the old RTL returned. A write clears the event of its own cycle, so the
write still wins, and reset clears ``count_event_q``. An assertion in ``top_registers``
checks that each count steps as if its event were added at once.

In 31b6ebc the quadrant's staging lets a covered leading word ask for its write while
its own merge read is still in flight. A bench case (ALU results for one register back to
back behind urgent reads and an SFU op's aged read, in quadrant 2's odd banks) lost an ALU
result: merge data landing in the older word covered the register in the cycle in which
the new lead's own read was granted, the lead waited two more edges for that read, the
next result took the lead, and three words of one register filled the ALU staging. The
change moves one term of the write request and adds no logic depth. Heavier traffic in
one bank group (two ops with three sources there, two SFU reads and load words) could
still lose an ALU result, and break the 8-cycle bound on a staged word, in bounded
searches that are now among the proofs. The admission rule and the staged-word order in
Bank priority close both. The loss took two terms of its own: a partly masked ALU beat
counts while it is still on the port, and a group 0 beat counts while it is in the input
register (Proofs and protocol models, Admission rule for the loss).

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The partitions have M1 and M2 rails and M5 straps that cross the macros' M4 supply bars,
with their supply pins on M5. The top runs M6 and M7 straps over everything, and its M7
straps are the block's supply pins, on which the chip grid lands.

The static IR drop limit of 3% per rail is shared between the levels, since their drops
add. Each partition gets 2.0%, from its M5 pins to its cells, and the top gets 1.0%, from
the M7 straps to the partition pins and the top's cells. The partitions take the
larger share because their current flows through M5 and the thin M1 and M2 rails. The
macros draw 1.1 mW each in a quadrant (17.6 mW per quadrant) and 0.5 mW each in ``u_sfu``
(8 mW).

Budgets
-------

Read path
~~~~~~~~~

The bank-to-collector path carries the macro access in a single cycle. At SS with 5% OCV:

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - period
     - 714
   * - setup uncertainty
     - \- 21
   * - macro access (218 ps with the 10% derate of a typical-only view)
     - \- 240
   * - local wire, 2:1 bank select and hold mux
     - \- 60
   * - collector flop setup
     - \- 25
   * - local skew
     - \- 20
   * - margin
     - 348

The bank is never followed by more logic in the same cycle. The serializer path
(collector, 12:1 select and up to 200 um to the outer edge) has its own cycle. The early
bank clock of the latency plan adds to the margin.

ALU output
~~~~~~~~~~

The ALU operand outputs have 714 - 285 - 21 = 408 ps for the quadrant's clock-to-output,
its output buffer, the few microns to the top's port buffer and that buffer. The ALU
result inputs have the same 408 ps to their input register.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

A partition's port delays count from the mean clock arrival at its registers, which
the latency plan makes equal to the top's. Where a partition port continues to a block
port, its outside delay is the block budget plus the top's share, the port buffer and the
wire between the partition pin and the die edge. Links inside the block, from register to
register across one channel, split the cycle in half. Each end sees 357 ps outside and
keeps 336 ps inside, and 21 ps remain for the channel. A link input can count on at
least 25 ps, since the kit's scan flop alone takes 27 ps from clock to output at FF.
The SFU column's link inputs take that minimum in both modes, because its credit
registers are clocked 30 to 60 ps after its reference register at FF, and with 0 ps they
missed hold on ``q1_res_credit``. The quadrant's link inputs keep 0 ps, which they meet.
The root controllers sit about 200 ps of tree ahead of the partition registers, so
``active`` and ``q<q>_res_wake`` get 400 ps outside. A partition spreads its reset over all its flops, so ``rst_n`` gets most
of the cycle inside.

.. list-table:: Partition budgets in ``func``, ps at the partition pin
   :header-rows: 1

   * - partition ports
     - block budget
     - top's share
     - outside
     - inside
   * - quadrant op fields in (``op_opcode`` to ``op_mask``)
     - 320
     - 190
     - 510
     - 183
   * - quadrant ``op_valid``, ``op_unit`` in
     - 320
     - 130
     - 450
     - 243
   * - quadrant ``op_ready`` out
     - 320
     - 120
     - 440
     - 253
   * - quadrant ``alu_opd_*`` out, ``alu_res_*`` in
     - 285
     - 60
     - 345
     - 348
   * - ``u_sfu`` ``sfu_req_*``, ``sfu_rsp_valid``, ``sfu_rsp_tag``, ``sfu_rsp_data``
     - 355
     - 60
     - 415
     - 278
   * - ``u_sfu`` ``sfu_rsp_ready`` out
     - 355
     - 80
     - 435
     - 258
   * - links (``sfu_opd_*``, ``sfu_res_*``, ``ld_*``, credits, ``op_enable``)
     - \-
     - \-
     - 357
     - 336
   * - ``active``, ``q<q>_res_wake`` out
     - \-
     - \-
     - 400
     - 293
   * - ``rst_n`` in
     - \-
     - \-
     - 200
     - 493
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 355
     - 120
     - 475
     - 218

The top's shares are estimates until the first top-level route. One hardened block
serves all four copies, so the quadrant's budgets follow the longest route, and
``op_ready`` adds the AND with ``root_open``. The constraints carry these figures, and
the partitions' sign-off configurations hold each SDC to them. The scan row binds only
hold in ``func``. Because ``scan_en`` is 0 there, no flop captures a scan input, so the
setup of the scan ports is timed in scan shift alone, where every port has 5 ns.

The scheduler inputs of ``u_quad1`` and ``u_quad3`` set the quadrant's input budgets.
Their nets run 255 um over the upper quadrant on M6 and M7, where no row can hold a
repeater. On the routed final top F6 at SS, by sign-off's extraction, the port buffer
takes 22 ps, the BUFx12f that drives the crossing 18 ps and the wire 73 ps, and the edge
reaches the pin with a 222 ps transition. That edge costs the quadrant's input buffer
about 25 ps more than the BUFx2 drive that its constraints assume. The top's clock path
to the partition's clock pin, about 210 ps, pays the 5% derates on both edges, and the
top's reference register sits up to 20 ps after the partitions' registers. Together the
far copy needs about 190 ps after the block budget, so the op fields get 510 ps outside.
Their port registers stand at the pins, and every routed quadrant of the crossing runs
met that.

A buffered route through the 12 um channel beside ``u_sfu`` is no better. From the port
to the channel, down it and back under the upper quadrant to the pin is about 540 um,
twice the direct way, and the top's repeated routes take about 54 ps per 100 um (the
upper quadrants' scan inputs on F6), which gives some 290 ps against 113 ps.

``op_valid`` and ``op_unit`` pass the last gates of the ready logic into the ready
registers, which the flow holds beside the pins with the port registers. Those registers
are clocked 50 to 60 ps before the reference register at SS (the derates, and the clock
gates ahead of most of the quadrant's registers), so with the setup time and the
uncertainty about 100 ps of the cycle are gone before the data moves. The gates then took
113 to 175 ps from the pin in the routed quadrants, so these two inputs keep 60 ps more
than the fields and get 450 ps outside. The far copies' ``op_valid`` and ``op_unit``
therefore have 130 ps of the 190 ps that their route needs, and they meet at the top only
where the quadrant's ready path comes out faster than its budget.

Vt
~~

LVT is the main flavour, used for the flops, the clock trees and most logic. SLVT goes
only on paths that need it, at most 25% of cells at each level and over the block, as
counted by the project's script on the final netlists.

Idle power
~~~~~~~~~~

Idle standard-cell power must be at most 15% of full load. The idle window is 64 cycles
with no op at any scheduler port and no write-back arriving, right after the workload's
last results have landed. The full-load window is the sustained workload. Both come
from the workload run, and the idle-power script reports the ratio for each revision.

At full load the clock is about three quarters of standard-cell power. Nearly all of the
flops (about 88,000 of 90,000) are behind the roots, and the roots close 4 cycles into
the idle window.

.. list-table:: Idle estimate, as a share of full-load power
   :header-rows: 1

   * - term
     - share
   * - partition clocks for 4 of 64 cycles (0.75 x 0.98 x 4/64)
     - 4.6%
   * - top's registers for 64 cycles (0.75 x 0.022)
     - 1.7%
   * - trunk from the clock port to the roots
     - about 1%
   * - leakage at the typical corner
     - under 1%
   * - total
     - about 8%

With the roots closing after 16 cycles instead, the partition clocks alone would cost
0.75 x 16/64, about 19%, which is why the idle count is 4. Gating the wide held registers
below the roots cuts the 4 open cycles further, and we do not count it. The kit's typical
scan flop leaks about 2.3 nW against roughly 2 uW of clock power at 1.40 GHz, which is
why leakage is small. The measured ratios go in the table below.

Checks carried by the design
----------------------------

.. list-table::
   :header-rows: 1

   * - rule
     - checked by
   * - group 0 of an ALU op accepted at ``e`` is in the output register by ``e + 7``
     - bench assertion on all ops
   * - each source of an op accepted at ``e`` is sampled by ``e + 8``
     - bench assertion on all ops
   * - a result whose last beat arrives at ``t`` is read by ops accepted at ``t + 3`` or
       later
     - bench assertion and reference model
   * - each bank access of a staged word is granted within 8 cycles of its request
     - RTL assertion, the slot return bound at the ports in the bench, and a bounded
       search of the quadrant to depth 25
   * - every ALU result finds a free staging slot at its group 0 beat
     - RTL assertion and a bounded search of the quadrant to depth 30
   * - no partition input register receives data while its root is closed
     - bench assertion
   * - no bank group is accessed twice in one cycle
     - proof, with its invariant kept and rechecked on the final revision
   * - no credit counter passes its bounds
     - proof, with its invariant kept and rechecked on the final revision
   * - no FIFO macro sees a read and a write on one address in one cycle
     - assertion in ``sfu_fifo_ram``

Figures from runs
-----------------

Synthesis figures are from the synthesis records at the RTL freeze (2073b45 for the
quadrant, a832792 for the SFU column and the top, whose RTL did not change after it).

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final
   * - quadrant cells, cell area
     - 82,210, 34,701 um2
     - 86,782, 35,534 um2
   * - ``u_sfu`` cells, cell area
     - 21,111, 6,879 um2
     - same as base
   * - top cells
     - 4,862
     - 4,862
   * - block cells (four quadrants, ``u_sfu``, top)
     - 354,813
     - 373,101
   * - SLVT share at synthesis (quadrant, ``u_sfu``, top)
     - 3.4%, 2.8%, 2.2%
     - 4.8%, 2.8%, 2.2%
   * - SLVT share on the routed levels (quadrant, ``u_sfu``, top, block)
     - 13.4%, 12.8%, 7.5%, 13.1% (first sign-off record, layouts of 15:16)
     - not measured
   * - idle power ratio
     - 5.1% of full load on the routed levels (first sign-off record, layouts of 15:16)
     - not measured
