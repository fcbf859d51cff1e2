t8: result registers in the hub, and the top's own cells under 36,000
=====================================================================

Run r7 placed the top of commit e6ca0f5 at -841.29 ps of setup slack (SS, placement parasitics,
views of r7's engine tree). The far engines' results went into the merge's arbitration in the same
cycle as they left the engine:

::

   u_write_merge/aw_addr[6]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1098.35 1939.63 -841.29 (VIOLATED)

   238.59  238.59 v u_engine2/out_valid (sgm_engine)
   ...     791.71 v u_write_merge/place21013/Y (BUFx5_ASAP7_75t_R)     (six repeaters)
   ...    1202.28 v u_write_merge/_6266_/Y (OAI21x1_ASAP7_75t_R)       (round robin)
   ...    1939.63 v u_write_merge/aw_addr[6]$_DFFE_PP_/D              (select of the burst's column)

The same top was 40,099 cells of its own at synthesis (run t7), 4,099 over the size bar.

Result registers
----------------

Each engine's result port now goes into a register of one beat inside ``sgm_write_merge``, and the
engine's ``out_ready`` is a flop. The merge works out a cycle ahead whether it drains a register
(from its state, AWREADY and the W slice's next state) and the register sets its ready flop only
when it will be empty or drained in the next cycle, so a burst still passes one beat a cycle. Two
variants were synthesized. As a module of its own (``sgm_result_slice``, 164 bits) the register
cost 343 cells an engine and the top 42,095 cells. Inside the merge its output inverters go into
the merge's data select, and the top was 41,299 cells. A two-entry skid slice, the standard choice,
would hold twice the flops, about 870 cells an engine by the W slice's 773 cells for 145 bits (an
estimate, not synthesized).

The merge's push stage now uses the selected engine and burst address directly, since no burst is
selected while the entry is on its way.

Top size
--------

The cells went where stored bits cost more than a flop. Yosys maps every flop to DFFHQNx1, which
has QN alone, and an enable that fewer than 32 flops share stays a multiplexer on each bit. The tag
and luma cursor FIFOs wrote 4-bit entries in place, so each bit had a flop, an enable multiplexer,
often an inverter and its share of the wide read select. A copy of a register (the AHB registers'
live, shadow and core copies, the scheduler's command, stage 9 of the read DMA's address) cost an
inverter on each bit. The luma order kept four beat counters a pass where two counters and two
trail bits carry the same state, and the pick compared candidates that the order makes redundant.

Each change below was synthesized with ``make BUILD=... top-netlist`` and counted from
``synth_stat.txt``. Every figure is the whole top's own cells.

.. list-table::
   :header-rows: 1

   * - step
     - change
     - top cells
   * - t7
     - before (commit d068682)
     - 40,099
   * - s2
     - result registers in the merge (commit e358709)
     - 41,299
   * - s3
     - the pick takes one candidate a view and pass: the second row's fetch of a view never leads
       the first row's and trails it by at most one beat
     - 40,790
   * - s4
     - the AHB core copy of the configuration held inverted
     - 39,996
   * - s5
     - luma order state as a lead beat and a trail bit a view (36 bits in place of 54, in the issue
       copy, the receive copy and the pick)
     - 38,734
   * - s6
     - plane base and stride looked up where first used, not carried from stage 4 to stage 7; live
       AHB registers held inverted
     - 38,286
   * - s7
     - scheduler command and stage 9 address held inverted, merge push stage reuses the held
       address (commit ee726cc)
     - 38,155
   * - s8
     - tile slot keeps x0 / 64 in place of the reference view's first beat, its first use and the
       mask beat
     - 37,418
   * - s9
     - tag and luma cursor FIFOs shift at each push and are read at their count, so each FIFO's
       flops share one clock gate (commit 3564ccf)
     - 35,118

.. list-table::
   :header-rows: 1

   * - unit (with its submodules)
     - cells, t7
     - flops, t7
     - cells, s9
     - flops, s9
   * - ``sgm_read_dma`` (with its AR slice)
     - 26,127
     - 4,942
     - 21,104
     - 4,324
   * - ``sgm_write_merge`` (with its W slice and the result registers)
     - 5,234
     - 897
     - 6,489
     - 1,856
   * - ``sgm_ahb_regs`` (with its synchronizers)
     - 4,595
     - 1,277
     - 3,443
     - 1,277
   * - ``sgm_scheduler``
     - 2,469
     - 581
     - 2,408
     - 581
   * - ``sgm_axi_port`` (with its three slices)
     - 1,649
     - 646
     - 1,649
     - 646
   * - reset synchronizers and the top's own glue
     - 25
     - 5
     - 25
     - 5
   * - total
     - 40,099
     - 8,348
     - 35,118
     - 8,689

The sign-off's own size check on the s9 netlist (``signoff run signoff/sgm_top.toml --only size``)
passes::

   pass cells: 33132 cells (at most 36000), buffers and ties aside; 24000 planned
   figures: synth_cells=35112 logic_cells=33132 registers=8689

Timing
------

At synthesis (OpenSTA on ``1_2_yosys.v``, SS, ideal clocks, no wires) the worst setup slack is
+168.95 ps, on the read DMA's luma order (+137 ps in t7).

The s9 netlist was then placed with copies of r7's engine views (``make -f`` a local makefile that
runs the project's floorplan and placement recipes without the engine's stages, one thread) and
timed with ``scripts/report_timing.tcl`` in the functional mode::

   worst slack max -69.07
   worst slack min 17.67
   tns max -6134.80

.. list-table::
   :header-rows: 1

   * - endpoints
     - r7 (e6ca0f5)
     - s9 (3564ccf)
   * - merge, worst (``aw_addr``, ``row_*``)
     - -841.29 ps
     - -38.16 ps (``row_index``)
   * - result registers, from the engines' ``out_valid`` pins
     - n/a
     - +158.30 ps (engine 2)
   * - engines' ``out_ready`` pins
     - not among the failing endpoints
     - +237.17 ps (engine 5)
   * - read DMA, worst
     - -209.86 ps (``luma_cursor``)
     - -69.07 ps (``luma_choice``)
   * - WNS, TNS
     - -841.29 ps, -94,791 ps
     - -69.07 ps, -6,135 ps

No path runs from an engine pin into the arbitration any more. The merge's worst path now starts at
its own ``last_engine`` register and goes through the round robin (about 430 ps) and then about
570 ps of buffers and select to the chosen register's row bits. The read DMA's worst
paths run from ``commit_engine`` through the shared step unit into the order state and the choice.
Both are paths the flow's repair after the clock tree has not yet worked on. No clock tree was
built.

Verification
------------

``signoff run -j 2 signoff/sgm_top.toml --only lock,design,bench,coverage,mutants`` on commit
3564ccf (about 105 minutes, three bench builds one after another):

.. list-table::
   :header-rows: 1

   * - check
     - before (commit e6ca0f5)
     - 3564ccf
   * - design
     - pass
     - pass, 14 of 14
   * - bench, 12 runs
     - all pass
     - all pass (42 s together)
   * - ``pixels_per_kcycle`` (``test=workload``, at least 713)
     - 721
     - 722.2
   * - ``pair_cycles``
     - n/a
     - 1,024.1
   * - ``thin_pixels_per_kcycle`` (``test=thin``)
     - 645.7
     - 648.8
   * - coverage, lines and branches
     - 100%, 99.9%
     - 100% (2,422), 99.906% (1,062 of 1,063; the 16-beat arm of ``stream_cap`` as before)
   * - mutants, all (at least 26 of 30)
     - 26 of 30
     - 25 of 30 (missed)
   * - mutants, control (at least 14 of 20)
     - 16 of 20
     - 15 of 20

Mutants in the changed logic were drawn and caught: a tag FIFO flop (``tags[19]``), a trail bit in
the tile-end test, ``~w_valid`` in the merge's next-cycle ready and a result register's take. The
survivors of the 30 are the four listed before (``sgm_fill.sv:447``, ``sgm_line_buffer.sv:166``,
``sgm_axi_port.sv:149`` and ``sgm_path_store.sv:181``) and a new one in the draw:

::

   survivor 21 (all): rtl/sgm_sram_128x64.sv:15: u_engine1.u_fill.u_colour_ram.enable stuck at 1
   in 'enable & ~test_mode', in the logic of u_engine1.u_fill.u_colour_ram.read_data

It gives the colour memory a chip enable in every cycle, so it reads the addressed word whenever
the fill does not write. No run saw a difference at an output. The sign-off sets aside a change
that only adds reads that no output uses, but only after an analysis that it does not run at the
top ("the design is too large"), and we have not shown that no output can differ. In
``sgm_axi_port.sv:149`` ``b_id`` is loaded in every cycle, and the merge reads it only with
``b_valid``, which is loaded in the same cycle. A better test is still owed, most likely for one of
the three engine survivors. Two attempts were run against the sign-off's own mutant build (its
command files, with regenerated cases) and not kept, because the survivor stayed:

- Survivor 4 (``mask_full`` set while no mask is stored): the late run's second job with the mask
  beat of each tile's first row returned 3,000 cycles late. The job took 5,281 cycles longer, but
  beats of one ID return in order, so the late mask beat holds back the row's luma and colour as
  well, and the fill never waits on the mask alone.
- Survivor 15 (bit 7 of one cost in a pair compare of engine 2's path store): stress tiles with
  P1 from 100 to 132, P2 255 or P1 + 8, and T 0, so that path costs lie near 128, first in the
  8-row band and then in every tile. With the band alone changed, the normal bench passed and
  mutant 98, the one that the stress run catches, stayed caught. The control survivors are ``sgm_read_dma.sv:1244`` (``skid_last``) and
``sgm_read_dma.sv:1360`` (a bit of a colour or mask receive position, reset value), and in the
engine ``sgm_census.sv:479``, ``sgm_aggregation.sv:48`` and ``sgm_line_buffer.sv:388``.

A local Verilator build of the first variant (the one-beat register as a module of its own, before
the size changes, not committed) passed all 12 runs, workload 722.2 and thin 648.8.

``signoff run --early`` on the s9 netlist passes its constraint checks (exceptions, constrained,
sdc; 19,738 timed endpoints).

Tests for survivors 21 and 15
-----------------------------

Survivor 21 is not only extra reads. The fill drives the colour memory's write pin high in every
cycle in which the sampler does not read, and holds the chip enable low when no word is written,
so with the enable stuck at 1 every idle cycle writes the last written word again at the next
write address. That address holds a live word only when the ring is full. A row inside the image
is 18 or 19 beats, fetched as bursts of 8, 8 and 2 or 3, so three rows and the fourth row's first
burst stop at 62 or 57 beats. Where the image's right edge cuts the colour rows of a right-eye tile to 16 beats,
rows 0 to 3 fill all 64 beats while row 0 waits for its winners, and the next write address is row
0's first word. The specification's colour memory schedule now says that the ring can be full and
that the memory is enabled only for the sampler's reads and the skid's writes.

The borders run has a third job for this: five right-eye tiles at x0 = 64 with d_bg 16 and an
image of 164 columns, each with a hole in row 0 whose colour lies in row 0's first word (rows
picked with the model in a scratch search). The generator asserts both the 16-beat rows and that
hole. Survivor 15 needed an up-left predecessor whose only
minimum level is at k = 7 and whose level at k = 6 lies from 128 to 128 plus that minimum, and a
filled pixel whose winner follows the minimum. A search with the model of the stress scene and of
the mutated compare (not committed) found such tiles at P1 113 to 215, P2 255 and T 0 to 2,
a few tiles in a hundred. The stress run has a second job with six such 32-row tiles, one an engine,
and the generator asserts the level condition for each. Both are checks at the ports, through the
written eye images, and add no reference into the design.

Before the full run we built the sign-off's mutant netlist of commit 3564ccf (``mutated.v``, the
RTL is unchanged) with the new bench in a scratch folder. With mutant 21 the borders run fails:

::

   ERROR: memory at cycle 84138: byte a5c0051104 written as ff, expected f0 (beat data ff000612fff80006ff1274ffff0cce1d, strobes 00ff)
   BENCH FAIL: checks failed (test borders, 3 errors)

and it passes with no mutant. The stress job alone, as a scratch case, failed with mutant 15 for
each of the six rotations of its tile list, so the tile on engine 2 kills it whichever it is.

``signoff run -j 3 signoff/sgm_top.toml --only lock,design,bench,coverage,mutants`` on commit
4066654 (116 minutes) gives:

.. list-table::
   :header-rows: 1

   * - check
     - 3564ccf
     - 4066654
   * - bench, 12 runs
     - all pass (42 s together)
     - all pass (43 s together; borders 96 to 103 us, stress 99 to 121 us of simulated time)
   * - ``pixels_per_kcycle``, ``thin_pixels_per_kcycle``
     - 722.2, 648.8
     - 722.2, 648.8
   * - coverage, lines and branches
     - 100%, 99.906%
     - 100% (2,422), 99.906% (1,062 of 1,063)
   * - mutants, all (at least 26 of 30)
     - 25 of 30 (missed)
     - 27 of 30 (pass)
   * - mutants, control (at least 14 of 20)
     - 15 of 20
     - 15 of 20

The draw is the same. Mutant 21 is caught by ``test=borders`` and mutant 15 by
``test=stress,seed=3``. The survivors are 4, 10 and 14 (all) and 93, 94, 97, 102 and 107
(control). Survivor 14 changes ``b_id`` only in cycles in which ``b_valid`` is low, and the merge
reads it only with ``b_valid``, so no output can differ; the sign-off's proof of that did not
finish on the top. Survivor 4 needs a row whose winners and colour are in before its mask beat,
but by the specification's timing the mask of a row is requested before the luma of its pair on
the same ID, and beats of one ID return in order. Survivor 10, by our reading, only holds back
context 0's first fill pass, which changes timing and no data. The bench's time note (``over 40 s makes gatesim and mutants slow``) stands at 43 s.

Not run
-------

The engine's function sign-off was not rerun (its RTL is unchanged, and its bench list gains no
file). The gate-level simulation, equivalence, crossings and structure checks need a final netlist
and did not run. The crossing check's reading of the core's inverted copy of the shadow (an
inverter on the qualified path in the RTL, none in the netlist) is therefore not yet seen. The
placement used r7's engine views; no clock tree, route or sign-off timing was run.

The engine's function sign-off runs this bench with the same twelve runs. Only its mutants were
rerun with the two new jobs (``signoff run -j 3 signoff/sgm_engine.toml --only mutants`` on commit
9b19ac1, 38 minutes): 28 of 30 and 19 of 20 as before, with the same survivors 2, 22 and 107. Its
bench, coverage and gate-level runs were not rerun, and their time grows by about as much as the
top's.
