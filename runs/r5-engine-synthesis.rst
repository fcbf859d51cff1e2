Engine synthesis after the storage rework (run r5)
==================================================

Runs ``r5`` (``make BUILD=build/r5 engine-synth``) and ``r5l8`` (the same with ``E_DESIGN`` a copy of
the engine's design file whose package sets ``LANES = 8``), RTL of commit e423c6e, which the later
commits up to 4a5946a leave unchanged (they touch the bench and the model only). Hierarchical
Yosys with gates on enables of at least 32 flops, scan flops swapped in, RVT cells. Figures from
``synth_stat.txt``; flops are the cells whose names hold DFF or SDF.

.. list-table::
   :header-rows: 1

   * - unit
     - plan (flops)
     - LANES 4 cells
     - LANES 4 flops
     - LANES 8 cells
     - LANES 8 flops
   * - ports and wake block (``sgm_engine``, ``sgm_landing``'s own)
     - 700
     - 1,419
     - 487
     - 1,420
     - 487
   * - luma pool (``sgm_luma_pool``)
     - 2,100 of landing's 3,200
     - 17,819
     - 2,150
     - 17,809
     - 2,150
   * - colour skid (``u_colour``)
     - 1,100 of landing's 3,200
     - 2,775
     - 1,053
     - 2,775
     - 1,053
   * - line buffer
     - 300
     - 10,126
     - 1,019
     - 9,972
     - 1,019
   * - census
     - 4,200
     - 25,146
     - 4,951
     - 24,185
     - 5,110
   * - aggregation (paths, path store, winner)
     - 3,400
     - 24,760
     - 3,640
     - 34,591
     - 4,608
   * - fill
     - 2,900
     - 11,955
     - 3,320
     - 12,010
     - 3,320
   * - control
     - 400
     - 819
     - 193
     - 812
     - 193
   * - engine
     - about 15,100
     - 94,838
     - 16,813
     - 103,593
     - 17,940

Before the rework the engine had 122,967 cells and 29,302 flops at 8 lanes (r3) and 108,071 cells at
4 lanes (first synthesis). The flops are now near the plan's 15,100, but the cells are not: the
sign-off allows 72,000 (1.5 x the locked 48,000), and the plan aims at 50,000. Three units hold
most of the excess. The census (25,146 cells for 4,951 flops) forms two 5x5 census windows of both
views and compares 24-bit values in its shift-register histories. The luma pool (17,819 cells for
2,150 flops) reads a byte of any of its 16 entries on four ports, which selects among 2,048 bits
for each port. The line buffer (10,126) keeps 16 cursors with their column counters and keys.

Four lanes stay, as the sizing rule asks: 94,838 cells lie nearer the planned 24,000 than 103,593.
The size check fails at either count and stays listed in ``signoff/pending``. Nothing was changed
for this record; the pool's read ports (entry after byte, about half the cells by its author's
estimate) and the census are where the next reduction has to come from.

The same run then went through floorplan and placement. ``flow/engine_outline.tcl`` printed
``engine outline: 18533 um2 synthesized, core 248.616 x 140.670 um (53.0%), die 250.776 x 142.830
um``, and global placement reported ``Design area 18794 um^2 54% utilization``. The placed timing
was not read before the constraints changed for ``clock_on`` (commit 59d38a4), and the rerun that
this started was stopped in detailed placement to leave the machine to the CI rehearsal.
