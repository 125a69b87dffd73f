r15 and e03: release 1.0
========================

Release 1.0 is commit ff15632. The repository was cloned fresh at that commit, ``build/`` was
linked to an empty folder under ``/var/cache``, and ``make signoff THREADS=8`` was started at
02:40 UTC. It built the base through its closing stage and GDS by 04:30 (r15), and then the ECO
rounds, finishing stage and round reports of the 107 MHz revision by 05:13 (e03).

What did not go as planned, in order:

* Both sign-off commands stopped at once with ``SIGNOFF ERROR: CI and releases compare figures
  with the record; write it in a run of your own``, because the Makefile passed ``--record`` and
  ``--release`` together. The base's own checks and views, which ran after the error, were
  stopped, and so was that make once the revision's sign-off command had failed the same way.
* The Makefile was corrected at a42a9dc (``--record`` alone, and ``make release`` for the runs
  under the release bars) and the checkout moved to it. No stage input changed, so no stage was
  rebuilt. The base's recorded run was then started by a dry run of ``make signoff-base``, whose
  recipe line holds ``$(MAKE)`` and is therefore executed by make. It ran
  ``signoff run signoff/corvus_rpe.toml -j 8 --record`` in this checkout from 04:33 to 05:31, and
  its own checks and views were made afterwards with ``make -k own-checks`` and ``make views``.
* ``make signoff-eco THREADS=8`` then rebuilt the revision's finishing stage and its four round
  reports, because the stopped make's own checks of the revision had set ``FLOW_BUILD`` to the
  revision's folder and written the flow's ``final`` and ``report`` stamps over the revision's
  (fixed at 301d214, to which the checkout moved before the revision's own checks ran). The
  finishing stage reads the unchanged fourth round, and its report gives the same figures as
  before. The revision's recorded run, own checks and views followed.
* ``make release-base`` and ``make release-eco`` ran each revision under the release bars after
  its recorded run, in ``build/signoff/NAME_release``.

Between ff15632 and 301d214 only the Makefile, the documents, the run records, the pending list
and the analysis scripts changed.

Stage settings
--------------

No stage setting is a target-specific export any more, so none reaches the stages that make
builds on the way to another. Each stage's settings are on its command line and in its stamp,
where ``make -n`` shows them. From an empty folder, the seven stage lines of ``make -n grt`` equal
the first seven of ``make -n final`` (the remaining 22 are routing, extraction, the repair, the
closing rounds and fill), and a ``make final`` after ``make grt`` runs those 22 lines as they
stand. The lines for the tree, balance, global route and routing stages, with the runner's common
part left out::

   SCAN_INPUTS_FREE=1 CTS_BUF_LIST="sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16" CTS_CLUSTER_SIZE=8 CTS_BUF_DISTANCE=400 STAGE_INPUT=build/corvus_rpe/place.odb STAGE_OUTPUT=build/corvus_rpe/cts_tree.odb
   SCAN_INPUTS_FREE=1 CTS_BUF_LIST="sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16" CTS_CLUSTER_SIZE=8 CTS_BUF_DISTANCE=400 HOLD_SLACK_MARGIN=0.03 STAGE_INPUT=build/corvus_rpe/cts_tree.odb STAGE_OUTPUT=build/corvus_rpe/cts.odb
   SCAN_INPUTS_FREE=1 STAGE_INPUT=build/corvus_rpe/cts.odb STAGE_OUTPUT=build/corvus_rpe/balance.odb
   SCAN_INPUTS_FREE=1 STAGE_INPUT=build/corvus_rpe/balance.odb STAGE_OUTPUT=build/corvus_rpe/grt.odb
   SCAN_INPUTS_FREE=1 STAGE_INPUT=build/corvus_rpe/grt.odb STAGE_OUTPUT=build/corvus_rpe/route.odb

These are the settings that ``make final`` from empty gave before, when they were inherited from
the repair stage, and CORNERS is slow, typical and fast for every stage. The release run's stage
reports up to the routed repair equal r09's, which was made that way.

Base (r15)
----------

Up to the routed repair the base is r09 again: the global route, route and repair stage reports
are equal, with 2,245 balance buffers in stage ``balance`` and 3,277 in the routed repair. The
closing stage then ran as in trial r13::

   Input of close1, setup slow: WNS -0.031 ns, TNS -0.031 ns, 1 endpoints failing
   Input of close1, electrical: 14 slew, 22 capacitance, 0 fanout misses
   Changed by close1: 14 added, 23 resized, 10 moved, 0 removed, 27 rewired
   Input of close2, hold fast: WNS -0.024 ns, TNS -0.024 ns, 1 endpoints failing
   Changed by close2: 1 added, 0 resized, 0 moved, 0 removed, 1 rewired
   Input of close3, setup slow: WNS 0.108 ns, TNS 0.000 ns, 0 endpoints failing
   No miss on the input's extraction, so the database is passed on unchanged
   Closed: no setup, hold, slew, capacitance or fanout miss at any corner

The base has 61,823 standard cells, fill aside. Hold buffers, counted by name in each stage's
database: 1,043 after the tree, 602 at global route, 1,755 in the routed repair and 6 in the
closing stage, 3,406 in all.

Sign-off's lines for the base::

   FAIL  electrical   17 of 19 items passed, 452 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_egress/place16838/X 300.2 fF (at most 300)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_egress/place16838/X 300.2 fF (at most 300)
   PASS  slack        39 of 39 items passed, 458 s
   PASS  clocks       16 of 16 items passed, 733 s
   PASS  drc          3 of 3 items passed, 3415 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL corvus_rpe (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The one pin is a repair buffer on the egress channel's long wires. The flow's extraction of the
same database read it just under 300 fF, and the closing stage counts a miss only over the
limit, so it passed the database on. A margin of a few percent on that count would have sent it
to a fourth round. It is not in the flow yet and is the next change to it.

Worst path of each mode and check, from sign-off's timing reports:

=====  =====  =====  ========  ==================================================================
mode   check  corner slack     path
=====  =====  =====  ========  ==================================================================
func   setup  slow   +0.108    ``u_regs/stage_mask[17]`` to the enable of context entry 12's clock gate
func   hold   fast   +0.052    ``u_egress/g_entry[3].entry[37]`` to ``g_entry[1].entry[37]`` (scan neighbours)
shift  setup  slow   +16.302   egr_tready to ``u_egress/egr_tdata[57]``
shift  hold   fast   +0.052    as in func
=====  =====  =====  ========  ==================================================================

Setup endpoints by slack at the slow corner, func mode (``make endpoint-slack``)::

   slack (ns)       9.709 ns        9.346 ns
                    r09    r15      r09    r15
   below 0            1      0       60     48
   0 to 0.1           4      0      102     80
   0.1 to 0.2         8     10      145    117
   0.2 to 0.35       42     30      173    184
   0.35 and above 27517  27532    27092  27143
   worst slack   -0.031 +0.108   -0.394 -0.255

Register clock arrivals by clock region on the last closing round's extraction
(``make clock-leaves``, ns)::

   region  registers   slow min / mean / max    fast min / mean / max
   north        2690   3.421 / 3.536 / 3.784    1.464 / 1.534 / 1.688
   south        1479   3.394 / 3.537 / 3.816    1.467 / 1.528 / 1.693
   west         6049   3.443 / 3.560 / 3.889    1.441 / 1.537 / 1.723

The own clock check reads 0.338 ns from the mean at slow, and the 120 registers over 0.3 ns are
the ones set out in the specification's clock tree section. The fourth attempt at them (r14) was
not taken into the flow.

Sign-off's power check gives the clock network's power as ``clock_power_mw`` in its report:
61.16 mW of 247.59 mW (24.7%). An earlier version of this record said that the check gives no
total by group and summed its per-instance list over the 8,620 cells that drive a clock net
(59.91 mW) with a script that is no longer in the flow; sign-off's own figure replaces it. IR drop is 1.77 mV (0.148%) on VDD and 1.56 mV (0.13%) on VSS.

Own checks: scan shift, four-state, latency, netlist figures (fold_rate 3.847 to 3.873,
egress_rate 1.000), utilization (55.96%) and TopMetal2 pass; the clock check fails at 0.338 ns.

ECO revision (e03)
------------------

The four rounds ran on r15's final database at 9.346 ns. The first round's setup repair stopped
with RSZ-0074 and was run again with sizing and pin swaps only, as ``eco/steps.tcl`` provides::

   Input of round1, setup slow: WNS -0.255 ns, TNS -4.277 ns, 48 endpoints failing
   Changed by round1: 467 added, 115 resized, 57 moved, 0 removed, 550 rewired
   repair_timing -setup -setup_margin 0.3 -skip_buffer_removal -max_buffer_percent 1.199 stopped: RSZ-0074
   Input of round2, setup slow: WNS -0.031 ns, TNS -0.031 ns, 1 endpoints failing
   Changed by round2: 18 added, 1 resized, 0 moved, 0 removed, 28 rewired
   Input of round3, setup slow: WNS 0.071 ns, TNS 0.000 ns, 0 endpoints failing
   Changed by round3: 0 added, 0 resized, 0 moved, 0 removed, 0 rewired
   Against the base: 490 added, 116 resized, 57 moved, 0 removed, 663 counted of 1854 (3% of 61823 standard cells)

Rounds 3 and 4 found nothing to change. The limit comes from the base's 61,823 standard cells,
counted in its final database without fill and decap. Sign-off's goal counts 658 (485 added, 116
resized, 57 moved), 1.06% of its estimate of the base, since it does not count as added the five
antenna diodes that the rounds put in.

Sign-off's lines for the revision::

   PASS  frozen       8 of 8 items passed, 274 s
   FAIL  electrical   17 of 19 items passed, 376 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_egress/place16838/X 300.3 fF (at most 300)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_egress/place16838/X 300.3 fF (at most 300)
   PASS  slack        39 of 39 items passed, 378 s
   PASS  power        4 of 4 items passed, 595 s
   PASS  ir           2 of 2 items passed, 770 s
   PASS  drc          3 of 3 items passed, 3102 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL corvus_rpe_eco (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record

The rounds left the base's pin as it was, since their own count saw no miss there either.

=====  =====  =====  ========  ==================================================================
mode   check  corner slack     path
=====  =====  =====  ========  ==================================================================
func   setup  slow   +0.070    ``g_ingress[1].u_ingress/head_offset[3]`` to the enable of ingress port 2's tail clock gate
func   hold   fast   +0.100    ``g_bank[2].u_bank/g_slice[1].hist2_data[11]`` to ``dout_data[9]``
shift  setup  slow   +16.263   egr_tready to ``u_egress/egr_tdata[42]``
shift  hold   fast   +0.100    as in func
=====  =====  =====  ========  ==================================================================

Power on the workload at 9.346 ns is 257.51 mW, of which the clock network takes 63.55 mW
(``clock_power_mw``, 24.7%). IR drop is 1.83 mV (0.15%) on VDD and 1.63 mV (0.14%) on VSS. Own checks: scan shift,
four-state, latency, netlist figures (fold_rate 3.847 to 3.873, egress_rate 1.000), utilization,
TopMetal2 and the grid comparison (equal on 8 layers) pass; the clock check fails at 0.338 ns on
the frozen tree.

Release bars
------------

``make release-base`` ran the base's whole run under the release bars in 16 minutes, since
sign-off's DRC took 955 s on the unchanged layout::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL corvus_rpe (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults

``make release-eco`` did the same for the revision in 17 minutes::

   FAIL  electrical   17 of 19 items passed, 288 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL corvus_rpe_eco (not signed off): 30 passed; failed: electrical; not applicable: rebuilt, levels, faults

Both revisions' views were written by their ``make views`` steps with sign-off's timing and IR
reports copied in. ``runs/signoff.csv`` is the record of the two recorded runs.
