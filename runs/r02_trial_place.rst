r02: depth 4 after the start check fix
======================================

With the start check fixed, placement closed with +0.234 ns and no negative endpoint. The worst
paths were now the scheduler's grant into the crossbar's op register and the OPEN command's copy of
the staged mask, both with about 0.2 ns to spare.

The scan targets failed. The netlist has 11,405 clk_core flops, so 15 chains need 761 flops each
against the limit of 700, and the placement check stopped on it::

   check_placement: FAIL chain 0: 761 flops, over 700

At depth 4 each ingress port holds 774 flops. Each step of INGRESS_DEPTH moves 4 x 147 = 588 of them,
so only depth 2 brings the clk_core flops under the 10,500 that 15 chains can hold. Depth 2 is also
the depth nearest 31,000 placed cells. The bench at depth 4 gave a fold rate of 3.851.
