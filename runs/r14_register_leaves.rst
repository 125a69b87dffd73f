r14: a leaf buffer for registers on upper tree buffers
=======================================================

The fourth attempt at the clock arrival limit (0.3 ns from the mean, r09 0.337 ns at slow). The
cause was read from r09's final database with ``make clock-leaves``: 120 registers lie more than
0.3 ns after the mean at slow, none behind a clock gate, and all of them below nine upper buffers
of the register trees (``clkbuf_4_*__f``, ``clkbuf_6_*__f``) that also drive one register each
directly. The tree builder leaves 16 such buffers with 20 registers. Their registers are one leaf
level early, so the leaf balance puts a buf_2 chain ahead of the upper buffer, which delays every
leaf below it, and those leaves get chains of their own as well.

The change, kept on the branch ``tree-trial``, gave the registers on each such buffer a leaf buffer
of their own (sg13g2_buf_16 at their centroid) in ``flow/cts.tcl``, after the fanout split, so that
every register driver is a leaf. It was built from r09's placement on a branch of commit 3af40cc,
through the routed repair and its extraction, at 6 threads. A first build to global route (3
threads, slow and fast corners only) was compared with the same build without the change.

Global route, func mode, one corner per session:

=========================================  ===========  =======================  =======
figure                                     r09          control (no change)      change
=========================================  ===========  =======================  =======
largest deviation above the mean, slow     0.332 ns     0.336 ns                 0.236 ns
largest deviation above the mean, fast     0.200 ns     0.202 ns                 0.133 ns
registers over 0.3 ns, slow                7            7                        0
setup WNS, slow                            +0.098 ns    +0.025 ns                +0.089 ns
=========================================  ===========  =======================  =======

The routed build with all three corners read 0.245 ns above the mean at slow and 0.138 ns at fast
at global route, with setup at -0.037 ns. After routing and the routed repair, on its extraction:

=========================================  ===================  ===================
figure                                     r09 (``eco.odb``)    r14 (``eco.odb``)
=========================================  ===================  ===================
routed setup before the repair, slow       -0.078 ns            -0.858 ns
setup after the repair, slow               -0.031 ns, 1 end     -0.325 ns, 52 ends
largest deviation from the mean, slow      0.337 ns             0.333 ns
registers over 0.25 / 0.3 ns, slow         156 / 120            12 / 4
largest deviation, typical / fast          0.231 / 0.188 ns     0.261 / 0.195 ns
leaf balance buffers (balance, repair)     2,245 and 3,277      2,199 and 3,057
hold buffers in the routed repair          1,755                1,704
=========================================  ===================  ===================

The group of late registers is gone: 12 registers lie more than 0.25 ns late, against 156. The
four that remain over 0.3 ns hang on ``g_bank[0].u_bank/clkbuf_slew25120``, a buffer that the
routed repair put in for the clock pin slew at the typical corner, one level below bank 0's read
data gate. But setup after routing was 0.78 ns worse than r09's before the repair and 0.29 ns
worse after it, at 52 endpoints, and the change was not taken into the flow. The row for the clock
arrivals stays open.

Not run: the closing stage, sign-off and the own checks on r14, and any look at the setup paths
that the change made worse. The deviation figures come from the own clock check on the repair
stage's database and extraction, setup from one session at the slow corner with scan_en and
scan_mode held low.
