r07: setup endpoints by slack at 103 and 107 MHz
=================================================

The final database of r07 with its slow extraction (capacitance x1.12), func mode, slow corner
alone, clocks propagated. The 107 MHz column sets CORE_PERIOD_NS to 9.346 and keeps the setup
uncertainty of the 9.709 ns base (UNCERTAINTY_PERIOD_NS), as the ECO revision does, so every
port budget scales with the period. Made with::

   make -f scripts/analysis.mk endpoint-slack SLACK_BUILD=build/corvus_rpe SLACK_OUT=build/analysis_dev/slack

with the flow's settings in the environment, since the Makefile does not include that file yet.
The target writes one report for each period.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - setup slack (ns)
     - 103 MHz, 9.709 ns
     - 107 MHz, 9.346 ns
   * - below 0
     - 45
     - 308
   * - 0 to 0.1
     - 43
     - 133
   * - 0.1 to 0.2
     - 98
     - 172
   * - 0.2 to 0.35
     - 127
     - 197
   * - 0.35 and above
     - 27,259
     - 26,762
   * - timed endpoints
     - 27,572
     - 27,572
   * - worst slack
     - -0.320
     - -0.683
   * - TNS
     - -4.578
     - -59.271

At 103 MHz the figures are sign-off's own for this mode and corner: 45 failing endpoints, a worst
slack of -0.320 ns, and 27,572 timed endpoints. Lower bounds are inclusive, so an endpoint at
exactly 0.1 ns counts in the 0.1 to 0.2 row.

At 107 MHz 308 endpoints fail, close to the 313 that lie under 0.35 ns at the base period. With
the base uncertainty kept, a register-to-register path loses the whole period difference of
0.363 ns, and a port path loses less because its budget scales with the period. The worst path is
between registers, and its slack moves by exactly 0.363 ns. Another 502 endpoints lie between 0
and 0.35 ns at 107 MHz.

Not run: the shift mode and the typical and fast corners, which are met at 103 MHz in the whole
sign-off run, and sign-off's own extraction. The ECO revision's own sign-off configuration has not
been run.
