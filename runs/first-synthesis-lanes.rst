First synthesis and the lane count
==================================

Runs ``r1`` and ``r2`` (engine, ``make engine-place`` with ``BUILD=build/flow/r1`` and ``r2``) and a
trial synthesis with ``LANES = 4`` (``make ... E_DESIGN=`` a copy of the engine's design file whose
package sets ``LANES = 4``). RTL of commit 74f91c5 and the working tree of about 21:30, which differs
from it in the landing sizes only. Hierarchical Yosys with clock-gate inference, scan flops swapped in.

Cell counts from ``synth_stat.txt``:

.. list-table::
   :header-rows: 1

   * - run
     - LANES
     - cells
     - flops
     - area (um2, SRAMs included)
   * - r1
     - 8
     - 111,853
     - 26,480
     - 20,622
   * - r2
     - 8
     - 123,513
     - 28,964
     - 22,341
   * - trial
     - 4
     - 108,071
     - 27,866
     - 20,647

Between r1 and r2 the luma landing pool grew from 32 to 48 beats (2,048 flops), because the engine's
own bench measured 212.6 pixels a kilocycle with 32 beats and 245.2 with 48 at 100 cycles of read
latency (250 is the full rate).

The plan estimates 24,000 cells an engine. The locked ``cells`` setting is 48,000, and the
sign-off allows 1.5 times that, 72,000, in the synthesized netlist. Both lane counts are about five times the estimate. The largest units
in r1 were the census and cost unit (30k cells, 7k flops of census history and queues), the landing
buffers (21.5k cells, 7.4k flops), the line buffer (13.6k, 3.2k flops), the fill (11k, 4k flops)
and the path store (10k). The estimate of 12,000 flops an engine is missed by the storage alone,
and storage does not scale with the lanes, so going to 4 lanes saves 12% of the cells.

The plan's rule is to keep 8 lanes unless 4 comes nearer 24,000. By these counts 4 does, by 15,442
cells of 108,071. We keep 8: at 4 lanes the engine stays more than four times over the estimate, and
the block's throughput halves, which misses the locked goal of 1,425 pixels a kilocycle (at 4 lanes
the ceiling is 750). This is a departure from the plan's rule and stays open until the storage is
reworked and both counts are taken again. The engine fails the sign-off's size check, which is
listed in ``signoff/pending``.
