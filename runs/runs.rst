Runs
====

Every run of the flow that decided something, in order. All runs are at 103 MHz (9.709 ns), func
mode, slow corner (1.08 V, 125 C), 5% OCV and 3% setup uncertainty, with scan flops and clock gates
in and ideal clocks. Slack at placement uses placement parasitics. Hold, overflow and DRC are not
measured before the clock tree and routing, so those columns read "not run" there.

.. list-table::
   :header-rows: 1

   * - run
     - depth
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - placed cells
     - cell area (um2)
     - result
   * - r01
     - 4
     - placement
     - -0.533
     - -42.678
     - not run
     - not run
     - not run
     - 53,947
     - not recorded
     - start check path too long
   * - r02
     - 4
     - placement
     - +0.234
     - 0.000
     - not run
     - not run
     - not run
     - 52,079
     - 1,019,667
     - chains of 761 flops, over 700
   * - r03
     - 2
     - placement
     - +0.157
     - 0.000
     - not run
     - not run
     - not run
     - 48,250
     - 926,569
     - trial placement met
   * - r04
     - 2
     - GDS
     - -0.489
     - -8.311
     - -1.025 (fast)
     - 0
     - 0 router violations
     - 54,359
     - 1,193,164
     - clock tree unbalanced, hold and setup missed
   * - r05
     - 2
     - global route
     - +0.001
     - 0.000
     - -0.215 (fast)
     - 0
     - not run
     - 48,948
     - 931,625
     - new RTL; clock nets on Metal4 and Metal5; spread still 2.0 ns
   * - r06
     - 2
     - GDS, whole sign-off run
     - -0.032 (flow), -0.869 (sign-off)
     - -0.032 (flow)
     - +0.027 (fast)
     - 0
     - 0 router violations
     - 56,605
     - 1,222,535
     - region clock roots; repair on the routed database
   * - r07
     - 2
     - GDS, whole sign-off run
     - -0.320
     - -4.578
     - +0.043 (fast)
     - 0
     - 0 router violations
     - 56,817
     - 1,226,032
     - repair on sign-off's parasitics; flow and sign-off slack equal
   * - r07e
     - 2
     - GDS stage trial (r07 routed, new routed repair)
     - -0.083
     - -0.089
     - +0.052 (fast)
     - 0
     - 0 router violations
     - 58,758
     - 1,240,616
     - clock leaves balanced on the extraction; no sign-off run
   * - r08
     - 2
     - GDS stage trial (r07 placement and tree)
     - -0.388
     - -0.896
     - +0.051 (fast)
     - 0
     - 0 router violations
     - 62,236
     - 1,272,687
     - leaf balance at global route; a 2.0 ns slew on the worst path; no sign-off run
   * - r09
     - 2
     - GDS, make signoff from a clean checkout (b719f8a)
     - -0.031
     - -0.031
     - +0.039 (fast)
     - 0
     - 0 router violations; sign-off DRC passed
     - 61,804
     - 1,269,191
     - SIGNOFF FAIL: setup and electrical open, a stale pending row failed clocks
   * - r11
     - 2
     - GDS stage trial (r07 placement and tree)
     - -1.543
     - -364.852
     - -0.103 (fast)
     - 0
     - 0 router violations
     - 60,781
     - 1,272,524
     - 1.0 ns slew target also in the routed repair; no sign-off run
   * - r12
     - 2
     - GDS stage trial (r11 routed)
     - -0.527
     - -1.553
     - +0.003 (fast)
     - 0
     - 0 router violations
     - 60,268
     - 1,266,335
     - routed repair without the target and without a second balance; no sign-off run
   * - e02
     - 2
     - 107 MHz ECO revision of r09, four rounds, whole sign-off run
     - +0.143 (at 9.346 ns)
     - 0.000
     - +0.100 (fast)
     - 0
     - 0 router violations
     - 62,355
     - 1,278,517
     - slack, electrical, clocks and frozen pass; power workload at the wrong period
   * - r13
     - 2
     - closing stage trial on r09's repaired database, 4 threads
     - +0.108
     - 0.000
     - +0.051 (fast)
     - 0
     - 0 router violations
     - 61,823
     - 1,269,461
     - every slew and capacitance miss and the clock gate enable closed; no sign-off run
   * - r14
     - 2
     - routed repair trial, registers on upper tree buffers given leaf buffers
     - -0.325
     - -5.709
     - not measured
     - 0
     - 0 router violations
     - not counted
     - not counted
     - late clock group gone, 0.333 ns from the mean, setup 0.29 ns worse; not taken
   * - r15
     - 2
     - release 1.0, make signoff from a clean checkout (ff15632), closing stage
     - +0.108
     - 0.000
     - +0.052 (fast)
     - 0
     - 0 router violations; sign-off DRC passed
     - 61,823
     - 1,269,461
     - SIGNOFF FAIL: one capacitance pin 0.2 fF over; own clock check 0.338 ns
   * - e03
     - 2
     - 107 MHz ECO revision of r15, four rounds, in the release run
     - +0.070 (at 9.346 ns)
     - 0.000
     - +0.100 (fast)
     - 0
     - 0 router violations
     - 62,313
     - 1,277,916
     - SIGNOFF FAIL: the base's capacitance pin at 300.3 fF; 658 cells changed (1.06%)
   * - r16
     - 2
     - closing stage trial, second clock tree on r15's placement, 4 threads
     - +0.068
     - 0.000
     - +0.054 (fast)
     - 0
     - 0 router violations
     - 53,947
     - 1,114,495
     - clock check passes (0.211 ns), 701 hold buffers; 75 endpoints fail at 9.346 ns against 48; not taken
   * - r18
     - 2
     - closing stage with the electrical margin on r15's repaired database, 4 threads
     - +0.100
     - 0.000
     - +0.052 (fast)
     - 0
     - 0 router violations
     - 61,827
     - 1,269,508
     - sign-off's electrical check passes (run with --only electrical)
   * - r19
     - 2
     - release 1.1, make signoff from a clean checkout (8cd7aa3), closing stage with the electrical margin
     - +0.100
     - 0.000
     - +0.052 (fast)
     - 0
     - 0 router violations; sign-off DRC passed
     - 61,827
     - 1,269,508
     - SIGNOFF PASS, 29 checks; own clock check 0.340 ns
   * - e04
     - 2
     - 107 MHz ECO revision of r19, four rounds, in the release run
     - +0.115 (at 9.346 ns)
     - 0.000
     - +0.100 (fast)
     - 0
     - 0 router violations
     - 62,347
     - 1,278,412
     - SIGNOFF PASS, 30 checks; 683 cells changed (1.10%)
   * - r20
     - 2
     - global route, second clock tree with leaf groups, enable trees and a trunk matched by direction, on r19's placement, 4 threads
     - +0.103
     - 0.000
     - +0.041 (fast)
     - 0
     - not run
     - 52,643
     - 1,090,133
     - registers within 0.192 ns of their mean at slow, 227 gate copies, 625 hold buffers; 16 gate enables fail at 9.346 ns; taken to the routed trial
   * - r21
     - 2
     - detailed route and the start of the routed repair, r20's flow at 8 threads (first routed trial of the second tree)
     - -0.308
     - -0.308
     - -0.025 (fast)
     - 0
     - 0 router violations
     - 52,698
     - 1,090,433
     - roots 0.209 ns apart after routing, 0.185 ns after the trim; stopped, as the plan requires over 100 ps
   * - r22
     - 2
     - detailed route and the start of the routed repair, trunk 300 um from the macros at twice the width and spacing (second routed trial of the second tree)
     - -0.253
     - -0.465
     - -0.008 (fast)
     - 0
     - 0 router violations
     - 52,760
     - 1,091,659
     - roots 0.153 ns apart after routing, 0.135 ns after the trim; stopped, so the tree is not taken (sixth attempt at the arrival limit)
   * - r23
     - 2
     - GDS, r22 carried on under the rule that judges the registers, 8 threads (routed repair at 53217b6, closing stage at 635118a)
     - -0.635
     - -15.360
     - +0.096 (fast)
     - 0
     - 0 router violations
     - 53,392
     - 1,100,943
     - registers within 0.208 ns of their mean at slow (own clock check passes), 1,182 hold buffers, clock power 20.93 mW; setup at 9.709 ns fails at the crossbar's bank 1 gate, so the tree is not taken
   * - e05
     - 2
     - 107 MHz ECO revision of r23, four rounds (two changed anything), 8 threads
     - +0.021 (at 9.346 ns)
     - 0.000
     - +0.101 (fast)
     - 0
     - 0 router violations
     - 53,420
     - 1,101,793
     - sign-off's slack, electrical, clocks, power and frozen checks pass; 165 cells changed (0.31%); own clock check 0.208 ns passes
   * - r24
     - 2
     - global route (balance), credit change 41d70d9, 8 threads, stopped; slack of the tree stage
     - -0.218
     - -4.581
     - +0.028 (fast)
     - 0
     - not run
     - 54,373
     - 1,188,728
     - registers up to 3.639 ns from their mean at global route, since the egress FIFO's gates lay 1.5 mm from their registers
   * - r25
     - 2
     - global route (balance), flush_issued for the egress (10d2315), 8 threads; slack of the tree stage
     - +0.053
     - 0.000
     - +0.027 (fast)
     - 0
     - not run
     - 53,773
     - 1,181,699
     - 1.814 ns from the mean at global route, gates still 1.1 mm from their registers
   * - r26
     - 2
     - global route (balance), r25 with far gates moved to their registers (de68e6d), 8 threads; slack of the tree stage
     - -0.039
     - -0.039
     - +0.025 (fast)
     - 0
     - not run
     - 53,637
     - 1,179,204
     - 0.349 ns before balance and 0.219 ns planned, 2,197 balance buffers; the rule is taken
   * - r27
     - 2
     - GDS and sign-off, build of the present RTL (10d2315) at 8bf899c, 12 threads, three restarts in one folder
     - +0.175
     - 0.000
     - +0.048 (fast)
     - 0
     - 0 router violations
     - 59,843
     - 1,245,239
     - sign-off fails clocks only (12 egress FIFO clock pins at 179 ps at typical against 150); registers up to 0.477 ns from their mean at slow
   * - e06
     - 2
     - 107 MHz ECO revision of r27, four rounds (two changed anything), 12 threads
     - +0.128 (at 9.346 ns)
     - 0.000
     - +0.086 (fast)
     - 0
     - 0 router violations
     - 60,148
     - 1,250,904
     - sign-off fails clocks only (the base's 12 pins, 181 ps at typical, frozen tree); 511 cells changed (0.85%); frozen check passes
   * - r28
     - 2
     - routed repair of r27's routed database at 274951c (far registers of a net split off together), 12 threads; stopped in the first closing round
     - not run
     - not run
     - not run
     - 0
     - 0 router violations
     - not run
     - not run
     - no egress FIFO clock pin over 120 ps at typical, but one buffer for registers in two places 1.3 mm apart drove them at 326 ps, and a register left on a split net read 169 ps; groups by place follow
   * - r29
     - 2
     - GDS and sign-off, r27's stages to the route stage with the routed repair and later stages at 4d8a4be, sign-off at 0ad5958, 12 threads
     - +0.124
     - 0.000
     - +0.051 (fast)
     - 0
     - 0 router violations
     - 60,258
     - 1,255,804
     - SIGNOFF PASS, 29 checks; register clock pins 87 ps at most at typical; registers up to 0.506 ns from their mean at slow
   * - e07
     - 2
     - 107 MHz ECO revision of r29, four rounds (two changed anything), 12 threads
     - +0.142 (at 9.346 ns)
     - 0.000
     - +0.100 (fast)
     - 0
     - 0 router violations
     - 60,640
     - 1,262,565
     - SIGNOFF PASS, 30 checks; 0.91% of cells changed; frozen check passes
   * - r30
     - 2
     - global route (grt), r27's placement (r29's too) with far registers given a driver at the tree stage (b82b0e5), 12 threads; slack of the global route stage
     - +0.009
     - 0.000
     - +0.013 (fast)
     - 0
     - not run
     - 55,582
     - 1,198,277
     - no register over 300 um from its leaf driver (111 leaf buffers moved, 63 groups buffered), but registers up to 0.367 ns after the mean below two nested balance chains, where the balance planned 0.219 ns
   * - r31
     - 2
     - global route (grt), r30's tree with the balance counting chains above each leaf (c7dd51d), 12 threads; slack of the global route stage
     - -0.024
     - -0.024
     - +0.031 (fast)
     - 0
     - not run
     - 56,422
     - 1,207,784
     - registers within 0.207 ns of the mean at slow (spread 0.413 ns, r29 0.466 ns), for 2,093 balance buffers; the build follows
   * - r32
     - 2
     - GDS and sign-off, one ``make signoff THREADS=12`` from a clean checkout of c7dd51d into an empty folder
     - +0.104
     - 0.000
     - +0.052 (fast)
     - 0
     - 0 router violations
     - 61,144
     - 1,261,110
     - SIGNOFF FAIL on electrical only (one repair buffer at 397 fF against 300, three pins at 2.538 ns against 2.507, left by the last closing round); registers up to 0.343 ns from their mean at slow, 0.205 at typical
   * - e08
     - 2
     - 107 MHz ECO revision of r32, four rounds (two changed anything), 12 threads
     - +0.100 (at 9.346 ns)
     - 0.000
     - +0.096 (fast)
     - 0
     - 0 router violations
     - 61,481
     - 1,267,079
     - SIGNOFF PASS, 30 checks; 0.80% of cells changed; frozen check passes; registers up to 0.342 ns from their mean at slow (own clock check fails)
   * - r33
     - 2
     - fourth closing round on r32's close3 database, 4 threads
     - +0.104
     - 0.000
     - +0.052 (fast)
     - 0
     - 0 router violations
     - 61,144
     - not run
     - no slew, capacitance or fanout miss left on its extraction (one cell resized, two nets rerouted); the closing stage gets four rounds
   * - r34
     - 2
     - routed repair of r32's route stage with the balance taking chain cells out ahead of late leaves (88e121e), 6 threads
     - not run
     - not run
     - not run
     - 0
     - 0 router violations
     - not run
     - not run
     - 89 chain cells removed and 1,211 added (r32 2,891), but registers up to 0.354 ns from their mean at slow on the stage's extraction against r32's 0.344; reverted
   * - r35
     - 2
     - global route (grt), r32's placement with clock gates moved beside their subtrees after the tree (d04aaa4), 8 threads; stopped
     - -0.890 (repair at global route)
     - not run
     - not run
     - overflow (GRT-0229)
     - not run
     - not run
     - not run
     - 75 gates moved; registers spread 0.976 ns at the tree stage and 3,999 balance buffers; the moved gates' enables failed and the route overflowed; reverted
   * - r36
     - 2
     - global route (grt), r32's placement with an sg13g2_buf_16 beside each clock gate whose output reaches over 200 um (c9350d9), 12 threads; stopped
     - -2.242
     - -13.146
     - +0.039 (fast)
     - 0
     - not run
     - 57,613
     - 1,221,541
     - 75 gates buffered, 3,228 balance buffers; registers spread 0.515 ns at slow (r32 0.413) and setup failed from bank 1's flush_valid to the egress output registers; reverted
   * - r37
     - 2
     - routed repair of r32's route stage with chain cells ahead of late leaves upsized and chains after drivers that have late leaves below (4ab9750 without the far-group merge), 12 threads
     - not run
     - not run
     - not run
     - 0
     - 0 router violations
     - 61,132
     - not run
     - 162 chain cells upsized, 2,927 balance cells added (46 after a driver), 0.262 ns planned; registers up to 0.318 ns from their mean at slow, 0.207 at typical and 0.168 at fast on the stage's extraction (r32 0.344, 0.205, 0.168)
   * - r38
     - 2
     - routed repair of r32's route stage as r37, and late far-group buffers handing their registers to a leaf of their gate (4ab9750), 12 threads
     - not run
     - not run
     - not run
     - 0
     - 0 router violations
     - 60,128
     - not run
     - 3 far-group buffers merged (5 register clock pins, 7 cells removed), 158 chain cells upsized, 2,121 balance cells added (41 after a driver), 0.212 ns planned; registers up to 0.293 ns from their mean at slow, 0.243 at typical and 0.226 at fast on the stage's extraction; taken into the flow
   * - r39
     - 2
     - GDS and sign-off, one ``make signoff THREADS=12`` from a clean checkout of 4ab9750 into an empty folder
     - +0.075
     - 0.000
     - +0.050 (fast)
     - 0
     - sign-off DRC pass
     - 60,207
     - 1,253,574
     - SIGNOFF PASS, 29 checks; registers up to 0.291 ns from their mean at slow, 0.243 at typical and 0.226 at fast (own clock check passes); the build folder did not outlive the machine
   * - e09
     - 2
     - 107 MHz ECO revision of r39, four rounds, 12 threads
     - -0.088 (at 9.346 ns, sign-off)
     - -0.111
     - met (sign-off)
     - 0
     - not finished
     - 60,534
     - not recorded
     - SIGNOFF FAIL on slack: 2 of 21,581 endpoints, worst egr_tready to u_egress egr_tdata[93]; rounds 3 and 4 had no setup repair, which cab733a adds; 460 changes of 1,806 allowed; the machine stopped during its DRC
   * - r40
     - 2
     - GDS and sign-off, one ``make signoff THREADS=12`` from a clean checkout of 6e79a93 into an empty folder
     - +0.075
     - 0.000
     - +0.052 (fast)
     - 0
     - 0 router violations
     - 60,207
     - 1,253,574
     - SIGNOFF PASS, 29 checks; every figure of r39 repeated; registers up to 0.291 ns from their mean at slow, 0.243 at typical and 0.226 at fast (own clock check passes); clock pin slew 136 ps at typical (r32 87); release 1.3
   * - e10
     - 2
     - 107 MHz ECO revision of r40, five rounds (three changed anything), 12 threads
     - +0.110 (at 9.346 ns)
     - 0.000
     - +0.100 (fast)
     - 0
     - 0 router violations
     - 60,533
     - 1,259,112
     - SIGNOFF PASS, 30 checks; 0.75% of cells changed; frozen check passes; round 3's setup repair mended e09's miss; registers up to 0.290 ns from their mean at slow (own clock check passes); release 1.3

   * - r41
     - 2
     - GDS and sign-off at abef0e6's content (a clean clone of ee5c0ea with abef0e6's files), ``make cts`` then ``make signoff THREADS=12`` in an empty folder
     - +0.088
     - 0.000
     - +0.051 (fast)
     - 0
     - 0 router violations
     - 60,784
     - 1,253,685
     - SIGNOFF PASS, 29 checks; 928 diodes at the SRAM inputs; own antenna checks pass (ratio 200.8 at most, within 220; farthest diode 57.9 um); 47 endpoints fail at 9.346 ns, worst -0.275 ns
   * - e11
     - 2
     - 107 MHz ECO revision of r41, five rounds (three changed anything), 12 threads
     - +0.210 (at 9.346 ns)
     - 0.000
     - +0.057 (fast)
     - 0
     - 0 router violations
     - 61,005
     - 1,257,744
     - SIGNOFF PASS, 30 checks; 372 cells changed (0.61%); own antenna checks pass
   * - r42
     - 2
     - GDS and sign-off, one ``make signoff THREADS=12`` from a clean checkout of ee490da into an empty folder
     - +0.196
     - 0.000
     - +0.052 (fast)
     - 0
     - 0 router violations
     - 61,199
     - 1,259,876
     - SIGNOFF PASS, 29 checks; 13 endpoints fail at 9.346 ns, worst -0.167 ns (r41 47, -0.275 ns); registers up to 0.275 ns from their mean at slow; release 1.4
   * - e12
     - 2
     - 107 MHz ECO revision of r42 in the same make, five rounds
     - -0.226 (at 9.346 ns, round 5's input)
     - -0.389
     - +0.100 (fast)
     - 0
     - 0 router violations
     - not finished
     - not finished
     - two clock gate enables behind the nor3_2 ``u_context/_13782_`` left failing by rounds 3 to 5; stopped in its finishing stage, not signed off
   * - e13
     - 2
     - rounds 3 to 5 of e12 again at 4aeb1ea (``make signoff-eco THREADS=12`` in r42's folder)
     - +0.202 (at 9.346 ns)
     - 0.000
     - +0.096 (fast)
     - 0
     - 0 router violations
     - 61,435
     - 1,264,399
     - SIGNOFF PASS, 30 checks; 425 cells changed (0.69%); round 3 gave the slow nor3_2 ``u_context/_13782_`` a buffer and met setup; own checks pass, antenna ratio 200.8 at most; release 1.4
   * - r43
     - 2
     - GDS and sign-off, one ``make signoff THREADS=12`` from a clean checkout of 53d13df into an empty folder
     - +0.196
     - 0.000
     - +0.052 (fast)
     - 0
     - 0 router violations
     - 61,199
     - 1,259,876
     - SIGNOFF PASS, 29 checks, every recorded figure equal to r42's; every stage report and the endpoint slack report equal r42's (13 endpoints fail at 9.346 ns, worst -0.167 ns)
   * - e14
     - 2
     - 107 MHz ECO revision of r43 in the same make, five rounds
     - +0.202 (at 9.346 ns)
     - 0.000
     - +0.100 (fast, the flow's final report)
     - 0
     - 0 router violations
     - 61,435
     - 1,264,399
     - rounds as e12's 1 and 2 and e13's 3 to 5 (426 of 1,835 changes in the rounds' count); final report equal to e13's; SIGNOFF PASS, 30 checks, every recorded figure equal to e13's; own checks, views and release bars not finished

For r04 and later runs that reached a GDS the slack is after detailed route with extracted
parasitics and propagated clocks, the DRC column is the router's own count, and the placed cells and
area are those of the routed database without fill. The flow's extraction in r04 to r06 was nominal,
where sign-off scales the capacitance by 1.12 at the slow corner, so r06 lists both slacks. From r07
the flow scales it as sign-off does. Cell
area for r01 to r03 and r05 is the netlist that enters placement (scan flops in, synthesis buffers
removed), as the utilization definition of the specification counts it. Each run has a record
beside this file. ``signoff.csv`` holds the main figures of the last whole sign-off runs that passed, as
``signoff run signoff/NAME.toml --record`` writes them (r42 for the base, e13 for the revision).
