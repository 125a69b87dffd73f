=============
Design review
=============

The architecture plan was reviewed against the requirements before design work began, by
working concrete cases through it by hand: area and pin counts against the floorplan, budgets
across boundaries and corners, the clock and power plans, and the design's own hazards. Only
faults that could be shown with a failing case were kept, and the plan was corrected for each of
them. Rows D1 to D10 are those findings, rows D11 and D12 come from the same kind of review of
the plan's second clock tree, rows D13 to D15 from a review of that tree after its first
routed trial (r16), and rows D16 to D20 from a review of it after its two further routed trials
(r21, r22). Rows S1 to S6 are cases from a second review of the
plan. Each showed a fault of the plan, and the specification settles it. Rows M1 to M3 come from
the protocol models.

The last column names the bench run, the flow run, the model or the check that covers each row.
Every run, model and check named there has been made, the trial placements (r01 to r03), the
bench's workload and narrow runs and both protocol models among them, except where a row says
that it was not run.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A stripe's last write is sampled at W and its flush read of offset 0 loads bank 0 at W+2. A
       fold of another stripe granted to bank 0 at W+1 loads the bank at the same edge, and that
       fold is lost or folds the wrong data. A flush that restarts after egr_tready falls meets
       the same.
     - high
     - Page-done is taken as the op enters the result register and completion is registered at W.
       The sequencer reserves each flush read's bank one cycle ahead, and the scheduler grants
       nothing on it. The skid FIFO was derived again from the credit loop.
     - flush, and the bank pipeline model
   * - D2
     - A non-first page three beats behind its first member reads a word at the edge at which the
       first member's beat writes it. The forwarded value hides the bad read, but the macro has no
       conflict handling between its ports, and its model does not show the fault.
     - medium
     - The word is compared with the three ops ahead at the bank input register, and a hit does
       not read.
     - lag (lags of 1 to 4 beats), and the port A against port B address assertion in every run
   * - D3
     - Four member pages of one stripe, the first member among them, start on four ports in one
       cycle. Under "accepted before" three are refused and the stripe never completes, while two
       first members or two pages of one die in one cycle both pass.
     - medium
     - The rule is "no later than", and starts in one cycle are resolved in a fixed order, the
       first members first (see S5).
     - starts
   * - D4
     - Dies 5, 6 and 7 of one stripe run in lockstep on three ports, and their last beats merge
       into one write. Only one die is marked received, so the stripe stays OPEN.
     - high
     - Each op carries a 32-bit mask of the dies whose page ends in it.
     - lastmerge (two, three and four merged last beats)
   * - D5
     - A first-member page that skips offset 10 lets another member fold the old parity at offset
       10, and the issue count stops short of 256, so another port's last beat waits for ever. An
       early TLAST does the same. A dropped page leaves its slot OPEN for good, since FREE needs
       DONE.
     - high
     - Each port checks offset order, TLAST only at offset 255 and constant slot, die and first
       flag. A failing page is discarded through TLAST, its slot goes to FAILED, beats of a FAILED
       slot are dropped, and ABORT frees an OPEN or FAILED slot once it has drained.
     - malformed, abort
   * - D6
     - rst_cfg_n falls 9.4 ns after a clk_cfg edge that registered an OPEN strobe and clears cfg
       flops inside the setup window of core flops, on a path that no timing arc covers. An
       awready registered high just before rst_core_n falls accepts a write while the core is in
       reset.
     - high
     - Each reset is asserted and released at its own domain's edge through a synchronizer, both
       clocks run during reset, and the core reset is announced to the clk_cfg side at least one
       clk_cfg cycle ahead, so that the slave drops ready. The minimum reset lengths cover this.
     - resets (each reset alone in mid-traffic and at each phase of a transfer, both together
       from a random start, at the minimum lengths, and an access in the first cycle after each)
   * - D7
     - Rewriting an OPEN slot's mask from 0xF to 0x3 while die 2 is in mid-page flushes partial
       parity. An OPEN with mask 0 and count 0 completes at once and sends the previous stripe's
       parity.
     - medium
     - One staging set, which OPEN copies into a FREE slot. Slot fields are read-only, and OPEN
       is refused with an empty mask or a count that does not match it.
     - registers
   * - D8
     - With the register clock branch at 1.5 ns and the macro branch at 0.8 ns, 5% OCV leaves an
       effective offset of 0.585 ns and B_DIN hold of -0.07 ns at the slow corner, so hold cells
       would go on all 512 B_DIN pins.
     - medium
     - The macro clock offset target is 0.85 ns at the slow corner, and the run reports the
       offset and the hold slack on B_DIN, B_ADDR and A_ADDR at both corners.
     - first clock-tree run
   * - D9
     - The size estimate counted synthesized cells. The clock, scan_en and reset trees at fanout
       8, tie cells for about 3,700 tied macro pins and repeaters on long wires add about 7,000
       cells, and a bank holds about 1,070 flops rather than 830, which takes 16 chains past 640
       flops.
     - medium
     - The size table counts placed cells (about 38,000 at depth 4), the depth is chosen at trial
       placement, the chain cap is 700, and a count that stays above the estimate at depth 2 is
       reported with its breakdown.
     - trial placements r02 and r03 (48,250 placed cells at depth 2, reported by unit in the
       specification)
   * - D10
     - The throughput claim rests on an unstated workload. The fold rate cannot exceed the mean
       stripe width times the egress rate, so stripes of two members give about two beats per
       cycle.
     - medium
     - The workload is defined: stripes of 4 to 32 members, slots at random among the open ones,
       all ports busy, the start-order rule kept and egr_tready high.
     - workload (fold_rate 3.864 at depth 2 on the RTL), narrow (3.487)
   * - D11
     - A leaf of eight flops on a clock gate copy breaks the clock pin slew limit. sg13g2_slgcp_1
       reaches 154 ps at the slow corner into eight sg13g2_sdfrbp_1 clock pins (22 fF) with no
       wire, 225 ps with the 124 um that eight bits at the macro pin pitch need, and 152 ps at
       the typical corner. An sg13g2_buf_1 leaf is no better.
     - high
     - The leaf is sized at the slow corner: an sg13g2_buf_4 beside every gate copy, and an
       sg13g2_buf_1 with an sg13g2_buf_4 on ungated clusters. Leaves wider than 120 um get an
       sg13g2_buf_8 (added in r16).
     - clock pin slew at slow, typical and fast in r16 at global route and after routing
   * - D12
     - Equal levels do not balance regions of unequal wire length. With roots at the channels'
       west mouths the far bank slices lie about 2.95 mm from their root and the egress registers
       about 3.6 mm, against about 1.6 mm in the west strip. At 0.16 to 0.24 ns a millimetre of
       repeated buf_16 line, the channels arrive 0.22 to 0.33 ns after the west strip and the east
       strip 0.33 to 0.49 ns after, over the 0.3 ns window.
     - medium
     - Roots at each channel's middle, a trunk matched to the longest line, and the insertion
       restated as 2.4 to 2.6 ns. r16 also gave the east strip's registers to the channels, whose
       middles are as far from them as from the channels' west ends.
     - register arrivals by region at slow and fast in r16 at global route and after routing, and
       the own clock check on the routed trial
   * - D13
     - A gate copy cannot drive a group of four leaf buffers. sg13g2_slgcp_1 and sg13g2_buf_1
       reach 150 ps of output slew at the slow corner at about 21 fF. Four sg13g2_buf_8 inputs
       are 32 fF, and with 40 fF of wire the group net reaches 463, 309 and 206 ps at slow,
       typical and fast, while the register pins behind the leaf buffers stay near 85 ps. A cut
       judged on register pins alone accepts it, and the first cell's delay then runs from 186 to
       470 ps over group sizes.
     - high
     - An sg13g2_buf_8 group driver beside each gate copy and each ungated sg13g2_buf_1, so that
       the first cell sees about 13 fF. The group net and leaf nets are timed at slow at the tree
       stage, buffer inputs included, and a group over 0.13 ns is halved.
     - clock pin slew at register, gate CLK and macro clock pins at three corners in r20 (global
       route) and in r21 and r22 (routed, 147 ps at most). The buffer inputs of the tree were
       measured only from r23 on (``make eco-check``, ``make clock-leaves``): on r22's routed
       database group driver and leaf buffer inputs reach 104 and 131 ps at slow, but upper buffer
       inputs 169 ps, one trunk input 176 ps and the macro branch's column buffer inputs 278 ps at
       slow and 193 ps at fast. The own clock check on a closed database was not run, since
       neither routed trial passed the routed repair.
   * - D14
     - The root trim comes too late and reaches too little. The leaf balance and the routed hold
       repair run at the start of the routed repair, so a trim after them would shift a region by
       41 to 50 ps at fast after hold was closed. Resizing the last trunk buffer gives about 20 to
       26 ps at slow to sg13g2_buf_8 and 89 to 109 ps to sg13g2_buf_4, and sg13g2_buf_2 puts the
       root input at 233 to 295 ps, so r16's 151 ps cannot be trimmed to 50 ps.
     - medium
     - The trim runs in the routed repair right after routing and extraction, before the leaf
       balance and the hold repair, with sg13g2_buf_8 or sg13g2_buf_4 only and the root input
       slew checked. A residue over 100 ps stops the stage. The trunk lines are also matched in
       horizontal and in vertical length, since Metal4 and Metal5 differ by about two in
       capacitance.
     - root arrivals after routing at slow and fast in r21 and r22 (``make trunk-report``): the
       trim left 0.185 and 0.135 ns, and both trials stopped there
   * - D15
     - The conditions for taking the tree skip the checks that cloned gates put at risk. Hundreds
       of gate copies are added at the layout stage, yet r16 ran no sign-off and no own check. A
       trial could pass every condition and the next clean build fail on equivalence, on the
       revision's frozen check, or on a copy whose test enable is not tied to scan enable.
     - medium
     - The conditions add sign-off's equivalence check on the trial base, its frozen check on the
       ECO trial, and the scan shift simulation through every chain on both.
     - not run: neither routed trial reached the closing stage, so there was no trial base or
       ECO trial to run them on (r22)
   * - D16
     - Carrying r22's database on is not what a clean build gives. r22 was routed with the flow of
       commit 2397bad, and commit bcc8e64 later changed the tree's layout and stage scripts, which
       are content inputs of every stage from the tree to the routed repair, so ``make`` at the
       head would rebuild the folder from the tree stage, and the second tree had never been
       routed at the head.
     - high
     - The carried trial is built from r19's placement by ``make`` at the head with the second
       tree and 8 threads, its tree, trunk and leaf reports and routed figures are compared line
       for line with r22's, and that build is the one judged.
     - r23: every stage report from the tree stage to detailed routing, and the routed
       extraction at three corners, equal r22's line for line (stage times aside), and so do the
       trunk, leaf and gate enable reports on the routed database
   * - D17
     - The stop is measured before the same stage moves the clock again. The trim changes the
       masters of the last trunk stages, so their nets lose their wires and are routed again after
       a stop check and after the hold repair has timed them; one trunk stage's routing moved a
       line by about 0.15 ns in r21 and r22.
     - high
     - The routed repair ends with a check on its own extraction, made after its incremental route
       (``make eco-check``), and a register more than 0.27 ns from the mean at slow, typical or
       fast stops the flow there.
     - the stop seen to fail on r21's routed database (0.297 ns at slow) and pass on r22's; r23's
       check passed (0.198 / 0.148 / 0.110 ns), but on an extraction where four trunk nets were not
       whole (0 to 23.5 fF against 53 to 141 fF routed), so r23 does not cover this row; the own
       clock check on r23's final database passes (0.208 / 0.150 / 0.110 ns)
   * - D18
     - Clock slew has no margin after the trim. The trim accepted a root input up to 150 ps at slow
       on a net routed again later; buf_4 gave 155 and 170 ps in r22, gate CLK pins already reach
       147 ps at slow, and the stage's slew repair looked only at register clock pins at typical.
     - medium
     - A trim size is taken only under 135 ps at slow, and for the second tree the stage's slew
       repair covers every clock tree pin at slow and mends it by upsizing its driver.
     - r23's routed repair report (buf_4 refused at 155 and 170 ps) and clock tree pin slew by
       kind at three corners in its check and record; the upsizing mended none of the 30 pins over
       135 ps at slow, all driven by sg13g2_buf_16 or the dont_touch macro branch
   * - D19
     - The stop is not confined to the second tree. The routed repair is shared by both trees, and
       the first tree's registers lie at 0.340 ns at slow (r19), so a stop on timed arrivals would
       halt every clean build of release 1.1 at the routed repair.
     - medium
     - The stop applies only to a tree with a trunk, and always on timed arrivals; the first
       tree's flow does not wait for the check.
     - the first tree's routed repair built again at commit 53217b6 from r19's routed database
       (8 threads): its routed repair report equals r19's but for the stage time
   * - D20
     - The rule for a further trial cannot tell a root miss from a wire miss. Paths between
       regions also carry 1 to 3 mm of wire, and r22's routed misses at 9.346 ns reach -1.397 ns,
       about ten times the 0.135 ns residue.
     - medium
     - A miss is laid at the roots only if the path's launch root arrives after its capture root
       and the path fails by less than that difference at that corner.
     - ``make region-paths`` on r23's final database: at 9.709 ns 14 of 20 listed north-to-west
       misses are laid at the roots, the rest and every miss within one region are not
   * - S1
     - A port pauses inside a page of an OPEN slot, the slot drains and is aborted, and firmware
       reopens it for a new stripe that includes the same die. The paused page resumes with
       consistent fields, its tail folds into the new parity and marks the die received, and the
       stripe completes with wrong parity and no error.
     - high
     - When a slot enters FAILED, ABORT included, each port inside an admitted page of that slot
       discards the rest of the page through TLAST, whatever the slot's later state.
     - abort
   * - S2
     - The first-member page stops at offset 99, and another member's beat at offset 100 is held
       at its head, which fills its queue. ABORT waits for that beat to drain while the slot stays
       OPEN, so the beat is never dropped, and the port stays blocked until a core reset.
     - high
     - ABORT moves an OPEN slot to FAILED at once, so its held and later beats are dropped, and
       the slot goes to FREE once drained.
     - abort
   * - S3
     - clk_core enters on the south edge and clk_cfg on the north edge, each through its own chip
       branch, and sign-off assumes that both reach the ports together. A core-to-cfg path with
       0.02 ns of hold slack fails by 0.23 ns when clk_cfg comes 0.3 ns late, and an early
       clk_cfg does the same to cfg-to-core paths.
     - high
     - The integration notes allow at most 150 ps of skew between the two clock ports, and the
       constraints add it to the setup and hold uncertainty between the clocks, in both
       directions and both revisions.
     - trial placement, and the timing of both revisions at sign-off
   * - S4
     - After a core reset a sender continues an old first-member page at offset 101. The page is
       refused, but its first flag moves the slot to FAILED, so a FREE slot cannot be opened and a
       slot in FLUSH fails its finished parity.
     - medium
     - A refused start changes no slot state. Only a page admitted in the slot's present OPEN
       period can fail it.
     - malformed, resets
   * - S5
     - A member page on port 0 and its first-member page on port 3 start in one cycle. Plain port
       order checks port 0 first, finds no first member and refuses it, so the stripe never
       completes.
     - high
     - First-member starts are resolved before the other starts of the cycle. Port order decides
       only between two first members or two pages of one die.
     - starts
   * - S6
     - A page fails at its second beat while its granted first beat has not reached the result
       register. The slot stays OPEN although that beat is written, so a resend folds offset 0
       twice or is refused, and the outcome depends on bank timing.
     - high
     - The slot goes to FAILED whenever an admitted page fails a check, whether or not any of its
       beats has been folded.
     - malformed
   * - M1
     - Firmware opens slot 1 and the sender starts the stripe's first-member page without waiting
       for the write response. If its first beat is accepted at the edge at which the OPEN takes
       effect, the page is admitted. One edge earlier it is refused, and the stripe cannot
       complete. The ports give the sender no way to tell the two apart.
     - medium
     - The interface requires the sender to start a stripe's pages only after the write response
       of its OPEN, beside the start-order rule.
     - slot_lifecycle model; bench run starts (first member offered at 16 delays around an OPEN)
   * - M2
     - A one-die stripe's only member page arrives without the first flag. With neither the
       sender's start-order rule nor the start check, it is admitted, its beats are held by the
       first-member ordering for good, and its port stops.
     - high
     - None needed. The start check refuses such a page, and with only the sender's rule dropped
       nothing hangs.
     - slot_lifecycle model, with both rules (passes) and without them (deadlock)
   * - M3
     - With three ports on one bank, a head that may issue loses to two other words and then to a
       flush read, so it waits 3 cycles, not 2.
     - low
     - None needed. The interface bounds the wait by grants to other heads, flush reads not
       counted, which gives 4 cycles with four ports (derived, not checked).
     - bank_pipeline model (bound 3 passes, bound 2 fails)
