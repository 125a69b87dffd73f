r03: trial placement at depth 2
===============================

INGRESS_DEPTH was set to 2. Synthesis gave 42,139 cells (38,045 without buffers and ties), and the
placed design holds 48,250 cells. The outline is 3715.20 x 2475.90 um of core at 56.02% utilization
by the specification's definition, and 56.95% after placement.

.. image:: r03_place.png

From the placement report (func mode, slow corner, ideal clocks)::

   WNS    0.157 ns
   TNS    0.000 ns
   u_regs/stage_mask[3]/Q  ->  u_context/unstarted[242]/D               0.157   33 stages
   g_ingress[0].u_ingress/head_offset[5]/Q  ->  u_xbar/g_bank[2].data[95]/D   0.324   32 stages

The 15 clk_core chains hold 680 flops at most, and the clk_cfg chain 92. The placement check passes.

.. list-table::
   :header-rows: 1

   * - figure
     - r02 (depth 4)
     - r03 (depth 2)
   * - synthesized cells
     - 44,905
     - 42,139
   * - placed cells
     - 52,079
     - 48,250
   * - clk_core flops
     - 11,405
     - 10,197
   * - longest chain
     - 761
     - 680
   * - WNS (ns)
     - +0.234
     - +0.157

What stays open: the repair asks for 0.4 ns of setup margin, for the later 107 MHz revision, and 535
endpoints are still under it. The worst is the OPEN command's copy of the staged mask into the
context table. The placed count is 56% above the requirement's estimate of 31,000 cells even at the
smallest depth; the context table alone holds 14,634 placed cells against the plan's 6,500. The
bench figures at depth 2 are in the run record of the bench.
