r09: make signoff from a clean checkout
=======================================

``make signoff THREADS=8`` ran in a fresh clone of commit b719f8a with ``build/`` linked to an
empty folder. It synthesized the frozen RTL and ran every stage (floorplan, scan, placement, clock
tree, leaf balance, global route, detailed route, routed repair, fill and GDS), then the whole
sign-off run on ``signoff/corvus_rpe.toml`` with ``--record``, the project's own checks and the
hand-off views. The revision of that commit had no ECO stage in ``make signoff`` yet.

.. image:: r09_final.png

Stage reports (func mode, slow corner unless named, capacitance scaled as sign-off scales it from
global route on)::

   stage          parasitics      setup WNS   hold WNS fast   clk_core min / mean / max   cells
   clock tree     placement         +0.307       +0.027        3.030 / 3.253 / 3.509      53,407
   global route   global route      +0.098       +0.044        3.157 / 3.343 / 3.675      56,600
   routed         extracted         +0.496 (nominal), -0.078 (x1.12)   2.968 / 3.277 / 3.618
   repaired       extracted         -0.031       +0.039        3.394 / 3.551 / 3.888      61,804

   balance:  clk_core registers, largest deviation from the mean at slow: 0.441 ns before, 0.216 ns planned
             Buffers added ahead of leaf drivers: 2245
   eco:      Routed stage before repair: setup -0.078 ns, hold -0.088 ns
             Clock leaf balance: deviation from the mean 0.416 ns before, 0.217 ns planned, 3277 buffers
             [INFO RSZ-0032] Inserted 1755 hold buffers.

Sign-off's own lines for what did not pass::

   OPEN  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.030797 ns (at least 0),
         u_context/slot_state_flat[43]$_DFF_PN0_/Q to g_ingress[3].u_ingress/g_tail[0].u_tail_gate/u_gate/GATE;
         1 of 21581 endpoints miss
   OPEN  electrical   11 of 19 items passed
         fail slew/func/slow_1p08V_125C: 14 pins over; worst g_bank[1].u_bank/_0940_/A 2.818 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 22 pins over; worst g_bank[1].u_bank/wire26896/X 436.3 fF (at most 300)
         (6 and 5 capacitance pins at typical and fast; the same pins in shift mode)
   FAIL  clocks       16 of 17 items passed
         fail pending/slew/*/typ_1p20V_25C: nothing fails under the pending row ...: remove the row

The clock pin slew that r07 missed is met: the routed repair now keys its leaf buffers on the
typical corner. The pending row for it was stale and made ``clocks`` fail, so it was removed.

Worst paths of each mode, from sign-off's timing reports:

.. list-table::
   :header-rows: 1

   * - mode, check
     - slack (ns)
     - path
   * - func, setup, slow
     - -0.031
     - ``u_context/slot_state_flat[43]`` through the scheduler's grant logic to the enable of
       ingress port 3's tail clock gate. The enable is checked against the gate's own clock pin,
       which sees the clock at the leaf level above the registers.
   * - func, hold, fast
     - +0.039
     - ``u_egress/g_entry[4].entry[0]`` to ``u_egress/g_entry[1].entry[0]`` (scan neighbours)
   * - shift, setup, slow
     - +16.303
     - egr_tready to ``u_egress/egr_tdata[57]``
   * - shift, hold, fast
     - +0.039
     - the same scan neighbours as in func

Register clock arrivals by region on the final extraction (mid-point of early and late, ns)::

   region   registers   slow min / mean / max     fast min / mean / max     root input slow / fast
   west          5447   3.443 / 3.559 / 3.888     1.449 / 1.542 / 1.723     1.224 / 0.531
   south         1955   3.394 / 3.543 / 3.816     1.467 / 1.527 / 1.693     0.930 / 0.403
   north         2816   3.421 / 3.541 / 3.782     1.441 / 1.527 / 1.688     0.729 / 0.319
   macro pins      32   2.133 / 2.366 / 2.609     0.917 / 1.063 / 1.215

In r07 the region means were 3.468, 3.174 and 3.204 ns at slow (west, south, north), 0.29 ns
apart, and each region spread over 0.7 to 0.9 ns. In r09 they lie within 0.02 ns, and each region
spreads over 0.4 to 0.45 ns.

Setup endpoints by slack at the slow corner in func mode (``make endpoint-slack`` on r09's final
database)::

   slack (ns)       9.709 ns   9.346 ns
   below 0                 1         60
   0 to 0.1                4        102
   0.1 to 0.2              8        145
   0.2 to 0.35            42        173
   0.35 and above      27517      27092
   worst slack        -0.031     -0.394

Against r07 the setup miss fell from -0.320 ns at 45 endpoints to -0.031 ns at one, and the
egress flush path, r07's worst, now meets. The register arrivals spread 0.494 ns at slow against
0.934 ns, but 0.337 ns above the mean is still over the specification's 0.3 ns: the late context
table leaves again. The routed repair's second balance added 3,277 buffers and raised the mean by
0.27 ns for little less deviation, as in r08. The remaining slew and capacitance misses sit on
the repair's own buffers in bank 1 (``wire26896``, ``fanout25118``), sized on placement estimates
and then routed longer. Run r11 takes both on.
