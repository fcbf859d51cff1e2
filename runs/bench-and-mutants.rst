Testbench and mutants on commit 1fd4792
=======================================

``signoff run signoff/sgm_top.toml --only lock,design,bench,mutants`` and the same for
``signoff/sgm_engine.toml`` (engine tested in place as ``dut.u_engine0`` to ``u_engine5``), four
threads each, side by side. Both end in SIGNOFF PARTIAL with every check that ran passed::

    PASS  bench        16 of 16 items passed, 436 s
    PASS  mutants      2 of 2 items passed, 1291 s
    figures: bench_pixels_per_kcycle=1552.7 bench_pair_cycles=511.8 ... bench_thin_pixels_per_kcycle=1407.2

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
   * - top
     - 26 of 30 (bar 26)
     - 17 of 20 (bar 14)
   * - engine
     - 29 of 30
     - 19 of 20

The sustained workload runs 36 tiles of 32 rows over all six engines at a read latency of 20 to
100 cycles; a row pair takes 511.8 cycles against 512 at full rate.

How we got here: the first mutant run could not start, because the bench failed on the RTL as
Yosys writes it out, with wrong colours in the burst, borders and workload runs. The cause was a
part-select with a computed base (``word[group*64 +: 64] <= ...``) in the left path's history and
the path store. Yosys reads it correctly, but writes it out as a select at a negative offset, which
Verilator then reads as offset 0, so every group landed in group 0. The two registers are now
arrays of groups written by element; a Yosys equivalence check proved the old and new aggregation
equal, and the bench passes on both readings.

The top meets its bar exactly, so the survivors need better tests. Survivors, as the check prints
them:

- top, all: ``sgm_scheduler.sv:242`` ``index >= 4'd6`` stuck at 1 (engine choice);
  ``sgm_axi_port.sv:211`` ``m_axi_bvalid`` stuck at 1 in the B slice's ID capture;
  ``sgm_clock_gate.sv:9`` an engine's root gate enable stuck at 1 (only power changes, which no
  bench run observes); ``sgm_read_dma.sv:874`` ``route_stream == k`` stuck at 1 in the beat routing.
- top, control: ``sgm_aggregation.sv:48`` ``first[7]`` stuck at 1; ``sgm_line_buffer.sv:332``
  ``pass_accept`` stuck at 1; ``sgm_census.sv:231`` a queue count condition inverted.
- engine: ``sgm_census.sv:232`` the same queue count condition; ``sgm_fill.sv:588`` the sample
  setup condition stuck at 1.

Not run: coverage, gate-level simulation and everything after placement.
