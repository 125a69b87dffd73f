r32 and e08: build of the far-register split at the tree stage
==============================================================

r32 is the base revision and e08 its 107 MHz ECO revision, built from the RTL frozen at 10d2315
with two flow changes against release 1.2 (r29, e07): far registers get a driver near them at the
end of the tree stage, ahead of both leaf balances (b82b0e5), and the leaf balance counts a chain
ahead of an upper leaf driver for the leaves below it (c7dd51d). The repository was cloned fresh
at c7dd51d, ``build/`` was linked to an empty folder under ``/var/cache``, and ``make signoff
THREADS=12`` was started at 01:13 UTC. It built the base through its closing stage and GDS by
03:00, ran the base's recorded whole run, own checks and views beside the ECO rounds, finishing
stage, recorded run, own checks and views of the 107 MHz revision, and ended at 04:39 after
3 h 26 min, with an error from the base's sign-off (electrical) and from the own clock check of
each revision. No step was done by hand, and nothing was started again. Since the base failed
sign-off, r32 is not a release, and the release bars were not run.

Why release 1.2 missed
----------------------

On r29's databases (own dump of every clk_core register clock pin at slow, ``clock_pin_arrivals``
on the route stage's, the routed repair's and close3's extractions):

- After the routed repair, only registers below the repair's own split buffers lay more than
  0.3 ns after the mean: 26 on the repair's extraction, 31 on close3's; the 619 registers below
  the 174 new buffers averaged 0.149 ns after the mean, the worst 0.506 ns.
- Of the 174 groups, 173 were split for their distance from the leaf driver (300 um or more), which
  placement had already decided, and one for slew alone.
- The egress FIFO groups had read 0.05 to 0.15 ns before the mean on the route stage's extraction,
  so the repair's balance put a chain ahead of their leaf driver; the split then added the new
  buffer and the long wire into its input, up to 0.58 ns in all.
- Timed in the repair's own session after the split, with the new nets not yet routed, the new
  buffers' registers read up to 0.32 ns earlier than on the extraction after routing (from the
  leaf driver's input to the new buffer's input 0.157 against 0.374 ns on bank 0 slice 2's worst
  group), so a balance after the split in that session could not have seen them.

Trials r30 and r31
------------------

Both ran from r27's placement (which r29 shares and which r32's clean build reproduced byte for
byte), at 12 threads, to global route.

r30 (b82b0e5): the tree stage found the same 174 groups and 619 register clock pins as r29's
routed repair; it moved 111 leaf buffers whose registers all lay in one far group to them and gave
63 groups an sg13g2_buf_16. At global route no register lay more than 298 um from its leaf driver
(r29: 521 over 300 um, up to 1,060 um), but the registers spread 0.601 ns (0.367 ns after the mean,
r29 0.466 ns in all) where the balance had planned 0.219 ns. The late ones were bank 1's ungated
registers below ``clkbuf_4_2__f_clk_core_north_regs``, an upper buffer that also drives registers:
the balance gave it a chain of three and its leaf ``clkbuf_leaf_11`` one of two more.

r31 (c7dd51d): the balance now finds the leaf drivers above each leaf driver (70 of 2,216 have
one: upper buffers with registers of their own, and leaf buffers above a split group), takes
them from the top down and keeps a chain no longer than the shortest that a leaf below wants. The
balance planned 0.219 ns with 2,093 buffers (r30 1,482), and global route read the registers
within 0.207 ns of the mean at slow (min 2.813, mean 3.020, max 3.226 ns, spread 0.413 ns), with
setup -0.024 ns at slow (r29 -0.363 ns) and 56,422 cells. The build was started on that.

Base (r32)
----------

Synthesis to the balance stage equal r31's figures, and the tree stage's log reads::

   cts: far register groups: 63 given a buffer, 111 leaf drivers moved, 619 register clock pins

The route stage read setup -0.257 ns and hold -0.126 ns, with the registers 0.724 ns apart at slow
(r29 0.652 ns). The routed repair read::

   Stage eco, 16.6 min
   Routed stage before repair: setup -1.045 ns, hold -0.175 ns
   Electrical misses before repair 108
   Clock far register groups: 0 given a buffer, 0 leaf drivers moved, for 0 register clock pins over 135 ps at typical or 300 um from their driver
   Clock leaf balance: deviation from the mean 0.483 ns before, 0.305 ns planned, 2891 buffers
   Nets rerouted 7475
   Router violations 0
   Nets over the antenna ratio 0

No group needed a driver of its own on the route stage's extraction. The balance could not reach
its 0.22 ns goal: the latest registers (bank 0 slice 3's input stage, below the two tree-stage
buffers ``clkbuf_slew22978`` and ``clkbuf_slew22979``, 0.483 ns after the mean) cannot be made
earlier, and the chain rule keeps the drivers above them from being delayed. The closing stage
took three rounds::

   Input of close1, setup slow: WNS -1.258 ns, TNS -5.585 ns, 19 endpoints failing
   Input of close1, electrical: 21 slew, 28 capacitance, 0 fanout misses
   Changed by close1: 26 added, 32 resized, 14 moved, 0 removed, 50 rewired
   Input of close2, setup slow: WNS -0.242 ns, TNS -0.307 ns, 2 endpoints failing
   Changed by close2: 6 added, 12 resized, 7 moved, 0 removed, 25 rewired
   Input of close3, setup slow: WNS -0.006 ns, TNS -0.006 ns, 1 endpoints failing
   Changed by close3: 1 added, 8 resized, 5 moved, 0 removed, 7 rewired
   Routed close3, setup slow: WNS 0.104 ns, TNS 0.000 ns, 0 endpoints failing
   Routed close3, hold fast: WNS 0.052 ns, TNS 0.000 ns, 0 endpoints failing
   Routed close3, electrical: 4 slew, 1 capacitance, 0 fanout misses

The electrical misses left are against the flow's limits, 2% below the library's (specification
section Electrical margin); sign-off's electrical check reads the library's. The final database
has 61,144 standard cells (r29 60,258) and an area of 1,261,110 um2.

Of the 61,144 cells, 3,078 are hold buffers (r29 3,003) and 8,137 drive clock nets (r29 7,163):
4,984 balance buffers (2,093 from the balance stage and 2,891 from the routed repair; r29 3,899),
63 far-group buffers (r29 174), 159 clock gates and 2,931 others (tree buffers, region roots,
macro branch and delay cells), by ``scripts/stage_cells.tcl`` and an own count of the drivers of
clock nets on the final database.

Clock tree on close3's extraction (the finishing stage's report; the own clock check below reads
the same)::

   clock    corner   sinks      min     mean      max   spread
   clk_core slow     10218    2.949    3.215    3.558    0.609
   clk_core typ      10218    1.912    2.051    2.256    0.344
   clk_core fast     10218    1.284    1.399    1.568    0.283

The registers lie within 0.343 ns of the mean at slow, 0.205 ns at typical and 0.169 ns at fast
(r29: 0.506, 0.347, 0.267 ns). Four registers lie more than 0.3 ns after the mean at slow, all in
bank 0 slice 3's input stage below ``clkbuf_slew22978`` (0.343 ns) and ``clkbuf_slew22979``
(0.332 ns); the next is 0.264 ns. Their path (own trace at the route stage's extraction): the
slice's clock gate ``u_in_gate`` drives its subtree's first buffer 520 um away (gate input to
output 0.666 ns at slow on the extraction against 0.436 ns on the global route estimate),
``clkbuf_3_5__f`` drives 680 um to the group, and the balance stage had put an sg13g2_buf_2
(``clkbuf_balance_388``, 0.243 ns) ahead of the group's buffer, since at global route the group
looked early.

Setup endpoints at the slow corner, func mode (``scripts/endpoint_slack.tcl``, as ``make
endpoint-slack`` runs it, on the final database and close3's extraction)::

   slack (ns)       9.709 ns        9.346 ns
                    r29    r32      r29    r32
   below 0            0      0       39     67
   0 to 0.1           0      0       74     47
   0.1 to 0.2         7      2       85     67
   0.2 to 0.35       26     58      130    122
   worst slack   +0.124 +0.104   -0.239 -0.259
   TNS            0.000  0.000   -2.948 -4.564

Sign-off on the base
--------------------

The base's recorded run (``signoff run signoff/corvus_rpe.toml -j 12 --record``, started by the
make at 03:01) failed one check::

   FAIL  electrical   11 of 19 items passed, 291 s
         fail slew/func/slow_1p08V_125C: 3 pins over; worst g_bank[1].u_bank/place18752/A 2.538 ns (at most 2.507), ANTENNA_397/A 2.538 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst wire26460/X 397.2 fF (at most 300)
         (the same pins fail at typical and fast for capacitance, and in shift mode)
   PASS  slack        39 of 39 items passed, 295 s
   PASS  clocks       16 of 16 items passed, 746 s
   PASS  power        4 of 4 items passed, 522 s
   PASS  ir           2 of 2 items passed, 720 s
   PASS  lvs          10 of 10 items passed, 901 s
   PASS  drc          3 of 3 items passed, 3140 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL corvus_rpe (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

These are the closing stage's last misses: its third round mended the two capacitance misses of
its input (``wire26456`` at 0.42 pF and ``wire26459`` at 0.39 pF) and its own new routes left
``wire26460`` at 0.40 pF, with its loads slewing over the limit; with three rounds there was no
round left to mend them. Everything else passes: setup +0.104 ns at slow
(``g_ingress[1].u_ingress/start_die[2]`` to ``g_ingress[0].u_ingress/tail_valid``), hold
+0.052 ns at fast; register clock pins 86.96 ps at most at typical, 0 of 10,310 over 150 ps; port
registers within 0.162 ns of the mean at slow; power 246.13 mW on the workload, 59.89 mW of it in
the clock network (r29 244.39 and 58.24 mW); IR drop 1.87 mV (0.16%) on VDD and 1.55 mV (0.13%)
on VSS. The run wrote its figures to the clone's ``runs/signoff.csv``; the repository keeps r29's
and e07's, the last recorded runs that passed.

Own checks on the base (``make own-checks``, run by the make after sign-off): scan shift (16
chains, 0 wrong bits), four-state, latency (8 and 5 cycles at worst), netlist figures (fold_rate
3.847 to 3.873 and egress_rate 1.000 on the synthesized and final netlists), utilization
(55.97%) and TopMetal2 pass. The clock check fails at slow only::

   clk_core registers slow    10218    2.949    3.215    3.558    0.609     0.343
   clk_core registers typ     10218    1.912    2.051    2.256    0.344     0.205
   clk_core registers fast    10218    1.284    1.399    1.568    0.283     0.169
   clock_skew: FAIL clk_core register arrival 0.343 ns from the mean at slow, over the limit of 0.300 ns

with the macro branch 1.361 ns before the mean register at slow (r29 1.274 ns).

Trial r33: a fourth closing round
---------------------------------

On r32's close3 database and extraction, ``flow/close.tcl`` ran as a fourth round (4 threads): its
electrical repair resized one cell, it rerouted two nets, and on its own extraction
(``flow/close_report.tcl``)::

   Routed close4, setup slow: WNS 0.104 ns, TNS 0.000 ns, 0 endpoints failing
   Routed close4, hold fast: WNS 0.052 ns, TNS 0.000 ns, 0 endpoints failing
   Routed close4, electrical: 0 slew, 0 capacitance, 0 fanout misses

So the flow's closing stage has four rounds from the next commit; a round whose input has no miss
passes it on unchanged. Sign-off was not run on r33.

Trial r34: the routed balance takes chains out ahead of late leaves
-------------------------------------------------------------------

At 88e121e the routed repair's balance first removed cells of the balance chain directly ahead of
a leaf whose registers lay more than 0.22 ns after the mean, one for each 0.139 ns of the excess.
On r32's route stage (6 threads; a first try failed ``check_placement`` on 89 overlaps, since new
cells took the removed cells' names and stayed locked, which the commit mends)::

   Clock leaf balance: deviation from the mean 0.483 ns before, 0.208 ns planned, 1211 buffers added, 89 chain cells of late leaves removed
   Nets rerouted 5309

On the stage's own extraction the registers lay up to 0.354 ns from the mean at slow and 0.236 ns
at typical (r32's routed repair: 0.344 and 0.205 ns). ``clkbuf_balance_388`` was gone, but the
two registers below ``clkbuf_slew22978`` still arrived latest: the fewer buffers lowered the mean
by 0.09 ns, and once their feed was merged and routed again the feed read 0.185 ns where the
session had planned on less. The change was reverted (0fbf582); it would save 1,680 balance
buffers.

What holds the arrivals up
--------------------------

On r32's final database (own trace and a table of every clock gate at slow on close3's
extraction), the late registers all lie below clock gates whose output net is long. The 159
``sg13g2_slgcp_1`` gates take 0.194 to 0.712 ns from CLK to GCLK at slow (median 0.328 ns), in step
with the length of their output net: under 20 um for the fastest, 500 to 565 um for the seven
slowest (six context table entry gates and bank 0 slice 3's input gate). The gate's single drive
makes that wire slow, and the global route estimate reads it short (0.436 against 0.666 ns for
bank 0 slice 3's input gate), so the balance stage plans on arrivals that routing makes later.
Trial r35 (d04aaa4, from r32's placement, 8 threads) moved each gate whose output reached more
than 200 um to the load nearest its loads' centre once the tree was built, so that its clock input
and enable wires took the distance: 75 gates moved, the tree stage read the registers spread
0.976 ns at slow (r32 0.534 ns), the balance added 3,999 buffers (r32 2,093) to plan 0.216 ns, and
the global route stage stopped: its repair met the moved gates' enables at -0.890 ns (a context
table entry gate) and the route overflowed (GRT-0229). It was reverted (6a37b38). The enable
paths are among the worst setup paths, so a gate can only move as far as its enable allows.

Trial r36 (c9350d9, from r32's placement, 12 threads) gave each gate whose output reached more
than 200 um an sg13g2_buf_16 beside it, driving the net in its place: 75 gates buffered, setup at
the tree stage +0.177 ns (r32 +0.173), the balance added 3,228 buffers (r32 2,093) to plan
0.210 ns, and global route read the registers spread 0.515 ns at slow (r32 0.413 ns) and setup
-2.242 ns, TNS -13.146 ns (r32 -0.024 ns), worst from bank 1's ``flush_valid`` to the egress
output registers. It was stopped there and reverted (58466fb); why that data path lost 2.2 ns was
not traced.

ECO revision (e08)
------------------

The four rounds ran on r32's final database at 9.346 ns, against a limit of 1,834 changes (3% of
its 61,144 standard cells)::

   Input of round1, setup slow: WNS -0.259 ns, TNS -4.564 ns, 67 endpoints failing
   Input of round1, electrical: 4 slew, 1 capacitance, 0 fanout misses
   Changed by round1: 321 added, 99 resized, 57 moved, 0 removed, 371 rewired
   Input of round2, setup slow: WNS 0.054 ns, TNS 0.000 ns, 0 endpoints failing
   Input of round2, hold fast: WNS 0.095 ns, TNS 0.000 ns, 0 endpoints failing
   Changed by round2: 15 added, 0 resized, 0 moved, 0 removed, 17 rewired
   Input of round3, setup slow: WNS 0.100 ns, TNS 0.000 ns, 0 endpoints failing
   Changed by round3: nothing, so the input is passed on without routing
   Changed by round4: nothing, so the input is passed on without routing
   eco: after routing, 337 added, 99 resized, 57 moved, 0 removed against the base, 493 of 1834

The first round also mended the base's electrical misses. Sign-off (``signoff run
signoff/corvus_rpe_eco.toml -j 12 --record``, beside the base's run)::

   PASS  electrical   19 of 19 items passed, 259 s
   PASS  slack        39 of 39 items passed, 263 s
   PASS  frozen       8 of 8 items passed, 265 s
   PASS  lvs          10 of 10 items passed, 880 s
   PASS  drc          3 of 3 items passed, 3029 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS corvus_rpe_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +0.100 ns at 9.346 ns (``u_context/slot_state_flat[27]`` to the enable of the crossbar's
bank 3 clock gate), hold +0.096 ns at fast; the goals item counts 492 cells changed, 0.805% (at
most 3); 61,481 standard cells. The clock pins read 86.89 ps at most at typical. Power on the
workload at 9.346 ns is 255.87 mW, 62.21 mW of it in the clock network; IR drop 1.93 mV (0.16%) on
VDD and 1.61 mV (0.13%) on VSS. Own checks (``make own-checks-eco``): scan shift, four-state,
latency, netlist figures (fold_rate 3.847 to 3.873, egress_rate 1.000), utilization, TopMetal2
and the grid comparison (equal on 8 layers) pass; the clock check fails at 0.342 ns at slow
(0.204 ns at typical, 0.168 ns at fast). The views of both revisions were written by the make.

Release bars
------------

Not run: the base failed sign-off, so neither revision is a release. For the record of release
1.2's bars (r29 record): the release runs' DRC took about 900 s against about 3,080 s in the
recorded runs because, as their DRC item's own note says, "the kit's extra rules were not run:
this is a release of over 10,000 cells" (590 KLayout rules against 862).

Changes from release 1.2 and release 1.1
----------------------------------------

=====================================================  ======================  ======================  ======================
figure                                                 release 1.1 (r19, e04)  release 1.2 (r29, e07)  r32, e08
=====================================================  ======================  ======================  ======================
sign-off, base / revision                              PASS / PASS             PASS / PASS             FAIL (electrical) / PASS
checks passed, base / revision                         29 / 30                 29 / 30                 28 / 30
built by                                               one clean make          steps in one folder     one clean make
standard cells, base / revision                        61,827 / 62,347         60,258 / 60,640         61,144 / 61,481
cells changed by the ECO (sign-off's count)            683 (1.10%)             549 (0.91%)             492 (0.80%)
cells that drive clock nets                            8,620                   7,163                   8,137
balance buffers                                        5,522                   3,899                   4,984
hold buffers in the base                               3,406                   3,003                   3,078
mean register insertion at slow                        3.549 ns                3.131 ns                3.215 ns
register arrivals, largest deviation at slow           0.340 ns                0.506 ns                0.343 ns
same at typical / fast                                 0.233 / 0.189 ns        0.347 / 0.267 ns        0.205 / 0.169 ns
register clock pin slew at typical                     124 ps                  87 ps                   87 ps
macro branch before the mean register at slow          1.18 ns                 1.274 ns                1.361 ns
setup WNS at 9.709 ns, base                            +0.100 ns               +0.124 ns               +0.104 ns
endpoints failing at 9.346 ns on the base, worst       43, -0.263 ns           39, -0.239 ns           67, -0.259 ns
setup WNS at 9.346 ns, revision                        +0.115 ns               +0.142 ns               +0.100 ns
hold WNS, base / revision                              +0.052 / +0.100 ns      +0.051 / +0.100 ns      +0.052 / +0.096 ns
power, base / revision                                 247.59 / 257.53 mW      244.39 / 254.14 mW      246.13 / 255.87 mW
clock network power, base / revision                   61.16 / 63.54 mW        58.24 / 60.52 mW        59.89 / 62.21 mW
IR drop on VDD, base / revision                        0.14% / 0.15%           0.17% / 0.18%           0.16% / 0.16%
=====================================================  ======================  ======================  ======================

``runs/r32_final.png`` is the finishing stage's ``final_full.png`` of r32, reduced with
``convert -resize 720x -colors 64``.
