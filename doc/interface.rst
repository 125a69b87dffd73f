====================
Corvus-RPE interface
====================

The block has four AXI4-Stream ingress ports and one AXI4-Stream egress port on clk_core, an
AXI4-Lite slave with its interrupt on clk_cfg, two clocks with their resets, and the scan ports.
All outputs come straight from flops (cfg\_ outputs and cfg_irq from clk_cfg flops, the others
from clk_core flops), except scan_out, which scan insertion connects to the chains. The design
behind this interface is given in the Corvus-RPE specification.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 10 38

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Description
   * - clk_core
     - in
     - 1
     -
     - south
     - core clock, 103 MHz (107 MHz in the ECO revision)
   * - rst_core_n
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - clk_cfg
     - in
     - 1
     -
     - north
     - register clock, half of clk_core, rising edges aligned
   * - rst_cfg_n
     - in
     - 1
     - async
     - north
     - register reset, active low
   * - ingN_tdata
     - in
     - 128
     - clk_core
     - west
     - beat data, N = 0 to 3, port 0 at the north end
   * - ingN_tuser
     - in
     - 13
     - clk_core
     - west
     - first flag, offset and slot (see TUSER layout)
   * - ingN_tdest
     - in
     - 5
     - clk_core
     - west
     - die, 0 to 31
   * - ingN_tlast
     - in
     - 1
     - clk_core
     - west
     - last beat of a page
   * - ingN_tvalid
     - in
     - 1
     - clk_core
     - west
     -
   * - ingN_tready
     - out
     - 1
     - clk_core
     - west
     - registered
   * - egr_tdata
     - out
     - 128
     - clk_core
     - east
     - parity beat
   * - egr_tuser
     - out
     - 16
     - clk_core
     - east
     - stripe ID
   * - egr_tlast
     - out
     - 1
     - clk_core
     - east
     - beat at offset 255
   * - egr_tvalid
     - out
     - 1
     - clk_core
     - east
     -
   * - egr_tready
     - in
     - 1
     - clk_core
     - east
     -
   * - cfg_awaddr
     - in
     - 12
     - clk_cfg
     - north
     - byte address
   * - cfg_awvalid, cfg_awready
     - in, out
     - 1
     - clk_cfg
     - north
     -
   * - cfg_wdata
     - in
     - 32
     - clk_cfg
     - north
     -
   * - cfg_wstrb
     - in
     - 4
     - clk_cfg
     - north
     - byte strobes
   * - cfg_wvalid, cfg_wready
     - in, out
     - 1
     - clk_cfg
     - north
     -
   * - cfg_bresp
     - out
     - 2
     - clk_cfg
     - north
     - 0 OKAY, 2 SLVERR
   * - cfg_bvalid, cfg_bready
     - out, in
     - 1
     - clk_cfg
     - north
     -
   * - cfg_araddr
     - in
     - 12
     - clk_cfg
     - north
     - byte address
   * - cfg_arvalid, cfg_arready
     - in, out
     - 1
     - clk_cfg
     - north
     -
   * - cfg_rdata
     - out
     - 32
     - clk_cfg
     - north
     -
   * - cfg_rresp
     - out
     - 2
     - clk_cfg
     - north
     - 0 OKAY, 2 SLVERR
   * - cfg_rvalid, cfg_rready
     - out, in
     - 1
     - clk_cfg
     - north
     -
   * - cfg_irq
     - out
     - 1
     - clk_cfg
     - north
     - interrupt, active high, level
   * - scan_in
     - in
     - 16
     - test
     - south
     - chain inputs, unused in the RTL
   * - scan_out
     - out
     - 16
     - test
     - south
     - chain outputs, 0 in the RTL
   * - scan_en
     - in
     - 1
     - test
     - south
     - shift enable and test enable of all clock gates
   * - scan_mode
     - in
     - 1
     - test
     - south
     - test mode, bypasses the reset synchronizers

In functional mode scan_en and scan_mode must be held at 0.

Ingress streams
===============

TUSER layout
------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - [3:0]
     - slot
     - parity slot of the stripe, 0 to 15
   * - [11:4]
     - offset
     - beat offset in the page, 0 to 255
   * - [12]
     - first
     - the page is the stripe's first member

TDEST[4:0] carries the die. There is no TKEEP or TSTRB, so each beat carries 16 valid bytes.

Transfer rules
--------------

* A beat transfers at a rising clk_core edge with TVALID and TREADY high.
* While TVALID is high and TREADY low, the sender holds TDATA, TUSER, TDEST and TLAST.
* TREADY comes from a flop and does not depend on TVALID in the same cycle. It is low while the
  queue is full, which happens when the head waits on bank arbitration, on the first-member
  ordering or on a flush reservation. It is low while the core logic is in reset.
* A port takes one beat per cycle while its head issues every cycle. A discarded beat takes no
  queue entry.

Pages
-----

A page is 256 beats of one slot, one die and one first flag, at offsets 0 to 255 in order, with
TLAST on offset 255 and on no other beat. A page starts with the first beat after reset or after a
TLAST beat. A stripe has one page for each die in its member mask, and exactly one of them has the
first flag set.

The sender must keep the start-order rule. The first beat of a stripe's first-member page must be
accepted no later than the first beat of any other member page of that stripe, where the same
cycle on another port counts as no later. A page that breaks the rule is refused, counted and
flagged (see Malformed pages).

The sender must also start a stripe's pages only after the write response of the OPEN command
for its slot. A page whose first beat is accepted at the edge at which the OPEN takes effect, or
later, is admitted to the new stripe. One accepted an edge earlier is refused, because its start
check still sees the slot FREE. That edge cannot be seen at the ports, but the write response is
given after it.

Egress stream
=============

* Once egr_tvalid is high, egr_tdata, egr_tuser and egr_tlast hold until egr_tready is high.
* A flush is 256 beats in offset order. Beat ``o`` is the XOR of the member pages' beats at offset
  ``o``. egr_tuser carries the stripe ID on each beat, and egr_tlast marks the 256th.
* Flushes do not interleave. Of the slots waiting in FLUSH when a flush starts, the lowest slot
  number goes first. This order is fixed. When a flush begins is free, and within a flush the rate
  below holds.
* Egress sends one beat per cycle while egr_tready is high.
* A core reset lowers egr_tvalid even when a beat is offered, and the flush in progress is lost.

When nothing makes it wait, a beat accepted at edge ``a`` is written at ``a+7`` (the limit is 8).
If that beat completes its stripe, the sequencer is idle and egress has credit, egr_tvalid rises
with the stripe's first beat at edge ``a+12``, 5 cycles after the write (the limit is 6).

AXI4-Lite slave
===============

* One access is in progress at a time. A write that waits goes before a read that waits.
* A write waits while cfg_awvalid and cfg_wvalid are both high and cfg_bvalid is low.
* An access is in progress from its acceptance to the end of the clk_cfg cycle after its response
  rises, whether or not the response has been taken.
* The core notice rises three clk_core cycles before a core reset reaches the core logic, and
  falls once the core logic is out of reset (see Resets).
* cfg_awready and cfg_wready rise together for one cycle once cfg_awvalid and cfg_wvalid are both
  high, no access is in progress, cfg_bvalid is low and the core notice is low.
* cfg_arready rises for one cycle when cfg_arvalid is high, no access is in progress, no write
  waits, cfg_rvalid is low and the core notice is low.
* cfg_bvalid or cfg_rvalid follows once the core has executed the access. A write response is
  given after the write has taken effect, so any later access sees it.
* All registers are 32 bits wide, and an address whose bits [1:0] are not 0 is not in the map.
* cfg_bresp and cfg_rresp are 0 (OKAY) or 2 (SLVERR).

The response is SLVERR in these cases, and OKAY otherwise.

* The address is not in the register map. A read returns 0 and a write has no effect.
* A write to a read-only register. It has no effect.
* A transfer accepted before a core reset notice and not yet answered when the notice rises. A
  read returns 0.

A write to COMMAND is answered OKAY also when the command is refused, and a read of COMMAND returns
0 with OKAY.

Byte strobes apply to all writable registers. Bytes whose strobe is low are taken as 0 in COMMAND
and in the W1C registers, and are left unchanged in the RW registers. Bits outside the fields
read as 0, and writes to them are ignored.

Registers
=========

Offsets are byte addresses. All registers reset to 0 on a core reset, except ID. A cfg reset
changes no register. In the two W1C registers, a bit that an event sets in the cycle of a
clearing write stays set. Writing the staging registers does not affect slots that are already
open.

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 58

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5250_0100
   * - 0x010
     - STAGE_ID
     - RW
     - [15:0] stripe ID
   * - 0x014
     - STAGE_MASK
     - RW
     - [31:0] member mask, bit d for die d
   * - 0x018
     - STAGE_COUNT
     - RW
     - [5:0] expected count
   * - 0x020
     - COMMAND
     - WO
     - [3:0] slot, [9:8] op (0 none, 1 OPEN, 2 FREE, 3 ABORT)
   * - 0x024
     - CMD_STATUS
     - RO
     - [0] last command refused, [1] last command accepted
   * - 0x030
     - IRQ_STATUS
     - W1C
     - [15:0] slot s reached DONE, [16] page error on any port, [17] command refused
   * - 0x034
     - IRQ_ENABLE
     - RW
     - same bits as IRQ_STATUS
   * - 0x040
     - SLOT_STATE0
     - RO
     - slots 0 to 7, 4 bits each: [4s+2:4s] state, [4s+3] abort flag
   * - 0x044
     - SLOT_STATE1
     - RO
     - slots 8 to 15 in the same layout, slot s at bit 4(s-8)
   * - 0x050
     - PORT_ERROR
     - W1C
     - port p at [4p+3:4p]: [4p] start refused, [4p+1] order error, [4p+2] field change,
       [4p+3] page killed
   * - 0x060 + 4p
     - DROP_COUNT_p
     - RO
     - [15:0] pages discarded on port p, saturating at 0xFFFF
   * - 0x100 + 16s
     - SLOT_s_ID
     - RO
     - [15:0] stripe ID
   * - 0x104 + 16s
     - SLOT_s_MASK
     - RO
     - [31:0] member mask
   * - 0x108 + 16s
     - SLOT_s_RECEIVED
     - RO
     - [31:0] dies whose page has completed
   * - 0x10C + 16s
     - SLOT_s_INFO
     - RO
     - [5:0] expected count, [10:8] state, [11] abort flag, [12] first member started

State codes are FREE 0, OPEN 1, FAILED 2, FLUSH 3 and DONE 4.

Commands
--------

A COMMAND write names a slot and an op, and the command takes effect in the core cycle in which it
is executed, before the write response. Op 0 does nothing and leaves CMD_STATUS unchanged. An
accepted command sets CMD_STATUS to 2 (bit 1). A refused command sets CMD_STATUS to 1 (bit 0) and
IRQ_STATUS bit 17, and changes nothing else.

.. list-table::
   :header-rows: 1
   :stub-columns: 1
   :widths: 12 36 14 38

   * - Slot state
     - OPEN
     - FREE
     - ABORT
   * - FREE
     - accepted if STAGE_MASK is not 0 and STAGE_COUNT equals its population, and the slot goes
       to OPEN with the staging set copied, else refused
     - refused
     - refused
   * - OPEN
     - refused
     - refused
     - accepted, the slot goes to FAILED with its abort flag set, and to FREE once drained
   * - FAILED
     - refused
     - refused
     - accepted, the abort flag is set, and the slot goes to FREE once drained
   * - FLUSH
     - refused
     - refused
     - refused
   * - DONE
     - refused
     - accepted, the slot goes to FREE
     - refused

An accepted OPEN clears the slot's received mask, its abort flag and its first-member-started flag.
A slot that returns to FREE keeps its fields and flags until the next OPEN.
A slot is drained when no beat of it that can still reach the scheduler is in an input register,
a queue, an op register or a bank pipeline. Beats that a port is discarding do not count. The specification's section Slot lifecycle gives the other events of a slot.

Interrupt
=========

cfg_irq is high while a bit is set in both IRQ_STATUS and IRQ_ENABLE, and follows a change of
either within two clk_cfg cycles. It is registered on clk_cfg.

* Bit s (0 to 15) is set when slot s reaches DONE, one edge after the handshake of its last egress
  beat.
* Bit 16 is set by each event that sets a PORT_ERROR bit, also when that bit was already set.
* Bit 17 is set by each refused command.

Causes are kept in the core across a cfg reset. cfg_irq is low while the cfg logic is in reset, and
it returns within two clk_cfg cycles after the cfg logic leaves reset if a cause is still enabled.
A core reset clears all causes.

Where requests meet
===================

Same word from several ports
----------------------------

Queue heads with the same slot and offset in one cycle are merged into one op whose data is the
XOR of their beats, and the op writes once. If one of them is the first member's beat, the op is a
write-through. A non-first head that would be held by the first-member ordering issues when it
merges with the first member's head of that offset. Beats to one word in nearby cycles are
forwarded inside the bank. In every case the flushed parity is the XOR of the member pages, and
the order in which beats reach a word is free.

One bank from several ports
---------------------------

Heads on one bank with different words are granted one per cycle, round-robin, and a merged group
counts as one request. The order among them is free. A waiting head is granted before its bank
has been granted three times to other heads, flush reads not counted. A head that may issue
therefore waits at most four cycles, one of them for a flush read. Beats of one port issue in the
order in which the port accepted them.

Flush read against fold
-----------------------

A bank that carries a flush read in a cycle grants no head in that cycle. The heads for that bank
wait, and no beat is lost. Folds to a slot in FLUSH do not exist, because all its members are
complete.

Page starts on several ports in one cycle
-----------------------------------------

Starts on one slot in one cycle are taken one after another, the first-member starts in port
order and then the other starts in port order. Each is checked against the slot as the earlier
ones left it. Starts on different slots do not interact. In the examples below the dies differ
and are in the member mask unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Starts in one cycle on one OPEN slot
     - Admitted
   * - first member on port 3, another member on port 0
     - both
   * - first members on ports 1 and 2
     - port 1 only
   * - two non-first pages of one die on ports 0 and 2
     - port 0 only
   * - non-first page of die d on port 0, first-member page of die d on port 2
     - port 2 only
   * - first members on ports 0 and 1, two non-first pages of one die on ports 2 and 3
     - ports 0 and 2
   * - a non-first page, together with a first-member page that is refused (its die not in the
       mask)
     - neither

A refused start changes no slot state.

Malformed pages
---------------

Each form below is counted once in DROP_COUNT_p, sets the PORT_ERROR bits given and IRQ_STATUS
bit 16, and leaves traffic on the other ports and slots going. Beats of a failed page that were
queued before the failure are dropped at the queue head, because the slot is then FAILED.
The slot enters FAILED at E2 of the failing beat, two edges after it is accepted. The PORT_ERROR
bits, DROP_COUNT_p and IRQ_STATUS bit 16 change two edges after the beat that shows the error is
accepted, and for a killed page two edges after its slot enters FAILED.

.. list-table::
   :header-rows: 1
   :widths: 34 22 18 26

   * - Form
     - PORT_ERROR
     - Slot
     - Discarded beats
   * - start with offset other than 0
     - start refused, order error
     - unchanged
     - through the next TLAST
   * - start with TLAST at offset 0
     - start refused, order error
     - unchanged
     - that beat, which ends the page
   * - start on a slot that is not OPEN
     - start refused
     - unchanged
     - through the next TLAST
   * - die not in the member mask
     - start refused
     - unchanged
     - through the next TLAST
   * - die already started
     - start refused
     - unchanged
     - through the next TLAST
   * - second first member
     - start refused
     - unchanged
     - through the next TLAST
   * - non-first page before its first member
     - start refused
     - unchanged
     - through the next TLAST
   * - offset skipped or repeated
     - order error
     - OPEN to FAILED
     - from the failing beat through the next TLAST
   * - TLAST before offset 255
     - order error
     - OPEN to FAILED
     - the TLAST beat, which ends the page
   * - offset 255 without TLAST
     - order error
     - OPEN to FAILED
     - from that beat through the next TLAST
   * - slot, die or first flag changed
     - field change
     - OPEN to FAILED
     - from the failing beat through the next TLAST

A beat with a wrong offset and a changed field sets both bits. The slot that fails is the one
named by the first beat of the page. A page fails its slot whether or not any of its beats has
been folded, and only if the slot is still OPEN.

When a slot enters FAILED, each other port that is inside an admitted page of that slot discards
the rest of the page through TLAST, counts it once in DROP_COUNT_p and sets its page-killed bit.
The kill acts in the cycle after the slot entered FAILED, and it also discards the beat that the
port accepted at that edge. The port keeps discarding that page even if the slot has been freed
and reopened meanwhile.

ABORT with paused or held pages
-------------------------------

ABORT moves an OPEN slot to FAILED at once, so both kinds of waiting page are released.

* A page paused at its source (TVALID low inside the page) is killed at its port. When it resumes,
  its beats are discarded through TLAST, also if the slot has been reopened for a new stripe with
  the same die. None of them folds into the new stripe.
* A non-first page held at the head by the first-member ordering is popped without folding. Its
  queue drains, TREADY returns, and the rest of the page is discarded through TLAST. The port then
  carries other traffic as usual.

The slot goes to FREE once drained. Beats that a port is discarding do not count, so a sender that
keeps streaming to the aborted slot does not hold off FREE.

Commands and slot events at one edge
------------------------------------

A command is judged against the slot's state before the edge at which it executes.

* ABORT in the cycle of the completion compare is refused, and the slot goes to FLUSH.
* OPEN in the cycle in which the slot drains to FREE is refused, because the slot is still FAILED.
* FREE in the cycle of the last egress beat or in the next is refused, because the slot is still
  in FLUSH.
* A page whose first beat is accepted one edge before the OPEN of its slot takes effect is
  refused (see Pages).
* A start check sees the slot as it was at the start of the cycle. A page admitted in the cycle in
  which its slot enters FAILED, by an ABORT or by another page's failure, is therefore killed in
  the next cycle. Its beats are discarded, and any that reached the queue are dropped at the head.

Resets
------

Both clocks must run while either reset is low.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Core
     - Ports and registers
   * - rst_core_n alone
     - Slots, queues, pipelines and core registers are cleared, and the stripes in progress are
       lost. The flush in progress stops without its TLAST.
     - ingN_tready and egr_tvalid are low. On the notice the AXI4-Lite ready signals fall. An
       accepted transfer that is not yet answered completes with SLVERR (read data 0), and a
       response already on the bus is kept. cfg_irq falls.
   * - rst_cfg_n alone
     - Folding and flushing go on. Slots, registers and interrupt causes are kept.
     - The AXI4-Lite outputs and cfg_irq are low. A transfer in progress gets no response. A write
       that had reached the core takes effect once or not at all.
   * - both together
     - as for rst_core_n
     - as for both resets alone. Either reset may be released first, and AXI4-Lite accepts
       nothing until the cfg logic is out of reset and the notice has fallen.

After a core reset the first beat on each port starts a page. A sender that continues a page from
before the reset is refused (its offset is not 0), its beats are discarded through TLAST, and no
slot changes. The AXI4-Lite master should be reset with rst_cfg_n, since a cfg reset loses the
response of a transfer in progress.

The minimum lengths, with both clocks running, are as follows.

* rst_core_n must stay low for at least 8 clk_core cycles. The first synchronizer stage may take
  the falling edge a cycle late, so the core logic enters reset five or six edges after the pin
  falls (two synchronizing stages and three for the notice lead), and the notice rises three edges
  earlier. By the eighth cycle the core logic has been in reset for at least two cycles, one
  clk_cfg cycle, and rpe_cfg has registered the notice, answered its accepted transfer and dropped
  its request. The core therefore sees no request from before its reset when it comes out.
* rst_cfg_n must stay low for at least 4 clk_cfg cycles. The cfg logic enters reset two or three
  clk_cfg edges after the pin falls, which drops the request, and the core drops its
  acknowledgement at its next edge, half a clk_cfg cycle later. By the fourth cycle both are low,
  so rpe_cfg leaves reset with the handshake idle and no request is lost or executed twice.

These lengths are the specified minimums, and they are conservative. The synchronizers alone
need two cycles of each clock for one clean sample. A flop holds the core notice from the early
tap until the core logic is in reset, so a core reset pulse that is shorter than the three hold
stages still keeps the AXI4-Lite slave from accepting a transfer while the core is in reset.

Access in the first cycle after a reset
---------------------------------------

The logic behind a port stays in reset for a few edges after its reset pin rises, and the port
accepts nothing meanwhile.

* After rst_core_n rises, the core logic leaves reset five or six clk_core edges later. An ingress
  beat offered in the first cycle waits with TREADY low and is then accepted as a page start.
  ingN_tready rises within 8 clk_core cycles. An AXI4-Lite access offered in the first cycle waits
  until the notice has fallen, within 6 clk_cfg cycles, and then completes with OKAY against the
  reset values (all slots FREE, registers 0, ID 0x5250_0100).
* After rst_cfg_n rises, the cfg logic leaves reset two or three clk_cfg edges later. An access
  offered in the first cycle waits with ready low, is accepted within 6 clk_cfg cycles and sees
  the registers as they were before the cfg reset.
* After both, an access is accepted once both conditions hold.

Read and write together on AXI4-Lite
------------------------------------

A read and a write that wait in the same cycle are taken one at a time, the write first. The read
is accepted once the write has been executed, so a read of the same register returns the value
after the write. A read waits as long as a write is waiting to be accepted. A further write is
accepted only after the previous write response has been taken, and a further read only after the
previous read response.
