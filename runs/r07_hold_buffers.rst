r07: hold buffers of the routed repair
======================================

The repair stage of r07 runs on the routed database with an extraction for each corner, with
scan_en and scan_mode left free so that shift paths are repaired too. It repairs hold with a
margin of 0.1 ns, because rerouting the repaired nets moved hold by up to 0.09 ns in r06. From its
log::

   eco: routed setup -1.116 ns, hold -0.224 ns, 113 electrical misses
   [INFO RSZ-0046] Found 2513 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2437 hold buffers.

The final database holds exactly these 2,437 buffers as new sg13g2_dlygate4sd3_1 instances named
``holdN`` beside the routed database's instances, and no instance of the routed database was
removed. The other new instances are fill, 48 antenna diodes, 3 clock leaf buffers and 28 buffers
of the electrical repair.

How we classified them
----------------------

Each buffer was given the worst hold path through it on the final database (both corners, scan
ports free, the stage's own extraction). That path's endpoint was then looked up on the routed
database before the repair, with the extraction that the repair read, at each corner. We call an
endpoint short at a corner when its hold slack there was under the 0.1 ns margin. For a short
endpoint we took the clock arrival at the launch and capture clock pins and the region root above
each (clock_root_west, clock_root_north, clock_root_south, or the macro branch). The setup slack
through each buffer is that of the final database in func mode at the slow corner.

::

   find_timing_paths -path_delay min -scenes fast -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.1
   find_timing_paths -through [get_pins $buffer/X] -path_delay min -group_path_count 1
   set_case_analysis 0 [get_ports {scan_en scan_mode}]
   get_property [get_pins $buffer/X] slack_max

Buffers by class
----------------

Skew is the capture clock arrival less the launch clock arrival at the fast corner, as a median
over the short endpoints of the class. A buffer that serves several endpoints is counted once,
under its worst path.

.. list-table::
   :header-rows: 1
   :widths: 26 9 9 16 10 10 10 10

   * - class
     - buffers
     - endpoints
     - short at fast only, both, slow only
     - worst hold before (ns)
     - skew at fast (ns)
     - buffers on endpoints below 0
     - setup slack under 0.35 ns
   * - scan shift neighbours (Q to SCD)
     - 1,135
     - 1,135
     - 1,004, 109, 1
     - -0.224
     - 0.056
     - 76
     - 0
   * - functional paths within one region tree
     - 764
     - 696
     - 694, 2, 0
     - -0.037
     - 0.077
     - 29
     - 11
   * - input port minimum delay
     - 268
     - 268
     - 259, 8, 0
     - -0.032
     -
     - 26
     - 0
   * - functional paths between region trees
     - 130
     - 70
     - 70, 0, 0
     - -0.061
     - 0.181
     - 44
     - 12
   * - clk_cfg and clk_core crossings
     - 68
     - 63
     - 63, 0, 0
     - -0.095
     - 0.204
     - 24
     - 0
   * - not short before the repair
     - 58
     - 57
     - 0, 0, 0
     -
     -
     - 0
     - 1
   * - macro pins (B_DIN, B_ADDR, A_ADDR)
     - 13
     - 13
     - 10, 3, 0
     - +0.015
     - -0.335
     - 0
     - 0
   * - output port
     - 1
     - 1
     - 1, 0, 0
     - +0.077
     -
     - 0
     - 0
   * - total
     - 2,437
     - 2,303
     -
     - -0.224
     -
     - 199
     - 24

Where they come from
--------------------

* Scan shift neighbours. A chain hop has no logic between Q and SCD, so at the fast corner the
  clock-to-Q of the launching flop is shorter than the hold time, the 50 ps uncertainty and the
  margin, with a median skew of only 56 ps. 504 of the hops lie in the north tree, 431 in the west
  tree and 150 in the south tree, and most are in the banks (432), the context table (299) and
  egress (266). The 110 hops that are short at the slow corner too see a median skew of 0.27 to
  0.37 ns inside one tree (0.47 ns on 7 hops from the north tree to the west tree). That is in
  line with the spread that the project's own clock check reports at slow, registers up to
  0.586 ns from the mean. 21 of the hops were not short before the repair.
* Functional paths within one tree. Direct register-to-register paths with little logic, most of
  them from the crossbar's data registers into the bank input registers (260), inside the bank
  slices (236), in egress (128) and in the ingress queues (115). The west tree holds 504 of them
  and the north tree 249.
* Input ports. The ingress data, user and destination inputs of all four ports (263) and four
  AXI4-Lite inputs. Their minimum input delay is 0 at the mean register arrival, and the input
  registers sit at the pins, so the path is little more than the input buffer. The input registers'
  clock arrives at 1.36 to 1.58 ns at fast, close to the mean of 1.409 ns on the final database.
* Between region trees. 122 go from the skid FIFO entries on the north tree into the egress
  output register on the south tree, and 8 go from the north tree to the west tree (banks and
  context table). The two trees arrive 0.18 ns apart on these paths at fast.
* Crossings. Requests from ``u_cfg`` into ``u_regs`` (42) and responses back (26). The constraints
  add the 150 ps port skew to the 50 ps hold uncertainty between the clocks.
* Macro pins. The early macro branch helps hold at the pins, but its offset shrinks to 0.41 ns at
  the fast corner while the macro hold times stay near 0.38 ns. None of these was below 0 before
  the repair.
* Not short before the repair. 58 buffers sit on paths whose hold slack was above the margin at
  both corners on the routed database, mostly the history and result stages of the bank slices
  (after the repair they read +0.33 ns). The repair stage buffers clock leaves and repairs slew
  and capacitance before it repairs hold, and we did not find which of those steps moved them.

Only 199 buffers serve endpoints whose hold slack was below 0 before the repair. The other 2,158
serve endpoints between 0 and the 0.1 ns margin. On the routed database 170 endpoints are below
0, 534 below 0.03 ns, 891 below 0.05 ns and 2,509 below 0.1 ns, at either corner.

Buffers on setup-critical paths
-------------------------------

24 buffers lie on paths with less than 0.35 ns of setup slack at the slow corner in func mode,
and three of them on failing paths.

* 18 on the D pins of the egress output register (``egr_tdata``, ``egr_tuser``). There the short
  path from a skid FIFO entry and the long path from a bank's ``flush_valid`` through the output
  select meet at one pin, and the buffer delays both. ``u_egress/hold25448`` is on the worst path
  of r07 (``egr_tdata[86]``, -0.320 ns).
* 6 on scheduler registers fed by the ingress heads (``lead_slot``, ``lead_offset``, ``op_dies``,
  ``op_slot``). ``u_sched/hold26726`` and ``u_sched/hold26840`` are on ``lead_slot[9]`` and
  ``lead_slot[8]`` at -0.220 and -0.229 ns.

Not checked
-----------

The hold slacks here come from the flow's extraction. Sign-off's own extraction gave a worst hold
slack of +0.063 ns after the repair, and it was not used to classify the buffers. A buffer whose
worst path changed after the repair is counted under its path after the repair. The cause of the
58 buffers on endpoints that were not short was not found.
