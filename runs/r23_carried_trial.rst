r23: the second tree's trial r22 carried on, its roots judged by the registers below them
=========================================================================================

r23 is r22 carried on under the plan's rule for the routed trials: the routed repair no longer
stops on the residue between the region roots, and the registers below them are judged instead
(specification, clock tree section, "Trunk"). It was built from r19's placement with ``make final
CLOCK_TREE=second THREADS=8`` into a build folder of its own, and then ``make eco-revision`` made
its 107 MHz revision, e05, into another.

The second tree meets the arrival limit on a closed database for the first time: on r23's final
database the clk_core registers lie within 0.208, 0.150 and 0.110 ns of their mean at slow,
typical and fast, and the own clock check passes. It needs 1,182 hold buffers and 53,392 standard
cells against r19's 3,406 and 61,827, and sign-off reads 20.93 mW in the clock network against
61.16 mW. But the closing stage left setup at 9.709 ns failing, -0.635 ns at 65 endpoints, all at
the crossbar's bank 1 clock gate and the data registers behind it, so the tree is not taken: the
first tree stays the default and ``make signoff`` still builds release 1.1's design. Every other
condition is met, on both databases, with clock pins read as sign-off reads them (register, gate
CLK and macro clock pins; some of the tree's own buffer inputs are over 150 ps at slow, see the
slew table): e05 closes 9.346 ns in two ECO rounds with 165 cells changed
(0.31%), and sign-off's slack, electrical, clocks and power checks, the equivalence and frozen
checks, the own clock check and the scan shift simulation pass there. Of the failing
paths between regions that the region report lists, 14 are laid at the roots by the plan's rule,
which allows one more routed trial; it was not run (see "What is left").

How r23 was built
-----------------

================================  ========================================================================
stages                            commit of the flow that ran them
================================  ========================================================================
tree, branch, balance, global     c492d62, from r19's placement, floorplan, power grid and synthesis
route, detailed route             netlist (copied with their stamps from release 1.1's build folder)
routed repair and its check       53217b6 (root trim and register check of 0f4298a and 376f571)
closing rounds, fill, GDS         635118a (trunk routed again where the router stops, below)
ECO rounds (e05)                  635118a
================================  ========================================================================

The stage inputs did not change between these commits but for the routed repair's and the
rounds' own scripts, which each commit above brought in before the stage ran; ``make -n final
FLOW_BUILD=... CLOCK_TREE=second`` at the head of main says "Nothing to be done" for r23's folder.
Three things happened on the way and are recorded here:

* A report run on the folder without ``CLOCK_TREE=second`` (``make trunk-report FLOW_BUILD=...``)
  rewrote the stamps of every stage from the tree on with the first tree's settings, and the next
  ``make final`` began to rebuild the tree stage and deleted its database before it was stopped.
  The tree stage was built again by make (``make .../cts_tree.odb``, 8 threads): its 177 log lines
  and its database's size equal the first build's. The stamps, whose content was again that of the
  second tree, were given back dates older than their stages' databases, and no later stage was
  rebuilt. The flow now records a folder's tree and refuses a run with the other (commit 80e4c4d;
  seen to stop on ``make -n trunk-report`` on r23's folder without the setting).
* The first closing round stopped in detailed routing with DRT-0206 (checkConnectivity): four
  trunk nets, routed at twice the width and spacing, were left unconnected
  (clock_trunk_south_net_2, _net_3, clock_trunk_west_net_3, clock_trunk_north_net_2). Taking the
  non-default rule off the nets before the round (commit e5ed09a) did not help: the round stopped
  the same way. Since commit 635118a a round that stops so destroys the trunk nets' wires and
  routes again, and its summary says so. This happened in closing rounds 1 and 3; round 2 routed
  without it.
* The cause is earlier, in the routed repair. On the repair stage's own extraction the same four
  trunk nets carry almost no wire: 0.0 fF on clock_trunk_west_net_3, clock_trunk_south_net_2 and
  clock_trunk_south_net_3, and 23.5 fF on clock_trunk_north_net_2 (896 um routed), against 53.3,
  59.8, 60.0 and 140.8 fF on the routed database and 53.0, 59.8, 60.1 and 140.6 fF after the
  closing stage (``make trunk-report`` on route.odb, eco.odb and final.odb). So their wires were
  not whole after the repair stage's routes, although its router reported no violation and no
  connectivity error. The roots read 0.948, 0.880 and 0.929 ns there, 0.04 to 0.18 ns earlier than
  before or after, so the repair stage's check below was made on a trunk that was not whole.
  Which of the stage's three detailed routes (the repair's and two antenna rounds) left it so was
  not found.

Against r22
-----------

Before the repair was judged, r23's reports were compared with r22's line for line. The tree,
branch, balance, global route and detailed route stage reports (with their setup, hold,
electrical and antenna reports) are equal but for the stage times in their first lines; the routed
database's extraction at slow, typical and fast equals r22's but for the date in its header; and
``make trunk-report``, ``make clock-leaves`` and ``make gate-enables`` on the routed database equal
r22's but for the database's path (the leaf report at commit 53217b6 adds the table of clock tree
pin slew by kind, which r22's did not have). So r23 up to detailed routing is r22.

Routed repair
-------------

The stage's report (``reports/eco.rpt``)::

   Routed stage before repair: setup -1.034 ns, hold -0.001 ns
   Electrical misses before repair 98
   Root trim: roots 0.153 ns apart at slow or fast before (at slow west 0.977, south 0.949, north 1.102),
     0.135 ns after (west 0.991, south 0.968, north 1.102), clock_trunk_west_5 sg13g2_buf_8 (buf_8 0.991 ns,
     input 90 ps; buf_4 1.064 ns, input 155 ps refused), clock_trunk_south_5 sg13g2_buf_8 (buf_8 0.968 ns,
     input 102 ps; buf_4 1.049 ns, input 170 ps refused)
   Clock slew at slow: 30 clock tree pins over 0.135 ns, drivers upsized none, 30 left (eco_clock_slew.rpt)
   Clock leaf balance: deviation from the mean 0.201 ns before, 0.201 ns planned, 0 buffers
   Nets rerouted 1004
   Router violations 0
   Nets over the antenna ratio 0

The trim took sg13g2_buf_8 on the two early lines and refused sg13g2_buf_4, whose root inputs
would have been 155 and 170 ps at slow, over the 135 ps bound. The slew repair found 30 clock tree
pins over 135 ps at slow and mended none: 22 are driven by an sg13g2_buf_16 already (16 upper
buffer inputs, one trunk input, four gate CLK pins and one first buffer input, at 135 to 176 ps)
and 8 by the dont_touch macro branch (its column buffer inputs, 145 to 278 ps). The rule of the
plan, upsizing only, cannot reach them; they are listed in the stage's clock slew report.

The stage's check (``reports/eco_check.rpt``, on the stage's own extraction) passed: roots
0.948, 0.880 and 0.929 ns at slow (0.068 ns apart), registers within 0.198, 0.148 and 0.110 ns of
the mean at slow, typical and fast, worst setup at slow -0.137 ns between regions and -0.442 ns
within one, worst hold at fast +0.039 ns between regions and +0.101 ns within one. These root
figures, and the register figures that rest on them, were made on the incomplete trunk nets
described above.

Closing stage
-------------

The three rounds changed 28 added, 59 resized and 25 moved cells, then 3, 14 and 7, then 112, 10
and 4, and routed the trunk again in rounds 1 and 3. The closing report (``reports/close.rpt``)::

   Routed close3, setup slow: WNS -0.635 ns, TNS -15.360 ns, 65 endpoints failing
   Routed close3, hold fast: WNS 0.096 ns, TNS 0.000 ns, 0 endpoints failing
   Routed close3, electrical: 1 slew, 0 capacitance, 0 fanout misses
   Against the repair stage: 159 added, 73 resized, 30 moved, 0 removed
   Not closed: misses remain after the last round (listed in close_misses_after.rpt)

Every failing endpoint at 9.709 ns is the crossbar's bank 1 clock gate (the gate and its four
copies) or one of its data registers. The worst path (sign-off's, -0.6351 ns) starts at a context
table register, runs through the scheduler (about 9.3 ns of data path at slow) and ends at a gate
copy's GATE pin, whose CLK sees the clock at 1.66 ns against 2.39 ns at the launching register,
both in the west region. On the second round's database the same path still carried an
sg13g2_buf_1 (fanout24547) driving 164 fF at 1.03 ns of slew. The
rounds' timing repair counted 5 and 14 violating endpoints where the rounds' own timing reports
counted 100 and 95 in func mode at slow, and in round 1 it started from a worst slack of -0.006 ns
against its 0.1 ns margin where the round's report read -0.511 ns. Each round first resizes the
slow stages on failing paths and repairs and relieves drivers over their limits (in round 1, 33
slow stages and 21 drivers resized and 18 buffers put in, among them the crossbar's buffers on
these paths), and OpenROAD then warns that it has no estimated parasitics and uses wire load
models (EST-0027). That the resized nets lose their extracted parasitics was tested on the second
round's database and is not so: resizing fanout24547 from sg13g2_buf_1 to sg13g2_buf_2 with
``replace_cell`` kept its net at 163.9 fF at slow and moved the gate copy's slack from -0.681 to
-0.223 ns, so one size step on that driver alone mends most of the miss. Run alone on the same database
and extraction, after ``global_route -start_incremental`` as in a round, ``repair_timing -setup
-setup_margin 0.1`` counted 105 violating endpoints and reached +0.181 ns in its own view, before
routing (without the incremental global route the same call stopped with a segmentation fault).
So the repair reaches these paths, and it is what a round does before it (electrical repair,
driver relief, slow-stage sizing) that leaves it seeing 5 to 14; how was not found. The closing stage sized that sg13g2_buf_1 up only in round 3.

Failing paths between regions
-----------------------------

``make region-paths`` on the final database and the last closing round's extraction, at both
periods, lists up to 20 failing paths (one per endpoint) for each pair of regions. A setup miss is
laid at the roots when the launch root arrives after the capture root and the miss is smaller
than the difference; at slow the roots are west 0.987, south 0.979 and north 1.109 ns.

===========  ============================  ===========================  ====================
period       between regions, listed       laid at the roots            within one region
===========  ============================  ===========================  ====================
9.709 ns     20 (all north to west),       14 (-0.115 to -0.019 ns,     20 listed, to
             -0.205 to -0.019 ns           north root 0.122 ns late)    -0.635 ns
9.346 ns     21, -0.568 ns the worst       none                         20 listed
===========  ============================  ===========================  ====================

Hold at fast has no failing path between regions or within one at either period. All twenty
north-to-west paths start at one context table register (slot_state_flat[40]) and end at bank 1's
crossbar data registers; the six worst (-0.205 to -0.131 ns) fail by more than the roots' 0.122 ns,
and the worst misses of the design are within the west region, which the roots do not touch.

Figures
-------

Every figure of r23 is on its final database and the last closing round's extraction unless it
says otherwise, from ``make clock-leaves``, ``make trunk-report``, ``make stage-cells``, ``make
gate-enables``, ``make endpoint-slack``, ``make macro-clock`` and ``make region-paths`` at commit
635118a, and from sign-off's runs below. r19's and e04's figures are release 1.1's, r22's are on
its routed database before repair.

======================================================  ======================  ======================  ======================
figure                                                  r19 (final)             r22 (routed)            r23 (final)
======================================================  ======================  ======================  ======================
clk_core registers, slow (min / mean / max)             3.394 / 3.549 / 3.889   2.041 / 2.243 / 2.468   2.103 / 2.270 / 2.478
largest deviation from the mean, slow / typ / fast      0.340 / 0.233 / 0.189   0.225 / 0.151 / 0.107   0.208 / 0.150 / 0.110
mean insertion, slow / typ / fast                       3.549 / 2.252 / 1.534   2.243 / 1.467 / 1.027   2.270 / 1.482 / 1.035
common to all registers, output at slow                 0.522 (port buffer)     0.152 (port buffer)     0.152 (port buffer)
not common, at the mean, slow                           3.027                   2.091                   2.118
roots, slow (west / south / north)                      --                      0.977 / 0.949 / 1.102   0.987 / 0.979 / 1.109
roots, fast                                             --                      0.470 / 0.454 / 0.549   0.467 / 0.470 / 0.555
register clock pin slew, slow / typ / fast              157 / 124 / 102 ps      115 / 72 / 47 ps        116 / 73 / 48 ps
clock gate CLK pin slew, slow / typ / fast              154 / 111 / 86 ps       147 / 103 / 78 ps       147 / 103 / 78 ps
macro clock pin slew, slow / typ / fast                 177 / 126 / 97 ps       87 / 56 / 39 ps         87 / 56 / 39 ps
cells that drive clock nets                             8,620                   2,666                   2,666
gate copies                                             0                       227                     227
hold buffers                                            3,406                   692                     1,182
standard cells                                          61,827                  52,760                  53,392
setup WNS / TNS at 9.709 ns, slow                       +0.100 / 0              -1.034 (17 endpoints)   -0.635 / -15.360
endpoints failing at 9.346 ns                           43, worst -0.263        47, worst -1.397        90, worst -0.998
worst gate enable at 9.346 ns                           -0.263 (18 gates)       +0.029                  -0.998 (bank 1 crossbar gate)
hold at fast (flow)                                     +0.052                  -0.001                  +0.096
macro hold, worst at slow / fast                        +0.504 / +0.160         +0.096 / +0.025         +0.187 / +0.096
sign-off power, clock_power_mw                          247.59, 61.16           not run                 205.88, 20.93
======================================================  ======================  ======================  ======================

Roots after routing and the trim: 0.977 / 0.949 / 1.102 ns at slow after detailed routing, 0.991 /
0.968 / 1.102 after the trim as timed in the repair stage on the routed extraction, 0.948 / 0.880 /
0.929 on the repair stage's own extraction (with four trunk nets incomplete), and 0.987 /
0.979 / 1.109 on the final database, after the trunk was routed again twice in the closing stage.

Register arrivals by region (ns, min / mean / max, root input arrival last):

=======  ==============================  ==============================  ==============================
region   slow                            typical                         fast
=======  ==============================  ==============================  ==============================
west     2.107 / 2.255 / 2.356, 0.987    1.366 / 1.461 / 1.520, 0.655    0.949 / 1.012 / 1.046, 0.467
south    2.103 / 2.224 / 2.478, 0.979    1.366 / 1.455 / 1.632, 0.652    0.952 / 1.018 / 1.145, 0.470
north    2.211 / 2.331 / 2.474, 1.109    1.466 / 1.543 / 1.626, 0.759    1.037 / 1.091 / 1.141, 0.555
=======  ==============================  ==============================  ==============================

Clock tree pin slew by kind, largest at slow / typical / fast, and pins over 150 ps:

=========================  ======  ======================  ===============
pins                       count   largest (ns)            over 0.150
=========================  ======  ======================  ===============
register clock             10,310  0.116 / 0.073 / 0.048   0 / 0 / 0
gate CLK                   386     0.147 / 0.103 / 0.078   0 / 0 / 0
macro clock                32      0.087 / 0.056 / 0.039   0 / 0 / 0
leaf buffer input          1,538   0.131 / 0.084 / 0.056   0 / 0 / 0
group driver input         495     0.104 / 0.066 / 0.044   0 / 0 / 0
first buffer input         109     0.135 / 0.089 / 0.063   0 / 0 / 0
upper buffer input         103     0.169 / 0.128 / 0.105   8 / 0 / 0
root input                 3       0.132 / 0.101 / 0.083   0 / 0 / 0
trunk input                15      0.188 / 0.161 / 0.141   1 / 1 / 0
port buffer input          1       0.053 / 0.035 / 0.024   0 / 0 / 0
delay cell input           6       0.104 / 0.063 / 0.042   0 / 0 / 0
macro branch input         10      0.278 / 0.227 / 0.193   7 / 4 / 4
=========================  ======  ======================  ===============

Clock cells by kind: 159 clock gates, 227 gate copies, 109 first buffers, 495 group drivers,
1,538 leaf buffers, 103 upper buffers, 3 region roots, 16 trunk cells, 10 macro branch buffers and
6 delay cells (2,666). Standard cells and hold buffers by stage: 52,128 and 460 after the tree
stage, 52,691 and 692 after global route, 53,233 and 1,060 after the routed repair, 53,392 and
1,182 after the closing stage.

Setup endpoints at 9.346 ns (``make endpoint-slack``)::

   below 0                 90
   0 to 0.1                 9
   0.1 to 0.2              19
   0.2 to 0.35             68
   0.35 and above       27613
   worst slack         -0.998
   TNS                -44.772

Sign-off and own checks on the trial base
-----------------------------------------

Each in a folder of its own, from the checkout at 635118a::

   signoff run signoff/corvus_rpe.toml -D build=... --only slack,electrical,clocks,power -j 4 --out ...
   PASS  power        4 of 4 items passed, 321 s
   PASS  electrical   19 of 19 items passed, 329 s
   FAIL  slack        38 of 39 items passed, 330 s
         fail setup/func/slow_1p08V_125C: -0.6351 ns (at least 0), u_context/slot_state_flat[37]$_DFF_PN0_/Q
         to u_xbar/g_bank[1].u_gate/u_gate_copy2/GATE; 65 of 21808 endpoints miss, by 15.36 ns in all
   PASS  clocks       16 of 16 items passed, 712 s
   figures: power_mw=205.88 period_ns=9.709 setup_slack_ns=-0.6351 hold_slack_ns=0.095503
   (clock_power_mw 20.93, clock_slew_ps 73.48, clock_skew_ns 0.374)

   signoff run signoff/corvus_rpe.toml -D build=... --only equiv -j 2 --out ...
   PASS  equiv        6 of 6 items passed, 30 s

   make check-clocks (own clock check, slow, typical and fast)
   clk_core registers slow 0.208, typ 0.150, fast 0.110 from the mean
   clock_skew: PASS register arrivals within 0.3 ns of their mean at every corner

   make check-scan (scan shift simulation of the final netlist, 16 chains, 40 ns)
   SCAN PASS, check-scan: PASS

The 107 MHz revision (e05)
--------------------------

``make eco-revision`` (8 threads, flow of 635118a) ran the four rounds at 9.346 ns on r23's final
database, with a change limit of 1,601 cells (3% of the trial base's 53,392). The rounds' own
count against the limit, after each round's routing:

=======  ====================================  ==========  =========================================
round    changed in the round                  total       timed on its own extraction at 9.346 ns
=======  ====================================  ==========  =========================================
input    --                                    --          setup -0.998 ns (90 endpoints), hold +0.096
1        3 added, 93 resized, 45 moved         142         setup +0.066, hold +0.075 (fast)
2        23 added, 1 resized                   167         setup +0.021, hold +0.101 (fast)
3        nothing, input passed on              167         setup +0.021, hold +0.101
4        nothing, input passed on              167         setup +0.021, hold +0.101
=======  ====================================  ==========  =========================================

Round 1's setup repair stopped once with RSZ-0074 and closed the 90 endpoints when run again
without buffering. Round 2's router stopped with DRT-0206 and the trunk nets were routed again
whole; the frozen check compares the clock tree's cells, places and sinks, not its wires, and
passes, and the registers' arrivals after the revision equal the base's within 2 ps. Sign-off
counts 165 cells changed (26 added, 94 resized, 45 moved, 0.31%) and 330 nets rerouted. The
revision has 53,420 standard cells and 1,207 hold buffers. Setup endpoints at 9.346 ns on the last
round's extraction: none below 0, 6 under 0.1 ns, 3 from 0.1 to 0.2 ns, 56 from 0.2 to 0.35 ns,
worst +0.021 ns (``make endpoint-slack``); ``make region-paths`` finds no failing path.

=====================================================  =========================  =========================
figure                                                 e04 (release 1.1)          e05
=====================================================  =========================  =========================
change limit, rounds' count after the last round       689 of 1,854               167 of 1,601
cells changed, sign-off's count                        683 (1.10%)                165 (0.31%)
setup at 9.346 ns, slow (sign-off)                     +0.115                     +0.021
hold at fast (sign-off)                                +0.100                     +0.101
power, clock_power_mw (sign-off)                       257.53, 63.54              213.93, 21.75
own clock check, slow                                  0.340 ns, fails            0.208 ns, passes
=====================================================  =========================  =========================

The rounds closed in one step what the base's closing stage could not: round 1 of the revision
repairs timing before it resizes anything, and its repair counted all 90 failing endpoints.

Each in a folder of its own, from the checkout at 635118a::

   signoff run signoff/corvus_rpe_eco.toml -D build=... -D base=... --only slack,electrical,clocks,power -j 4 --out ...
   PASS  electrical   19 of 19 items passed, 192 s
   PASS  slack        39 of 39 items passed, 192 s
   PASS  power        4 of 4 items passed, 355 s
   PASS  clocks       16 of 16 items passed, 574 s
   figures: power_mw=213.93 period_ns=9.346 setup_slack_ns=0.021254 hold_slack_ns=0.10063
   (clock_power_mw 21.75)

   signoff run signoff/corvus_rpe_eco.toml -D build=... -D base=... --only frozen -j 2 --out ...
   PASS  frozen       8 of 8 items passed, 103 s

   make check-clocks: clk_core registers slow 0.208, typ 0.150, fast 0.109 from the mean
   clock_skew: PASS register arrivals within 0.3 ns of their mean at every corner

   make check-scan (final netlist of the revision, 16 chains): SCAN PASS, check-scan: PASS

Conditions for taking the tree
------------------------------

=================================================================  =====================================================
condition                                                          r23 (and e05)
=================================================================  =====================================================
own clock check at slow, typical and fast                          met on the base: 0.208 / 0.150 / 0.110 ns
every clock pin under 150 ps at every corner                       met at register, gate CLK and macro clock pins (147 ps
                                                                   at most); not at the macro branch's column buffer
                                                                   inputs (278 ps at slow), eight upper buffer inputs
                                                                   and one trunk input at slow
setup at 9.709 ns, hold at every corner, no electrical miss        not met: setup -0.635 ns (65 endpoints); hold met
                                                                   (+0.096 ns at fast); sign-off's electrical check
                                                                   passes, the flow's 2% margin leaves one slew miss
fewer hold buffers and standard cells than r19                     met: 1,182 and 53,392 against 3,406 and 61,827
ECO rounds close 9.346 ns within 3% of the trial base              met: +0.021 ns, 165 cells changed (0.31%)
sign-off's slack, electrical, clocks and power on both databases   base: slack fails, electrical, clocks and power pass,
with clock_power_mw under 61.16 mW                                 clock_power_mw 20.93; revision: all four pass,
                                                                   clock_power_mw 21.75
equivalence on the trial base, frozen on the ECO trial             equivalence passes; frozen passes
scan shift through every chain on both                             passes on both
=================================================================  =====================================================

The routed repair's two new stops, each seen to fail once
---------------------------------------------------------

* The register stop: ``flow/eco_check.tcl`` run on r21's routed database and extraction as the
  repair stage's input (REGISTER_LIMIT 0.27) stopped with "STOP a register lies 0.297 ns from the
  mean at slow, over 0.270 ns" and wrote its report as eco_check_stopped.rpt, exit 1; on r22's
  routed database it passed (0.224 / 0.151 / 0.107 ns).
* The trim's 135 ps bound: in r23's routed repair (above) it refused sg13g2_buf_4 on both early
  lines, at 155 and 170 ps.

What is left
------------

* Setup at 9.709 ns: the crossbar's bank 1 gate and data registers, fed from the context table
  through the scheduler, fail by up to 0.635 ns within the west region. The gate copies' clock
  arrives about 0.7 ns before their launching register's (1.66 against 2.39 ns at slow on the
  worst path), where the review of the plan took about 0.45 ns; and the rounds' repair saw only a few of the failing endpoints,
  for a cause not found (above). The closing stage is shared with the first tree and was not
  changed here, since release 1.1 is built by it.
* By the plan's rule the 14 north-to-west misses laid at the roots allow one more routed trial,
  with the north line's rising stage kept out of the context table's part of the strip or the
  trunk nets routed ahead of the signal nets. It was not run: a trial takes about five hours from
  placement to sign-off, and the worst misses, within the west region, are not the roots'. Since
  the ECO rounds closed 9.346 ns on the same database with 165 changes, the closing stage's repair
  (above) is the first thing such a trial would need mended; it is shared with the first tree.
* The trunk nets broken in the routed repair (four nets at 0 to 23.5 fF on its extraction) made
  the repair stage's check read early roots; the closing rounds' fix routes the trunk
  again, which moved the north root back to 1.109 ns. The routed repair needs the same guard, and
  its check is not to be trusted on r23 until then.
* Clock tree pins over 150 ps at slow remain at the macro branch's column buffers (278 ps), eight
  upper buffer inputs and one trunk input, all driven by sg13g2_buf_16 or dont_touch, which the
  upsizing rule cannot mend.

The picture is ``make clock-picture`` of r23's final database: one line from each clock driver to
each load, with the trunk in red, region roots and trees in orange, gates and first cells in pink,
group drivers in purple, leaves in green and the macro branch in blue.

.. image:: r23_clock_nets.png
