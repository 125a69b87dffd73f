r11 and r12: a 1.0 ns data slew target, one balance
===================================================

The third attempt at the setup and electrical misses, on r08's placement and clock tree (so on
r07's placement), judged with the flow's own reports and no sign-off run. Three changes against
r09's flow:

* The repairs at global route hold data nets to 1.0 ns of slew at the slow corner (Liberty allows
  2.5 ns), so that long wires such as r08's egress select (a sg13g2_buf_2 driving 0.64 pF at
  2.0 ns) get repeaters before routing.
* The balance stage delays clk_cfg's root to the planned clk_core mean, and the routed repair does
  not balance the leaves a second time.
* r11 also held data nets to 1.0 ns in the routed repair. r12 kept r11's routed database and ran
  the routed repair without that target.

From the logs::

   r11 grt:   [INFO RSZ-0034] Found 973 slew violations.
              [INFO RSZ-0038] Inserted 781 buffers in 794 nets.   [INFO RSZ-0039] Resized 786 instances.
   r11 eco:   Routed stage before repair: setup -0.046 ns, hold -0.154 ns
              Electrical misses before repair 11
              [INFO RSZ-0034] Found 569 slew violations.
   r12 eco:   Nets rerouted 3967

.. list-table:: Slow corner, func mode, capacitance scaled as sign-off scales it
   :header-rows: 1

   * - figure
     - r09 (clean run)
     - r11
     - r12
   * - electrical misses before the routed repair
     - 94
     - 11
     - 11
   * - setup before the routed repair (ns)
     - -0.078
     - -0.046
     - -0.046
   * - setup after it, WNS / TNS (ns)
     - -0.031 / -0.031
     - -1.543 / -364.852
     - -0.527 / -1.553
   * - clk_core arrivals min / mean / max (ns)
     - 3.394 / 3.551 / 3.888
     - 3.063 / 3.417 / 3.982
     - 3.079 / 3.445 / 3.855
   * - pins over a limit (flow's report)
     - 41
     - 62
     - 3 (fanout, antenna diodes counted)
   * - standard cells
     - 61,804
     - 60,781
     - 60,268

The slew target at global route did what it was for: the routed database came out with 11
electrical misses instead of 94, and r12 ended with none that sign-off counts. In the routed
repair the same target buffered 569 nets sized on placement estimates (EST-0027), and setup fell
to -1.543 ns across the crossbar (r11). Without the second balance the routed registers spread
over 0.78 ns, and r12's worst path, ``u_regs/stage_mask[7]`` into a context entry's clock gate
enable, missed by 0.527 ns on that skew.

Neither result beat r09 on setup, so the flow stays as r09 ran it, and r09 is the base that the
revision and the hand-off are made from. The next attempt would combine the global route slew
target with r09's routed repair and its second balance; it has not been run.
