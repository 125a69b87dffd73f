r01: first trial placement at depth 4
=====================================

The first full-size synthesis gave 46,452 cells (41,958 without buffers and ties), and placement
closed at -0.533 ns against the trial bar of -0.49 ns. Every one of the ten worst paths was the start
check, from an ingress port's registered start request through the context table's lookup to the
update of its unstarted mask::

   start                                          end                                  slack  stages
   g_ingress[1].u_ingress/start_slot[1]/Q         u_context/unstarted[507]/D          -0.533      36
   g_ingress[1].u_ingress/start_slot[1]/Q         u_context/unstarted[155]/D          -0.497      35

The update of the mask waited for the verdict of the same-cycle resolution, so the 512-to-1 lookup,
the resolution and the decode of the accepted starts were all in one cycle (9.0 ns of cells).

Fix. The accepted starts are registered and applied to the mask one edge later, and the next cycle's
lookup sees them through a compare with the four registered starts. The verdicts at the ports are
unchanged, and the bench passes before and after. This run's picture was not kept.
