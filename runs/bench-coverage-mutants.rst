Testbench, coverage and mutants after the AXI path fixes
========================================================

``signoff run --only lock,design,bench,coverage,mutants`` on each level, four threads, on the RTL that
became commit 8cdcf7e and the testbench of commit 5a2cd64 (runs so-top3 and so-engine2 of the
working tree). Both passed every check that ran.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - mutants, all
     - mutants, control
   * - top, before (commit 94cfe04)
     - 99.72% (2165 of 2171)
     - 99.49% (984 of 989)
     - 26 of 30
     - 17 of 20
   * - top, after
     - 99.91% (2168 of 2170)
     - 99.90% (966 of 967)
     - 28 of 30
     - 17 of 20
   * - engine, after
     - 100% (1317 of 1317)
     - 100% (540 of 540)
     - 30 of 30
     - 19 of 20

The new checks: a row pair of the workload may take at most 517 cycles (512 at full rate plus 1%),
each job's first six tiles must go to six different engines (judged from AR and AW at the pins),
the errors case has one failing beat deep in each stream of each engine, the burst case has runs
of skipped descriptors, and a START whose data phase is cut by ``hresetn`` must never run a job.
They caught the survivors of the last draw in the census count, the scheduler's engine choice,
the read DMA's stream routing and the AHB reset synchronizer's second stage.

The only line not reached is ``sgm_scheduler.sv`` 299 to 300, a skipped descriptor and a tile
completion in the same cycle. It is reachable; two reworks of the burst case did not hit it.
We propose no exclusion.

Survivors in this draw, with our reading of each (the check itself proved only the engine's
two control survivors equivalent):

- top 14, ``sgm_axi_port.sv:149``, ``b_id`` captured every cycle: ``b_id`` is read only with
  ``b_valid``, which comes from the same ``m_axi_bvalid`` in the same cycle.
- top 18, engine 3's root gate stuck open: changes only power, so only the idle-power script can
  see it.
- top 91, ``sgm_read_dma.sv:895``, the held value of ``skid_last`` forced to 0: held only in cycles
  after which the skid is empty.
- top 96 (``first[7]`` in the written netlist, the path store's minimum enable in the RTL): reloads
  the same value every cycle.
- top 98, the line buffer's context window written every cycle: writes the value already there in
  the states we could find; not proved.
- engine 105, ``sgm_fill.sv:588``: its inputs change only during setup.

With the new top RTL the workload figure reads 1,472.9 pixels a kcycle (1,552.7 before). The pair
time is unchanged at 511.8 cycles. The figure counts whole tiles completed in a window of about
25,000 cycles, and one 32-row tile is worth about 82 pixels a kcycle there, so one tile less in the
window is the whole difference. The 8-row figure moved between 1,298.0 and 1,405.2 with the bench's
random sequence alone.
