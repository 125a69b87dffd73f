========================
Corvus-RPE specification
========================

Corvus-RPE is the die-level RAID parity accumulator of an SSD controller. Four AXI4-Stream
ports bring 4 KB pages bound for the NAND dies, 128 bits a beat. Each beat is XOR-folded into
the parity slot of its stripe, and the sixteen slots live in sixteen two-port SRAM macros. When
all member pages of a stripe have been folded, the 256 parity beats of the slot leave on one
AXI4-Stream egress port to the channel sequencer. Firmware opens, aborts and frees slots over a
32-bit AXI4-Lite port.

The block is one flat level, ``corvus_rpe``, in IHP SG13G2. The base revision is signed off at
103 MHz. A second revision at 107 MHz is made from the routed base by timing ECO, and both
revisions ship. What is seen at the ports and registers, and the outcome wherever requests
meet, is specified in the Corvus-RPE interface document. This document gives the design behind
it, with its floorplan, clocking and the derivation of its main sizes.

Units and data flow
===================

Data moves from the west edge to the east edge.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Module
     - Contents
   * - ingress port, one per port
     - ``rpe_ingress``
     - input register at the pins, page checks, admission request, queue of INGRESS_DEPTH
       entries (2, accepted range 2 to 6)
   * - bank scheduler
     - ``rpe_sched``
     - same-word merge, first-member issue counts, round-robin bank arbitration, flush
       reservation, op registers
   * - bank crossbar
     - ``rpe_xbar``
     - four ports to four banks, 128 bits, with the XOR of merged beats
   * - bank pipeline, one per bank
     - ``rpe_bank``
     - four SRAM wrappers, bank input register, read capture, fold with forwarding, write
   * - context table
     - ``rpe_context``
     - 16 slot entries, start check, completion, close-and-flush sequencer
   * - egress
     - ``rpe_egress``
     - collection of flush beats from the banks, skid FIFO, output register
   * - register interface
     - ``rpe_cfg`` (clk_cfg), ``rpe_regs`` (clk_core)
     - AXI4-Lite slave, register file, interrupt
   * - wrappers
     - ``rpe_sram_2p``, ``rpe_clock_gate``, ``rpe_reset_sync``
     - RM_IHPSG13_2P_1024x32_c2_bm_bist, sg13g2_slgcp_1 with its test enable, reset
       synchronizer with scan bypass
   * - package
     - ``rpe_pkg``
     - sizes and state codes

Beat addressing
---------------

A beat of slot ``s`` at offset ``o`` goes to bank ``o[1:0]`` and word ``{s[3:0], o[7:2]}``. A
page therefore walks the banks in rotation, and a slot is 64 words in each bank. Two beats
meet on one word only when they share slot and offset.

A bank is four RM_IHPSG13_2P_1024x32_c2_bm_bist macros side by side, and macro ``k`` holds
bits ``32k+31`` to ``32k`` of the beat. Port A of each macro reads (fold read or flush read)
and port B writes. The BIST inputs are tied inactive, A_DLY and B_DLY are tied to 1 as the
datasheet asks, and the bit masks are all ones. The first member of a stripe writes its beats
through instead of folding them, so a slot needs no clearing between stripes.

Pipeline
========

Edge ``n`` is the rising clk_core edge that ends cycle ``n``. A beat that waits on nothing moves
as follows.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Edge
     - Stage
     - Where
   * - E0
     - beat accepted into the ingress input register (TVALID and TREADY high)
     - west, at the pins
   * - E1
     - page checks and start check on the input register, beat written into the queue or
       discarded
     - west
   * - E2
     - scheduler grant, merged data and the bank's op registered
     - west, mid-height
   * - E3
     - bank input register loaded, one address copy per macro, driving A_ADDR, A_MEN and A_REN
     - beside the macros
   * - E4
     - port A samples the read
     - macro
   * - E5
     - A_DOUT captured, with no logic between pin and flop
     - at the DOUT pins
   * - E6
     - fold result registered (operand XOR op data)
     - beside the macros
   * - E7
     - port B samples the write from the result register
     - macro

Accepted to written takes 7 cycles, against the limit of 8. A beat that enters an empty queue
at E1 can be granted at E2.

The architecture plan had six cycles. An admission stage (E1) was added after the input
register, so that the page checks and the start check, which is a round trip to the context
table in the north-west corner, get a cycle of their own and a discarded beat takes no
queue entry. One more register stage between the op register and the bank input register would
still fit within the limit, but it would also bring the flush latency to its limit of 6.

Forwarding and read suppression
-------------------------------

The macro returns at a read edge the contents from before any write at that edge, and it has no
conflict handling between its ports. Consider an op loaded into the bank input register at edge
``t``. It reads at ``t+1``. The op loaded one cycle earlier writes at ``t+3``, two cycles earlier
at ``t+2``, three earlier at ``t+1`` and four earlier at ``t``. So the read sees the write of the
op four cycles ahead but not those of the three nearer ones, and the op three cycles ahead writes
the same address at the very edge at which the read is sampled. Forwarding therefore covers the
three ops ahead.

* As an op is loaded into the bank input register, its word is compared with the three ops ahead
  of it in the bank (after the load, in the read, capture and result stages).
* On a hit the op does not read (A_MEN low). A first-member write-through does not read either.
  A flush read always reads, since no write of its slot is in flight.
* The fold takes its operand newest first: the result register (one ahead), history 1 (two
  ahead), history 2 (three ahead), else the captured DOUT, and zero for a write-through.
* The operand select is computed at the compare and carried down the pipeline in flops, so the
  one-ahead loop (result register, 4:1 select, XOR, result register) closes in one cycle beside
  the macros.
* A flush read writes nothing and is not a forwarding source.
* An assertion in ``rpe_bank`` checks that port A never reads the address that port B writes at
  the same edge.

Merge and arbitration
---------------------

* Queue heads (one per port) with the same slot and offset are merged into one op whose data is
  the XOR of their beats. A merge that includes the first member's beat is a write-through of
  that XOR.
* The op carries ``die_mask[31:0]``, the dies whose page ends in it, so two to four last beats
  merged into one write complete all their pages.
* Heads on one bank with different words are arbitrated round-robin, and a merged group is one
  request that wins or waits as a whole. The losers wait at their heads. The pointer moves past
  the port whose turn won, so a waiting head on a bank is granted before the bank has been
  granted to each other port once.
* A head of a FAILED slot is popped without an op in any cycle, whatever its bank.
* A bank that is reserved for a flush read in a cycle grants no head in that cycle.

Slot lifecycle
==============

A slot entry holds the stripe ID (16 bits), the member mask (32 dies), the expected count, the
state, the received mask, the started mask, the first-member-started flag and the abort flag.
Firmware writes stripe ID, mask and count into one staging set, then issues a command naming a
slot. OPEN copies the staging set into a FREE slot, and the fields of a slot are read-only. This
keeps an open stripe from being changed under traffic and an empty stripe from flushing stale
parity.

The states are FREE (0), OPEN (1), FAILED (2), FLUSH (3) and DONE (4). The table gives the next
state for each event. A dash marks an event that cannot occur in that state. A refused command
changes nothing but the refusal status, and a refused page start changes nothing but the page,
which is discarded.

.. list-table::
   :header-rows: 1
   :stub-columns: 1
   :widths: 10 12 9 14 12 12 10 10 11

   * - State
     - OPEN command
     - FREE command
     - ABORT command
     - page start
     - admitted page fails
     - completion
     - last egress beat
     - drained
   * - FREE
     - OPEN if the staging set is valid, else refused
     - refused
     - refused
     - refused
     - no change
     - \-
     - \-
     - \-
   * - OPEN
     - refused
     - refused
     - FAILED, abort flag set, kill
     - admitted if the start check passes, else refused
     - FAILED, kill
     - FLUSH
     - \-
     - \-
   * - FAILED
     - refused
     - refused
     - abort flag set
     - refused
     - no change
     - \-
     - \-
     - FREE
   * - FLUSH
     - refused
     - refused
     - refused
     - refused
     - \-
     - \-
     - DONE, interrupt cause set
     - \-
   * - DONE
     - refused
     - FREE
     - refused
     - refused
     - \-
     - \-
     - \-
     - \-

The events are defined as follows.

* The staging set is valid when the mask is not empty and the count equals the mask's
  population. An accepted OPEN copies ID, mask and count, and clears the received mask, the
  started mask, the first-member-started flag, the abort flag and the scheduler's first-member
  issue count of the slot.
* "Admitted page fails" is a page that passed its start check in the slot's present OPEN period
  and later fails a page check. In any other state it changes nothing.
* Completion is the received mask equal to the member mask in OPEN.
* Drained applies to a FAILED slot with its abort flag set. It is the first cycle in which no
  beat of the slot that can still reach the scheduler is in an input register, a queue, an op
  register or a bank pipeline stage. A beat being discarded, or a page start still being judged,
  does not count: a start can be admitted only on an OPEN slot, and a draining slot is not OPEN.
* A core reset returns all slots to FREE with their fields cleared.

When a command and an event reach one slot at the same edge, the command is judged against the
state before the edge. The one conflict is ABORT against completion. There the completion is
taken, the slot goes to FLUSH and the ABORT is refused, because the slot counts as complete in
that cycle.

First-member ordering
---------------------

Because first members write through, a non-first beat at offset ``o`` may fold only after the
first member's beat at ``o`` has been issued. The scheduler keeps for each slot a count
``C[s]`` (0 to 256) of first-member beats issued, cleared by OPEN.

* A non-first head of slot ``s`` at offset ``o`` issues only if ``o < C[s]``, or if it merges in
  the same cycle with the first member's head of the same slot and offset.
* First-member heads are not held by this rule.

This can deadlock across ports unless pages start in order. The start-order rule asks the sender
to have the first beat of a stripe's first-member page accepted no later than the first beat of
any other member page of that stripe. The start check enforces it by refusing a non-first page
whose first member has not started, earlier or in the same cycle on any port. So each admitted
non-first page has a first member that started no later than itself.

With that, the wait chain always ends. Take a held head of a non-first page ``P`` of slot ``s``.
It waits for a beat of the first-member page ``F`` of ``s``, which started no later than ``P``.
If the head of ``F``'s port is a beat of ``F``, the rule does not hold it, and round-robin and the
flush reservations (one bank a cycle) let it issue within a bounded time. Otherwise the head of
that port belongs to a page ``Q`` that the port accepted before ``F``. A port accepts one beat a
cycle, so ``Q`` started strictly before ``F`` and therefore strictly before ``P``. If ``Q``'s
head is held in turn, the same step applies. Each step reaches a page that started strictly
earlier, so the chain is finite and ends at a head that can issue. A sender that stops in the
middle of a first-member page stops its followers too, and ABORT releases them.

Without the rule the wait can close on itself. Port 0 holds a non-first page of slot A ahead of
the first member of slot B, and port 1 holds a non-first page of B ahead of the first member of
A, so each head waits on a beat behind the other. The start check refuses such a page, and a
sender that breaks the rule loses the page (counted and flagged) instead of hanging the block.

Acceptance checks
-----------------

Each ingress port checks each accepted beat in the E1 stage.

* A page starts with the first beat after reset or after a TLAST beat. A start must have offset
  0 and no TLAST, or it is refused as an order error.
* Within a page, the offset is the previous one plus one, TLAST comes with offset 255 and only
  there, and slot, die (TDEST) and first flag equal those of the first beat of the page. A beat
  that breaks the offset or TLAST rule is an order error, and one that changes slot, die or first
  flag is a field error.
* A page that fails is discarded from the failing beat up to and including the next TLAST.
  Discarded beats do not enter the queue.

The start of a page (its first beat, offset 0) is checked against the slot in ``rpe_context``, in
the same cycle.

* The slot is OPEN.
* The die is in the member mask and has not started.
* A first-member page needs that no first member has started.
* A non-first page needs that the first member has started, earlier or in this cycle.

Starts on one slot in one cycle are taken one after another, each against the slot as the
earlier ones left it. The first-member starts come first, in port order (port 0 first), and the
other starts follow in port order. So a first member and other members starting together are all
admitted. Of two first members only the lower port's page is admitted, of two non-first pages of
one die only the lower port's, and of a first-member page and a non-first page of one die the
first member.
Starts on different slots do not interact. The architecture plan resolved all starts in plain
port order, which refused a member page on a lower port than its first member in the same cycle.

The start check sees each slot as it was at the start of the cycle. A start whose first beat
also fails a page check (an offset other than 0, or TLAST) is a refused start and changes no slot
state.

The accepted starts are registered at the edge that ends the check and are written into the
started mask and the first-member flag one edge later. In the next cycle each start is also
compared with the four registered starts, so it sees them as if the masks were already written.
The first trial placement failed by -0.533 ns on the path from a port's start request through the
512-to-1 lookup and the same-cycle resolution into the mask update (r01), and this split takes
the update out of that cycle. The verdicts at the ports are the same as before.

Failure and kill
----------------

* A refused start changes no slot state. Its page is discarded through TLAST, counted and
  flagged. The plan also failed the slot when a refused page carried the first flag, which let a
  stray page fail a FREE slot or a slot in FLUSH.
* An admitted page that fails a check moves its slot from OPEN to FAILED, whether or not any of
  its beats has been folded yet. The plan failed the slot only when a beat had already folded,
  and that made the outcome depend on how long the page's first beats took to reach the bank.
  The slot enters FAILED at E2 of the failing beat, two edges after it is accepted.
* When a slot enters FAILED, for any reason including ABORT, ``rpe_context`` broadcasts
  ``slot_kill``. Each port inside an admitted page of that slot then discards the rest of the
  page through TLAST, whatever state the slot has later. The kill acts in the cycle after the
  slot entered FAILED, and it also discards the beat that the input register holds in that cycle.
* A page admitted in the cycle in which its slot enters FAILED, by ABORT or by another page's
  failure, was checked against the slot as it was before, so it is killed in the next cycle.
* Beats of the slot that are already queued are popped at the head without an op. Beats already
  in an op register or a bank pipeline finish their write. This is harmless, because FREE waits
  for them and the next stripe's first member writes through.

ABORT and drain
---------------

ABORT of an OPEN slot moves it to FAILED at once, with the kill, and sets its abort flag. ABORT
of a FAILED slot sets the flag. A FAILED slot with the flag set goes to FREE when it is drained.
ABORT of a FREE, FLUSH or DONE slot is refused.

Moving the slot to FAILED first releases both kinds of waiting page. A page held by the
first-member rule is popped at the head, so its port runs again, and a page paused at its source is
marked at its port, so that its tail is discarded even after the slot has been reopened. The
architecture plan kept the slot OPEN until it drained, which could wait for ever on beats held by
the ordering rule of the slot itself, and let a paused page's tail fold into the next stripe of the
slot. Beats being discarded at a port are not counted, so a sender that keeps streaming to the aborted
slot does not hold off FREE.

Completion
----------

The bank sends ``done_valid``, ``done_slot`` and ``done_dies`` from its read stage, and
``rpe_context`` registers them on arrival at E5 (see Bank to context table). The slot's received
mask takes the dies at E6, as the op enters the result register. When the received mask equals
the member mask in OPEN, the compare is registered at the next edge ``W``, which is also the edge
that samples the last write, and the slot goes to FLUSH.

Flush
-----

Slots in FLUSH are served one at a time, the lowest slot number first among those waiting when
a flush starts. The sequencer issues 256 reads in offset order, at most one a cycle and each
only with egress credit. The next waiting slot can start in the cycle after the previous slot's
last read.

``flush_reserve[b]`` is a registered output of the sequencer. When it is high in cycle ``c``, the
scheduler grants no head on bank ``b`` in cycle ``c``, and the flush read is loaded into bank
``b``'s op register at edge ``c``. A flush read therefore cannot meet a granted fold, and a flush
that restarts after egress back-pressure takes the same path. No fold to a slot in FLUSH exists,
because all its members are complete. The plan let first-member write-throughs use the reserved
bank. They now wait like folds, because a bank takes one op a cycle into its op register.

The first read's reservation is registered at ``W``, in the cycle of the completion compare.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Event
   * - W-1
     - last op enters the result register, received mask complete
   * - W
     - last write sampled, completion registered, slot in FLUSH, reservation of bank 0
       registered
   * - W+1
     - flush read of offset 0 in the op register of bank 0
   * - W+2
     - bank input register loaded
   * - W+3
     - read sampled, after the last write
   * - W+4
     - DOUT captured
   * - W+5
     - first beat in the egress output register

The last member written to the first egress beat takes 5 cycles, against the limit of 6. This
holds when the sequencer is idle and egress has credit. A slot that completes while another is
flushing waits in FLUSH for its turn.

Egress
------

Egress sends one beat per cycle whenever egr_tready is high. TUSER carries the stripe ID and
TLAST marks offset 255. Once TVALID is high, TDATA, TUSER and TLAST hold until TREADY. The slot
goes from FLUSH to DONE one edge after the TLAST handshake, and its done interrupt cause is set.

The skid FIFO is sized by the credit loop. ``rpe_egress`` registers ``egr_space_ok``, so that the
egr_tready pin on the east edge does not have to reach the sequencer in the north-west corner
within the cycle. A place granted at edge ``c-1`` is taken by the reservation registered at
``c``. The read passes the op register (``c+1``), the bank input register (``c+2``), the macro
(``c+3``) and the capture register (``c+4``), and reaches egress at ``c+5``. With egr_tready high
the beat leaves the output register at ``c+6``, and egress grants the freed place again at that
edge. Each place thus serves one beat every seven cycles, and one beat per cycle needs seven
places: the output register and six FIFO entries. The same count bounds the beats in flight
when egr_tready falls, so the FIFO cannot overflow. The architecture plan gave five entries,
counting only the reads between the reservation and the output register.

At each edge egress counts the places that will be taken after it: the FIFO entries and the
output register as they will stand, the credit of the cycle ending, and the reads issued in the
four cycles before. egr_space_ok is registered high when at most six places are taken. The reads
are counted from ``flush_issued``, which the sequencer registers beside the reservation for each
read it issues, and three delayed copies of it, so a credit given in a cycle with no slot to flush
takes no place. The credit of the cycle ending counts as a read, because its read is not
registered yet. ``flush_issued`` sits in the context table in the north-west corner and has the
egress on the east edge as its only load, so it crosses the die in a cycle of its own, as
egr_space_ok does the other way. The reservation itself stays on the scheduler and crossbar in
the west strip.

Throughput
==========

Four beats fold per cycle when the heads fall on four banks or on one word. Each page walks the
banks in rotation, so four ports on four different banks stay apart, and a conflict only shifts
one port's phase. In a flush cycle one bank is reserved, so at most three ops issue in it.

A stripe of ``w`` members folds ``256 w`` beats and leaves as 256 egress beats, so over a run the
fold rate cannot exceed the mean stripe width times the egress rate. Stripes of two members would
hold the block to about two beats per cycle, whatever its design. The workload on which the
requirement is measured is therefore defined as follows.

* Stripes of 4 to 32 members, uniformly distributed (mean 18).
* Slots chosen at random among those open.
* All four ports kept busy, with the start-order rule obeyed.
* egr_tready held high.

On this workload the bound is 18 beats per cycle, far above four, so the figure is set by bank
conflicts, the first-member ordering and the flush reservations. A stripe of mean width brings
4,608 beats, which take at least 1,152 cycles at four a cycle, and its flush reserves one bank in
256 of them.

The testbench's workload run prints two figures.

* ``fold_rate``: folded input beats per cycle, from the first accepted beat to the last. The
  requirement is at least 3.0.
* ``egress_rate``: the lowest, over the run's flushes, of beats sent per cycle with egr_tready
  high, from a flush's first beat to its TLAST. The requirement is 1.0.

The bench measured the figures below on the RTL. Sign-off's gate-level workload runs gave
fold_rate 3.847 to 3.873 and egress_rate 1.000 on the synthesized and the final netlists of the
base (r42), and the same on the final netlist of the ECO revision (e13), as the project's own
netlist figures check reads them. The netlists of releases 1.1 to 1.3 gave the same figures.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Run
     - INGRESS_DEPTH
     - fold_rate
     - egress_rate
     - Requirement
   * - workload
     - 2
     - 3.864
     - 1.000
     - 3.0 and 1.0
   * - narrow (stripes of four members)
     - 2
     - 3.487
     - not recorded
     - none
   * - workload
     - 4
     - 3.851
     - not recorded
     - 3.0 and 1.0

The block is built at depth 2 (see Size). On the workload the two depths are within 0.02 beats
per cycle of each other, so the shallower queues cost no throughput. The architecture plan
expected about 3.5 at depth 4.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 14 18 24 24 20

   * - Clock
     - Port
     - Base revision
     - ECO revision
     - Shift
   * - clk_core
     - south edge
     - 9.709 ns (103 MHz)
     - 9.346 ns (107 MHz)
     - 40 ns
   * - clk_cfg
     - north edge
     - 19.418 ns
     - 18.692 ns
     - 40 ns

clk_cfg is half of clk_core, from the same source with aligned rising edges. Paths between the
two are timed as synchronous, with no synchronizer. The two ports may arrive up to 150 ps apart at
the block boundary, and the constraints add that skew to the setup and hold uncertainty of all
paths between the clocks, in both directions and both revisions.

Register handshake
------------------

``rpe_cfg`` (clk_cfg) and ``rpe_regs`` (clk_core) exchange each register access by a four-phase
handshake that is timed synchronously.

* ``rpe_cfg`` raises ``req`` with ``req_write``, ``req_addr[11:0]``, ``req_wdata[31:0]`` and
  ``req_wstrb[3:0]``, all registered on clk_cfg and stable while ``req`` is high.
* ``rpe_regs`` executes the access once, on ``req`` high and ``ack`` low, then raises ``ack`` with
  ``ack_resp[1:0]`` and ``ack_rdata[31:0]``, stable while ``ack`` is high. It drops ``ack`` when
  ``req`` is low.
* ``rpe_cfg`` completes the AXI4-Lite transfer on ``ack``, drops ``req``, and waits for ``ack``
  low before the next request.

A cfg reset drops ``req`` and the core then drops ``ack``, so no request is executed twice.

Resets
------

Each clock has an active-low reset, rst_core_n and rst_cfg_n, and both clocks run during
reset. Each reset port enters an ``rpe_reset_sync``, a shift register clocked by the
domain's clock whose first input is the raw reset. The chain itself is not reset,
so the domain's reset is asserted and released at that domain's edges, and the other domain sees
a timed transition. All other flops of the domain take the chain's output on their asynchronous
reset pins, which recovery and removal checks time. scan_mode bypasses the chain.

* The core reset passes two synchronizing stages and then three more. The tap after the second
  stage gives ``core_notice``, which is high while the early tap or the core reset is low. It leads
  the core logic into reset by three clk_core cycles, one clk_cfg cycle and one more, and falls
  only once the core logic is out of reset.
* A flop sets on the early tap and holds the notice until the core logic is in reset. A reset
  pulse shorter than the three hold stages would otherwise let the early tap rise again before the
  core logic enters reset, and the AXI4-Lite slave could then accept a transfer while the core is
  in reset.
* ``rpe_cfg`` registers ``core_notice``. While it is high, awready, wready and arready are low,
  and a transfer already accepted completes with SLVERR (read data 0).
* While the core logic is in reset, all ingN_tready outputs and egr_tvalid are low.
* The cfg reset passes two synchronizing stages. During a cfg reset the core keeps folding and
  flushing, interrupt causes stay pending in the core, and cfg_irq is low.

The minimum length of each reset is derived in the interface document, section Resets. The
minimums are conservative, because the synchronizers need only two cycles of each clock for one
clean sample.

Scan
----

The modes are ``func`` and ``shift``. Full scan is inserted by the flow, with 16 chains on the
ports scan_in[15:0] and scan_out[15:0], scan_en and scan_mode.

* Each chain holds flops of one clock domain only, and none is longer than 700 flops. Chains 0 to
  14 hold the clk_core flops and chain 15 the clk_cfg flops.
* scan_mode bypasses both reset synchronizers, so that the reset pins act directly in test.
* Each clock gate is an sg13g2_slgcp_1 whose test enable is scan_en, so all gated registers
  shift.
* The SRAM clock pins are not gated.
* No chain ends on a synchronizer's first stage.
* Shift runs at 25 MHz (40 ns) on both clocks.

The chain count follows from the flop count. Fifteen chains of 700 hold 10,500 clk_core flops.

* At INGRESS_DEPTH 4 the netlist has 11,405 clk_core flops, which needs 761 a chain (r02).
* Each step of INGRESS_DEPTH moves 4 x 147 = 588 flops, so depth 3 would still have about 10,800.
* At depth 2 the netlist has 10,197 clk_core flops, and the longest chain holds 680 (r03). The
  frozen RTL has 10,218, in chains of 681 and 682 (r32, as in r05).
* The clk_cfg chain holds 92 flops (r03).

The chain cap therefore fixes INGRESS_DEPTH at 2.

Floorplan
=========

Outline
-------

Utilization is counted as the tools count it, as the standard-cell area of the netlist that
enters placement (with scan flops, before repair and the clock tree) plus the macro area, over
the core area. The outline is a rectangle near 3:2 at 56% starting utilization.

The sixteen macros are 685.49 by 385.37 um each, 4.227 mm2 together. The plan estimated 0.9 mm2
of cells, so the core is (0.9 + 4.227) / 0.56 = 9.15 mm2, or 3.71 by 2.47 mm at 3:2.

The trial placement at INGRESS_DEPTH 2 (r03) has 0.927 mm2 of cells and a core of 3715.20 by
2475.90 um. That is 56.02% by the definition above, and 56.95% after placement. These are the
trial's figures. The outline is fixed from the measured cell area at RTL freeze (section RTL
freeze). The frozen RTL enters placement with 0.932 mm2 of cells (r32), and the core is
3717.12 by 2479.68 um (die 3737.28 by 2502.36 um), 55.97% by the definition above. This outline
is the one to join the sign-off limits.

Bank rows
---------

A bank is a horizontal row of four macros. Each macro keeps a 20 um halo, and the macros of a
row stand one halo apart, so a row is 4 x 685.49 + 3 x 20 = 2802 um long. Bank 0 lies against
the north edge of the core and bank 3 against the south edge. From north to south:

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Row
     - Orientation
     - Pins
   * - bank 0
     - R0
     - facing down, into the upper channel
   * - upper channel
     -
     - pipelines of banks 0 and 1
   * - bank 1
     - MX
     - facing up, into the upper channel
   * - back-to-back gap
     -
     - no pins, halos only
   * - bank 2
     - R0
     - facing down, into the lower channel
   * - lower channel
     -
     - pipelines of banks 2 and 3
   * - bank 3
     - MX
     - facing up, into the lower channel

Each bit slice of a bank pipeline sits beside the pins of its macro, and the bank control with the
address copies runs along the channel. The crossbar feeds banks 0 and 1 through the upper channel
and banks 2 and 3 through the lower one, and each channel carries its two banks' flush data east.

Channels and strips
-------------------

The four rows take 1541.48 um of the 2475.90 um core height in the trial outline (r03), which
leaves 934.42 um. The back-to-back gap needs only the two halos (40 um), and the rest is split
between the two channels, 447.21 um each including their halos.

The channels are wider than their wiring needs. A channel carries two banks' ops from the west
(128 data bits and about 50 control bits each) and two banks' flush data east (130 bits each),
about 620 horizontal wires. Metal3 and Metal5 give 4.8 horizontal tracks per um, so at half the
tracks these need about 260 um. Two bank pipelines, about 5,300 placed cells or 0.13 mm2, would
fill about 50 um of the channel at full density. The outline is set by the 56% target, and the
surplus in the channels eases the crossbar at high utilization.

The 913.24 um left beside the rows in the trial outline form two strips. The floorplan shares
this width between them in proportion to the cells that each holds, which gives 800.16 um west
and 113.08 um east (r03). Metal2 and Metal4 give 4.2 vertical tracks per um for the wiring that
crosses them.

* The west strip holds the ingress queues beside their pins, the scheduler and crossbar at
  mid-height between the two channel mouths, and the context table toward the north-west corner
  below the AXI4-Lite pins. About 700 wires cross its middle (two queue heads of 150 bits and two
  bank feeds of 178 bits), which need about 340 um at half the tracks. Its units hold about
  31,700 placed cells (r03), against the plan's 19,000.
* The east strip holds the egress collection, the skid FIFO and the output register beside the
  egress pins. Two banks' flush data (260 wires) cross its middle. At 113.08 um they take 55% of
  its vertical tracks, more than the half assumed for the other sums, and routing has to confirm
  it.

Routing confirmed it. In the routed strip of r07 (116.92 um with the frozen RTL, halo included)
the signal wires use 19 to 24% of the vertical Metal2 tracks and 38 to 54% of the Metal4 tracks in
each 100 um of height between the channels, read from the routed DEF. Global route had no
overflow there. We therefore keep the strip's width. The worst path of r07 ends in this strip,
but its length is the distance from a channel's east end to the egress output register, which a
wider strip would not shorten, and the width would have to come from the west strip, which holds
two thirds of the cells.

The macros block Metal1 to Metal4, so only Metal5 crosses them, and all vertical wiring stays in
the strips.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Ports
     - Side
     - Order
   * - ing0\_ to ing3\_
     - west
     - port 0 at the north end, 596 pins
   * - egr\_
     - east
     - 147 pins, between the two channel centres
   * - cfg\_, cfg_irq, clk_cfg, rst_cfg_n
     - north
     - along the west strip, above the context table
   * - clk_core, rst_core_n, scan\_
     - south
     - along the west strip

Routing layers
--------------

Signals use Metal1 to Metal5. TopMetal1 carries the block's supply straps and no signal.
Nothing is drawn on TopMetal2, which belongs to the chip's power.

Antennas
--------

The kit's rule Ant.b limits the metal joined to a gate, summed from Metal1 up to each layer, to
200 times the gate's area. A layer counts only while no diffusion, a driver or a diode, is joined
to the gate through that layer or a lower one. The flow repairs antennas with check_antennas and
``repair_antennas`` (a 10% margin) after global route, after detailed route and after each repair
round, and these see a macro only through its LEF: they count none of the metal inside an SRAM.
An SRAM input already carries up to 41% of the limit inside the macro (82.4 of 200, the
ANTENNAMAXAREACAR of its LEF), so a route that reaches the pin on Metal3 or higher before it
joins its driver can break the rule in the GDS while check_antennas passes it.

* Every SRAM input whose net no tie cell drives gets an ``sg13g2_antennanp`` of its own: 58 pins
  a macro (clocks, enables, addresses and write data), 928 diodes. The balance stage adds them
  ahead of the global routes, in the row beyond the 20 um halo facing the pin, and legalizes
  them, so that the router joins each diode to its pin over a short wire.
* A repair that buffers such a net can leave the pin and its diode on different nets. The global
  route stage, the routed repair, each closing round and each ECO round move such a diode back
  onto its pin's net before the changed nets are routed, and a missing diode stops the stage.
* The SRAM's tied inputs (the BIST port, bit masks, the unused read port's data and the delay
  pins) share tie cells placed at the centre of each run of eight pins, whose diffusion joins
  them in the same place.
* SRAM outputs carry their diffusion area in the LEF (ANTENNADIFFAREA), which check_antennas
  reads, so the gates that they drive get no diode of this kind. The design has no other
  hardened block.

Two checks of the project's own judge the result. ``macro_diodes`` reads the final database and
fails where a macro input that no tie cell drives has no diode on its net within 59 um of the pin,
along x plus y: the macro's own metal leaves (200 - 82.4) x 0.20085 / 0.2 = 118 um of minimum-width
wire over the gate, and half of it lets the joining wire run its length twice.
``antenna_gds`` runs the kit's antenna deck on the final GDS, macros' metal and gates included,
in a stricter copy made at run time: each metal layer counts only while no diffusion is joined to
the gate by that layer or a lower one, and every gate is held to the ratio without a diode. A
metal ratio up to 220 may stand in this reading and is listed; above it, or any item of another
rule, fails. The sign-off command's antenna check runs check_antennas on the routed database
and cannot see either, which ``signoff/pending`` lists.

In release 1.4 (r42, e13) the balance stage's legalization moved cells by 43.4 um at most to
place the diodes, the farthest diode lies 57.9 um from its pin on both revisions, and
check_antennas found no net over the ratio after any stage. The stricter deck finds no ratio over 220 on either GDS and lists 8 items at 200.8, on Metal4 to TopMetal2 at two gate shapes of one flop near the west edge, none at an SRAM.

Power grid
----------

* Metal1 rails along the standard-cell rows.
* TopMetal1 vertical straps, which are the block's supply pins.
* Metal5 straps over each macro that cross its Metal4 VDD!, VDDARRAY! and VSS! pins. A macro's
  VDD! pins cover only the 47 um band at its pin edge, so at least one Metal5 strap of each net
  runs inside that band.

Static IR drop is at most 3% on each rail at the workload's power, fed at the TopMetal1 pins. In
a hierarchy the limit is shared out between the levels, because their drops add. The chip's share
is in the integration notes.

Clock tree
==========

The macro rows divide the core into the west strip and two channels, and a clock wire cannot cross
a row cheaply, because Metal4 is blocked over the macros and Metal5 carries their straps. The tree
is therefore built by region.

* clk_core enters at the south edge of the west strip and drives three region roots: one at the
  centre of the west strip's registers, and one at the west mouth of each channel. Every register
  and clock gate hangs on the root of its region, so the top of the tree stays in the west strip.
* Before that, a clock gate placed more than 600 um from the centre of its registers' bounding box
  is moved to that centre. The tree builder puts the first buffer of the gate's subtree there, and
  the gate's weak output would otherwise drive the whole distance. The enable wire takes the
  distance instead, which the enable's full cycle allows.
* Below the region roots the tree builder makes the register trees and the trees behind the clock
  gates, and balances them with delay buffers.
* Leaf clusters hold at most 8 sinks, which is the Liberty fanout limit and binds the tree as well.
* Clock nets are routed on Metal4 and Metal5, and the tree is built and timed with Metal4's
  resistance.
* The 32 macro clock pins hang on their own branch: a root buffer at the clock port, one buffer at
  the west mouth of each channel, and a tree of 16 pins in each channel. Delay cells at the branch
  root make it arrive about 0.85 ns before the mean register at the slow corner.
* clk_cfg's tree is delayed at its root to the mean clk_core register at the slow corner, because
  paths between the clocks are timed as synchronous.
* At the end of the tree stage, registers far from their leaf driver get a driver near them. A
  leaf net's register clock pins are grouped by place (pins within 200 um of each other share a
  group), and a group with a pin more than 300 um from the driver is far. Where one far group
  holds all of the net's registers and the driver is a buffer, the buffer is moved to them;
  otherwise the group gets an sg13g2_buf_16 at its register nearest the group's centre. The
  placement of the crowded east strip can leave a leaf buffer up to 1 mm from its registers,
  which would break sign-off's clock pin slew limit once routed.
* The leaves are then balanced on global route parasitics (stage ``balance``). A leaf driver whose
  registers arrive early gets a chain of up to eight sg13g2_buf_2 ahead of it, about 0.14 ns each
  at the slow corner, to the lowest target that leaves the registers within 0.22 ns of their
  mean. A chain ahead of a driver delays every leaf driver below it as well (an upper buffer that
  also drives registers directly, or a leaf buffer whose far registers got a buffer of their
  own), so chains are chosen from the top down, each counts the chains above it, and none is
  longer than the shortest that a leaf below it wants.
* The routed repair groups the register clock pins again on its extraction and gives far groups,
  and groups with a pin over 135 ps at the typical corner, a driver near them in the same way,
  and then balances the leaves once more. The new nets have no extraction in that session until
  the stage routes them, so the balance counts them short; the tree stage's grouping leaves it
  little to do. Ahead of that balance, a far-group buffer whose registers arrive more than 0.22 ns
  after the mean hands them to the nearest leaf driver behind the same clock gate that arrives at
  least 0.05 ns earlier, within 300 um and 8 loads, and is removed with the chain cells that fed
  only it; each chain cell directly ahead of a leaf driver whose registers arrive more than 0.22 ns
  after the mean is made an sg13g2_buf_8. This balance may also put a chain after a driver that
  has leaf drivers below it, driving the driver's own registers only, and it adds at most 3,000
  cells, which the block's size limit leaves it.
* Register arrivals of each clock are held within 0.3 ns of their mean at each corner, the margin
  that the sign-off limits give to the registers on port paths. The project's own clock check
  reads the routed design against it.
* The tree is frozen for the ECO revision.

One tree over the whole core (r04 and r05) put branch points on the macros, and legalizing them
left leaf buffers up to 1 mm from their parents. Its arrivals spread over 2.0 ns at global route in
r05, against 0.9 ns in r06 with the region roots.

The tree builder balances each region's ungated registers against its clock gates with a chain of
ten to twelve sg13g2_buf_16 delay buffers (about 1.1 ns at slow), and the gated subtrees still
differ by up to 0.6 ns. In r07 this spread the routed registers over 0.94 ns at slow. The leaf
balance took the spread at global route from 0.94 to 0.53 ns in r08, for 3,125 buffers and
0.25 ns more mean insertion. The second balance on the routed extraction took the largest
deviation from 0.416 to 0.337 ns in r09, for 3,277 buffers and 0.27 ns more insertion. Without
it (r12) the routed registers spread over 0.78 ns and setup missed by 0.53 ns, so it stays.

In r09, 120 registers lie more than 0.3 ns after the mean at slow (83 of the 156 over 0.25 ns are
in the context table, the rest in the banks, registers, egress and ingress). None is behind a
clock gate, and their leaves look like any other (8 pins, 0.036 ns of slew, no long wire). All of
them lie below nine upper buffers of the register trees that also drive one register each
directly. The tree builder leaves such registers one leaf level early (16 buffers and 20
registers in r09). The balance then sees the upper buffer as an early leaf driver and puts a
buf_2 chain ahead of it, which delays the leaves below it as well, and those leaves also get
chains of their own. Balancing only adds delay, so the routed repair cannot pull them back. Run r14
gave those registers a leaf buffer of their own. It removed the late group (12 registers over
0.25 ns after the routed repair, against 156), but the four left over 0.3 ns sit below a clock
slew buffer of the routed repair, and setup after the repair was 0.29 ns worse than r09's at 52
endpoints. The change was therefore not taken into the flow; the balance now counts such chains
for the leaves below them instead (bullets above). clk_cfg keeps
the alignment of the tree stage and arrives about 0.47 ns before the clk_core mean at slow in r09;
the paths between the clocks meet.

Insertion is about 3.4 ns at slow, and only the port buffer (0.57 ns) is common to all regions.
A path between regions therefore carries about 2.8 ns of insertion on each side that is not
common, which the 5% derate turns into about 0.3 ns against setup. The gated branch sets the
insertion, so it would shrink with clock gates placed among their registers and subtrees of one
or two levels, or with a trunk shared by the regions down to the channel mouths. Neither was
tried for the base, because the tree is frozen once the base is signed off and each change to it
needs a routed run to judge.

The early macro clock gives the read path margin and covers the macros' large hold times on B_DIN
and the addresses (1.04 and 0.97 ns at the slow corner with real slews). The offset is sized for
hold under 5% OCV, where the register branch ``R`` counts early and the macro branch ``M`` late.
The effective offset is ``0.95 R - 1.05 M``. The plan's first target of 0.7 ns fails there (Design
review, row D8). With ``R`` at 1.5 ns and ``M`` at 0.8 ns it is 0.585 ns, and B_DIN hold comes to
0.585 + 0.44 (clock to Q) - 1.04 - 0.05 (hold uncertainty) = -0.07 ns, which would put hold cells
on all 512 B_DIN pins. With the offset at 0.85 ns (``R`` at 1.65 ns) the effective offset is
0.73 ns and the hold slack about +0.08 ns. The macro inputs still keep about 7 ns of setup at
107 MHz. At the fast corner the offset shrinks to about 0.3 ns against 0.38 ns of DIN hold, so a
few hold cells may remain there.

In the routed and repaired design of r07 the branch arrives 1.00 ns before the mean register at
the slow corner and 0.41 ns at the fast one, 0.15 ns more than planned at slow because the channel
trees were aligned on placement parasitics. The worst hold slack is +0.163, +0.365 and +0.304 ns on
B_DIN, B_ADDR and A_ADDR at the slow corner, and +0.043, +0.139 and +0.108 ns at the fast one.

Second tree, trial r16
----------------------

The plan's second tree (architecture plan, section Clock tree, second version) is balanced by
construction: every register lies the same number of cells below its region root, the roots are
fed by matched lines, and clock gates are copied to the leaves. It was built through the closing
stage in trial r16, on r15's placement, with the scripts of branch ``tree2`` at 6721a17. Its
registers lie within 0.211 ns of their mean at slow and 0.112 ns at fast, every clock pin stays
under 150 ps at every corner, setup is met at 9.709 ns (+0.068 ns) and it needs 701 hold buffers
against r15's 3,406. But 75 endpoints fail at 9.346 ns against r15's 48, 61 of them copies of
twelve clock gates whose enables reach over 800 um, so it fails one of the five conditions for
taking it, and release 1.1 keeps the first tree. The rest of this section gives its derivation
and r16's figures, for the next attempt.

Leaves
~~~~~~

A clock gate alone cannot drive a leaf of eight flops. sg13g2_slgcp_1 reaches 154 ps at the slow
corner into eight clock pins with no wire (Design review, row D11), so every gate drives one
sg13g2_buf_4 beside it. Timed from Liberty with 25 fF of wire, the buf_4 switches eight flops in
98 ps at slow, 65 ps at typical and 44 ps at fast. An ungated leaf needs a first cell that matches
the gate's delay, and sg13g2_buf_1 is the nearest. Its leaf arrives 39, 25 and 16 ps before the
gate leaf at slow, typical and fast. sg13g2_buf_2 is 10 ps faster still, and
sg13g2_dlygate4sd1_1 69 ps slower than the gate.

The registers of each gate, and the ungated registers of each region, are cut by location into
``ceil(n / 8)`` clusters of equal size. Each cut runs across the longer side of the box, in
proportion to the clusters that each side gets. Registers of one gate can lie far apart, and in
r16's first tree 283 of 1,311 leaves spanned more than 150 um (half the perimeter of their box),
some up to 1 mm, which made them up to 0.2 ns late. A cluster wider than 200 um is therefore
halved again. At global route a buf_4 still reached 163 ps at slow on leaves of 160 to 200 um, with
55 to 69 fF of wire, so a leaf wider than 120 um gets a buf_8 (518 of the 1,538 leaves). The halving
has a cost, since it gives a context entry 11 to 15 gates where 7 would hold its 54 registers, and
their common enable then reaches over about 800 um.

.. list-table:: Leaves of r16
   :header-rows: 1

   * - Clock
     - Clock gates
     - Gate copies
     - Gated leaves
     - Ungated leaves
   * - clk_core
     - 157
     - 981
     - 1,138
     - 383
   * - clk_cfg
     - 2
     - 10
     - 12
     - 5

Levels
~~~~~~

A region with ``n`` leaves needs ``b = ceil(n / 8)`` buffers at the bottom level. The root drives
two buffers, one for each half of the region, so that both lie about as far from it. Below that,
a buffer with ``r`` levels still to build gets ``ceil(b^(1/r))`` children, where ``b`` counts the
bottom buffers below it, and the children share its leaves by location. Each buffer stands at the
centroid of the leaves below it. Three levels serve up to 2 x 8 x 8 = 128 bottom buffers, or 1,024
leaves, and the largest region has 793.

.. list-table:: Region trees of r16
   :header-rows: 1

   * - Region
     - Leaves
     - Level 1
     - Level 2
     - Level 3
   * - west strip
     - 793
     - 2
     - 16
     - 112
   * - south channel
     - 272
     - 2
     - 10
     - 40
   * - north channel
     - 456
     - 2
     - 12
     - 60

Every register is therefore five cells below its region root: three buf_16, the leaf's first cell
and its buffer. The tree builder's own trees on the same leaves had four or five levels in the two
large regions and three in the east strip, and spread the registers over 0.60 ns at slow on
placement parasitics. A root with four children in a channel saw its outer two 0.13 ns after the
inner two, hence the two halves.

Root placement and trunk
~~~~~~~~~~~~~~~~~~~~~~~~

The west root stands at the centroid of the west strip's leaves, and each channel root at the
middle of the macro rows on the channel's centre line, so that no leaf of a channel lies more than
about 1.5 mm from its root (Design review, row D12). The plan also gave the east strip a root of its
own. In r16's first tree its 96 leaves came 0.22 ns before the rest at slow, because three levels
of buf_16 with light loads are faster than the same levels in the large regions. The east strip's
registers lie about as far from a channel's middle as the channel's west end does, so they joined
the channels.

The trunk lines rise 150 um west of the macros and run along the channel's centre line. The
longest, to the north channel, is 3,518 um and sets the length of all three, in five stages of
about 700 um. A buf_16 line costs about 0.25 ns a millimetre at slow at that spacing, against
0.4 ns at the tree builder's 400 um. A shorter line swings out across its legs at every other
stage, west in the strip and north and south in the channel, until the Manhattan distances
between its stages add up to the same length. The roots then arrive within 42 ps of each other
at slow and 17 ps at fast on global route parasitics (r16). The first trial's lines ran along the
macros' edge, and one was routed round the corner of bank 1 (950 um of wire for a stage of
670 um), which left 67 ps between the roots at slow.

After routing the roots lie 151 ps apart at slow and 70 ps at fast, against the plan's 50 ps. One
Manhattan length is not one delay, because vertical stages run on Metal4, with about twice the
capacitance of Metal5, where horizontal stages run. The south line is mostly horizontal and its
stages carry 53 to 74 fF, while the two rising stages of the north line carry 127 and 187 fF. The
lines should be matched in vertical and in horizontal length separately.

Insertion and offsets
~~~~~~~~~~~~~~~~~~~~~

Mean register insertion at slow is 2.07 ns in the routed trial, against 3.55 ns in r15. All
clk_core registers share the port buffer, whose output sees the clock at 0.15 ns (r15 0.52 ns),
and the registers of one region also share their trunk line and root. A path between regions
therefore carries about 1.92 ns on each side that is not common, against 3.03 ns in r15, which the
5% derate turns into about 0.19 ns against setup instead of 0.30 ns.

The early macro clock gives the read path margin and covers the macros' large hold times on B_DIN
and the addresses (1.04 and 0.97 ns at the slow corner with real slews). On a hold path into a
macro the registers' branch counts early and the macro's late, but only below the point that they
share. With register arrival ``R``, macro arrival ``M`` and ``C`` at the shared trunk net, the
effective offset is ``0.95 (R - C) - 1.05 (M - C)``. B_DIN keeps about 0.08 ns of hold at slow
when this is 0.73 ns (1.04 ns of hold, 0.44 ns of clock to output, 0.05 ns of hold uncertainty),
so the offset ``R - M`` is aimed at ``(0.73 + 0.1 (R - C)) / 1.05`` for each channel, about
0.83 ns with ``R - C`` near 1.4 ns. Delay cells beside a channel's macro root would make up a
shortfall. The plan's offset of 0.85 ns for the first tree, whose branch shared only the port, is
derived in the same way with ``C`` at zero (Design review, row D8).

In r16's first trial the macro root stood at the end of the trunk and the tree builder made the
branch. It came only 0.59 and 0.61 ns before its channel's registers at slow, and the repair put
470 of its 782 hold buffers on the macro inputs. The branch of the column buffers, which taps the
trunk one stage earlier, comes 0.84 and 0.89 ns early on placement parasitics against targets of
0.83 ns (r16). The south channel needs no delay cell. The north channel's 0.89 ns lay just over the
tolerance of 0.05 ns, and the alignment then kept its smallest cell, an sg13g2_buf_2, although it
overshot to 0.74 ns. The alignment should not insert a cell that every size overshoots. clk_cfg
needed two delay cells at its port.

In the routed trial each macro's clock arrives 0.67 to 0.88 ns before its channel's registers at
slow and 0.28 to 0.40 ns at fast, the least at the columns far from the root. The worst hold slack
over the 16 macros is +0.164, +0.262 and +0.275 ns on B_DIN, B_ADDR and A_ADDR at slow, and
+0.097, +0.103 and +0.102 ns at fast. 251 of the 701 hold buffers feed macro inputs (192 on
B_DIN, 59 on A_ADDR).

Second tree after its trial
---------------------------

The plan's section Clock tree, second version after its trial keeps the tree of r16 and changes
its gate copies, enable nets and trunk. ``CLOCK_TREE=second`` builds it. It was judged at global
route (r20) and in the two routed trials that the plan allows (r21, r22). Neither passed the
routed repair, because the region roots lay 0.209 and 0.153 ns apart after routing, more than the
root trim may mend. So the first tree stays the default (``CLOCK_TREE=first``), and release 1.1's
design is what the flow builds. This is the sixth attempt at the arrival limit. The rest of this
section describes the tree as built in the trials.

Leaf groups
~~~~~~~~~~~

Every register lies six cells below its region root: three buf_16 levels, a first cell, an
sg13g2_buf_8 group driver beside it and a leaf buffer. The first cell is the clock gate, a copy of
it, or an sg13g2_buf_1 for ungated registers. sg13g2_slgcp_1 and sg13g2_buf_1 reach 150 ps at the
slow corner at about 21 fF, so neither can drive the group (Design review, row D13), and each
sees only the group driver's 8 fF and a few microns of wire. A group driver drives up to four leaf
buffers, each with at most 8 registers. Leaves are cut as in r16 (at most 200 um across, buf_8 over
120 um), and a gate's leaves are then cut by location into groups of at most four whose leaf
buffers span at most 450 um. The number of copies of a gate is the number of its groups less one.

The tree stage then times every group net and leaf net at slow on placement parasitics, buffer
inputs included, and halves any group with a clock pin over 0.13 ns behind a new first cell and
group driver, building the upper tree again. The limit leaves room for routed wires. In r20 the
largest was 0.111 ns and no group was halved. The trial's build has 495 groups and 227 gate copies
(r16 991). A context entry's 54 registers take three to six gate cells (r16 12 to 16) and ingress
0's head gate, the largest with 147 registers, nine (r16 27).

Enable trees
~~~~~~~~~~~~

Each cloned gate's enable is buffered at the tree stage on the copies' places: one buffer beside
the enable's driver for up to four gate cells, or one there and one at the centre of each four
for more. Buffers are sized by an estimate of 2 fF a pin and 0.2 fF a micron of the box's half
perimeter (sg13g2_buf_4 up to 80 fF, buf_8 up to 200 fF, buf_16 above). Their nets are
dont_touch, so that later repairs only resize the buffers and cannot rebuild the fan-out on
estimates as in r16. The antenna repair lifts dont_touch for its diodes alone, since the resizer
refuses to connect a diode to such a net.

The gate enables are then repaired for the 107 MHz revision on placement parasitics: a maximum
delay of 9.346 - 0.25 ns on every gate's enable pin stands for the shorter period and 0.2 ns of
spare, and is removed before the hold repair. The extra 0.05 ns covers what the hold repair takes
back (three enables of ingress 0's tail gate came to +0.190 to +0.198 ns with 0.2 ns). The stage
report lists the ten worst enables at 9.346 ns. In r20 all 386 have at least +0.260 ns.

Most of the spare is lost on routing estimates. On r20's global routes 16 gates fail at
9.346 ns, worst -0.260 ns, about as in r19's final database (18, -0.263 ns). The worst path runs
from the register interface's staging mask through about 30 levels of the context table's start
check, and the entry's two-level enable tree adds 0.59 ns of it. On the routed extraction of r22,
before any routed repair, no gate enable fails at 9.346 ns (worst +0.029 ns); in r21 three did
(worst -0.072 ns).

Trunk
~~~~~

Trunk stages run on Metal4 when vertical and on Metal5 when horizontal, since clock nets above the
leaves are held to those two layers, and Metal5 has about half the capacitance a micron. The three
lines are therefore matched in horizontal and in vertical length separately, both set by the
longest route in each direction, with the same number of stages. The stage points are found by a
search over the west strip and the line's own channel, so that every stage can be routed clear of
the macros: a stage between the strip and a channel has its strip end at the channel's height.
Stages stay within a quarter of their mean length.

In r21 the lines ran 150 um west of the macros, each 1,650 um across and 1,867 um up in five
stages. At global route the roots lay within 58 ps at slow, but after detailed routing the north
line came 0.21 ns late: its rising stages beside the channel mouths carried 100 and 204 fF for
518 and 619 um (one with a detour of 346 um), and its Metal5 stage 0.21 fF a micron against about
0.11 fF in the south channel. The lines now keep 300 um from the macros (1,950 um across in six
stages), and the trunk nets get twice the width (0.4 um) and spacing (0.42 um) on Metal2 to Metal5,
so that the wires beside them count for less.

In r22 the north line still came last, 0.153 ns after the south root at slow. The wider trunk
and the move west brought its rising stage down to 141 fF, but that stage, through the part of the
strip where the context table lies, was routed 964 um for 733 um between its ends, and carried
half as much again as any other stage (53 to 93 fF). Global route showed neither trial's spread
(58 ps). The registers still lay within 0.225 ns of their mean at slow on r22's routed database.
Routing the trunk nets before the signal nets, or keeping the north line's rising stage out of
the context table's part of the strip, would be the next changes to try.

The routed repair times the roots on the extraction before anything else. Where they lie more
than 50 ps apart at slow or fast, the last trunk stage of each early root is resized to sg13g2_buf_8
(about 20 to 25 ps at slow) or sg13g2_buf_4 (about 0.1 ns), whichever comes nearest the latest
root with the root's input slew under 135 ps at slow, since the trimmed nets are routed again
later in the same stage (Design review, rows D14 and D18). In r21, sg13g2_buf_4 put the root inputs
at 199 and 217 ps, and in r22 at 155 and 170 ps. The stage's report gives every size tried, its
root arrival and input slew, and which the bound refused.

Up to r22 a residue over 100 ps stopped the stage. What the trim leaves is skew between regions,
which the paths between them pay for, so the stage now goes on whatever the residue, and the
registers are judged instead (Design review, rows D17 and D19). The stage ends with a check on its
own extraction, made after its incremental route (``make eco-check``): for a tree with a trunk, a
clk_core register more than 0.27 ns from the mean at slow, typical or fast stops the flow there.
The 30 ps under the 0.3 ns limit cover the closing stage's incremental routes. The first tree's
flow does not wait for the check and is never stopped by it; the project's own clock check judges
its registers after the closing stage. The check's report gives the root arrivals, the register deviation at three corners, the clock tree
pin slew by kind, and the worst setup slack at slow and hold slack at fast between regions
(launch and capture registers below different roots) beside those within one region. Paths from
or to macros, ports and clk_cfg registers are in neither column.

For the second tree the stage's own clock slew repair covers every clock tree pin at slow (root,
trunk, upper, group driver and leaf buffer inputs, gate CLK pins and register clock pins): a pin
over 135 ps gets its driver one size larger, up to sg13g2_buf_16, and no level is added (row D18).
A pin whose driver is already sg13g2_buf_16, or is the dont_touch macro branch, is left and listed
in the stage's clock slew report. The first tree's repair gives groups of registers far from their leaf
driver, or over 135 ps at typical, a driver near them ahead of its leaf balance, as section Clock
tree says.

Carried trial
~~~~~~~~~~~~~

r23 is r22 carried on under these rules, built at the head of the flow from r19's placement; up
to detailed routing it equals r22 line for line. The trim took sg13g2_buf_8 on the west and south
lines and refused sg13g2_buf_4 (155 and 170 ps), and the upsizing mended none of the 30 clock tree
pins over 135 ps at slow, every one driven by an sg13g2_buf_16 or the macro branch. Its final
database meets the arrival limit (registers within 0.208, 0.150 and 0.110 ns of the mean at slow,
typical and fast), with 2,666 clock cells, 1,182 hold buffers, 53,392 standard cells and 20.93 mW
in the clock network (sign-off), but setup at 9.709 ns fails by 0.635 ns at the crossbar's bank 1
clock gate and its data registers, so the tree is not taken. Its ECO revision (e05) closed
9.346 ns in two rounds with 165 cells changed, and passes sign-off's slack, electrical, clocks,
power and frozen checks. The closing stage resizes slow stages and drivers before its timing
repair, and the repair then counted only 5 to 14 of the 65 to 100 failing endpoints, for a cause
not yet found (resized nets keep their extracted parasitics); the ECO rounds repair first.

Two faults of the flow showed there. The routed repair left four trunk nets with most of their
wire missing without an error (0 to 23.5 fF on its extraction against 53 to 141 fF routed), so its
check read the roots 0.04 to 0.18 ns early; and the closing rounds' router then stopped on the same
four nets (DRT-0206). A closing or ECO round that stops so now routes the trunk nets again whole,
which brought the roots back to 0.987, 0.979 and 1.109 ns at slow. The routed repair has no such
guard yet.

Timing budget
=============

Read path
---------

At the slow corner the clock-to-DOUT of the macro is 7.41 to 7.55 ns, or about 7.9 ns with the 5%
derate. With 3% uncertainty, the setup of the capture flop and no early macro clock, the read path
has about 1.3 ns of slack at 103 MHz and 0.9 ns at 107 MHz. So the capture flop sits at the DOUT
pins with no logic in between. The early macro clock adds its effective offset, about 0.7 ns, to
both.

The crossbar wire from the op register at mid-height of the west strip to the bank input registers
runs up to 3 mm. A buffered wire costs about 1 ns there, and that path has a cycle of its own (E2
to E3).

Ports
-----

Port delays count from the mean clock arrival at the block's registers. Setup uncertainty is 3% of
each period and hold uncertainty 50 ps, with the 150 ps port skew added between the two clocks.
Cells and nets carry 5% derates, early and late.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Budget
     - Share
     - 103 MHz
     - 107 MHz
   * - ingress inputs, egr_tready
     - 45% of the core period
     - 4.369 ns
     - 4.206 ns
   * - ingN_tready, egress outputs
     - 40% of the core period
     - 3.884 ns
     - 3.738 ns
   * - AXI4-Lite inputs and outputs, cfg_irq
     - 50% of the clk_cfg period
     - 9.709 ns
     - 9.346 ns
   * - setup uncertainty, clk_core
     - 3% of 9.709 ns
     - 0.291 ns
     - 0.291 ns
   * - setup uncertainty, clk_cfg
     - 3% of 19.418 ns
     - 0.583 ns
     - 0.583 ns

Ingress inputs go straight into the input registers at the west pins, and egress outputs come
straight from the output register at the east pins. All outputs are driven from flops.

Bank to context table
---------------------

The banks lie along the two channels and the context table in the north-west corner, up to
2.5 mm away. The first routed pass (r04) failed by -0.489 ns on the path from a bank's result
register through its busy-slot decode and that wire into the slot state and the kill. Every
signal between a bank and the context table therefore leaves from a flop and is registered on
arrival. Each bank sends its reports one stage early, so no event moves to another edge.

* Page end. The bank sends ``done_valid``, ``done_slot`` and ``done_dies`` from its read stage,
  and ``rpe_context`` registers them at E5. The received mask is updated at E6 as before, and
  the flush latency stays at 5 cycles.
* Slots in flight. Each bank registers the slots of its bank input and read stages, so its
  ``busy_slots`` names the read and capture stages in each cycle. ``rpe_context`` registers the
  OR of the four banks, which then names the capture stage and the result register. Copies of
  the scheduler's ``busy_slots`` delayed by one and two cycles stand for the bank input
  registers and the read stages. The drain thus sees the same beats in the same cycle as
  before. The copies also count flush reads, which never belong to a FAILED slot.
* Nothing goes from ``rpe_context`` to a bank. Flush reads reach the banks through the
  scheduler's op registers.

Clock gate enables
------------------

A clock gate's enable is checked against the gate's own clock pin, which arrives well before the
clock of the registers behind it. No port input may therefore reach a gate enable through logic.
In the first routed pass three groups of enables did, and they were changed as follows.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Gate
     - Port input
     - Enable now
   * - ``rpe_egress`` output register
     - egr_tready
     - No gate. The output register holds by a recirculating enable, because whether it loads
       depends on egr_tready in the same cycle.
   * - ``rpe_egress`` skid FIFO entries
     - egr_tready
     - A beat arriving from a bank, at the write pointer. The pointer moves only on a push, so a
       beat that goes straight to the output register leaves its copy in a free entry.
   * - ``rpe_cfg`` request register
     - cfg_awvalid, cfg_wvalid, cfg_arvalid
     - awready and wready, or arready. A master holds its valid until ready, so a ready cycle
       is an accepting cycle.

On ingress port 3's tail gate, r09's one setup miss (-0.031 ns at slow), the gate's clock pin
sees the clock at 1.98 ns and its 147 registers at 3.55 ns on average. Of the 1.57 ns, 0.49 ns
is the slgcp_1 itself driving 68 fF to the root of its subtree 174 um away, and the rest is the
five buf_16 levels of that subtree. Gates whose subtree root stands within 15 um of them take
0.20 ns from CLK to GCLK. The enable comes from a context table register that drives 243 fF over
524 um (0.88 ns), then through 25 cells of the scheduler's grant logic and the port's enable
logic, several of them single-drive gates slewing 0.3 to 0.5 ns. The closing stage sizes those
up.

The ingress input register's gate takes TREADY, which is a flop, and TVALID reaches no gate.
cfg_bready and cfg_rready reach only flop inputs. All other gates take internal registers. With
scan_mode high, rst_core_n reaches the enable of the read data gate in ``rpe_cfg`` through the
reset bypass and ``core_notice``. That happens only in shift, where scan_en holds every gate open.

Parasitic estimates
-------------------

Repair before detailed routing works on global route parasitics, which come from per-layer
resistance and capacitance. In r07 these read the nets over 0.2 pF at a median 0.65 of their
extracted capacitance at the slow corner, partly because sign-off scales the extraction by 1.12
there, and the design lost 0.27 ns of setup between global and detailed routing. The long egress
wires in the channels were the worst, at 1.36 times the estimate in total. The clock nets agree
within 11%. The flow therefore scales the layer capacitance by 1.12 at the slow corner and 0.88
at the fast one from global route on, repairs setup there with the ECO margin (section ECO margin),
and leaves the routed database only the remainder.

Sign-off extracts each corner in a session of its own. ``adjust_rc`` scales by its factor over
that of its previous call in a session, so the flow does the same. r07's own fast extraction,
made after the slow one in one session, held 0.79 of the nominal capacitance instead of 0.88.

Hold repair keeps its buffers off paths with less than 0.2 ns of setup slack while another fix
exists. In r07 the routed repair put 2,437 hold buffers on a 0.1 ns margin, 24 of them on paths
with less than 0.35 ns of setup slack and one on the worst path. Almost all were short only at
the fast corner, and most of them were scan shift neighbours and paths within one clock region.

Closing stage
-------------

The routed repair sizes its new cells on estimates, and some of its buffers were then routed
longer than it assumed. In r09 they left 14 slew and 22 capacitance pins over their limits, which
the repair never saw. The base flow therefore ends with a closing stage of up to four rounds on
the routed database, ahead of fill. Each round reads the extraction of the round before, one
session per corner, and lists every miss there. A round whose input has none passes the database
on unchanged. Otherwise it repairs and reroutes the changed nets as an ECO round does (section
ECO revision), with the same machinery but without a change limit.

* Slew and capacitance: ``repair_design``, then the next drive strength for each driver still
  over a limit on the extraction, or a buf_4 beside it when it has no larger size.
* Setup: in func mode with scan_en and scan_mode held low, with the ECO margin of 0.4 ns, for
  the 107 MHz revision that starts from this database. Every cell on a failing path that slews
  over 0.3 ns is sized up first.
* Hold: only what rerouting took below 0.05 ns, with the scan inputs free so that shift paths
  count, and first on paths with more than 0.2 ns of setup slack.

Fanout counts no antenna diode, as sign-off counts it. The last round's report times it on its own
extraction and says whether any setup, hold, slew, capacitance or fanout miss is left at any
corner. In trial r13 on r09's repaired database (4 threads), the first round cleared every slew
and capacitance miss and met the clock gate enable that r09 missed, with 23 cells resized and 14
added. Rerouting left one scan path 24 ps short of hold at the fast corner, which the second round
mended with one buffer. The third round found no miss (setup +0.108 ns at slow, hold +0.051 ns at
fast) and passed the database on. The release run r15 repeated this at 8 threads with the same
figures. Sign-off then failed one repair buffer (``u_egress/place16838``) at 300.2 fF against its
300 fF limit, which the stage had passed (section Electrical margin).

A round's new routes can make misses of their own. In r32 the third round mended its input's two
capacitance misses (0.42 and 0.39 pF, at the repair buffers ``wire26456`` and ``wire26459``), and
its own routes left ``wire26460`` at 0.40 pF against the flow's 0.29 pF, with slew misses on its
loads, which sign-off failed. A fourth round on that database (trial r33) resized one cell and left no miss, so
the stage has four rounds.

Electrical margin
-----------------

We compared sign-off's figures with the flow's on r15's final database (``make electrical-spread``,
every driver's capacitance and every pin's slew at slow, typical and fast, in func mode). Sign-off's
extraction and the flow's agree. Over the 2,477 to 3,274 drivers above 100 fF the largest
difference in capacitance is under 0.01%, and over the pins slewing above 0.3 ns it is 0.03%. The
buffer that failed reads 300.217 fF on both. The miss came from the flow's count, not from the
extraction. The timer's violator list, which the rounds count, leaves out a capacitance miss of
up to about 1 fF, while its single worst-pin report and sign-off both fail this pin. With the
buffer's limit lowered step by step, the list showed it from 1.02 fF over the limit and not at
0.92 fF.

Every closing and ECO round therefore counts, relieves and repairs electrical misses against limits
2% below the library's, at every corner. 1 fF is 1.6% of the smallest capacitance limit (the
macro outputs' 64 fF), and the extractions' spread adds almost nothing to it.

* Capacitance: each master gets its own limit, 2% below its library limit, since the limits differ
  by cell (300 fF on a buf_1, up to 4.8 pF on the largest drivers).
* Slew: a design limit 2% below the standard cells' 2.507 ns. The timer takes no slew limit on a
  cell's pins, so the macro inputs are compared with their own limit at each corner (0.595, 0.476
  and 0.38 ns at slow, typical and fast) by the round's script.

In r18, on r15's repaired database, the first round counted 25 capacitance misses where r15 had
counted 22, and the second found one more buffer inside the margin. The stage closed in three
rounds (setup +0.100 ns at slow, hold +0.052 ns at fast, 65 cells changed), and sign-off's
electrical check passed with a worst capacitance slack of +5.15 fF.

ECO margin
----------

The ECO to 107 MHz may change at most 3% of the standard-cell instances and nothing in the clock
tree. A register-to-register path loses the whole period difference of 0.363 ns, since the
revision keeps the base's setup uncertainty (section ECO revision), and a port path loses less,
because its budget scales with the period. The base flow therefore repairs setup with a margin of 0.4 ns, so that most paths already meet
107 MHz when the base is signed off at 103 MHz, and the ECO only has the remainder to mend.

Every setup repair of the base flow uses that margin: at placement, in the tree stage, at global
route, in the routed repair and in each closing round. The stages after the tree stage move
register arrivals (the leaf balance ahead of global route, and the routed repair's merge, chain
upsizing and balance) and add hold and electrical buffers, each of which can take setup slack from
a path that had the margin. So each setup repair comes after such a change in its stage, and the
routed repair repairs setup again after its last electrical repair.

The resizer does not reach the margin everywhere. On the closed base of release 1.4 (r42 and r43
alike), 13 endpoints fail at 9.346 ns, worst -0.167 ns, TNS -0.596 ns, and 9 lie under 0.35 ns of
slack at 9.709 ns (the project's endpoint slack report), so the margin is a listed miss; the ECO
rounds mend what is left (section Result).

Timing exceptions
=================

The constraints hold four path exceptions, the same in both modes, and a case analysis on
scan_en and scan_mode. Each reset port gets a maximum delay of one period of its own clock,
without clock latency, and a false path for hold. The reset enters its synchronizer as data and
may change at any time, so it needs a bound on its wire and no hold check. The case analysis sets
the two scan ports to 0 in func mode, the values that the integration notes require in functional
mode, and to 1 in shift mode.

The sign-off run of r07 counts six exceptions, the four path exceptions and the two case
analysis commands, covering 11,668 endpoints over both modes. It also records the coverage of
each path exception in each mode. We classified the endpoints of each one with OpenSTA on the
final database of r07 (slow corner, the flow's extraction), and the counts agree with sign-off's.
Neither reset port has a hold path left in either mode.

.. list-table::
   :header-rows: 1
   :widths: 22 8 36 34

   * - Exception
     - Mode
     - Endpoints covered
     - Why none is a functional data path
   * - maximum delay and hold false path from rst_core_n
     - func
     - 2: D of the first stage of ``u_core_reset``, and the input of the scan bypass gate in
       ``u_core_reset`` that scan_mode at 0 blocks
     - The first stage samples the raw reset by design, and the second stage resolves it. The
       bypass gate passes nothing while scan_mode is 0.
   * - maximum delay and hold false path from rst_cfg_n
     - func
     - 2: D of the first stage of ``u_cfg_reset``, and its blocked scan bypass gate
     - As for rst_core_n.
   * - maximum delay and hold false path from rst_core_n
     - shift
     - 5,739: RESET_B of the 5,695 clk_core flops that have a reset, D of the first stage of
       ``u_core_reset`` and of ``notice_pending``, 39 D pins and the read data gate enable in
       ``u_cfg`` (through ``core_notice``), and two antenna diodes in its fanout
     - scan_mode routes the raw reset around the synchronizer, so it reaches the asynchronous
       reset pins directly, and the resets stay released while the chains shift. With scan_en at 1
       every scan flop loads SCD and every clock gate is open, so the D pins and the gate enable
       capture nothing. The diodes have no timing check.
   * - maximum delay and hold false path from rst_cfg_n
     - shift
     - 91: RESET_B of the 90 clk_cfg flops that have a reset, and D of the first stage of
       ``u_cfg_reset``
     - As for rst_core_n in shift mode.
   * - case analysis 0 on scan_en and scan_mode
     - func
     - No endpoint. It holds SCE of the 10,310 scan flops and of the 159 clock gates, the
       buffer trees of the two ports, and the inverters and NAND gates of the reset bypass
       multiplexers in ``u_core_reset`` and ``u_cfg_reset``.
     - Those are the scan and bypass inputs alone. No D pin, gate enable or functional gate
       becomes constant, so every functional path stays timed.
   * - case analysis 1 on scan_en and scan_mode
     - shift
     - No endpoint. It holds the same pins at 1.
     - Shift mode times the SCD paths and the bypassed resets, and func mode times every
       functional path.

The 11,668 endpoints are 2 + 2 + 2 + 2 in func mode and 5,739 + 5,739 + 91 + 91 in shift mode,
since each maximum delay and its hold false path cover the same endpoints. In func mode the
paths from ``core_notice`` into ``u_cfg`` start at clk_core flops and are timed as ordinary
paths between the two clocks.

Size
====

The requirement counts placed cells, so the estimate does too.

.. list-table::
   :header-rows: 1
   :widths: 52 18 30

   * - Unit
     - Flops
     - Placed cells, estimate
   * - ingress, 4 x 4 x 147
     - 2,400
     - 5,000
   * - scheduler and crossbar
     - 800
     - 6,000
   * - bank pipelines, 4 x about 1,070
     - 4,300
     - 10,500
   * - context table, 16 x about 97
     - 1,550
     - 6,500
   * - egress
     - 700
     - 2,000
   * - register interface
     - 250
     - 1,500
   * - tie cells, shared by neighbouring macro pins
     -
     - 600
   * - repeaters on the crossbar and egress wires
     -
     - 2,500
   * - clock tree, scan_en and reset trees at fanout 8
     -
     - 3,500
   * - total
     - 10,000
     - 38,000

At depth 4 the plan sat about 20% above the requirement's estimate of 31,000 before any sizing,
and the trial placement was to pick the depth nearest 31,000 placed cells.

INGRESS_DEPTH is 2. It is the depth nearest 31,000 placed cells, and the only one at which the
clk_core flops fit the scan chains (see Scan). Synthesis gave 44,905 cells at depth 4 (r02) and
42,139 at depth 2 (r03), and placement 52,079 and 48,250. One step of depth is therefore about
1,900 placed cells, rather than the plan's 1,300.

The placed count at depth 2 stays 56% above the estimate. The table gives it by unit, after
placement and repair and before the clock tree (r03).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Unit
     - Placed cells, r03
     - Plan, depth 4
   * - ingress, 4 ports
     - about 1,050 each
     - 5,000
   * - scheduler (``u_sched``)
     - 2,822
     - 6,000 with the crossbar
   * - crossbar (``u_xbar``)
     - 6,658
     -
   * - bank pipelines (``u_bank`` 0 to 3)
     - 2,549, 2,493, 2,435, 2,505
     - 10,500
   * - context table (``u_context``)
     - 14,634
     - 6,500
   * - egress (``u_egress``)
     - 3,242
     - 2,000
   * - register interface (``u_regs``, ``u_cfg``)
     - 3,132 and 246
     - 1,500
   * - top-level ties and buffers
     - 3,303
     - 3,100 with the repeaters
   * - clock tree
     - not built yet
     - 3,500 with the scan_en and reset trees
   * - total
     - 48,250
     - 38,000

The context table is the main excess, at more than twice the plan's 6,500. The planned size is
corrected to the measured count, and no function was cut to reach the estimate. The sustained
fold rate is restated for depth 2 under Throughput.

Context table
-------------

With the frozen RTL the context table holds 14,973 placed cells (placement of r05, which r06 and
r07 keep), against the plan's 6,500. We traced the cause in the synthesized netlist of r07, where
``u_context`` is a module of its own with 14,616 cells and 0.218 mm2 (areas from the slow
Liberty). Flops are counted by register. Every other cell is given to the registers and outputs
that it drives, and a cell that drives several groups is listed as shared.

.. list-table::
   :header-rows: 1
   :widths: 46 30 12 12

   * - Flops
     - RTL registers
     - Cells
     - Area (um2)
   * - slot fields written by OPEN
     - ``entry_id``, ``entry_mask``, ``entry_count``
     - 864
     - 42,326
   * - started mask, 16 x 32 bits
     - ``unstarted``
     - 512
     - 25,082
   * - received mask, 16 x 32 bits
     - ``missing``
     - 512
     - 25,082
   * - state, abort, first-member, kill and open flags
     - ``state``, ``abort_flag``, ``first_started``, ``slot_kill``, ``slot_open``
     - 112
     - 5,487
   * - accepted starts
     - ``accepted_*``
     - 44
     - 2,156
   * - bank reports and busy copies
     - ``report_*``, ``bank_busy``, ``sched_busy_1``, ``sched_busy_2``
     - 85
     - 4,164
   * - flush sequencer
     - ``seq_*``, ``flush_*``, ``drain_*``
     - 50
     - 2,449
   * - total
     -
     - 2,179
     - 106,746

.. list-table::
   :header-rows: 1
   :widths: 46 30 12 12

   * - Logic
     - RTL
     - Cells
     - Area (um2)
   * - started mask update: four accepted starts decoded onto 512 bits, load on OPEN
     - ``pending_started``
     - 4,349
     - 37,683
   * - start lookup: four read ports of one bit out of 512, with the slot's OPEN and
       first-member bits, and the same-cycle resolution
     - ``unstarted_hit``, ``first_win``, ``other_win``
     - 2,999
     - 28,252
   * - buffers on the started mask, shared by lookup and update
     -
     - 553
     - 3,986
   * - received mask update from the registered bank report
     - ``done_hit``
     - 1,756
     - 15,529
   * - staging mask loaded into both masks on OPEN
     - ``open_go``
     - 219
     - 2,852
   * - slot state, commands and kill, with the completion compare (about 500) and the staging
       population check (about 330)
     - ``state_next``, ``complete``, ``stage_valid``
     - 1,842
     - 16,208
   * - flush sequencer with the 16-to-1 stripe ID select
     - ``pick_id``, ``issue``
     - 438
     - 3,948
   * - first-member flags
     - ``pending_first_started``
     - 249
     - 1,918
   * - bank busy OR
     - ``any_bank_busy``
     - 16
     - 232
   * - clock gates of the slot fields
     - ``u_entry_gate``
     - 16
     - 494
   * - total
     -
     - 12,437
     - 111,102

The two per-die masks and the logic that reads and writes them take 10,900 of the 14,616 cells
(64% of the area). The plan counted about 97 flops a slot and about four cells a flop. The frozen
RTL has 125 flops a slot, because the start check needs the started mask beside the received
mask, and the masks carry far more logic than the plan allowed.

* The started mask is written by up to four starts in one cycle, each registered as a slot and a
  die. Each of its 512 bits ORs four slot-and-die matches and takes the staging mask on OPEN,
  which costs about 7.4 cells a bit (1,550 nor2, 474 nor4 and 922 o21ai in that group).
* The start lookup is a read port for each ingress port. Each reads one bit of the 512 through an
  AND-OR over one-hot slot and die selects (821 a22oi in that group), about 680 cells a port with
  its share of the same-cycle resolution.
* The received mask has a single writer, the registered bank report with one slot and a die mask,
  and costs 3.4 cells a bit.
* The member mask and the expected count (608 flops) are read only by firmware through the
  register interface. The requirements ask the table to keep both.

Synthesis put 2,036 buffers into the module, and the floorplan stage removes them
(``REMOVE_ABC_BUFFERS``). Repair during placement adds 2,393 buffers of its own, which gives the
14,973 placed cells: 2,179 flops, 16 clock gates, 10,385 logic cells and 2,393 buffers. The count
follows from checking four page starts a cycle against the whole table, and no RTL change is made
for it.

Protocol models
===============

The slot protocol and the bank pipeline are model-checked in Murphi with rumur, at the smallest
sizes at which requests collide. ``make model`` runs both outside CI, compiling the checker's C
with ``-O2 -mcx16``. A model that runs past five minutes is cut down, and this section says what
it leaves out. Both models pass.

.. list-table::
   :header-rows: 1
   :widths: 18 50 16 16

   * - Model
     - Size
     - States
     - Time
   * - slot_lifecycle
     - 2 ports, 2 slots, 2 dies, pages of 2 beats, queues of 2 entries, 4 page starts and 2 OPENs
       in a run
     - 18,507,560
     - about 110 s
   * - bank_pipeline
     - 1 bank, 3 ports, 2 slots of 2 words each
     - 5,282,054
     - 130 to 160 s

* ``model/slot_lifecycle.m`` models the slot protocol as messages: OPEN, FREE and ABORT from
  firmware, page starts, beats and ends from several ports, the start check with its same-cycle
  resolution, failures, the kill, the abort drain, completion, flush and egress. A message that a
  state does not expect is an error. It checks that a slot never holds beats of two stripes, that a
  flushed stripe's parity is the XOR of its members' beats and no others, that a first member's
  beat issues before any other member's beat at that offset, and that nothing deadlocks while the
  sender keeps the start-order rule.
* ``model/bank_pipeline.m`` models one bank cycle by cycle, with the op register, the bank input
  register, the read and capture stages, the result register and both history registers, the
  forwarding compare and read suppression, write-through, the merge with the first-member issue
  count, the round-robin and the flush reservation, and only the stalls and bypasses stated here.
  It checks that every written word is the XOR of all beats issued to it, that port A never reads
  the address that port B writes at the same edge, that a flush read never meets a granted fold,
  and that a head that may issue waits at most 3 cycles.

The slot model leaves out the following.

* A third port, so three starts in one cycle are not explored.
* Stripes of three dies.
* Malformed pages other than a skipped offset and a slot change.
* More than one op in flight, and the banks with their arbitration (any head may issue first).
* Resets and refused commands.

The bank model leaves out the other three banks and other placements of the first members, and
egress beyond its credit. With all nine placements of the first members, or with three slots, it
ran past five minutes. With one word per slot all nine placements pass in 14 s.

The models found the following.

* A first-member page whose first beat is accepted at the edge at which OPEN takes effect is
  admitted to the new stripe, and one accepted an edge earlier is refused. The port cannot see that
  edge, so the sender must start a stripe's pages only after the write response of its OPEN. The
  interface states this rule beside the start-order rule (Design review, row M1).
* With neither the sender's start-order rule nor the start check, the slot model deadlocks. A
  member page of a one-die stripe is admitted with no first member, its beats are held for good
  and its port stops. With only the sender's rule dropped, the page is refused and nothing hangs
  (row M2).
* With three ports, a head that may issue waits at most 3 cycles. The checker fails with a bound
  of 2, where the head loses to two other words and then to a flush read. With four ports the same
  argument gives 4 cycles, which is derived and not checked (row M3).

Writing the models settled these points, which the sections above state.

* A first beat that fails the per-port checks is a refused start and changes no slot state.
* A kill applies in the cycle after FAILED and discards the beat held in the input register then.
* Start checks see the slot state at the start of the cycle, so a page admitted in the cycle of a
  failure or an ABORT of its slot is then killed.
* An ABORT in the cycle of the completion compare is refused, and the slot goes to FLUSH.
* The round-robin pointer moves past the port whose turn won.

RTL freeze
==========

The RTL is frozen at commit 10d2315, the last change to ``rtl/``, which counts the egress credit
from the reads that the sequencer issued (section Egress). On it the bench passes 16 of 16 items,
the mutants are caught 30 of 30 and the control mutants 20 of 20, and coverage is 100% of lines
and 98.75% of branches. An RTL change needs a reason from a report, a review or a failing test,
and its commit gives that reason.

ECO revision
============

The next stepping runs the core at 107 MHz (9.346 ns, clk_cfg 18.692 ns), 3.9% up, with the same
budget percentages. The revision is made from the base's final database by timing ECO rounds,
each a script on the routed database of the round before, and it has its own sign-off
configuration with the same limits.

* The macros, the pins and their order, the outline, the power grid and the clock tree (clock
  nets, clock buffers, clock gates and the macro branch) are frozen.
* The logic does not change. The rounds only resize cells, add buffers and swap like pins, so the
  synthesized netlist of the base stands for the revision.
* At most 3% of the standard-cell instances may be added, resized or moved, counted against the
  base's final database, fill and decap aside. A cell that is both resized and moved counts
  twice. The rounds count the base's cells in its database and stop at the limit. Sign-off's goal
  takes the base's count as the revision's placed cells less those added and plus those
  removed, so that it follows whichever base the revision was made from. That count includes
  the antenna diodes that the rounds add, which sign-off does not count as added (10 in e02), so
  it is that many cells above the base's own.

Setup uncertainty
-----------------

The locked limits hold the setup uncertainty of clk_core in func mode to at least 0.2913 ns, which
is 3% of the base period, and the same limits hold both revisions. 3% of 9.346 ns would be
0.2804 ns, 11 ps under that bar, so the revision keeps the base's uncertainty. The constraints
derive it from ``UNCERTAINTY_PERIOD_NS``, which the revision sets to 9.709 beside
``CORE_PERIOD_NS`` = 9.346.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Setup uncertainty
     - 103 MHz
     - 107 MHz
   * - clk_core
     - 0.2913 ns
     - 0.2913 ns
   * - clk_cfg
     - 0.5826 ns
     - 0.5826 ns

A register-to-register path therefore loses the whole period difference of 0.363 ns, and not the
0.352 ns of the ECO margin under Timing budget. A port path loses less, because its budget moves
with the period. An ingress path keeps 55% of the period and loses 0.200 ns.

Rounds
------

Every round is a Tcl script in ``eco/`` on the routed database of the round before, and a make
stage keyed on the content of its inputs. ``ECO_BASE`` names the base's build folder (by default
the base flow's) and ``ECO_BUILD`` the revision's (``build/corvus_rpe_eco``). A round goes
through these steps:

* It reads the extraction of its input database at the slow, typical and fast corners, one
  extraction session for each corner as sign-off scales it (capacitance x1.12 slow, x0.88 fast).
* It lists every setup and hold endpoint that fails at 9.346 ns and every slew, capacitance and
  fanout miss, in func mode with scan_en and scan_mode held low, and the hold misses with both
  free, which takes in the shift paths.
* It takes out the fill, repairs, and legalizes the new and resized cells with every other cell
  locked.
* It removes the wires of each net whose pins changed, then runs the incremental global route, the
  detailed route and up to three passes of antenna repair, and puts the fill back. A round whose
  repair changed nothing passes its input on as it is, without routing. From round 3 on, a round
  whose input has no miss repairs nothing.

The clock nets and the cells that only pass a clock on are dont_touch during the repair.
Registers, latches and clock gates keep their size, since a new master moves a clock pin and its
clock net would have to be routed again. A round stops with an error before it writes a database
when the cells changed against the base pass the limit, when a cell of the base is removed, or
when a clock tree cell is resized, moved or loses a clock net. A setup repair that the resizer
stops (RSZ-0074, a buffer tree that could not be built from the global routes of a net rerouted
by an earlier round) is run again with sizing and pin swaps only, and the stop is listed in the
round's summary. A report stage then times the routed round on its own extraction.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Round
     - Repair
     - Reason
   * - 1
     - ``repair_design``, then ``repair_timing`` for setup with 0.3 ns of margin and for hold
       with 0.1 ns
     - The resizer times the nets that it changes without wires, so its setup figure is
       optimistic until they are routed.
   * - 2
     - ``repair_design``, the next drive strength for each driver still over a slew or
       capacitance limit, then setup and hold with 0.1 ns of margin
     - ``repair_design`` does not mend misses on nets that it leaves unchanged, which only the
       extraction shows.
   * - 3
     - The next drive strength for every cell on a failing setup path whose output slews over
       0.8 ns, and a buf_4 beside each driver over a limit that cannot be sized up, then setup
       and hold with 0.1 ns of margin, hold first without taking setup below that margin
     - The resizer did not size up the small repair buffers that drive the long egress wires. The
       registers keep their size, and o21ai has one size only. Round 2's routed changes can leave
       setup misses of their own.
   * - 4 and 5
     - The next drive strength for drivers over a limit, then setup and hold as in round 3
     - The buffers of round 3 took the long wires off the bank registers' outputs, so scan paths
       to their neighbours arrive early; each round's routed changes can leave a setup miss that
       only its extraction shows.

The last round is followed by the base flow's finishing stage (fill, netlist, GDS). Sign-off runs
on ``signoff/corvus_rpe_eco.toml``. Its ``[frozen]`` table compares the revision's final database
with the base's and keeps ports, pins, pin order, outline, clock tree and logic, and the wires on
TopMetal1 and TopVia1, which carry only the grid. The grid's Metal1 rails and Metal5 straps share
their layers with signal wires, so the project's own grid check (``make check-frozen-grid``)
compares every special wire of VDD and VSS with the base's. The configuration's goals are a
period of at most 9.346 ns and at most 3% of the base's standard cells added, resized or moved.

Trial e01 on r07
----------------

The e01 trial on r07 ran the four rounds on a copy of r07's final database. At 9.346 ns, r07 fails
setup at 308 endpoints at the slow corner, by up to 0.683 ns and 59.271 ns in all. The worst are
the egress data registers behind the flush data, the head slot's clock gate enable in ingress port
0, and the crossbar's bank 0 and bank 3 data registers. Hold is met at both corners. The slow
corner also shows 6 slew, 27 capacitance and 1 fanout misses, which r07 already had at 9.709 ns.

.. list-table::
   :header-rows: 1
   :widths: 24 15 15 15 15 15

   * - 9.346 ns
     - r07
     - round 1
     - round 2
     - round 3
     - round 4
   * - setup WNS, slow
     - -0.683 ns
     - -0.099 ns
     - -0.122 ns
     - +0.108 ns
     - +0.108 ns
   * - setup TNS, slow
     - -59.271 ns
     - -0.148 ns
     - -0.234 ns
     - 0
     - 0
   * - failing setup endpoints
     - 308
     - 2
     - 2
     - 0
     - 0
   * - hold WNS, slow and fast
     - 0.111, 0.063 ns
     - 0.138, 0.095 ns
     - 0.138, 0.100 ns
     - -0.040, -0.120 ns
     - 0.138, 0.100 ns
   * - slew, capacitance, fanout misses (slow)
     - 6, 27, 1
     - 4, 24, 0
     - 4, 13, 0
     - 0, 1, 0
     - 0, 0, 0
   * - cells added, resized, moved against r07
     - 0
     - 149, 138, 64
     - 165, 152, 68
     - 180, 158, 71
     - 184, 159, 71
   * - counted of 1,704
     - 0
     - 351
     - 385
     - 409
     - 414

* Round 1 closed all but two setup endpoints, ``egr_tdata[88]`` and ``egr_tdata[89]``, with 13
  buffers from ``repair_design``, 131 hold buffers, 138 resized cells and 5 antenna diodes. 64 of
  the resized cells moved when they were legalized, and 618 nets were rerouted.
* Round 2 sized up 14 repair buffers over their capacitance limit and added 13 hold buffers.
  ``repair_timing`` resized only 4 cells and left both egress endpoints, which lost another
  23 ps on the rerouted wires.
* Round 3 met setup. The two egress paths run from ``g_bank[3].u_bank/flush_valid`` through a
  buf_2 (``u_egress/place16939``) into 0.48 pF of wire and a nand4_1 with 1.5 ns of input slew.
  Three such buffers went up one size, and 12 buf_4 were put beside the registers and o21ai cells
  over their limits. That left one capacitance miss at 0.31 pF against 0.30 pF, and broke hold on
  four scan paths in bank 0 and bank 1 (``read_data[6]`` at -0.120 ns, fast corner).
* Round 4 sized up the last driver over its limit (``u_egress/place16812``, buf_1 to buf_2) and
  added 4 hold buffers on those scan paths. Every figure that the rounds measure is then met at
  9.346 ns, with 414 cells changed against r07, 24% of the limit.

The round figures come from each round's report, on its own extraction. Sign-off was run with
``--only timing,frozen,goals`` on the e01 result of round 2 and on the e01 final database after
round 4.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Sign-off, 9.346 ns
     - after round 2
     - after round 4
   * - slack
     - fail, setup -0.122 ns (2 of 21,581 endpoints, func, slow)
     - pass, setup +0.108 ns, hold +0.092 ns
   * - electrical
     - fail, 4 slew and 13 capacitance pins (slow)
     - pass
   * - clocks
     - fail, one clock pin at 159 ps (typical)
     - fail, the same pin
   * - frozen, sdc, constrained, exceptions, corners, parasitics
     - pass
     - pass
   * - cells added, resized, moved
     - 158, 152, 68 (378)
     - 174, 159, 71 (404)

Sign-off's slack equals the rounds' own figure. Its count of added cells leaves out the antenna
diodes (10 after round 4), which the rounds count, so the rounds' budget is slightly stricter.
The clock pin (``g_bank[0].u_bank/read_sel_result``, 159 ps against 150 ps) is r07's own miss,
and the frozen tree keeps it in the revision. It has to be mended in the base. Both runs met the
period and change goals. The project's grid check found the supply wiring of e01 equal to r07's
on all eight of its layers. The locked goals on the bench's fold and egress rates and on the die
area need checks that these runs left out, so they read as errors here.

Not run on the trial: the rest of the sign-off run (equivalence with the RTL, the gate-level
bench, placement and routing checks, DRC, LVS, power and IR drop). The base that the trial started
from misses 103 MHz itself, and its next run will change the cells that the rounds meet, so the
rounds' margins and the number of rounds are to be checked again on it.

Result
------

The rounds of release 1.4 (e13) ran on r42, whose 61,199 standard cells allow 1,835 changes. At
9.346 ns that base fails 13 endpoints at the slow corner, worst -0.167 ns, most of them at the
crossbar's bank 3 data registers and at clock gate enables.

* Round 1 met all but three endpoints after routing (-0.237 ns at worst); its setup repair stopped
  with RSZ-0074 and ran again with sizing and pin swaps only.
* Round 2 left the enables of the ingress 2 tail gate (-0.202 ns) and of the crossbar's bank 3
  gate (-0.138 ns). Both paths run through the nor3_2 ``u_context/_13782_``, which drove 0.224 pF
  at a slew of 2.18 ns and has no larger size; every setup repair stopped on its net.
* Round 3 put a buf_4 beside that output and met setup after routing (+0.202 ns on round 3's own extraction).
* Rounds 4 and 5 found no miss and changed nothing.

The revision ends with setup +0.202 ns and hold +0.096 ns in sign-off's slack check,
425 cells changed (0.69% of the base) in sign-off's count and SIGNOFF PASS. The results of earlier releases are in their run records.
