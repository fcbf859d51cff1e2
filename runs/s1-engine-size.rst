Engine size at four lanes (run s1)
==================================

Run ``s1`` is the engine's synthesis after eight RTL changes that keep its function, its ports and
its cycle timing, each committed on its own. The final figures come from ``make BUILD=build/s3
NUM_CORES=1 engine-synth`` on commit da8dd04, and the figures after single commits from the same
target in a checkout of that commit. The flow and its settings are those of run r5 (hierarchical Yosys, gates on
enables of at least 32 flops, RVT). Figures are from ``synth_stat.txt``, and flops are the cells
whose names hold DFF or SDF. The engine goes from 94,838 cells and 16,813 flops to 76,887 cells and
16,395 flops, and its synthesized area from 17,158 to 15,544 um2 (memories included, before the scan
flops are swapped in). That is still 4,887 cells above the 72,000 that the sign-off allows.

.. list-table::
   :header-rows: 1

   * - unit
     - r5 cells
     - r5 flops
     - s1 cells
     - s1 flops
   * - ports and wake block (``sgm_engine``, ``sgm_landing``'s own)
     - 1,419
     - 487
     - 1,419
     - 487
   * - luma pool (``sgm_luma_pool``)
     - 17,819
     - 2,150
     - 8,959
     - 2,150
   * - colour skid (``u_colour``)
     - 2,775
     - 1,053
     - 2,775
     - 1,053
   * - line buffer
     - 10,126
     - 1,019
     - 10,029
     - 1,019
   * - census
     - 25,146
     - 4,951
     - 19,513
     - 4,951
   * - aggregation (paths, path store, winner)
     - 24,760
     - 3,640
     - 23,418
     - 3,304
   * - fill
     - 11,955
     - 3,320
     - 9,936
     - 3,238
   * - control
     - 819
     - 193
     - 819
     - 193
   * - engine
     - 94,838
     - 16,813
     - 76,887
     - 16,395

Changes
-------

The luma pool read a byte of any entry on each of its four ports, a select of one byte among 256
for every port. The two ports of a view read at the same byte offset, so the pool now picks that
byte in every entry once a view and each port only picks its entry, both as AND-OR trees on one-hot
selects (9f77861). The line buffer hands the pool one byte offset a view instead of one a port.

The census selected each lane's history value among 32 entries of two rows and both eyes. Lane i
of the left eye reads lane LANES - 1 - i's entry of the mirrored group, so each lane now selects
among its own 16 entries, and the cost register swaps the left eye's lanes back (b17abe5).

The fill's result buffer had 800 flops with an enable of 25 flops each, too narrow for a clock
gate, so every flop kept a hold multiplexer. The buffer is now written a pixel pair at a time: the
odd pixel comes from stage 8 and its even neighbour, which waits in stage 9 because the sampler
issues at most every other cycle, goes in with it (6329e12). Later the fill also counts the result
position at stage 8 and keeps only the pixel's 24 bits of the first colour word (da8dd04), which
the specification had listed as the fill's spare flops.

The path store registered the 16 pair minima of each read word (128 flops a memory). The macros hold
the read word for the whole slot, so the stage after the compare now registers the 16 compare
results and picks the smaller level of each pair from the macro outputs (3b9a3f5). In the paths,
the neighbour and best registers were written in both arms of an if. Yosys makes these four-lane
arrays memories, and the two arms left their 256 flops (64 a path) with hold multiplexers behind
no clock gate. One assignment each lets them share their stage's gate (fb98e2f). The aggregation's cost
pipeline now moves every cycle, because only stage 5 reads it and only for a valid group (b9c3d3a).
The line buffer's owner tree ranks by key and age alone, because every context has its own age
and the tree already keeps the lower cursor of a tie inside a context (1cabe59).

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - changed unit, cells
     - engine cells
     - engine flops
   * - 7f0d3a2 (r5's RTL)
     - none
     -
     - 94,838
     - 16,813
   * - 9f77861
     - luma pool byte select once a view, one-hot selects
     - pool 17,819 to 8,959
     - 86,037
     - 16,813
   * - b17abe5
     - census lanes read their own entries
     - census 25,073 to 20,380
     - 81,236
     - 16,813
   * - 6329e12
     - fill result buffer written in pairs
     - fill 11,974 to 10,011
     - 79,538
     - 16,813
   * - 3b9a3f5
     - path store registers the pair compares
     - aggregation 24,877 to 24,365
     - 78,785
     - 16,477
   * - b9c3d3a
     - aggregation cost pipeline without enables
     - aggregation 24,365 to 24,201
     - 78,568
     - 16,477
   * - fb98e2f
     - path neighbour and best behind their stage's gate
     - aggregation 24,201 to 23,418
     - 76,835
     - 16,477
   * - 1cabe59
     - owner tree ranks by key and age
     - line buffer 10,218 to 9,854
     - 77,277
     - 16,477
   * - da8dd04
     - fill result position counted, first colour word cut to 24 bits
     - fill 10,011 to 9,936
     - 76,887
     - 16,395

A run on the same RTL gives the same netlist (commit 4347e73, which changes only comments, gave the
same 76,887 cells as da8dd04), but a unit that a commit leaves alone can still come out differently
after a change elsewhere. From b17abe5 on, the census RTL stays the same and its count runs from
19,197 to 20,523 cells, and the line buffer's from 9,854 to 10,242 before 1cabe59. That is why the
engine total rises at 1cabe59 although the line buffer, the unit it changes, drops by 364 cells.
Each commit message also gives its unit's figure from a synthesis of that unit alone.

Timing structure
----------------

No pipeline stage was added or removed, and every change keeps the engine's cycle timing. The one
path that grew is the path store's stage 4, which now picks each pair's smaller level from the
macro outputs ahead of its two compare levels. In the synthesized netlist, unsized and with ideal
wires at SS (``sta`` with the SDC's clock only), that path arrives at 741 ps with 405 ps of slack,
against 579 ps for the old stage 4 and 555 ps for the old stage 3 (commit b17abe5). The worst endpoints of that
netlist are the same before and after, the line buffer's registered owner of the pool head (-582
ps on r5's RTL, -576 ps on da8dd04, before any sizing or repair). The placed timing was not run.

Bench
-----

``signoff run signoff/sgm_engine.toml --only lock,design,bench -j 2`` ran on main (commit 41f3832,
whose RTL is r5's) and on commits b17abe5, fb98e2f and da8dd04, and ``signoff run
signoff/sgm_top.toml --only lock,design,bench -j 3`` on commit 4347e73. Every engine run gave the
same result: design passes, and 11 of the 12 bench runs pass while ``test=burst`` fails its own
stimulus check ("no colour burst came right behind another burst of its engine"), as listed in
``signoff/pending``. Every run's log on the changed RTL is the same as on main line for line, apart
from the file paths and the simulator's wall time, so no pixel, figure or event time moves.

.. list-table::
   :header-rows: 1

   * - run
     - main (41f3832)
     - da8dd04
   * - ``test=workload``
     - pass, 721.8 pixels a kcycle, 109,839 cycles
     - pass, the same log
   * - ``test=thin``
     - pass, 645 pixels a kcycle
     - pass, the same log
   * - ``test=borders``, ``test=errors``, ``test=core_reset``, ``test=ahb_reset``
     - pass
     - pass, the same logs
   * - ``test=reset_sweep`` (seeds 1 and 2)
     - pass
     - pass, the same logs
   * - ``test=start_rules``, ``test=late``, ``test=stress`` (seed 3)
     - pass
     - pass, the same logs
   * - ``test=burst``
     - fails its stimulus check at 22,244.3 ns
     - fails the same check at the same time, the same log

The top's run on 4347e73 (design 14 of 14, bench 15 of 16 items) gives the same 11 passes and the
same ``test=burst`` failure. Its logs differ from the engine's only in the sign-off's own probe
lines, which name the level and its clocks; the bench's lines are the same as in main's engine
run. The top's bench was not run on main itself.

What is open
------------

The size check still fails, by 4,887 cells. Of the 76,887 cells, 16,395 are flops, 13,289 are
INVx1 and 3,806 are buffers. The mapped flop has only a QN output (the flops with a Q output have
no scan twin and are barred), so a flop whose value goes on unchanged is followed by an inverter,
and the inverters come close to one a flop. The largest logic left is in the census (its 16-way
history select, 96 eight-bit compares and the bank load of the histories), the four paths (whose
adders and compares work every cycle), the path store's minimum trees (93 compares, needed by
stage 6 of group 0) and the luma pool's two byte selects. We found no form of these that shares
hardware over the slot without adding stages or registers, so a further cut needs a change of
structure, for example fewer flops in the census or the pool, which this run did not attempt.

The floorplan was run on the same netlist (``make BUILD=build/s3 NUM_CORES=1 engine-floorplan``,
on commit 4347e73, which changes only comments and gives the same 76,887 cells), and
``flow/engine_outline.tcl`` printed ``engine outline: 16889 um2 synthesized, core 226.530 x 140.670
um (53.0%), die 228.690 x 142.830 um``. The die is 22 um narrower than run r5's 250.776 um, and the
height, which the path memory stack sets, does not change. Placement, the clock tree and routing
were not run.
