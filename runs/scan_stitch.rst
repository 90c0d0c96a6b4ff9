==============
Scan stitching
==============

The chains were stitched by location after placement at both levels (commit 9b926e5). With
7,257 flops in each tile and 30,272 in the top, the 88,328 flops split into 36 chains of 2,453
or 2,454 (a spread of 0.04% against the 10% target). Each tile carries four chains of 1,814 or
1,815 flops. Chains 0 to 31 run from ``scan_in[k]`` through a top segment of 638 to 640 flops and
a lockup latch (``DLLx1``) at the tile's pin into chain k mod 4 of tile k div 4, and out at
``scan_out[k]``. Chains 32 to 35 hold top flops only. Every synchronizer is stitched as one unit,
its first stage followed by its own second stage, so no chain ends on a first stage.

The chain check traced every chain of both netlists and passed. The shift simulation through
every chain passed at both levels in the project's simulator (the top with all nine netlists in
2,518 cycles). An earlier run of the same shift in an open simulator took 42 minutes for the top;
the project's simulator took seconds, so it runs in ``make check``.

The ``scan_en`` tree was built by repair: 10 levels in the tile and 25 to 32 at the top, which
the shift mode timing has not yet judged on a routed top. Hold on the shift paths is not repaired
by the flow yet, because the flow's constraints hold ``scan_en`` at 0.
