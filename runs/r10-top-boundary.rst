r10: the top's boundary with the engines, power recovery and delay cells; r9's engine routed
=============================================================================================

This record covers the runs h3, p1 (placement and tree), r10 (top) and the detailed route, final
stage and ECO of r9's engine. All ran on this machine in one session, at three to eight threads,
with the engine's router and the top's runs side by side.

What the top's paths showed after h1
------------------------------------

``scripts/timing_classes.tcl`` (added in this session; an OpenROAD session that reads a database as
``scripts/report_timing.tcl`` does, with placement parasitics and the platform's wire figures, and
groups every failing setup endpoint at SS by where its worst path starts and ends) was first run,
as a scratch copy, on h1's ``4_cts.odb`` with the views of r9's engine after its tree. It listed
1,623 failing endpoints. The largest classes:

.. list-table::
   :header-rows: 1

   * - start -> end
     - endpoints
     - worst
   * - ``u_read_dma`` -> ``u_read_dma``
     - 569
     - -237.5 ps
   * - ``u_core_reset_sync`` -> ``u_read_dma``
     - 355
     - -222.4 ps
   * - ``u_write_merge`` -> ``u_write_merge``
     - 239
     - -144.2 ps
   * - ``u_read_dma`` -> engine pins (``in_*``)
     - 155
     - -155.9 ps
   * - engine pins (``tile_ready``, ``credit_*``, ``out_*``) -> scheduler, read DMA, merge
     - 69
     - -274.4 ps
   * - ``u_ahb_regs`` -> ``u_write_merge``, ``u_scheduler``
     - 39
     - -232.4 ps

The full paths of the reset and configuration classes were read. Each ran through placement
buffers that had become LVT delay cells: ``HB2xp67_ASAP7_75t_L`` at 176.6 ps and
``HB4xp67_ASAP7_75t_L`` at 334.1 ps (fanout 32) on the reset into the read DMA, and
``HB2xp67_ASAP7_75t_L`` and ``HB4xp67_ASAP7_75t_L`` at 152.8 and 257.1 ps on
``u_ahb_regs/core_config_inverted[333]`` into the scheduler's queue. h1's database held 1,999 LVT
delay cells that were not hold buffers (903 HB2, 727 HB3, 352 HB4, 17 HB1). The cell list had put
them among the LVT logic cells, which the repair after the tree frees, and the tree step's log
shows where they came from: setup repair ended at -237.757 ps with 36 failing endpoints (TNS
-3,976.6 ps), then ``repair_timing -recover_power`` resized 2,405 instances at the same WNS, and
the step ended with 1,638 failing endpoints and TNS -135,107 ps. Recovery keeps the worst slack,
not the others, so every path may slow down to it.

Fixes (commit ca9e6b7): the LVT delay cells are barred throughout (``flow/cell_list.tcl``, 114 LVT
logic cells, 4 RVT hold cells, 4 LVT delay cells), and ``flow/post_cts.tcl`` runs the recovery only
when setup is met after repair, and prints a line when it skips it.

Run h3: h1's placement, the tree without recovery
-------------------------------------------------

::

   make BUILD=build/r9 NUM_CORES=4 ABSTRACT_STAGE=cts FLOW_VARIANT=h3 top-back-flow-do-cts

(h1's ``3_place.odb`` and ``3_place.sdc`` copied into the variant.)

.. list-table::
   :header-rows: 1

   * - after the tree (flow's own figures)
     - h1
     - h3
   * - setup WNS, TNS
     - -237.76 ps, -135,107 ps
     - -237.76 ps, -6,630.87 ps
   * - failing endpoints after setup repair, and after the step
     - 36, 1,638
     - 36 (log line of the repair), 193 (``timing_classes``)
   * - hold
     - +15.00 ps, 2,082 hold buffers
     - +15.00 ps, 2,114 hold buffers
   * - step's time
     - 4_1_cts with recovery
     - 448 s

The log reads ``post_cts: power recovery skipped, setup misses by 237.76 after repair``. The
classes of h3's 193 failing endpoints (same script, scratch copy):

.. list-table::
   :header-rows: 1

   * - start -> end
     - endpoints
     - worst
   * - engine ``tile_ready`` -> ``u_scheduler/ready_seen``
     - 2
     - -274.4 ps
   * - engine ``credit_luma``, ``credit_mask``, ``credit_colour`` -> read DMA credits
     - 30
     - -263.1 ps
   * - ``u_ahb_regs`` (``core_config_inverted``) -> merge address
     - 28
     - -211.3 ps
   * - engine ``out_valid``, ``out_row``, ``out_last``, ``out_col`` -> merge's result registers
     - 15
     - -121.5 ps
   * - ``u_ahb_regs`` -> scheduler queue
     - 4
     - -66.0 ps
   * - ``u_read_dma`` -> ``u_read_dma``
     - 99
     - -44.9 ps

So the top's remaining misses were its boundary with the engines. The east engine's clock pin is
reached at 563.8 ps in this estimate, and ``credit_luma`` leaves 799.2 ps later and ``tile_ready``
895.9 ps later (the engine's tree and output path in its view), so a hub register clocked at about
500 ps has 270 ps left for the hub's wire and logic.

RTL: registers at the boundary (commit ad2e0c5)
-----------------------------------------------

- Each engine's ``tile_ready`` and three credit pulses pass one flop in ``sgm_top``
  (``g_boundary``). The scheduler ignores an engine for five cycles after a command (was four); as
  seen at the engine's pin the window is the same, since the pin's value reaches ``ready_seen``
  one cycle later. A credit returned a cycle later only delays the read DMA.
- Each engine's result port passes an ``sgm_skid_slice`` of 168 bits, whose flops depend only on
  the engine's outputs and their own state, and whose ready to the engine is its skid flop.
- The merge keeps registered copies of EYE_BASE and EYE_STRIDE, held from the job's start.
- The trunk script passes its net list to the tree builder joined with spaces: the builder did not
  find a name with escaped brackets (``g_boundary\[0\].u_result_slice/_0716_``) once the Tcl list
  had braced it (CTS-0056, first try of r10's tree). A session that called
  ``clock_tree_synthesis -clk_nets`` with the raw name went on; with the brackets unescaped it
  stopped with CTS-0056.

The function sign-off of the top on this RTL (``signoff run --only bench``, then ``--only
coverage,mutants``, outputs under ``build/signoff/sgm_top-bench`` and ``sgm_top-mutants``):

.. list-table::
   :header-rows: 1

   * - figure
     - before (CI rehearsal of 8d2456f)
     - commit ad2e0c5
   * - bench
     - 16 of 16
     - 16 of 16 (1,778 s)
   * - throughput, thin tiles (pixels a kcycle)
     - 722.2, 648.8
     - 721.6, 647.0
   * - lines, branches
     - 100%, 99.9%
     - 100%, 99.9%
   * - mutants, control mutants
     - 27 of 30, 15 of 20
     - 27 of 30, 16 of 20

``signoff run --early`` of the top on r10's synthesized netlist (the check that CI runs) passes
lock, constrained (19 of 19), exceptions and sdc (21 of 21), with 24,004 timed endpoints.

The survivors are 4, 10 and 14, and among the control mutants 93, 94, 97 and 102; 107 is now
caught. The run notes that the survivors were not tried for equivalence because its Yosys exited
with -9: the kernel's out-of-memory killer stopped it (12.1 GB) while the engine's ECO route and
the top's detailed route shared the machine. An earlier start of the same run (bench, coverage and
mutants together) lost a Yosys the same way and was stopped; the bench and the rest were then run
apart.

Run p1: r9's top on the new grid, placed and through its tree
-------------------------------------------------------------

Placement and tree of the p1 floorplan (the grid with M6 and M7 straps, record r9-tree-and-cells)
with the old RTL and the cell list and recovery rule above::

   make BUILD=build/r9 NUM_CORES=4 ABSTRACT_STAGE=cts FLOW_VARIANT=p1 top-place-flow-do-place
   make BUILD=build/r9 NUM_CORES=3 ABSTRACT_STAGE=cts FLOW_VARIANT=p1 top-back-flow-do-cts

Placement -56.24 ps (TNS -1,659.21 ps, against -67.45 ps and -4,862.61 ps for h1); after the tree
-229.78 ps, TNS -4,230.93 ps, hold +15.00 ps with 1,833 hold buffers. p1 was kept as a fall-back
and not routed, since r10 below replaced it.

Run r10: the top with the boundary registers
--------------------------------------------

From synthesis of commit ad2e0c5, with r9's engine (views after its tree) linked into
``build/r10``::

   make BUILD=build/r10 NUM_CORES=4 ABSTRACT_STAGE=cts -o <engine stamps> build/r10/sgm_top/cts.done

.. list-table::
   :header-rows: 1

   * - figure
     - r9 / h3 (old RTL)
     - r10
   * - synthesis cells, size check's count, registers
     - 31,350, 29,311, 8,686
     - 36,757, 34,461, 10,810 (36,000 allowed)
   * - placement (ORFS report, ideal clocks)
     - -67.45 ps, TNS -4,862.61 ps (h1)
     - -7.35 ps, TNS -17.70 ps
   * - after the tree: setup WNS, TNS (flow's own)
     - -237.76 ps, -6,630.87 ps (h3)
     - -28.52 ps, -62.59 ps
   * - hold after the tree (flow's own)
     - +15.00 ps
     - -32.27 ps (RSZ-0064), 11 hold buffers kept
   * - step's time
     - 448 s
     - 268 s

``make top-timing-classes`` (the committed script) on r10's ``4_cts.odb``, read with the views of
r9's routed engine that had replaced those after its tree by then, prints::

   timing classes: 38 failing setup endpoints at SS in 1 classes
   class    -21.62 ps     38  u_read_dma -> u_read_dma

The flow's own repair, with the views after the tree, ended with its worst endpoint at the
boundary flop ``tile_ready[5]`` itself (engine 5 in the east column); the other two failing endpoints are in the read DMA's receive order. Hold misses at
the scan inputs of ``g_boundary[3].u_result_slice/skid_data``: the clock gate of the slice's skid
was split into copies by location, one copy is clocked at 348.7 ps (FF) and the kept gate at
554.9 ps behind two wire repeaters (65.9 and 85.4 ps), so a chain step between them needs 206 ps
of hold delay; the repair inserted up to 289 buffers in its iterations and kept 11.

Global route
~~~~~~~~~~~~

The first global route had no overflow (697,267 um, M2 18.3%, M7 0.89% used) after 16 of its
extra iterations. The repair after it (``repair_design``) buffered 217 nets, and the incremental
route then stopped with ``[ERROR GRT-0232] Routing congestion too high``; the congestion report
lists one net (``net11467``) with a demand of 1 against a capacity of 0 in gcells at x = 80.94 to
81.51 um from y = 22 to 152 um, over the lower west engine, where the grid's M7 strap over the
engine takes the column's vertical capacity. ``flow/top_backend.mk`` now sets
``SKIP_INCREMENTAL_REPAIR = 1`` for the top, so its last repair is the one after the tree.

Detailed route
~~~~~~~~~~~~~~

With the repair skipped, global route had no overflow, and the detailed route (eight threads,
beside the engine's ECO) ended with no violation after seven iterations (18,355 markers after the
first, then 2,298, 1,456, 59, 1, 1 and 0), in 2 h 36 min with a peak of 16.2 GB, 615,541 um of
wire and 471,608 vias. Fill followed, and the final report was stopped with the other runs before it
wrote its database. Its static IR analysis had printed, for VDD at the slow corner, a worst drop of
26.0 mV (4.13%, total power 39.5 mW). That is the flow's own analysis, with its default feed points,
not the sign-off's ir check, which feeds the grid at the top's M9 pins against 1.5%. Where the
worst point lies was not read.

r9's engine: detailed route and final stage
-------------------------------------------

The engine of r9 (flow of commits 9f0a782 to 6cd4010, record r9-tree-and-cells) was routed from its
global route and taken through fill, final report and GDS::

   flow/route_watch.sh make BUILD=build/r9 NUM_CORES=8 -o <stamps> engine-back-flow-do-5_2_route
   make BUILD=build/r9 NUM_CORES=8 -o <stamps> engine-back-flow-do-5_3_fillcell ... do-finish do-gds

The router ended with no violation after eight iterations (26,078 markers after the first,
then 3,251, 2,243, 95, 6, 5, 5 and 0), in 2 h 22 min at eight threads with a peak of
27.0 GB. The floorplan's spare M4 track between stacked memories cleared r7's three markers. The
views were then written at the final stage, one session a corner.

While the route ran, a ``make -p`` meant to print the cell list's variables also ran the default
goal and took the engine's synthesis, floorplan and first placement steps in ``build/r9`` again
before it was stopped. The routed stages were not touched. Synthesis of commit 6cd4010 in a
clean folder gave a ``1_2_yosys.v`` byte for byte equal to the rewritten one, which is what the
sign-off reads.

``signoff run --only`` of the layout, logic and timing checks on the final database (output
``build/signoff/r9-engine-layout``): size, placement, structure, crossings, LVS, parasitics,
equivalence, corners, grid, macros, exceptions, constrained, clocks and sdc pass, and routing
passes all its items (the check asks for the open item on r7's markers to be removed).

.. list-table::
   :header-rows: 1

   * - figure
     - r7 (e6ca0f5)
     - r9
   * - setup at SS, func
     - -6.1 ps on 4 endpoints
     - -20.6 ps on 7 of 34,217 endpoints (``u_line_buffer/luma_read_byte[4]`` to the line
       memory's ``wd_in[18]``)
   * - setup at TT and FF, hold
     - met
     - +168.6 and +241.9 ps; hold +5.9 ps (FF)
   * - slew over 320 ps (SS, TT, FF)
     - 108, 65, 85 pins
     - 137, 14, 25 pins, worst 352 ps at ``u_census/_24416_/B``
   * - router markers
     - 3
     - 0
   * - wire, vias
     - 
     - 387,214 um, 748,277
   * - clock latency, skew, clock slew (sign-off's figures)
     - 
     - 381.4 ps, 81.3 ps (SS), 39.3 ps

Run r9e: the ECO stage on r9's routed engine
--------------------------------------------

``make BUILD=build/r9 engine-eco`` (``flow/engine_eco.tcl`` after an extraction of its own) read
the same figures as the sign-off before its edits::

   Before the ECO
   worst slack max -20.63
   worst slack min 5.93
   tns max -50.28
   slew violations before: 137

A first try, with the slew margin of 10%, found only 6 slew violations in ``repair_design`` (the
resizer judges slew on its own wire estimate, and with no estimate made it used none) and was
stopped during its route. Two sessions of the script's first half then compared the views: on the
global route's parasitics (``estimate_parasitics -global_routing``) the timer counts 51 of the
137 pins, and with a margin of 35% ``repair_design`` found 211 violations and inserted 201 buffers
in 119 nets, after which neither the global route's parasitics nor the old extraction showed a pin
over the limit. The script now repairs slew on those parasitics at a margin of 35% and reads the
extraction again for the setup repair.

The second try repaired slew as above and setup to +5.59 ps in its own view (1 buffer removed,
9 cells resized, 1 inserted), and sent 524 nets of 303 new or resized cells back to the router.
The router's first pass over the engine with those nets took about an hour at four threads beside
the top's route and left 4,300 markers, and the stage had not ended when this record was written. Its output (variant
``eco``) is therefore not judged, and the final report, the GDS and the sign-off still take the
routed database.

Not run in this record
----------------------

- r10's final report and GDS had not been written when the runs were stopped, so no top with the
  boundary registers or the new grid has been through drc, ir, lvs, rtl or the other layout checks.
- The engine's gate-level runs, rtl, power, ir and drc were not rerun on r9; their last figures
  are those of r7's whole run.
- ``make handoff`` was not rerun.
