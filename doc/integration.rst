=================
Integration notes
=================

Corvus-RPE is one flat hard block, ``corvus_rpe``, with sixteen SRAM macros inside. It ships in
two revisions with the same pins, outline and power grid: the base at 103 MHz and the ECO
revision at 107 MHz. These notes give what the chip must provide and what it gets. The ports and
registers are specified in the Corvus-RPE interface document.

Clocks
======

* clk_core (south edge) and clk_cfg (north edge) come from one source. clk_cfg is half of
  clk_core, and their rising edges are aligned.
* The chip must deliver the two clocks to the block's ports with at most 150 ps of skew between
  them, at every corner and in both directions. The paths between the two clocks are timed as
  synchronous, and the block's constraints add these 150 ps to the setup and hold uncertainty
  between the clocks in both revisions. A larger skew reduces the hold margin of those paths by
  the excess.
* In shift mode both clocks run at 25 MHz (40 ns).

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - Base revision
     - ECO revision
     - Shift
   * - clk_core
     - 9.709 ns
     - 9.346 ns
     - 40 ns
   * - clk_cfg
     - 19.418 ns
     - 18.692 ns
     - 40 ns

Resets
======

rst_core_n and rst_cfg_n are asynchronous, active low, and synchronized inside the block. Either
may be asserted alone, and both clocks must run while a reset is low.

* rst_core_n must stay low for at least 8 clk_core cycles.
* rst_cfg_n must stay low for at least 4 clk_cfg cycles.

These lengths are derived in the interface document, section Resets. A core reset loses the
stripes in progress, and a cfg reset keeps the core running. The AXI4-Lite master should be reset
together with rst_cfg_n, because a cfg reset loses the response of a transfer in progress.

Senders
=======

The units that feed the ingress ports must keep two rules.

* The start-order rule. The first beat of a stripe's first-member page is accepted no later than
  the first beat of any other member page of the stripe.
* The OPEN rule. No page of a stripe starts before firmware has received the write response of the
  OPEN command for its slot. A first beat accepted one edge before the OPEN takes effect is still
  checked against the FREE slot, and that edge cannot be seen at the ports.

A page that breaks either rule is refused and counted, so the stripe cannot complete and must be
aborted.

Port budgets
============

The block is constrained and timed with these external delays, counted from the mean clock
arrival at its registers. Each share is of the period of the clock named, in both revisions.
Inputs are driven by sg13g2_buf_4, and outputs are loaded with 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 24 18 18

   * - Ports
     - Budget
     - 103 MHz
     - 107 MHz
   * - ingress inputs and egr_tready
     - 45% of clk_core
     - 4.369 ns
     - 4.206 ns
   * - ingN_tready and egress outputs
     - 40% of clk_core
     - 3.884 ns
     - 3.738 ns
   * - AXI4-Lite inputs and outputs, cfg_irq
     - 50% of clk_cfg
     - 9.709 ns
     - 9.346 ns

The chip's logic and wires outside the block must fit within these budgets. All outputs come
straight from flops.

Outline
=======

The trial placement (r03) has a core of 3715.20 by 2475.90 um at INGRESS_DEPTH 2, with 48,250
placed cells and the sixteen macros. These are the trial's figures. The outline is fixed at RTL
freeze, which has not been declared, so the chip floorplan must treat them as provisional.

Pins and layers
===============

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Ports
     - Side
     - Note
   * - ing0\_ to ing3\_
     - west
     - port 0 at the north end
   * - egr\_
     - east
     -
   * - cfg\_, cfg_irq, clk_cfg, rst_cfg_n
     - north
     - toward the west end
   * - clk_core, rst_core_n, scan\_
     - south
     -

* Signals use Metal1 to Metal5.
* The supply pins VDD and VSS are the block's vertical TopMetal1 straps. The chip connects them from
  its own grid on TopMetal2.
* The block draws nothing on TopMetal2, which is free for the chip. The kit's TopMetal2 spacing
  rule over the block (TM2.bR) therefore concerns only the chip's own lines.

Power
=====

Static IR drop inside the block is held to 3% on each rail, at the workload's power, measured from
the TopMetal1 pins. The chip's drop down to those pins adds to it, so the chip must share its own
drop limit between its grid and the block and count the block's measured figure as the block's
share. That figure is not measured yet.

Scan
====

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Port
     - Use
   * - scan_in[15:0], scan_out[15:0]
     - 16 chains, none longer than 700 flops. Chains 0 to 14 hold clk_core flops and chain 15 the
       clk_cfg flops.
   * - scan_en
     - shift enable, and test enable of all clock gates
   * - scan_mode
     - test mode, in which the reset pins bypass the synchronizers

In functional mode scan_en and scan_mode must be held at 0. In shift mode both are 1 and both
clocks run at 40 ns. The SRAM macros are not in the chains, and their BIST inputs are tied
inactive. At the trial placement (r03) the longest clk_core chain holds 680 flops and the clk_cfg
chain 92.

Hand-off views
==============

The hand-off views are listed below. The Makefile does not build them yet, and none exists now.
The block is placed, and the clock tree and routing are being run. The ECO revision has not been
started. No view is committed.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents
   * - GDS
     - the final layout with the macros
   * - LEF
     - the block's abstract, with pins and obstructions
   * - Liberty
     - timing views at the slow, typical and fast corners
   * - netlist
     - the final gate-level netlist, with scan
   * - SPEF
     - extracted parasitics of the final layout
   * - SDC
     - the constraints for the func and shift modes

Status
======

The block is not signed off until the run records say so. That needs one whole ``make signoff``
run from a clean checkout that gives SIGNOFF PASS for both revisions, with the project's own
checks passing, and its record in runs/. Until then the README and the pending lists give each
open item with its figure.
