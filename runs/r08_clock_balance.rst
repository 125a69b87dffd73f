r08: clock leaf balance and scaled global route parasitics
=========================================================

Two trials of the closure changes, both on r07's databases, to judge them before the clean run.

* r07e kept r07's routed database and ran only the new routed repair: leaves balanced on the
  extraction, clock leaf buffers keyed on 135 ps at the typical corner, hold repair that first
  spares paths under 0.2 ns of setup slack, and a second slew and capacitance repair after timing.
* r08 kept r07's placement and clock tree and ran the new stages from there: the leaf balance on
  global route parasitics, global route with the capacitance scaled by 1.12 at slow and 0.88 at
  fast, setup repaired there with 0.1 ns of margin, then routing and the new routed repair.

Neither trial had a sign-off run. The figures below are the flow's own stage reports, on
extraction scaled as sign-off scales it, in func mode.

From the logs::

   r08 balance:  clock balance: target 3.450 ns at slow, 1405 of 2185 leaves delayed by 3125 sg13g2_buf_2 cells
                 clock balance: largest deviation from the mean 0.477 ns before, 0.216 ns planned
   r08 grt:      [INFO RSZ-0099] Repairing 454 out of 454 (100.00%) violating endpoints...
                 WNS -0.579 before, +0.111 after; [INFO RSZ-0032] Inserted 507 hold buffers.
   r08 eco:      eco: routed setup -0.683 ns, hold -0.169 ns, 108 electrical misses
                 Clock leaf balance: deviation from the mean 0.384 ns before, 0.216 ns planned, 2739 buffers
                 [INFO RSZ-0032] Inserted 1878 hold buffers.

.. list-table:: Repaired and routed, slow corner unless named
   :header-rows: 1

   * - figure
     - r07
     - r07e
     - r08
   * - setup WNS / TNS (ns)
     - -0.320 / -4.578
     - -0.083 / -0.089
     - -0.388 / -0.896
   * - hold WNS fast (ns)
     - +0.043
     - +0.052
     - +0.051
   * - clk_core arrivals min / mean / max (ns)
     - 2.753 / 3.339 / 3.686
     - 3.137 / 3.440 / 3.756
     - 3.461 / 3.626 / 3.952
   * - largest deviation from the mean (ns)
     - 0.586
     - 0.316
     - 0.326
   * - clk_cfg mean (ns)
     - 3.256
     - 3.256
     - 3.250
   * - pins over a slew, capacitance or fanout limit (flow's report)
     - 34
     - 31
     - 23
   * - standard cells
     - 56,817
     - 58,758
     - 62,236

The spread of r07 (0.94 ns) came from the gated subtrees. Every leaf of the tree builder lies
behind a chain of ten to twelve sg13g2_buf_16 delay buffers that balances a region's ungated
registers against its clock gates, and the gated subtrees differ by up to 0.6 ns. The balance
took the spread at global route from 0.94 to 0.53 ns in r08, and the routed spread to 0.49 ns.
What remains above the mean is a group of late context table leaves, about 0.33 ns late, which no
delay can pull in.

r08 was worse than r07e on setup for three causes, read from its worst paths.

* The worst path (-0.388 ns) runs from bank 3's ``flush_valid`` through the egress select. A
  sg13g2_buf_2 (``u_egress/place16938``) drives 0.64 pF of wire at 2.0 ns of slew into a
  sg13g2_nand4_1, which takes 2.8 ns. Liberty allows 2.5 ns of slew, so no repair touched it.
* The balance in the routed repair raised the mean register by 0.27 ns for 2,739 more buffers and
  cut the deviation only from 0.384 to 0.326 ns.
* clk_cfg stayed at its tree's alignment while the clk_core mean rose, so it arrived 0.38 ns
  early, and a clk_cfg to clk_core path (``u_cfg/req`` to a context entry gate) missed by
  0.105 ns.

The changes that followed (r11) hold data nets to 1.0 ns of slew during the repairs at global
route and on the routed database, drop the second balance, and delay clk_cfg's root to the planned
clk_core mean in the balance stage.
