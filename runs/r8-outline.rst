r8: the &nf netlists with a taller engine, placed at both levels, and the engine's tree
======================================================================================

Run r8 took commit 865e627 from synthesis: the engine and the top mapped with ABC's ``&nf``
(run s2), the top with the hub's result registers (run t8), and the engine outline of that commit,
which makes the engine's core taller than its memory stack until the top comes to 1.6:1. With the
engine only as high as the stack, the s2 engine would have been 217.242 um wide and the top 1.82:1.

The run was made with ``make BUILD=build/r8 NUM_CORES=4 engine-place`` and ``make BUILD=build/r8
NUM_CORES=3 ABSTRACT_STAGE=place top-place`` (the top placed with the views of the placed engine,
ideal clock), then ``engine-cts`` at three threads.

Outlines and size
-----------------

::

   engine outline: top at 1.598:1
   engine outline: 16033 um2 synthesized, core 199.044 x 152.010 um (53.0%), die 201.204 x 154.170 um
   # 1015 tracks along the hub, aspect 1.60:1
   export DIE_AREA = 0 0 631.746 395.550

The sign-off's size check (``signoff run --only size`` on each ``1_2_yosys.v``) passes at both
levels for the first time:

.. list-table::
   :header-rows: 1

   * - figure
     - r7 (e6ca0f5)
     - r8 (865e627)
   * - engine cells, all and by the size check (72,000 allowed)
     - 76,020 and 72,223
     - 64,368 and 60,506
   * - top's own cells, all and by the size check (36,000 allowed)
     - 40,099 and 37,723
     - 31,287 and 29,253
   * - engine die
     - 228.690 x 142.830 um
     - 201.204 x 154.170 um
   * - top die and aspect
     - 714.204 x 372.870 um, 1.92:1
     - 631.746 x 395.550 um, 1.60:1

Placement
---------

``make engine-timing`` and ``make top-timing`` on the placed databases (SS, 5% OCV, 35 ps)::

   engine: worst slack max 26.73, worst slack min -6.21, tns max 0.00
   top:    worst slack max -50.00, worst slack min 20.83, tns max -2777.79

The engine gains 7.1 ps of setup over r7 (+19.64 ps). The top's worst paths are the read DMA's
``luma_cursor`` and ``tags`` registers (-50.00 to -40.95 ps), within the -59 ps allowed at
placement; t8 read -69.07 ps on the same RTL with the old mapping and the wider outline.

Engine tree
-----------

The tree was built with r7's settings (flow/engine_backend.mk, flow/pre_cts.tcl)::

   [INFO CTS-0037] Total number of delay buffers: 68
   [INFO RSZ-0046] Found 2115 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2751 hold buffers.
   worst slack max 3.31
   worst slack min 15.00
   tns max 0.00

``make engine-tree-report`` on ``4_cts.odb`` (placement parasitics):

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - r7
     - r8
   * - stages from the pin to a flop
     - at most 9
     - 9 to 17
     - 10 to 17 (14,150 flops at 10 to 12)
   * - insertion at SS, rise
     - at most 330 ps
     - 298.4 to 485.0 ps
     - 323.3 to 472.8 ps
   * - insertion at TT and FF, rise
     -
     - FF 185.4 to 304.7 ps
     - TT 244.7 to 358.3 ps, FF 200.1 to 294.3 ps
   * - skew at SS, rise
     -
     - 186.6 ps
     - 149.5 ps
   * - slowest branch without delay buffers
     -
     - 430.8 ps
     - 435.3 ps
   * - clock slew at register pins, TT
     - at most 60 ps
     - 41.8 ps
     - 33.9 ps (39.8 ps at SS)
   * - hold buffers inserted after the tree
     -
     - 354
     - 2,751

The tree misses the plan as r7's did, for the causes that run c1 read branch by branch: the root
gate moved to the die's middle, three trunk levels, three levels under the census gates, and
padding of the ungated branches. The hold repair is new: 2,115 endpoints missed hold by up to
66.5 ps after the tree, nearly all of them the write data of the path memories (``wd_in``), which
need 50 ps of hold. The memories' clock pins are on the macro tree, and on this outline they are
clocked later than the registers that drive their write data. The help of the sign-off command
describes taking the memories' clock pins off the macro tree and hanging them on the register tree
after it; that has not been tried.

Not run, and what went wrong
----------------------------

Global route did not run. After the tree, the make target for the tree report found the
synthesis script changed (run s3 was merged in the meantime) and began to synthesize r8 again.
We stopped it in the floorplan step. Its synthesis had already written a new ``1_2_yosys.v`` and
``1_synth.odb`` into r8's results, so r8's placed and tree databases no longer have their own
netlist beside them; their figures above were all read before that. The first attempt at the tree
was stopped by the kernel's out-of-memory killer while sign-off runs held most of the machine's
memory, and the run above is the second.

Floorplan check
---------------

The first rehearsal of ``make ci-flow`` on the taller outline (commit c456d95) failed on the
project's own floorplan check, whose rule still allowed at most two rows above the stack::

   engine: path memory stack 140.496 um in a core 152.010 um high
   FLOORPLAN CHECK FAIL macros: the core is 11.514 um higher than the path memory stack, not at most two rows

The check now accepts a taller core only when it is the first height, row by row, that brings the
top to its aspect, with the same formula as the outline (``flow/top_aspect.tcl``). On the same
database it reads ``the top at 1.595:1 (1.600:1 a row lower), limit 1.60:1`` and passes, and with
the limit set to 1.9 in a scratch copy of the settings it fails as it should. ``make ci-flow`` then
passed from a clean clone of commit a60bc10 in 33 minutes.
