r27: release build of the credit change
======================================

r27 is the build of the RTL frozen at 10d2315 (the egress credit counted from the reads issued).
It was started as ``make signoff THREADS=12`` from a clean checkout of de68e6d with ``build/``
linked to an empty folder under ``/var/cache``, on 14 cores. It stopped three times, each time at
a stage report, and after each fix ``make signoff THREADS=12`` was run again in the same folder at
the fix's commit. Make rebuilt only the stages whose inputs' content had changed, so every stage
of the final build ran from the committed scripts of its last start.

Starts and stops
----------------

=========  ===========  ======================================================================
start      commit       end
=========  ===========  ======================================================================
13:57      de68e6d      the global route stage's first route left overflow (14:39)
14:41      20c4694      that stage's incremental route after its repairs ended with GRT-0116
15:06      6e508ca      stopped after the routed repair, at 1.020 ns of clock deviation (15:46)
15:46      8bf899c      the build below
=========  ===========  ======================================================================

First stop. Synthesis to the tree stage gave r26's reports line for line, at 12 threads against
8, and so did the balance stage (0.349 ns before, 0.219 ns planned, 2,197 buffers). The global
route stage's first route then ended with::

   Metal2          458685        149132           32.51%             0 /  1 /  2
   Metal4         1132920        201756           17.81%             0 /  2 / 11
   Metal5         1482596        253517           17.10%             1 /  0 /  1
   [ERROR GRT-0116] Global routing finished with congestion.

Its congestion report placed all ten gcells in the east strip at the lower edge of bank 2's row
(x 3607 to 3737 um, y 842 to 864 um), nearly all nets in them clock nets of the egress FIFO's six
gated trees. Clock nets have only Metal4 for vertical runs, so Metal4 lost its reduction of 0.15
in the balance and global route stages (20c4694). Metal4 was used at 18% over the die.

Second stop. The balance stage ran again (0.410 ns before, 0.218 ns planned, 2,054 buffers) and the
first global route had no overflow (Metal4 at 14.3%), but the incremental route after the stage's
repairs (68 buffers and 41 resizes for slew, 47 buffers and 206 resizes for setup, 561 hold
buffers) ended with GRT-0116. The stage now routes the whole design again after its repairs and
stops on that route's overflow (6e508ca).

Third stop. The global route stage passed (setup -0.049 ns at slow, hold -0.113 ns at fast, no
overflow), and detailed routing ended with no violation, but the routed registers spread from
3.325 to 4.487 ns at slow. The late leaves were again the egress FIFO's: on the route stage's
extraction g_entry[3]'s gate drove 0.278 pF with 1.75 ns of slew, because the tree builder had put
the first buffer of each egress subtree at the centre of the registers' bounding box, which lies
on bank 2 and was legalized into the lower channel, 793 to 812 um from the gates that de68e6d had
placed in the east strip. Every other gate's first buffer lay within 26 um of that centre. The
routed repair read::

   eco: routed setup -0.906 ns, hold -0.468 ns, 90 electrical misses
   clock balance: largest deviation from the mean 1.020 ns before, 0.611 ns planned

with 6,396 balance buffers, and the build was stopped. From 8bf899c a gate more than 600 um from
the centre of its registers' bounding box moves to that centre before the tree is built. It moved
seven gates::

   cts: gate g_bank\[0\].u_bank/g_slice\[2\].u_in_gate/u_gate moved 608 um to the centre of its registers
   cts: gate u_egress/g_entry\[0\].u_gate/u_gate moved 639 um to the centre of its registers
   (g_entry[1] to g_entry[5]: 629, 611, 614, 621 and 646 um)

and the egress gates then lay 12 to 31 um from their subtrees' first buffers.

Base
----

======================================  ==========  ==========  ==========
stage report, slow corner               r19         r26         r27
======================================  ==========  ==========  ==========
tree stage setup WNS (ns)               n/a         -0.039      +0.173
mean register insertion, tree stage     n/a         3.606 ns    2.941 ns
balance: deviation before (ns)          0.441       0.349       0.340
balance: deviation planned (ns)         0.216       0.219       0.218
balance buffers                         2,245       2,197       1,217
======================================  ==========  ==========  ==========

The global route stage passed with no overflow (setup -0.363 ns at slow, at the egress output
register behind bank 1's flush valid, and hold +0.031 ns at fast), and detailed routing ended with
no violation and no antenna::

   Stage route, 15.6 min, func mode, extracted parasitics
     slow       -0.233     -0.523     -0.035     -0.121
     fast        3.125      0.000     -0.067     -1.394
   Standard cells 55500, area 1195056 um2 (fill cells left out: 0)
     clk_core slow     10218    2.565    2.884    3.218    0.652

against 3.325 to 4.487 ns at the third stop.
