Function sign-off after the burst run's fix
===========================================

Both levels were run with ``signoff run signoff/sgm_engine.toml --only lock,design,bench,coverage,mutants -j 2``
and the same for ``signoff/sgm_top.toml``, side by side, on commit 9bca87d (the RTL of main at
7f0d3a2 and the testbench change below). The clone had no lock folder beside it, so ``lock`` read
N/A and compared nothing.

Cause and fix
-------------

The burst run exists for the case of the design review's finding 12, a colour burst that returns on
consecutive cycles right behind another R burst of the same engine into the 8-beat colour skid. It
used the memory model's fixed read latency of 20 cycles. Since luma is read one beat a burst, the
only bursts of an engine are single luma and mask beats and colour bursts of at most 8 beats. The
read DMA grants an engine at most every other cycle, so with a fixed latency the burst ahead of a
colour burst always ends one cycle before the colour burst is due, and R goes idle for that cycle.
Two colour bursts cannot meet either, because the colour credits hold the skid and the beats in
flight to 8. The run printed "no colour burst came right behind another burst of its engine".

The memory model now has ``pack_colour``. When a colour AR arrives, the engine's last burst that
has not started is held until the colour burst is due, and once it ends R takes the colour burst
of the same ID next. The burst run sets it for its first two jobs, in which every pixel is a hole
and compared. The check stays, and a second one asks for a back-to-back colour burst of the full
8 beats.

.. list-table::
   :header-rows: 1

   * - burst run
     - back-to-back colour bursts
     - of 8 beats
     - verdict
   * - before (so_b0, commit 7f0d3a2)
     - 0
     - 0
     - BENCH FAIL
   * - after, both levels
     - 52
     - 35
     - BENCH PASS
   * - after, with ``pack_colour`` left off (scratch build)
     - 0
     - 0
     - BENCH FAIL, both checks

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - lines
     - branches
     - mutants, all
     - mutants, control
     - wall time
   * - engine
     - 12 of 12 runs pass
     - 100% (1329 of 1329)
     - 100% (542 of 542)
     - 27 of 30 (1 more proved equivalent)
     - 19 of 20 (1 more proved equivalent)
     - 105 min
   * - top
     - 12 of 12 runs pass
     - 100% (2264 of 2264)
     - 99.9% (999 of 1000)
     - 26 of 30
     - 16 of 20
     - 109 min

The branch not reached at the top is ``sgm_read_dma.sv:98``, the 16-beat arm of ``stream_cap``,
a function of constants that no stream takes, because colour and mask land fewer than 16 beats.
We propose no exclusion.

Each level failed only on its pending rows for the burst run, coverage and mutants, under which
nothing failed any more. The twelve runs took 38.6 s together at the engine and 48 s at the top
(note: "over 40 s makes gatesim and mutants slow"), on a machine shared with other flow runs. On a
quieter machine the failing burst run's predecessors took 28.2 s without the burst run's later
jobs, which now take about 4 s. Most of each level's time went to three C++ compiles of the bench
(about 25 minutes each at -O1), which ran one after another at two threads.

Survivors
---------

Engine:

- 2, ``sgm_fill.sv:574``, ``colour_urgent && colour_free`` stuck at 0: the sampler no longer yields
  the colour memory's port to a skid that holds more than 4 beats. The skid then drains only in the
  cycles that the sampler leaves free, which moves the colour credits and the colour AR later but
  changes no data, so only a timing check of the colour stream at the pins can see it. Not answered.
- 18, ``sgm_line_buffer.sv:480``, ``take_q`` stuck at 0 in ``!take_q``: lets the pool's head be taken
  in two cycles in a row. Not answered.
- 21, ``sgm_line_buffer.sv:160``, bit 3 of ``context_pass[previous]`` inverted in the predecessor
  compare: a pass no longer waits for its predecessor's progress, and the luma order seems to hold
  it back anyway in every case that the runs reach. Not answered.
- 104 (control), ``sgm_fill.sv:624``, the row setup's condition stuck at 1 for ``clamped_start``
  alone. Its inputs change only in the setup state, which lasts 6 cycles against the 4 that the
  chain needs, so we expect it to change no output, but the proof did not decide it.

Top (not tried for differences that no output uses, because the design is too large):

- 5, ``sgm_fill.sv:447``, ``mask_store`` inverted in the mask row's full flag (engine 3).
- 10, ``sgm_line_buffer.sv:165``, ``context_first[0]`` stuck at 0 in the ring spare term (engine 1).
- 14, ``sgm_axi_port.sv:149``, ``b_id`` captured every cycle: read only with ``b_valid``, which comes
  from the same ``m_axi_bvalid``.
- 21, ``sgm_sram_128x64.sv:15``, the colour memory's enable stuck on (engine 1), which changes only
  reads that no sampled pixel uses.
- 92, ``sgm_read_dma.sv:1041``, ``skid_last`` stuck at 0 while held: held only in cycles after which
  the skid is empty.
- 93, ``sgm_census.sv:478``, ``count_end`` loaded every cycle (engine 2).
- 96, ``sgm_aggregation.sv:48``, ``first[7]`` stuck at 1 (engine 0).
- 98, ``sgm_line_buffer.sv:354``, ``context_window`` loaded every cycle (engine 2).

None of them has a better test yet; they stand in the open items. A run of the late case with W held for 3,048 cycles in mid-job, so that every engine fills its row
slots and samples the held rows one right after another, passed with each of the four engine mutants on
(scratch build of the mutant bench at -O0), so it was not added.
