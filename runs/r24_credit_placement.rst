r24 to r26: the credit change in placement, and the clock gates of the egress FIFO
==================================================================================

The egress credit was changed to count the reads that the sequencer issued instead of the credits
it gave (commit 41d70d9), because a single cycle of egr_tready low could withhold a credit that
the loop had room for and leave a cycle with egr_tready high and no beat in the next flush. The
testbench's backpressure run has the directed case. On the RTL before the change the bench failed
it::

   FAIL  bench        15 of 16 items passed, 140 s
           fail run/test=backpressure: BENCH FAIL: flush of slot 12 took 257 cycles with egr_tready high for 256 beats (test backpressure, cycle 21652)

and on 41d70d9 it passed 16 of 16 items (fold_rate 3.864, egress_rate 1, mutants 30 of 30 and 20
of 20 control, coverage 100% of lines and 98.75% of branches). The RTL change adds a wire from the
context table in the north-west corner to the egress on the east edge, and that wire moved the
egress in placement. Three runs at 8 threads found the cause and the fix. None of them went past
global route.

r24: the credit from the reservation
------------------------------------

``make signoff THREADS=8`` from a clean checkout of 41d70d9. Synthesis gave 42,988 cells, the
floorplan the same outline as before (3717.12 by 2479.68 um, 55.97%), and scan 10,217 clk_core
flops in 13 chains of 681 and 2 of 682. The tree stage was as usual at placement parasitics
(clk_core registers 3.889 to 4.504 ns at slow), but the balance stage read them on global route
parasitics as::

   clock balance: target 4.735 ns at slow, 1995 of 2187 leaves delayed by 7223 sg13g2_buf_2 cells
   clock balance: largest deviation from the mean 3.639 ns before, 3.183 ns planned

against 0.441 ns before, 0.216 ns planned and 2,245 buffers in r19. Global route had no overflow.
The run was stopped during the global route stage, since no later stage can recover 3 ns of clock
spread.

The leaf drivers' mean arrivals at slow, on the tree stage's database routed globally again::

   3-4 ns: 155   4-5 ns: 1864   5-6 ns: 101   6-7 ns: 66   7-8 ns: 1

Every leaf over 6.6 ns is below one of the egress FIFO's six clock gates (the latest,
``u_egress/g_entry[1]``, reaches 8.85 ns at one register). At placement parasitics the gate's
output already drove 0.227 pF with 1.385 ns of slew before the first buffer of its subtree. The
gates had moved with the egress control:

=======================  ======================  ======================  ======================
placed database          RTL before the change   r24 (41d70d9)           r25 (10d2315)
=======================  ======================  ======================  ======================
FIFO gates, x            3569 to 3598 um         2181 to 2196 um         2914 to 2948 um
egr_space_ok, x          3531 um                 2117 um                 2966 um
egr_tvalid, x            3626 um                 2194 um                 3005 um
FIFO registers' centre   (3627, 1206) um         (2989, 1089) um         (3454, 1081) um
gate to that centre      567 to 604 um           1479 to 1495 um         1128 to 1164 um
=======================  ======================  ======================  ======================

The first column is ``make place THREADS=8`` on commit b4df968, the RTL before the change. In r24
the egress read the reservation (``flush_reserve``, four flops) whose nets already run from the
context table to the scheduler and crossbar in the west strip. Stretched to the east edge, the
four nets pulled the credit logic west, and with it the FIFO control and its gates, 1.4 mm from
the east strip. The distances are Manhattan distances from each gate to the mean location of the
129 registers it gates, read from the placed databases.

r25: a register of its own
--------------------------

The sequencer registers ``flush_issued`` beside the reservation, and the egress counts from it
(commit 10d2315; the bench passes 16 of 16). One two-pin net then joins the context table to the
egress, and the control came back to x = 2930 um, still 1.1 mm from its FIFO registers' centre.
Balance on r25's tree::

   clock balance: largest deviation from the mean 1.814 ns before, 1.372 ns planned
   Buffers added ahead of leaf drivers: 6915

So the register alone is not enough. The cause is the distance from a gate to the centre of its
registers, where the tree builder puts the subtree's first buffer: the gate's sg13g2_slgcp_1
output drives that whole wire. In the placement before the change no gate lay more than 674 um
from its registers' centre (34 of the 159 over 400 um), and the trees balanced.

r26: gates moved to their registers
-----------------------------------

The tree stage moves a clock gate that lies more than 800 um from its registers' centre beside the
register nearest that centre, before the region roots are assigned (commit de68e6d, specification
section Clock tree). On r25's placement it moved seven gates::

   cts: gate g_bank\[0\].u_bank/g_slice\[2\].u_in_gate/u_gate moved 1032 um, from 958 um to 74 um of its registers' centre
   cts: gate u_egress/g_entry\[0\].u_gate/u_gate moved 1367 um, from 1164 um to 203 um of its registers' centre
   (and g_entry[1] to g_entry[5] alike, 1312 to 1348 um)

and the balance stage then read::

   clk_core registers, largest deviation from the mean at slow: 0.349 ns before, 0.219 ns planned
   Buffers added ahead of leaf drivers: 2197

======================================  ========  ========  ========  ========
balance stage, slow corner               r19       r24       r25       r26
======================================  ========  ========  ========  ========
deviation from the mean before (ns)      0.441     3.639     1.814     0.349
deviation planned (ns)                   0.216     3.183     1.372     0.219
balance buffers                          2,245     7,223     6,915     2,197
tree stage setup WNS, placement (ns)     n/a       -0.218    +0.053    -0.039
======================================  ========  ========  ========  ========

r26's tree and balance are those of the first start of the release build r27 (de68e6d, at 12
threads), whose placement came out the same. That build showed that the rule was not enough: the
tree builder puts a gated subtree's first buffer at the centre of its registers' bounding box, not
beside the register nearest their mean, and from 8bf899c the gate moves to that centre instead
(record r27). On the earlier RTL's placement (b4df968 at 8 threads) no gate lay more than 674 um
from its registers' mean, so de68e6d's rule moved none, but one gate lies 645 um from the centre
of its registers' bounding box (g_bank[2]'s slice 2 result gate, the next 595 um), so 8bf899c's
rule would move it. Not run on r24 to r26: detailed routing and everything after it.
