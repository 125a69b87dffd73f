r13: closing stage on r09's repaired database
=============================================

The closing stage (``flow/close.tcl``) was run on a copy of r09's ``eco.odb`` and its three
extractions, with ``make final`` and those files marked old (``-o``), at 4 threads. r09 was made
at 8 threads, so the figures are a preview of the release run, not a copy of it. The flow is that
of commit 3af40cc. A first attempt at 8 threads, with setup repaired with scan_en and scan_mode
free and hold repaired below 0.1 ns, was stopped in its first round after the resizer had found
281 setup endpoints under its margin (5 with the two inputs held low, as func mode holds them)
and put in 489 hold buffers. A second attempt, with the repair as it now stands but a slew
threshold of 0.8 ns for the path sizing, stopped in round 2 with RSZ-0074, which led to the retry
in ``eco/steps.tcl``.

Each round's summary (slow and fast corners; typical met throughout)::

   Input of close1, setup slow: WNS -0.031 ns, TNS -0.031 ns, 1 endpoints failing
   Input of close1, hold fast: WNS 0.039 ns, TNS 0.000 ns, 0 endpoints failing
   Input of close1, electrical: 14 slew, 22 capacitance, 0 fanout misses
   Changed by close1: 14 added, 23 resized, 10 moved, 0 removed, 27 rewired
   Nets rerouted 79
   Input of close2, setup slow: WNS 0.108 ns, TNS 0.000 ns, 0 endpoints failing
   Input of close2, hold fast: WNS -0.024 ns, TNS -0.024 ns, 1 endpoints failing
   Input of close2, electrical: 0 slew, 0 capacitance, 0 fanout misses
   Changed by close2: 1 added, 0 resized, 0 moved, 0 removed, 1 rewired
   Input of close3, setup slow: WNS 0.108 ns, TNS 0.000 ns, 0 endpoints failing
   Input of close3, hold fast: WNS 0.051 ns, TNS 0.000 ns, 0 endpoints failing
   Input of close3, electrical: 0 slew, 0 capacitance, 0 fanout misses
   No miss on the input's extraction, so the database is passed on unchanged

The first round sized up 12 repair buffers in the egress channel and bank 1 (``wire26901``,
``fanout25110`` and ``u_egress/place*``), put a buf_4 beside three bank 1 registers that drive
long wires, and sized up four cells on the clock gate enable path (``u_context/_13788_`` to inv_2,
``u_sched/_3113_`` to or4_2, ``_4086_`` to nor2_2, ``_4883_`` to a21o_2). That took the enable
from -0.031 ns to +0.108 ns. With a slew threshold of 0.8 ns, in the first attempt, none of them
qualified and the resizer alone reached -0.013 ns. The hold miss after round 1 is the scan input of
``g_bank[0].u_bank/g_slice[2].read_data[20]``, a neighbour of a rerouted net.

Before and after, at the slow corner unless noted:

=============================  ===============  ===============
figure                         r09 ``eco.odb``  after the stage
=============================  ===============  ===============
setup WNS                      -0.031 ns        +0.108 ns
hold WNS (fast)                +0.039 ns        +0.051 ns
slew / capacitance pins over   14 / 22          0 / 0
cells changed                                   15 added, 23 resized, 10 moved
=============================  ===============  ===============

Not run on the trial: sign-off, the own checks and the views. The cell counts are the rounds' own
(the first round's antenna loop added 4 diodes that the summary's round count leaves out).
