r29: build of the credit change with the routed repair's clock groups
=====================================================================

r29 is the build of the RTL frozen at 10d2315 after r27 failed sign-off's clock check on twelve
egress FIFO register clock pins (179.49 ps at the typical corner against 150 ps). It ran in r27's
build folder: ``make signoff THREADS=12`` at each commit below, so that make rebuilt only the
stages whose inputs' content had changed. Synthesis to the route stage are r27's, unchanged (r27
record); the routed repair and every stage after it ran again.

Starts and stops
----------------

=========  ===========  ======================================================================
start      commit       end
=========  ===========  ======================================================================
19:42      274951c      r28: stopped in the first closing round, after the routed repair
20:24      4d8a4be      r29 to GDS; sign-off stopped at DRC, having failed only a stale pending row
21:53      0ad5958      the sign-off runs below
=========  ===========  ======================================================================

Cause of r27's miss
-------------------

The two leaf nets of r27's miss (``clknet_5_27__leaf`` of entry 3's tree and ``clknet_5_29__leaf``
of entry 2's) run from buffers in the lower channel's east end (y = 792 um) to registers in the
east strip at y = 1,593 to 1,711 um. The tree builder put the leaf buffers of every egress
subtree there: the centre of the FIFO's registers lies on bank 2, and the leaf points legalized
into the channel, so that 30 egress leaf nets of the tree stage ran 800 to 1,053 um from driver
to farthest register. On the route stage's extraction the two nets read 114 to 118 ps at typical,
under the 135 ps on which the routed repair gives registers a buffer of their own. The routed
repair then routed them again (their wire capacitance rose from 0.175 to 0.228 pF and from 0.150
to 0.241 pF, and entry 3's net gained four antenna diodes), and they read 170 to 180 ps on its
own extraction. The closing rounds did not touch them; the final database read 179.49 ps on the
flow's extraction, as sign-off did. So the slew rose in the routed repair, not in the closing
rounds as r27's record supposed.

r28: one buffer for the far registers of a net
----------------------------------------------

From 274951c a register clock pin more than 400 um from its leaf net's driver also joined the
pins that the routed repair splits off, whatever its slew. The stage split 114 nets (360 pins)
against 21 in r27::

   Clock leaf nets split: 114, for 360 register clock pins over 135 ps at typical or 400 um from their driver
   Nets rerouted 6985
   Router violations 0

On its extraction no egress FIFO register was over 120 ps at typical, but two new misses came:

- the far registers of ``clknet_3_5__leaf`` of bank 0 slice 3's input stage lay in two places
  1.3 mm apart ((778, 1,298) and (1,403, 1,956) um); their one buffer, put at their centre on
  bank 1 and legalized into the upper channel at (1,104, 1,680) um, drove 0.40 pF and them at
  326 ps;
- ``g_bank[0].u_bank/g_slice[2].in_data[7]``, 336 um from its driver and so left on the net, read
  169 ps on the 0.27 pF that the net kept towards the new buffer of its far register.

The build was stopped in the first closing round.

r29: groups by place, at 300 um
-------------------------------

From 4d8a4be each leaf net's register clock pins are grouped by place (two pins within 200 um of
each other share a group), a group with a pin over 135 ps at typical or more than 300 um from the
net's driver gets a buffer of its own, and the buffer stands at the group's register nearest the
group's centre. On r27's routed database, legalized, no new buffer stood more than 232 um from
its farthest register. The routed repair read::

   Stage eco, 24.3 min
   Routed stage before repair: setup -0.985 ns, hold -0.093 ns
   Clock leaf balance: deviation from the mean 0.382 ns before, 0.218 ns planned, 2682 buffers
   Clock leaf groups split: 174, for 619 register clock pins over 135 ps at typical or 300 um from their driver
   Nets rerouted 7123
   Router violations 0
   Nets over the antenna ratio 0

On its extraction no register clock pin was over 120 ps at typical; the highest clock pins were
the macro clock pins of bank 2 slice 3 at 148.4 ps, on the macro branch, which no repair touches
(sign-off's clock slew check counts the 10,310 register clock pins). The closing stage took
three rounds::

   Input of close1, setup slow: WNS -3.533 ns, TNS -75.059 ns, 84 endpoints failing
   Input of close1, hold fast: WNS -0.120 ns, TNS -1.586 ns, 52 endpoints failing
   Input of close1, electrical: 60 slew, 42 capacitance, 0 fanout misses
   Changed by close1: 192 added, 72 resized, 30 moved, 0 removed, 257 rewired
   Input of close2, setup slow: WNS -0.625 ns, TNS -0.812 ns, 5 endpoints failing
   Changed by close2: 11 added, 13 resized, 9 moved, 0 removed, 32 rewired
   Input of close3, setup slow: WNS -0.248 ns, TNS -0.383 ns, 3 endpoints failing
   Changed by close3: 1 added, 14 resized, 9 moved, 0 removed, 11 rewired
   Routed close3, setup slow: WNS 0.124 ns, TNS 0.000 ns, 0 endpoints failing
   Routed close3, hold fast: WNS 0.051 ns, TNS 0.000 ns, 0 endpoints failing
   Routed close3, electrical: 0 slew, 0 capacitance, 0 fanout misses

The misses at each round's input were egress output register paths (``u_egress/egr_tdata``) and
FIFO entry paths, as in r27. The final database has 60,258 standard cells (r27 59,843), 3,003 of
them hold buffers (r27 2,815) and 7,163 driving clock nets (r27 7,010: 159 gates, 3 region roots,
3 macro branch buffers, 5 delay cells, 3,899 balance buffers, 3,094 others).

Setup endpoints at the slow corner, func mode (``make endpoint-slack`` on the final database and
close3's extraction)::

   slack (ns)       9.709 ns        9.346 ns
                    r27    r29      r27    r29
   below 0            0      0       30     39
   0 to 0.1           0      0       62     74
   0.1 to 0.2         2      7       72     85
   0.2 to 0.35       20     26      110    130
   worst slack   +0.175 +0.124   -0.188 -0.239
   TNS            0.000  0.000   -1.772 -2.948

Clock tree on close3's extraction (``make clock-leaves``)::

   slow: 10218 clk_core registers, mean 3.131 ns, 86 over 0.25 ns above it, 31 over 0.30 ns
     north       2011   3.019   3.149   3.637
     south       2448   2.974   3.135   3.504
     west        5759   3.003   3.123   3.373
   register clock          10310 0.129 / 0.087 / 0.071, over 0.150: 0 / 0 / 0

The register clock pins now reach 87 ps at typical (r27 179 ps). The price is skew: the new
buffers come after the leaf balance, so their registers are one stage later than planned, and the
registers lie up to 0.506 ns from their mean at slow (r27 0.477 ns). The latest are the split
groups of bank 0's input and read stages and of the egress FIFO.

Sign-off on the base
--------------------

The first sign-off run of r29 (started by the make at 21:29) passed every check up to LVS but
failed the clocks check on one item only::

   fail pending/slew/*: nothing fails under the pending row corvus_rpe:clocks:slew/*: remove the row

The register clock pins had read 87 ps at most. The run was stopped at DRC, together with the
revision's rounds, the two slew rows left ``signoff/pending`` (0ad5958), and ``make signoff
THREADS=12`` was run again in the same folder: the base's stages were up to date, and the
revision's rounds went on from round 2's database. The base's run
(``signoff run signoff/corvus_rpe.toml -j 12 --record``, started at 21:53)::

   PASS  electrical   19 of 19 items passed, 232 s
   PASS  slack        39 of 39 items passed, 274 s
   PASS  clocks       16 of 16 items passed, 501 s
   PASS  power        4 of 4 items passed, 520 s
   PASS  ir           2 of 2 items passed, 664 s
   PASS  lvs          10 of 10 items passed, 777 s
   PASS  drc          3 of 3 items passed, 3074 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS corvus_rpe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====  =====  ======  ========  ==================================================================
mode   check  corner  slack     path
=====  =====  ======  ========  ==================================================================
func   setup  slow    +0.124    ``g_ingress[0].u_ingress/head_slot[2]`` to the enable of ingress 1's tail clock gate
func   hold   fast    +0.051    ``u_context/g_entry[14].entry_mask[1]`` to ``g_entry[12].entry_mask[1]`` (scan neighbours)
shift  setup  slow    +16.029   egr_tready to ``u_egress/egr_tdata[3]``
shift  hold   fast    +0.051    as in func (+0.05129)
=====  =====  ======  ========  ==================================================================

The clock check's slew item reads 87.00 ps at most (``u_sched/op_kind[7]``), 0 of 10,310 pins
over 150 ps, and the port registers lie within 0.167 ns of the mean at slow (at most 0.5).
Power on the workload is 244.39 mW, of which the clock network takes 58.24 mW (r27 243.47 and
57.53 mW). IR drop is 2.08 mV (0.17%) on VDD and 1.55 mV (0.13%) on VSS.

Own checks on the base (``make own-checks``, run by the make after sign-off): scan shift (16
chains, longest 682, 0 wrong bits), four-state, latency (8 and 5 cycles at worst), netlist
figures (fold_rate 3.847 to 3.873 and egress_rate 1.000 on the synthesized and final netlists),
utilization (55.97%) and TopMetal2 pass. The clock check fails::

   clock_skew: FAIL clk_core register arrival 0.506 ns from the mean at slow, over the limit of 0.300 ns
   clock_skew: FAIL clk_core register arrival 0.347 ns from the mean at typ, over the limit of 0.300 ns

with the macro branch 1.274 ns before the mean register at slow (r27 0.477 ns, 0.327 ns and
1.269 ns).

ECO revision (e07)
------------------

The four rounds ran on r29's final database at 9.346 ns, against a limit of 1,807 changes (3% of
its 60,258 standard cells). Rounds 1 and 2 ran in the stopped make, rounds 3 and 4 in the last
one::

   Input of round1, setup slow: WNS -0.239 ns, TNS -2.948 ns, 39 endpoints failing
   Changed by round1: 368 added, 116 resized, 50 moved, 0 removed, 432 rewired
   Input of round2, setup slow: WNS -0.074 ns, TNS -0.074 ns, 1 endpoints failing
   Changed by round2: 12 added, 2 resized, 1 moved, 0 removed, 14 rewired
   Input of round3, setup slow: WNS 0.142 ns, TNS 0.000 ns, 0 endpoints failing
   Changed by round3: nothing, so the input is passed on without routing
   Changed by round4: nothing, so the input is passed on without routing
   eco: after routing, 382 added, 118 resized, 51 moved, 0 removed against the base, 551 of 1807

Sign-off (``signoff run signoff/corvus_rpe_eco.toml -j 12 --record``, beside the base's run)::

   PASS  frozen       8 of 8 items passed, 302 s
   PASS  clocks       16 of 16 items passed, 487 s
   PASS  ir           2 of 2 items passed, 714 s
   PASS  lvs          10 of 10 items passed, 909 s
   PASS  drc          3 of 3 items passed, 3099 s
   SIGNOFF PASS corvus_rpe_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +0.142 ns at 9.346 ns (``g_ingress[0].u_ingress/head_slot[3]`` to the enable of ingress 2's
tail clock gate), hold +0.100 ns at fast; the goals item counts 0.911% of cells changed (at most
3). The clock pins are the base's (87.00 ps at most at typical). Power on the workload at
9.346 ns is 254.14 mW, 60.52 mW of it in the clock network; IR drop 2.16 mV (0.18%) on VDD and
1.61 mV (0.13%) on VSS. Own checks (``make own-checks-eco``): scan shift, four-state, latency,
netlist figures (fold_rate 3.847 to 3.873, egress_rate 1.000), utilization, TopMetal2 and the grid
comparison (equal on 8 layers) pass; the clock check fails at 0.507 ns at slow and 0.348 ns at
typical.

Release bars
------------

Once each recorded run had ended, ``make release-base THREADS=8`` (started at 22:57) and ``make
release-eco THREADS=8`` (23:07) ran each revision's whole sign-off under the release bars, each
in a folder of its own::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS corvus_rpe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS corvus_rpe_eco: 31 passed; not applicable: rebuilt, levels, faults

Their DRC items took 901 and 876 s, against 3,074 and 3,099 s in the recorded runs; why was not
looked into. The views
of both revisions were written by the make after each revision's own checks, from the final
databases that sign-off read, and the make ended with an error from the own clock check of each
revision and from nothing else. ``runs/signoff.csv`` is the record of the two recorded runs.

Changes from r27 and release 1.1
--------------------------------

=====================================================  ======================  ======================  ======================
figure                                                 release 1.1             r27, e06                r29, e07
=====================================================  ======================  ======================  ======================
sign-off, base / revision                              PASS / PASS             FAIL / FAIL (clocks)    PASS / PASS
checks passed, base / revision                         29 / 30                 28 / 29                 29 / 30
standard cells, base / revision                        61,827 / 62,347         59,843 / 60,148         60,258 / 60,640
cells changed by the ECO (sign-off's count)            683 (1.10%)             511 (0.85%)             549 (0.91%)
cells that drive clock nets                            8,620                   7,010                   7,163
hold buffers in the base                               3,406                   2,815                   3,003
mean register insertion at slow                        3.549 ns                3.120 ns                3.131 ns
register arrivals, largest deviation at slow           0.340 ns                0.477 ns                0.506 ns
register clock pin slew at typical                     124 ps                  179 ps (12 over)        87 ps
setup WNS at 9.709 ns, base                            +0.100 ns               +0.175 ns               +0.124 ns
endpoints failing at 9.346 ns on the base, worst       43, -0.263 ns           30, -0.188 ns           39, -0.239 ns
setup WNS at 9.346 ns, revision                        +0.115 ns               +0.128 ns               +0.142 ns
hold WNS, base / revision                              +0.052 / +0.100 ns      +0.048 / +0.086 ns      +0.051 / +0.100 ns
power, base / revision                                 247.59 / 257.53 mW      243.47 / 253.13 mW      244.39 / 254.14 mW
clock network power, base / revision                   61.16 / 63.54 mW        57.53 / 59.77 mW        58.24 / 60.52 mW
IR drop on VDD, base / revision                        0.14% / 0.15%           0.16% / 0.17%           0.17% / 0.18%
=====================================================  ======================  ======================  ======================

``runs/r29_final.png`` is the finishing stage's ``final_full.png`` of r29, reduced with
``convert -resize 720x -colors 64``.
