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

The routed repair then read the registers at 0.382 ns from their mean and planned 0.218 ns, with
2,682 balance buffers (r19: 0.416, 0.337 and 3,277), and rerouted 6,726 nets with no router
violation. The closing stage took three rounds::

   Input of close1, setup slow: WNS -1.617 ns, TNS -48.533 ns, 106 endpoints failing
   Input of close1, electrical: 57 slew, 39 capacitance, 0 fanout misses
   Changed by close1: 47 added, 56 resized, 27 moved, 0 removed, 93 rewired
   Input of close2, setup slow: WNS 0.176 ns, TNS 0.000 ns, 0 endpoints failing
   Changed by close2: 9 added, 3 resized, 3 moved, 0 removed, 25 rewired
   Input of close3, setup slow: WNS -0.162 ns, TNS -0.308 ns, 3 endpoints failing
   Changed by close3: 2 added, 8 resized, 4 moved, 0 removed, 11 rewired
   Routed close3, setup slow: WNS 0.175 ns, TNS 0.000 ns, 0 endpoints failing
   Routed close3, hold fast: WNS 0.048 ns, TNS 0.000 ns, 0 endpoints failing
   Routed close3, electrical: 0 slew, 1 capacitance, 0 fanout misses

All 106 misses at close1's input were egress data paths behind the bank flush valids, whose worst
net (a nand2 driving 0.524 pF with 2.56 ns of slew) the first round's electrical repair mended.
The one capacitance miss left is inside the 2% margin (u_egress/place16588, 0.30 against
0.29 pF less the margin); sign-off's electrical check passed. The final database has 59,843
standard cells (r19 61,827), 2,815 of them hold buffers (r19 3,406) and 7,010 driving clock nets
(r19 8,620: 159 gates, 3 region roots, 3 macro branch buffers, 5 delay cells, 3,899 balance
buffers, 2,941 others).

Setup endpoints at the slow corner, func mode (``make endpoint-slack`` on the final database and
close3's extraction)::

   slack (ns)       9.709 ns        9.346 ns
                    r19    r27      r19    r27
   below 0            0      0       43     30
   0 to 0.1           0      0       85     62
   0.1 to 0.2        11      2      122     72
   0.2 to 0.35       28     20      192    110
   worst slack   +0.100 +0.175   -0.263 -0.188
   TNS            0.000  0.000   -4.215 -1.772

Clock tree on close3's extraction (``make clock-leaves``)::

   slow: 10218 clk_core registers, mean 3.120 ns, 22 over 0.25 ns above it, 16 over 0.30 ns
     north       2011   3.011   3.152   3.597
     south       2448   2.971   3.112   3.471
     west        5759   2.991   3.112   3.369
   register clock          10310 0.221 / 0.179 / 0.150, over 0.150: 59 / 12 / 0

So the registers lie up to 0.477 ns from their mean at slow (r19 0.340 ns), with a mean insertion
of 3.120 ns against 3.549. The late registers are below two clock gates of bank 0's input stage
and the egress FIFO's.

Sign-off on the base
--------------------

``signoff run signoff/corvus_rpe.toml -j 12 --record``, started by the make at 17:17, passed every
check up to LVS but one::

   PASS  electrical   19 of 19 items passed, 333 s
   PASS  slack        39 of 39 items passed, 340 s
   PASS  power        4 of 4 items passed, 703 s
   FAIL  clocks       14 of 16 items passed, 821 s
           fail slew/func/typ_1p20V_25C: 179.49 ps (at most 150), u_egress/g_entry[3].entry[123]$_DFF_P_/CLK; 12 of 10310 pins over
           fail slew/shift/typ_1p20V_25C: 179.49 ps (at most 150), u_egress/g_entry[3].entry[123]$_DFF_P_/CLK; 12 of 10310 pins over
   PASS  ir           2 of 2 items passed, 903 s
   PASS  lvs          10 of 10 items passed, 1109 s

The twelve pins are registers of the egress FIFO's entries 2 and 3 in the east strip at y = 1591 to
1712 um. Their leaf buffers (clkbuf_5_27__f and clkbuf_5_29__f of those entries' trees) stand in
the lower channel's east end at y = 790 um, up to 0.9 mm away, and one of the two nets also carries
four antenna diodes. The routed repair gives the clock pins of a net a buffer of their own where
their slew is over 135 ps at typical on its own extraction. It did so on 21 nets, 5 of them in
entries 2 and 3, but not on these two, so they were under 135 ps there and rose to 179 ps through
the closing rounds. Which change raised them was not traced. So the base is not signed off, and
the miss stands in ``signoff/pending``.

The rest of the base's run, after LVS::

   PASS  drc          3 of 3 items passed, 3488 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL corvus_rpe (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

=====  =====  =====  ========  ==================================================================
mode   check  corner slack     path
=====  =====  =====  ========  ==================================================================
func   setup  slow   +0.175    ``g_bank[1].u_bank/flush_valid`` to ``u_egress/egr_tdata[55]``
func   hold   fast   +0.048    ``u_egress/g_entry[0].entry[124]`` to ``g_entry[5].entry[124]`` (scan neighbours)
shift  setup  slow   +16.240   egr_tready to ``u_egress/egr_tdata[3]``
shift  hold   fast   +0.048    as in func
=====  =====  =====  ========  ==================================================================

Power on the workload is 243.47 mW, of which the clock network takes 57.53 mW
(``clock_power_mw``; r19 247.59 and 61.16 mW). IR drop is 1.96 mV (0.16%) on VDD and 1.58 mV
(0.13%) on VSS. Port registers lie within 0.195 ns of the mean at slow (at most 0.5).

Own checks on the base (``make own-checks``, run by the make after sign-off): scan shift (16
chains, longest 682, 0 wrong bits), four-state, latency (8 and 5 cycles at worst), netlist
figures (fold_rate 3.847 to 3.873 and egress_rate 1.000 on the synthesized and final netlists),
utilization (55.97%) and TopMetal2 pass. The clock check fails::

   clock_skew: FAIL clk_core register arrival 0.477 ns from the mean at slow, over the limit of 0.300 ns
   clock_skew: FAIL clk_core register arrival 0.327 ns from the mean at typ, over the limit of 0.300 ns

with the macro branch 1.269 ns before the mean register at slow.

``runs/r27_final.png`` is the finishing stage's ``final_full.png`` of r27, reduced with
``convert -resize 720x -colors 64``.

ECO revision (e06)
------------------

The four rounds ran on r27's final database at 9.346 ns, against a limit of 1,795 changes (3% of
its 59,843 standard cells)::

   Input of round1, setup slow: WNS -0.188 ns, TNS -1.772 ns, 30 endpoints failing
   Changed by round1: 281 added, 147 resized, 61 moved, 0 removed, 347 rewired
   Input of round2, setup slow: WNS 0.128 ns, TNS 0.000 ns, 0 endpoints failing
   Changed by round2: 20 added, 1 resized, 1 moved, 0 removed, 20 rewired
   Changed by round3: nothing, so the input is passed on without routing
   Changed by round4: nothing, so the input is passed on without routing
   eco: after the earlier rounds, 305 added, 148 resized, 62 moved, 0 removed against the base, 515 of 1795

Round 1 closed setup, round 2 put buffers on hold paths under the round's margin, and rounds 3
and 4 found nothing to change. Sign-off (``signoff run signoff/corvus_rpe_eco.toml -j 12
--record``, beside the base's run)::

   PASS  frozen       8 of 8 items passed, 302 s
   PASS  electrical   19 of 19 items passed, 413 s
   PASS  slack        39 of 39 items passed, 416 s
   FAIL  clocks       14 of 16 items passed, 743 s
           fail slew/func/typ_1p20V_25C: 180.95 ps (at most 150), u_egress/g_entry[3].entry[123]$_DFF_P_/CLK; 12 of 10310 pins over
           fail slew/shift/typ_1p20V_25C: 180.95 ps (at most 150), u_egress/g_entry[3].entry[123]$_DFF_P_/CLK; 12 of 10310 pins over
   PASS  ir           2 of 2 items passed, 773 s
   PASS  lvs          10 of 10 items passed, 1058 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL corvus_rpe_eco (not signed off): 29 passed; failed: clocks; not applicable: rebuilt, levels, faults, record

Setup +0.128 ns at 9.346 ns (``u_context/slot_state_flat[27]`` to the enable of the crossbar's bank 3
clock gate), hold +0.086 ns at fast; sign-off's goal counts 511 changed cells (0.85%). Power on the
workload at 9.346 ns is 253.13 mW, 59.77 mW of it in the clock network; IR drop 2.03 mV (0.17%)
on VDD and 1.64 mV (0.14%) on VSS. The clock pins are the base's, since the tree is frozen. Own
checks (``make own-checks-eco``): scan shift, four-state, latency, netlist figures (fold_rate
3.847 to 3.873, egress_rate 1.000), utilization, TopMetal2 and the grid comparison (equal on 8
layers) pass; the clock check fails at 0.478 ns at slow and 0.328 ns at typical.

Changes from release 1.1
------------------------

=====================================================  ===================  ===================
figure                                                 release 1.1          r27, e06
=====================================================  ===================  ===================
sign-off, base / revision                              PASS / PASS          FAIL / FAIL (clocks)
checks passed, base / revision                         29 / 30              28 / 29
standard cells, base / revision                        61,827 / 62,347      59,843 / 60,148
cells changed by the ECO (sign-off's count)            683 (1.10%)          511 (0.85%)
cells that drive clock nets                            8,620                7,010
hold buffers in the base                               3,406                2,815
mean register insertion at slow                        3.549 ns             3.120 ns
register arrivals, largest deviation at slow           0.340 ns             0.477 ns
register clock pin slew at typical                     124 ps               179 ps (12 pins over 150)
setup WNS at 9.709 ns, base                            +0.100 ns            +0.175 ns
endpoints failing at 9.346 ns on the base, worst       43, -0.263 ns        30, -0.188 ns
setup WNS at 9.346 ns, revision                        +0.115 ns            +0.128 ns
hold WNS, base / revision                              +0.052 / +0.100 ns   +0.048 / +0.086 ns
power, base / revision                                 247.59 / 257.53 mW   243.47 / 253.13 mW
clock network power, base / revision                   61.16 / 63.54 mW     57.53 / 59.77 mW
IR drop on VDD, base / revision                        0.14% / 0.15%        0.16% / 0.17%
=====================================================  ===================  ===================

The release bars (``make release``) were not run, since neither revision passes. Both revisions'
views were written by their ``make views`` steps after the own checks. The revision's step first
ran rounds 3 and 4 again, because a round that changes nothing passed its input on with its
input's older date (mended in 761894b). Both passed their inputs on again, and their copies kept
the old date, so the final database and GDS that sign-off had read (18:00) were not rebuilt, and
the views were written from them. The make ended at 19:13 with an error from the own clock check
of each revision and from nothing else. ``runs/signoff.csv`` is the record of the two recorded
runs.
