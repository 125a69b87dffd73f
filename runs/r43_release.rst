r43 and e14: release 1.4 from one clean make
============================================

r43 (base) and e14 (107 MHz revision) are one ``make signoff THREADS=12`` from a clean checkout of
53d13df, whose flow, constraints and ECO rounds are those of 4aeb1ea (53d13df changes only
documents, records, the layout picture and pending rows). It is the build that release 1.4 needs:
r42's base came from one clean make of ee490da, but that make's revision e12 failed, and the
released revision e13 came from a second make at 4aeb1ea in r42's folder.

Build
-----

The repository was cloned fresh at 53d13df into a new folder, ``build/`` linked to an empty
folder under ``/var/cache``, and ``make signoff THREADS=12`` started at 06:28 UTC. No step was
done by hand, no file of the checkout was changed, and no stage was taken from another folder.

This machine is slower than r42's (15 cores at 2.0 GHz): the base's stages took 3 h 32 min from
synthesis to the final database, against about 2 h for r42, and sign-off's LVS took 2,087 s
against 1,056 s. Stage times from the stage reports: tree 10.9 min, balance 9.3, global route
23.4, route 40.3, routed repair 28.2, closing 2.8 (its report step), final 2.1.

Base r43
--------

Every figure of the base that the flow's reports give equals r42's:

- Global route: setup -0.028 ns at slow, 57,153 cells, overflow 0, 2 macro diodes moved back onto
  their pins' nets.
- Route: setup -0.901 ns at slow, 57,240 cells, 0 router violations, 0 antenna nets.
- Routed repair: -1.868 ns before its repair; 2 far-group buffers merged, 164 chain cells upsized,
  2,300 balance buffers (0.363 ns before, 0.219 ns planned); 7,012 nets rerouted, 0 router
  violations, 0 antenna nets.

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
   Routed close4, hold fast: WNS 0.052 ns, TNS 0.000 ns, 0 endpoints failing
   Closed: no setup, hold, slew, capacitance or fanout miss at any corner

The final database has 61,199 standard cells with 2,828 hold buffers (``make stage-cells
CELLS_STAGES=final``), as r42. Setup endpoints at the slow corner, func mode (``make
endpoint-slack`` on the final database and close4's extraction)::

   slack (ns)       9.709 ns        9.346 ns
                    r42    r43      r42    r43
   below 0            0      0       13     13
   0 to 0.1           0      0       39     39
   0.1 to 0.2         1      1      101    101
   0.2 to 0.35        8      8      154    154
   worst slack   +0.196 +0.196   -0.167 -0.167
   TNS            0.000  0.000   -0.596 -0.596

So at 9.346 ns the closed base fails 13 endpoints, worst -0.167 ns, within release 1.1's bound of
43 endpoints and -0.263 ns.

Revision e14
------------

The make's revision ran the five rounds on r43's final database at 9.346 ns, against a limit of
1,835 changes (3% of 61,199). Every round repeated e12's rounds 1 and 2 and e13's rounds 3 to 5::

   Input of round1, setup slow: WNS -0.167 ns, TNS -0.596 ns, 13 endpoints failing
   Changed by round1: 221 added, 124 resized, 64 moved, 0 removed, 344 rewired
   repair_timing -setup -setup_margin 0.3 -skip_buffer_removal -max_buffer_percent 1.199 stopped: RSZ-0074
   Input of round2, setup slow: WNS -0.237 ns, TNS -0.454 ns, 3 endpoints failing
   Changed by round2: 10 added, 0 resized, 0 moved, 0 removed, 21 rewired
   Input of round3, setup slow: WNS -0.202 ns, TNS -0.340 ns, 2 endpoints failing
   eco: u_context/_13782_/Y gets a buffer beside it
   eco: 1 slow stages given a buffer
   Changed by round3: 4 added, 1 resized, 1 moved, 0 removed, 22 rewired
   Input of round4, setup slow: WNS 0.202 ns, TNS 0.000 ns, 0 endpoints failing
   Changed by round4: nothing, so the input is passed on without routing
   eco: after routing, 236 added, 125 resized, 65 moved, 0 removed against the base, 426 of 1835

The finishing stage's report reads setup +0.202 ns at slow, hold +0.100 ns at fast, 61,435
standard cells and 1,264,399 um2, as e13's.

Sign-off of the base
--------------------

The make's recorded sign-off run on the base (``signoff run signoff/corvus_rpe.toml -j 12
--record``, alongside the revision's rounds)::

   PASS  antenna      1 of 1 items passed, 345 s
   PASS  electrical   19 of 19 items passed, 422 s
   PASS  slack        39 of 39 items passed, 447 s
   PASS  clocks       16 of 16 items passed, 1290 s
   PASS  ir           2 of 2 items passed, 1490 s
   PASS  lvs          10 of 10 items passed, 2087 s
   PASS  drc          3 of 3 items passed, 8073 s
   SIGNOFF PASS corvus_rpe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every figure that it wrote to ``runs/signoff.csv`` equals r42's record, which the file held at
53d13df, so the record did not change. Setup +0.196 ns at slow, hold +0.052 ns at fast; register
clock pins 140.0 ps at most at typical; port registers within 0.196 ns of the mean at slow; power
245.59 mW on the workload, 59.57 mW of it in the clock network; IR drop 2.05 mV (0.17%) at worst;
61,199 standard cells, 1,259,876 um2. Its antenna check still ran check_antennas on the routed
database only (0 nets over the rule), as the pending row antenna_gds says.

Own checks on the base (``make own-checks``, run by the make after the sign-off run), all pass:
scan shift (16 chains, 882 cycles at 40 ns), four-state (0 unknown control outputs in 429 core
cycles), latency (8 and 5 cycles at worst), netlist figures (fold_rate 3.847 to 3.873,
egress_rate 1.000 on the synthesized and final netlists), utilization (55.97%), TopMetal2 (none
drawn), ``macro_diodes`` (928 inputs, farthest 57.9 um), ``antenna_gds`` (no ratio over 220; the
same 8 items at 200.8 as r42, Metal4 to TopMetal2 at about (25.3, 1302.5) um) and the clock
check::

   clk_core registers slow    10218    2.968    3.114    3.389    0.421     0.275
   clk_core registers typ     10218    1.879    1.993    2.197    0.318     0.204
   clk_core registers fast    10218    1.257    1.365    1.562    0.306     0.197

with the macro branch 1.240 ns before the mean register at slow.

Integration figures
-------------------

The integration notes gave pins, scan chains and TopMetal2 from r07 and clocks and IR drop from
r19. They now give r43's, read as follows:

- Pins: the 888 signal pins of r43's final DEF, grouped by port prefix, measured to each shape's
  lower left corner (one-off Python reading of the PINS section, not kept). West and east pins
  and clk_cfg and rst_cfg_n equal the old table. On the north and south edges the last pins lie
  1.92 um further west than the table gave: cfg\_ and cfg_irq end at x 763.10 (765.02), scan\_
  at 715.10 (717.02), rst_core_n and clk_core stand at 735.74 and 755.90 (737.66 and 757.82).
  The TopMetal1 supply straps equal the table (49 of each net, first VSS at x 22.58, first VDD at
  60.38, y 11.12 to 2491.24).
- Clock: mean register arrivals from the own clock check on r43 (clk_core 3.114, 1.993 and 1.365
  ns; clk_cfg 2.823, 1.775 and 1.189 ns at slow, typical and fast); e14's final report gives the
  same means within 1 ps.
- IR drop: sign-off's r43 run, VDD 2.05 mV (0.17%), VSS 1.55 mV (0.13%), at 245.6 mW.
- Scan: 12 chains of 681 and 3 of 682 clk_core flops and one of 92 clk_cfg flops
  (``reports/scan_chains.rpt``); TopMetal2: none drawn (own check ``tm2`` on r43).

Sign-off of the revision
------------------------

The make's recorded sign-off run on e14 (``signoff run signoff/corvus_rpe_eco.toml -j 12
--record``) ended at 14:08 UTC with DRC in 7,999 s::

   SIGNOFF PASS corvus_rpe_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Every figure that it wrote to ``runs/signoff.csv`` equals e13's record, so the file did not change:
setup +0.202 ns at 9.346 ns, hold +0.096 ns at fast, 61,435 standard cells, 1,264,399 um2, 235
cells added (frozen check: ports, pins, outline, clock tree, logic and supply layers unchanged),
register clock pins 140.0 ps at most at typical, power 255.33 mW (61.88 mW clock), IR drop 2.13 mV
(0.18%).

Not finished
------------

The session ended while the make ran the revision's own checks (its ``antenna_gds`` had started):
the revision's own checks and views, and the release bars of both revisions, have no result here.

``runs/r43_final.png`` is the finishing stage's ``final_full.png`` of r43, reduced with ``convert
-resize 720x -colors 64``; it equals r42's picture pixel for pixel (``compare -metric AE`` reads 0).
