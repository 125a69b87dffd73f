r40 and e10: clean build of the routed repair's late-leaf change
================================================================

r40 is the base revision and e10 its 107 MHz ECO revision, built from the RTL frozen at 10d2315
with the routed repair's late-leaf change (4ab9750) and the ECO rounds' setup repair in rounds 3
to 5 (cab733a). Before them, trials r37 and r38 judged the change on r32's route stage, and a first
clean build at 4ab9750 (r39, e09) passed sign-off on the base and failed it on the 107 MHz
revision.

Cause
-----

In r32 (record r32) four registers of bank 0 slice 3's input stage lay 0.33 to 0.34 ns after the
mean at slow. They hang on two far-group buffers of the tree stage (``clkbuf_slew22978`` and
``clkbuf_slew22979``), fed over up to 680 um from ``clkbuf_3_5__f``, behind the slice's clock gate
``u_in_gate``, whose single output drives a 517 um net that the global route estimate reads
0.23 ns short (0.436 against 0.666 ns from gate input to output at slow). On the route stage's
extraction the slice's leaves lay 0.40 to 0.48 ns after the mean, below chains that the global
route balance had given them, and the routed balance could only add delay elsewhere. Its chain
rule also kept it from delaying a driver that has a late leaf below it, so the early registers
beside such a driver stayed early.

Commit 4ab9750 changes the routed repair (``flow/eco.tcl``, ``flow/clock_balance.tcl``), ahead of
its balance:

- ``merge_late_leaves``: a far-group buffer whose registers arrive more than 0.22 ns after the mean
  at slow hands its register clock pins to the nearest leaf driver behind the same clock gate that
  arrives at least 0.05 ns earlier, within 300 um and 8 loads, and is removed with the chain cells
  that fed only it;
- ``upsize_late_chains``: each chain cell directly ahead of a leaf driver whose registers arrive
  more than 0.22 ns after the mean becomes an sg13g2_buf_8;
- ``balance_clock_leaves`` may put a chain after a driver that has leaf drivers below it, driving
  that driver's own registers only, and adds at most 3,000 cells.

Trials r37 and r38
------------------

Both ran the routed repair alone on r32's route stage and its extraction (the clean build's
``route.odb``), at 12 threads, and were read by the own clock check's script on the stage's own
extraction after its incremental route.

r37 had the upsizing and the chains after drivers, without the merge: 162 chain cells upsized to
sg13g2_buf_8, 2,927 balance cells added to plan 0.262 ns, and the registers 0.318 ns from the mean
at slow, 0.207 ns at typical and 0.168 ns at fast on the stage's extraction. 46 of the 2,927 chain
cells went after a driver, and the stage ended with 61,132 cells.

r38 ran the code of 4ab9750. Its report read as r40's below (3 far-group buffers merged, 5 clock
pins moved, 7 cells removed; 158 chain cells upsized; 2,121 balance cells to plan 0.212 ns; 0
router violations), and the registers lay 0.293 ns from the mean at slow, 0.243 ns at typical and
0.226 ns at fast on the stage's extraction.

The three buffers merged were ``clkbuf_slew22978`` (into ``clkbuf_3_4__f`` of bank 0 slice 3's
``in_clk``, 153 um away), ``clkbuf_slew22979`` (into ``clkbuf_3_7__f`` of the same gate, 59 um)
and ``clkbuf_slew22976`` (into ``clkbuf_3_6__f`` of bank 0 slice 2's ``read_clk``, 133 um). 41 of
the 2,121 chain cells went after a driver, and the stage ended with 60,128 cells. The slow corner
came within the limit, while typical and fast rose (r32 0.205 and 0.168 ns): the balance plans at
slow only, and its chain cells read 0.131 ns each on average at slow after routing against the
0.139 ns it plans on, so the mean lay 0.038 ns under its target. The closing stage, the finishing
stage, the ECO revision and sign-off were not run on either trial.

First clean build at 4ab9750 (r39, e09)
---------------------------------------

The repository was cloned fresh at 4ab9750, ``build/`` linked to an empty folder under
``/var/cache``, and ``make signoff THREADS=12`` started at 06:57 UTC. Its synthesis, placement,
tree, balance and route stages were byte for byte r32's, and its routed repair r38's. The machine
stopped at about 10:30 while the ECO revision's DRC ran, and the build folder did not outlive it;
the figures below were read from the run's logs and reports while it ran.

The closing stage's inputs read setup at slow of -1.220 ns (11 endpoints failing, egress data
registers) for close1, -0.335 ns for close2, -0.033 ns for close3 and +0.075 ns for close4, which
found no miss and passed its input on.

The base ended with setup +0.075 ns at slow, hold +0.050 ns at fast, no electrical miss in the
flow's count, 60,207 standard cells (2,913 hold buffers) and 1,253,574 um2. The own clock check on
close4's extraction passed: clk_core registers 3.008 / 3.160 / 3.451 ns (min / mean / max) at
slow, 0.291 ns from the mean at slow, 0.243 ns at typical and 0.226 ns at fast, with the macro
branch 1.306 ns before the mean register at slow. Sign-off on the base read ``SIGNOFF PASS
corvus_rpe`` with 29 checks (electrical 19 of 19, slack 39 of 39, DRC 3 of 3 in 3,128 s, LVS,
IR, power, clocks).

At 9.346 ns the base failed 118 endpoints, worst -0.288 ns, TNS -9.998 ns (r32: 67, -0.259 ns).
The four ECO rounds ran against a limit of 1,806 changes. Their inputs read setup at slow of
-0.288 ns (118 endpoints failing) for round 1, +0.088 ns for round 2, -0.039 ns (3 failing) for
round 3 and -0.017 ns (1 failing, ``u_egress`` ``egr_tdata[93]``) for round 4; the rounds changed
460 cells of the base (327 added, 87 resized, 46 moved).

Round 2's setup repair, with 0.1 ns of margin, had planned its changes without wires, and their
routes took three egress endpoints below zero. Round 3 sizes only the slow stages on failing
paths and round 4 only drivers and hold, so neither repaired setup. Sign-off's slack check on the
result of round 4's routes failed one of its 39 items: setup in func mode at slow, -0.088 ns from
``egr_tready`` to the D pin of ``u_egress`` ``egr_tdata[93]``, with 2 of 21,581 endpoints failing
by 0.1105 ns in all.

Electrical and frozen passed; the machine stopped during its DRC, so LVS, DRC, the own checks and
the views of e09 were not finished. Commit cab733a gives rounds 3 and 4 a setup repair with round
2's margin of 0.1 ns, a hold repair that first keeps setup above that margin, and a fifth round
that runs round 4's script; from round 3 on a round whose input has no miss changes nothing.
Rounds 1 and 2 and the base flow are unchanged.

Build r40 and e10
-----------------

The repository was cloned fresh at 6e79a93, ``build/`` linked to an empty folder under
``/var/cache``, and ``make signoff THREADS=12`` started at 15:10 UTC on a new machine. It built the
base through its closing stage and GDS by about 17:00, ran the base's recorded sign-off run, own
checks and views beside the ECO rounds, and the revision's finishing stage, recorded run, own checks
and views, and ended at 19:03 after 3 h 53 min with no error from make. No step was done by hand,
and nothing was started again. The base repeated every figure of r39 that was read (the routed
repair's lines, the four closing rounds, the final report and the own clock check)::

   Clock far-group buffers over 0.22 ns after the mean at slow merged into a leaf of their gate: 3, 5 clock pins moved, 7 cells removed
   Clock chain cells ahead of leaves over 0.22 ns after the mean at slow upsized to sg13g2_buf_8: 158
   Clock leaf balance: deviation from the mean 0.343 ns before, 0.212 ns planned, 2121 buffers
   Router violations 0
   Input of close1, setup slow: WNS -1.220 ns, TNS -4.798 ns, 11 endpoints failing
   Changed by close1: 49 added, 38 resized, 20 moved, 0 removed, 76 rewired
   Input of close2, setup slow: WNS -0.335 ns, TNS -0.414 ns, 2 endpoints failing
   Changed by close2: 6 added, 11 resized, 8 moved, 0 removed, 27 rewired
   Input of close3, setup slow: WNS -0.033 ns, TNS -0.033 ns, 1 endpoints failing
   Changed by close3: 2 added, 5 resized, 2 moved, 0 removed, 8 rewired
   Input of close4, setup slow: WNS 0.075 ns, TNS 0.000 ns, 0 endpoints failing
   No miss on the input's extraction, so the database is passed on unchanged

The routed repair's "0.343 ns before" is read after the merge and the upsizing (r32's stage read
0.483 ns before its balance). The final database has 60,207 standard cells (r32 61,144), of
which 2,913 are hold buffers (r32 3,078), 4,210 balance buffers (2,093 from the balance stage and
2,121 from the routed repair, less the 4 chain cells that the merge removed; r32 4,984), 159 clock
gates, and 7,360 drive clock nets (r32 8,137), by ``make stage-cells`` and an own count of the
drivers of clock nets on the final database.

Own clock check on the base (``scripts/clock_skew.tcl``, run by ``make own-checks`` on close4's
extraction)::

   clk_core registers slow    10218    3.008    3.160    3.451    0.443     0.291
   clk_core registers typ     10218    1.898    2.015    2.258    0.360     0.243
   clk_core registers fast    10218    1.265    1.375    1.601    0.336     0.226
   clock_skew: PASS register arrivals within 0.3 ns of their mean at every corner

with the macro branch 1.306 ns before the mean register at slow, 0.828 ns at typical and 0.570 ns
at fast (r32 1.361 ns at slow).

Setup endpoints at the slow corner, func mode (``make endpoint-slack`` on the final database and
close4's extraction)::

   slack (ns)       9.709 ns        9.346 ns
                    r32    r40      r32    r40
   below 0            0      0       67    118
   0 to 0.1           0      1       47     77
   0.1 to 0.2         2     12       67     45
   0.2 to 0.35       58     98      122    129
   worst slack   +0.104 +0.075   -0.259 -0.288
   TNS            0.000  0.000   -4.564 -9.998

Sign-off on the base (``signoff run signoff/corvus_rpe.toml -j 12 --record``)::

   PASS  electrical   19 of 19 items passed, 323 s
   PASS  slack        39 of 39 items passed, 326 s
   PASS  clocks       16 of 16 items passed, 753 s
   PASS  power        4 of 4 items passed, 670 s
   PASS  ir           2 of 2 items passed, 850 s
   PASS  lvs          10 of 10 items passed, 1121 s
   PASS  drc          3 of 3 items passed, 3590 s
   SIGNOFF PASS corvus_rpe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.075 ns at slow (``u_context/slot_state_flat[7]`` to ``u_xbar/g_bank[3].data[45]``), hold
+0.052 ns at fast; register clock pins 136.41 ps at most at typical
(``u_egress/g_entry[0].entry[31]``), 0 of 10,310 over 150 ps; port registers within 0.177 ns of
the mean at slow; worst capacitance 289.4 fF against 300 fF (``u_egress/place16661``); power
245.28 mW on the workload, 59.21 mW of it in the clock network; IR drop 1.88 mV (0.16%) on VDD and
1.53 mV (0.13%) on VSS. Own checks on the base: scan shift (16 chains, longest 682), four-state,
latency (8 and 5 cycles at worst), netlist figures (fold_rate 3.847 to 3.873, egress_rate 1.000
on the synthesized and final netlists), utilization (55.97%), clock and TopMetal2 pass.

The clock pin slew rose from r32's 87 ps. The worst pin hangs on ``clkbuf_balance_4196``, an
sg13g2_buf_2 at the end of a chain that the routed balance put after the leaf driver
``clkbuf_5_7__f_u_egress/g_entry[0].entry_clk`` (which also drives a far-group buffer below it):
it drives that driver's two own registers, 233 um apart, with 0.06 pF of wire (own trace on the
final database and close4's extraction). A chain after a driver ends in the balance's sg13g2_buf_2
wherever the driver's registers lie; it stays under sign-off's 150 ps here, but it is over the
135 ps at typical that the routed repair's grouping aims at.

ECO revision (e10)
------------------

The rounds ran on r40's final database at 9.346 ns, against a limit of 1,806 changes (3% of its
60,207 standard cells)::

   Input of round1, setup slow: WNS -0.288 ns, TNS -9.998 ns, 118 endpoints failing
   Changed by round1: 296 added, 86 resized, 45 moved, 0 removed, 339 rewired
   repair_timing -setup -setup_margin 0.3 -skip_buffer_removal -max_buffer_percent 1.200 stopped: RSZ-0074
   Input of round2, setup slow: WNS 0.088 ns, TNS 0.000 ns, 0 endpoints failing
   Changed by round2: 20 added, 0 resized, 0 moved, 0 removed, 34 rewired
   Input of round3, setup slow: WNS -0.039 ns, TNS -0.070 ns, 3 endpoints failing
   Changed by round3: 0 added, 2 resized, 1 moved, 0 removed, 1 rewired
   repair_timing -setup -setup_margin 0.1 -skip_buffer_removal -max_buffer_percent 0.891 stopped: RSZ-0074
   Input of round4, setup slow: WNS 0.110 ns, TNS 0.000 ns, 0 endpoints failing
   Changed by round4: nothing, so the input is passed on without routing
   Changed by round5: nothing, so the input is passed on without routing
   eco: after routing, 326 added, 87 resized, 46 moved, 0 removed against the base, 459 of 1806

Rounds 1 and 2 equal e09's. Round 3's three failing endpoints were ``u_egress``'s
``egr_tdata[44]`` (-0.039 ns), ``egr_tdata[93]`` (-0.017 ns) and ``egr_tdata[31]`` (-0.014 ns).
Its slow-stage sizing made ``u_egress/place15400`` an sg13g2_buf_4, as in e09, and its new setup
repair, which stopped with RSZ-0074 on a net that an earlier round had rerouted and ran again with
sizing and pin swaps only, mended the rest: +0.110 ns on round 3's own extraction, hold +0.100 ns
at fast.

Sign-off on the revision (``signoff run signoff/corvus_rpe_eco.toml -j 12 --record``, beside the
base's run)::

   PASS  frozen       8 of 8 items passed, 227 s
   PASS  electrical   19 of 19 items passed, 263 s
   PASS  slack        39 of 39 items passed, 266 s
   PASS  lvs          10 of 10 items passed, 864 s
   PASS  drc          3 of 3 items passed, 3276 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS corvus_rpe_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +0.110 ns at 9.346 ns (``u_context/slot_state_flat[27]`` to the enable of the crossbar's
bank 3 clock gate), hold +0.100 ns at fast; the goals item counts 449 cells changed, 0.746% (at
most 3); 60,533 standard cells. The clock pins read 136.33 ps at most at typical
(``g_ingress[0].u_ingress/head_die[4]``). Power on the workload at 9.346 ns is 255.00 mW, 61.51 mW
of it in the clock network; IR drop 1.94 mV (0.16%) on VDD and 1.59 mV (0.13%) on VSS. Own checks
(``make own-checks-eco``): scan shift, four-state, latency, netlist figures (fold_rate 3.847 to
3.873, egress_rate 1.000), utilization, TopMetal2, the grid comparison (equal on 8 layers) and the
clock check pass, the last on round 5's extraction::

   clk_core registers slow    10218    3.004    3.157    3.448    0.444     0.290
   clk_core registers typ     10218    1.896    2.013    2.257    0.361     0.244
   clk_core registers fast    10218    1.264    1.374    1.601    0.336     0.226

The views of both revisions were written by the make. Both recorded runs wrote their figures to
``runs/signoff.csv``, which the repository now keeps.

Release bars
------------

After the make, ``make -k -j 2 release THREADS=7`` in the same folder (19:05 to 19:27) ran each
revision's whole sign-off run under the release bars, each in a folder of its own::

   PASS  drc          3 of 3 items passed, 1275 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS corvus_rpe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 1177 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS corvus_rpe_eco: 31 passed; not applicable: rebuilt, levels, faults

The release runs' DRC, as their item's own note says, left out the kit's extra rules ("this is a
release of over 10,000 cells"); the recorded runs of the make ran them and passed. So r40 and e10
are release 1.3.

Before and after
----------------

==================================================  ========================  ========================  ==========================  ==========================
figure                                              release 1.1 (r19, e04)    release 1.2 (r29, e07)    r32, e08                    r40, e10
==================================================  ========================  ========================  ==========================  ==========================
sign-off, base / revision                           PASS / PASS               PASS / PASS               FAIL (electrical) / PASS    PASS / PASS
built by                                            one clean make            steps in one folder       one clean make              one clean make
standard cells, base / revision                     61,827 / 62,347           60,258 / 60,640           61,144 / 61,481             60,207 / 60,533
cells changed by the ECO (sign-off's count)         683 (1.10%)               549 (0.91%)               492 (0.80%)                 449 (0.75%)
cells that drive clock nets                         8,620                     7,163                     8,137                       7,360
balance buffers                                     5,522                     3,899                     4,984                       4,210
hold buffers in the base                            3,406                     3,003                     3,078                       2,913
mean register insertion at slow                     3.549 ns                  3.131 ns                  3.215 ns                    3.160 ns
register arrivals, largest deviation at slow        0.340 ns                  0.506 ns                  0.343 ns                    0.291 ns
same at typical / fast                              0.233 / 0.189 ns          0.347 / 0.267 ns          0.205 / 0.169 ns            0.243 / 0.226 ns
same on the revision, slow / typical / fast         0.340 ns at slow          0.507 ns at slow          0.342 / 0.204 / 0.168 ns    0.290 / 0.244 / 0.226 ns
register clock pin slew at typical                  124 ps                    87 ps                     87 ps                       136 ps
macro branch before the mean register at slow       1.18 ns                   1.274 ns                  1.361 ns                    1.306 ns
setup WNS at 9.709 ns, base                         +0.100 ns                 +0.124 ns                 +0.104 ns                   +0.075 ns
endpoints failing at 9.346 ns on the base, worst    43, -0.263 ns             39, -0.239 ns             67, -0.259 ns               118, -0.288 ns
setup WNS at 9.346 ns, revision                     +0.115 ns                 +0.142 ns                 +0.100 ns                   +0.110 ns
hold WNS, base / revision                           +0.052 / +0.100 ns        +0.051 / +0.100 ns        +0.052 / +0.096 ns          +0.052 / +0.100 ns
power, base / revision                              247.59 / 257.53 mW        244.39 / 254.14 mW        246.13 / 255.87 mW          245.28 / 255.00 mW
clock network power, base / revision                61.16 / 63.54 mW          58.24 / 60.52 mW          59.89 / 62.21 mW            59.21 / 61.51 mW
IR drop on VDD, base / revision                     0.14% / 0.15%             0.17% / 0.18%             0.16% / 0.16%               0.16% / 0.16%
==================================================  ========================  ========================  ==========================  ==========================

The figures of earlier builds are from their records.

What failed or was not checked
------------------------------

- e09 failed sign-off (setup, 0.088 ns at two egress endpoints); its DRC, LVS, own checks and views
  did not finish, and its build folder, like r39's, did not outlive the machine, so r39's and e09's
  figures above are those read from their logs and reports while they ran.
- The register arrivals meet 0.3 ns at every corner, but typical and fast came closer to it than in
  r32 (0.243 and 0.226 ns against 0.205 and 0.169 ns), since the balance plans at slow only; its
  chain cells read 0.131 ns each at slow after routing (trial r38) against the 0.139 ns that it
  plans on.
- The clock pin slew rose to 136 ps at typical (r32 87 ps), under the 150 ps limit, at the end of
  the chains that the routed balance puts after a driver (above).
- The base has 118 endpoints failing at 9.346 ns (r32 67), so the ECO margin of 0.4 ns remains
  open (pending row eco_setup_margin); the rounds closed them with 449 changes.
- The setup repairs of rounds 1 and 3 stopped with RSZ-0074 (a buffer tree that could not be built
  from a net's global routes) and ran again with sizing and pin swaps only.
- ``runs/r40_final.png`` is the finishing stage's ``final_full.png`` of r40, reduced with
  ``convert -resize 720x -colors 64``.
