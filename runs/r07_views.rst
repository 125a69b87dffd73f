r07: hand-off views
===================

The hand-off views of the base revision were written from the final database of r07 by the new
views stage, on a copy of that run's build folder::

   make -f Makefile -f flow/views.mk views VIEWS_BUILD=build/views_dev/r07 VIEWS_SIGNOFF=build/signoff/r07

It took 14 minutes on two threads, in 18 OpenROAD sessions. The sign-off reports in the views come
from the whole sign-off run of r07, whose recorded hash of ``final.odb`` equals that of the copy.

Files
-----

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - written by
   * - ``corvus_rpe.gds``
     - 92,161,870
     - copy of the flow's GDS
   * - ``corvus_rpe.v``
     - 10,910,398
     - copy of the flow's final netlist
   * - ``corvus_rpe.lef``
     - 143,822
     - write_abstract_lef -bloat_occupied_layers
   * - ``corvus_rpe_slow.spef``, ``_typ``, ``_fast``
     - 71,491,523, 71,509,442, 71,538,977
     - extraction with the kit's rules, capacitance x 1.12, 1.0 and 0.88
   * - ``corvus_rpe_func.sdc``, ``_shift``
     - 420,385 and 421,235
     - write_sdc, three corners loaded
   * - ``corvus_rpe_MODE_CORNER.lib``, six files
     - 604,658 to 604,902 each
     - write_timing_model, one corner a session
   * - ``reports/MODE_CORNER_setup.rpt``, ``_hold.rpt``, twelve files
     - 124,613 to 338,475 each
     - report_worst_slack, report_wns, report_tns and report_checks, one session each
   * - ``reports/signoff/``
     - 113 MB
     - copy of sign-off's ``report.json``, ``timing/`` and ``ir/VDD.log``, ``ir/VSS.log``

Parasitics
----------

The first plan copied the flow's ``eco_slow.spef`` and ``eco_fast.spef`` and extracted only the
typical corner. Summing the ground and coupling capacitance of every net showed the flow's fast
file 11% under sign-off's. adjust_rc scales by its factor over the factor of its previous call in
the session, and the flow's extraction writes both corners in one session, so its fast file holds
0.88 / 1.12 = 0.786 of the nominal capacitance. Three extractions in one session (1.12, 1.0, 0.88)
gave 1164.73, 928.51 and 915.14 pF, so a typical file added to that loop would be 11% low in turn.
The views stage therefore extracts each corner in a session of its own, and its files equal
sign-off's.

.. list-table::
   :header-rows: 1

   * - corner
     - flow, one session (pF)
     - views, a session each (pF)
     - sign-off (pF)
   * - slow
     - 1164.73
     - 1164.73
     - 1164.73
   * - typ
     - not written
     - 1039.94
     - 1039.94
   * - fast
     - 817.09
     - 915.14
     - 915.14

Abstract
--------

The abstract holds 890 pins: 680 inputs and 208 outputs, all at the die edge, and the two supply
pins with 49 TopMetal1 straps each. Metal1 to TopMetal1 are each one obstruction over the outline.
Without ``-bloat_occupied_layers`` the same database gave 21,496 obstruction shapes (1.1 MB), which
left the gaps between the block's own wires open to the chip's router. ::

   MACRO corvus_rpe
     FOREIGN corvus_rpe 0 0 ;
     CLASS BLOCK ;
     SIZE 3737.28 BY 2502.36 ;

Timing models
-------------

Each model names its corner in its header, and the arcs differ by corner. The clock insertion is
inside every arc, which is why the input hold values are large and positive. ::

   library (corvus_rpe_func_slow) {
     nom_temperature                : 125.0;
     nom_voltage                    : 1.08;

   library (corvus_rpe_func_fast) {
     nom_temperature                : -40.0;
     nom_voltage                    : 1.32;

.. list-table::
   :header-rows: 1

   * - arc (func mode)
     - slow (ns)
     - typ (ns)
     - fast (ns)
   * - clk_core to egr_tdata[0], rise, 1 fF
     - 3.558
     - 2.295
     - 1.599
   * - clk_core to egr_tdata[0], rise, 23.4 fF
     - 3.663
     - 2.362
     - 1.643
   * - ing0_tdata[0] setup, rise
     - -1.886
     - -1.300
     - -0.967
   * - ing0_tdata[0] hold, rise
     - 1.965
     - 1.345
     - 0.995

All six models and the abstract were read back into OpenROAD without an error.

Timing reports
--------------

Each report reads the constraints as sign-off does, one mode and corner a session, on the views'
own extraction. Every figure equals sign-off's for r07 to the picosecond.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst setup (ns)
     - setup TNS (ns)
     - worst hold (ns)
   * - func, slow
     - -0.320
     - -4.578
     - 0.111
   * - func, typ
     - 2.121
     - 0
     - 0.090
   * - func, fast
     - 3.209
     - 0
     - 0.063
   * - shift, slow
     - 15.840
     - 0
     - 0.112
   * - shift, typ
     - 17.530
     - 0
     - 0.089
   * - shift, fast
     - 17.977
     - 0
     - 0.063

The same database with the ECO revision's settings (``VIEWS_REVISION=eco``, 9.346 ns) reads a
worst setup slack of -0.683 ns and a TNS of -57.770 ns at the slow corner in func mode. That is
the base at the faster clock, before any ECO round.

Not checked
-----------

* The written SDC refers each port delay to the register nearest the mean arrival over all three
  corners, where sign-off picks one for each corner. The reports read the committed constraints,
  so they are not affected.
* The timing models hold no pin slew or capacitance limit and no power.
* Capture mode (scan_mode high, scan_en low) has no constraints, so no view covers it.
* The GDS and the netlist are copies and were not read again.
* The ECO revision's views were not written, because its final database does not exist yet.
* ``make signoff`` does not call the views stage yet.
