The top's own cells by unit (run r4)
=====================================

The top's synthesized netlist of run r4 (commit 037b34c, hierarchical Yosys, scan flops swapped
in) has 27,756 cells of its own, more than twice the requirements' estimate of 12,000. The locked
``cells`` setting of the top is 24,000, so the sign-off's size bar is 1.5 x 24,000 = 36,000 and the
top passes it. The figures below are read from ``synth_stat.txt`` of that run, module by module;
flops are the cells whose names hold DFF or SDF.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - ``sgm_read_dma`` (with its AR slice of 250 cells)
     - 14,978
     - 2,961
   * - ``sgm_write_merge`` (with its W slice of 773 cells)
     - 5,102
     - 871
   * - ``sgm_ahb_regs`` (with its two synchronizers)
     - 3,583
     - 1,265
   * - ``sgm_scheduler``
     - 2,419
     - 581
   * - ``sgm_axi_port`` (with its AW, W and AR slices)
     - 1,649
     - 646
   * - reset synchronizers and the top's own glue
     - 25
     - 6
   * - total
     - 27,756
     - 6,330

The read DMA is more than half of the top. It keeps, for each of the six engines, two tile slots
with the clamped column ranges of three streams, a stream state (slot, fetch, beat, pending, lock,
eligibility) and a credit counter for each of the three streams, and a tag FIFO of 8 entries for R
routing, and it works out every burst's address and length in one shared pipeline of nine stages.
We have not split its 2,961 flops among these parts. The AHB registers hold the live and the shadow copy of every configuration
register (397 bits each). Neither was sized in the plan's estimate of 12,000 cells, which counted
the top's logic as small beside its wiring.

Nothing was changed for this record. The read DMA changes with the luma reads paced by credits at
four lanes, so its count is taken again at the next synthesis.
