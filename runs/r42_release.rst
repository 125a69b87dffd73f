r41 to r42: diodes at the SRAM inputs, and the ECO margin after clock changes
=============================================================================

r41 and e11 are the first build with a diode beside each SRAM input (abef0e6). r42 and e12 add the
setup repair with the ECO margin after every clock change (ee490da) and are release 1.4. Both were
built at 12 threads from the RTL frozen at 10d2315.

Build r41 and e11
-----------------

The repository was cloned fresh at ee5c0ea, abef0e6's files were put in its work tree (its content
then equalled abef0e6's), ``build/`` was linked to an empty folder under ``/var/cache``, and
``make cts THREADS=12`` and then ``make signoff THREADS=12`` ran in it. Its synthesis, placement
and tree stages are byte for byte r42's.

The balance stage added 928 diodes (58 a macro), and its legalization moved cells by 0.3 um on
average and by 43.4 um at most. The global route stage moved 2 diodes back onto their pins' nets;
check_antennas found no net over the ratio after global route, detailed route, the routed repair,
any closing round or any ECO round. The own checks on both final revisions::

   macro_diodes: PASS 928 macro inputs each have a diode within 59 um
   Farthest nearest diode among passing inputs 57.9 um (limit 59.0)
   antenna_gds: PASS no antenna ratio over the tolerance
   Worst metal ratio over the rule's 200: 200.8

The stricter deck listed 8 items on each GDS, all at ratio 200.8 on Metal4, Metal5, TopMetal1 and
TopMetal2, at two gate shapes near (25.3, 1302.5) um, inside the ingress input register flop
``g_ingress[0].u_ingress/in_beat[23]`` by the west edge; no item lies at an SRAM. Sign-off read ``SIGNOFF PASS corvus_rpe: 29 passed`` and ``SIGNOFF PASS
corvus_rpe_eco: 30 passed``: base setup +0.088 ns at slow, hold +0.051 ns at fast, 60,784 standard
cells, 1,253,685 um2, clock pin slew 138 ps at typical; revision setup +0.210 ns at 9.346 ns, hold
+0.057 ns, 61,005 cells, 372 changed (0.61%). Own clock check: clk_core registers up to 0.270 ns
from their mean at slow, 0.185 ns at typical and 0.179 ns at fast on the base.

The bad inputs of the two new checks failed as they must (``make layout-checks-bad`` on r41's
folder)::

   layout-checks-bad: macro_diodes_missing failed as expected: macro_diodes: FAIL input build/own/layout/cases/absent.odb is missing
   layout-checks-bad: macro_diodes_lost failed as expected: macro_diodes: FAIL 1 of 928 macro inputs lack a diode within 59 um
   layout-checks-bad: antenna_gds_missing failed as expected: antenna_gds: FAIL input build/own/layout/cases/absent.gds is missing
   layout-checks-bad: antenna_long_wire failed as expected: antenna_gds: FAIL Ant.b_Metal3 ratio 1652.6 in antenna_case at polygon: (0.65,0.59;0.65,1.33;0.78,1.33;0.78,0.59) (x1)

At 9.346 ns r41's closed base failed 47 endpoints, worst -0.275 ns, TNS -4.764 ns (project's
endpoint slack report), past release 1.1's 43 and -0.263 ns.

Where r41's base lost its margin
--------------------------------

Each of the endpoints under 0.1 ns at 9.346 ns on r41's final database was timed at the slow
corner and 9.346 ns (setup uncertainty of 9.709 ns) on the databases of the stages before it, on
the route stage's and the routed repair's extractions (own trace script, not kept). Slack, launch
clock arrival and data delay of the worst path to each, for the 47 that fail:

=====================================================  =====  =========================  =========================  ================
group                                                  count  route stage                routed repair              closed base
=====================================================  =====  =========================  =========================  ================
from ``u_regs/stage_mask[5]`` into the context table     33   -0.079 to +0.043 ns        -0.187 to -0.006 ns        -0.182 to -0.001
same, behind the routed repair's fanout buffers           6   +0.456 to +1.152 ns        -0.313 to -0.217 ns        -0.218 to -0.007
clock gate enables of the ingress and crossbar            6   -0.360 to -0.029 ns        -0.306 to -0.012 ns        -0.168 to -0.010
``egr_tdata[94]`` and ``g_ingress[0]`` ``tail_valid``     2   -1.098 and -0.321 ns       -1.186 and -0.435 ns       -0.275 and -0.026
=====================================================  =====  =========================  =========================  ================

- The routed clock repair put a balance chain ahead of the early leaf of ``u_regs/stage_mask[5]``,
  whose arrival rose from 3.919 to 4.028 ns at slow: 0.109 ns off every path that it launches.
- Its electrical repair, ahead of its setup repair, gave the register's fanout cone sg13g2_buf_1
  buffers (``fanout24637`` drives 10 pins and 0.143 pF in 0.759 ns), which added 0.59 to 1.19 ns
  to six paths.
- Its setup repair then ran at zero margin and found these paths still meeting 9.709 ns (by
  +0.05 ns and more), and the closing rounds repaired toward 0.1 ns at 9.709 ns, -0.263 ns at
  9.346 ns, so no repair after the clock change restored the 0.4 ns margin.

Earlier, the balance stage's chains had moved the same launch 0.079 ns later, after the tree
stage's repair with the margin, and the global route stage repaired with 0.1 ns: with the stage's
capacitance scaling, 308 endpoints of r41's global route database lay under 0.4 ns at 9.709 ns.
(ee490da's message gives 3; that count was read without the 1.12 scaling.)

Commit ee490da repairs setup with the ECO margin (``SETUP_SLACK_MARGIN``, 0.4 ns) after each such
change: at global route, twice in the routed repair (after its clock repair and hold buffers, and
after its last electrical repair), and in each closing round.

Build r42
---------

The repository was cloned fresh at ee490da, ``build/`` linked to an empty folder under
``/var/cache``, and ``make signoff THREADS=12`` started at 14:41 UTC. Its synthesis, placement,
tree and balance stages are byte for byte r41's. No step was done by hand until the revision's
rounds (below).

- Global route: the setup repair with the margin found 1,729 endpoints under it, sized 165 cells
  and added 43 buffers, and ended at +0.143 ns on its estimate; after the stage's second global
  route the report read setup -0.028 ns at slow (r41 +0.025 ns) and 57,153 cells (r41 57,144),
  in 15.7 min (r41 7.8).
- Route: setup -0.901 ns at slow (r41 -0.544 ns), 0 router violations.
- Routed repair: -1.868 ns before its repair (r41 -1.447 ns); 2 far-group buffers merged, 164
  chain cells upsized, 2,300 balance buffers (0.363 ns before, 0.219 ns planned); 1,454 hold
  buffers; its first setup repair with the margin found 172 endpoints under it, sized 46 cells,
  swapped 5 pins and added no buffer (RSZ-0062, 34 left under the margin on its estimate); the
  second changed nothing; 7,012 nets rerouted, 0 router violations, 0 antenna nets.

The closing stage::

   Input of close1, setup slow: WNS -2.321 ns, TNS -136.448 ns, 479 endpoints failing
   Changed by close1: 34 added, 152 resized, 61 moved, 0 removed, 97 rewired
   Input of close2, setup slow: WNS -0.017 ns, TNS -0.017 ns, 1 endpoints failing
   Changed by close2: 10 added, 17 resized, 13 moved, 0 removed, 50 rewired
   Input of close3, setup slow: WNS 0.086 ns, TNS 0.000 ns, 0 endpoints failing
   Changed by close3: 2 added, 5 resized, 5 moved, 0 removed, 22 rewired
   Input of close4, setup slow: WNS 0.129 ns, TNS 0.000 ns, 0 endpoints failing
   Changed by close4: 1 added, 2 resized, 1 moved, 0 removed, 11 rewired
   Routed close4, setup slow: WNS 0.196 ns, TNS 0.000 ns, 0 endpoints failing
   Closed: no setup, hold, slew, capacitance or fanout miss at any corner

close1's input failed on the egress data registers (``egr_tdata[75]`` at -2.321 ns; r41's read
-0.968 ns at ``egr_tdata[93]``), which the round mended with 96 slow stages sized and its setup
repair with the margin; why the routed repair's reroute left these paths 1.35 ns worse than in
r41 was not traced. close2 to close4 each had a slew or capacitance miss to mend (close4 one
capacitance pin), and close4's own routes left none.

Setup endpoints at the slow corner, func mode (``make endpoint-slack`` on the final database and
close4's extraction; r40 from its record)::

   slack (ns)       9.709 ns               9.346 ns
                    r40    r41    r42      r40    r41    r42
   below 0            0      0      0      118     47     13
   0 to 0.1           1      1      0       77     20     39
   0.1 to 0.2        12      9      1       45     28    101
   0.2 to 0.35       98     35      8      129    140    154
   worst slack   +0.075 +0.088 +0.196   -0.288 -0.275 -0.167
   TNS            0.000  0.000  0.000   -9.998 -4.764 -0.596

The 13 endpoints that fail at 9.346 ns are nine data registers of the crossbar's bank 3 and one of
bank 1 (-0.061 ns at worst), and the enables of the ingress 2 tail gate (-0.167 ns), the crossbar's
bank 3 gate (-0.135 ns) and the ingress 1 head and tail gates (-0.053 and -0.011 ns).

The final database has 61,199 standard cells (r41 60,784, r40 60,207) and 1,259,876 um2, with 2,828
hold buffers (``make stage-cells``). Sign-off on the base (``signoff run signoff/corvus_rpe.toml
-j 12 --record``)::

   PASS  antenna      1 of 1 items passed, 243 s
   PASS  electrical   19 of 19 items passed, 308 s
   PASS  slack        39 of 39 items passed, 310 s
   PASS  clocks       16 of 16 items passed, 710 s
   PASS  ir           2 of 2 items passed, 718 s
   PASS  lvs          10 of 10 items passed, 1056 s
   PASS  drc          3 of 3 items passed, 3680 s
   SIGNOFF PASS corvus_rpe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.196 ns at slow, hold +0.052 ns at fast; register clock pins 140.0 ps at most at typical;
port registers within 0.196 ns of the mean at slow; power 245.59 mW on the workload, 59.57 mW of it
in the clock network; IR drop 2.05 mV (0.17%) at worst. Own checks on the base (``make
own-checks``): scan shift (16 chains, longest 682), four-state, latency (8 and 5 cycles at worst),
netlist figures (fold_rate 3.847 to 3.873, egress_rate 1.000 on the synthesized and final
netlists), utilization (55.97%), TopMetal2, ``macro_diodes`` (928 inputs, farthest 57.9 um) and
``antenna_gds`` (8 items listed at 200.8, as on r41) pass, and the clock check::

   clk_core registers slow    10218    2.968    3.114    3.389    0.421     0.275
   clk_core registers typ     10218    1.879    1.993    2.197    0.318     0.204
   clk_core registers fast    10218    1.257    1.365    1.562    0.306     0.197

with the macro branch 1.240 ns before the mean register at slow.

ECO revision: e12, then e13
---------------------------

The make's revision e12 ran the five rounds on r42's final database at 9.346 ns, against a limit
of 1,835 changes (3% of 61,199)::

   Input of round1, setup slow: WNS -0.167 ns, TNS -0.596 ns, 13 endpoints failing
   Changed by round1: 221 added, 124 resized, 64 moved, 0 removed, 344 rewired
   repair_timing -setup -setup_margin 0.3 -skip_buffer_removal -max_buffer_percent 1.199 stopped: RSZ-0074
   Input of round2, setup slow: WNS -0.237 ns, TNS -0.454 ns, 3 endpoints failing
   Changed by round2: 10 added, 0 resized, 0 moved, 0 removed, 21 rewired
   Input of round3, setup slow: WNS -0.202 ns, TNS -0.340 ns, 2 endpoints failing
   Changed by round3: 2 added, 0 resized, 0 moved, 0 removed, 9 rewired
   Input of round4, setup slow: WNS -0.196 ns, TNS -0.310 ns, 2 endpoints failing
   Changed by round4: 0 added, 0 resized, 0 moved, 0 removed, 10 rewired
   Input of round5, setup slow: WNS -0.226 ns, TNS -0.389 ns, 2 endpoints failing
   Changed by round5: 0 added, 0 resized, 0 moved, 0 removed, 9 rewired

The two endpoints were the enables of ``g_ingress[2]``'s tail gate and of ``u_xbar``'s bank 3
gate. Both paths start at ``u_context/slot_state_flat[46]`` and run through the nor3_2
``u_context/_13782_``, which drove 0.224 pF at a slew of 2.183 ns, 1.685 ns of delay, on round 4's
extraction (own path report). Round 3's slow-stage sizing had no larger nor3 to give it, and every
setup repair of rounds 2 to 5 stopped on that net (RSZ-0075, then RSZ-0074) and changed nothing in
its sizing-only retry. The base's closing rounds had met the same net's RSZ-0075 at 9.709 ns,
where the paths passed.

e12 was stopped by hand in its finishing stage, after round 5, and was not signed off. Commit
4aeb1ea gives round 3 a buffer beside each output on a failing path that still slews over 0.8 ns
after its sizing. ``make signoff-eco THREADS=12`` in r42's folder at 4aeb1ea then reused rounds 1
and 2, whose inputs and scripts had not changed, and made rounds 3 to 5, the finishing stage, the
revision's recorded sign-off run, its own checks and its views again (e13)::

   eco: u_context/_13782_/Y gets a buffer beside it
   eco: 1 slow stages given a buffer
   Changed by round3: 4 added, 1 resized, 1 moved, 0 removed, 22 rewired
   Input of round4, setup slow: WNS 0.202 ns, TNS 0.000 ns, 0 endpoints failing
   Changed by round4: nothing, so the input is passed on without routing
   Changed by round5: nothing, so the input is passed on without routing
   eco: after routing, 236 added, 125 resized, 65 moved, 0 removed against the base, 426 of 1835

Sign-off on the revision (``signoff run signoff/corvus_rpe_eco.toml -j 12 --record``)::

   PASS  antenna      1 of 1 items passed, 233 s
   PASS  frozen       8 of 8 items passed, 260 s
   PASS  electrical   19 of 19 items passed, 318 s
   PASS  slack        39 of 39 items passed, 328 s
   PASS  clocks       16 of 16 items passed, 744 s
   PASS  lvs          10 of 10 items passed, 1146 s
   PASS  drc          3 of 3 items passed, 4354 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS corvus_rpe_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +0.202 ns at 9.346 ns, hold +0.096 ns at fast; 425 cells changed, 0.69% (235 added, 125
resized, 65 moved), of at most 3%; 61,435 standard cells, 1,264,399 um2; register clock pins
140.0 ps at most at typical; power 255.33 mW on the workload at 9.346 ns, 61.88 mW of it in the
clock network; IR drop 2.13 mV (0.18%) at worst. Own checks (``make own-checks-eco``): scan shift (16 chains, longest 682), four-state,
latency, netlist figures (fold_rate 3.847 to 3.873, egress_rate 1.000), utilization, TopMetal2,
the grid comparison (equal on 8 layers), ``macro_diodes`` (928 inputs, farthest 57.9 um),
``antenna_gds`` (the same 8 items at 200.8) and the clock check pass, the last on round 5's
extraction::

   clk_core registers slow    10218    2.965    3.113    3.387    0.422     0.274
   clk_core registers typ     10218    1.877    1.992    2.197    0.320     0.205
   clk_core registers fast    10218    1.255    1.365    1.562    0.307     0.197

The views of both revisions were written by the makes, and both recorded runs wrote their figures
to ``runs/signoff.csv``.

Release bars
------------

``make release-base THREADS=4`` and ``make release-eco THREADS=6`` in r42's folder, after the
recorded runs, ran each revision's whole sign-off run under the release bars, each in a folder of
its own::

   PASS  drc          3 of 3 items passed, 2227 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS corvus_rpe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 1506 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS corvus_rpe_eco: 31 passed; not applicable: rebuilt, levels, faults

So r42 and e13 are release 1.4.

Before and after
----------------

==================================================  ========================  ==========================  ==========================
figure                                              release 1.3 (r40, e10)    r41, e11                    release 1.4 (r42, e13)
==================================================  ========================  ==========================  ==========================
sign-off, base / revision                           PASS / PASS               PASS / PASS                 PASS / PASS
built by                                            one clean make            make cts, then signoff      one clean make; e13 by a second make in its folder
diodes at SRAM inputs                               none                      928                         928
strict antenna deck, worst metal ratio              not run                   200.8 / 200.8               200.8 / 200.8
standard cells, base / revision                     60,207 / 60,533           60,784 / 61,005             61,199 / 61,435
cells changed by the ECO (sign-off's count)         449 (0.75%)               372 (0.61%)                 425 (0.69%)
hold buffers in the base                            2,913                     not counted                 2,828
setup WNS at 9.709 ns, base                         +0.075 ns                 +0.088 ns                   +0.196 ns
endpoints under 0.35 ns at 9.709 ns, base           111                       45                          9
endpoints failing at 9.346 ns on the base, worst    118, -0.288 ns            47, -0.275 ns               13, -0.167 ns
setup WNS at 9.346 ns, revision                     +0.110 ns                 +0.210 ns                   +0.202 ns
hold WNS, base / revision                           +0.052 / +0.100 ns        +0.051 / +0.057 ns          +0.052 / +0.096 ns
register arrivals, largest deviation, slow          0.291 ns                  0.270 ns                    0.275 ns
same at typical / fast                              0.243 / 0.226 ns          0.185 / 0.179 ns            0.204 / 0.197 ns
register clock pin slew at typical                  136 ps                    138 ps                      140 ps
power, base / revision                              245.28 / 255.00 mW        244.57 / 254.17 mW          245.59 / 255.33 mW
==================================================  ========================  ==========================  ==========================

The figures of r40 and e10 are from their record.

What failed or was not checked
------------------------------

- e12 did not close setup at 107 MHz (two clock gate enables, -0.226 ns after round 5) and was
  stopped in its finishing stage; e13 was made from r42's folder by a second make at 4aeb1ea,
  so release 1.4 is not one ``make signoff`` from a clean checkout: the base is, and the
  revision's rounds 3 to 5, finishing stage, sign-off, own checks and views were made again.
- The 0.4 ns margin is not reached: 13 endpoints of the closed base fail at 9.346 ns (pending row
  eco_setup_margin). The routed repair's setup repair with the margin sized only 46 cells and left
  34 endpoints under it on its own estimate; its resizer could build no buffer tree from the
  routes there.
- Why the routed repair's reroute left the egress data paths at -2.321 ns for close1 (r41 -0.968
  ns) was not traced; the closing stage mended them.
- The global route stage's repair with the margin doubled its time (15.7 against 7.8 min) and
  read -0.028 ns at 9.709 ns after its second global route (r41 +0.025 ns); its effect on the later
  stages was not separated from the routed repair's and the closing rounds'.
- The base's closing stage does not yet give a buffer to a slow stage that has no larger size, as
  the ECO's round 3 now does; its rounds met the same nor3_2 (RSZ-0075) and passed at 9.709 ns.
- The sign-off command's antenna check does not see the metal inside an SRAM (pending row
  antenna_gds); the own checks stand in.
- The own trace that located the margin loss on r41 was run from a scratch script and is not kept
  in the repository.
- ``runs/r42_final.png`` is the finishing stage's ``final_full.png`` of r42, reduced with
  ``convert -resize 720x -colors 64``.
