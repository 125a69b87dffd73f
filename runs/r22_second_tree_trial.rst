r22: second routed trial of the second tree, and the sixth attempt at the arrival limit
=======================================================================================

r22 is the second and last routed trial that the plan allows for the second tree. It is r21's flow
with the two changes that r21's routed trunk called for (commit 2397bad): the trunk lines keep
300 um from the macros, and the trunk nets are routed at twice the width and spacing. It ran from
r19's placement at 8 threads with ``make final CLOCK_TREE=second``, into its own build folder.
Detailed routing ended with no router violation, and the routed repair stopped at the root trim,
as r21's did::

   eco: routed setup -1.034 ns, hold -0.001 ns, 98 electrical misses
   eco: roots 0.153 ns apart before the trim, 0.135 ns after (clock_trunk_west_5 sg13g2_buf_8, clock_trunk_south_5 sg13g2_buf_8)
   Error: eco.tcl, 219 eco: roots still 0.135 ns apart after the trim, so the trunk must be routed again

Neither routed trial passed the routed repair, so the tree is not taken: the first tree stays the
default (``CLOCK_TREE=first``), ``make signoff`` builds release 1.1's design, and no release 1.2 is
made. r20 to r22 are the sixth attempt at the arrival limit.

Cause
-----

In both trials the north line is the late one, and the cause is its stage that rises through the
north-west of the west strip, where the context table lies. ``make trunk-report`` on the routed
database and its extraction:

=========================================  ======================  ======================
figure                                     r21 (150 um, 5 stages)  r22 (300 um, 6 stages)
=========================================  ======================  ======================
roots at slow (west, south, north)         0.866, 0.868, 1.075     0.977, 0.949, 1.102
roots at fast                              0.420, 0.428, 0.541     0.470, 0.454, 0.549
spread at slow / fast                      0.209 / 0.121           0.153 / 0.095
wire on the lines (west, south, north)     333, 321, 561 fF        356, 333, 461 fF
the north line's rising stage              204 fF for 619 um,      141 fF for 733 um,
                                           routed 969 um (347 um   routed 964 um on
                                           on Metal5)              Metal2 to Metal5
other stages                               60 to 107 fF            53 to 93 fF
the port buffer's net, shared by all       121 fF                  98 fF
spread after the trim, slow                0.185                   0.135
=========================================  ======================  ======================

The wider trunk and the move west cut the north line's excess from 0.21 to 0.15 ns, and the
west and south lines, whose stages carry 53 to 93 fF, stay within 28 ps of each other. But the
rising stage of the north line is still routed some 230 um longer than its ends are apart, with
jogs down to Metal2 and Metal3, and it carries half as much again as any other stage. At global
route the roots lay within 58 ps in both trials, so the estimate does not see it. sg13g2_buf_4 on
the two early lines would bring the roots to 0.053 ns at slow, but it puts their inputs at 155 and
170 ps, over the 150 ps limit, so the trim used sg13g2_buf_8.

The registers themselves were inside the arrival limit on the routed database, before any repair:
0.225 ns from their mean at slow, 0.151 ns at typical and 0.107 ns at fast in r22 (0.297, 0.200
and 0.142 ns in r21), against 0.3 ns. It is the plan's rule for the roots, which the hold repair
after the leaf balance relies on, that stopped both trials.

What the next attempt would change: route the trunk nets before the signal nets, so that they
take the straight tracks, or keep the north line's rising stage out of the context table's part
of the strip, and let the trim reach further than sg13g2_buf_8 without breaking the slew limit,
for instance with one more buf_16 stage on each early line.

Figures of r22
--------------

Every figure below is on r22's routed database and its extraction, before the routed repair,
unless it says otherwise. The reports are ``make clock-leaves``, ``make trunk-report``, ``make
stage-cells``, ``make gate-enables``, ``make endpoint-slack``, ``make macro-clock`` and ``make
clock-picture`` as committed with this record, and the tree stage's own report. r19 is release
1.1's final base database, and r16's figures are its last closing round.

======================================================  ======================  ======================  ======================
figure                                                  r19 (final)             r16 (closing round 3)   r22 (routed)
======================================================  ======================  ======================  ======================
clk_core registers, slow (min / mean / max)             3.394 / 3.549 / 3.889   1.859 / 2.069 / 2.280   2.041 / 2.243 / 2.468
largest deviation from the mean, slow / typ / fast      0.340 / 0.233 / 0.189   0.211 / 0.149 / 0.112   0.225 / 0.151 / 0.107
common to all registers, output at slow                 0.522 (port buffer)     0.152 (port buffer)     0.152 (port buffer)
not common, at the mean, slow                           3.027                   1.917                   2.091
roots after routing, slow                               --                      151 ps apart            0.949 to 1.102
register clock pin slew, slow / typ / fast              157 / 124 / 102 ps      116 / 73 / 47 ps        115 / 72 / 47 ps
clock gate CLK pin slew, slow / typ / fast              154 / 111 / 86 ps       100 / 69 / 51 ps        147 / 103 / 78 ps
macro clock pin slew, slow / typ / fast                 177 / 126 / 97 ps       82 / 55 / 39 ps         87 / 56 / 39 ps
cells that drive clock nets                             8,620                   3,407                   2,666
gate copies                                             0                       991                     227
hold buffers                                            3,406                   701                     692
standard cells                                          61,827                  53,947                  52,760
setup WNS at 9.709 ns, slow                             +0.100                  +0.068                  -1.034 (17 endpoints)
endpoints failing at 9.346 ns                           43, worst -0.263        75                      47, worst -1.397
gate enables failing at 9.346 ns                        18 gates, worst -0.263  61 copies of 12 gates   none, worst +0.029
macro hold, worst at slow / fast                        +0.504 / +0.160         +0.164 / +0.097         +0.096 / +0.025
======================================================  ======================  ======================  ======================

r22's setup and endpoint counts are before the routed repair and the closing stage, which in r19
and r16 took the routed database from -0.8 ns or worse to a positive slack. Its hold buffers are
those of the tree stage (460) and global route (232); the routed repair, which adds most of them
in the first tree (1,645 at global route, 3,400 after it in r19), did not run.

Register arrivals by region (ns, min / mean / max, root input arrival last):

=======  ==============================  ==============================  ==============================
region   slow                            typical                         fast
=======  ==============================  ==============================  ==============================
west     2.082 / 2.230 / 2.331, 0.977    1.357 / 1.452 / 1.511, 0.653    0.949 / 1.012 / 1.046, 0.470
south    2.041 / 2.163 / 2.417, 0.949    1.321 / 1.410 / 1.588, 0.631    0.920 / 0.985 / 1.113, 0.454
north    2.204 / 2.326 / 2.468, 1.102    1.458 / 1.536 / 1.618, 0.751    1.030 / 1.085 / 1.134, 0.549
=======  ==============================  ==============================  ==============================

Clock cells by kind: 159 clock gates, 227 gate copies, 109 ungated first buffers, 495 group
drivers, 1,538 leaf buffers, 103 upper buffers, 3 region roots, 16 trunk cells, 10 macro branch
buffers and 6 delay cells. Every register lies six cells below its region root. Standard cells and
hold buffers by stage: 52,128 and 460 after the tree stage, 52,691 and 692 after global route,
52,760 and 692 after detailed routing.

Gate enables: at the tree stage all 386 meet 9.346 ns with at least +0.261 ns on placement
parasitics. On the routed extraction none fails at 9.346 ns, the worst being context entry 2 at
+0.029 ns (r21: three gates fail, worst -0.072 ns at ingress 2's tail gate). The endpoints that
fail at 9.346 ns are data paths.

The macro branch, macro by macro on the routed extraction (``make macro-clock``)::

   macro_clock: PASS 1664 pin checks at or over 0.000 ns hold slack, worst 0.096 ns at slow, 0.025 ns at fast

Setup endpoints at 9.346 ns on the routed extraction (``make endpoint-slack``)::

   below 0                 47
   0 to 0.1                16
   0.1 to 0.2              57
   0.2 to 0.35            178
   0.35 and above       27501
   worst slack         -1.397

Conditions for taking the tree
------------------------------

=================================================================  =====================================================
condition                                                          r21 and r22
=================================================================  =====================================================
own clock check at slow, typical and fast                          not run on a closed database; the routed databases
                                                                   read 0.297 and 0.225 ns at slow before repair
every clock pin under 150 ps at every corner                       met at register, gate CLK and macro clock pins on
                                                                   both routed databases (147 ps at most); the tree's
                                                                   buffer inputs were not measured (see below)
setup at 9.709 ns, hold at every corner, no electrical miss        not reached: the routed repair stopped
fewer hold buffers and standard cells than r19                     not judged: the routed repair stopped
ECO rounds close 9.346 ns within 3% of the trial base              not run
sign-off's slack, electrical, clocks and power on both databases   not run
equivalence on the trial base, frozen on the ECO trial             not run
scan shift through every chain on both                             not run
=================================================================  =====================================================

The slews above are at clock pins: register, gate CLK and macro clock pins. The inputs of the
tree's own buffers were not measured for this record. Measured later on r22's routed database and
extraction with the clock tree pin table of ``make clock-leaves`` (commit 0f4298a), group driver and
leaf buffer inputs reach 104 and 131 ps at slow, upper buffer inputs 169 ps (eight over 150 ps at
slow, none at typical), one trunk input 176 ps at slow and 149 ps at typical, and the inputs of the
macro branch's column buffers 278, 227 and 193 ps at slow, typical and fast (seven, four and four
over 150 ps).

Not run, because neither trial passed the routed repair: the closing stage, fill and GDS, the four
ECO rounds, every sign-off run, and the own scan and clock checks on a final netlist and
database.

The tree stage's scripts were then arranged to share the clock alignment and the release of the
macro clock pins with the first tree's (commit bcc8e64). The tree and branch stages of both trees
were built again from r19's placement with the arranged scripts, and each gave its trial's stage
report unchanged (r22's for the second tree, r19's for the first). The first tree was then built
on through the closing stage (``make close``, 8 threads, flow of commit bcc8e64, which later
commits do not change): every stage report and every extraction of the balance, global route,
routing, routed repair and three closing rounds equals r19's, but for the routed repair report's
new line "Root trim not run, since the tree has no trunk". So the flow's default still builds
release 1.1's design up to fill, GDS and sign-off, which were not run again.

The picture is ``make clock-picture`` of r22's routed database: one line from each clock driver
to each load, with the trunk in red, region roots and trees in orange, gates and first cells in
pink, group drivers in purple, leaves in green and the macro branch in blue.

.. image:: r22_clock_nets.png
