r18: closing stage with the electrical margin, on r15's repaired database
=========================================================================

Release 1.0 failed sign-off's electrical check on one repair buffer, ``u_egress/place16838/X``, at
300.217 fF against its 300 fF limit at the slow corner, although the closing stage had counted no
miss there. We first compared the two extractions on r15's final database with
``make electrical-spread`` (every driver's capacitance and every pin's slew in func mode, one
session for each corner and extraction)::

   corner check         pins   min % median %  99th %   max %  worst pin
   slow   capacitance   3274   -0.00     0.00    0.00    0.00  u_context/unstarted[253]$_DFF_PN0_/Q
   slow   slew         53739   -0.02     0.00    0.00    0.03  u_xbar/_11533_/A
   typ    capacitance   2862    0.00     0.00    0.00    0.00  g_bank[1].u_bank/wire21309/X
   typ    slew         20141    0.00     0.00    0.00    0.00  u_egress/_2817_/D
   fast   capacitance   2477   -0.00     0.00    0.00    0.00  g_bank[2].u_bank/place19273/X
   fast   slew          5426   -0.02     0.00    0.00    0.00  u_egress/place16870/X

Sign-off's figure minus the flow's, in percent of the flow's, over drivers above 100 fF and pins
slewing above 0.3 ns. The buffer reads 300.217 fF on both extractions. The flow's timer lists the
pin as VIOLATED in its worst-pin report, but its violator list, which the rounds count, leaves it
out. Lowering the buffer's limit step by step showed that list to skip misses up to about 1 fF
(listed at 1.02 fF over, not at 0.92 fF). The cause was the count, not the extraction.

The closing stage and every ECO round now work to limits 2% below the library's (commit eb94762,
specification section Electrical margin), with a design slew limit for the standard cells, a
capacitance limit on each master, and the macro inputs' slew compared at each corner by the
round's script. A round whose repair changes nothing now passes its input on without routing
(eaa8387).

Run
---

A copy of r15's build folder, with ``make final`` at 4 threads from r15's ``eco.odb`` and its
extractions (flow of eaa8387; the closing rounds, their extractions, the closing report and the
finishing stage ran again), then
``signoff run signoff/corvus_rpe.toml -D build=FOLDER --only electrical -j 4``. Round summaries at
the slow and fast corners::

   Input of close1, setup slow: WNS -0.031 ns, TNS -0.031 ns, 1 endpoints failing
   Input of close1, electrical: 14 slew, 25 capacitance, 0 fanout misses
   Changed by close1: 15 added, 26 resized, 12 moved, 0 removed, 29 rewired
   Input of close2, hold fast: WNS -0.031 ns, TNS -0.031 ns, 1 endpoints failing
   Input of close2, electrical: 0 slew, 1 capacitance, 0 fanout misses
   Changed by close2: 2 added, 1 resized, 1 moved, 0 removed, 6 rewired
   Input of close3, setup slow: WNS -0.151 ns, TNS -0.151 ns, 1 endpoints failing
   Changed by close3: 1 added, 1 resized, 1 moved, 0 removed, 5 rewired
   Routed close3, setup slow: WNS 0.100 ns, TNS 0.000 ns, 0 endpoints failing
   Routed close3, hold fast: WNS 0.052 ns, TNS 0.000 ns, 0 endpoints failing
   Routed close3, electrical: 0 slew, 0 capacitance, 0 fanout misses
   Closed: no setup, hold, slew, capacitance or fanout miss at any corner

With the margin the first round counted 25 capacitance misses where r15 counted 22. The second
round found ``u_egress/place16823/X`` inside the margin and sized it. Its new wire took the egress
output register ``egr_tdata[85]`` to -0.151 ns, which the third round repaired. All three rounds
now change the database, so the stage needs every one of its three rounds here.

Sign-off's electrical check on the result::

   PASS  electrical   19 of 19 items passed, 194 s

=====================================  ===============  ===============
figure                                 r15              r18
=====================================  ===============  ===============
cells changed by the closing stage     47 (3 rounds)    65 (3 rounds)
standard cells                         61,823           61,827
setup WNS, func slow (flow)            +0.108 ns        +0.100 ns
hold WNS, fast (flow)                  +0.051 ns        +0.052 ns
``u_egress/place16838/X``, slow        300.217 fF       under 294.9 fF
worst capacitance slack (sign-off)     -0.217 fF        +5.15 fF (macro ``A_DOUT[4]``)
worst slew slack (sign-off, slow)      +0.108 ns        +0.108 ns (macro ``B_ADDR[9]``)
sign-off electrical                    FAIL (1 pin)     PASS
=====================================  ===============  ===============

The buffer's figure is bounded by sign-off's worst capacitance slack, which is on a macro output.
Only the electrical check was run here; the release run repeats the whole flow from an empty
folder.
