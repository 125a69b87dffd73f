r04: first pass through clock tree, routing and GDS
===================================================

The placed database of r03 was taken through the clock tree, post-tree repair, global route with
antenna repair, detailed route and fill, and streamed to GDS. Detailed routing finished with no
router violation, and global routing with no overflow. The routed design does not meet timing.

From the stage reports (func mode, extracted parasitics of the routed stage)::

   corner  setup WNS  setup TNS   hold WNS   hold TNS
   slow       -0.489     -8.311     -0.993    -31.743
   fast        2.726      0.000     -1.025   -354.873

   clock    corner   sinks      min     mean      max   spread
   clk_core slow     10197    3.639    4.479    5.414    1.775

   corner     B_DIN    B_ADDR    A_ADDR
   slow       0.562    -0.092    -0.371
   fast       0.485    -0.158    -0.327

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS slow (ns)
     - hold WNS fast (ns)
     - clk_core spread slow (ns)
     - macro clock offset slow (ns)
   * - clock tree
     - -0.259
     - -0.130
     - 1.477
     - 0.787
   * - global route
     - -0.300
     - -0.855
     - 2.606
     - 1.183
   * - detailed route
     - -0.489
     - -1.025
     - 1.775
     - 1.243

Diagnosis. The clk_core registers' arrivals spread over 1.5 to 2.6 ns, against a plan that assumed
a balanced tree, and the macro branch arrives 1.2 ns early at the slow corner where 0.85 ns was
planned. The repairs after the tree and after global route moved the tree's leaves, and the hold
misses at the fast corner follow the spread. The gated leaf nets behind the clock gates also exceed
the fanout limit of 8 (for example 32 sinks on each crossbar gate). The final report also lists
118 electrical misses (65 slew, 46 capacitance, 7 fanout), for example a slew of 4.49 ns at a
context-table gate. Antenna repair had to run three times after detailed route before no net was
over the ratio.

Three paths are set by the RTL and the floorplan rather than the tree: egr_tready and the register
request drive clock-gate enables without a flop, the banks' page-done reaches the context table
across about 2.5 mm, and the admission round trip runs between ingress ports.

`signoff run signoff/corvus_rpe.toml --only routing,antenna,placement,macros,grid` on the final
database passed all five checks. Not run: its timing, DRC, LVS, power and IR checks. The stage
scripts were tidied after this run (one unused line in the macro branch stage), so the next make
rebuilds from the clock tree. The next
run must balance the gated leaves and the macro branch before any hold repair.
