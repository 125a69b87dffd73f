e02: the 107 MHz revision on r09
================================

The four ECO rounds of ``eco/`` ran on r09's final database, the clean build of the base, with
``make eco-revision ECO_BASE=<r09's build folder> FLOW_THREADS=4``, then the finishing stage (fill,
netlist, GDS) and the whole sign-off run on ``signoff/corvus_rpe_eco.toml`` with ``--record``
(``-D build=... -D base=...`` naming the two folders). The rounds and the configuration are those
of commit a160b5e, with the change limit set to 3% of r09's 61,804 standard cells (1,854).

From the rounds' reports (func mode, 9.346 ns, sign-off's scaled extraction of each round)::

   input of round 1   setup slow WNS -0.394 ns, TNS -5.934 ns, 60 endpoints; hold fast +0.039 ns
                      14 slew, 22 capacitance misses (r09's own)
   round  setup slow WNS / failing   hold fast   slew / capacitance   changed against r09
     1         -0.564 / 113           +0.083         0 / 13                  683
     2         +0.144 / 0             +0.097         0 / 3                   730
     3         +0.143 / 0             -0.029         0 / 0                   743
     4         +0.143 / 0             +0.100         0 / 0                   744

   Against the base: 551 added, 129 resized, 64 moved, 0 removed, 744 counted of 1854

Round 1 put a hold delay cell (``u_context/hold27371``, sg13g2_dlygate4sd3_1, 0.93 ns) on the
path from the staged mask in ``u_regs`` to the context entries' clock gate enables, and after
routing 113 endpoints failed, worst -0.564 ns. Round 2, working on the extraction, met setup
everywhere and left three capacitance misses. Round 3 put buffers beside those drivers and broke
hold on one scan path by 29 ps, which round 4 mended with one hold buffer. The five fanout misses
that the rounds count are antenna diodes, which sign-off does not count as fanout.

The revision also mends the base's own slew and capacitance misses, since its rounds repair every
electrical miss at 9.346 ns, and the clock tree is the base's, so the register arrivals still lie
up to 0.339 ns from their mean at slow (own clock check).

Project's own checks on the revision::

   check-scan          PASS  10310 flops, 10310 on 16 chains, longest 682 (final netlist)
   utilization         PASS  55.96 % (the base's placement)
   clock_skew          FAIL  clk_core register arrival 0.339 ns from the mean at slow
   tm2                 PASS
   frozen_grid         PASS  the supply wiring equals the base's on 8 layers
   netlist figures     PASS  fold_rate 3.847 to 3.873, egress_rate 1.000 on the synthesized and
                             final netlists (sign-off's gate-level workload runs of this revision)

Sign-off's worst paths of each mode at 9.346 ns (clk_cfg 18.692 ns in func, 40 ns in shift)::

   func, setup, slow    +0.143 ns  u_regs/stage_mask[17] to u_context/g_entry[8].u_entry_gate (gate enable)
   func, hold, fast     +0.100 ns  bank 2 slice 1 hist2_data[11] to dout_data[9] (scan neighbours)
   shift, setup, slow  +16.255 ns  egr_tready to u_egress/egr_tdata[42]
   shift, hold, fast    +0.100 ns  the same scan neighbours

The whole run read the power check's workload at the bench's default period (9.71 ns) against
the revision's 9.346 ns, so power failed and IR drop could not run. The configuration now passes
``+period_ns=9.346`` to the workload, and ``--only power,ir`` with it passed: 257.5 mW at the
typical corner, and 0.152% (1.82 mV) on VDD and 0.136% on VSS.

The whole run ended ``SIGNOFF FAIL corvus_rpe_eco (not signed off): 28 passed; failed: power,
ir``. DRC (65 min), LVS, equivalence with the RTL, the gate-level bench, frozen (8 of 8), the
period and change goals (734 cells changed in sign-off's count, which leaves out the antenna
diodes) and every timing check passed. runs/signoff.csv holds its figures beside r09's.

``make views VIEWS_REVISION=eco`` (on e02's folders) wrote the GDS, LEF abstract, netlist, SPEF
and Liberty at slow, typical and fast, the SDC of each mode and the timing reports of each mode and
corner. Its last step, which copies sign-off's reports, failed as it should: the whole run wrote
no IR report, since IR drop could not run there.
