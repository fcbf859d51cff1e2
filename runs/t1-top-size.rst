The top's own cells after the luma order (runs t1 to t7)
========================================================

With luma read in the order of first use, the top's synthesized netlist grew to 77,023 cells of
its own (run t1, commit 7f0d3a2), against 27,756 in run r4 and the size bar of 36,000. The read DMA
alone had 62,755. Every run below is ``make BUILD=build/tN top-netlist`` on the commit named,
hierarchical Yosys with scan flops swapped in and RVT cells, and the figures are read from
``synth_stat.txt`` module by module. Flops are the cells whose names hold DFF or SDF. Setup slack
was read with OpenSTA on ``1_2_yosys.v`` at SS, 1.176 ns, 35 ps uncertainty and 5% derate, with
ideal clocks and no wires, so it only ranks logic depth.

Cause
-----

Each engine kept the luma order twice, once to issue and once to follow the returning beats, and
each copy picked the next beat in one cycle by a sequential search over the 12 cursors, with a
12-bit key worked out for every cursor. The twelve copies held most of the read DMA, and the search
did not fit a cycle by far. Run t1 misses setup by 3,269 ps at synthesis:

::

    u_read_dma/g_receive[3].receive_order[32]$_SDFFE_PN0P_/D (DFFHQNx1_ASAP7_75t_R) 1112.79 4381.82 -3269.03 (VIOLATED)

The failing endpoints are the receive copies' order state and slot (330 endpoints), the issue
copies' choices and stream positions (84, worst -3,257 ps), the error position (12) and three bits
of the burst address at stage 8 (-44 ps). From commit 679f8b6 on, no endpoint fails at synthesis.

Fix
---

At most one burst is committed a cycle, so we share the issue side's logic among the engines. One
step unit advances the committed engine's order, and a pick pipeline of three stages finds its next
beat (pairs of fetches by word within a pass, each pass's winner with its base, the earliest pass).
The choice lands three cycles after the commit, the cycle before the stream's next grant can read
it. The receive side no longer picks at all. A FIFO of 16 entries in each engine, one for each luma
credit, keeps the cursor of every issued beat, and a copy of the order state follows the returning
beats with it. The tag of a tile's last luma beat now carries its tile end, which resets that copy.

Two smaller changes followed. The tag FIFOs shrink to 28 entries, the sum of the three streams'
credits: a tag leaves with its burst's last beat, so each tag has a beat out that still holds a
credit. The occupancy counters and the eligibility check against them, which could never fail, are
removed. The cursor entries drop to 4 bits, because only a beat of the oldest pass can close it and
such a beat is kept as pass 3.

.. list-table::
   :header-rows: 1

   * - unit (with its submodules)
     - cells, t1 (7f0d3a2)
     - flops, t1
     - cells, t7 (d068682)
     - flops, t7
   * - ``sgm_read_dma`` (with its AR slice)
     - 63,005
     - 4,369
     - 26,127
     - 4,942
   * - ``sgm_write_merge`` (with its W slice)
     - 5,230
     - 897
     - 5,234
     - 897
   * - ``sgm_ahb_regs`` (with its synchronizers)
     - 4,621
     - 1,277
     - 4,595
     - 1,277
   * - ``sgm_scheduler``
     - 2,493
     - 581
     - 2,469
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
     - 77,023
     - 7,775
     - 40,099
     - 8,348

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
     - top cells
     - read DMA cells (without its AR slice)
     - setup slack at synthesis
   * - t1
     - 7f0d3a2
     - start
     - 77,023
     - 62,755
     - -3,269 ps
   * - t4
     - 679f8b6
     - shared step and pick, cursor FIFO
     - 42,415
     - 28,168
     - +201 ps
   * - t6
     - 9550cd8
     - tag FIFOs of 28 entries, no occupancy count
     - 40,738
     - 26,505
     - +170 ps
   * - t7
     - d068682
     - cursor entries of 4 bits
     - 40,099
     - 25,877
     - +137 ps

Four variants were synthesized and not kept. A pick of two stages after the step (run t2) gave
41,200 cells but missed setup by 64 ps at synthesis on its first stage, and a tree of full keys
over three stages (t3) met it with 42,272. A FIFO of whole positions (slot, fetch and beat, 13 bits)
in place of the cursors and the second order copy (t5) gave 42,916. On top of commit d068682, tags
holding only the stream, with the row and tile ends worked out from the receive positions and the
tile slots (tx), saved 240 flops but gave 40,182 cells, 83 more than t7, so the comparators and
slot selects cost what the stored bits did.

Where the read DMA's cells still go was measured by cutting one structure at a time out of commit
679f8b6's RTL (28,168 cells). Tag and cursor FIFOs cut to 2 entries leave 20,336, so the FIFOs took
7,832 cells, of which 1,248 were flops: no entry has the 32 flops that get a clock gate, so every
stored bit has its own enable multiplexer, and every FIFO has a wide read select. A constant pick
leaves 21,202, at most 6,966 for the pick, since the constant choices also simplify the step unit
and the choice registers. A constant tile read at the pipeline's stage 3 leaves 26,190, so the
12-way select of the tile slots took 1,978. Among the flops of t7, the tile slots hold 912, the tags
672, the cursors 384, the two order states 648, and the plane base carried from stage 4 to stage 8
180.

Open
----

The top is at 40,099 cells, 4,099 over the bar, and stands in the pending list. The cuts left
that we see are small: slot fields that follow from x0 (the reference view's first beat and first
use, and the mask beat), and the plane base looked up at stage 8 from the camera and stream instead
of being carried through five stages. Neither was tried, and together they are worth well under
1,000 cells. Reaching 36,000 needs the FIFOs' storage or the luma pick to change in kind, for
example entries wide enough to share a clock gate.

Timing is only known at synthesis, without placement or wires.

Bench
-----

``signoff run signoff/sgm_top.toml --only lock,design,bench`` and the same for
``signoff/sgm_engine.toml``, both on commit d068682: design passes, and 11 of the 12 bench runs
pass in each (lock is not applicable here, since there is no lock folder beside the checkout). The run ``test=burst`` fails its own stimulus check, as on the commit
before ("no colour burst came right behind another burst of its engine"), and is listed in the
pending list. The run ``test=errors``, which checks ERROR_ADDR for a failing luma beat among
others, passes. The figures did not move:

.. list-table::
   :header-rows: 1

   * - figure
     - before (README, commit 4a5946a)
     - d068682
   * - ``pixels_per_kcycle`` (``test=workload``, at least 713)
     - 721.8
     - 721.8
   * - ``pair_cycles``
     - n/a
     - 1,024
   * - ``thin_pixels_per_kcycle`` (``test=thin``)
     - 645.0
     - 645.0
