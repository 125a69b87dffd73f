=================
Integration notes
=================

Corvus-RPE is one flat hard block, ``corvus_rpe``, with its sixteen SRAM macros inside. It ships
in two revisions that share pins, outline, power grid and clock tree: the base revision at
103 MHz and the ECO revision at 107 MHz. The ports and registers are specified in the Corvus-RPE
interface document, and the design behind them in the Corvus-RPE specification. Figures below
come from r43, the clean build of release 1.4's base revision, unless a row says otherwise; the
ECO revision keeps its pins, outline, power grid, scan chains and clock tree.

Release 1.4's base revision passed sign-off from one clean build (r43, figures equal to r42's); its
ECO revision passed sign-off as e13, made by a second make in r42's folder, and the clean build's
own revision (e14) passed sign-off with e13's figures, while its own checks and the release bars
have no result yet (README). The register clock arrivals lie within 0.275 ns of the mean at the
slow corner, 0.204 ns at typical and 0.197 ns at fast on the base (0.274, 0.205 and 0.197 ns on
e13), inside the specification's 0.3 ns, by the project's own clock check. Its RTL is release
1.2's, which differs from release 1.1's in the egress credit count only (specification section
Egress); the ports, registers and port budgets below are unchanged by it.

Each SRAM input that no tie cell drives has an ``sg13g2_antennanp`` diode beside it inside the
block (928 in all), so the block's GDS meets the kit's antenna rule at the SRAM inputs with the
metal inside the macros counted, as the project's own check reads it (specification section
Antennas). The sign-off command's antenna check does not see that metal; a chip-level antenna
run on the merged GDS is the check to repeat at integration.

Outline and pins
================

The die is 3737.28 by 2502.36 um (9.352 mm2) and the core 3717.12 by 2479.68 um. The outline was
fixed at RTL freeze, and the ECO revision keeps it.

Every signal pin is a 0.2 um wide, 1 um deep shape at the die edge, on Metal3 on the west and east
edges and on Metal4 on the north and south edges. Positions are measured from the lower left corner
of the die, to the pin shape's lower left corner, in the final layout of r43; the ECO revision
keeps them.

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 10 36

   * - Ports
     - Pins
     - Side
     - Layer
     - Position (um)
   * - ing0\_
     - 149
     - west
     - Metal3
     - y 1903.76 to 2458.16
   * - ing1\_
     - 149
     - west
     - Metal3
     - y 1283.84 to 1838.24
   * - ing2\_
     - 149
     - west
     - Metal3
     - y 663.92 to 1218.32
   * - ing3\_
     - 149
     - west
     - Metal3
     - y 44.00 to 598.40
   * - egr\_
     - 147
     - east
     - Metal3
     - y 625.28 to 1876.88
   * - clk_cfg, rst_cfg_n
     - 2
     - north
     - Metal4
     - x 33.50 and 40.22
   * - cfg\_, cfg_irq
     - 107
     - north
     - Metal4
     - x 46.94 to 763.10
   * - scan\_
     - 34
     - south
     - Metal4
     - x 40.22 to 715.10
   * - rst_core_n, clk_core
     - 2
     - south
     - Metal4
     - x 735.74 and 755.90
   * - VDD, VSS
     - 2
     - top
     - TopMetal1
     - 49 straps of each net (see Power)

Within each ingress port, tdata lies lowest, then tuser, tdest, tlast, tready and tvalid. Signals
use Metal1 to Metal5 inside the block, and nothing is drawn on TopMetal2.

Clocks
======

clk_core and clk_cfg come from one source. clk_cfg is half of clk_core, and their rising edges are
aligned.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - Base revision
     - ECO revision
     - Shift mode
   * - clk_core
     - 9.709 ns
     - 9.346 ns
     - 40 ns
   * - clk_cfg
     - 19.418 ns
     - 18.692 ns
     - 40 ns

The chip must deliver the two clocks to the block's ports within 150 ps of each other, at every
corner and in both directions. Paths between the clocks are timed as synchronous, and the block's
constraints add these 150 ps to their setup and hold uncertainty. A larger skew takes the excess
from the hold margin of those paths.

Inside the block, the clk_cfg tree is delayed at its root toward the mean clk_core register at
the slow corner; in r43 its registers arrive 0.291 ns before that mean. The mean register arrival
from each port is given below (own clock check on the final extraction of r43; the ECO revision
keeps the tree, and its final report gives the same means within 1 ps). The timing views count it
into every arc, so the chip balances its own tree against the views and not against the ports.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - slow
     - typical
     - fast
   * - clk_core
     - 3.114 ns
     - 1.993 ns
     - 1.365 ns
   * - clk_cfg
     - 2.823 ns
     - 1.775 ns
     - 1.189 ns

Resets
======

rst_core_n and rst_cfg_n are asynchronous and active low. Each enters a synchronizer of its own
clock inside the block, so the chip may assert and release them at any time with respect to the
clocks. Both clocks must run while either reset is low.

* rst_core_n must stay low for at least 8 clk_core cycles.
* rst_cfg_n must stay low for at least 4 clk_cfg cycles.
* Either reset may be asserted alone, and either may be released first.
* The AXI4-Lite master should be reset together with rst_cfg_n, because a cfg reset loses the
  response of a transfer in progress.
* After rst_core_n rises, the ingress ports accept nothing for up to 8 clk_core cycles and the
  AXI4-Lite port for up to 6 clk_cfg cycles. A request offered earlier waits and then completes.

The interface document derives these lengths and says what each reset clears. The wire from each
reset port to its synchronizer is bounded by one period of that reset's clock, and it has no hold
check. With scan_mode high the resets bypass the synchronizers and act directly.

Senders
=======

The units that feed the ingress ports must keep two rules.

* The start-order rule. The first beat of a stripe's first-member page is accepted no later than
  the first beat of any other member page of the stripe.
* The OPEN rule. No page of a stripe starts before firmware has received the write response of the
  OPEN command for its slot.

A page that breaks either rule is refused and counted. The stripe completes only if that die's page
is sent again within the rules, and otherwise must be aborted.

Port budgets
============

The chip's logic and wires outside the block must fit within the external delays below. Each
budget is a share of the period of the clock named, and the shares are the same in both
revisions. All minimum delays are 0 ns. Delays count from the mean clock arrival at the block's
registers, which the written constraints name as a reference register clock pin near that mean at
every corner.

.. list-table::
   :header-rows: 1
   :widths: 36 22 14 14 14

   * - Ports
     - Budget
     - 103 MHz
     - 107 MHz
     - Shift
   * - ingress inputs, egr_tready
     - 45% of clk_core
     - 4.369 ns
     - 4.206 ns
     - 18.000 ns
   * - ingN_tready, egress outputs
     - 40% of clk_core
     - 3.884 ns
     - 3.738 ns
     - 16.000 ns
   * - AXI4-Lite inputs and outputs, cfg_irq
     - 50% of clk_cfg
     - 9.709 ns
     - 9.346 ns
     - 20.000 ns
   * - scan_in[14:0], scan_en, scan_mode
     - 45% of clk_core
     - 4.369 ns
     - 4.206 ns
     - 18.000 ns
   * - scan_out[14:0]
     - 40% of clk_core
     - 3.884 ns
     - 3.738 ns
     - 16.000 ns
   * - scan_in[15]
     - 45% of clk_cfg
     - 8.738 ns
     - 8.411 ns
     - 18.000 ns
   * - scan_out[15]
     - 40% of clk_cfg
     - 7.767 ns
     - 7.477 ns
     - 16.000 ns

* Setup uncertainty is 0.2913 ns on clk_core and 0.5826 ns on clk_cfg in both revisions, because
  the ECO revision keeps the base's. Hold uncertainty is 50 ps.
* The block was timed with every input driven by an sg13g2_buf_4 and every output loaded with
  20 fF. Inputs should be driven at least that strongly, and a larger load on an output must be
  checked against its driving cell in the flat netlist, because the timing views carry no slew or
  capacitance limit at the pins.
* Every output comes straight from a flop, and every ingress input goes straight into the input
  register at the west pins.

Scan
====

Full scan is inserted in the flow. The modes are func and shift, and the SRAM macros are not in
the chains (their BIST inputs are tied inactive).

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Port
     - Use
   * - scan_in[14:0], scan_out[14:0]
     - chains 0 to 14, clk_core flops only, 681 or 682 flops each (r43)
   * - scan_in[15], scan_out[15]
     - chain 15, clk_cfg flops only, 92 flops (r43)
   * - scan_en
     - shift enable, and test enable of every clock gate
   * - scan_mode
     - test mode, in which the reset ports bypass their synchronizers

* In func mode, scan_en and scan_mode must be held at 0.
* In shift mode both are 1, and both clocks run at 40 ns.
* Capture (scan_mode high, scan_en low) has no constraints of its own, and no view covers it.

Power
=====

The supply pins VDD and VSS are the block's vertical TopMetal1 straps, 49 of each net, 2.2 um
wide, running from y 11.12 to 2491.24 um. Each net repeats every 75.6 um, with the first VSS strap
at x 22.58 um and the first VDD strap at x 60.38 um. The supply is 1.2 V nominal.

* The chip's grid joins the block on TopMetal2, with horizontal straps across the block and
  TopVia2 cuts onto every TopMetal1 strap that they cross.
* TopMetal1 over the block is the block's own. The abstract covers it whole.
* TopMetal2 lines over the block that are wider than 5 um and run side by side for more than
  50 um must stand at least 5 um apart (TM2.bR). The block draws no TopMetal2 shape (own check,
  r43), so the rule concerns only the chip's own straps.

IR drop
-------

The specification allows 3% static drop per rail, and in a hierarchy that limit is shared between
the levels, because their drops add. Sign-off holds the block to the full 3% from its own pins,
and its measured drop is far below that.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Rail
     - Worst drop
     - Share of 1.2 V
     - Conditions
   * - VDD
     - 2.05 mV
     - 0.17%
     - 245.6 mW on the sustained workload at 103 MHz, typical corner, r43
   * - VSS
     - 1.55 mV
     - 0.13%
     - as for VDD

We claim 0.5% (6 mV) of each rail as the block's share, more than three times the measured drop. The ECO
revision should draw about 4% more power, in proportion to its clock, which stays well inside that
share, and its own sign-off run measures it. The chip's grid from its bumps down to the TopMetal1 straps
keeps the rest of the chip's limit, 2.5% at 3%.

Note that the block's figure holds every TopMetal1 strap at the supply along its whole length.
The chip feeds a strap only where its TopMetal2 straps cross it, so the drop along the TopMetal1
strap between two crossings falls in the chip's share, and the chip's analysis must include the
block's straps.

Hand-off views
==============

``make views`` writes the views of the base revision into ``build/corvus_rpe/views``, and
``make views VIEWS_REVISION=eco`` those of the ECO revision into ``build/corvus_rpe_eco/views``.
Each is written from the revision's final database after its sign-off run. No view is committed.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - View
     - Files
     - Use
   * - GDS
     - ``corvus_rpe.gds``
     - the final layout with the kit's SRAM layouts merged, for chip assembly, DRC and LVS
   * - LEF
     - ``corvus_rpe.lef``
     - abstract for chip floorplan and routing. 888 signal pins and the two supply pins, with
       Metal1 to TopMetal1 each covered by one obstruction over the whole outline
   * - Liberty
     - ``corvus_rpe_MODE_CORNER.lib``
     - timing model for chip timing, in func and shift mode at each corner. The clock insertion
       is counted into the arcs, input drivers are not
   * - netlist
     - ``corvus_rpe.v``
     - final gate-level netlist with scan and without fill, for flat timing and chip simulation
   * - SPEF
     - ``corvus_rpe_CORNER.spef``
     - extracted from the final database with the kit's rules, for flat timing with the netlist
   * - SDC
     - ``corvus_rpe_MODE.sdc``
     - the constraints of each mode as sign-off reads them, with the clock tree built and the
       reference registers of the port delays resolved
   * - reports
     - ``reports/``
     - worst setup and hold paths of each mode and corner, and sign-off's own timing paths and
       IR drop report of the same database

The corners are those of sign-off.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Corner
     - Libraries
     - Extracted capacitance
   * - slow
     - 1.08 V, 125 C
     - nominal x 1.12
   * - typ
     - 1.20 V, 25 C
     - nominal
   * - fast
     - 1.32 V, -40 C (SRAM view at -55 C)
     - nominal x 0.88

The block was timed at all three corners. Setup binds at the slow corner and hold at the fast
one, and sign-off applies its clock slew limit at the typical corner.

Status
======

The block is signed off when one ``make signoff`` run from a clean checkout gives SIGNOFF PASS for
both revisions and the project's own checks pass. Until then the README and ``signoff/pending``
list each open item with its figure, and the views carry the same misses.
